# Duffel-MPR func-mode bound on the scan paths between clk_host and clk_ref, read by sign-off's
# func mode after duffel_mpr.sdc (specification, Clocks, resets and modes: clk_host is asynchronous to clk_smp
# and clk_ref). The flow does not read this file: its flow_lockups.sdc removes clk_host through
# every lockup latch.

# No functional path joins clk_host and clk_ref. Where the placement-ordered chains pass between
# the clk_host and clk_ref domains, a lockup latch on the launching clock drives the SCD pin of a
# flop on the other (release 1.1: scan_lockup_6_1 on clk_host to clkrst/ref_reset/first_stage;
# sign-off run 12: scan_lockup_2_1 on clk_ref to clkrst/host_reset/first_stage). In func
# scan_en = 0 deselects SCD, so the path carries no data; without a bound it is timed as a
# synchronous transfer between unrelated clocks (-3.66 ns and -2.49 ns at ss). It keeps a
# crossing's bound, as the host crossings do: one clk_smp period of data delay, and no hold
# check between unrelated clocks.
# The chain order follows the placement, so such a link exists in some builds only, in either
# direction: each bound is set where the timer finds a path in its direction, and an exception
# that matched nothing would be a false statement about the netlist.
foreach {from to} {clk_host clk_ref clk_ref clk_host} {
  if {[llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]]} {
    set_max_delay 12.2 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
