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
