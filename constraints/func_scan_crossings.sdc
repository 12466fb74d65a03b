# Duffel-MPR func-mode bound on the scan paths between clk_host and clk_ref, read by sign-off's
# func mode after duffel_mpr.sdc (specification, Clocks, resets and modes: clk_host is asynchronous to clk_smp
# and clk_ref). The flow does not read this file: its flow_lockups.sdc removes clk_host through
# every lockup latch.

# No functional path joins clk_host and clk_ref. Where the placement-ordered chains pass from
# the clk_host domain into the clk_ref domain, a lockup latch on clk_host drives the SCD pin of a
# clk_ref flop (release 1.1: scan_lockup_6_1 to clkrst/ref_reset/first_stage). In func
# scan_en = 0 deselects SCD, so the path carries no data; without a bound it was timed as a
# synchronous transfer 32 ps wide (-3.66 ns at ss). It keeps a crossing's bound, as the host
# crossings do: one clk_smp period of data delay, and no hold check between unrelated clocks.
# The chain order follows the placement, so such a link exists in some builds only (none in
# release 1.2's placement, whose chains cross into clk_ref from clk_smp): the bound is set
# where the timer finds a path from clk_host to clk_ref, and an exception that matched
# nothing would be a false statement about the netlist.
if {[llength [find_timing_paths -from [get_clocks clk_host] -to [get_clocks clk_ref] -group_path_count 1]]} {
  set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_ref]
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_ref]
}
