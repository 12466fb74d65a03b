Integration notes
=================

Duffel-MPR is handed to the chip top as a hard macro with four clock ports,
one reset and one supply pair. It is timed in two modes, ``func`` and
``shift``. The hand-off set is the GDS, the LEF abstract, Liberty for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF per corner and
the SDC of both modes (``constraints/duffel_mpr.sdc``), with hold reports per
corner and mode. The views are written by ``make views`` from the release
layout's ECO database, one OpenROAD session per corner (a second, short session
writes the shift SDC). Their check (``make check-views``) passes: LEF against the
layout, and each corner's Liberty against flat timing.

Where the figures come from
---------------------------

Limits, budgets and protocols are those of the specification and the SDC.
Measured figures come from the release layout (release 1.0, commit be85472)
and sign-off run 6. The later calibrated-tree build (flow files of commit
e5f8c8c, sign-off run 7) is not released; its clock figures differ (clk_smp
3.687, clk_ref 3.397, clk_host 3.479 ns at ss) and stand in
``runs/clock-insertion.rst``.

* Layout: the ECO database ``7_eco`` of a clean-checkout ``make signoff`` with
  the flow scripts of commit a798d22. Database ``build/flow/7_eco.odb``.
* Parasitics and sign-off figures: sign-off run 6,
  ``signoff run signoff/duffel_mpr.toml -j 11 --record`` at commit a798d22,
  SIGNOFF PASS, with its SPEF per corner in ``build/signoff/duffel_mpr/parasitics``.
* Insertion delay and crossing pairs: the project's clock report
  (``scripts/clock_report.tcl``) on ``7_eco`` with run 6's SPEF. The step exits
  with an error on its five misses of the limits, so the report file
  ``build/flow/reports/clock_report_7_eco.txt`` was not written. The figures
  below are read from that step's log.
* Hand-off views, view check and hold reports: ``make views``, ``make
  check-views`` and ``make hold-reports`` on ``7_eco``. Each views session
  extracts its corner's SPEF, and it equals run 6's apart from the header.
* Scan chains: the chain report of ``7_eco`` (``build/flow/scan_chains.json``).

Every table below is of the release layout. The limits, budgets, pin sides and
layers, reset rules and the test protocol do not change with the layout.
On the release layout scan_clk has its port buffer (clkbuf_4) and every SRAM
signal pin a buffer beside it (``flow/sram_buffers.tcl``).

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
rising edge with the SDC's 5 % late derate. Insertion delay below: the release
layout's ``7_eco`` on sign-off run 6's SPEF.

*Release layout*: insertion delay per clock and corner, in ns.

==========  ==============  ======  =====  =====  =====  =====
clock       corner          sinks   mean   min    max    skew
==========  ==============  ======  =====  =====  =====  =====
clk_smp     ss_100C_1v60    13,791  3.499  3.201  3.771  0.569
clk_smp     tt_025C_1v80    13,791  1.971  1.776  2.106  0.330
clk_smp     ff_n40C_1v95    13,791  1.336  1.196  1.425  0.228
clk_ref     ss_100C_1v60    20      3.822  3.812  3.828  0.017
clk_ref     tt_025C_1v80    20      2.140  2.133  2.145  0.012
clk_ref     ff_n40C_1v95    20      1.437  1.432  1.442  0.011
clk_host    ss_100C_1v60    612     3.716  3.532  3.756  0.224
clk_host    tt_025C_1v80    612     2.120  2.008  2.143  0.135
clk_host    ff_n40C_1v95    612     1.425  1.347  1.439  0.092
scan_clk    ss_100C_1v60    14,423  3.760  3.453  4.085  0.632
scan_clk    tt_025C_1v80    14,423  2.113  1.912  2.283  0.371
scan_clk    ff_n40C_1v95    14,423  1.427  1.284  1.532  0.248
==========  ==============  ======  =====  =====  =====  =====

The specification's limit is 3.5 ns of insertion delay at every corner.

* At ss_100C_1v60 all four clocks exceed it: clk_smp (latest sink 3.771 ns),
  clk_ref (3.828 ns), clk_host (3.756 ns) and scan_clk (4.085 ns, behind its
  port buffer).
* At tt_025C_1v80 and ff_n40C_1v95 every clock is within it.
* Skew is within 0.6 ns except scan_clk at ss_100C_1v60 (0.632 ns).

The seven dlxtn lockup latches of the scan chains open on the falling edge of
their clock. Timed on that edge (the clock report as of commit 7ae0b84), the
release layout reads at ss_100C_1v60: clk_ref 4.043 ns at its lockup, scan_clk
4.288 ns with 0.834 ns of skew; clk_smp (3.771 ns) and clk_host (3.756 ns) keep
their rising-edge figures. The lockups sit on scan paths only.

clk_host is balanced up to the clk_smp mean because scan_clk runs every tree in
shift.

From commit 47b2852 the tree step replaces each root mux2_4 with a mux2i_4 of
the same inputs and name (one trunk inverter fewer), lets inv_8 to inv_16
drive the levels whose output falls on the registers' rising edge, and hangs
each lockup latch two inverting stages higher, sized on its falling edge.
What changes for the chip top:

* The ports, their functions and the capture protocol stay as above.
* The clock's falling edge at register and SRAM clock pins comes later after
  the rising one than at the ports: the high phase inside the block is longer
  than the port's, the low phase shorter, by the tree's rise-fall difference
  (figures in `runs/clock-insertion.rst`, Fourth change). The SRAMs launch read data on
  the falling edge; the block's own timing covers it.

Port budgets count from each domain's mean clock arrival at its registers,
midway between early and late, which the SDC takes from the layout
(``at_mean_arrival``). The chip top should give the generator's, the DAC
interface's and the host bridge's registers the same insertion delay, so that
the budgets below are the whole time outside the block.

*Release layout*: mean clock arrival at the registers (budget reference), in
ns, from the ``clocks`` check of sign-off run 6.

==========  ======  ============  ============  ============
clock       mode    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========  ======  ============  ============  ============
clk_smp     func    3.331         1.877         1.272
clk_ref     func    3.648         2.043         1.370
clk_host    func    3.538         2.019         1.357
scan_clk    shift   3.580         2.012         1.359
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

*Release layout*: the clk_ref to clk_smp paths per corner, in ns. Mean
arrivals and pair skew come from the clock report above (19 pairs). Slacks come
from ``report_checks -from [get_clocks clk_ref] -to [get_clocks clk_smp]``
(OpenROAD 26Q2, one thread) on sign-off run 6's database of ``7_eco`` in mode
``func``, with the libraries, SPEF and effective SDC of sign-off run 6 per
corner. Each slack equals the per-endpoint slack of sign-off run 6's timing
run where that run lists the path. The epoch crossing has 17 endpoints
(epoch/strobe_seen and epoch/strobe_epoch). The 18th path starts at the scan
lockup latch scan_lockup_6_2 on clk_ref and ends at the scan input of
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
     - 3.822
     - 3.499
     - 0.378
     - 8.625
     - 1.274
     - 1.227
   * - tt_025C_1v80
     - 2.140
     - 1.971
     - 0.213
     - 10.276
     - 0.574
     - 0.622
   * - ff_n40C_1v95
     - 1.437
     - 1.336
     - 0.137
     - 10.869
     - 0.310
     - 0.361

A phase offset between the two pins moves these slacks one for one. A clk_ref
edge that reaches its pin before the clk_smp edge uses up hold slack, and one
that comes after it uses up setup slack. With the release layout the chip top
must keep the clk_ref edge at the pin within 0.310 ns before and 8.625 ns after
the clk_smp edge, including the PLL's own phase error and the routing of both
clocks to the block. The early bound is the epoch crossing at ff
(epoch/strobe_epoch[15]). The lockup path alone allows 0.361 ns. The late bound
is epoch/strobe_seen at ss.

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
   * - scan_out[7:0]
     - unknown (the last register of each chain has no reset)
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
lockup latches. The last registers are lane registers and
engine/bank_slot[1][63], all scan flops without reset (sdfxtp, sedfxtp).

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
  (run 6).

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

*Release layout*: power and static IR drop from sign-off run 6.

=========  ==================  ==================================================
item       figure              note
=========  ==================  ==================================================
power      200.3 mW            tt_025C_1v80, func, activity of the ``workload``
                               bench run. The 10 SRAMs draw 64.0 mW by their
                               Liberty.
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
  capacitance limit at any corner (sign-off run 6). The most loaded SRAM
  output, lanes[3].lane_unit/history[0].copy_a ``dout1[10]``, sees 6.80 fF
  against 27.56 fF at tt.
