# Hand-off views of one corner: SPEF and Liberty, and at tt also LEF abstract, netlist and SDC.
# Each corner runs in a session of its own: with several corners loaded, the fast view would
# get the slow corner's clock-to-output and hide hold misses at the chip top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
file mkdir $views
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# corner
# The SRAMs have only a typical view: run-time copies at ss and ff, the kit's own at tt.
set sram_view [dict get {ss_100C_1v60 _slow.lib tt_025C_1v80 "" ff_n40C_1v95 _fast.lib} $corner]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    if {$sram_view eq ""} {
        read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    } else {
        read_liberty $::env(VIEWS_DIR)/$sram$sram_view
    }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name [$block getName]

# parasitics
# The kit's extraction rules for the corner (max RC at ss, min at ff). The
# rules hold no via resistance, so each cut gets the kit's ohms first.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/${name}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/${name}_$corner.spef] 1]
read_spef $views/${name}_$corner.spef
sta::set_path_divider /

# constraints
# The flow's SDC times both modes at once. Its driving cells are left out:
# write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Liberty
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# abstract, netlist and SDC, once
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog $views/$name.v
    write_sdc -no_timestamp $views/$name.sdc
}
