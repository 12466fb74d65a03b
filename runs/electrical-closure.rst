Electrical, antenna and port-buffer classes
===========================================

Sign-off run 2's failing items of these classes, their causes and the fixes in
the flow scripts. Figures after the fixes come from the closure layout
(``runs/closure-layout.rst``).

Before: sign-off run 2 (its lines)
----------------------------------

- ``timing/electrical/slew/func/ss_100C_1v60 (fail): 1310 pins over; worst
  lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 3.004 ns (at most 0.75)``
- ``timing/electrical/capacitance/func/ss_100C_1v60 (fail): 4 pins over; worst
  lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 61.88 fF (at most 27.56)``
- ``timing/electrical/port_buffers (fail): 1 ports meet logic with no buffer or
  pad between: scan_clk``
- ``layout/antenna/nets (fail): 1 nets break an antenna rule:
  engine/state_memory/net10977 on met4 at engine/state_memory/macro/addr1[7]
  (ratio 17327.33, at most 9389.96)``

Estimated against extracted parasitics
--------------------------------------

OpenROAD sessions on run 2's databases, slow corner; extracted figures from
sign-off run 2's SPEF (``report_net``)::

   net / pin                                   placement   global route   extracted
   tap_data[53], wire capacitance              0.504 pF    0.574 pF       0.55 pF
   tap_data[53], loads                         73          73             73
   history[0].copy_a dout1[4], capacitance     --          88 fF          61.9 fF

- The flow's wire RC (the platform's per-layer values, met1 for signals) agrees
  with the extraction within 5 % on the broadcast and overstates the SRAM
  output; the estimate is not why the pins were left.
- The timer saw them: after the global-route repair, 958 pins were over a limit
  on the flow's own estimate (``report_check_types -violators``), 199 of them
  the broadcast's shadow registers, and the SRAM outputs over capacitance.
- repair_design left them. On the run-2 global route it found 60 slew
  violations and buffered none of the broadcast nets; on the run-2 placement
  with per-lane buffers it repaired 620 slew violations and left exactly the
  three nets whose buf_4 drivers come from synthesis (engine/tap_unit
  ``_9063_``, ``_9064_``, ``_9065_``, 1.0 to 1.46 ns). It neither resized those
  drivers nor buffered an SRAM output. The cause inside the resizer was not
  found.

Fixes (flow scripts)
--------------------

- ``flow/sram_buffers.tcl``, sourced by placement after global placement:
  - a buf_4 beside each SRAM output pin (320) and a buf_2 beside each SRAM
    input pin that a tie cell does not drive (502); the short pin nets are
    kept from repair, so timing repair cannot remove a buffer;
  - each ``tap_data`` bit: one buf_4 at the centre of each unit's loads, a
    buf_8 for the unit buffers west of the driver and one for those east of
    it, and the driver itself at buf_8 (133 buffers on the closure layout).
- ``flow/port_buffers.tcl``: a clkbuf_4 on scan_clk, which buffer_ports skips
  under case analysis; the tree stage keeps it beside the pin, ahead of the
  three root muxes.
- repair_design with 20 % slew and capacitance margin after placement, after
  the tree and after global route.
- Antenna: met4 side area over about 400 um of wire breaks even the
  diode-protected ratio (11,600 at most against 0.06 um2 of gate), so diodes
  could not mend the SRAM address net; the buffer beside each SRAM input
  leaves a short wire at the pin.

Trial on run 2's placement (``3_1_place_gp.odb``, the fixes applied, then
repair_design with the margin): pins over a limit at the placement estimate
fell from 15 (per-lane buffers only) to 9 (side buffers) to 0 (driver at buf_8).

After: the closure layout
-------------------------

Sign-off run 3 on the routed database before the ECO (``6_final``, commit
323129d)::

   timing/electrical/slew/func/ss_100C_1v60 (fail): 255 pins over; worst sram_in_buffer_336/A 1.074 ns (at most 0.75), place12342/A 1.074 ns (at most 0.75)
   timing/electrical/pending/capacitance/* (fail): nothing fails under the pending row duffel_mpr:electrical:capacitance/*: remove the row
   timing/electrical/pending/port_buffers (fail): nothing fails under the pending row duffel_mpr:electrical:port_buffers: remove the row
   layout/antenna/pending/nets (fail): nothing fails under the pending row duffel_mpr:antenna:nets: remove the row

- Capacitance: no pin over (SRAM outputs buffered).
- Port buffers: every port meets a buffer (scan_clk's clkbuf_4).
- Antenna: 0 nets after detailed route (40, 3, 0 nets over three rounds);
  no ECO needed for it.
- Slew: 1,310 pins at up to 3.0 ns became 255 pins at up to 1.074 ns, only at
  ss; at tt and ff none. The broadcast is within its limit. The rest lie on
  nets into the buffers beside SRAM inputs (the buffer sits outside the 10 um
  halo, the net from the logic is long) and on nets that antenna diodes joined
  after the global-route repair (310 diode pins at 0.835 ns on the flow's own
  estimate).
- Not closed before detailed route, as the flow's own global-route report
  shows (329 pins over on its estimate). Next change: repair_design once more
  after the global-route antenna repair, and the SRAM input buffer's driver
  sized from its wire.
- The ECO round on run 3's parasitics repaired the 23 nets (8 buffers, 6 cells
  resized); run 4 judges the result (``runs/signoff-run-4.rst``).

Second pass: after run 4
------------------------

Run 4 (ECO database, commit e30ac28) failed electrical on 85 slew pins at ss
(worst 5.985 ns) and 3 capacitance pins, all behind ``wire14847`` and
``wire14848``: buffers that the ECO's repair_design inserted while the nets it
made had no parasitics (EST-0027) and so sized for no wire.

Changes, each judged before a detailed route:

- ``flow/global_route.tcl`` (commit 67fe308): repair_design (20 % slew and
  capacitance margin) and an incremental global route after the first antenna
  repair, then repair_antennas again (two iterations). On the global-route
  estimate of the closure layout's tree database, pins over a limit after the
  stage fell from 329 to 1 (an SRAM ``din0[19]`` at 0.975 ns).
- ``flow/eco.tcl``, first round on sign-off's extraction of ``6_final``:
  repair_design with the 20 % margin (commit 6bc96e2).
- Second round on the nets that the first created: they are judged on the
  global-route estimate and repaired on the placement estimate, since the
  repair on the estimate of an incremental global route stopped with RSZ-0074
  (commit 6bc96e2).
- Third round: the driver of each net with a pin over the slew bound less a
  margin on the global-route estimate takes the next stronger cell of its
  family, up to three times (commits c55c02b, 89e465f); the bound is 0.525 ns
  (30 % margin) since commit 2d3a12e.

Trials (databases of the previous machine; not rebuilt here)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial A: the closure layout's ``6_final`` with the ECO of commit 6bc96e2
(rounds 1 and 2), routed (one attempt, 0 violations, antenna 18, 2, 0 nets),
then a sign-off run of that ``7_eco`` stopped after about 30 minutes (run 5A).

- ECO, first round: 253 slew pins on sign-off's SPEF; 190 cells resized, 55
  buffers; 15,365 nets rerouted.
- Global-route estimate after the first round: 198 pins over. Second round:
  52 found, 48 resized, 33 buffers; 10 pins at up to 0.81 ns after it.
- Run 5A, checks that ended: parasitics pass; slack 45 of 45 items pass;
  corners pass; macros pass.
- Run 5A, electrical at ss: 11 slew pins, at up to 1.065 ns (the loads of
  ``wire14867``: ``ANTENNA_526`` to ``ANTENNA_531``, ``sram_in_buffer_337``,
  ``sram_in_buffer_173``, ``place12327``); the global-route estimate of that
  net read 0.81 ns. Ratio of extraction to estimate: 1.31.
- The ECO's own hold figure after the round, on the global-route estimate,
  read -0.78 ns; an extraction of the same database read +0.05 ns. That figure
  is an estimate artifact and is not a hold result.

Trial C: the closure layout's tree database through the global-route stage of
commit 67fe308, detailed route (0 violations; antenna 35, 2, 0 nets), fill,
sign-off's parasitics, then the ECO of commit 89e465f (rounds 1 to 3, 20 %
margin in the third):

- Global route: no overflow, 23.44 % of met1 to met4; 1 pin over a limit on
  the estimate.
- ECO first round: 190 slew pins on sign-off's SPEF; 129 resized, 47 buffers;
  12,372 nets rerouted. 178 pins over on the global-route estimate after it.
- Second round: 43 found, 42 resized, 28 buffers; 9 pins after.
- Third round: ``wire14878`` buf_6 to buf_8 to buf_12, ``_28237_`` o21ai_0 to
  o21ai_1; 0 pins over 0.6 ns on the estimate after it.
- Its detailed route died with the machine; no sign-off figure exists.

Reading:

- A 20 % margin on the global-route estimate does not cover a 1.31 ratio: a
  net at 0.6 ns on the estimate reaches 0.79 ns in extraction. The third
  round's bound is 0.75 / 1.31 = 0.57 ns at most; 0.525 ns (30 %) is used.
- Clock-pin slew, a risk for sign-off's ``clocks`` check: in trial C the gate
  copy ``clkrst/engine_gate/gate_leaf24`` (sdlclkp_4, the strongest of its
  family, 8 loads, 30 fF of wire) gave 0.240 ns at ss on the estimate, about
  146 ps at tt against sign-off's 150 ps. The ECO can only size a clock cell up;
  this one has no larger size.

Release build
~~~~~~~~~~~~~

- Sign-off run 5 (first ``7_eco`` of the release build): 8 slew pins at up to
  0.881 ns at ss, on one net whose driver (clkbuf_16 ``wire15031``) had no
  stronger size; the wire's RC, not the driver (``runs/release-build.rst``).
- Fix: buffers halfway to the far load groups of such a net (commit
  b23f8f8). Sign-off run 6: electrical passes, 0 pins over in every mode and
  corner; worst slew 0.141 ns at an SRAM ``addr1`` pin at ss (held to the
  SDC's 0.75 ns as a listed macro pin).
