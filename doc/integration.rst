Integration notes
=================

Duffel-MPR is handed to the chip top as a hard macro with four clock ports,
one reset and one supply pair. It is timed in two modes, ``func`` and
``shift``. The hand-off set is the GDS, the LEF abstract, Liberty for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF per corner and
the SDC of both modes (``constraints/duffel_mpr.sdc``). The LEF and Liberty
views have not been written on this design yet (``make views`` has not been
run), so the figures below come from the layout and the sign-off run.

Where the figures come from
---------------------------

Limits, budgets and protocols are those of the specification and the SDC.
Measured figures come from one layout and one sign-off run:

* Layout: ``make cts groute droute finish`` with the scripts of commit
  b6e0530 (detailed route thread count of commit f8713d8), from the placed
  database of commit eec05dc. Database ``build/flow/6_final.odb``.
* Parasitics and sign-off figures: sign-off run 2,
  ``signoff run signoff/duffel_mpr.toml -j 12 --record`` at commit cc12529,
  with its SPEF per corner in ``build/spef_run2``.

The insertion delay table is of the closure layout's ECO database
(``7_eco``, sign-off run 4 parasitics). On the closure layout scan_clk has its
port buffer (clkbuf_4) and every SRAM signal pin a buffer beside it
(``flow/sram_buffers.tcl``). Tables headed *current layout* hold figures of
the run-2 layout. They will be
replaced by the same measurements on the final layout. The limits, budgets,
pin sides and layers, reset rules and the test protocol do not change with the
layout.

Clocks
------

==========  ==========  ============  =================  ================  =================================
port        frequency   SDC period    setup uncertainty  hold uncertainty  relation
==========  ==========  ============  =================  ================  =================================
clk_smp     81.84 MHz   12.218875 ns  0.35 ns            0.05 ns           main clock, from the chip PLL
clk_ref     10.23 MHz   97.751 ns     2.0 ns             0.05 ns           clk_smp / 8, same PLL, edge-aligned
clk_host    62.5 MHz    16.0 ns       0.5 ns             0.05 ns           asynchronous to both
scan_clk    25 MHz      40.0 ns       1.0 ns             0.05 ns           shift only
==========  ==========  ============  =================  ================  =================================

Each functional clock port feeds a root mux (sky130_fd_sc_hd__mux2_4) that
selects scan_clk in shift, so scan_clk runs all three trees then. clk_host
crosses into clk_smp only through the two host FIFOs (Gray pointers, two-flop
synchronisers). All clock pins sit in the south centre gap (see "Pins").

The project's clock report measures insertion delay from each clock port to
every register and SRAM clock pin. A sink's figure is the latest arrival of the
rising edge with the SDC's 5 % late derate. Insertion delay below: the ECO database of the closure layout (``7_eco``)
on sign-off run 4's SPEF (``make clock-report``; ``runs/clock-insertion.rst``).

*Closure layout*: insertion delay per clock and corner, in ns.

==========  ==============  ======  =====  =====  =====  =====
clock       corner          sinks   mean   min    max    skew
==========  ==============  ======  =====  =====  =====  =====
clk_smp     ss_100C_1v60    13,791  3.539  3.306  3.807  0.500
clk_smp     tt_025C_1v80    13,791  1.991  1.836  2.116  0.281
clk_smp     ff_n40C_1v95    13,791  1.346  1.228  1.425  0.197
clk_ref     ss_100C_1v60    20      3.868  3.856  3.874  0.018
clk_ref     tt_025C_1v80    20      2.169  2.160  2.174  0.014
clk_ref     ff_n40C_1v95    20      1.457  1.447  1.462  0.015
clk_host    ss_100C_1v60    612     3.776  3.588  3.843  0.255
clk_host    tt_025C_1v80    612     2.145  2.028  2.183  0.156
clk_host    ff_n40C_1v95    612     1.434  1.353  1.459  0.106
scan_clk    ss_100C_1v60    14,423  3.799  3.556  4.127  0.571
scan_clk    tt_025C_1v80    14,423  2.132  1.970  2.319  0.350
scan_clk    ff_n40C_1v95    14,423  1.437  1.315  1.551  0.235
==========  ==============  ======  =====  =====  =====  =====

The specification's limit is 3.5 ns of insertion delay at every corner. At ss
the latest sinks of clk_smp (3.807 ns), clk_ref (3.874 ns), clk_host (3.843 ns)
and scan_clk (4.127 ns, behind its port buffer) are over it. Every clock is
within it at tt and ff, and skew is within 0.6 ns everywhere. clk_host is balanced up to the
clk_smp mean because scan_clk runs every tree in shift.

Port budgets count from each domain's mean clock arrival at its registers,
midway between early and late, which the SDC takes from the layout
(``at_mean_arrival``). The chip top should give the generator's, the DAC
interface's and the host bridge's registers the same insertion delay, so that
the budgets below are the whole time outside the block.

*Current layout*: mean clock arrival at the registers (budget reference), in
ns, from the ``clocks`` check of sign-off run 2.

==========  ======  ============  ============  ============
clock       mode    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ======  ============  ============  ============
clk_smp     func    3.183         1.810         1.224
clk_ref     func    3.092         1.724         1.161
clk_host    func    3.329         1.874         1.269
scan_clk    shift   3.225         1.832         1.238
==========  ======  ============  ============  ============

clk_ref and clk_smp
-------------------

The SDC creates clk_smp and clk_ref at their ports with rising edges at time 0,
and 97.751 ns is exactly 8 x 12.218875 ns. The block therefore assumes that
every clk_ref rising edge reaches its pin together with a clk_smp rising edge,
with no phase offset. The epoch crossing (ep_strobe and ep_num registered on
clk_ref in mpr_epoch, read on clk_smp) is timed on that basis, with a setup
relation of one clk_smp period and hold at the common edge. It has no
synchroniser.

Inside the block the clk_ref tree is brought to the clk_smp tree, so that the
19 crossing register pairs are within the specification's 0.6 ns.

*Current layout*: the clk_ref to clk_smp paths per corner, in ns. Mean
arrivals and pair skew come from the clock report above. Slacks come from
``report_checks -from [get_clocks clk_ref] -to [get_clocks clk_smp]`` (OpenROAD
26Q2) on ``build/flow/6_final.odb`` in mode ``func``, with the libraries and
the SPEF of sign-off run 2 read per corner as the clock report reads them. The
worst slacks of that timing run over all paths agree with sign-off run 2 (setup
+0.199 ns at ss against +0.201 ns, hold +0.077 ns at ff). The epoch crossing
has 17 endpoints (epoch/strobe_seen and epoch/strobe_epoch). The 18th path
starts at the scan lockup latch scan_lockup_1_1 on clk_ref and ends at the
scan input of lanes[3].lane_unit/partial_q[27]. scan_en = 0 deselects it in
function, but it is timed all the same.

.. list-table::
   :header-rows: 1

   * - corner
     - clk_ref mean
     - clk_smp mean
     - worst pair skew
     - epoch crossing setup slack
     - epoch crossing hold slack
     - lockup path hold slack
   * - ss_100C_1v60
     - 3.241
     - 3.344
     - 0.255
     - 8.894
     - 0.886
     - 0.697
   * - tt_025C_1v80
     - 1.807
     - 1.901
     - 0.161
     - 10.433
     - 0.348
     - 0.290
   * - ff_n40C_1v95
     - 1.218
     - 1.285
     - 0.107
     - 10.974
     - 0.175
     - 0.149

A phase offset between the two pins moves these slacks one for one. A clk_ref
edge that reaches its pin before the clk_smp edge uses up hold slack, and one
that comes after it uses up setup slack. With the current layout the chip top
must keep the clk_ref edge at the pin within 0.149 ns before and 8.894 ns after
the clk_smp edge, including the PLL's own phase error and the routing of both
clocks to the block. The early bound is the lockup path at ff. The epoch
crossing alone allows 0.175 ns.

Test modes and the capture-clock protocol
-----------------------------------------

=========  =========  =======  ================================================
mode       scan_mode  scan_en  clocks
=========  =========  =======  ================================================
func       0          0        functional clocks through the root muxes
shift      1          1        scan_clk through every root mux
capture    1          0        functional clocks, pulses from the chip's clock
                               controller, timed as ``func``
=========  =========  =======  ================================================

The root muxes switch on scan_mode and scan_en together, and they are plain
muxes. A scan_en edge while a functional clock runs could send a runt pulse into
a tree while scan_en is still spreading to the scan flops and clock gates, and
the number of capture edges per domain would depend on phase (Design review,
First round, R7). Whenever scan_mode = 1 the chip's clock controller must keep
to this protocol:

1. From one scan_clk period (40 ns) before each scan_en edge to one period
   after it, hold clk_smp, clk_ref, clk_host and scan_clk low. Each root mux
   then switches only while both of its inputs are low.
2. In shift, run scan_clk at 25 MHz or slower. The functional clocks do not
   reach the trees then.
3. In capture, supply the pulses on the functional clocks with scan_clk held
   low. A pulse is no shorter than the clock's functional high time and pulses
   come no closer than its functional period. clk_ref and clk_smp pulses rise
   together, as in function, because the epoch crossing is timed that way.
4. Hold rst_n high through shift and capture. With scan_mode = 1 the reset
   synchronisers are bypassed and rst_n would clear every register that has a
   reset at once.

In function scan_mode and scan_en are both 0. scan_en also drives the scan
inputs' select and the clock gates' test enable, so it must stay 0 even though
the root muxes ignore it while scan_mode = 0.

The chain flush test (``make scan``) follows steps 1, 2 and 4 on the final
netlist and passes all 8 chains. No capture pattern has been simulated.

Reset
-----

rst_n is the block's only reset and resets all three domains together. Reset of
one domain alone is not supported, because the FIFO pointers of both sides must
clear together.

* Assertion is asynchronous. Every register with a reset clears while rst_n is
  low, whether the clocks run or not.
* rst_n must stay low for at least 391 ns (four clk_ref periods, 32 clk_smp
  cycles) with every functional clock running, as the specification sets it.
* Release is synchronised per domain. Each domain leaves reset on the second
  rising edge of its own clock after rst_n rises (one edge more if rst_n rises
  within a register's recovery time of an edge). That is at most 24.4 ns for
  clk_smp, 32 ns for clk_host and 195.5 ns for clk_ref.
* The SDC bounds rst_n from its pin by 12.2 ns and has no hold check on it.
* After reset the engine runs a clearing pass of 5 frames (80 clk_smp cycles)
  from the first frame boundary. A strobe that comes meanwhile is held and
  served after it.

What the ports show, from the RTL (``rtl/``) and the specification:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - port
     - while rst_n is low
     - after rst_n rises
   * - s_axis_tready
     - 0
     - 1 from the 4th or 5th clk_host rising edge at the specification's clock
       rates, once the clk_host domain is out of reset and the clk_smp domain's
       running flag has crossed its synchroniser. Afterwards 0 only while the
       inbound FIFO is full.
   * - m_axis_tvalid, m_axis_tlast, m_axis_tdata
     - 0
     - 0 until the block sends a packet (a read answer, or a status packet at a
       strobe while CONTROL.status_enable = 1)
   * - dac_valid
     - 0
     - 0 until frame lock (the first gen_valid with gen_sat = 0), then one
       pulse per frame
   * - dac_i, dac_q
     - 0
     - 0 until the first tap set has been activated and committed
   * - scan_out[6:0]
     - unknown (the last register of each chain has no reset)
     - the same registers, with no meaning in func
   * - scan_out[7]
     - 0 (host/buffer_epoch bit 27 has a reset)
     - the same register

Inputs are ignored as follows. gen_* is ignored until frame lock. s_axis_*
transfers are refused by s_axis_tready = 0. ep_strobe is captured on clk_ref
once that domain is out of reset. A level that is already high then counts as a
new strobe. It finds no valid tap set, reports a missing set and sets the epoch
number that the next tap set must follow, so ep_strobe should be low when rst_n
rises.

The chains are stitched by placement, so their last registers belong to the
*current layout*. Those above come from the chain report on
``build/flow/6_final.odb`` (``make scan``).

Port timing
-----------

Budgets count from the domain's mean clock arrival at the registers (see
"Clocks"). Every budgeted port also has a minimum delay of 0 ns against the
same reference, so an input must not change before that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - ports
     - mode
     - clock
     - budget
   * - gen_i, gen_q, gen_sat, gen_valid
     - func
     - clk_smp
     - input 5.5 ns
   * - dac_i, dac_q, dac_valid
     - func
     - clk_smp
     - output 4.9 ns
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready
     - func
     - clk_host
     - input 8.0 ns
   * - s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - func
     - clk_host
     - output 8.0 ns
   * - ep_strobe, ep_num
     - func
     - clk_ref
     - input 39.0 ns
   * - scan_in, scan_out
     - func
     - clk_smp
     - 6.0 ns in and out (the chains carry no data in func)
   * - scan_in, scan_out, and every functional input and output
     - shift
     - scan_clk
     - 10.0 ns in and out
   * - rst_n
     - both
     - none
     - 12.2 ns from the pin (maximum delay, no hold check)

* scan_mode and scan_en are static in each sign-off mode (case analysis).
* Every input is driven by a sky130_fd_sc_hd__buf_4 and every output sees a
  10 fF load in the SDC.
* The slew limit is 0.75 ns on every pin.
* In the *current layout* scan_clk reaches its three root muxes with no buffer
  in between. On the closure layout a sky130_fd_sc_hd__clkbuf_4 stands at the
  pin (``flow/port_buffers.tcl``) and sign-off's port-buffer item passes
  (run 3).

Pins
----

Signal pins sit on met2 on the north and south edges and on met3 on the west
and east edges, below the power layers (``flow/pins.tcl``). Die 3,200.22 x
2,010.08 um, origin at the south-west corner.

*Current layout*: pin positions from ``build/flow/6_final.def``, in um.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - ports
     - edge
     - layer
     - span along the edge
   * - gen_i, gen_q, gen_sat, gen_valid
     - west
     - met3
     - y 991.78 to 1,018.98
   * - dac_i, dac_q, dac_valid
     - east
     - met3
     - y 989.06 to 1,021.70
   * - s_axis_*, m_axis_*
     - north
     - met2
     - x 2,429.95 to 2,493.43
   * - scan_in
     - south
     - met2
     - x 1,167.71 to 1,174.15
   * - scan_out, scan_mode, scan_en, clk_host, scan_clk, rst_n, clk_smp, clk_ref
     - south
     - met2
     - x 1,239.47 to 1,252.35
   * - ep_strobe, ep_num
     - south
     - met2
     - x 2,996.67 to 3,011.39

Pin shapes are 0.14 x 0.485 um on met2 and 0.8 x 0.3 um on met3. The sides
follow the specification's port table: the generator west, the DAC east, the
host north above EPOCH, and clocks, test, reset and the epoch inputs south.

Power
-----

The block has one supply pair, vccd1 and vssd1, at 1.8 V nominal. The grid
(``flow/floorplan.tcl``) has met1 rails of 0.48 um along every row, met4
straps of 1.6 um upright at a 27.14 um pitch and met5 straps of 1.6 um across
at a 27.2 um pitch. The met5 straps are the block's supply pins, 78 shapes of
vccd1 and 73 of vssd1. The SRAMs' own met4 rings are reached by the met5 straps
that cross them. met5 carries no signal.

The specification's limit for static IR drop is 3 % per rail. The block's own
drop is measured with ideal supplies at its met5 pins. The chip top's grid
adds its own drop up to those pins, so the sum of both is what the chip's
budget must cover.

*Current layout*: power and static IR drop from sign-off run 2.

=========  ==================  ==================================================
item       figure              note
=========  ==================  ==================================================
power      201.2 mW            tt_025C_1v80, func, activity of the ``workload``
                               bench run. The 10 SRAMs draw 64.3 mW by their
                               Liberty.
vccd1      0.031 %, 0.554 mV   worst at lanes[0].lane_unit/history[0].copy_a
vssd1      0.043 %, 0.767 mV   worst at engine/epoch_memory
=========  ==================  ==================================================

The hand-off sheet's IR budget assumes 3 mW per 256x32 macro and 4 mW per
512x32 macro (31 mW for the 10 macros). The sign-off figure uses the Liberty's
macro power, about twice that.

SRAM models
-----------

The kit gives the SRAM macros (sky130_sram_1kbyte_1rw1r_32x256_8 and
sky130_sram_2kbyte_1rw1r_32x512_8) a Liberty view at TT, 1.8 V, 25 C only.

* At ss and ff the flow and sign-off use run-time copies of that typical view
  (``flow/views.sh``) without its 0.04 ns input slew limit, which no cell
  meets. The SDC holds those pins to 0.75 ns instead.
* The SDC derates the macros' cell delays by 10 % early and late at every
  corner, against 5 % for kit cells and wires.
* Hold repair gives every SRAM input 0.1 ns of margin beyond the SDC's
  uncertainty at ss and ff.
* Every slack, slew and power figure at an SRAM pin is therefore an estimate.
  This covers the half-cycle read paths into the capture registers at the
  macro faces and the hold at the macro inputs.
* Sign-off run 2 found four SRAM ``dout1`` pins of the *current layout* over
  their output capacitance limit at ss (worst 61.9 fF against 27.6 fF). The
  flow now places a buffer beside every SRAM signal pin
  (``flow/sram_buffers.tcl``); on the closure layout no pin is over its
  capacitance limit (sign-off run 3).
