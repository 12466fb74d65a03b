Design review
=============

The plan was reviewed twice by reading it against the hand-off sheet. The
first round found R1 to R11, the second C1 to C6. Each row gives the failing
case, its severity, the fix taken and the test or run that covers it. The
state column says what has been run on the design as it stands.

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
     - floorplan; global route congestion map
     - passes: global route has no overflow on any layer (router totals);
       ``make congestion-map`` counts usage from the route guides and agrees
       with the router's totals within 1 point per layer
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
