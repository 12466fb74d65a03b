Design review
=============

The plan was reviewed twice by reading it against the hand-off sheet, and a
third review read the release 1.2 change: spare cells and the clk_ref phase
window. The first round found R1 to R11, the second C1 to C6, the third S1 to
S15. Each row gives the failing case, its severity, the fix taken and the test
or run that covers it. The state column says what has been run on the design
as it stands. In the third round "holds" with a run named gives release
1.2's figure (sign-off run 11 and the own checks of its make), "holds" alone
a finding that the text itself settles, and "open" what no run has shown.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - A dying path keeps reading its record from the buffer that the host is
       refilling, so it takes another path's rates and fade.
     - high
     - A dying slot is unbound. Its phase rate moves into the low half of its
       amplitude word (dying-entry state), its delay holds and its envelope
       falls. Tap-set writes stall until the n = 0 update pass ends.
     - bench run ``epochs`` (death with a long fade while the next set is
       written)
     - passes
   * - R2
     - The engine clock gate stops the engine's own tick timer and the EPOCH
       write clock.
     - high
     - Tick counter, strobe flag and pass sequencer on ungated clk_smp. Every
       SRAM clock pin on ungated clk_smp.
     - bench run ``lanes`` (ticks and tap-set writes across gated intervals);
       netlist check that no SRAM clock pin is behind a gate
     - passes
   * - R3
     - A birth that waits for a slot is bound with the epoch's start values.
     - medium
     - The engine counts n and loads start + n x rate at a late binding.
     - bench run ``epochs``
     - passes
   * - R4
     - The planned record does not fit in four words.
     - high
     - Four-word record, each quantity's start and rate in one word
       (specification, Epoch memory).
     - model, RTL and bench use the record of the specification
     - passes
   * - R5
     - A malformed tap set cannot be dropped whole once its words are in the
       buffer.
     - high
     - Header checked first. The first payload write clears the buffer's valid
       bit, which is set only when tlast comes with the last word. The write
       counter stops at the last word.
     - bench run ``malformed`` (short, long and duplicate sets)
     - passes
   * - R6
     - clk_ref was not exactly 8 x clk_smp, so STA timed the epoch crossing
       against a 0.2 ps relation.
     - high
     - clk_smp 12.218875 ns and clk_ref 97.751 ns in the SDC.
     - early sign-off run: the ep_* to clk_smp relation is 12.218875 ns
     - passes
   * - R7
     - Capture entry and exit switch free-running clocks through a plain mux.
     - medium
     - Integration requirement: the chip's clock controller holds the
       functional clocks low around every scan_en edge.
     - specification (Clocks, resets and modes); integration notes; the flush
       test follows the protocol
     - passes: the flush test passes all 8 chains on the final netlist
       of the routed design and fails on a broken chain
   * - R8
     - Delay and amplitude wrap below zero when a set is missing.
     - high
     - Every add is one bit wider and clamps, with a status bit. Phase wraps.
     - bench run ``missing`` (ramps through zero and past 11 us)
     - passes
   * - R9
     - The macros' outer faces cannot be routed when flush with the edge.
     - high
     - No macro flush with an edge. Channels of 60 um over EPOCH and 30 um over
       the other rows. Port 0 fed up each macro's west gap.
     - floorplan; global route congestion map (``make congestion-map``)
     - no overflow on any layer in the router's totals. The map counts usage
       from the route guides and is checked against the router's totals of
       the same guides, within 0.1 point per layer. On a rerun of release
       1.1's global-route stage that prints those totals last (route guides
       byte-equal to the release's), the two agree within 0.01 point (met4
       7.56 % in both). Release 1.1's own stage log has only the first
       route's totals, taken before the antenna repair and incremental
       routes, so the check fails on that log.
   * - R10
     - The planned outline exceeds 48 % once taps count.
     - medium
     - The core is sized at 47 % of post-scan cells, taps and macros.
     - utilization script on the placed database
     - 47.86 %
   * - R11
     - A stock clock tree gives 3.7 ns of insertion delay at ss.
     - medium
     - Lane and engine gates cloned at the leaves, a designed trunk.
     - clock script after the tree
     - open: own uniform-depth tree, 3.597 ns at ss on clk_smp with
       extracted wires (skew 0.445 ns); within 3.5 ns at tt and ff

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - Slot state sits in SRAM and is not cleared by reset, so old or random
       slots render after reset.
     - high
     - A clearing pass writes every slot free before the first strobe or tick
       is served. lane_live is a reset flop and masks every lane, so the
       output is zero until the first activation.
     - bench run ``reset``; gate-level runs start from random memories
     - passes
   * - C2
     - LANES = 3 is accepted by the hand-off sheet but the whole-satellite
       mapping cannot support it.
     - medium
     - At LANES = 3 lane t renders tap t of every satellite; the eight history
       macros form four shared banks (bank = satellite mod 4), and lane t reads
       satellite (e + t) mod 16 at window entry e, so the three lanes read three
       different banks in every cycle. LANES = 4 and 2 keep their registers.
     - elaboration check in CI (2, 3 and 4 elaborate; 1 and 5 refused);
       ``make lanes-bench`` (LANES = 3 and 2 against the model);
       sign-off's rtl check of the LANES = 4 netlist against this RTL
     - passes at RTL and synthesis (91,037 cells); LANES = 3 is not placed
   * - C3
     - Stopping a lane clock leaves its last partial sum in the output.
     - high
     - lane_run is taken once per frame at the window start, and mpr_sum adds
       zero for a lane that did not run.
     - bench run ``lanes``
     - passes
   * - C4
     - A late tap set can be activated one epoch late without an error.
     - high
     - The buffer stores the header's epoch. A strobe activates it only if it is
       valid and its epoch equals ep_num, and clears it otherwise.
     - bench run ``missing``
     - passes
   * - C5
     - Rebinding a path during its fade-in makes its amplitude jump. An id
       returning while its slot is dying is ambiguous.
     - medium
     - A fade-in in progress keeps its count and length. Only live slots match,
       so a returning id is a birth.
     - bench run ``epochs``
     - passes
   * - C6
     - The 7-bit tick count wraps while a birth waits.
     - medium
     - n is 9 bits and saturates at 511.
     - bench run ``missing``
     - passes

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - Release 1.1's figures left 1,710 um2 under 48 % for 108 groups.
       Release 1.2's placement grew 1,341 um2 besides the spares, since its
       timing-driven global placement keeps its repair buffers and the
       correlated wire capacitance made it buffer more. It starts at 47.99 %
       (47.994 % from its areas, 369 um2 under 48 %). The plan did not say
       what gives way past 48 %.
     - high
     - Specification (Floorplan, "Spare cells"): a ceiling of 48 % compared
       unrounded, a reserve of 1,341 um2, and fallback grids of 17 x 6
       (102 groups, bound 142.6 um) and 16 x 6 (96 groups, 147.0 um), no
       fewer than 96. The floorplan check (``scripts/check_floorplan.tcl``)
       already compares the unrounded figure with 48 %.
     - floorplan check in CI on the placed database (starting utilization 45
       to 48 %)
     - holds on release 1.2's placement: 47.99 % (floorplan check
       PASS); the fallback grids were not needed and are not tried
   * - S2
     - The count did not follow from the rule. Room for 130 groups admits
       19 x 6 = 114 as well as 18 x 6 = 108.
     - low
     - Count derived from the distance target (at least 96 groups at six
       rows) and the reserve (at most 112). Of all grids of at most 112
       groups, 18 x 6 gives the shortest bound, 138.8 um. "Room for 130
       groups" is dropped (specification, "Spare cells").
     - the arithmetic in the specification
     - holds
   * - S3
     - The window's deficits against release 1.1 were not stated. Sign-off
       run 10's slacks less 0.25 ns give hold on epoch/strobe_seen of +0.197,
       -0.093 and -0.182 ns at ss, tt and ff, the worst epoch/strobe_epoch
       bit -0.027 ns at ff, the lockup path +0.342, +0.023 and -0.085 ns, and
       setup 9.074, 10.381 and 10.853 ns.
     - high
     - Table in the specification (Clocks, resets and modes, "clk_ref phase
       window") as release 1.2's target: every slack at least 0 ns with the
       window.
     - sign-off's ``func`` timing at ss, tt and ff with the window in the SDC
     - holds: sign-off run 11 (release 1.2) passes slack at every corner;
       least slack left at the window's early end +0.083 ns at ff
       (epoch/strobe_epoch[8]), at its late end +8.144 ns at ss (``make
       window-slacks``)
   * - S4
     - The text said that the inter-clock uncertainty replaces each clock's
       own, and that an early clk_ref spends hold in either direction. It
       replaces the capture clock's own. From clk_smp to clk_ref an early
       clk_ref spends setup and a late one hold. That direction has no
       functional path (the clk_ref registers of mpr_epoch take only
       ep_strobe and ep_num), so its entries cover the lockup and scan links
       only.
     - low
     - Wording in the specification ("clk_ref phase window"). The SDC's
       values were already the capture clock's own uncertainty plus 0.25 ns.
       The comment of its "clk_ref phase window" block is corrected (commit
       2edd170).
     - the text
     - holds
   * - S5
     - The lockup path from scan_lockup_6_2 launches on the clk_ref falling
       edge (dlxtn, GATE_N) against the clk_smp rising edge at 48.8755 ns. A
       window on the rising edge alone leaves that edge unbounded at the chip
       top.
     - medium
     - The specification states the window for both clk_ref edges, a
       duty-cycle requirement on the chip top (high time 48.8755 ns within
       0.5 ns). The SDC's inter-clock uncertainty names no edge, so it already
       applies to both (``constraints/duffel_mpr.sdc``, "clk_ref phase
       window"). The integration notes state the window on both edges.
     - sign-off's ``func`` hold on the lockup path at ss, tt and ff
     - holds: release 1.2's lockup path from clk_ref (scan_lockup_0_3) keeps
       +2.077, +0.893 and +0.488 ns of hold at ss, tt and ff beyond the
       window (``make window-slacks`` on sign-off run 11's SPEF)
   * - S6
     - The 0.05 ns lag alone does not clear epoch/strobe_seen at ff
       (0.068 ns raised by 0.13 ns to about 0.198 ns, against 0.25 ns). No
       tolerance was stated. In release 1.1 the tree-stage estimate differed
       from the extraction by 0.119 ns at ss. tt is not a flow corner.
     - high
     - Specification: the clk_ref mean is at least the capture registers'
       mean plus 0.05 ns at ss and ff on the tree-stage estimate, within the
       balance tolerance of 0.05 ns (``flow/cts.tcl``, domain balance). Hold
       repair closes the rest with the window in the SDC, at the tree stage,
       at global route and in the ECO on sign-off's parasitics
       (``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/eco.tcl``). tt is
       judged by sign-off alone.
     - the tree stage's balance line; sign-off's ``func`` hold at ss, tt and
       ff
     - holds: tree stage of release 1.2 (fifth trial): clk_ref 0.173 ns
       after its capture registers at ss and 0.032 ns at ff; sign-off run
       11: epoch crossing hold +0.083 ns at ff beyond the window; on run
       11's SPEF clk_ref's mean is 0.098, 0.059 and 0.030 ns after
       clk_smp's at ss, tt and ff
   * - S7
     - Shift needs no window, but the balance cells sit behind the clk_ref
       root mux, so the lag moves the clk_ref sinks later under scan_clk.
       scan_clk skew at ss had 0.030 ns to spare in sign-off run 10. Capture
       is timed as ``func`` and needs the window on both clk_ref edges.
     - medium
     - Specification ("clk_ref phase window" on shift; Clocks, resets and
       modes, capture protocol: the clk_ref pulses keep the window on both
       edges). The integration notes' capture protocol keeps the window on
       both edges.
     - own clock report (``make clock-report``) on the release 1.2 build's
       SPEF: scan_clk skew within 0.6 ns at ss
     - holds: scan_clk skew 0.515 ns at ss on sign-off run 11's SPEF, after
       the ECO sized the clk_ref and clk_host lockup drivers on the
       extraction (0.672 ns on the extraction of ``6_final`` before it)
   * - S8
     - Hold cells for the window: at most 18 endpoints, about 440 um2, 0.043 %
       of sign-off run 10's standard-cell area, against 8 %.
     - none
     - None needed. The budget is in the specification ("clk_ref phase
       window").
     - ``make hold-share`` on the release 1.2 build's SPEF
     - holds
   * - S9
     - Full scan was not defined. The 108 spare sdfxtp_1 are off the chains,
       and "its scan mux doubles as a 2:1 mux" contradicts staying full scan.
     - medium
     - Specification (DFT): full scan is every synthesised register and every
       spare flop that a fix wires in. Unused spare flops are listed apart,
       and a spare flop whose scan mux carries function is a listed non-scan
       exception. Specification ("Spare cells"): the steps of a fix that uses
       a spare flop. D, SCD and SCE are cut from spare_gNNN_lo, D goes to the
       fix and SCE to the nearest scan_en net. The flop is spliced between two
       clk_smp flops of one chain, since the group has no lockup, and reset
       goes through the group's nor2_1 or a21oi_1 from the domain's reset
       synchroniser. CLK is moved by metal for a gated clock or another
       domain, and the tree is measured again. The chain report and the flush
       test are updated.
     - chain report (``make scan``), which counts the spare flops off the
       chains (``scripts/scan_report.py``)
     - holds
   * - S10
     - The spare flops are clock sinks. After the tree they are on a clk_smp
       tree net, not the root net. They count in insertion delay, skew and
       the clock-pin slew limit, and take about 0.5 mW of clock power. "No
       spare is a tree cell" means that no spare drives a clock net.
     - low
     - Wording in the specification ("Spare cells", connections and the
       excluded steps; Measurement definitions). The spare check already
       accepts any net of clk_smp's network behind its root mux
       (``scripts/check_spares.tcl``).
     - own clock report and sign-off's slew check on the release 1.2 build;
       ``make check-spares``
     - holds: sign-off run 11's clocks check passes; the clock report counts
       the 108 spare flops among clk_smp's 13,899 sinks (insertion within
       3.5 ns, skew 0.516 ns at ss). The first tree with the spare flops as
       sinks of their own took 124 more leaves and a sixth level; the tree
       step builds without them and hangs them after (``flow/cts.tcl``,
       spare flops; ``runs/release-1.2-build.rst``)
   * - S11
     - The spare check does not judge the free site on each side of a spare,
       or the placement's legality. Its master comparison is in the check,
       but the broken copy has no spare of the wrong master, so it has not
       been seen to fail.
     - low
     - The broken copy holds one spare of the wrong master
       (``spare_g030_nand2_1`` as nand2_2). Free sites and legality: none
       yet, listed as open in the specification ("Spare cells", Open items);
       legality rests on ``check_placement`` in the flow's stages.
     - ``make check-spares-broken`` on release 1.2's placement: the master
       fault reported with the other nine failures; none for the free sites
     - open (free sites)
   * - S12
     - Each conb_1 LO drives 20 inputs (flop 3, mux2 3, nand2 4, nor2 4,
       inverters 2, a21oi 3, buf_4 1), 51 fF of pin capacitance at tt against
       LO's 2.047 pF. The text gave no count.
     - low
     - Count and load stated in the specification ("Spare cells",
       connections).
     - sign-off's capacitance and fanout checks
     - holds
   * - S13
     - The 150 um distance bound had no derivation, the cells that it covers
       were not defined, and the cells outside the band had no stated
       treatment.
     - low
     - Specification ("Spare cells", distance; Measurement definitions). Half
       the pitch diagonal, 123.3 um, plus the group's extent of about 15 um x
       4 um gives about 139 um, under 150 um. The cells exclude taps, fill,
       decaps, antenna diodes and spares. Outside the band the largest
       distance is reported with no bound (593.2 um on release 1.2's
       placement, commit dbf56ec, whose worst band-cell distance is
       132.8 um).
     - ``make check-spares`` on the hand-off database (bound 150 um)
     - holds: on release 1.2's ``7_eco`` (sign-off run 11's make) worst
       band-cell distance 132.8 um, outside the band 593.2 um
   * - S14
     - The spare cells and the window are additions to the hand-off sheet,
       which has clk_ref edge-aligned, and were not marked as such. "Size"
       left the spare cells out.
     - low
     - Both marked as additions with their reasons (specification, "clk_ref
       phase window" and "Spare cells"). "Size" gives the final netlist's
       1,188 spare cells beyond synthesis (1.1 %).
     - the text
     - holds
   * - S15
     - No fault in the outline, IR drop, clock gates, crossing-pair skew or
       insertion delay. The spares count in the hold-share denominator as
       standard cells, and the spare buf_4 is not a hold buffer.
     - none
     - Stated in the specification (Measurement definitions). The hold-share
       script (``scripts/hold_share.tcl``) counts every cell but macros, taps
       and fill in the area, and only the dly* masters and hold* instances as
       hold cells.
     - ``make hold-share``, own clock report and sign-off's IR drop check on
       the release 1.2 build
     - holds: release 1.2 (sign-off run 11 and its make): hold cells 0.03 %
       (26 cells, 262.8 um2 of 1,037,929 um2 with the spares), IR drop 0.043
       %, crossing pairs 0.181 ns, insertion at most 3.467 ns
