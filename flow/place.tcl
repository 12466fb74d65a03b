# Placement: scan hooks, global placement, repair and detailed placement

set here [file dirname [info script]]
read_db $::env(FLOW_DIR)/2_floorplan.odb
source $here/setup.tcl
source $here/settings.tcl
read_sdc constraints/duffel_mpr.sdc
file mkdir $flow_dir/reports

# Scan flops (DFT), on the floorplan
if {[file exists $here/scan_replace.tcl]} {
  source $here/scan_replace.tcl
}

# Spare cells (specification, Floorplan, "Spare cells"): placed and fixed before global
# placement, so that the placer spreads the logic around them; after scan replacement, which
# would otherwise count the spare flops among the design's.
source $here/spares.tcl
place_spare_cells

# Global placement
# Cells fill about a fifth of the free rows, and a target density of 0.45 keeps each unit's
# logic together instead of spreading it over the whole centre band. A first pass by
# wirelength gives scan_en's buffer tree its places; the timing-driven pass then places the
# design again, weighting the nets once at 30% overflow and keeping that round's repairs.
# scan_en reaches about 14,400 pins: as one net, every flop that the placer's repair resized
# rebuilt its Steiner tree, and a round did not finish in 45 minutes.
set place_density 0.45
set reweight_overflow 30
global_placement -density $place_density
source $here/scan_enable_tree.tcl
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow $reweight_overflow

# Scan chains (DFT), stitched by location
if {[file exists $here/scan_stitch.tcl]} {
  source $here/scan_stitch.tcl
}

# Starting utilization is measured on this database: scan flops in, before the tree and repair_design.
write_db $flow_dir/3_1_place_gp.odb

# Buffers planned from the placement: SRAM pins and the tap broadcast by lane
source $here/sram_buffers.tcl
buffer_sram_pins sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
buffer_by_unit {^tap_data\\?\[} sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8

# Repair
# Every switching port gets a buffer (buf_4, the drive that the SDC assumes outside); scan_clk,
# which buffer_ports skips under case analysis, gets a clkbuf_4. Slew and capacitance are
# repaired at both corners with repair_margin percent in hand, since the routed wires came
# out longer than the estimate; tie cells get one load each.
set repair_margin 20
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
source $here/port_buffers.tcl
buffer_skipped_ports sky130_fd_sc_hd__clkbuf_4 {scan_clk}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO

# Detailed placement
# conb_1 next to some cells breaks the kit's npc.2 rule, so it gets a site of padding each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing after placement
estimate_parasitics -placement
set report [open $flow_dir/reports/3_place_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} side {max min} {
    set path [find_timing_paths -path_delay $side -corner $corner -to $clock -group_path_count 1]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    puts $report "$name $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack"
  }
}
close $report
puts [exec cat $flow_dir/reports/3_place_timing.txt]
report_design_area

write_db $flow_dir/3_place.odb
write_verilog $flow_dir/3_place.v
write_def $flow_dir/3_place.def
