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

Ports
-----

==============  =====  ======  =========  ==========================================
port            dir    width   clock      function
==============  =====  ======  =========  ==========================================
clk_smp         in     1       --         sample clock, 81.84 MHz (12.218875 ns)
clk_ref         in     1       --         epoch clock, 10.23 MHz, clk_smp / 8, edge-aligned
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

* clk_smp and clk_ref come from one PLL. clk_ref rises on every eighth clk_smp
  rising edge. The SDC gives clk_smp 12.218875 ns and clk_ref 97.751 ns,
  exactly 8:1, so the epoch crossing is timed with a 12.218875 ns relation.
* clk_host is asynchronous to both. It crosses only through the two host FIFOs.
* Modes: ``func`` (scan_mode = 0, scan_en = 0) and ``shift`` (scan_mode = 1,
  scan_en = 1). In shift every flop runs on scan_clk through its domain's root
  mux. Capture runs on the functional clocks with scan_en = 0 and is timed by
  ``func``.
* Capture protocol (integration requirement): with scan_mode = 1 the chip's
  clock controller holds clk_smp, clk_ref and clk_host low around every scan_en
  edge and supplies the capture pulses, so each root mux switches only while
  both of its inputs are low.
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
  frame cycle 0). Both files are on ungated clk_smp and have no reset: every
  update pass writes all 16 entries of every lane, and lane_live (reset to 0)
  keeps a lane from contributing until the first commit has loaded them.
* Lane clock: the lane datapath (read capture, interpolation, gain,
  accumulator) is behind the lane's clock gate. Its enable ``lane_run`` is
  taken once per frame at window start: CONTROL.lane_enable[L] and the engine's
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
     path_id, bound_record = r); with no free slot it sets its pending flag.

* Update pass (UPDATE_FRAMES = 17 frames): visits slots 0 .. 16*LANES-1, four
  cycles each, reading the slot's four words and, where bound, its record's
  four words, then writes all four slot words and the slot's shadow tap entry.
  Per slot, by state at the visit:

  - free: if the satellite has a pending birth, the lowest pending record r is
    bound now (pending flag cleared): state 1, fade_count 0, fade_length,
    path_id, bound_record = r, and the accumulators load start + n * rate
    (delay and amplitude clamped, phase wrapped). Otherwise the tap is zero.
  - live: n = 0: accumulators load the record's starts. n > 0: each
    accumulator adds its rate (delay and amplitude clamped, phase wrapped),
    and fade_count = min(fade_count + 1, fade_length).
  - dying-entry (3): reads the record's phase_rate in the inactive buffer;
    word 2 becomes {amp_acc[31:16], phase_rate}; state 2; fade_length = 0
    frees the slot at once (state 0, zero tap). Accumulators do not move.
  - dying (2): fade_count - 1; 0 frees the slot (state 0, zero tap);
    otherwise phase_acc adds phase_rate << 10 and the delay holds.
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

Epoch latency: strobe detected in frame F_s, binding from F_s + 1 (if idle),
n = 0 update from F_s + 6, commit in F_s + 23, output 30 cycles later: at most
24 frames plus OUT_DELAY plus capture, about 420 cycles; if a pass of 17
frames is running at the strobe, about 690 cycles. Limit 1,400.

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
  word. A short set (tlast early), a long set (no tlast on the last word; the
  rest up to tlast is dropped) or a rejected header leaves the buffer invalid
  (a rejected header does not touch it) and counts one malformed packet.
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
* s_axis_tready falls when the inbound FIFO is full. An answer or status
  packet that does not fit whole in the outbound FIFO is dropped and counted.
* FIFOs: 16 words x 33 bits (data, last) each way, Gray pointers, two-flop
  synchronisers.

Registers
---------

=====  ===========  ======  ================================================  ===========
addr   name         access  fields                                            reset
=====  ===========  ======  ================================================  ===========
0      ID           R       0x4D50_5200 + LANES                                --
1      CONTROL      RW      [3:0] lane_enable, [8:4] out_shift,               0x0000_10CF
                            [12] status_enable                                (LANES=4)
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

The CONTROL reset value gives lane_enable = all lanes, out_shift = 12,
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
macro row; a sky130_fd_sc_hd__dlxtn lockup latch at each change of domain; no
chain ends on a synchroniser's first stage. Clock gates are sdlclkp with
SCE = scan_en. Reset synchronisers are bypassed when scan_mode = 1.

Measurement definitions
-----------------------

* Starting utilization: (standard cells after scan insertion + tap cells +
  macros) area / core area, after global placement, before the tree and repair.
* Standard-cell density: standard-cell area / (core area - macro area - halo
  area).
* Insertion delay: per domain, source port to each register or macro clock
  pin; mean and max. Each pin is timed on the edge it acts on: a pin that acts
  on the falling edge (the lockup latches' GATE_N) counts from the falling
  source edge.
* Skew: per domain, max minus min clock arrival over registers and macro clock
  pins, on the same edges; crossing-pair skew: clk_ref launch against clk_smp
  capture arrival on every timed path between them. Paths to a scan data input
  (SCD) or to a lockup latch are left out: they run only in shift, where every
  register is on scan_clk.
* Hold-buffer share: area of hold buffers and delay cells (``dlygate*``,
  ``dlymetal*``, and buffers that hold repair inserted) over standard-cell area.

Review table
------------

The findings of both reviews of the plan, with the fix taken, the test or run
that shows it and its state, are in the design review page (Design review,
First round and Second round).

Open items
----------

* LANES = 3 is built and tested at RTL and synthesised; it is not placed or
  signed off.

Units and their interfaces
--------------------------

Every unit is one module in ``rtl/``, one module per file. Clocks: ``clk`` is
ungated clk_smp after the root mux; gated clocks are named for their unit.

==================  =========================================================
module              role
==================  =========================================================
duffel_mpr          top: ports, unit instances, lane_run registers
mpr_clkrst          root muxes, lane and engine clock gates, reset synchronisers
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
