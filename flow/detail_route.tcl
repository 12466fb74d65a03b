# Detailed route with antenna repair: 5_1_grt.odb to 5_2_route.odb.
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
read_db $flow_dir/5_1_grt.odb
if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }

# route
# Signals and clocks stay on met1 to met4, met5 carries power only.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -verbose 1]
detailed_route {*}$route_options

# antennas
# Each repair moves wires, so the router runs again after it, at most
# antenna_rounds times.
set antenna_rounds 3
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/antennas_detail_route.rpt

# results
if {![design_is_routed]} { error "nets are left unrouted" }
report_design_area
write_db $flow_dir/5_2_route.odb
