Duffel-MPR specification
========================

Duffel-MPR renders GNSS multipath. It takes clean baseband for 16 satellites,
delays, interpolates and weights up to four copies (taps) of each satellite's
signal, and outputs their complex sum as 12-bit I/Q, one sample every 16
clk_smp cycles. A host sends each 1 ms epoch's tap set over AXI4-Stream. An
update engine moves every tap's delay, phase and amplitude every 1,024 cycles
from per-epoch starts and rates, and fades paths in and out.

This document is the plan of record. It implements the Duffel-MPR partition
hand-off sheet and the architecture plan, with the fixes of the design review
(see "Review table"). The reference model (``model/mpr_model.py``) and the RTL
both follow it bit for bit.

Size parameter
--------------

``LANES`` sets the number of tap lanes and the taps per satellite.

=======  ============================  ==========================================
LANES    taps                          status
=======  ============================  ==========================================
4        64 (16 satellites x 4)        default, built and signed off
2        32 (16 satellites x 2)        legal, elaborates; not placed
3        48 (16 satellites x 3)        legal: lane t renders tap t of every
                                       satellite over four shared history banks;
                                       synthesised, not placed
=======  ============================  ==========================================

At LANES = 2 and 4, lane ``L`` owns satellites ``s`` with ``s mod LANES = L``.
At LANES = 3 whole-satellite lanes would need 18 reads in a 16-cycle frame, so
lane ``t`` renders tap ``t`` of every satellite (slot ``j = 3s + t`` goes to lane
``j mod 3``); the eight history macros form four banks (bank = ``s mod 4``, word
``{s div 4, m}``) that the three lanes share, and lane ``t`` reads satellite
``(e + t) mod 16`` at window entry ``e``. Every lane renders 16 taps per frame.

Size
----

* Planned size, corrected: about 108,300 standard cells at ``LANES`` = 4 in the
  synthesised netlist (108,280 in the release build, sign-off run 6; 108,112
  at commit ff4a705, before the ``LANES`` = 3 change; 108,496 before the lanes'
  active files became packed arrays), plus 10 SRAM macros. The hand-off sheet
  estimated about 38,000 instances; its ceiling of 1.5 times the planned cells
  is sign-off's ``size`` bar.
* Cause: synthesis maps for delay (ABC's delay script, adders through ABC), so
  that clk_smp closes at ss_100C_1v60. The area mapping gave 52,200 cells and
  missed clk_smp by 7.2 ns at ss before placement (fa_1 ripple chains of
  1.06 ns each); the delay mapping takes twice the cells and 17 % more area.
* The register count is the design's: 14,396 flip-flops, 9,000 of them the
  lanes' shadow and active tap files (4 lanes x 2 x 16 entries x 70 bits).
* The size is neither padded nor cut: ``LANES`` = 4 gives the 64 live taps
  that the function asks for.
* The final netlist holds 1,188 spare cells beyond synthesis (108 groups,
  8,243 um2), 1.1 % of the synthesised cells. They are an addition to the
  hand-off sheet (see "Spare cells").

Ports
-----

==============  =====  ======  =========  ==========================================
port            dir    width   clock      function
==============  =====  ======  =========  ==========================================
clk_smp         in     1       --         sample clock, 81.84 MHz (12.218875 ns)
clk_ref         in     1       --         epoch clock, 10.23 MHz, clk_smp / 8, edges within the phase window
clk_host        in     1       --         host stream clock, 62.5 MHz, asynchronous
scan_clk        in     1       --         shift clock, 25 MHz, shift mode only
rst_n           in     1       async      reset, active low, asserted asynchronously
scan_mode       in     1       static     1 in every test mode
scan_en         in     1       scan_clk   1 while shifting
scan_in         in     8       scan_clk   chain inputs
scan_out        out    8       scan_clk   chain outputs (tied low in RTL)
gen_i           in     8       clk_smp    input I, two's complement
gen_q           in     8       clk_smp    input Q, two's complement
gen_sat         in     4       clk_smp    satellite index of this sample
gen_valid       in     1       clk_smp    sample present
dac_i           out    12      clk_smp    output I, two's complement
dac_q           out    12      clk_smp    output Q, two's complement
dac_valid       out    1       clk_smp    one cycle per frame
s_axis_tdata    in     32      clk_host   host to block stream
s_axis_tvalid   in     1       clk_host
s_axis_tlast    in     1       clk_host
s_axis_tready   out    1       clk_host
m_axis_tdata    out    32      clk_host   block to host stream
m_axis_tvalid   out    1       clk_host
m_axis_tlast    out    1       clk_host
m_axis_tready   in     1       clk_host
ep_strobe       in     1       clk_ref    epoch strobe, high for at least one clk_ref cycle
ep_num          in     16      clk_ref    epoch number, stable while ep_strobe is high
==============  =====  ======  =========  ==========================================

Edges: ``gen_*`` west, ``dac_*`` east, ``s_axis_*`` and ``m_axis_*`` north,
clocks, scan, ``rst_n`` and ``ep_*`` south.

Clocks, resets and modes
------------------------

* clk_smp and clk_ref come from one PLL. clk_ref rises with every eighth
  clk_smp rising edge and falls with the fourth one after it, each within the
  phase window given below, so the edges are not assumed to meet at the pins
  with no offset.
* The SDC gives clk_smp 12.218875 ns and clk_ref 97.751 ns, exactly 8:1, both
  rising at time 0, so the epoch crossing is timed with a 12.218875 ns
  relation. The phase window is added to it as inter-clock uncertainty.
* clk_host is asynchronous to both. It crosses only through the two host FIFOs.
* Modes: ``func`` (scan_mode = 0, scan_en = 0) and ``shift`` (scan_mode = 1,
  scan_en = 1). In shift every flop runs on scan_clk through its domain's root
  mux. Capture runs on the functional clocks with scan_en = 0 and is timed by
  ``func``.
* Capture protocol (integration requirement): with scan_mode = 1 the chip's
  clock controller holds clk_smp, clk_ref and clk_host low around every scan_en
  edge and supplies the capture pulses, so each root mux switches only while
  both of its inputs are low. The clk_ref capture pulses keep the phase window
  on both edges against the clk_smp pulses, since capture is timed as
  ``func``.
* rst_n resets all three domains together. Assertion is asynchronous. Each
  domain leaves reset two of its own rising edges after rst_n rises (reset
  synchroniser). With scan_mode = 1 the synchronisers are bypassed and rst_n
  drives the flops directly.
* Minimum reset pulse: rst_n low for 4 clk_ref periods (391 ns, 32 clk_smp
  cycles). This covers two edges of the slowest clock plus the FIFO pointers.
* No port accepts a transfer while the logic behind it is in reset:
  s_axis_tready is 0 while the clk_host domain or the clk_smp domain is in
  reset; m_axis_tvalid is 0 while either is in reset.
* After reset the engine runs a clearing pass (see "Engine") before it serves
  any strobe or tick.

clk_ref phase window
~~~~~~~~~~~~~~~~~~~~

The hand-off sheet has clk_ref edge-aligned with clk_smp at the pins. The
phase window is an addition to the sheet. The epoch crossing has no
synchroniser, so its timing must name the offset between the two clocks that
it tolerates, and a chip top cannot deliver two clocks with no offset.

* Each clk_ref edge can reach its pin anywhere from 0.25 ns before to 0.25 ns
  after the clk_smp rising edge that it goes with, at every corner. The
  rising edge goes with every eighth clk_smp rising edge (time 0 in the SDC),
  the falling edge with the fourth clk_smp rising edge after it (48.8755 ns).
* The falling-edge bound is a duty-cycle requirement on the chip top: the
  clk_ref high time is 48.8755 ns within 0.5 ns. It is needed because the scan
  lockup latch on clk_ref (scan_lockup_6_2, a sky130_fd_sc_hd__dlxtn opened by
  GATE_N) launches on the clk_ref falling edge into a clk_smp scan input, and
  ``func`` times that path for hold against the clk_smp rising edge at
  48.8755 ns.
* The window covers the PLL's phase error and the chip top's routing of both
  clocks to the block.
* 0.25 ns is 2.05 % of the clk_smp period of 12.218875 ns.
* On paths from clk_ref to clk_smp an early clk_ref edge spends hold slack and
  a late one spends setup slack. On paths from clk_smp to clk_ref it is the
  other way round: an early clk_ref edge spends setup and a late one hold.
* No functional path runs from clk_smp to clk_ref. The clk_ref registers of
  mpr_epoch take only ep_strobe and ep_num. The entries for that direction
  cover the scan links between the two domains (chain links and lockups),
  which ``func`` still times.
* The SDC sets inter-clock uncertainty between clk_ref and clk_smp. On those
  paths it replaces the capture clock's own uncertainty, so each value is the
  capture clock's own uncertainty plus 0.25 ns. It names no edge, so it
  applies to paths from and to both clk_ref edges:

  ==================  =======  =======
  paths               setup    hold
  ==================  =======  =======
  clk_ref to clk_smp  0.60 ns  0.30 ns
  clk_smp to clk_ref  2.25 ns  0.30 ns
  ==================  =======  =======

* The flow repairs against these values, and sign-off times them in ``func``
  at every corner.
* Each clk_ref-to-clk_smp path needs at least 0.25 ns of hold slack beyond its
  own 0.05 ns hold uncertainty, as timed without the window.
* Each clk_ref-to-clk_smp path needs at least 0.25 ns of setup slack beyond
  clk_smp's 0.35 ns setup uncertainty, as timed without the window.

Release 1.1 falls short of the window. The table gives its slacks (commit
0d01c89, sign-off run 10's database, Integration notes, "clk_ref and
clk_smp") less 0.25 ns, which is what each path would have with the window.
Release 1.2's target is a slack of at least 0 ns in every cell, as sign-off
times it with the window. A dash marks a figure that the Integration notes do
not give.

=========================================  ========  ========  ========
path in ``func``, with the window, ns      ss        tt        ff
=========================================  ========  ========  ========
hold, epoch/strobe_seen                    +0.197    -0.093    -0.182
hold, worst epoch/strobe_epoch bit         --        --        -0.027
hold, lockup path from scan_lockup_6_2     +0.342    +0.023    -0.085
setup, epoch crossing                      +9.074    +10.381   +10.853
=========================================  ========  ========  ========

Release 1.2's flow closes the window in two steps.

* Balance: the clk_ref mean latency is at least the capture registers' mean
  plus 0.05 ns at both flow corners (ss and ff) on the tree-stage estimate,
  within the balance tolerance of 0.05 ns. The capture registers are those of
  the epoch crossing. Delay cells behind the clk_ref root mux are added until
  clk_ref is no more than 0.05 ns short of that at either corner, so its mean
  lands at least 0.00 ns after the capture registers' at both.
* Release 1.1 balanced clk_ref at the slow corner alone, and its clk_ref tree
  came 0.08 ns ahead of clk_smp's at ff.
* The lag alone does not close the window. At ff, moving clk_ref from 0.08 ns
  ahead to 0.05 ns behind raises the hold of epoch/strobe_seen from 0.068 ns
  to about 0.198 ns, about 0.05 ns short of the 0.25 ns that the window takes.
* The tree-stage estimate is not sign-off's extraction. In release 1.1 the
  two differed by 0.119 ns at ss in the clk_ref mean latency less that of its
  capture registers.
* Hold repair closes the rest, with the window in the SDC: at the tree stage,
  at global route, and in the ECO on sign-off's parasitics. It sees the
  window on the 17 epoch crossing endpoints (epoch/strobe_seen and
  epoch/strobe_epoch) and on the lockup path. For that the flow keeps the hold
  checks between clk_ref and clk_smp through the lockup latches and drops only
  their setup checks.
* tt is not a flow corner. The flow balances and repairs at ss and ff, and
  the tt slacks are judged by sign-off alone.
* The later clk_ref spends setup only. With the window the epoch crossing
  keeps 9.074 ns of setup slack at ss on release 1.1's layout.
* Hold cells: at most 18 endpoints need padding for the window, about 440 um2
  (an estimate). That is 0.043 % of sign-off run 10's standard-cell area of
  1,023,228 um2, against the 8 % limit.
* Shift needs no window, since every register runs on scan_clk and clk_ref
  does not run. The balance delay cells are behind the clk_ref root mux,
  though, so under scan_clk the clk_ref sinks move later by those cells'
  delay. In release 1.1 scan_clk skew at ss had 0.030 ns to spare (sign-off
  run 10).
* The targets stay as they are: clk_ref to clk_smp crossing pairs within
  0.6 ns, clk_ref insertion delay within 3.5 ns, scan_clk skew within 0.6 ns,
  hold cells under 8 % of standard-cell area.

Number formats
--------------

===================  ==========================  =====================================
quantity             format                      notes
===================  ==========================  =====================================
input sample         8-bit signed I and Q        packed as {I, Q} = 16 bits
delay accumulator    unsigned Q6.26              samples; clamp [0, 0xE110_0000]
delay start          unsigned Q6.10              accumulator = start << 16
delay rate           signed 16, LSB 2^-26        samples per tick, added as is
phase accumulator    unsigned 32, 2^32 = 1 turn  wraps
phase start          unsigned 16, 2^16 = 1 turn  accumulator = start << 16
phase rate           signed 16, LSB 2^-22 turn   added as rate << 10 (+/-624 Hz)
amplitude acc.       unsigned Q1.31              clamp [0, 0x8000_0000] (1.0)
amplitude start      unsigned Q1.15              accumulator = start << 16
amplitude rate       signed 16, LSB 2^-27        added as rate << 4
coefficient          signed 10, LSB 2^-8         cubic Lagrange
gain                 signed 12, LSB 2^-11        per component
interpolated sample  signed 12, LSB 2^-2         per component
lane partial sum     signed 29                   sum of 16 products
output               signed 12                   round half up, saturate
===================  ==========================  =====================================

The delay clamp 0xE110_0000 is 56.265625 samples (11.0 us at 5.115 Msps).

Frame and input
---------------

* A frame is 16 clk_smp cycles. Frame cycle ``fc`` counts 0..15. The sample
  index ``k`` (6 bits, mod 64) counts frames.
* The frame counter runs from reset. The first cycle after reset in which
  gen_valid = 1 and gen_sat = 0 sets fc = 0 for that cycle (frame lock) and
  k = 0 for that frame. The phase is never changed again until reset.
* After lock, the sample of satellite ``s`` is expected in frame cycle ``s``.
  A cycle with gen_valid = 0, or with gen_sat /= fc, stores a zero sample for
  satellite fc and sets the sticky status bit ``input_error``.
* History: for each satellite, word ``m`` (mod 64) holds the overlapping pair
  {x[m], x[m+1]} as {I[m], Q[m], I[m+1], Q[m+1]} (bits 31..0). When x[k]
  arrives, mpr_in writes {x[k-1], x[k]} at word k-1 into both copies (A and B)
  of its lane. x[-1] for the first frame after lock is zero.
* Word address in a lane copy: {satellite in lane (s div LANES), m}. At
  LANES = 4 that is 4 x 64 = 256 words, one 256x32 macro per copy. At
  LANES = 2 each copy is two macros, selected by bit 2 of the satellite in
  lane.
* ``hist_fill`` counts frames since lock including the current one, saturating
  at 64. A sample older than hist_fill - 1 frames reads as zero in the lanes,
  so memory content from before the lock never reaches the output.

Rendering
---------

For each tap the lane gets integer delay ``D`` (6 bits), coefficients
``cN, c0, c1, c2`` and gain ``gI, gQ`` from its active tap file. In frame k it
reads copy A at word k-3-D and copy B at word k-1-D, which give
x[k-3-D], x[k-2-D], x[k-1-D], x[k-D].

::

   sI = c2*I[k-3-D] + c1*I[k-2-D] + c0*I[k-1-D] + cN*I[k-D]
   iI = (sI + 32) >>> 6                      (12-bit signed, LSB 2^-2)
   (Q alike)
   pI = iI*gI - iQ*gQ
   pQ = iI*gQ + iQ*gI
   lane partial   = sum of pI (pQ) over the lane's 16 taps (29-bit signed)
   total          = sum of the partials of the lanes that run this frame
   dac = saturate_12( (total + 2^(sh-1)) >>> sh )     (sh = 0: total)

``sh`` is CONTROL.out_shift. A lane that does not run in a frame (see "Lane
clock") contributes zero. Saturation limits are -2048 and +2047.

Coefficients (cubic Lagrange, rendered point f = F/256 samples older than
x[k-1-D], F = delay accumulator bits 25..18):

::

   cN = round( -F*(F-256)*(F-512)       / 393216 )
   c0 = round( (F+256)*(F-256)*(F-512)  / 131072 )
   c1 = round( -(F+256)*F*(F-512)       / 131072 )
   c2 = round( (F+256)*F*(F-256)        / 393216 )
   round(a/b) = floor(a/b + 1/2)

At F = 0 the coefficients are (0, 256, 0, 0): the tap renders x[k-1-D]
exactly. Output frame k therefore carries x[k-1] at zero excess delay.

Tap values (computed by the engine for every slot at every pass):

::

   D     = delay_acc[31:26]
   F     = delay_acc[25:18]
   env   = 256                               if fade_length = 0
           floor(256 * fade_count / fade_length) otherwise      (0..256)
   amp   = amplitude Q1.15 (live: amp_acc[31:16]; dying: amp_at_death)
   ampe  = (amp * env) >> 8                  (0..0x8000)
   ph    = phase_acc[31:22]                  (10 bits)
   COS(ph), SIN(ph) = round(2047 * cos|sin(2*pi*ph/1024))   (12-bit signed)
   gI    = (ampe * COS(ph) + 2^14) >>> 15
   gQ    = (ampe * SIN(ph) + 2^14) >>> 15

A free slot's tap is all zero (D = 0, coefficients 0, gains 0).

The sine and cosine tables and the coefficient table are computed at
elaboration by constant functions in the RTL (``$sin``, ``$cos`` in double
precision, rounded with floor(x + 0.5)); the model computes them the same way.

Output timing
-------------

* The output of frame k leaves on dac_* with dac_valid = 1 in exactly one cycle,
  OUT_DELAY = 30 cycles after frame cycle 0 of frame k. dac_i and dac_q hold
  their value between valids.
* No dac_valid is given before frame lock. After lock one is given every frame.
* Latency: x_0[k-1] enters at frame cycle 0 of frame k-1 and leaves in frame
  k's output: 16 + 30 = 46 cycles, the worst satellite (satellite s: 46 - s).
  The bench measures it as the cycles from the clk_smp edge that samples
  gen_valid to the edge that samples dac_valid. Limit 48.

Lanes
-----

* Lane window: the lane renders its 16 taps of frame k in frame cycles
  W..W+15 with W = 6 (the last ones in cycles 0..5 of frame k+1), tap file
  entry e in cycle W+e. Entry e holds satellite
  ``L + LANES*(e div LANES)`` tap ``e mod LANES``, so the last satellite of
  every lane is read last and has been written by then.
* A read never targets the word that mpr_in writes in the same cycle: in any
  cycle mpr_in writes one satellite of one lane, and that lane reads another
  satellite.
* Tap files: a shadow file (written by the engine at any time) and an active
  file (a rotating register file read in order). ``tap_commit`` from the engine
  copies the shadow file into the active file; the copy takes effect from the
  window of the frame in which tap_commit is raised (tap_commit is raised in
  frame cycle 0). Neither file has a reset: every update pass writes all 16
  entries of every lane, and lane_live (reset to 0) keeps a lane from
  contributing until the first commit has loaded them. The shadow file is on
  ungated clk_smp.
* Active-file clock: the active files of all lanes are behind one clock gate
  (``active_clk``), enabled by ``locked | active_tail``. ``active_tail`` is
  high from the cycle after tap_commit to frame cycle 0 of the next frame, so
  the copies of frame cycles 4, 7 and 9 get their edges. From lock on the
  files turn every cycle. Before lock they stop after frame cycle 0 of the
  frame after a commit, where position 0 holds entry 12: the entry that
  position 0 holds in frame cycle 1 after a lock. Frame lock moves the frame
  phase (see "Frame and input"), and the files then start in the new phase
  wherever the frame counter stood, still holding the last committed taps.
* Frame lock and the active file: every tap keeps its last committed value
  until the next tap_commit, also across the lock. A lock while
  ``active_tail`` is high finds the files turning in the old phase; it asks
  each lane for the three copies again, in the new phase. The shadow file then
  still holds the committed set: no update pass writes a tap within five
  frames of a commit (a binding pass writes none, and the next update pass
  starts 5 frames after a binding at the earliest).
* Lane clock: the lane datapath (read capture, interpolation, gain,
  accumulator) is behind the lane's clock gate. Its enable ``lane_run`` is
  taken once per frame, at the end of frame cycle 4, for the window that
  starts at frame cycle 6: CONTROL.lane_enable[L] and the engine's
  ``lane_live[L]`` (some slot of the lane not free). A frame whose window ran
  with lane_run = 0 contributes zero in mpr_sum; the stopped accumulator is
  never added.

Epoch memory
------------

One 512x32 macro (EPOCH). Buffer b (0, 1) is words b*256 .. b*256+255.
Record r (0..16*LANES-1) is words b*256 + 4r .. 4r+3; record r belongs to
satellite r div LANES. A tap-set packet's payload word i goes to word i of the
inactive buffer.

=====  =====================================================================
word   content
=====  =====================================================================
0      path_id[31:24], flags[23:16] (bit 16 present), fade_length[15:8], spare[7:0]
1      delay_start[31:16] (Q6.10), delay_rate[15:0]
2      phase_start[31:16], phase_rate[15:0]
3      amplitude_start[31:16] (Q1.15), amplitude_rate[15:0]
=====  =====================================================================

Port 0 (write) belongs to mpr_host, port 1 (read) to mpr_engine. Both clocks are
ungated clk_smp.

Buffer bookkeeping (clk_smp, in mpr_host): ``valid[b]``, ``buf_epoch[b]``
(16 bits), ``active`` (1 bit), ``last_epoch`` (16 bits, with a ``seen`` flag).

State memory
------------

One 256x32 macro (STATE). Slot j (0..16*LANES-1) belongs to satellite
j div LANES and is words 4j .. 4j+3.

=====  ===========================================================================
word   content
=====  ===========================================================================
0      delay accumulator (Q6.26)
1      phase accumulator
2      live: amplitude accumulator (Q1.31); dying: amp_at_death[31:16], phase_rate[15:0]
3      path_id[31:24], state[23:22], fade_count[21:14], fade_length[13:6], bound_record[5:0]
=====  ===========================================================================

States: 0 free, 1 live, 2 dying, 3 dying-entry (died at the last binding pass;
its record is still readable in the inactive buffer).

Engine
------

The engine keeps per-slot state in STATE and reads records from EPOCH, one
word per cycle from each. It works in passes that start on frame boundaries.

* Clearing pass: after reset, before anything else, the engine writes word 3
  of every slot as zero (free) and sets n = 0. It starts at the first frame
  boundary after the clk_smp reset ends (the frame counter runs before lock)
  and lasts CLEAR_FRAMES = 5 frames. A strobe that comes meanwhile is held
  pending. lane_live is a reset flop, so the output is silent until the
  first activation.
* Tick counter (ungated): counts frames. Activation restarts it at the binding
  pass's first frame F_b. Update passes start at frames F_b + 5 + 64*i
  (i = 0, 1, ...); pass i uses n = min(i, 511) (n is 9 bits, saturating).
* Strobe: mpr_epoch gives one clk_smp pulse per ep_strobe with ep_num. mpr_host
  decides: if valid[inactive] and buf_epoch[inactive] = ep_num, the set is
  activated (active flips, the engine gets ``activate``). Otherwise the strobe
  reports a missing set (status), valid[inactive] is cleared, and nothing else
  changes: the old set runs on, the tick counter and n continue. Either way
  last_epoch = ep_num.
* Binding pass (BIND_FRAMES = 5 frames, from F_b): starts at the first frame
  boundary after the activation pulse at which no pass is running. It visits
  the satellites in order, reading each satellite's slot words 3 and its new
  records' word 0, and writes slot words 3. Per satellite:

  1. clear the satellite's pending-birth flags;
  2. each live slot (state 1), in slot order, takes the first present record
     in record order with its path_id that no other slot took: it continues
     (bound_record = r); if fade_count = fade_length, both become the record's
     fade_length, else both are kept (a fade-in in progress continues);
  3. each live slot left over dies: state 3, bound_record kept;
  4. dying slots (state 2) stay dying; free slots stay free;
  5. each present record left over, in record order, is a birth: it takes the
     lowest free slot (state 1, fade_count 0, fade_length = record's,
     path_id, bound_record = r); with no free slot it sets its pending flag,
     and the update pass binds it into the first slot that is free or freed
     at its visit (below).

* Update pass (UPDATE_FRAMES = 17 frames): visits slots 0 .. 16*LANES-1, four
  cycles each, reading the slot's four words and, where bound, its record's
  four words, then writes all four slot words and the slot's shadow tap entry.
  Per slot, by state at the visit:

  - free: if the satellite has a pending birth, the lowest pending record r is
    bound now (pending flag cleared): state 1, fade_count 0, fade_length,
    path_id, bound_record = r, and the accumulators load start + n * rate
    (delay and amplitude clamped, phase wrapped). Otherwise the tap is zero.
  - A slot that this visit frees (dying-entry with fade_length 0, or dying
    whose count is 0 after the step, below) is free for the same rule in the
    same visit: the lowest pending birth of its satellite is bound into it at
    once. A path replaced with fade_length 0 therefore gives its slot to the
    new path in the n = 0 pass of the new set, and a birth that waits for a
    fade-out takes the slot in the pass that ends the fade.
  - live: n = 0: accumulators load the record's starts, delay and amplitude
    clamped like accumulated values, so a start beyond a clamp sets its clamp
    bit. n > 0: each accumulator adds its rate (delay and amplitude clamped,
    phase wrapped), and fade_count = min(fade_count + 1, fade_length).
  - dying-entry (3): reads the record's phase_rate in the inactive buffer;
    word 2 becomes {amp_acc[31:16], phase_rate}; state 2; fade_length = 0
    frees the slot at once (state 0, zero tap). Accumulators do not move.
  - dying (2): fade_count - 1, stopping at 0. A count of 0 after the step
    frees the slot (state 0, zero tap), so a path that dies at fade_count 0,
    before any n > 0 pass has counted it up, is freed at its first visit as
    dying. Otherwise phase_acc adds phase_rate << 10 and the delay holds.
  - Any clamp sets the sticky status bits delay_clamp or amplitude_clamp.

  Then the tap of the slot is computed (see "Rendering") from the new state.
  The pass raises ``tap_commit`` in frame cycle 0 of frame start + 17.
* ``lane_live[L]`` (some slot of lane L not free) changes only in the cycle of
  tap_commit and then gives the state after that update pass. It is 0 after
  reset.
* A binding pass that becomes due at the same frame boundary as a tick's update
  pass wins; the tick schedule restarts from F_b, so that tick is dropped.
* Parser stall: from the activation pulse until the end of the n = 0 update
  pass (and of any pass running at the strobe), tap-set payload writes are held,
  so no pass reads a buffer that the host is writing. mpr_host holds them in the
  strobe cycle itself, and ``engine_stall`` (a register, high from the cycle
  after the activation pulse) holds them after it.
* Clock gate: the engine datapath runs on a gated clock enabled by
  tick_due | strobe_pending | pass_busy, registered one cycle ahead. The tick
  counter, strobe-pending flag and pass sequencer run on ungated clk_smp.

Epoch latency counts from the clk_ref capture edge to the edge that samples
dac_valid (Verification plan, "Figures"). The decision falls two cycles after
the capture edge, in frame cycle p of frame F_s. The frame phase against
clk_ref is set by the generator's lock and is free, so p can take any value.

* Engine idle: binding from F_s + 1, n = 0 update from F_s + 6, commit in
  F_s + 23, output 30 cycles later: 401 - p cycles (386 to 401).
* Pass running: the binding waits for the pass to end. The worst case is a
  decision in the cycle in which an update pass starts: 657 cycles at p = 0,
  656 at p = 1.
* The project's vectors capture every strobe at frame cycle 0 (p = 2), where
  the bench measures 399 and 655 cycles (run zero_fade).
* Limit 1,400. This holds for every new tap that finds a free slot, and for
  one that takes the slot of a path of the old set with fade_length 0: that
  slot is freed and given to the birth in the same n = 0 pass.

Host port
---------

Packets on s_axis are a header word, a payload and tlast on the last word.

=====  ==========================================================================
bits   header field
=====  ==========================================================================
31:28  type: 1 tap set, 2 register write, 3 register read, 4 status (m_axis only)
27:16  length: payload words
15:0   tap set: epoch; register write and read: first register address
=====  ==========================================================================

* Tap set: accepted if length = 64*LANES, epoch = last_epoch + 1 (any epoch
  before the first strobe after reset). The first payload write clears
  valid[inactive] and stores buf_epoch = header epoch. The write counter
  stops at the last word. valid is set only when tlast comes with the last
  word. A short set (tlast early) or a long set (no tlast on the last word;
  the rest up to tlast is dropped) leaves the buffer invalid and counts one
  malformed packet.
* An accepted tap-set header with tlast is a short set: it clears
  valid[inactive] and counts one malformed packet. Like a payload write, it
  is held in the strobe cycle and during the engine stall.
* A rejected tap-set header does not touch the buffer. The packet is dropped
  up to its tlast and counts one malformed packet.
* Register write: length 1 to 4, addresses in the map; words are applied only
  when tlast comes with the last word. Otherwise the packet is dropped whole
  and counted as malformed.
* Register read: a header alone, {3, count, address}, with tlast on it; count
  (in the length field) is 1 to 4 and every address in the map. The answer on
  m_axis is {3, count, address} and count register words, tlast on the last.
* Status packet at every strobe when CONTROL.status_enable = 1: header
  {4, 2, ep_num}, word 1 STATUS, word 2 COUNTERS, as they stand in the cycle
  of the strobe decision, after that decision's own effect (missing_set and
  the missing-set count of this strobe are included; pending births are those
  left from earlier binding passes).
* Any other packet is dropped whole up to its tlast and counted as malformed.
* FIFOs: 16 words x 33 bits (data, last) each way, Gray pointers, two-flop
  synchronisers. Each FIFO's registered output holds one word beyond its 16.
* Outbound: 17 words wait while m_axis_tready is low. An answer or status
  packet is written only if the 16-word FIFO has room for all of it, else it
  is dropped and counted.
* Inbound: s_axis_tready falls when 16 words wait behind the word that the
  parser holds.

Registers
---------

=====  ===========  ======  ================================================  ===========
addr   name         access  fields                                            reset
=====  ===========  ======  ================================================  ===========
0      ID           R       0x4D50_5200 + LANES                                --
1      CONTROL      RW      [LANES-1:0] lane_enable, [8:4] out_shift,         see below
                            [12] status_enable; bits LANES to 3 read 0
2      STATUS       R/W1C   [0] input_error, [1] missing_set,                 0
                            [2] delay_clamp, [3] amplitude_clamp,
                            [4] malformed, [5] status_dropped,
                            [6] birth_pending (live, read only)
3      COUNTERS     R       [7:0] missing sets, [15:8] malformed packets,     0
                            [23:16] dropped answers, [31:24] pending births
                            (live); counters saturate at 255
4      EPOCH        R       [15:0] last_epoch, [16] active buffer,            0
                            [18:17] valid[1:0]
=====  ===========  ======  ================================================  ===========

CONTROL resets to 0x0000_10C0 + 2^LANES - 1 (0x0000_10C3, 0x0000_10C7 and
0x0000_10CF at LANES = 2, 3 and 4): lane_enable = all lanes, out_shift = 12,
status_enable = 1.

Epoch input
-----------

mpr_epoch registers ep_strobe and ep_num on clk_ref. clk_smp samples the
registered strobe (synchronous crossing, timed, no synchroniser) and gives one
pulse at its rising edge, with ep_num, two clk_smp cycles after the clk_ref
capture edge.

DFT
---

Full scan, 8 chains, balanced within 5 %, stitched by placement; no link spans a
macro row; a sky130_fd_sc_hd__dlxtn lockup latch at each change of domain,
clocked from the launching flop's tree ahead of any clock gate on its branch
(scan_en holds every gate open in shift); no
chain ends on a synchroniser's first stage; each chain's first and last flop
are on clk_smp's tree (gated or not), the clock that func times scan_in and
scan_out against, so that no scan port takes a crossing. Clock gates are sdlclkp with
SCE = scan_en. Reset synchronisers are bypassed when scan_mode = 1.

Full scan means that every register of the synthesised netlist is on a chain,
and so is every spare flop that a metal fix wires in as a register. The spare
flops that no fix uses stay off the chains, and the scan report lists them
apart. A spare flop whose scan mux carries function cannot shift, and it is
listed by name as a non-scan exception (see "Spare cells").

Floorplan
---------

The floorplan stage (``flow/floorplan.tcl``) builds the outline from fixed
figures and places the macros, keep-outs and taps by query. The outline was
frozen at RTL freeze and is a locked goal, so a later change moves no edge.
Figures are from release 1.1's build (commit 0d01c89), its floorplan stage
and its ``make util``.

* Die: 3,200.22 x 2,010.08 um, 6,432,698 um2.
* Core: 3,179.98 x 1,988.32 um (6,913 sites x 731 rows of 0.46 x 2.72 um),
  6,322,818 um2, aspect 1.60:1.
* Die margin: 22 sites (10.12 um) west and east and 4 rows (10.88 um) south
  and north, for pin access.
* The core was sized for 47 % starting utilization at 1.6:1. Release 1.1
  starts at 47.84 % (macros 2,000,951 um2, taps 68,984 um2, cells after global
  placement 955,065 um2).

Two macro rows, every macro fixed (FIRM):

=====  ==================  ===========  ================================  ===================================
row    west to east        orientation  y                                 faces
=====  ==================  ===========  ================================  ===================================
north  B0 B1 B2 B3 EPOCH   MX           B0-B3 1,514.60 to 1,912.10 um,    read port 1 faces the centre band,
                                        EPOCH 1,516.26 to 1,932.80 um     EPOCH's write port the north edge
south  A0 A1 A2 A3 STATE   R0           44.90 to 442.40 um                read port 1 faces the centre band
=====  ==================  ===========  ================================  ===================================

* Macro sizes: 479.78 x 397.50 um (256x32) and 683.10 x 416.54 um (512x32),
  2,000,951 um2 together.
* Every macro face carries pins, so no macro is flush with an edge.
* Six equal gaps separate the north row's macros from each other and from the
  west and east core edges: 96.14 um each.
* A_L stands under B_L, so lane L's logic sits between its two copies. STATE
  is centred under EPOCH.
* Macro top edges sit 0.8 um above a multiple of 6.9 um, a phase of the met4
  and met5 pitches at which the macro pins route.
* North channel above EPOCH: at least 60 um (66.40 um), for the AXI nets and
  EPOCH's write bus.
* North channel above B0-B3: at least 30 um (87.10 um), for the history write
  bus.
* South channel below the south row: at least 30 um (34.02 um), for the
  history write bus.
* Halo: a hard blockage 10 um wide around every macro keeps cells off its
  faces, so that its pins can escape. Tap insertion keeps the same 10 um.
* Soft blockages keep global placement out of the north channel (above
  1,912.10 um, full width), the south channel (below 44.90 um, full width),
  every gap between two macros or a macro and a core edge, and 20 um of each
  gap's mouth into the centre band. The buses to the macro faces find their
  tracks there.
* Centre band: the full-width strip that no blockage crosses, y 462.40 to
  1,494.60 um (1,032.20 um tall).
* Taps: sky130_fd_sc_hd__tapvpwrvgnd_1 in a 14 um checkerboard, within the
  kit's 15 um, 68,984 um2.

Spare cells
~~~~~~~~~~~

Spare cells let a functional fix after tape-out be wired in metal only. They
are an addition to the hand-off sheet, which names none. They are placed in
groups on a grid over the centre band before global placement. Figures are
from release 1.1's build (commit 0d01c89) and its ``make util`` unless they
name release 1.2's placement (commit dbf56ec).

=========================  =====  ========  ==================
cell                       count  width     role
=========================  =====  ========  ==================
sky130_fd_sc_hd__sdfxtp_1  1      9.66 um   dff
sky130_fd_sc_hd__mux2_1    1      4.14 um   mux2
sky130_fd_sc_hd__nand2_1   2      1.38 um   nand2_0, nand2_1
sky130_fd_sc_hd__nor2_1    2      1.38 um   nor2_0, nor2_1
sky130_fd_sc_hd__inv_2     2      1.38 um   inv_0, inv_1
sky130_fd_sc_hd__a21oi_1   1      1.84 um   a21oi
sky130_fd_sc_hd__buf_4     1      2.76 um   buf
sky130_fd_sc_hd__conb_1    1      1.38 um   tie
=========================  =====  ========  ==================

* A group has 11 cells of 28.06 um total width (kit LEF) and 76.32 um2.
* conb_1 is the group's tie cell.
* The flop is the scan flop, so a register that a metal fix adds can be
  stitched into a chain by metal and the block stays full scan (see "DFT").
* A fix may use the flop's scan mux as a 2:1 mux ahead of the register. That
  flop cannot then be on a chain, and it is a listed non-scan exception.
* a21oi_1 is the kit's smallest and-or cell. With the group's inverter it
  makes an a21o.

Connections:

* Every spare input except the flop's CLK is tied low to the group's conb_1 LO
  (net spare_gNNN_lo). Every spare output is open.
* Each LO drives 20 inputs: 3 on the flop (D, SCD, SCE), 3 on mux2 (A0, A1,
  S), 4 on the two nand2, 4 on the two nor2, 2 on the two inverters, 3 on
  a21oi (A1, A2, B1) and 1 on buf_4. Their pin capacitance is 51 fF at tt
  (kit Liberty), plus a wire of a few tens of um, against LO's
  max_capacitance of 2.047 pF.
* The flop is a sink of the clk_smp tree. Before the tree its CLK is on the
  clk_smp root net (``smp_clk``, driven by the clk_smp root mux). The tree
  step builds the tree without the spare flops and then connects each one to
  the nearest clk_smp leaf or gate copy, before the leaves are sized
  (``flow/cts.tcl``, "spare flops"). On the first release-1.2 tree, with the
  spare flops as sinks of their own, each took a leaf of its own (796 leaves
  against 674 without them). Ungated leaves alone lay up to 420 um from a
  spare in the lanes, whose registers are behind the lane gates, so a spare
  flop there is on a lane's gated clock.
* The 108 spare flops therefore count in clk_smp's insertion delay and skew
  and in the clock-pin slew limit. Their clock power is about 0.5 mW at
  81.84 MHz, an estimate from the kit's tt Liberty (about 0.04 pJ of internal
  energy per clock cycle at CLK, plus the charge of pin and wire). No power
  run includes them yet.
* Sign-off's constrained check needs check_setup to be clean, and a register
  with a tied clock pin is an unclocked register. A probe on release 1.1's
  placement printed "There is 1 unclocked register/latch pin" for one tied
  spare flop.
* A register that a fix wires in then runs at clk_smp's balanced latency.
  clk_smp clocks the lanes, the engine and the output logic, where nearly all
  of the logic is.
* With D, SCD and SCE tied, no timing path starts or ends at a spare flop.
* The spare flops carry no dont_touch, because the tree builder reconnects
  their clock pins and stops with ODB-0370 on a dont_touch sink.

Names: one prefix, ``spare_``.

* Instances: spare_gNNN_ROLE, with the roles of the table above.
* Tie nets: spare_gNNN_lo.
* NNN = 000 to 107, numbered by grid row from the south and west to east
  within a row (NNN = 18 x row + column).

Band:

* The band is the tallest full-width strip of the core that no blockage
  crosses, hard (macros and their 10 um halos) or soft (channels, gaps and
  the gaps' 20 um mouths). It is found by query from the database.
* On release 1.1's floorplan the band is x 10.12 to 3,190.10 um, y 462.40 to
  1,494.60 um (3,179.98 x 1,032.20 um).

Room and count. The count is set by the distance target from below and by the
utilization reserve from above.

* Ceiling: 48 % starting utilization with the spares counted,
  0.48 x 6,322,818 = 3,034,953 um2. It is compared unrounded: the floorplan
  check (``scripts/check_floorplan.tcl``) compares the unrounded figure with
  48 %. ``make util`` prints two decimals, so a printed 48.00 % can lie on
  either side of the limit.
* Room on release 1.1's placement: macros, taps and cells take
  3,025,000 um2, which leaves 9,953 um2.
* Reserve: 1,341 um2 of the room is held for growth of the placement itself
  between builds. That is how much release 1.2's placement grew over release
  1.1's besides the spares. Its timing-driven global placement keeps its
  repair buffers, and the correlated wire capacitance made it buffer more.
* Count ceiling: (9,953 - 1,341) / 76.32 = 112 groups.
* Count floor: at six rows, 16 columns (96 groups) is the fewest that keeps
  the distance bound (see "Distance") within 150 um, at 147.0 um. 15 columns
  give 152.0 um.
* Count: of all grids of at most 112 groups, 18 columns x 6 rows gives the
  shortest distance bound, 138.8 um. 19 x 6 = 114 groups is over the ceiling.
  That is 108 groups, 1,188 cells and 8,243 um2. The grid keeps the band's
  aspect (3.08:1) with a near-square pitch.
* Planned from release 1.1's figures, the starting utilization with the
  spares was 47.97 %, 1,710 um2 under 48 %.
* Release 1.2's placement starts at 47.99 % after global placement (47.994 %
  from its areas; cells 964,649 um2 with the spares, against 955,065 um2
  without them in release 1.1). That is 369 um2 under 48 %, so the reserve is
  spent.
* Fallback: a build whose starting utilization is over 48 % takes spare area
  first. The grid goes to 17 x 6 (102 groups, 7,785 um2, 458 um2 less, bound
  142.6 um) and then to 16 x 6 (96 groups, 7,327 um2, 916 um2 less, bound
  147.0 um). Both keep the bound within 150 um, and both keep the six rows.
* The count goes no lower than 96 groups, since the distance target would
  fail. A build over 48 % at 96 groups misses the starting-utilization
  target and is listed as a miss.

Grid and group layout:

* Grid points: the centres of 18 x 6 equal cells of the band, pitch 176.7 um
  x 172.0 um.
* A group takes the row nearest its grid point and the row above. The flop and
  mux2 (13.80 um) are in the first row, the other nine cells (14.26 um) in the
  second.
* Each row of a group starts half its width west of the grid point, and each
  cell takes the first free sites eastward from there.
* Every spare keeps one free site on each side. The flow pads conb_1 for the
  kit's npc.2 rule, and the ECO's npc.2 step moves the right cell of a bad
  pair, which a fixed spare cannot be.
* Spares are placed and fixed (FIRM) before global placement and after scan
  replacement.

Distance:

* Every standard cell in the band lies in one of the 18 x 6 cells of the grid,
  so within half that cell's diagonal of its grid point:
  0.5 x sqrt(176.7^2 + 172.0^2) = 123.3 um.
* A spare's centre lies within about 15 um east or west and 4 um north or
  south of its grid point, from the rows of up to 14.26 um of cells with free
  sites between them, and the group's two rows. That is at most about
  15.5 um.
* So every standard cell in the band is at most about 139 um (123.3 + 15.5)
  from a spare of each type, under the bound of 150 um that the spare check
  holds.
* Standard cells for the distance: every placed cell with a signal pin except
  macros, taps, fill, decaps, antenna diodes and the spares themselves.
* Cells outside the band (in the channels and gaps, and the port buffers at
  the edges) have no bound. The check reports their largest distance.
* On release 1.2's placement the spare check gives 108 of 108 groups
  complete, a worst band-cell distance of 132.8 um (buf_4), and 1,470 cells
  outside the band with a largest distance of 593.2 um.

Spares are kept out of the following steps:

* Scan stitching. The stitch skips spare_* instances, and the scan report
  counts the spare flops apart.
* Resizing, buffering and moving. Every spare except the flops, and every tie
  net, is dont_touch. The flops have no timing path.
* Hold repair. No path starts or ends at a spare.
* Clock tree building. No spare drives a clock net: the tree builder uses no
  spare as a tree cell, and every spare output is open. The spare flops are
  sinks of the clk_smp tree, as above.

A fix that uses a spare flop as a register wires it in this way:

1. Cut D, SCD and SCE from spare_gNNN_lo (the fix lifts dont_touch on the tie
   net for that).
2. Connect D to the fix's logic.
3. Connect SCE to the nearest net of the scan_en tree.
4. Splice the flop into a chain between two clk_smp flops of one chain: SCD
   from the first one's Q, and Q to the second one's SCD. The group has no
   lockup latch, so both neighbours must be on clk_smp.
5. If the register needs a reset, gate D through the group's nor2_1 or
   a21oi_1 with the output of the domain's reset synchroniser. sdfxtp_1 has
   no reset pin.
6. CLK stays on its leaf or gate-copy net where that is the clock the fix
   needs. For another gating or another domain, CLK is moved by metal to a net
   of that tree, and the tree is measured again (insertion delay, skew,
   clock-pin slew).
7. Update the chain report and the flush test for the new chain.

``make signoff`` runs the project's own spare check
(``scripts/check_spares.tcl``). It reports the count by type and the largest
distance from any standard cell to the nearest spare of each type. It checks
that every group is complete with the masters of the table, that every spare
input is tied, that no spare output is loaded, that each flop's CLK is in
clk_smp's network behind its root mux, that every spare is FIRM and dont_touch
as stated above, and that no spare is on a scan chain or drives a clock net.

Open on the spare check:

* It does not judge the free site on each side of a spare, or the legality of
  the placement. Legality rests on ``check_placement`` in the flow's stages.
* Its master comparison fails on the broken copy's one spare of the wrong
  master (``spare_g030_nand2_1`` as nand2_2).

Measurement definitions
-----------------------

* Starting utilization: (standard cells after scan insertion + tap cells +
  macros) area / core area, after global placement, before the tree and repair.
  Spare cells count as standard cells. The figure is compared with its limit
  unrounded.
* Standard-cell density: standard-cell area / (core area - macro area - halo
  area).
* Insertion delay: per domain, source port to each register or macro clock
  pin; mean and max. The spare flops count as clk_smp registers. Each pin is timed on the edge it acts on: a pin that acts
  on the falling edge (the lockup latches' GATE_N) counts from the falling
  source edge.
* Skew: per domain, max minus min clock arrival over registers and macro clock
  pins, on the same edges; crossing-pair skew: clk_ref launch against clk_smp
  capture arrival on every timed path between them. Paths to a scan data input
  (SCD) or to a lockup latch are left out: they run only in shift, where every
  register is on scan_clk.
* Hold-buffer share: area of hold buffers and delay cells (``dlygate*``,
  ``dlymetal*``, and buffers that hold repair inserted) over standard-cell area.
  Spare cells count in the standard-cell area. The spare buf_4 is not a hold
  buffer.
* Spare distance: per spare type, the Euclidean distance in um from each
  standard cell's centre to the centre of the nearest spare of that type.
  Standard cells here are the placed cells with a signal pin, less macros,
  taps, fill, decaps, antenna diodes and the spares.

Review table
------------

The findings of the three reviews of the plan, with the fix taken, the test or
run that shows it and its state, are in the design review page (Design review,
First round, Second round and Third round).

Open items
----------

* LANES = 3 is built and tested at RTL and synthesised; it is not placed or
  signed off.
* The spare check does not judge the free sites beside the spares, and its
  master comparison has not been seen to fail (see "Spare cells").

Units and their interfaces
--------------------------

Every unit is one module in ``rtl/``, one module per file. Clocks: ``clk`` is
ungated clk_smp after the root mux; gated clocks are named for their unit.

==================  =========================================================
module              role
==================  =========================================================
duffel_mpr          top: ports, unit instances, lane_run registers
mpr_clkrst          root muxes, lane, active-file and engine clock gates, reset synchronisers
mpr_clock_mux       wrapper of sky130_fd_sc_hd__mux2_4 (clock root select)
mpr_clock_gate      wrapper of sky130_fd_sc_hd__sdlclkp_4 (GATE, SCE, CLK, GCLK)
mpr_reset_sync      two-flop reset synchroniser, bypass when scan_mode = 1
mpr_sync            two-flop synchroniser
mpr_sram_256x32     wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
mpr_sram_512x32     wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
mpr_in              input register, pair former, history write, frame counter
mpr_lane            history copies A and B, tap files, interpolation, gain, sum
mpr_sum             lane sum, shift, round, saturate, dac_* registers
mpr_engine          EPOCH and STATE macros, sequencer, passes, shared tap unit
mpr_host            AXI streams, async FIFOs, parser, registers, status
mpr_async_fifo      16 x 33 Gray-pointer FIFO
mpr_epoch           ep_* capture on clk_ref, strobe pulse on clk_smp
==================  =========================================================

SRAM wrappers (active-high controls, registered inside the macro at the
rising edge; read data valid after the falling edge, captured at the next
rising edge)::

   mpr_sram_256x32 (input clk, input wr_en, input [7:0] wr_addr,
                    input [31:0] wr_data, input rd_en, input [7:0] rd_addr,
                    output [31:0] rd_data)
   mpr_sram_512x32 (same, 9-bit addresses)

Port 0 is used only to write (csb0 = ~wr_en, web0 = 0, wmask0 = 4'hF),
port 1 only to read (csb1 = ~rd_en).

Tap write bus (mpr_engine to every lane; one entry per cycle at most)::

   tap_we, tap_lane[1:0], tap_entry[3:0], tap_data[69:0], tap_commit
   tap_data = {D[69:64], cN[63:54], c0[53:44], c1[43:34], c2[33:24],
               gI[23:12], gQ[11:0]}

Slot j (satellite s = j div LANES, t = j mod LANES) is lane s mod LANES,
entry (s div LANES)*LANES + t.

History write bus (mpr_in to the lanes)::

   hist_we[LANES-1:0], hist_addr[8:0] ({bank, satellite in lane[1:0], m[5:0]}
   at LANES = 2; bit 8 is 0 at LANES = 4), hist_data[31:0]

Frame signals (mpr_in): frame_cycle[3:0], sample_index[5:0], hist_fill[6:0],
locked.

Write timing: the sample of satellite s is sampled at the end of frame cycle
s; the write is presented in cycle s+2 and lands in the macro in cycle s+3.
The lane presents the read address of window cycle j in frame cycle W+j; data
is captured two cycles later. W = 6 is the earliest window for which lane 3's
satellite 15 is written before it is read.

Engine and host::

   mpr_host -> mpr_engine: epoch_we, epoch_addr[8:0], epoch_wdata[31:0],
                           activate (pulse), active_buffer
   mpr_engine -> mpr_host: engine_stall, delay_clamp, amplitude_clamp (pulses),
                           pending_births[7:0]
   mpr_epoch -> mpr_host:  strobe (pulse), strobe_epoch[15:0]
   mpr_engine -> lanes:    lane_live[LANES-1:0]
   mpr_host -> lanes/sum:  lane_enable[LANES-1:0], out_shift[4:0]
   mpr_in -> mpr_host:     input_error (pulse)
