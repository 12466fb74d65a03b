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

# Signal wire correlation (specification, Measurement definitions, "Wire correlation")
# scripts/wire_correlation.py on run 10's 6_final (32,939 signal nets of 20 um or more, clock
# nets left out) fitted the capacitance per um of routed wire per layer against sign-off's
# extraction at ss: met1 0.1855, met2 0.1517, met3 0.2061 and met4 0.1783 fF/um, 1.08, 1.11,
# 0.96 and 1.20 of the platform's values. Each layer takes its extracted value, which the
# global-route estimate, and so the repair before detailed route, uses. The placement estimate
# takes them weighted by routed length per direction: horizontal met1 and met3 (1,238 and 898
# mm) 0.1942 fF/um, vertical met2 and met4 (1,216 and 219 mm) 0.1558 fF/um; on the platform's
# met1 alone it read long nets 9 to 14 % short (median). Resistance stays the platform's, and
# met1's in the placement estimate: the long nets that the repair missed ran on met1 and met2
# (engine/epoch_memory/net13276: 559 um on met1, 459 um on met2).
set_layer_rc -layer met1 -capacitance 1.855e-4 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.517e-4 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.061e-4 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.783e-4 -resistance 1.567e-04
set_wire_rc -signal -h_resistance 8.929e-04 -h_capacitance 1.942e-4 -v_resistance 8.929e-04 -v_capacitance 1.558e-4
