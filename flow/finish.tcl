# Fill cells, final database, DEF, netlist and GDS: 5_2_route.odb to 6_final.*.
set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/5_2_route.odb
set block [ord::get_db_block]
set final $::env(FLOW_DIR)/6_final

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
# it is written for that folder. Cells come from the kit's GDS and the SRAMs'.
set technology $::env(FLOW_DIR)/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/sky130hd.lyt \
    --output $technology \
    --reference-dir $::env(FLOW_DIR) \
    --lef-files {*}$::env(LEF_FILES)
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$final.gds \
    -rd tech_file=$technology \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
