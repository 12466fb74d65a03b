Integration notes
=================

Duffel-MPR is handed to the chip top as a hard macro with four clock ports,
one reset and one supply pair. It is timed in two modes, ``func`` and
``shift``. The hand-off set is the GDS, the LEF abstract, the netlist, SPEF
per corner, a Liberty pair and a ports-only SDC per corner and mode
(ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95), the SDC of both modes
(``constraints/duffel_mpr.sdc``), and hold reports per corner and mode. The
views are written by ``make views`` from the ECO database, one OpenROAD
session per corner and mode. Their check (``make check-views``) compares the
LEF with the layout and each Liberty pair with flat timing of its mode (see
"Timing views"). Release 1.2's views have the func Libertys only. They
passed the check as it then stood (func, setup at ss, hold at tt and ff).

Where the figures come from
---------------------------

Limits, budgets and protocols are those of the specification and the SDC.
Measured figures come from the *release layout*: release 1.2, the ECO
database of the one-piece build of commit 71ba793 and sign-off run 11
(``runs/release-1.2.rst``). Release 1.1's layout (commit 0d01c89, sign-off run
10) and its figures stand in ``runs/release-1.1.rst``, release 1.0's (commit
be85472, sign-off run 6) in ``runs/release-1.0.rst``.

* Layout: the ECO database ``7_eco`` of ``make signoff SIGNOFF_FLAGS=--record``
  from an empty ``build/`` at commit 71ba793. Database
  ``build/flow/7_eco.odb``.
* Parasitics and sign-off figures: sign-off run 11, with its SPEF per corner
  in ``build/signoff/duffel_mpr/parasitics`` (``runs/signoff-run-11.rst``).
* Insertion delay and crossing pairs: the project's clock report
  (``scripts/clock_report.tcl``) on ``7_eco`` with run 11's SPEF
  (``build/flow/reports/clock_report_7_eco.txt``).
* Phase-window slacks: ``make window-slacks`` on ``7_eco`` with run 11's SPEF
  (``scripts/window_slacks.tcl``, one session a corner).
* Hand-off views, view check and hold reports: ``make views``, ``make
  check-views`` and ``make hold-reports`` on ``7_eco`` in the same ``make
  signoff``. Each views session extracts its corner's SPEF.
* Scan chains: the chain report of ``7_eco`` (``build/flow/scan_chains.json``).
* Shift timing views: release 1.2 has none. Their figures come from the
  *build of commit 4e95f79*, which is not a release (see "Timing views").

Every table below is of the release layout, apart from the table of
"Timing views". The limits, budgets, pin sides and
layers, reset rules and the test protocol do not change with the layout.
On the release layout scan_clk has its port buffer (clkbuf_4) and every SRAM
signal pin a buffer beside it (``flow/sram_buffers.tcl``).

Clocks
------

==========  ==========  ============  =================  ================  =================================
port        frequency   SDC period    setup uncertainty  hold uncertainty  relation
==========  ==========  ============  =================  ================  =================================
clk_smp     81.84 MHz   12.218875 ns  0.35 ns            0.05 ns           main clock, from the chip PLL
clk_ref     10.23 MHz   97.751 ns     2.0 ns             0.05 ns           clk_smp / 8, same PLL, window 0.25 ns
clk_host    62.5 MHz    16.0 ns       0.5 ns             0.05 ns           asynchronous to both
scan_clk    25 MHz      40.0 ns       1.0 ns             0.05 ns           shift only
==========  ==========  ============  =================  ================  =================================

Each functional clock port feeds a root mux that selects scan_clk in shift, so
scan_clk runs all three trees then. The tree step makes each root an inverting
sky130_fd_sc_hd__mux2i_4 under the RTL's name (``clkrst/smp_root/mux`` and
its two siblings), with an odd number of inverting stages below it to every
sink. clk_host
crosses into clk_smp only through the two host FIFOs (Gray pointers, two-flop
synchronisers). All clock pins sit in the south centre gap (see "Pins").

The project's clock report measures insertion delay from each clock port to
every register and SRAM clock pin. A sink's figure is its latest arrival, with
the SDC's 5 % late derate, on the edge it acts on: the rising edge for
registers and SRAMs, the falling edge for the seven dlxtn lockup latches of the
scan chains. Insertion delay below: the release layout's ``7_eco`` on sign-off
run 11's SPEF.

*Release layout*: insertion delay per clock and corner, in ns.

==========  ==============  ======  =====  =====  =====  =====
clock       corner          sinks   mean   min    max    skew
==========  ==============  ======  =====  =====  =====  =====
clk_smp     ss_100C_1v60    13,899  2.917  2.729  3.246  0.516
clk_smp     tt_025C_1v80    13,899  1.646  1.520  1.872  0.352
clk_smp     ff_n40C_1v95    13,899  1.092  1.001  1.237  0.236
clk_ref     ss_100C_1v60    20      3.015  2.996  3.036  0.040
clk_ref     tt_025C_1v80    20      1.705  1.691  1.733  0.042
clk_ref     ff_n40C_1v95    20      1.122  1.110  1.142  0.031
clk_host    ss_100C_1v60    612     2.878  2.821  2.938  0.117
clk_host    tt_025C_1v80    612     1.622  1.590  1.656  0.066
clk_host    ff_n40C_1v95    612     1.090  1.068  1.113  0.045
scan_clk    ss_100C_1v60    14,531  3.138  2.952  3.467  0.515
scan_clk    tt_025C_1v80    14,531  1.771  1.646  1.989  0.343
scan_clk    ff_n40C_1v95    14,531  1.178  1.087  1.311  0.224
==========  ==============  ======  =====  =====  =====  =====

The specification's limits are 3.5 ns of insertion delay at every corner and
0.6 ns of skew per domain.

* Every clock is within both at every corner. The latest sink is scan_clk's at
  ss, 3.467 ns (0.033 ns to spare); the largest skew is clk_smp's at ss,
  0.516 ns (scan_clk 0.515 ns).
* The latest sinks of clk_smp and scan_clk are the lockups scan_lockup_7_0
  and scan_lockup_0_2 on the falling edge, behind the lane 2 and lane 3 gate
  copies at their smallest size (at ss 3.246 and 3.467 ns; the latest
  registers 3.078 and 3.301 ns). The lockups of clk_ref and clk_host are
  sized by the ECO on sign-off's extraction to their domains' means (2.996
  and 2.846 ns at ss).
* The 108 spare flops (``spare_g*_dff``) are clk_smp sinks and are counted
  in its figures.
* clk_host is balanced up to the clk_smp mean because scan_clk runs every tree
  in shift.

The clock's falling edge at register and SRAM clock pins comes later after the
rising one than at the ports: the high phase inside the block is longer than
the port's and the low phase shorter, by the tree's rise-fall difference (at
the SRAM clock pins 0.97 to 1.31 ns at ss on the tree-stage estimate,
``runs/clock-insertion.rst``, Fourth change). The SRAMs launch read data on the
falling edge; the block's own timing covers it. The chip top sees no
difference at the ports.

Port budgets count from each domain's mean clock arrival at its registers,
midway between early and late, which the SDC takes from the layout
(``at_mean_arrival``). The chip top should give the generator's, the DAC
interface's and the host bridge's registers the same insertion delay, so that
the budgets below are the whole time outside the block.

*Release layout*: mean clock arrival at the port registers (budget
reference), in ns, from the ``clocks`` check of sign-off run 11.

==========  ======  ============  ============  ============
clock       mode    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ======  ============  ============  ============
clk_smp     func    2.773         1.563         1.036
clk_ref     func    2.867         1.620         1.066
clk_host    func    2.736         1.541         1.035
scan_clk    shift   2.983         1.682         1.117
==========  ======  ============  ============  ============

clk_ref and clk_smp
-------------------

The SDC creates clk_smp and clk_ref at their ports with rising edges at time 0,
and 97.751 ns is exactly 8 x 12.218875 ns. The epoch crossing (ep_strobe and
ep_num registered on clk_ref in mpr_epoch, read on clk_smp) is timed with a
setup relation of one clk_smp period and hold at the common edge. It has no
synchroniser.

Phase window (release 1.2; specification, "clk_ref phase window"):

* Each clk_ref edge may reach its pin from 0.25 ns before to 0.25 ns after the
  clk_smp rising edge that it goes with, at every corner: the rising edge with
  every eighth clk_smp edge, the falling edge with the fourth clk_smp edge
  after it (a high time of 48.8755 ns within 0.5 ns). The window holds the
  PLL's phase error and the chip top's routing of both clocks.
* The SDC adds the window as inter-clock uncertainty in ``func``: clk_ref to
  clk_smp 0.60 ns setup and 0.30 ns hold, clk_smp to clk_ref 2.25 ns setup and
  0.30 ns hold. Every slack that sign-off reports between the two clocks is
  therefore what is left at the window's end: hold at the early end, setup at
  the late end.
* Inside the block the clk_ref tree is brought to the clk_smp tree, so that
  the 17 crossing register pairs are within the specification's 0.6 ns.

*Release layout*: slack left at each end of the window, per corner, in ns
(``make window-slacks``, run 11's SPEF, mode ``func``). Early end: clk_ref
0.25 ns before clk_smp; late end: 0.25 ns after. Function paths are the epoch
crossing's 17 endpoints (epoch/strobe_seen and epoch/strobe_epoch). The scan
paths are the chain links through lockups: scan_lockup_0_3 on clk_ref to the
scan input of engine/pass_cycle[3], and scan_lockup_0_2 on clk_smp to the
scan input of clkrst/ref_reset/first_stage. scan_en = 0 deselects them in
function, but they are timed all the same. No function path runs from
clk_smp to clk_ref.

==============  =====  ==============  =====  ================  ================
corner          end    paths           check  clk_ref->clk_smp  clk_smp->clk_ref
==============  =====  ==============  =====  ================  ================
ss_100C_1v60    early  function        hold   +0.964            none
ss_100C_1v60    early  scan            hold   +2.077            --
ss_100C_1v60    early  scan            setup  --                +1.408
ss_100C_1v60    late   function        setup  +8.325            none
ss_100C_1v60    late   scan            setup  +8.144            --
ss_100C_1v60    late   scan            hold   --                +7.142
tt_025C_1v80    early  function        hold   +0.309            none
tt_025C_1v80    early  scan            hold   +0.893            --
tt_025C_1v80    early  scan            setup  --                +2.574
tt_025C_1v80    late   function        setup  +9.987            none
tt_025C_1v80    late   scan            setup  +9.833            --
tt_025C_1v80    late   scan            hold   --                +6.518
ff_n40C_1v95    early  function        hold   +0.083            none
ff_n40C_1v95    early  scan            hold   +0.488            --
ff_n40C_1v95    early  scan            setup  --                +3.052
ff_n40C_1v95    late   function        setup  +10.573           none
ff_n40C_1v95    late   scan            setup  +10.468           --
ff_n40C_1v95    late   scan            hold   --                +6.286
==============  =====  ==============  =====  ================  ================

* The window holds at every corner. The least slack is at the early end at
  ff: epoch/strobe_epoch[8] hold +0.083 ns, so a clk_ref edge may come up to
  0.333 ns before the clk_smp edge there. That path is also the block's worst
  hold in ``func`` at ff.
* At the late end the least slack is +8.144 ns (ss, the lockup scan path);
  the epoch crossing's own is +8.325 ns (epoch/strobe_epoch[4]).
* The lockup path from clk_ref into the clk_smp scan input keeps +0.488 ns of
  hold at ff beyond the window (release 1.1: +0.165 ns with no window).

*Release layout*: the clk_ref and clk_smp trees at the crossing, in ns, from
the clock report (17 pairs; paths to scan data inputs and lockups left out).

==============  ============  ============  ===============
corner          clk_ref mean  clk_smp mean  worst pair skew
==============  ============  ============  ===============
ss_100C_1v60    3.015         2.917         0.181
tt_025C_1v80    1.705         1.646         0.107
ff_n40C_1v95    1.122         1.092         0.072
==============  ============  ============  ===============

The tree brings clk_ref's mean 0.05 ns after its capture registers' at both
flow corners (``flow/cts.tcl``, domain balance), so that the early end of the
window meets hold with the flow's hold repair on top. Release 1.1 (no window)
left the chip top 0.068 ns early and 9.324 ns late; release 1.0 0.310 ns
early.

*Release 1.1* (commit 0d01c89, no window in its SDC): the clk_ref to clk_smp
paths per corner, in ns. Mean
arrivals and pair skew come from release 1.1's clock report (17 pairs; paths to
scan data inputs and lockups left out). Slacks come from ``find_timing_paths
-from [get_clocks clk_ref] -to [get_clocks clk_smp]`` (OpenROAD 26Q2, one
thread) on sign-off run 10's database of ``7_eco`` in mode ``func``, with the
libraries, SPEF and effective SDC of sign-off run 10 per corner; 18 paths per
corner. The epoch crossing has 17 endpoints (epoch/strobe_seen and
epoch/strobe_epoch). The 18th path starts at the scan lockup latch
scan_lockup_6_2 on clk_ref and ends at the scan input of
lanes[3].lane_unit/product_i[1][17]. scan_en = 0 deselects it in function, but
it is timed all the same.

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
     - 2.520
     - 2.711
     - 0.156
     - 9.324
     - 0.447
     - 0.592
   * - tt_025C_1v80
     - 1.414
     - 1.526
     - 0.110
     - 10.631
     - 0.157
     - 0.273
   * - ff_n40C_1v95
     - 0.933
     - 1.010
     - 0.079
     - 11.103
     - 0.068
     - 0.165

A phase offset between the two pins moves these slacks one for one. A clk_ref
edge that reaches its pin before the clk_smp edge uses up hold slack, and one
that comes after it uses up setup slack. With release 1.1's layout the chip top
must keep the clk_ref edge at the pin within 0.068 ns before and 9.324 ns after
the clk_smp edge, including the PLL's own phase error and the routing of both
clocks to the block. The early bound is epoch/strobe_seen at ff, the block's
worst hold path in ``func``; the worst epoch/strobe_epoch bit allows 0.223 ns
and the lockup path 0.165 ns. The late bound is epoch/strobe_epoch[11] at ss.
Release 1.0's layout allowed 0.310 ns early: its clk_ref tree came 0.1 ns after
clk_smp's at ff, release 1.1's 0.08 ns before it.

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
   come no closer than its functional period. clk_ref and clk_smp pulse edges
   keep the phase window, as in function, because the epoch crossing is timed
   that way.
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
     - rises at the 4th or 5th clk_host rising edge after rst_n rises, at the
       specification's clock rates, once the clk_host domain is out of reset
       and the clk_smp domain's running flag has crossed its synchroniser. The
       first transfer is accepted at the 5th or 6th edge. Afterwards 0 only
       while the inbound FIFO is full.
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
   * - scan_out[0]
     - 0 (its chain's last register, host/word_index[5], resets to 0)
     - that register, with no meaning in func
   * - scan_out[7:1]
     - unknown (the last register of each of those chains has no reset)
     - the same registers, with no meaning in func

Inputs are ignored as follows. gen_* is ignored until frame lock. s_axis_*
transfers are refused by s_axis_tready = 0. ep_strobe is captured on clk_ref
once that domain is out of reset. A level that is already high then counts as a
new strobe. It finds no valid tap set, reports a missing set and sets the epoch
number that the next tap set must follow, so ep_strobe should be low when rst_n
rises.

The chains are stitched by placement, so their last registers belong to the
*release layout*. Those above come from its chain report
(``build/flow/scan_chains.json``): 8 chains of 1,772 to 1,827 registers, 7
lockup latches. The last registers are host/word_index[5] (chain 0, sdfrtp
with reset), lane registers (chains 1 to 6) and engine/index_delay[0][12]
(chain 7), the last seven scan flops without reset (sdfxtp, sedfxtp).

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
* In the *release layout* a sky130_fd_sc_hd__clkbuf_4 stands at the scan_clk
  pin (``flow/port_buffers.tcl``) and sign-off's port-buffer item passes
  (run 11).

Timing views
------------

The chip top times the block from a Liberty pair and a ports-only SDC per
corner and mode. ``flow/views.tcl`` writes them with ``write_timing_model`` on
the routed database, one OpenROAD session per corner and mode, so that a fast
view never holds slow-corner delays. Read one corner's and one mode's files
together.

================================  =====  ===================  ================================
file (per corner)                 mode   read with            holds
================================  =====  ===================  ================================
duffel_mpr_CORNER.lib             func   read_liberty -max    longest clock-to-output paths
duffel_mpr_CORNER_min.lib         func   read_liberty -min    shortest clock-to-output paths
duffel_mpr_func_CORNER.sdc        func   read_sdc             clocks, budgets, case analysis
duffel_mpr_shift_CORNER.lib       shift  read_liberty -max    longest clock-to-output paths
duffel_mpr_shift_CORNER_min.lib   shift  read_liberty -min    shortest clock-to-output paths
duffel_mpr_shift_CORNER.sdc       shift  read_sdc             scan_clk, budgets, case analysis
================================  =====  ===================  ================================

Both Libertys of a pair carry the same setup and hold constraints, with the
block's 5 % derate on its clock tree and input paths. Each port delay in the
ports-only SDC is the budget plus the block's register clock arrival at that
corner (early for ``-min``, late for ``-max``).

In shift, scan_clk is the only clock, and every arc of the shift Libertys is
related to it, with the block's scan_clk tree inside the arc:

* setup and hold constraints on scan_in[7:0] and on the 73 functional data
  inputs (gen_*, ep_strobe, ep_num, s_axis_tdata, s_axis_tvalid, s_axis_tlast,
  m_axis_tready);
* clock-to-output arcs on scan_out[7:0] and on the 60 functional outputs
  (dac_*, m_axis_tdata, m_axis_tvalid, m_axis_tlast, s_axis_tready).

The chip top can therefore time its own chain links into scan_in and out of
scan_out, and the tester's paths to every port, against its scan_clk at the
block's pin. The shift SDC holds scan_mode and scan_en at 1 by case analysis,
so neither has an arc. rst_n keeps only its 12.2 ns bound from the SDC, as in
func.

*Build of commit 4e95f79* (not a release): shift views per corner, in ns, from
``make views check-views`` on that build's ECO database ``7_eco``, with each
views session's own extraction. Reference arrival: scan_clk at the register
nearest the mean, early/late. Port slacks: flat timing with the SDC's shift
budgets (10 ns each way, minimum 0 ns), least per group. Model minus flat:
the worst difference over the 149 compared ports, against the check's 20 ps.

=========================  ============  ============  ============
figure                     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========================  ============  ============  ============
reference arrival          2.763/3.064   1.538/1.709   1.009/1.124
hold, scan_in              0.390         0.210         0.123
hold, functional inputs    0.920         0.397         0.185
hold, scan_out             1.818         0.908         0.557
hold, functional outputs   1.354         0.670         0.421
setup, least of all ports  22.815        25.666        27.061
model minus flat, setup    +0.0072       +0.0038       +0.0025
model minus flat, hold     +0.0071       +0.0039       +0.0025
=========================  ============  ============  ============

* The least hold is scan_in[0]'s at every corner and s_axis_tdata[7]'s among
  the functional inputs. The least setup is s_axis_tvalid's.
* The shift check passes at every corner.
* The func check of the same run fails at two chain ends whose register is on
  clk_host: scan_in[3] (model setup slack 2.675 ns above flat at ss, 1.515 ns
  at tt, 1.015 ns at ff) and scan_out[2] (0.109 ns at ss, 0.029 ns at tt).
  In func their budget is on clk_smp, so the path is bounded by the host
  crossing's ``set_max_delay -ignore_clock_latency``, which a Liberty arc cannot
  hold. Those chain ends carry no data in func. Every other func port is within
  7.7 ps of flat timing, setup and hold, at every corner.
* The same crossing has no hold check, so the func min Liberty takes
  scan_out[2]'s shortest path unconstrained.

Pins
----

Signal pins sit on met2 on the north and south edges and on met3 on the west
and east edges, below the power layers (``flow/pins.tcl``). Die 3,200.22 x
2,010.08 um, origin at the south-west corner.

*Release layout*: pin centres from the hand-off LEF, in um. The view check
finds 158 LEF pins for 158 layout ports.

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

*Release layout*: power and static IR drop from sign-off run 11.

=========  ==================  ==================================================
item       figure              note
=========  ==================  ==================================================
power      201.0 mW            tt_025C_1v80, func, activity of the ``workload``
                               bench run. The 10 SRAMs draw 64.0 mW by their
                               Liberty; the clock network 30.8 mW.
vccd1      0.031 %, 0.550 mV   worst at lanes[3].lane_unit/history[0].copy_a
vssd1      0.043 %, 0.766 mV   worst at engine/epoch_memory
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
* The flow places a buffer beside every SRAM signal pin
  (``flow/sram_buffers.tcl``). On the *release layout* no pin is over its
  capacitance limit at any corner (sign-off run 11). The most loaded SRAM
  output, engine/epoch_memory ``dout1[5]``, sees 7.07 fF against 27.56 fF at
  tt (run 11's ``max_capacitance.rpt``, func, tt).
