# Fill cells, final database, DEF, netlist and GDS: 5_2_route.odb to 6_final.*, or an ECO's.
set here [file dirname [info script]]
set start [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_2_route"}]
set result [expr {[info exists ::env(FINISH_RESULT)] ? $::env(FINISH_RESULT) : "6_final"}]
read_db $::env(FLOW_DIR)/$start.odb
source $here/setup.tcl
set block [ord::get_db_block]
set final $flow_dir/$result

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# database, DEF and netlist
write_db $final.odb
write_def $final.def
write_verilog $final.v

# GDS
# The KLayout technology names its LEF files relative to the DEF's folder, so
# it is written for that folder. The LEFs are those that the layout was made
# with, the cells come from the kit's GDS and the SRAMs' GDS.
set technology $flow_dir/klayout.lyt
set lefs [concat $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
              [lmap sram $srams { string cat $views_dir/$sram.lef }]]
set gds [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             [lmap sram $srams { string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds }]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sky130hd.lyt \
    --output $technology \
    --reference-dir $flow_dir \
    --lef-files {*}$lefs
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$final.def \
    -rd in_files=$gds \
    -rd seal_file= \
    -rd out_file=$final.gds \
    -rd tech_file=$technology \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
