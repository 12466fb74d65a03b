# ECO detailed route: 7_eco_prepare.odb to 7_eco_route.odb, finished by finish.tcl.
# ECO_BLIND names a file of cells, one a line, whose nets lose their wires first: the router
# stops on a pin without access point (DRT-1231) of a net that the round did not change
# (three times on input_stage/previous[5] RESET_B), and routes past it once the nets of
# that pin's cell have no wires. The make stage adds each such cell from the log of a failed
# attempt and starts again, at most three times.
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
read_db $flow_dir/7_eco_prepare.odb
set block [ord::get_db_block]

# cells whose pins lost their access
set blind_file [expr {[info exists ::env(ECO_BLIND)] ? $::env(ECO_BLIND) : ""}]
set cleared 0
if {$blind_file ne "" && [file exists $blind_file]} {
    set channel [open $blind_file]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco route: no cell $name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    close $channel
}
puts "eco route: $cleared nets of cells with a blind pin lose their wires"

# route
# Signals and clocks stay on met1 to met4. A round that changed nothing keeps
# every wire, and the router has nothing to do.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
set changed [string trim [exec cat $flow_dir/7_eco_changed.txt]]
if {$changed > 0 || $cleared > 0} {
    detailed_route {*}$route_options
}

# antennas
set antenna_rounds 3
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/antennas_eco.rpt
if {![design_is_routed]} { error "nets are left unrouted" }
write_db $flow_dir/7_eco_route.odb
