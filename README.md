# Duffel-MPR

Duffel-MPR is the GNSS multipath channel renderer of a hardware-in-the-loop rig
ASIC, built in sky130hd. It takes clean baseband for 16 satellites, renders four
taps per satellite (line of sight and three reflections) with cubic fractional
delay and a complex gain, and outputs their sum as 12-bit I/Q at 5.115 Msps.
A host sends each 1 ms epoch's tap set over AXI4-Stream, and an update engine
moves every tap's delay, phase and amplitude every 1,024 clk_smp cycles.

![Routed layout](doc/img/routed.png)

Above: release 1.3's `7_eco` (sign-off run 15), supplies hidden; SRAMs pink.

**Release 1.3: commit 8603528, signed off, every target met.** Sign-off run
15 of its ECO database is **SIGNOFF PASS** (29 checks pass, 5 not
applicable, none failed, empty pending list), the release run beside the
locked limits is SIGNOFF PASS with 30 checks (lock and record compared,
`runs/signoff-release-1.3.rst`), and the same `make signoff` passed every
own check on that database (`runs/release-1.3.rst`,
`runs/signoff-run-15.rst`). The database was built in pieces (synthesis to
placement at commit d119404, the tree to `6_final` at 9d74867, the ECO at
8603528); a `make signoff` of 8603528 from an empty `build/` has not run.
The targets table below is run 15's. `runs/signoff.csv` holds run 15.
Release 1.3 adds to release 1.2:

- Engine: a pending birth binds into a slot in the same update visit that
  frees it, so a path replaced with fade_length 0 reaches the output at the
  n = 0 commit of its set (specification, "Engine"). Bench run `zero_fade`
  fails on release 1.2's RTL and passes on this one.
- Lanes: the active tap files have their own clock gate, which stops them
  before frame lock in the lock frame's phase, so a lock during an update
  pass keeps the last committed taps until the pass's commit
  (specification, "Lanes"). Bench run `late_lock` and the changed `reset`
  and `epochs` runs fail on release 1.2's RTL and pass on this one.
- Hand-off: a shift-mode Liberty per corner beside the func one, with
  scan_clk arcs on scan_in, scan_out and every port timed in shift, each
  checked against flat timing within 7.7 ps (`doc/integration.rst`,
  "Timing views").
- Scan chains start and end on clk_smp; a func SDC bound on the scan links
  between clk_host and clk_ref; the root mux's trunk split; lockup buffers
  beside their lockups; the ECO's clock-pin slew step for delay buffers and
  its long-net split after the last driver round.
- Failed layouts on the way: sign-off runs 12, 13 and 14
  (`runs/signoff-run-12.rst` to `runs/signoff-run-14.rst`), each cause
  mended in the flow.

**Release 1.2: commit 71ba793, signed off, every target met** (the
signed-off release before 1.3). Sign-off run
11 of its ECO database is **SIGNOFF PASS** (28 checks pass, 6 not
applicable, none failed, empty pending list), the release run beside the
locked limits is SIGNOFF PASS with 30 checks (lock and record compared),
and the same `make signoff` passed every own
check on that database (`runs/release-1.2.rst`, `runs/signoff-run-11.rst`).
That make ran every stage from an empty `build/` and an empty HOME in one
piece (3 h 30 min); its checkout was fast-forwarded from commit 2edd170 to
71ba793 before the ECO stage (the ECO's lockup step), with no change to a
file that an earlier stage reads. Its targets table is in
`runs/release-1.2.rst`. Release 1.2 adds to release 1.1:

- 108 spare-cell groups (1,188 cells, 8,243 um2) for metal-only changes,
  FIRM and dont_touch, off the chains, checked by `make check-spares`
  (specification, "Floorplan", "Spare cells").
- A clk_ref phase window of 0.25 ns either way at every corner in the SDC,
  met at every corner: at least +0.083 ns left at the early end (ff) and
  +8.144 ns at the late end (ss) (specification, "clk_ref phase window";
  `doc/integration.rst`, "clk_ref and clk_smp"). Release 1.1 left the chip
  top 0.068 ns.
- Signal wire capacitance per layer from sign-off's extraction
  (`runs/wire-correlation.rst`); a congestion check of like with like; the
  ECO sizes each lockup latch's driver on the extraction.

**Release 1.1: commit 0d01c89, signed off, every target met** (before
1.2). Sign-off run 10 of its ECO database is **SIGNOFF PASS** (28 checks pass, 6 not applicable,
none failed, empty pending list), the release run beside the locked limits is
SIGNOFF PASS with 30 checks (lock and record compared,
`runs/release-1.1.rst`), and the same `make signoff`
passed every own check on that database: clock insertion within 3.5 ns and
skew within 0.6 ns in every domain at every corner (at ss scan_clk 3.119 ns
and 0.570 ns), hold cells 0.03 % of standard-cell area, utilization, scan
chains and flush, four-state check, hold reports and hand-off views
(`runs/signoff-run-10.rst`). Its tree is the fourth tree change (commit
47b2852: mux2i_4 roots, inv_8 to inv_16 on the registers' edge, a leaf or gate
copy per lockup); its ECO (commit cf7515e) mends the long nets that
repair_design leaves on sign-off's extraction and leaves clock nets to the
tree. Its targets table, of run 10, is in `runs/release-1.1.rst`.

**Release 1.0: commit be85472, signed off.** The ECO database of the
release build passes sign-off (run 6 and the release run,
`runs/release-1.0.rst`); one `make signoff` of commit 077cadf from a clean
checkout rebuilt it byte for byte in 3 h 37 min. Release 1.0 misses two
targets that sign-off does not judge: clock insertion at ss (clk_smp 3.771
ns, clk_ref 4.043, clk_host 3.756, scan_clk 4.288 against 3.5 ns) and
scan_clk skew at ss (0.834 ns against 0.6 ns), each sink on the edge it acts
on; the current flow meets both.

## Status

- Release 1.3 (`runs/release-1.3.rst`): sign-off run 15 of the ECO database
  built with the flow files of commit 8603528: SIGNOFF PASS, 29 checks, empty
  pending list; `make signoff SIGNOFF_FLAGS=--record`, empty HOME, ECO and
  sign-off 05:13 to 07:01 UTC, `make signoff: every check passed`. Earlier
  stages came from the builds of commits d119404 (synthesis to placement)
  and 9d74867 (tree to `6_final`) by their content stamps.
- Release run 1.3 (`--release`, clean clone of commit 12fd7a8 beside the
  locked limits, own `--out`, `build/` a link to run 15's build): SIGNOFF
  PASS, 30 checks, lock compared with the locked limits, record compared
  with run 15's figures (19 of 19 items) (`runs/signoff-release-1.3.rst`).
- Release 1.2 build (`runs/release-1.2.rst`): `make signoff
  SIGNOFF_FLAGS=--record` in a clean clone, empty `build/` under
  `/var/cache`, empty HOME, default settings, started at commit 2edd170 and
  fast-forwarded to commit 71ba793 before its ECO stage: every stage from
  synthesis, sign-off run 11 SIGNOFF PASS, `make signoff: every check
  passed`, 3 h 29 min 56 s. Its stages to `7_eco` are byte-equal (`cmp`) to
  those of the trial build that found the ECO's lockup step
  (`runs/release-1.2-build.rst`, picture `runs/img/release-1.2-routed.png`).
- Release run 1.2 (`--release`, clean clone of commit 78f7739 beside the
  locked limits, own `--out`, `build/` a link to that build): SIGNOFF PASS, 30 checks, lock compared
  with the locked limits, record compared with run 11's figures (19 of 19
  items) (`runs/signoff-release-1.2.rst`).
- Release 1.1 (run-10 build, commit 0d01c89): synthesis to placement from
  the release-1.0 build, the tree stage from commit 47b2852, the ECO from
  commit cf7515e; sign-off run 10 SIGNOFF PASS, release run SIGNOFF PASS with
  30 checks; a clean `make eco` of commit 0d01c89 rebuilt its `7_eco` byte
  for byte, with no sign-off on that rebuild (`runs/release-1.1.rst`).
- Sign-off run 9 (commit 47b2852, the same `6_final`): SIGNOFF FAIL on one
  slew pin, and scan_clk skew 0.627 ns after its ECO
  (`runs/signoff-run-9.rst`); the cause of both is fixed in commit cf7515e.
- Earlier builds: calibrated tree (run 7, SIGNOFF PASS, insertion over 3.5
  ns), third tree change (run 8, SIGNOFF PASS, taken back for its lockups'
  skew); release build (runs 5 and 6, release run). Records in `runs/`.
- RTL freeze: declared at commit b29ebe9. Changes after it, each with its
  reason: packed active files (sign-off run 2's rtl item), LANES = 3 (review
  case C2; the LANES = 4 netlist passes sign-off's rtl check against the new
  RTL, 7 of 7 items, runs 6, 7, 10 and 11).
- Frozen outline (a locked goal): die 3,200.22 x 2,010.08 um, die area
  6,432,698 um2; core 3,179.98 x 1,988.32 um (6,913 sites x 731 rows), fixed
  figures in `flow/floorplan.tcl`; starting utilization 47.99 % in release
  1.2 (47.84 % in release 1.1; `make util`).
- Size: 108,280 standard cells at `LANES` = 4 in the synthesised netlist, the
  corrected planned size (specification, Size): the delay-oriented mapping
  that closes clk_smp at ss takes about twice the cells of the area mapping.

## Targets and results

Runs: **run 15** = whole sign-off run 15 of release 1.3's ECO database
(`7_eco`, flow files of commit 8603528, `runs/signoff-run-15.rst`); **own
checks** = the project's own checks of the same `make signoff`, on the same
database and, where they read SPEF, on run 15's SPEF. Release 1.2's figures
(run 11): `runs/release-1.2.rst`; release 1.1's (run 10):
`runs/release-1.1.rst`; release 1.0's (run 6): `runs/release-1.0.rst`.

| target | limit | result | run |
|---|---|---|---|
| output interval, all 64 taps live | 16 cycles, 64 taps | 16 cycles, 64 taps | run 15, `goals` |
| input to output latency, zero delay | at most 48 cycles | 46 cycles | run 15, `goals` |
| epoch strobe to every new tap | at most 1,400 cycles | at most 657 cycles at any frame phase, derived from the RTL (specification, "Engine"), a path replaced with fade_length 0 included; 655 measured, with the vectors' strobes captured at frame cycle 0 | run 15, `goals` (655) |
| bench runs bit-exact with the model | all runs | 18 of 18 items | run 15, `bench` |
| gate-level runs, synthesised and final netlist | 3 random starts and all ones | 24 of 24 items | run 15, `gatesim` |
| coverage, lines and branches | 90 % | 99.42 % lines, 98.53 % branches | run 15, `coverage` |
| mutants, all and control | 85 % of 30, 70 % of 20 | 26 of 30, 20 of 20 | run 15, `mutants` |
| cells in the synthesised netlist | corrected plan 108,300; sign-off ceiling 114,000 | 107,677 (105,055 without buffers and ties) | run 15, `size` |
| final netlist against the RTL | proved | 7 of 7 items (15,650 of 16,034 next states proved, the rest in 64 random runs) | run 15, `rtl` |
| final netlist equal to the synthesised one | proved | 6 of 6 items | run 15, `equiv` |
| die area (locked goal) | 6,432,600 to 6,432,800 um2 | 6,432,698 um2 | run 15, `goals` |
| starting utilization | 45 to 48 % | 48.00 % (spares included) | own checks, `make util` |
| setup, every mode and corner | met | worst +0.337 ns (func, ss); tt +2.793, ff +3.205; shift +9.122 at ss | run 15, `slack` |
| hold at ss, tt, ff, both modes | met | func and shift: ss +0.364, tt +0.128, ff +0.058 ns | run 15, `slack` |
| hold cells | under 8 % of standard-cell area | 28 cells, 290.3 um2 of 1,052,861 um2, 0.03 %; tt hold +0.128 ns (func and shift) | own checks, `make hold-share` |
| clock-pin slew at tt, port-register skew | 150 ps; sign-off's bound | pass: 148.78 ps at tt; port skew at most 0.238 ns (clk_smp, limit 0.5; scan_clk 0.236, limit 1.2) | run 15, `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and 0.75 ns; a buffer at each port | pass: 0 pins over at every corner and mode | run 15, `electrical` |
| clock insertion delay per domain | at most 3.5 ns | met in every domain at every corner: ss scan_clk 3.464 ns, clk_smp 3.239, clk_host 3.088, clk_ref 3.046; tt at most 1.908; ff at most 1.254 | own checks, `make clock-report` |
| clock skew per domain | at most 0.6 ns | met: ss clk_smp 0.570 ns, scan_clk 0.570, clk_host 0.270, clk_ref 0.022; at most 0.295 at tt, 0.184 at ff | own checks, `make clock-report` |
| clk_ref to clk_smp crossing pairs | at most 0.6 ns | 0.187 ns at ss (17 pairs; paths to scan data inputs and lockups left out) | own checks, `make clock-report` |
| clk_ref phase window | 0.25 ns either way at every corner, in the SDC | met: least slack left +0.067 ns at the early end (ff, epoch/strobe_epoch[10] hold), +8.180 ns at the late end (ss); the scan link from clk_smp into clk_ref +1.773 ns (ss) | run 15, `slack`; `make window-slacks` on its SPEF |
| spare cells | 108 groups, each type within 150 um of every centre-band cell, tied, open, FIRM, off chains and tree builds | pass: 108 of 108 groups, 1,188 cells, worst 132.8 um (buf_4); the broken copy fails on each of its 9 faults | own checks, `make check-spares check-spares-broken` |
| global route | no overflow | no overflow; 24.56 % of met1 to met4 resources (router totals of the written guides) | the build's `5_1_grt` log (run 14's route) |
| detailed route, DRC, LVS | clean | 0 router violations, 4,624,486 um of wire, met5 none; DRC 0 markers; LVS pass | run 15, `routing`, `drc`, `lvs` |
| antenna | clean | pass: 0 nets | run 15, `antenna` |
| static IR drop | 3 % per rail | 0.031 % (vccd1, 0.55 mV) and 0.043 % (vssd1, 0.766 mV), static, ideal supplies at the met5 pins | run 15, `ir` |
| power | reported | 204.8 mW at tt, func, workload run (SRAMs 64.0 mW) | run 15, `power` |
| scan chains on the final database | 8, within 5 %, flush passes | 8 chains, 4.95 %, 8 lockups, spare flops off the chains, every chain starts and ends on clk_smp; flush passes all 8 chains on the ECO netlist; report and flush fail on a broken chain | own checks, `make scan` |
| four-state check | no unknown control output | XCHECK PASS, 2,000 cycles | own checks, `make xcheck` |
| hand-off views against flat timing, func and shift | within 20 ps | worst model minus flat +7.7 ps (func setup, ss); shift at most +7.1 ps; LEF pass | own checks, `make check-views` |
| hold endpoints under 0.1 ns | reported | 0 at ss and tt; 25 (func) and 29 (shift) at ff, none below zero | own checks, `make hold-reports` |

![Global-route congestion](doc/img/congestion.png)

Congestion above: usage over capacity per global-routing cell, all layers,
from the congestion map of release 1.3's global route (run 14's `5_1_grt`,
which run 15's build kept): no overflow, 24.56 % of met1 to met4; SRAMs dark
blue. The congestion check compares the map with the router's totals of the
written guides: within 0.02 point on every layer (`make congestion-map`).
Routed picture at the top: `7_eco` of run 15.

## Clock trees

- Each domain has a tree of uniform depth built by `flow/cts.tcl`: register
  leaves of up to 20 registers, gate copies of up to 8, one buffer per SRAM
  clock pin, inverting branch levels, every level sized to one arrival on the
  registers' rising edge.
- Clock wire is estimated at 0.87 of met3's capacitance, the ratio of
  sign-off's extraction to the estimate on the release build's branch nets;
  level-2 cells whose load exceeds 1.15 times the level's median are split.
- Commit 47b2852: each root mux2 becomes a mux2i_4 under the same name (0.29
  ns to its falling output at ss against 0.40 ns for a mux2_8's rising one),
  and the trunk takes one inverter fewer; inv_8 to inv_16 may drive levels
  whose output falls on the registers' edge (0.33 against 0.47 ns at 0.4 pF),
  with the other edge's slew held within 0.60 ns; two top cells under the
  trunk.
- The falling edge comes later than the rising one at every sink: at the SRAM
  clock pins 0.97 to 1.31 ns later at ss (tree-stage estimate). The SRAMs
  capture on the rising edge and launch read data on the falling one; the
  read paths' slack is sign-off's.
- Each dlxtn lockup latch acts on the falling edge. It has a leaf buffer of
  its own beside it, on the net two inverting stages above its nearest
  level-2 cell (a lockup behind a clock gate hangs on the gate's clock
  input, commit c419f69), sized on the falling edge to the registers' mean
  within the clock-pin slew bound, by the tree and again by the ECO on the
  extraction (commit 9d74867). Run 15: clkdlybuf4s15_1 to s50_1, the
  lockups open 2.883 to 3.052 ns at ss against register means of 2.934 to
  3.042 ns.
- Spare flops (release 1.2) are left out of the tree build: the 35 farther
  than 60 um from every planned leaf and gate copy join the registers, the
  other 73 hang on the nearest leaf or gate copy (at most 62.7 um away).
- clk_smp in release 1.2: 774 leaf buffers, 544 gate copies, branch levels of
  105 (21 split), 20, 4 and 2 cells, one trunk inverter over 1,394 um
  (release 1.1: 672, 562, 95, 16, 4, 2, 1,369 um). Since commit 033abe2 the
  trunk's last stage has one inverter per top cell (sign-off run 12: one
  clkinv_16 drove both top cells, 1,418 um apart, and the far one's input
  slew read 0.754 ns at ss). Beside the root mux that stage is a clkinv_8
  for the nearer top cell and an inv_12 for the farther (commit 9d74867;
  run 13's two clkinv_16 gave the mux 1.011 ns of slew at ss). Its cost:
  scan_clk's latest register 3.464 ns at ss on run 15, 36 ps inside 3.5.
- The ECO leaves clock nets to the tree, apart from leaf cells that it sizes
  up for the clock-pin slew bound (17 in run 15; a clkdlybuf4s*_1 takes its
  _2 size since commit e63717d) and, since commit e8e1bcd,
  each lockup driver sized again on sign-off's extraction to its domain's
  register mean at ss (on release 1.2's `6_final` the clk_host and clk_ref
  lockups had come 0.31 and 0.30 ns early, and scan_clk skew read 0.672 ns;
  0.515 ns after).
- clk_ref and clk_host have trees of their own, brought to the mean arrival of
  clk_smp by delay cells, since scan_clk runs all three in shift; clk_ref is
  set 0.05 ns after its capture registers for the phase window. On run 15's
  SPEF clk_ref's mean comes 0.105 ns after clk_smp's and clk_host's 0.044 ns
  after it at ss.
- Figures per domain and corner, trials and earlier trees:
  `runs/clock-insertion.rst`; `runs/routed-design.rst`,
  `runs/uniform-clock-tree.rst`.

## What the repository holds

| path | content |
|---|---|
| `doc/specification.rst` | the specification: function, formats, memory maps, engine passes, unit interfaces, measurement definitions |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | hand-off notes: clocks, capture protocol, reset, port budgets, power |
| `doc/design_review.rst` | both reviews of the plan, with fix, test and state per finding |
| `doc/verification.rst` | verification plan, vector format, figures |
| `rtl/` | SystemVerilog, one module per file (`duffel_mpr` top, `LANES` = 4; 2 and 3 legal) |
| `model/` | bit-exact reference model, vector generator, model self-check |
| `tb/` | self-checking testbench, reset bench, extra-case generator and the SRAM simulation models |
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py`; `npc/pairs.txt`, abutting cell pairs written by hand for `flow/npc_pairs.py` (two break npc.2, two do not) |
| `tests/lanes/`, `tests/xcheck/`, `tests/scan/`, `tests/handoff/`, `tests/spares/`, `tests/congestion/` | LANES elaboration, benches and register comparison; four-state netlist check; chain flush test; broken views for the view check; the broken spare-cell database; congestion check cases |
| `constraints/` | SDC for the modes `func` and `shift`; flow-only lockup exceptions; the func-mode bound on the clk_host to clk_ref scan path |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages, floorplan to GDS |
| `scripts/` | utilization, floorplan, clock, hold-share, hold reports, view check, scan, spare-cell check, phase-window slacks, wire correlation, congestion and sign-off excerpt reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv`, pictures of runs 8, 9, 10, 13, 14, 15 and release 1.2 (`runs/img/`) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with its slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator 5, Icarus Verilog, Python 3 (standard
library only) and the sky130A PDK with its SRAM macros (`$PDK_ROOT`).

## Building

`build/` is where every result goes. In a working checkout it can be a link to a
folder under `/var/cache`; a clean checkout makes it a plain folder. Each stage
reruns only when the content of its inputs or its settings change; the thread
count is a setting, so every stage runs at `THREADS` = 8 (detailed route at 14).

| command | result |
|---|---|
| `make ci` | the test command: model self-check, vector reproduction, LANES elaboration, LANES = 3 and 2 bench runs and their lane-count mutants, bench, reset bench, extra runs, coverage, mutants, synthesis, four-state check, placement, utilization, early sign-off, floorplan and chain check, spare check on the placed design and its broken copy, congestion check cases |
| `make signoff` | every stage to the ECO database `build/flow/7_eco.*`; the whole sign-off run with utilization, scan, four-state check, hold reports, views and view check beside it; then clock report and hold share on its SPEF; fails when any fails. A recording run is `SIGNOFF_FLAGS=--record`, a release run `SIGNOFF_FLAGS=--release` after it (sign-off refuses the two together) |
| `make vectors` | regenerates `tests/cases/` from the model and `tb/extra_cases.py` |
| `make bench`, `make reset-bench extra-runs lanes-bench lanes-mutants` | sign-off's bench groups; the reset bench, the extra runs, LANES = 3 and 2 against the model, the listed LANES = 3 faults that those runs must catch |
| `make synth floorplan place` | the flow through placement, databases in `build/flow/` |
| `make util early check-floorplan image` | utilization, early sign-off in both modes, floorplan and scan checks, placed picture |
| `make cts groute droute finish` | clock trees, global route, detailed route, fill and GDS: `build/flow/6_final.*` |
| `make eco` | sign-off's parasitics of `6_final` (`--only parasitics`, own folder), ECO repairs, far-load buffers and NPC abutment moves with global route, detailed route with up to three attempts, fill and GDS: `build/flow/7_eco.*` |
| `make congestion-map routed-image` | congestion map of the global route, checked against the router's totals; routed picture |
| `make scan` | chain report and flush test on the final netlist, each also on a broken copy |
| `signoff run signoff/duffel_mpr.toml` | the whole sign-off run of `7_eco` (38 minutes on 11 cores, run 6; drc takes most of it); `-D final=6_final` judges the database before the ECO |
| `make clock-report hold-share REPORT_STAGE=7_eco REPORT_SPEF_DIR=DIR` | insertion delay and skew per domain and corner, hold-cell share and tt hold, on sign-off's SPEF in DIR |
| `make window-slacks REPORT_STAGE=7_eco REPORT_SPEF_DIR=DIR` | slack left at each end of the clk_ref phase window per corner, function and scan paths apart, one session a corner (a report; sign-off judges the timing) |
| `make wire-correlation` | the flow's signal wire estimates against sign-off's extraction of `6_final`, per layer and by routed length |
| `make views check-views hold-reports HANDOFF_ODB=build/flow/7_eco.odb` | hand-off views per corner, their check against flat timing, hold reports per corner and mode |
| `make check-spares check-spares-broken SPARES_DB=build/flow/7_eco.odb` | spare cells: 108 complete groups, each type within the specification's 150 um of every centre-band cell, inputs on the group's tie, flop clock behind clk_smp's root mux, outputs open, FIRM and dont_touch; then the check on a broken copy, which must report each of its faults and nothing else |

`make signoff` rebuilds every result from committed files: 3 h 30 min from an
empty `build/` on this machine's 15 cores, its first two and a half hours
beside another build's detailed route and ECO (release 1.2,
`runs/release-1.2.rst`); 3 h 37 min for release 1.0. Two sign-off runs side by side ran
out of the machine's 47 GB (one sign-off process held 11 GB when the kernel
stopped it): run one at a time. CI runs `.ci/run`,
which installs what it uses and calls `make ci`.

## Closed

* Release 1.3 signed off: sign-off run 15 SIGNOFF PASS with an empty pending
  list, every own check of its `make signoff` passing; release run SIGNOFF
  PASS with 30 checks, lock and record compared (`runs/release-1.3.rst`,
  `runs/signoff-run-15.rst`, `runs/signoff-release-1.3.rst`). It holds the RTL
  mends, the shift-mode Libertys and every flow change after release 1.2.
* A path replaced with fade_length 0 reaches the output within the epoch
  latency: the engine binds a pending birth in the visit that frees its
  slot; bench run `zero_fade` (idle engine and a pass running) fails on
  release 1.2's RTL and passes on release 1.3's, on the RTL and in the
  gate-level runs (run 15, `bench`, `gatesim`).
* A frame lock during an update pass keeps the last committed taps until
  the pass's commit: the active files' own clock gate; bench run
  `late_lock` fails on release 1.2's RTL and passes on release 1.3's (run
  15).
* Shift-mode timing views for the chip top: a Liberty per corner with
  scan_clk arcs, checked against flat timing within 7.1 ps on release 1.3
  and handed over with the func views (`make views check-views`).
* ECO clock-pin slew for delay buffers (commit e63717d): each
  clkdlybuf4s*_1 steps to its _2; run 14's five registers at 159.98 ps
  on `clk_smp_leaf_148` are within bound on run 15 (worst pin 148.78 ps at
  tt).
* ECO long nets after the driver rounds (commit 8603528): a net still over
  the bound in the last round keeps its driver and gets the halfway split;
  run 14's net15560 (0.773 ns at ss) split on run 15, 0 pins over.
* Run table cells column: 107,677 for runs 12 to 15 is sign-off's
  `synth_cells` of the synthesised netlist (run 15's report).
* Release 1.2 plan: specification sections "Floorplan" with "Spare cells"
  and "clk_ref phase window"; a third review of the change (S1 to S15 in the
  design review), each finding with its fix and the run that covers it.
* Release 1.2 signed off (the release before 1.3): sign-off run 11 SIGNOFF PASS with an empty
  pending list, every own check of its `make signoff` passing, from one make
  of every stage; release run SIGNOFF PASS with 30 checks, lock and record
  compared (`runs/release-1.2.rst`).
* Spare cells in the flow (`flow/spares.tcl`, commit dbf56ec): 108 groups
  placed and fixed before global placement, off the chains; own check
  `make check-spares` with a broken copy that must report each of its nine
  faults (ten failure lines): PASS on release 1.2's `7_eco` (worst band-cell
  distance 132.8 um), the broken copy failing on each fault and nothing else.
* Phase window (commit dbf56ec): inter-clock uncertainty 0.60 and 0.30 ns
  (clk_ref to clk_smp), 2.25 and 0.30 ns (clk_smp to clk_ref) in the SDC;
  release 1.2 meets it at every corner (run 11's slack; `make window-slacks`:
  at least +0.083 ns left at the early end, ff). Release 1.1's layout read
  epoch/strobe_seen -0.182 ns with it at ff.
* Signal wire capacitance per layer from sign-off's extraction: within 2 % of
  it per layer on release 1.2's `6_final`; tables before and after in
  `runs/wire-correlation.rst`.
* ECO lockup step (commit e8e1bcd): each lockup latch's driver sized again on
  sign-off's extraction; scan_clk skew at ss 0.672 ns before it on release
  1.2's `6_final`, 0.515 ns on run 11.
* Specification (with the corrected planned size), interface, integration
  notes, verification plan and the review table of both plan reviews (R1 to
  R11, C1 to C6), each finding with its test or run.
* Bit-exact reference model and vector generator; the bench runs in
  `tests/cases/` (`make vectors`; `make vectors-check` proves the committed
  files are what the generators write).
* Full-size RTL at `LANES` = 4 with the 10 SRAM macros, root clock muxes,
  sdlclkp gates per lane and for the engine, reset synchronisers with scan
  bypass, scan ports. `LANES` = 3 (lane t renders tap t of every satellite
  over four shared history banks) and `LANES` = 2 pass their own bench runs
  against the model (`make lanes-bench`, in `make ci`); each run ends with
  two relock segments whose taps are live while the history refills, so the
  age mask reaches the output. `make lanes-mutants` (in `make ci`) applies
  the listed one-line faults of the LANES = 3 lane and requires a failed
  port check: the masked interpolation input reading +1 instead of zero
  fails `lanes3` in 5 frames (verification plan, "Lane counts"). `LANES` = 3
  synthesises to 91,037 cells (`runs/lane-range.rst`).
* Resets: rst_n at its minimum length in mid-traffic, over every cycle of the
  clk_host to clk_smp crossing and of the strobe capture, with port reads from
  the first cycle after release (`make reset-bench`, 7 runs); from a random
  start in sign-off's gate-level runs.
* Mutant survivors 11 and 21 of the earlier draws explained as equivalent at
  the ports; both simulator behaviours explained (`runs/verification-findings.rst`).
* rtl check: the lanes' active files as packed arrays; the final netlist
  matches the RTL (runs 6, 7 and 10).
* Whole sign-off of the ECO database: SIGNOFF PASS, run 10 (current flow,
  commit cf7515e), run 6 (release 1.0) and run 7 (calibrated tree), each with
  an empty pending list; in run 10's `make signoff` every own check passes
  on the same database.
* Electrical classes fixed at their cause in the flow: buffers beside every
  SRAM signal pin, a buffer tree by lane on the tap broadcast, the scan_clk
  port buffer, repair_design with 20 % margin at three stages and again after
  the global-route antenna repair (`runs/electrical-closure.rst`).
* ECO round as make stages (`flow/eco.tcl`, `flow/eco_route.tcl`): repairs on
  sign-off's parasitics, a second round on the nets it creates, stronger
  drivers and buffers halfway to far loads against a 30 % estimate margin,
  a clock-tree cell over the clock-pin slew bound sized up, NPC abutment
  moves (kit rule npc.2, `flow/npc_pairs.py`), neighbours rerouted, and a
  route that clears the nets of a cell whose pin lost its access (DRT-1231).
  Release build: 220 slew pins on sign-off's SPEF repaired, one npc.2 pair
  moved, one route attempt, 0 violations, 0 antenna nets.
* ECO long-net step (commit cf7515e): repair_design sizes its fixes on a wire
  load model and left 70 pins over its 0.6 ns bound on the extraction of
  run 9's `6_final`; each signal net that it left untouched and still over
  gets a buffer halfway to its far loads (15 in run 10), and the
  stronger-driver round leaves clock nets to the tree. Run 10: 0 pins over
  0.75 ns (run 9: one at 0.766 ns), scan_clk skew 0.570 ns (run 9: 0.627 ns);
  `runs/signoff-run-10.rst`.
* Func-mode bound on the scan path from clk_host into clk_ref
  (`constraints/func_scan_crossings.sdc`, sign-off run 5's slack item).
* Hand-off views per corner (`make views`, one OpenROAD session per corner
  and mode) and their check: LEF, and port slacks within 4.3 ps (release 1.0),
  4.2 ps (run 7) and 7.6 ps (run 10) of flat
  timing (`make check-views`; fails on broken views, `runs/handoff-views.rst`).
  Hold reports per corner and mode (`make hold-reports`, `runs/hold-reports.rst`).
* `make signoff` in one piece from a clean checkout (commit 077cadf, release
  1.0's flow files): every stage from synthesis, the whole sign-off run and
  the own checks in 3 h 37 min; the database byte-equal to the release
  build's, every figure as recorded (`runs/release-1.0.rst`).
* Clock insertion delay within 3.5 ns and skew within 0.6 ns in every domain
  at every corner, each sink on the edge it acts on: the fourth tree change
  (commit 47b2852) with the ECO of commit cf7515e, on sign-off run 10's SPEF
  at ss 3.119 ns at most (scan_clk, 0.381 ns to spare) and skew 0.570 ns at
  most (scan_clk); before the ECO 3.117 ns. Crossing pairs 0.156 ns
  (`runs/clock-insertion.rst`; `runs/signoff-run-10.rst`).
* Scan: 8 chains stitched by location, 3.10 % balance, 7 dlxtn lockups; chain
  report and flush test pass on the ECO database and fail on a broken chain.
* Chain ends on clk_smp (commits 033abe2, ee3b76c): every chain starts and
  ends on clk_smp's tree, so no scan port takes a crossing in func; the scan
  report checks it and fails on sign-off run 12's database (chain 2 ended and
  chain 3 started on clk_host). Run 13: crossings PASS, scan report PASS,
  balance 4.95 % (limit 5 %).
* Func SDC bound on scan links between clk_host and clk_ref in both
  directions (commit afb48fb); run 13's slack passes at every corner.
* Shift-mode hand-off Libertys (commit 52f31fe): one per corner, written in a
  session of their own, checked with the func ones against flat timing at
  every corner: within 8.0 ps on run 13's database and 7.7 ps on run 14's
  (`make check-views`).
* Root mux slew and lockup timing (commit 9d74867): on run 14 sign-off's
  electrical and clocks items list neither the root mux nor a lockup, and
  the own clock report passes in every domain at every corner (scan_clk
  3.464 ns and 0.572 ns at ss, lockups 2.883 to 3.052 ns).
* RTL mends after release 1.2 (commit 4e95f79): same-visit birth, active-file
  clock gate; bench runs `zero_fade`, `late_lock`, `reset` and `epochs`.
* Documents: epoch latency 401 - p idle and at most 657 cycles with a pass
  running, at any frame phase; the rules on s_axis_tready after reset, FIFO
  capacity, activation during a binding pass, n = 0 clamps, fade_count 0, a
  header alone, CONTROL at LANES = 2 and 3, dropped status packets,
  lane_enable and out_shift sampling (commit e407efa).

## Open

* Release 1.3 was not built in one piece: its stages came from three
  builds (commits d119404, 9d74867, 8603528) by their content stamps. A
  `make signoff` of commit 8603528 from an empty `build/` has not run.
* Margins left on run 15: clock-pin slew at tt 148.78 ps against 150 ps (a
  clk_host register, `host/u_outbound_fifo/read_data[32]`); scan_clk
  insertion at ss 3.464 ns against 3.5 ns; clk_smp and scan_clk skew 0.570
  ns against 0.6 ns; hold at ff +0.058 ns (a scan link inside lane 2); the
  phase window's early end +0.067 ns at ff.
* Setup at ss is +0.337 ns on run 15 against +0.490 ns on release 1.2, on
  the gen_valid input to `input_stage/hist_fill[5]` against its port
  budget; the cause of the difference is not traced.
* The ECO's estimate margin (35 %) rests on two nets: the ratio of
  extraction to global-route estimate was 1.31 on run 5A's net; run 14's
  net15560 read 0.53 ns on the estimate with a buf_12 and 0.773 ns in
  extraction with a buf_16, and the ECO's own estimate with the buf_16 read
  under 0.4875 ns (a ratio over 1.58). The last-round split does not depend on it, but
  a net under the bound on the estimate is not split, and only sign-off's
  extraction judges it.
* The trunk split sizes that mend the root mux's slew cost about 0.16 ns of
  mean insertion on the tree-stage estimate (scan_clk 3.464 ns at ss on
  runs 14 and 15).
* The tree-stage estimate reads scan_clk over both clock limits on the
  tree of runs 14 and 15 (3.703 ns, 0.718 ns at ss) where the extraction
  passes (3.464 ns, 0.570 ns): the estimate cannot judge the tree's margin.
* Not measured again on release 1.3: the integration notes' reset rules
  derived from the RTL (s_axis_tready edge counts, the 5-frame clearing
  pass) and the rule that clk_ref's tree comes 0.05 ns after its capture
  registers at both flow corners.
* Scan chain balance 4.95 % on runs 13 to 15 against the 5 % limit: the chain-end
  rule leaves the cut fewer places.
* The epoch latency bound of 657 cycles at any frame phase is derived from
  the RTL; the bench measures it at frame cycle 0 only (655).
* Release 1.3's starting utilization is 48.00 % (47.997 % unrounded, 216 um2
  under 48 %; release 1.2: 47.994 %). The specification's fallback grids
  (17 x 6, 16 x 6) are not tried.
* Spare check gaps: the one free site each side of a spare and the placement
  legality are not judged by `scripts/check_spares.tcl`.
* Signal wire estimate: commit dbf56ec sets each layer's capacitance to
  sign-off's extraction (met1 to met4 at 1.08, 1.11, 0.96 and 1.20 of the
  platform's values, `runs/wire-correlation.rst`). The long nets that the ECO
  mended in run 10 are detours round the EPOCH macro, which no Steiner
  estimate sees; the global-route estimate sees their capacitance but not the
  detailed router's choice of met1 and met2. On release 1.2 the ECO's
  long-net step still finds 14 nets (release 1.1: 15), 12 of them SRAM input
  nets driven 500 to 1,015 um away; why the repair before detailed route
  leaves them with a capacitance estimate that now reads high is not
  measured.

* Inside the block the clock's falling edge trails the rising one by up to
  1.31 ns at the SRAM clock pins at ss (tree-stage estimate): the inv_* levels
  and the mux2i root are fast on the registers' edge and slow on the other.
  Sign-off times the SRAMs' falling-edge read launch; no own check bounds the
  duty cycle.
* The level sizing in `flow/cts.tcl` times each size after swapMaster, which
  leaves the nets at the cell without their estimated wire: a probe read a
  lockup 0.37 ns early after swapping its leaf out and back. The lockup sizing
  estimates again at each size; the level sizing does not, and how much that
  costs the tree is not measured.
* Before commit 7ae0b84 the own clock report timed every sink on the rising edge,
  so the lockup latches' falling edge went unmeasured in every earlier
  record. Runs 6 (release 1.0), 7 and 8 were read again with the new report
  (`runs/clock-insertion.rst`); earlier records keep their rising-edge
  figures.
* Release 1.1's signed-off database was built in pieces (synthesis to
  placement from the release-1.0 build, the tree stage from commit 47b2852,
  the ECO from commit cf7515e); a clean `make eco` of commit 0d01c89 rebuilt
  it byte for byte, but no `make signoff` in one piece ran. The hand-off views
  are not committed; `make views` builds them from the database it is given
  (those of runs 10 and 11 passed `make check-views`).
* Release 1.2's one-piece make was not started from a clean checkout of
  its released commit: it started at commit 2edd170 and its checkout was
  fast-forwarded to 71ba793 before the ECO stage (no earlier stage's input
  differs). A make from a clean checkout of 71ba793 has not run.
* The spare flops are clk_smp tree sinks and count in its insertion, skew and
  slew figures. Leaving their clock pins tied instead makes them unclocked
  registers, which sign-off's constrained check fails (probe, release 1.2
  build).

* Congestion map check (`make congestion-map`): since commit 3567eec it
  compares the map with the router's totals of the written guides (the
  global-route stage prints them after an empty incremental route). Release
  1.1's layout stays unjudged by it: its log has only the first route's
  totals. Release 1.2's route agrees within 0.02 point on every layer. The map's capacities read 22 to 116 tracks a layer below the
  router's resources on release 1.1's database; the cause is not found.

* Mutant survivors in run 15's draw (26 of 30 caught): 4 (a second copy of
  each commit into the active file, which holds the same values), 12 (a
  history macro's csb1 held active, power only) and 20
  (`engine.first_slot[0]` inverted), equivalent by the specification, and
  28 (extra epoch-memory reads), which breaks the specification's rule on
  EPOCH reads (verification plan, "Mutant survivors"). A bench check of
  those reads caught 28 but bound monitors into the SRAM models, which
  sign-off's `design` check fails; it is withdrawn, and 28 is still
  uncaught. The lanes' assertion that catches 4 in RTL simulation is not
  kept in the Yosys netlist on which the mutants run.
* The rtl proof is not complete: 384 of 47,580 compare points rest on random
  cycles (run 15, `rtl` note; 47,577 in runs 6, 7, 10 and 11).
* Hold at ff: 25 endpoints under 0.1 ns in func and 29 in shift, none below
  zero (run 15, `make hold-reports`).
* The NPC abutment step runs in the ECO only: placement and the tree step can
  still make a bad pair, which the ECO then moves (one in the release build).
* The lane-count mutant list (`tests/cases/lanes_mutants/`) is written by
  hand and holds one fault of `mpr_shared_lane`. No random draw of faults
  runs at `LANES` = 3 or 2; sign-off's draw builds `LANES` = 4 only.
* `LANES` = 3 is not placed or timed; its 4:1 data select ahead of the lane
  multipliers and 3:1 address select ahead of each bank are untimed, and its
  256 shared capture flops run on ungated clk_smp.
* The reset bench runs on the RTL only: Icarus stops on the synthesised
  netlist, and Verilator's kit flop primitive merges two-flop chains.
* SRAM timing and power rest on the typical-only macro view, derated 10 %;
  those figures are estimates.
