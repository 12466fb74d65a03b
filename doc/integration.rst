Integration notes
=================

Duffel-MPR is handed to the chip top as a hard macro: GDS, LEF abstract,
Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF
and the SDC of both modes.

Clocks
------

* clk_smp (81.84 MHz) and clk_ref (10.23 MHz) must come from one PLL with
  clk_ref rising on every eighth clk_smp rising edge at the block's pins. The
  epoch input crossing (ep_strobe and ep_num, captured on clk_ref, read on
  clk_smp) is timed as a synchronous path with a 12.218875 ns relation. Any
  phase offset between the two pins beyond the block's skew budget is taken
  from that path's setup or hold slack.
* clk_host is asynchronous. Only the two host FIFOs cross it.
* scan_clk is used in shift only.
* The block's clock insertion delay target is 3.5 ns per domain, to balance
  with the generator and the DAC interface. The measured values are in the
  README with the run that made them.

Scan capture protocol
---------------------

With scan_mode = 1, the chip's clock controller must hold clk_smp, clk_ref and
clk_host low for at least one scan_clk period around every edge of scan_en,
and must supply the capture pulses itself. Each domain's root mux then switches
only while both of its inputs are low, so no runt pulse reaches the trees.
The block's chain flush test follows this protocol.

Reset
-----

rst_n is asserted asynchronously and must stay low for at least 391 ns (four
clk_ref periods) with every functional clock running. Each domain leaves reset
two of its own clock edges after rst_n rises. In scan_mode the synchronisers
are bypassed.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

=========================  =========  ===============
ports                      clock      budget
=========================  =========  ===============
gen_*                      clk_smp    input 5.5 ns
dac_*                      clk_smp    output 4.9 ns
s_axis_*, m_axis_*         clk_host   8.0 ns in and out
ep_strobe, ep_num          clk_ref    input 39 ns
=========================  =========  ===============

Power
-----

Supplies vccd1 and vssd1 on met5 block pins. The static drop limit of 3 % per
rail is the block's share of the chip's budget; the chip top's own drop adds
to it.
