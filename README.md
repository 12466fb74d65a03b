# Duffel-MPR

Duffel-MPR is the GNSS multipath channel renderer of a hardware-in-the-loop rig
ASIC, built in sky130hd. It takes clean baseband for 16 satellites, renders four
taps per satellite (line of sight and three reflections) with cubic fractional
delay and a complex gain, and outputs their sum as 12-bit I/Q at 5.115 Msps.
A host sends each 1 ms epoch's tap set over AXI4-Stream, and an update engine
moves every tap's delay, phase and amplitude every 1,024 clk_smp cycles.

![Routed layout](doc/img/routed.png)

The block is **not signed off**. Whole sign-off run 4 of the final database
(the ECO round's `7_eco` of the closure layout) ends in SIGNOFF FAIL: 28
checks pass, among them rtl, equiv, gatesim, slack in both modes at ss, tt and
ff, clocks, antenna, DRC (0 markers), LVS, IR and goals; electrical fails
(85 pins over the slew limit at ss, 3 over capacitance, behind two buffers
that the ECO's repair sized without wire estimates). Run 4 ran with an empty
pending list, so it reads FAIL, not OPEN; `signoff/pending` now lists those
rows with their cause. Hold is clean at ss, tt and ff in both modes, and hold
cells are 0.05 % of the standard-cell area. The outline is the frozen one.

## Status

- Layout: the closure layout, built by the scripts of commit 3c25584 from the
  RTL of commit 1ba3980 (the lanes' active files as packed arrays), in one pass
  from synthesis to GDS; then the ECO round of commit e30ac28
  (`runs/closure-layout.rst`).
- Sign-off runs on it: whole sign-off run 3 of the routed database before the
  ECO (`6_final`), at commit 323129d (`runs/signoff-run-3.rst`); whole sign-off run 4 of the ECO database (`7_eco`), at commit e30ac28
  (`runs/signoff-run-4.rst`). Both ran with `--record`; `runs/signoff.csv` holds run 4.
- Figures below name their run. The README's figures come from those runs;
  the commit that lands them is the one that carries this file.
- RTL freeze: declared at commit b29ebe9. Changes after it, each with its
  reason: packed active files (sign-off run 2's rtl item), LANES = 3 (review
  case C2; the LANES = 4 netlist passes sign-off's rtl check against the new
  RTL, 7 of 7 items, in sign-off run 3).
- Frozen outline (a locked goal): die 3,200.22 x 2,010.08 um, die area
  6,432,698 um2; core 3,179.98 x 1,988.32 um (6,913 sites x 731 rows), fixed
  figures in `flow/floorplan.tcl`; starting utilization 47.82 % (`make util`
  on the closure layout).
- Size: 108,112 standard cells at `LANES` = 4 in the synthesised netlist, the
  corrected planned size (specification, Size): the delay-oriented mapping
  that closes clk_smp at ss takes about twice the cells of the area mapping.

## Targets and results

Runs: **run 3** = whole sign-off run 3 of the closure layout before the ECO
(`6_final`, commit 323129d); **run 4** = whole sign-off run 4 of the ECO
database (`7_eco`, commit e30ac28); own reports on the parasitics of the run
named.

| target | limit | result | run |
|---|---|---|---|
| output interval, all 64 taps live | 16 cycles, 64 taps | 16 cycles, 64 taps | run 4, `goals` |
| input to output latency, zero delay | at most 48 cycles | 46 cycles | run 4, `goals` |
| epoch strobe to every new tap | at most 1,400 cycles | at most 655 cycles | run 4, `goals` |
| bench runs bit-exact with the model | all runs | 18 of 18 items | run 4, `bench` |
| gate-level runs, synthesised and final netlist | 3 random starts and all ones | 24 of 24 items | run 4, `gatesim` |
| coverage, lines and branches | 90 % | 99.41 % lines, 98.02 % branches | run 4, `coverage` |
| mutants, all and control | 85 % of 30, 70 % of 20 | 27 of 30, 20 of 20 | run 4, `mutants` |
| cells in the synthesised netlist | corrected plan 108,100; sign-off ceiling 114,000 | 108,112 (105,490 without buffers and ties) | run 4, `size` |
| final netlist against the RTL | proved | 7 of 7 items (15,649 of 16,033 next states proved, the rest in 64 random runs) | run 4, `rtl` |
| final netlist equal to the synthesised one | proved | 6 of 6 items | run 4, `equiv` |
| die area (locked goal) | 6,432,600 to 6,432,800 um2 | 6,432,698 um2 | run 4, `goals` |
| starting utilization | 45 to 48 % | 47.82 % | `make util`, closure layout |
| setup, every mode and corner | met | worst +0.312 ns (func, ss); tt +3.026, ff +3.452; shift +6.218 at ss | run 4, `slack` |
| hold at ss, tt, ff, both modes | met | func: ss +0.377, tt +0.148, ff +0.054 ns; shift: ss +0.280, tt +0.111, ff +0.036 ns | run 4, `slack` |
| hold cells | under 8 % of standard-cell area | 50 cells, 505.5 um2 of 1,023,285 um2, 0.05 %; tt hold +0.148 ns func, +0.111 ns shift | `make hold-share`, run 4 parasitics |
| clock-pin slew at tt, port-register skew | 150 ps; sign-off's bound | pass: clock-pin slew 143.8 ps at tt (run 3 before the ECO: 155.8 ps on 4 pins) | run 4, `clocks` |
| slew, capacitance, port buffers | Liberty and 0.75 ns; a buffer at each port | fail: 85 pins over the slew limit at ss (worst 5.985 ns), 26 at tt and ff, 3 over capacitance, behind two buffers of the ECO; port buffers pass. Before the ECO (run 3): 255 pins at up to 1.074 ns at ss only; capacitance and port buffers pass | run 4, `electrical` |
| clock insertion delay per domain | at most 3.5 ns | ss: clk_smp 3.807 ns, clk_ref 3.874, clk_host 3.843, scan_clk 4.127 (over); tt and ff within | `make clock-report`, run 4 parasitics |
| clock skew per domain | at most 0.6 ns | ss 0.500 ns (clk_smp), 0.571 (scan_clk); tt 0.350; ff 0.235 | `make clock-report`, run 4 parasitics |
| clk_ref to clk_smp crossing pairs | at most 0.6 ns | 0.408 ns at ss | `make clock-report`, run 4 parasitics |
| global route | no overflow | no overflow; 23.44 % of met1 to met4 resources | closure layout, `runs/closure-layout.rst` |
| detailed route, DRC, LVS | clean | 0 router violations, 4,433,803 um of wire, met5 none; DRC 0 markers (236 KLayout rules); LVS pass | run 4, `routing`, `drc`, `lvs` |
| antenna | clean | pass: 0 nets (run 3 before the ECO: 0 nets) | run 4, `antenna` |
| static IR drop | 3 % per rail | 0.031 % (vccd1) and 0.043 % (vssd1, 0.766 mV), static, ideal supplies at the met5 pins | run 4, `ir` |
| power | reported | 199.1 mW at tt, func, workload run (SRAMs 64.0 mW) | run 4, `power` |
| scan chains on the final database | 8, within 5 %, flush passes | 8 chains, 3.10 %, 7 lockups; flush passes all 8 chains on the ECO netlist; report and flush fail on a broken chain | `make scan` on `7_eco` |

![Global-route congestion](doc/img/congestion.png)

Congestion above: usage over capacity per global-routing cell, all layers,
from `make congestion-map` on the closure layout's global route; SRAMs dark
blue. Per-layer totals agree with the router's within 1 point.

## Clock trees

- Each domain has a tree of uniform depth built by `flow/cts.tcl`: register
  leaves of up to 20 registers, gate copies of up to 8, one buffer per SRAM
  clock pin, clkinv_16 branch levels, every level sized to one arrival.
- Closure layout, clk_smp: 668 leaf buffers, 548 sdlclkp gate copies, 20 SRAM
  buffers; branch levels of 78, 13, 4 and 1 inverters (fanouts 16, 6, 4, 4);
  two trunk inverters from the root mux. The ECO sized one gate copy up for
  clock-pin slew.
- clk_ref and clk_host have trees of their own, brought to the mean arrival of
  clk_smp by two delay cells each, since scan_clk runs all three in shift.
- Figures per domain and corner: `runs/clock-insertion.rst`; earlier trees:
  `runs/routed-design.rst`, `runs/uniform-clock-tree.rst`.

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
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py` |
| `tests/lanes/`, `tests/xcheck/`, `tests/scan/`, `tests/handoff/` | LANES elaboration, benches and register comparison; four-state netlist check; chain flush test; broken views for the view check |
| `constraints/` | SDC for the modes `func` and `shift`; flow-only lockup exceptions |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages, floorplan to GDS |
| `scripts/` | utilization, floorplan, clock, hold-share, hold reports, view check, scan, congestion and sign-off excerpt reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` |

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
| `make ci` | the test command: model self-check, vector reproduction, LANES elaboration, bench, reset bench, extra runs, coverage, mutants, synthesis, four-state check, placement, utilization, early sign-off, floorplan and chain check |
| `make signoff` | every stage to the ECO database `build/flow/7_eco.*`, the whole sign-off run, then clock report, hold share, utilization, scan, four-state check, hold reports, views and view check; fails when any fails |
| `make vectors` | regenerates `tests/cases/` from the model and `tb/extra_cases.py` |
| `make bench`, `make reset-bench extra-runs lanes-bench` | sign-off's bench groups; the reset bench, the extra runs, LANES = 3 and 2 against the model |
| `make synth floorplan place` | the flow through placement, databases in `build/flow/` |
| `make util early check-floorplan image` | utilization, early sign-off in both modes, floorplan and scan checks, placed picture |
| `make cts groute droute finish` | clock trees, global route, detailed route, fill and GDS: `build/flow/6_final.*` |
| `make eco` | sign-off's parasitics of `6_final` (`--only parasitics`, own folder), ECO repairs and global route, detailed route with up to three attempts, fill and GDS: `build/flow/7_eco.*` |
| `make congestion-map routed-image` | congestion map of the global route, checked against the router's totals; routed picture |
| `make scan` | chain report and flush test on the final netlist, each also on a broken copy |
| `signoff run signoff/duffel_mpr.toml` | the whole sign-off run of `7_eco` (about 80 minutes); `-D final=6_final` judges the database before the ECO |
| `make clock-report hold-share REPORT_STAGE=7_eco REPORT_SPEF_DIR=DIR` | insertion delay and skew per domain and corner, hold-cell share and tt hold, on sign-off's SPEF in DIR |
| `make views check-views hold-reports HANDOFF_ODB=build/flow/7_eco.odb` | hand-off views per corner, their check against flat timing, hold reports per corner and mode |

`make signoff` rebuilds every result from committed files. CI runs `.ci/run`,
which installs what it uses and calls `make ci`.

## Closed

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
  against the model (`make lanes-bench`); `LANES` = 3 synthesises to 91,037
  cells (`runs/lane-range.rst`).
* Resets: rst_n at its minimum length in mid-traffic, over every cycle of the
  clk_host to clk_smp crossing and of the strobe capture, with port reads from
  the first cycle after release (`make reset-bench`, 7 runs); from a random
  start in sign-off's gate-level runs.
* Mutant survivors 11 and 21 of the earlier draws explained as equivalent at
  the ports; both simulator behaviours explained (`runs/verification-findings.rst`).
* rtl check: the lanes' active files as packed arrays; the final netlist
  matches the RTL (run 4).
* Electrical classes fixed at their cause in the flow: buffers beside every
  SRAM signal pin, a buffer tree by lane on the tap broadcast, the scan_clk
  port buffer, repair_design with 20 % margin at three stages
  (`runs/electrical-closure.rst`). Capacitance, port buffers and antenna pass
  on the routed database before the ECO (run 3).
* ECO round as make stages (`flow/eco.tcl`, `flow/eco_route.tcl`): repairs on
  sign-off's parasitics, a clock-tree cell over the clock-pin slew bound sized
  up, neighbours rerouted, and a route that clears the nets of a cell whose pin
  lost its access (DRT-1231) and routes again. On the closure layout: 23 slew
  nets and one gate copy repaired, 853 nets rerouted in one attempt, 0
  violations, 0 antenna nets.
* Hand-off views per corner (`make views`, one OpenROAD session per corner and
  mode), hold reports per corner and mode (`make hold-reports`), `make
  signoff` (every stage, the whole sign-off run and the own checks).
* Congestion map counted as the router counts (`make congestion-map`).
* Scan: 8 chains stitched by location, 3.10 % balance, 7 dlxtn lockups; chain
  report and flush test pass on the ECO database and fail on a broken chain.

## Open

* Sign-off items (`signoff/pending`, rows written after run 4, which ran with
  an empty list and so reads FAIL, not OPEN):
  * `electrical` slew and capacitance on the ECO database: 85 pins over
    0.75 ns at ss (worst 5.985 ns at `sram_in_buffer_336/A`), 26 at tt and ff;
    3 capacitance pins (`wire14847/X` 322.2 fF). The ECO's repair_design
    inserted `wire14847` and `wire14848` while the nets it made had no
    parasitics (EST-0027, wire-load estimate), and sized them for no wire.
    Before the ECO (run 3): 255 pins at up to 1.074 ns at ss only, on nets into
    the SRAM input buffers and nets that antenna diodes joined after the
    global-route repair. Next change: repair_design after the global-route
    antenna repair, and an ECO repair that estimates the nets it creates.
* Clock insertion delay at ss over 3.5 ns: clk_smp 3.807 ns, clk_ref 3.874,
  clk_host 3.843, scan_clk 4.127 (run 4 parasitics); within at tt and ff;
  skew and crossing pairs within 0.6 ns. The tree change of the closure layout
  (fanout 16 at level 2) cost 0.21 ns against run 2's 3.597 ns; stage-by-stage
  cause and next change in `runs/clock-insertion.rst`.
* View check (`make check-views` on the ECO database): LEF and inputs pass;
  110 output comparisons miss the 20 ps bound (model up to 44 ps pessimistic
  at ss for setup, up to 23 ps optimistic at tt for hold); `s_axis_tready`
  0.28 ns optimistic for hold at tt, since the model keeps one arc per output.
  Listed miss (`runs/handoff-views.rst`).
* `make signoff` and release 1.0: written, not run from a clean checkout; no
  release is made.
* Hold: met everywhere; shift hold at ff is +0.036 ns, 89 endpoints under
  0.1 ns at ff in shift, 48 in func (`make hold-reports`, run 4 parasitics).
* `LANES` = 3 is not placed or timed; its 4:1 data select ahead of the lane
  multipliers and 3:1 address select ahead of each bank are untimed, and its
  256 shared capture flops run on ungated clk_smp.
* Mutant survivors in run 4's draw: 11 (a history macro's csb1 held active,
  power only), 20 (`engine.first_slot[0]` inverted, equivalent at the ports)
  and 28 (`decide_birth || decide_live` stuck at 1 into
  `engine.epoch_read_enable`; read as power only, not proven).
* The rtl proof is not complete: 384 of 47,577 compare points rest on random
  cycles (run 4, `rtl` note).
* The reset bench runs on the RTL only: Icarus stops on the synthesised
  netlist, and Verilator's kit flop primitive merges two-flop chains.
* SRAM timing and power rest on the typical-only macro view, derated 10 %;
  those figures are estimates.
* Integration notes: the insertion table is of the closure layout; the tables
  marked *current layout* (mean arrivals, crossing slacks, pins, power) are of
  the run-2 layout.

