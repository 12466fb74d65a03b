# Repair and parasitics settings, once the design is linked

# Cells kept out of repair, as in the platform
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

# Parasitics
# The platform's layer resistances and capacitances. Signals route on met1 to met4 and clocks on
# met3 and met4, because met5 carries only power.
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $platform_dir/setRC.tcl
