Verification findings
=====================

Engine binding write-back
-------------------------

Run: the twelve bench runs on the integrated RTL. ``epochs`` failed from frame
1051, ``host_fast`` from 1033 and ``host_slow`` likewise; the other nine passed.
In each case one tap differed after a binding that gave slot 3 of a satellite
that satellite's record 0. The write-back of slots 2 and 3 overlapped the
collection of the satellite two items on, which reuses the same bank, so a late
slot took the next satellite's path id and fade length.

Fix: the binding result stage holds each satellite's record ids and fade lengths.
All twelve runs passed bit for bit after it.

Yosys's reading of the pending-birth flags
------------------------------------------

Run: ``signoff run --only mutants``, baseline with no mutant. The bench failed
on the RTL as Yosys reads it (``epochs`` at frame 576, ``host_fast``,
``host_slow``, ``lanes``, ``missing``), while Verilator's reading passed. Yosys
versions of single modules put into the RTL bench located it in mpr_engine. A
side-by-side run of both readings showed ``pending_births`` at 4 where the RTL
gave 3: the clear of a late birth's flag (a variable-index write in an
async-reset process) was lost, so waiting births were bound again.

Fix: the flags are decoded bit by bit in a combinational block. Both readings
pass all twelve runs. The synthesised netlist is made from the same reading, so
the flaw would have reached the layout.

The mutants netlist from a random start
---------------------------------------

Run: the mutants check's own bench build (RTL as Yosys reads it, no mutant on,
``+signoff_mutant=150``) from ``+verilator+rand+reset+2``, all twelve runs
from seeds 1 to 9, then ``latency`` from seeds 10 to 40. RTL of commit
2b16f76. Seed 7 fails ten of the twelve runs, and ``latency`` fails from
seeds 7, 24, 29 and 39. The other seeds pass. The failing runs show the same
status packet at the first strobe::

   check failed: m_axis word 1: 00000004c, expected 000000000
   check failed: m_axis word 2: 1b8000000, expected 100000000

That is STATUS 0x4C (delay_clamp, amplitude_clamp, birth_pending) and 184
pending births. Probes in a copy of the bench (seed 7) gave the cause. The
clk_smp reset synchroniser starts at zero, so smp_rst_n is low from time zero
and never falls. The engine clock gate starts closed, and engine_clk has no
edge during the first reset. The netlist writes each asynchronous reset as
``always @(posedge clk, negedge rst)``, so a register on engine_clk sees
neither event and keeps its start value (pending_births 0xBA, the pending
flags, both clamp flags). The RTL shows the same: the reset bench on the RTL
from seed 2, with its first reset judged, reads STATUS 0x4C and 170 pending
births after that reset.

This is a limit of the simulation and not a fault of the design. A real flop
clears on the level of RESET_B, whatever its clock does. Sign-off's gate-level
runs model it: the flattened synthesised netlist adds ``posedge so_power_on``
to the 1,070 asynchronous resets, and its ``latency`` run passes from seeds 4
to 40. The mutants check itself starts only from zeros and from all ones, so it
is not affected. The reset bench leaves the first reset from a random start
unjudged for the same reason (Verification plan, "Resets").

Verilator with the kit's cell models
------------------------------------

Run: the synthesised netlist (build/flow/1_synth.v of the RTL freeze) with the
kit's Verilog models (primitives.v, sky130_fd_sc_hd.v, ``-DFUNCTIONAL``), the
bench's SRAM models and the bench, built by Verilator 5.046 (1,335 s wall
time on two threads). ``latency`` fails, with every checked frame after the
first activation at zero::

   check failed: frame 201: dac_i 000 dac_q 000, expected 0fe f00
   frames compared 262, frame mismatches 20, m_axis words compared 0

Probes showed no ``activate`` pulse, no tap_we and engine_clk edges only for
the clearing pass, so the strobe never reached mpr_host. The synthesised
mpr_epoch alone, with the same models, gives no strobe pulse for three strobes
in Verilator and three pulses in Icarus. A chain of three kit flops (dfxtp,
dfxtp, edfxtp) on one clock shows the cause. In Verilator the second flop
takes the first flop's new value at the same clock edge, so the two act as
one. In Icarus the chain shifts correctly. Verilator updates the output of
the kit's sequential primitive (``udp_dff$P``) at once at the clock edge
rather than after every flop of that edge has sampled. Which flop of a chain
then sees the new value depends on evaluation order. In mpr_epoch the edge
detector's two flops (strobe_seen, strobe_previous) act as one, so
strobe_seen & ~strobe_previous is never 1.

The design is not at fault. No project check simulates a netlist with the kit's
models in Verilator. The four-state check runs them in Icarus, and sign-off's
gate-level runs use their own models. The own RTL builds take the kit's models
only for the root mux and the clock gate, whose drivers are RTL registers.

Mutant survivors
----------------

Run: ``signoff run signoff/duffel_mpr.toml --only mutants`` (sign-off run 2)
left two survivors, 11 and 21. Both are equivalent at the ports. Sign-off's
set-aside analysis (PDR in ``spread11.log`` and ``spread21.log``) ended
without a result on both.

Mutant 21 (``engine.first_slot[0] inverted``, Yosys's $dff, pin Q) also
inverts the value that the register's hold multiplexer feeds back. first_slot
is loaded in update step 3 and read only in update step 7, when second_slot
takes it. A probe in a copy of the mutants bench counted, in ``slot_order``:

===========  ==================  ===============================  =====================
mutant       second_slot loads   loads unlike the slot of step 3  first_slot changes
===========  ==================  ===============================  =====================
none (150)   576                 0                                575
21           576                 0                                2,521
===========  ==================  ===============================  =====================

Bit 0 toggles at each of the four edges between load and read, so the read
value is the loaded one.

Mutant 11 (``'~rd_en' stuck at 0 at pin csb1`` of lanes[2] history copy B)
makes the copy read in every cycle. While the lane runs it reads in every
cycle anyway (one bank at LANES = 4). While it does not run, the read data go
only to capture registers on the lane clock. A window whose lane_run was 0
contributes zero in mpr_sum, so the extra data never reach dac_i or dac_q. An
extra read cannot meet a write either. mpr_in writes satellite 4i + L of lane
L at the clock edge at which lane L reads its satellite i - 1. The mutant
changes power only.

Neither survivor has a test, since no test can catch them. One test was added
for the rule that mutant 21 touches. If a slot's results went to its
neighbour slot, the twelve runs would not see it, since a satellite's four
taps are summed. The new run ``slot_order`` binds two records with one path id
while one slot is still fading in (``make extra-runs``). A fault that writes
each slot's result into slot j ^ 1 (second_slot <= first_slot ^ 1 in a copy of
the RTL) passes all twelve runs and fails ``slot_order`` from frame 538:

=====================  ==========================  ==================
RTL                    twelve runs of design.json  ``slot_order``
=====================  ==========================  ==================
commit 2b16f76         pass                        pass, 640 frames
slot write-back fault  pass                        fails from frame 538
mutant 21              pass                        pass
=====================  ==========================  ==================

Reset bench
-----------

Run: ``make reset-bench`` on the RTL of commit 2b16f76 (Verilator 5.046,
seven runs, about 1.5 s each). All seven pass. The run from zeros reports:

=================================================  =====================
measure                                            count
=================================================  =====================
resets, 391.004 ns each                            97
words 0 to 7 clk_smp edges after their write       16, 41, 36, 31, 35,
when rst_n fell                                    39, 28, 24
answers cut on m_axis, answers inside the block    15, 24
resets 0 to 23 clk_smp edges after a strobe's      2 each
clk_ref capture edge
first s_axis word after reset taken                5 to 6 clk_host edges
=================================================  =====================

The bench was seen to fail on two faulty copies of the RTL. With the inbound
FIFO's read pointer left out of reset, the runs at 16.0 and 7.1 ns fail at the
first reset in mid-traffic (24 answer words where 7 are due). Without the
clk_smp running flag on s_axis_tready and on the FIFO write, the run at 7.1 ns
fails
(``s_axis_tready high 3 clk_host and 2 clk_smp edges after rst_n rose``). At
16.0 and 41.3 ns that fault does not show, because the clk_smp domain always
leaves reset first.

Not run: the reset bench on a netlist. Icarus stops with a segmentation fault
in vvp on the synthesised netlist with this bench, and Verilator with the
kit's models is not valid (above). The bench run ``reset`` covers the netlists
in sign-off's gate-level runs.

Mutant 28: the EPOCH read enable in update step 3
-------------------------------------------------

Run: ``signoff run signoff/duffel_mpr.toml --only mutants`` (sign-off run 4)
left three survivors of the 30 mutants drawn over all modules (27 caught).
All 20 mutants in control logic were caught. Two survivors are mutants 11 and
21 of run 2 above (21 is now number 20). The third is new::

   28: rtl/mpr_engine.sv:916: 'decide_birth || decide_live' stuck at 1 in
   'decide_birth || decide_live || decide_entry', in the logic of
   engine.epoch_read_enable

The mutant reads EPOCH after every update step 3. The engine reads it there
only for a birth, a live slot or a dying entry. The extra reads come for a
free slot with no waiting birth and for a dying slot. Sign-off's own proof
of this mutant ended without a result.

Why no port changes
~~~~~~~~~~~~~~~~~~~

Every use of the read data in the RTL of commit b40f85e, traced by reading the RTL:

- ``epoch_read_enable`` drives only ``rd_en`` of epoch_memory, and
  ``epoch_read_port`` goes only to the capture register ``epoch_read_data``
  (line 261).
- The read address is set at update step 3, the macro reads in step 5, and
  ``epoch_read_data`` holds the word in update step 6 of the same slot.
- Four places read ``epoch_read_data``. The binding banks load at
  ``bind_step[3]`` (lines 295 to 302). ``record_id_hold`` and
  ``record_length_hold`` load at ``update_step[9]`` (690, 691).
  ``tree_rate`` feeds the rate tree (744). ``low_start`` loads in every
  cycle (788).
- In step 6 of a slot that is free or dying, ``operand_factor`` is
  ``first_factor``, which is 0 because ``decide_load`` and ``decide_live`` are
  0. Every tree row is then 0, whatever ``tree_rate`` is (line 751).
  ``low_load`` and ``low_entry`` follow ``first_load`` and ``first_entry``,
  both 0, so ``low_base`` does not take ``low_start`` (808 to 810).
- Update slots are issued four cycles apart, so step 6 of a slot is step 2 of
  the next one and never step 9 of another. Binding and update passes never
  overlap.
- mpr_host writes only the inactive buffer and stalls its tap-set writes
  from an activation until the first update pass after the binding ends.
  ``record_buffer`` equals ``active_buffer`` outside that window, so an extra
  read never meets a write of its buffer half. The bench's SRAM model would
  report a read and a write of one word in one cycle.

The extra reads cost power only.

Simulation
~~~~~~~~~~

Run: the bench (Verilator 5.046) on the RTL and on a copy with line 916
changed to ``epoch_read_enable <= 1'b1 || decide_entry;``, each with a probe
bound into mpr_engine. Both were built in /var/cache/duffel-build/mut28/sim.
The probe counted the mutant's extra reads and the host writes to the buffer
half of an extra read at the same clock edge. It ran the twelve runs of
design.json and ``slot_order``. All 13 runs pass on both, with no SRAM model
error.

=====================  ===========  ====================  ====================
run                    extra reads  EPOCH read cycles,    host writes to the
                                    RTL / mutant          half of an extra read
=====================  ===========  ====================  ====================
epochs                 347          6,104 / 6,451         0
missing                119          35,605 / 35,724       0
host_fast              303          4,900 / 5,203         0
host_slow              203          5,309 / 5,512         0
lanes                  88           4,672 / 4,760         0
slot_order             426          792 / 1,218           0
other seven runs       0            same on both          0
=====================  ===========  ====================  ====================

The mutant made 1,486 extra reads and passed every check. No bench case can
catch it, so none was added.

Proof
~~~~~

``tests/mutants/prove_engine_mutant.sh MUTATION`` builds a miter of two
copies of mpr_engine as Yosys reads it (``tests/mutants/engine_miter.sv``)
and applies the mutation to one copy. The model is as follows.

- Both copies get the same inputs and start from zeros, in reset in the
  first cycle. The frame counter locks once, at any cycle. ``activate``,
  ``active_buffer`` and the EPOCH write port are free in every cycle.
- The engine_clk registers load only while the clock gate is open. The gate
  opens on ``engine_clock_en`` or on the scan enable, which is a free input.
- The SRAM macros are cut out at the wrapper ports. A read returns a free
  value. That value is the same for both copies when they read one address
  in one cycle, or when neither reads and the macros hold the same data.
  Otherwise each copy gets its own value, from a lone read until both read
  one address again. This covers read data that turn unknown after an idle
  edge (the kit's model) and read data that hold.
- The assertion compares every engine output in every cycle, and the STATE
  write port whenever it writes. With equal STATE writes, the shared read
  values stand for the memory contents.
- ABC merges the register pairs that signal correspondence proves equal,
  then PDR proves or refutes the assertion.

The bad input is ``read_off``, where the whole update-step-3 read enable is
stuck at 0. The check finds its counterexample 172 cycles after reset, after
399 s of signal correspondence and 382 s of PDR::

   Output 0 of miter ".../read_off/miter" was asserted in frame 172.
   PROOF FAIL read_off: counterexample

On mutant 28 the check gives no result. Signal correspondence leaves 2,642
of the 3,467 registers, and PDR then runs out of its 1,200 s at frame 19::

   MUTANT_OUT=/var/cache/duffel-build/mut28/proof MUTANT_PDR_SECONDS=1200 \
       tests/mutants/prove_engine_mutant.sh 28
   PROOF FAIL 28: undecided

Under the project's rules an undecided proof counts as a failure, so the
check fails on mutant 28. The trace and the simulation above show why the
ports do not change, but nothing proves it.

Status
~~~~~~

- Mutant 28 stays a survivor with no test. The mutants bar holds at 27 of
  30.
- Open: a decided proof. The register pairs left after signal
  correspondence depend on sequencer facts that equalities cannot express:
  update slots are four cycles apart, and no binding step falls in an update
  pass. A next attempt can prove those facts on one copy first and give them
  to the miter as assumptions.
- Not run: sign-off's mutants check again, since neither the bench nor the
  RTL changed.

Mutant survivors of sign-off run 10
-----------------------------------

Run: sign-off run 10 left three survivors of the 30 mutants drawn over all
modules (27 caught): 11, 20 and 28. The bench now carries the engine memory
check (Verification plan, "Mutant survivors"). Monitors bound into the SRAM
models follow the pins of EPOCH port 1 and of both STATE ports, and the bench
requires every EPOCH read that the specification's passes make and no other.
Mutants 11 and 20 stay survivors, equivalent by the specification.

Bad inputs
~~~~~~~~~~

Scratch copies of the RTL of commit a78d17f, and one of the bench, built with
sign-off's Verilator settings, ran the twelve runs of design.json and
``slot_order``:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failed
     - first failure
   * - commit a78d17f
     - 0 of 13
     - none
   * - mutant 28 (line 916 stuck at 1)
     - 6 of 13
     - ``EPOCH read of record 0 word 3 at cycle 2126 is not due`` (``epochs``)
   * - update-step-3 EPOCH read enable at 0
     - 13 of 13
     - ``EPOCH read of record 1 word 2 at cycle 2107 is not due``
   * - STATE word 0 read dropped (line 913)
     - 13 of 13
     - ``STATE read of slot 0 word 2 at cycle 2100 is neither an update visit nor a binding read``
   * - word 3 write of free slot 63 dropped
     - 3 of 13
     - ``536 EPOCH reads and 387 visits older than 64 cycles left unmatched`` (``slot_order``)
   * - bench copy whose STATE monitor finds no instance
     - 13 of 13
     - ``1 EPOCH and 0 STATE monitors bound``
   * - mutant 20 (first_slot bit 0 inverted, hold path included)
     - 0 of 13
     - none
   * - mutant 11 (lanes[2] copy B rd_en at 1)
     - 0 of 13
     - none

Mutant 28 fails ``epochs``, ``missing``, ``host_fast``, ``host_slow``,
``lanes`` and ``slot_order``, the runs that have dying slots or free slots
without a birth in an update pass. On the unchanged RTL the check matched
every EPOCH read (6,104 in ``epochs``, 35,605 in ``missing``).

Sign-off
~~~~~~~~

On the working tree (RTL of commit a78d17f, bench with the check)::

   signoff run signoff/duffel_mpr.toml --only bench,coverage,mutants --out /var/cache/mutants-work/signoff -j 4
   PASS  bench        18 of 18 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 336 s
           note: survivor 11 (all): rtl/mpr_sram_256x32.sv:12: '~rd_en' stuck at 0 at pin csb1 of lanes[2].lane_unit.history[0].copy_b.macro
           note: survivor 20 (all): rtl/mpr_engine.sv:642: engine.first_slot[0] inverted (Yosys's $dff, pin Q, bit 0 of 6)
   SIGNOFF PARTIAL duffel_mpr (not signed off): 3 passed

   signoff run signoff/duffel_mpr.toml --only gatesim -D flow=/var/cache/duffel-t9-build/flow --out /var/cache/mutants-work/gatesim -j 4
   PASS  gatesim      24 of 24 items passed, 410 s
   SIGNOFF PARTIAL duffel_mpr (not signed off): 1 passed

=====================  ===============  ===========
mutants                sign-off run 10  this bench
=====================  ===============  ===========
all modules, caught    27 of 30         28 of 30
control logic, caught  20 of 20         20 of 20
survivors              11, 20, 28       11, 20
=====================  ===============  ===========

- Mutant 28 was caught in ``host_slow``. Coverage: lines 99.411 %, branches
  98.02 %.
- Gate-level: 96 runs on 1_synth.v and on the final netlist of the 7_eco
  database, from seeds 1 to 3 and from all ones. Every run's
  ``engine memory reads:`` line shows 0 reads and 0 visits left unmatched.
- ``make extra-runs`` (``slot_order``) and ``make lanes-bench`` (LANES = 3 and
  2) pass with the check, with VERIFY_OUT in a scratch folder.
- Not run: the reset bench, which does not carry the check, and every other
  sign-off check. The status of "Mutant 28: the EPOCH read enable in update
  step 3" above is replaced: mutant 28 fails the bench.

Withdrawn: the engine memory check binds monitors into the SRAM models, and
sign-off's ``design`` check fails that ("2 places where the bench reaches
inside the design", tb/duffel_mpr_tb.sv lines 91 and 97), found by the CI run
of commit 1f6495a (``signoff run --only lock,design,bench``). The runs above
did not include ``design``. The check is out of the bench; mutant 28 stays a
survivor (27 of 30, as in run 10).
