# Duffel-MPR

Duffel-MPR is the GNSS multipath channel renderer of a hardware-in-the-loop rig
ASIC, built in sky130hd. It takes clean baseband for 16 satellites, renders four
taps per satellite (line of sight and three reflections) with cubic fractional
delay and a complex gain, and outputs their sum as 12-bit I/Q at 5.115 Msps.
A host sends each 1 ms epoch's tap set over AXI4-Stream, and an update engine
moves every tap's delay, phase and amplitude every 1,024 clk_smp cycles.

![Routed layout](doc/img/routed.png)

The block is **not signed off**. The whole sign-off run of the routed design
ends in SIGNOFF FAIL: every check passes but antenna, electrical and rtl.
Their failing items stand in `signoff/pending` with their reasons (see
"Open"); the run was made before that list existed. Setup and hold are met at ss, tt and ff in both modes, and hold cells
are 0.03 % of the standard-cell area. The RTL is frozen.

## Status

- Figures come from the whole sign-off run 2 (`runs/routed-design.rst`,
  report excerpts in `runs/signoff-run-2.rst`, figures in `runs/signoff.csv`):
  layout built by the scripts of commit b6e0530 (detailed route thread count
  of f8713d8), judged at commit cc12529. A row that names another run comes
  from that run.
- RTL freeze: the RTL under `rtl/` is frozen at its content of commit a210f09;
  the freeze is declared at commit b29ebe9. A later RTL change needs a
  reason from a report, a review or a failing test, named in its commit.
- Frozen outline: die 3,200.22 x 2,010.08 um, die area 6,432,698 um2
  (6.43 mm2); core 3,179.98 x 1,988.32 um, core area 6,322,818 um2; starting
  utilization 47.86 % (standard cells after scan, taps and macros over the
  core area, after global placement; `make util`, commit eec05dc).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| output interval, all 64 taps live | 16 cycles, 64 taps | 16 cycles, 64 taps | sign-off run 2, `goals` |
| input to output latency, zero delay | at most 48 cycles | 46 cycles | sign-off run 2, `goals` |
| epoch strobe to every new tap | at most 1,400 cycles | 399 to 655 cycles over the runs | sign-off run 2, `goals` |
| bench runs bit-exact with the model | 12 of 12 | 12 of 12 | sign-off run 2, `bench` |
| gate-level runs, synthesised and final netlist | all runs, 3 random starts and all ones | 24 of 24 items pass | sign-off run 2, `gatesim` |
| coverage, lines and branches | 90 % | 99.41 % lines, 97.98 % branches | sign-off run 2, `coverage` |
| mutants, all and control | 85 % of 30, 70 % of 20 | 28 of 30, 20 of 20 | sign-off run 2, `mutants` |
| cells in the synthesised netlist | plan 38,000; ceiling 114,000 | 108,496 | sign-off run 2, `size` |
| final netlist equal to the synthesised one | proved | 6 of 6 items pass | sign-off run 2, `equiv` |
| final netlist against the RTL | proved | fails: 1,448 registers named apart (see Open) | sign-off run 2, `rtl` |
| starting utilization | 45 to 48 % | 47.86 % | `make util`, eec05dc |
| setup, every mode and corner | met | worst +0.201 ns (func, ss, `gen_sat[3]` to `input_stage/sample_index[4]`); tt +2.729, ff +3.270; shift +5.711 at ss | sign-off run 2, `slack` |
| hold at ss, tt, ff, both modes | met | func: ss +0.462, tt +0.174, ff +0.077 ns; shift: ss +0.322, tt +0.120, ff +0.038 ns | sign-off run 2, `slack` |
| hold cells | under 8 % of standard-cell area | 28 cells, 280 um2, 0.03 %; tt hold +0.174 ns func, +0.120 ns shift | `make hold-share`, run 2 parasitics |
| clock insertion delay per domain | at most 3.5 ns | ss: clk_smp 3.597 ns, clk_ref 3.251, clk_host 3.560, scan_clk 3.634 (over); tt and ff within | `make clock-report`, run 2 parasitics |
| clock skew per domain | at most 0.6 ns | ss 0.445 ns, tt 0.259, ff 0.192 (clk_smp, worst) | `make clock-report`, run 2 parasitics |
| clk_ref to clk_smp crossing pairs | at most 0.6 ns | 0.255 ns at ss | `make clock-report`, run 2 parasitics |
| clock-pin slew at tt, port-register skew | 150 ps; sign-off's bound | pass | sign-off run 2, `clocks` |
| slew, capacitance, port buffers | Liberty and 0.75 ns; a buffer at each port | fail: 1,310 pins over the slew limit at ss, 4 SRAM outputs over capacitance, scan_clk without a port buffer | sign-off run 2, `electrical` |
| global route | no overflow | no overflow on met1 to met4 (22.82 % of resources) | `runs/routed-design.rst` |
| detailed route, DRC, LVS | clean | 0 router violations; DRC 0 markers (236 KLayout rules); LVS pass | sign-off run 2, `routing`, `drc`, `lvs` |
| antenna | clean | fails: 1 net into an SRAM address pin | sign-off run 2, `antenna` |
| signals on met1 to met4, met5 power | yes | met5 carries no signal wire | `runs/routed-design.rst` |
| static IR drop | 3 % per rail | 0.031 % and 0.043 % (0.77 mV), static, ideal supplies at the met5 pins; power 201.2 mW | sign-off run 2, `ir` |
| scan chains on the final database | 8, within 5 %, flush passes | 8 chains, 3.10 %, 7 lockups; flush passes all 8 chains; fails on a broken chain | `make scan`, run 2 netlist |

## Clock trees

- Each domain has a tree of uniform depth built by `flow/cts.tcl`: register
  leaves of up to 20 registers, gate copies of up to 8, one buffer per SRAM
  clock pin, clkinv_16 branch levels, every level sized to one arrival.
- clk_smp: 662 leaf buffers, 555 sdlclkp gate copies, 20 SRAM buffers; branch
  levels of 124, 31, 8, 2 and 1 inverters; one trunk inverter beside the root
  mux.
- clk_ref and clk_host have trees of their own, brought to the mean arrival of
  clk_smp by two and one delay cells, since scan_clk runs all three in shift.
- Figures per domain and corner with extracted wires: `runs/routed-design.rst`.
  The tree builder's trees and the steps to this one: `runs/uniform-clock-tree.rst`.

## What the repository holds

| path | content |
|---|---|
| `doc/specification.rst` | the specification: function, formats, memory maps, engine passes, unit interfaces, measurement definitions |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | hand-off notes: clocks, capture protocol, reset, port budgets, power |
| `doc/design_review.rst` | both reviews of the plan, with fix, test and state per finding |
| `doc/verification.rst` | verification plan, vector format, figures |
| `rtl/` | SystemVerilog, one module per file (`duffel_mpr` top, `LANES` = 4) |
| `model/` | bit-exact reference model, vector generator, model self-check |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py` |
| `tests/lanes/`, `tests/xcheck/`, `tests/scan/` | LANES elaboration check, four-state netlist check, chain flush test |
| `constraints/` | SDC for the modes `func` and `shift`; flow-only lockup exceptions |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages, floorplan to GDS |
| `scripts/` | utilization, floorplan, clock, hold-share, scan, congestion and sign-off excerpt reports |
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
| `make ci` | the test command: model self-check, vector reproduction, LANES elaboration, bench, coverage, mutants, synthesis, four-state check, placement, utilization, early sign-off, floorplan and chain check |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run signoff/duffel_mpr.toml --only lock,design,bench` |
| `make synth floorplan place` | the flow through placement, databases in `build/flow/` |
| `make util early check-floorplan image` | utilization, early sign-off in both modes, floorplan and scan checks, placed picture |
| `make cts groute droute finish` | clock trees, global route, detailed route, fill and GDS: `build/flow/6_final.*` |
| `make scan routed-image` | chain report and flush test on the final netlist, each also on a broken copy; routed picture |
| `signoff run signoff/duffel_mpr.toml` | the whole sign-off run (about 80 minutes, DRC 35 of them) |
| `make clock-report REPORT_STAGE=6_final REPORT_SPEF_DIR=DIR` | insertion delay and skew per domain and corner on sign-off's SPEF in DIR; exits 1 over a target |
| `make hold-share REPORT_STAGE=6_final REPORT_SPEF_DIR=DIR` | hold-cell share and tt hold per mode |
| `make eco ECO_SPEF_DIR=DIR`, `make views` | ECO round on sign-off's parasitics, hand-off views per corner (see Open) |

One command rebuilds every result from committed files:
`make ci cts groute droute finish scan routed-image && signoff run signoff/duffel_mpr.toml`.
CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Closed

* Specification, interface, integration notes, verification plan and the
  review table of both plan reviews (R1 to R11, C1 to C6), each finding with
  its test or run.
* Bit-exact reference model and vector generator; twelve bench runs in
  `tests/cases/` (`make vectors`; `make vectors-check` proves the committed
  files are what the generator writes).
* Full-size RTL at `LANES` = 4 with the 10 SRAM macros, root clock muxes,
  sdlclkp gates per lane and for the engine, reset synchronisers with scan
  bypass, scan ports. `LANES` = 2 elaborates; 3 is refused.
* Bench, coverage, mutants, gate-level runs on both netlists, size, equiv,
  structure, crossings: pass in sign-off run 2.
* RTL freeze and the frozen outline (Status).
* Scan: 8 chains stitched by location, 3.10 % balance, 7 dlxtn lockups listed
  under `[[allow]]`, no link across a macro row, no chain ends on a
  synchroniser's first stage; the flush test passes on the final netlist and
  fails on a broken chain (`make scan`).
* Clock trees for clk_smp, clk_ref, clk_host and, through the root muxes,
  scan_clk; SRAM clock pins at leaf depth on the register tree; skew within
  0.6 ns per domain at every corner, crossing pairs within 0.26 ns; the
  project's clock report per domain and corner.
* Port budgets re-read from the mean arrival after the tree; timing repair
  after the tree and after global route; hold repair at ss and ff with 0.15 ns
  more margin on SRAM inputs; tt hold met by 0.120 ns in the worst mode.
* Global route without overflow; detailed route with 0 violations; fill and
  GDS; signals on met1 to met4.
* Sign-off run 2, whole, both modes, three corners: slack, clocks, corners,
  parasitics, sdc, constrained, exceptions, placement, macros, grid, routing,
  power, ir, lvs, drc pass; figures recorded in `runs/signoff.csv`.
* Hold cells 0.03 % of standard-cell area (`make hold-share`).

## Open

* Sign-off items in `signoff/pending`:
  * `electrical:port_buffers`: scan_clk reaches the three root muxes with no
    buffer between; the placement stage's port buffering skips it.
  * `electrical`: the `tap_data` broadcast from `engine/tap_unit` to the 64
    shadow registers of the four lanes reaches 3.0 ns of slew at ss (1,310
    pins over 0.75 ns, most of them its loads), and four SRAM `dout1` pins
    drive up to 61.9 fF against 27.6 fF. The flow's repair on global-route
    estimates leaves them; the ECO round repairs them on sign-off's
    parasitics but does not finish yet (below).
  * `antenna`: one net into `engine/state_memory` address pin `addr1[7]` on
    met4 after three repair rounds; the ECO round repeats the repair.
  * `rtl`: Yosys folds the rotating 16 x 40 `active_coef`, 16 x 24
    `active_gain` and 16 x 6 `active_delay` files of each lane into 8-entry
    registers of double width, so 1,448 register names of the final netlist
    no longer name the same bits as in the RTL. The bench passes bit for bit
    on the final netlist (`gatesim`), and `equiv` proves it equal to the
    synthesised one. Needs an RTL form that keeps the names (a packed array),
    a change after the freeze with this report as its reason, and a new
    layout.
* Insertion delay: 3.597 ns (clk_smp), 3.560 (clk_host), 3.634 (scan_clk)
  at ss against 3.5 ns; eight stages from a root mux at the south-edge pins
  1.4 mm from the tree's top. Within target at tt and ff.
* ECO round: `flow/eco.tcl` ran on run 2's parasitics. Its repair found 102
  slew and 7 capacitance violations, added 52 buffers and 2 hold buffers, and
  its detailed route stopped with DRT-1231 (no access point on
  `input_stage/previous[5]$_DFFE_PN0P_/RESET_B`, a net the round did not
  change). Next change: destroy the wires of the nets at such pins too and
  route again. No ECO database exists.
* Hand-off views (`flow/views.tcl`, one session per corner) have not been
  written on this design.
* Size: the synthesised netlist has 108,496 cells against the plan's 38,000
  instances, within the ceiling of 114,000. `LANES` = 2 would come nearer but
  renders 32 taps against the goal of 64, so `LANES` stays 4.
* `LANES` = 3: the hand-off sheet accepts 2 to 4 lanes; the design refuses 3
  (review finding C2).
* The congestion map that `flow/global_route.tcl` writes (usage over
  capacity per global-routing cell, from the database's grid) reads over 90 %
  in half the cells while the router's own totals are 8 to 33 % per layer; its
  usage counts more than routed demand. The router's totals stand in; the
  picture is not committed.
* Mutant survivors without a test: a history macro's read select held active
  (changes only idle reads, so power alone) and `engine.first_slot[0]`
  inverted (equivalent: the value is read exactly four clocks after its load).
* The mutants check's netlist from random start state fails in signoff's own
  analysis runs (STATUS 0x48, 64 births pending); the check itself passes.
  Not understood.
* Our own Verilator build of a synthesised netlist with the kit's Verilog cell
  models outputs zeros after the first activation, while signoff's gate-level
  runs pass; not understood.
* SRAM timing and power rest on the typical-only macro view, derated 10 %;
  those figures are estimates.
