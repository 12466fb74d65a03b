Lane range: LANES = 3
=====================

The hand-off sheet accepts 2 to 4 tap lanes, with taps per satellite equal to
the lane count. LANES = 3 (16 satellites x 3 taps, 48 taps) now elaborates,
passes its own bench run against the reference model and synthesises. The
LANES = 4 design elaborates register for register and name for name as
before. Every run below is of commit 3c25584 plus the changes listed under
"Files".

Why 3 was refused
-----------------

* At LANES = 2 and 4 lane L owns the 16 / LANES satellites s with
  s mod LANES = L and holds their history in its own two copies. 16 / 3 is
  not whole: lanes of 6, 5 and 5 satellites render 18, 15 and 15 taps, and a
  lane renders 16 taps in a 16-cycle frame.
* Own copies for 6 satellites need 384 words each, two 256x32 macros a copy,
  12 history macros for three lanes. The hand-off sheet gives eight.

Organisation at LANES = 3
-------------------------

* Lane t renders tap t of every satellite (slot j = 3s + t goes to lane
  j mod 3). Each lane renders 16 taps a frame; the three lanes render 48.
* History: four banks, each the copies A and B of the satellites
  s mod 4 = bank, word {s div 4, m}. This is the macro content of lanes 0 to
  3 at LANES = 4: the same eight 256x32 macros and the same write bus, with
  mpr_in writing bank s mod 4.
* Read schedule: lane t reads satellite (e + t) mod 16 at window entry e. In
  each window cycle the three lanes read satellites e, e + 1 and e + 2, which
  lie in three different banks. Each bank registers the address of the one
  lane that reads it and captures the data at the macro faces on clk_smp; the
  lane selects its bank's captured words. An assertion checks that no two
  lanes read one bank in a cycle.
* Read after write: satellite s is read in window cycle (s - t) mod 16, at
  least s - 2. The worst lane at LANES = 4 reads it at s - 3, the earliest
  window cycle after its write lands (Specification, Units and their
  interfaces, write timing). The wrapped reads (lane 1: satellite 0 in cycle
  15; lane 2: satellites 0 and 1 in cycles 14 and 15) fall in frame k + 1 and
  read words k - 1 - D and older, while mpr_in writes word k.
* A read never meets the write of its word: in frame k mpr_in writes word
  k - 1 of satellite s in cycle s + 3, and the lanes read satellite s from
  cycle s + 4 on; reads of window k - 1 in frame k reach words k - 2 and
  older.
* Engine: slot and record j are satellite j div 3, slot or record j mod 3;
  the binding collection, bound record, pending index and lane_live use the
  quotient and remainder by 3. Entry of slot (s, t) in lane t: (s - t) mod 16.
* Unchanged at LANES = 3: tap set of 64 x LANES = 192 words, record r at
  words 4r to 4r + 3 of a buffer, STATE slot j at words 4j to 4j + 3, frame,
  window, copy and output cycles, pass lengths.
* Code: mpr_shared_lane (the lane of LANES = 3) sits in rtl/mpr_lane.sv
  beside mpr_lane, so that the RTL file list of design.json stays as it is. The banks are block ``shared_history`` of duffel_mpr. Every
  LANES = 3 difference in shared modules is a constant condition on LANES or
  a generate block that exists only at LANES = 3.

LANES = 4 unchanged
-------------------

* ``tests/lanes/same_registers.sh HEAD`` (LANES = 4, working tree against
  commit 3c25584): 528 flip-flop cells with the same module, type, output
  net, width and clock net; 2,772 named wires and cells, the same; cell
  counts by type, the same. Against 2b16f76 (before the packed active files)
  it fails with 192 flip-flops different, as it should.
* ``signoff run /tmp/h5/duffel_mpr.toml --only rtl --out
  build/h5/signoff_rtl -j 2`` from the project root: sign-off's rtl check of
  the LANES = 4 netlist in build/h1_flow/2_floorplan.odb (a floorplan of
  commit 3c25584's netlist) against the new RTL: PASS, 7 of 7 items, 1,094 s.
  Ports the same; 60 of 60 outputs, 572 of 572 macro inputs and the clocks,
  edges, resets and sets of 15,456 of 15,456 registers proved equal; 15,649
  of 16,033 registers' next states proved, the other 384 compare points
  (active coefficient bits of the lanes) on 64 random runs of 20,000 cycles
  with 0 differences. Compared with scan_en = 0; scan_out not compared; 48
  read-address pins of the history macros are X in the RTL's random cycles
  and are not compared there. The pending/registers item did not appear.
* ``signoff run signoff/duffel_mpr.toml --only lock,design,bench --out
  build/h5/bench -j 1`` (the ``make bench`` target on one core): lock 2 of 2,
  design 14 of 14, bench 18 of 18 items passed; bench_out_interval_cycles 16,
  bench_live_taps 64, bench_epoch_latency_cycles 591, bench_latency_cycles 46,
  the figures of runs/signoff.csv.

Bench runs of LANES = 3 and 2
-----------------------------

``make lanes-bench VERIFY_OUT=build/h5/verify`` (Verilator 5.046, bench of
design.json on a run-time copy of the top whose default LANES is 3, then 2):

========  ======  ================  ==================  =================  ================
LANES     run     frames compared   frame mismatches    m_axis compared    epoch latency
========  ======  ================  ==================  =================  ================
3         lanes3  1,568             0                   30 words, 0 wrong  399 cycles
2         lanes2  1,568             0                   30 words, 0 wrong  399 cycles
========  ======  ================  ==================  =================  ================

Both give one output every 16 cycles. The runs start from the model's
``lanes`` setting: ``model/gen_cases.py`` run list LANE_RUNS. ``make lanes``
elaborates 4, 3 and 2 and refuses 1 and 5 with the RTL's message.

Synthesis at LANES = 3
----------------------

Run: ``make synth FLOW_DIR=build/h5_flow VERILOG_TOP_PARAMS="LANES 3"
NUM_CORES=1`` (ORFS synthesis of flow/config.mk; ORFS passes
VERILOG_TOP_PARAMS to the slang front end as -G LANES=3). Stat report
build/h5_flow/orfs/reports/sky130hd/duffel_mpr/base/synth_stat.txt; the
LANES = 4 column is the same flow's synthesis in build/h1_flow, of the RTL of
commit 3c25584 (RTL unchanged since 1ba3980).

==========================  =============  =============
figure                      LANES = 3      LANES = 4
==========================  =============  =============
cells (10 macros included)  91,037         108,122
area with macros            2.670 mm2      2.807 mm2
one lane                    22,835-23,195  20,885-21,234
engine                      5,849          7,251
host port                   1,548          1,525
top-level cells             711            64
256x32 / 512x32 macros      9 / 1          9 / 1
==========================  =============  =============

The LANES = 3 top holds the banks' address registers and the 256 capture
flip-flops. Yosys warnings: the same 48 messages as at LANES = 4.

Open
----

* The specification, the design review table (finding C2) and the README
  (one module per file; LANES = 3 refused) still describe LANES = 3 as
  refused. The specification's Size parameter,
  Lanes (entry and satellite per lane), history (banks at LANES = 3), the
  slot-to-lane rule, hist_we[(1 << ceil(log2 LANES)) - 1:0] and its units
  table (mpr_shared_lane) need the organisation above.
* ``make lanes-bench`` and ``make same-registers`` are not in ``make ci``.
* LANES = 3 is not placed, timed or signed off, and sign-off's bench,
  coverage, mutants and gate-level runs do not build it.

Weaknesses
----------

* The LANES = 3 lane selects its bank's captured words through a 4:1
  multiplexer in front of the coefficient products, and each bank's address
  register takes a 3:1 selection of the lanes' addresses. LANES = 4 has
  neither; the paths are not timed.
* The banks' capture registers (256 flip-flops) run on ungated clk_smp, since
  any lane may use them; they clock while every lane is stopped.
* The LANES = 3 and 2 runs are one run each; the binding cases of the
  ``epochs`` run (waits, fade-in rebinding, duplicate ids) are exercised at
  LANES = 3 only as far as the random sets reach them.

Files
-----

* RTL: rtl/duffel_mpr.sv (lanes_check accepts 2 to 4, block
  shared_history), rtl/mpr_lane.sv (module mpr_shared_lane added; mpr_lane
  unchanged but for its header), rtl/mpr_engine.sv (quotient and remainder by
  3, map_three), rtl/mpr_in.sv (write groups s mod 4 at LANES = 3).
* Model: model/mpr_model.py (lanes = 3, lane_of), model/gen_cases.py (lanes
  setting of a run, runs lanes3 and lanes2, run names on the command line),
  model/test_model.py (class Lanes).
* Tests: tests/cases/lanes3 and lanes2 (generated), tests/lanes/check_lanes.sh,
  tests/lanes/bench_lanes.sh, tests/lanes/same_registers.sh, tests/verify.mk
  (targets lanes-bench and same-registers).
* Documents: doc/verification.rst (section Lane counts), this record.
