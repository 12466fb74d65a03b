Interface
=========

This page says what is seen at Duffel-MPR's ports and registers, and what
happens where two requests meet on one address or resource. Formats, register
fields and timing figures are those of the specification; this page adds the
ordering rules that a verification engineer needs.

Generator input
---------------

* One satellite per clk_smp cycle, in order 0 to 15. The first cycle after
  reset with gen_valid = 1 and gen_sat = 0 is frame cycle 0 of frame 0.
* A missing valid or a wrong index after lock stores a zero sample for the
  expected satellite and sets STATUS.input_error. The data of that cycle is
  ignored.
* Input samples before lock are ignored.

DAC output
----------

* dac_valid is high for one cycle per frame, 30 cycles after the frame's cycle
  0, from the first frame after lock. dac_i and dac_q hold between valids.
* Satellite s at zero excess delay reaches the output 46 - s cycles after the
  edge that samples it.
* The output is zero until the first tap set has been activated and committed.

Epoch input
-----------

* ep_strobe is sampled on clk_ref. One pulse is generated for each low-to-high
  change seen on clk_ref, however long ep_strobe stays high.
* The block decides in the clk_smp cycle two cycles after the capture edge:
  activation if the inactive buffer is valid and holds epoch ep_num, else a
  missing set.
* The first new taps reach the output 401 - p cycles after the capture edge
  when the engine is idle (386 to 401), p being the frame cycle of the
  decision cycle. With a pass running the figure is at most 657 cycles: 657
  when the decision falls in the cycle in which an update pass starts
  (p = 0), 656 in the cycle after it (p = 1). Cycles count to the edge that
  samples dac_valid (Verification plan, "Figures"). This includes a new path
  that takes the slot of a path of the old set with fade_length 0.
* The frame phase against clk_ref is set by the generator's lock and is free.
  The project's vectors capture every strobe at frame cycle 0 (p = 2), where
  the bench measures 399 and 655 cycles (run zero_fade).
* Every tap keeps its last committed value until the next commit, also across
  frame lock: a set activated before the generator starts renders from lock
  on with the taps of its last commit.

Host streams
------------

* s_axis_tready is 0 while either the clk_host or the clk_smp domain is in
  reset, and while the inbound FIFO is full.
* m_axis_tvalid is 0 in reset. Packets on m_axis are whole: an answer or a
  status packet is written into the outbound FIFO only if all its words fit,
  otherwise it is dropped and counted.
* The parser takes one packet at a time. A read request is answered before the
  next packet is taken.

Ordering where requests meet
----------------------------

=====================================================  =========================================================
requests                                               outcome
=====================================================  =========================================================
strobe and a tap-set payload word in one cycle         the word waits; payload writes are held in the strobe
                                                       cycle and while the engine stalls them (from activation
                                                       to the end of the n = 0 update pass)
strobe and the last word of a tap set in one cycle     the word is held, so the strobe finds the set
                                                       incomplete and reports a missing set
tap-set header and a strobe in one cycle               the header is checked against last_epoch as registered,
                                                       so the strobe of the same cycle is not yet seen
status event and a W1C write of the same STATUS bit    the bit stays set (setting wins)
register read and a counter increment in one cycle     each answer word carries the register's value in the
                                                       cycle the word is written to the outbound FIFO
status packet and a read answer ready together         the status packet goes first; a status packet that
                                                       comes during an answer waits for the answer to end
EPOCH: host write and engine read of one buffer        cannot meet; the stall keeps the host off every buffer
                                                       that a pass reads
history: mpr_in write and lane read of one word        cannot meet; the lane window reads each satellite after
                                                       its write, and the written satellite's lane reads another
STATE: binding write-back and the next collection      cannot meet on one word; the engine holds each
                                                       satellite's record fields until its write-back ends
CONTROL.lane_enable change                             sampled at the end of frame cycle 4 for the window
                                                       that starts at frame cycle 6; the frame in flight
                                                       keeps its setting
CONTROL.out_shift change                               read in frame cycle 12 of frame k + 1 for the output
                                                       of frame k, two cycles before that output leaves;
                                                       each output uses one value
two activations before a binding pass starts           the binding uses the last activated buffer; the
                                                       earlier activation has no pass of its own
activation in any cycle of a binding pass's 5 frames   not supported: a slot that died at that binding
                                                       (state 3) would meet a second binding, which the
                                                       binding rules do not cover. Such an activation
                                                       needs ep_num to name the epoch of the set that
                                                       the binding replaced
=====================================================  =========================================================

Register access
---------------

* Register writes carry 1 to 4 words and are applied only when tlast comes
  with the last word. Writes to ID, COUNTERS and EPOCH are accepted and
  ignored. CONTROL bits outside its fields read 0.
* A register read names a first address and a count of 1 to 4; first address
  plus count minus 1 must be at most 4, else the request is malformed.
* Counters saturate at 255. A dropped status packet counts in COUNTERS[23:16]
  and sets STATUS.status_dropped like a dropped answer. Its own snapshot,
  taken at the decision, does not show it.

Reset
-----

* rst_n resets every domain. Reset of one domain alone is not supported: the
  FIFO pointers of both sides must clear together.
* After reset, CONTROL returns to 0x0000_10C0 + 2^LANES - 1 (0x0000_10C3,
  0x0000_10C7 and 0x0000_10CF at LANES = 2, 3 and 4), STATUS and the
  counters to 0, both buffers invalid, the engine clears every slot, and the
  output is zero until the next activation. lane_enable is CONTROL[LANES-1:0],
  and bits LANES to 3 read 0.
* s_axis_tready rises at the 4th or 5th clk_host rising edge after rst_n
  rises, at the specification's clock rates, so the first transfer is
  accepted at the 5th or 6th edge.
