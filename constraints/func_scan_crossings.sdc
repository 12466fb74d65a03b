# Duffel-MPR func-mode bound on the scan paths between clk_host and clk_ref, read by sign-off's
# func mode after duffel_mpr.sdc (specification, Clocks, resets and modes: clk_host is asynchronous to clk_smp
# and clk_ref). The flow does not read this file: its flow_lockups.sdc removes every
# functional clock through a lockup latch.

# No functional path joins clk_host and clk_ref. Where the placement-ordered chains pass from
# the clk_host domain into the clk_ref domain, a lockup latch on clk_host drives the SCD pin of a
# clk_ref flop (release build: scan_lockup_6_1 to clkrst/ref_reset/first_stage). In func
# scan_en = 0 deselects SCD, so the path carries no data; without a bound it was timed as a
# synchronous transfer 32 ps wide (-3.66 ns at ss). It keeps a crossing's bound, as the host
# crossings do: one clk_smp period of data delay, and no hold check between unrelated clocks.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_ref]
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_ref]
}
