# Libraries and corners shared by the own stages; a stage that reads a database reads it first

set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set views_dir $::env(VIEWS_DIR)
set flow_dir $::env(FLOW_DIR)
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Technology, cells and SRAM abstracts, unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $views_dir/$sram.lef
  }
}

# Corners
# Setup closes at ss_100C_1v60 and hold must hold at ff_n40C_1v95 too. The SRAMs' typical view
# stands in at both, in run-time copies without the 0.04 ns pin slew limit.
define_corners slow fast
read_liberty -corner slow $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  read_liberty -corner slow $views_dir/${sram}_slow.lib
  read_liberty -corner fast $views_dir/${sram}_fast.lib
}
