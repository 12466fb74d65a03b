# Slack left at each end of the clk_ref phase window, one corner a session (specification,
# Clocks, "clk_ref phase window"; integration notes, "clk_ref and clk_smp").
#
# The SDC holds the window as inter-clock uncertainty, so a slack between clk_ref and clk_smp is
# what is left with clk_ref 0.25 ns off at the end that the check spends: hold from clk_ref and
# setup to clk_ref at the early end, setup from clk_ref and hold to clk_ref at the late end.
# Reads: WINDOW_DB (layout), WINDOW_SPEF (that layout's extracted SPEF for WINDOW_CORNER),
# the corner's Liberty as the flow reads it, and the SDC in mode func with its scan crossings.
# One corner a session, as sign-off times it: with several corners loaded, latencies mix.

foreach name {WINDOW_DB WINDOW_SPEF WINDOW_CORNER VIEWS_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "window-slacks: $name not set" }
}
set corner $::env(WINDOW_CORNER)
foreach file [list $::env(WINDOW_DB) $::env(WINDOW_SPEF)] {
  if {![file exists $file]} { error "window-slacks: $file missing" }
}

# The SRAMs have only a typical view: the flow's run-time copies stand at ss and ff.
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_view [dict create ss_100C_1v60 slow ff_n40C_1v95 fast]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  if {[dict exists $sram_view $corner]} {
    read_liberty $::env(VIEWS_DIR)/${sram}_[dict get $sram_view $corner].lib
  } else {
    read_liberty $sram_lib_dir/${sram}_TT_1p8V_25C.lib
  }
}
read_db $::env(WINDOW_DB)

# A flat layout keeps slashes in its names, so the SPEF may use another divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WINDOW_SPEF)] 1]
read_spef $::env(WINDOW_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source constraints/duffel_mpr.sdc
source constraints/func_scan_crossings.sdc

# Worst slack, its endpoint and the number of endpoints, per direction and check, over all
# paths and apart for function paths and for scan paths (to a scan data input, SCD). scan_en = 0
# deselects the scan paths in func, but sign-off times them all the same.
proc window_end {from to check kind} {
  set paths [find_timing_paths -path_delay $check -from [get_clocks $from] -to [get_clocks $to] \
               -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set kept {}
  foreach path $paths {
    set scan [expr {[get_property [get_property $path endpoint] lib_pin_name] eq "SCD"}]
    if {$kind eq "all" || ($kind eq "scan") == $scan} { lappend kept $path }
  }
  if {![llength $kept]} { return [list none - 0] }
  set worst [lindex $kept 0]
  foreach path $kept { if {[get_property $path slack] < [get_property $worst slack]} { set worst $path } }
  return [list [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]] [llength $kept]]
}

puts "window-slacks: corner $corner, layout $::env(WINDOW_DB), SPEF $::env(WINDOW_SPEF)"
puts [format "window-slacks: %-14s %-5s %-17s %-6s %-8s %9s %9s  %s" corner end from->to check paths "slack ns" endpoints "worst endpoint"]
foreach {end from to check} {
  early clk_ref clk_smp min
  early clk_smp clk_ref max
  late  clk_ref clk_smp max
  late  clk_smp clk_ref min
} {
  set name [expr {$check eq "min" ? "hold" : "setup"}]
  foreach kind {all function scan} {
    lassign [window_end $from $to $check $kind] slack endpoint count
    puts [format "window-slacks: %-14s %-5s %-17s %-6s %-8s %9s %9d  %s" $corner $end $from->$to $name $kind $slack $count $endpoint]
  }
}
