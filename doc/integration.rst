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
"Timing views"). Release 1.3's views hold the func and the shift Libertys.
Both pass the check at every corner, setup and hold.

Where the figures come from
---------------------------

Limits, budgets and protocols are those of the specification and the SDC.
Measured figures come from the *release layout*: release 1.3, the ECO
database ``7_eco`` built with the flow files of commit 8603528 and sign-off
run 15 (``runs/release-1.3.rst``). Release 1.2's layout (commit 71ba793,
sign-off run 11) and its figures stand in ``runs/release-1.2.rst``, release
1.1's (commit 0d01c89, sign-off run 10) in ``runs/release-1.1.rst``, release
1.0's (commit be85472, sign-off run 6) in ``runs/release-1.0.rst``.

* Layout: the ECO database ``7_eco`` built with the flow files of commit
  8603528, sign-off run 15 SIGNOFF PASS (``runs/signoff-run-15.rst``).
  Database ``build/flow/7_eco.odb``. It holds the RTL mends after release
  1.2 (same-visit birth in the engine; the active tap files' clock gate) and
  the shift-mode Libertys.
* The database was not built in one piece. Synthesis, floorplan and
  placement come from the build of commit d119404, the tree stage to
  ``6_final`` from the build of commit 9d74867, the ECO from commit 8603528.
  The content stamps show each stage's inputs equal to those of commit
  8603528.
* Parasitics and sign-off figures: sign-off run 15, with its SPEF per corner
  in ``build/signoff/duffel_mpr/parasitics``.
* Insertion delay and crossing pairs: the project's clock report
  (``scripts/clock_report.tcl``) on ``7_eco`` with run 15's SPEF
  (``build/flow/reports/clock_report_7_eco.txt``).
* Phase-window slacks: ``make window-slacks`` on ``7_eco`` with run 15's SPEF
  (``scripts/window_slacks.tcl``, one session a corner).
* Hand-off views, view check and hold reports: ``make views``, ``make
  check-views`` and ``make hold-reports`` on ``7_eco`` in the same ``make
  signoff``. Each views session extracts its corner's SPEF.
* Scan chains: the chain report of ``7_eco`` (``build/flow/scan_chains.json``).
* Shift timing views: release 1.3's, from ``make views`` and ``make
  check-views`` in the same ``make signoff`` (see "Timing views").

Every table below is of the release layout. The limits, budgets, pin sides and
layers, reset rules and the test protocol do not change with the layout.
On the release layout scan_clk has its port buffer (buf_8) and every SRAM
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
registers and SRAMs, the falling edge for the eight dlxtn lockup latches of the
scan chains. Insertion delay below: the release layout's ``7_eco`` on sign-off
run 15's SPEF.

*Release layout*: insertion delay per clock and corner, in ns.

==========  ==============  ======  =====  =====  =====  =====
clock       corner          sinks   mean   min    max    skew
==========  ==============  ======  =====  =====  =====  =====
clk_smp     ss_100C_1v60    13,901  2.932  2.668  3.239  0.570
clk_smp     tt_025C_1v80    13,901  1.632  1.486  1.781  0.295
clk_smp     ff_n40C_1v95    13,901  1.079  0.983  1.167  0.184
clk_ref     ss_100C_1v60    20      3.037  3.024  3.046  0.022
clk_ref     tt_025C_1v80    20      1.720  1.706  1.768  0.062
clk_ref     ff_n40C_1v95    20      1.143  1.132  1.166  0.034
clk_host    ss_100C_1v60    612     2.976  2.818  3.088  0.270
clk_host    tt_025C_1v80    612     1.673  1.578  1.739  0.162
clk_host    ff_n40C_1v95    612     1.117  1.049  1.162  0.113
scan_clk    ss_100C_1v60    14,533  3.159  2.893  3.464  0.570
scan_clk    tt_025C_1v80    14,533  1.761  1.613  1.908  0.295
scan_clk    ff_n40C_1v95    14,533  1.168  1.070  1.254  0.184
==========  ==============  ======  =====  =====  =====  =====

The specification's limits are 3.5 ns of insertion delay at every corner and
0.6 ns of skew per domain.

* Every clock is within both at every corner. The latest sink is scan_clk's at
  ss, 3.464 ns (0.036 ns to spare); the largest skew is clk_smp's and
  scan_clk's at ss, 0.570 ns (0.030 ns to spare).
* The latest sinks of clk_smp and scan_clk are engine/bank_slot registers on
  the rising edge (at ss 3.239 and 3.464 ns). The latest lockups on the
  falling edge come earlier: scan_lockup_6_2 on clk_smp at 2.983 ns,
  scan_lockup_2_1 on scan_clk at 3.279 ns (names from an OpenROAD read of
  ``7_eco`` on run 15's SPEF at ss; figures in the clock report).
* The ECO sizes the driver of each of the eight lockups on sign-off's
  extraction to its domain's register mean. The lockups of clk_ref and
  clk_host, scan_lockup_2_1 and scan_lockup_2_2, reach 3.046 and 2.938 ns at
  ss against means of 3.037 and 2.976 ns.
* The 108 spare flops (``spare_g*_dff``) are clk_smp sinks and are counted
  in its figures.
* clk_host is balanced up to the clk_smp mean because scan_clk runs every tree
  in shift.

The clock's falling edge at register and SRAM clock pins comes later after the
rising one than at the ports: the high phase inside the block is longer than
the port's and the low phase shorter, by the tree's rise-fall difference (at
the 20 SRAM clock pins 0.710 to 1.105 ns at ss, late arrivals of clk_smp from
an OpenROAD read of ``7_eco`` on run 15's SPEF). The SRAMs launch read data
on the falling edge; the block's own timing covers it. The chip top sees no
difference at the ports.

Port budgets count from each domain's mean clock arrival at its registers,
midway between early and late, which the SDC takes from the layout
(``at_mean_arrival``). The chip top should give the generator's, the DAC
interface's and the host bridge's registers the same insertion delay, so that
the budgets below are the whole time outside the block.

*Release layout*: mean clock arrival at the port registers (budget
reference), in ns, from the ``clocks`` check of sign-off run 15.

==========  ======  ============  ============  ============
clock       mode    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ======  ============  ============  ============
clk_smp     func    2.788         1.550         1.024
clk_ref     func    2.889         1.635         1.086
clk_host    func    2.832         1.590         1.062
scan_clk    shift   3.004         1.673         1.108
==========  ======  ============  ============  ============

clk_ref and clk_smp
-------------------

The SDC creates clk_smp and clk_ref at their ports with rising edges at time 0,
and 97.751 ns is exactly 8 x 12.218875 ns. The epoch crossing (ep_strobe and
ep_num registered on clk_ref in mpr_epoch, read on clk_smp) is timed with a
setup relation of one clk_smp period and hold at the common edge. It has no
synchroniser.

Phase window (specification, "clk_ref phase window"):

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
(``make window-slacks``, run 15's SPEF, mode ``func``). Early end: clk_ref
0.25 ns before clk_smp; late end: 0.25 ns after. Function paths are the epoch
crossing's 17 endpoints (epoch/strobe_seen and epoch/strobe_epoch). The scan
path is the chain link through a lockup from scan_lockup_2_0 on clk_smp to
the scan input of epoch/epoch_ref[14]. scan_en = 0 deselects it in function,
but it is timed all the same. No chain link runs from clk_ref to clk_smp:
chain 2's clk_ref segment hands over to clk_host through scan_lockup_2_1. No
function path runs from clk_smp to clk_ref.

==============  =====  ==============  =====  ================  ================
corner          end    paths           check  clk_ref->clk_smp  clk_smp->clk_ref
==============  =====  ==============  =====  ================  ================
ss_100C_1v60    early  function        hold   +0.908            none
ss_100C_1v60    early  scan            hold   none              --
ss_100C_1v60    early  scan            setup  --                +1.773
ss_100C_1v60    late   function        setup  +8.180            none
ss_100C_1v60    late   scan            setup  none              --
ss_100C_1v60    late   scan            hold   --                +6.825
tt_025C_1v80    early  function        hold   +0.289            none
tt_025C_1v80    early  scan            hold   none              --
tt_025C_1v80    early  scan            setup  --                +2.792
tt_025C_1v80    late   function        setup  +9.902            none
tt_025C_1v80    late   scan            setup  none              --
tt_025C_1v80    late   scan            hold   --                +6.328
ff_n40C_1v95    early  function        hold   +0.067            none
ff_n40C_1v95    early  scan            hold   none              --
ff_n40C_1v95    early  scan            setup  --                +3.205
ff_n40C_1v95    late   function        setup  +10.521           none
ff_n40C_1v95    late   scan            setup  none              --
ff_n40C_1v95    late   scan            hold   --                +6.150
==============  =====  ==============  =====  ================  ================

* The window holds at every corner. The least slack is at the early end at
  ff: epoch/strobe_epoch[10] hold +0.067 ns, so a clk_ref edge may come up to
  0.317 ns before the clk_smp edge there. That path is the worst
  register-to-register hold in ``func`` at ff (hold report); the block's
  worst hold there is a chain link inside lane 2, +0.058 ns (sign-off run
  15).
* At the late end the least slack from clk_ref to clk_smp is +8.180 ns (ss,
  epoch/strobe_seen), the epoch crossing's own.
* The lockup link from clk_smp into the clk_ref scan input keeps +1.773 ns of
  setup at the early end (ss) and +6.150 ns of hold at the late end (ff).

*Release layout*: the clk_ref and clk_smp trees at the crossing, in ns, from
the clock report (17 pairs; paths to scan data inputs and lockups left out).

==============  ============  ============  ===============
corner          clk_ref mean  clk_smp mean  worst pair skew
==============  ============  ============  ===============
ss_100C_1v60    3.037         2.932         0.187
tt_025C_1v80    1.720         1.632         0.149
ff_n40C_1v95    1.143         1.079         0.120
==============  ============  ============  ===============

The tree brings clk_ref's mean 0.05 ns after its capture registers' at both
flow corners (``flow/cts.tcl``, domain balance), so that the early end of the
window meets hold with the flow's hold repair on top.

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
   * - scan_out[2]
     - 0 (its chain's last register, host/buffer_epoch[30], resets to 0)
     - that register, with no meaning in func
   * - scan_out[1:0], scan_out[7:3]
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
(``build/flow/scan_chains.json``): 8 chains of 1,756 to 1,843 registers, 8
lockup latches. The last registers are host/buffer_epoch[30] (chain 2, sdfrtp
with reset), lane registers (chains 0, 1 and 3 to 6) and
engine/bank_slot[1][59] (chain 7), the last seven scan flops without reset
(sdfxtp, sedfxtp).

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
* In the *release layout* a sky130_fd_sc_hd__buf_8 stands at the scan_clk
  pin: placement puts a clkbuf_4 there (``flow/port_buffers.tcl``) and the
  tree stage makes it a buf_8 (``flow/cts.tcl``). Sign-off's port-buffer item
  passes (run 15).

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

*Release layout*: shift views per corner, in ns, from ``make views
check-views`` on ``7_eco`` in sign-off run 15's ``make signoff``, with each
views session's own extraction. Reference arrival: scan_clk at the register
nearest the mean, early/late. Port slacks: flat timing with the SDC's shift
budgets (10 ns each way, minimum 0 ns), least per group. Model minus flat:
the worst difference over the 151 compared ports, against the check's 20 ps.

=========================  ============  ============  ============
figure                     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========================  ============  ============  ============
reference arrival          2.781/3.084   1.549/1.721   1.026/1.142
hold, scan_in              0.532         0.211         0.097
hold, functional inputs    0.695         0.289         0.133
hold, scan_out             1.548         0.779         0.481
hold, functional outputs   1.599         0.785         0.482
setup, least of all ports  22.942        25.726        27.051
model minus flat, setup    +0.0071       +0.0038       +0.0025
model minus flat, hold     +0.0071       +0.0038       +0.0024
=========================  ============  ============  ============

* The least hold is scan_in[5]'s at every corner and s_axis_tdata[7]'s among
  the functional inputs. The least setup is s_axis_tvalid's at ss and tt and
  gen_valid's at ff.
* The shift check passes at every corner.
* The func check of the same make passes at every corner. Every func port is
  within 7.7 ps of flat timing, setup and hold.
* Every chain starts and ends on a clk_smp register, the clock of the func
  budget on scan_in and scan_out.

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

*Release layout*: power and static IR drop from sign-off run 15.

=========  ==================  ==================================================
item       figure              note
=========  ==================  ==================================================
power      204.8 mW            tt_025C_1v80, func, activity of the ``workload``
                               bench run. The 10 SRAMs draw 64.0 mW by their
                               Liberty; the clock network 34.3 mW.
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
  capacitance limit at any corner (sign-off run 15). The most loaded SRAM
  output, engine/epoch_memory ``dout1[5]``, sees 7.48 fF against 27.56 fF at
  tt (run 15's ``max_capacitance.rpt``, func, tt).
