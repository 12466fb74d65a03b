# Global route with timing and antenna repair: 4_cts.odb to 5_1_grt.odb.
set here [file dirname [info script]]
read_db $::env(FLOW_DIR)/4_cts.odb
source $here/setup.tcl
source $here/settings.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
source $here/../constraints/flow_lockups.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# routing layers
# Signals stay on met1 to met4, met5 carries power only. The adjustments
# keep a share of each layer free for detailed routing; these values routed a
# flat sky130hd block with six SRAMs without overflow.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# SRAM pin antennas
# The SRAM LEF states no gate area, so the antenna checker would pass any
# wire into an SRAM input. Each input without a model gets 0.06 um2, as in the
# run-time LEF copy, so that repair protects it.
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {![$cell isBlock]} continue
        foreach pin [$cell getMTerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
            if {[$pin hasDefaultAntennaModel]} continue
            $pin createDefaultAntennaModel
            [$pin getDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}

# route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_initial.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# electrical repair
# Slew and capacitance on the routed estimate, with repair_margin percent in
# hand for the difference to sign-off's extraction (tap_data[53]: 0.574 pF of
# wire on this estimate, 0.55 pF extracted in sign-off run 2).
set repair_margin 20
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# timing repair
# The SRAM inputs keep their extra 0.1 ns of hold margin as in the tree step.
set hold_margin 0.05
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
repair_timing -setup -repair_tns 100 -verbose
set_clock_uncertainty -setup 1.0 $sram_clock_pins
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -setup -hold $sram_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# electrical repair after the antennas
# Diodes are loads. On the closure layout, 310 diode pins on nets that the
# antenna repair joined after the electrical repair read 0.835 ns of slew on
# this estimate, and 46 of them stayed over 0.75 ns at ss in sign-off's
# extraction. The repair runs again with the same margin, and the antenna
# repair again on the nets that it split.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_antennas.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/antennas_global_route.rpt

# results
# The global-route estimate is kept as SPEF for the wire correlation against sign-off's extraction.
estimate_parasitics -global_routing -spef_file $flow_dir/5_1_grt_estimate.spef
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_global_route.rpt
puts "electrical: [llength [regexp -all -inline VIOLATED [exec cat $reports/electrical_global_route.rpt]]] pins over slew or capacitance limits on the global-route estimate"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# router's totals of the written guides
# The incremental routes and the antenna repair print no totals, so the router's only report
# would be its first route's. An incremental route with no changed net reroutes nothing and
# reports the routes as written; make congestion-map checks its map against that report.
puts "congestion: router totals of the written guides"
global_route -start_incremental
global_route -end_incremental -verbose
write_guides $flow_dir/route.guide
write_db $flow_dir/5_1_grt.odb
