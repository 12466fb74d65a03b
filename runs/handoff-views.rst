Hand-off views and hold reports
===============================

Run: ``make -f flow/handoff.mk -j2 FLOW_DIR=build/h2
HANDOFF_ODB=build/flow/6_final.odb views hold-reports``, then ``check-views``
with the same settings, at commit 3c25584 with the scripts of this record
(``flow/handoff.mk``, ``flow/views.tcl``, ``constraints/duffel_mpr_views.sdc``,
``scripts/check_views.tcl``, ``scripts/hold_reports.tcl``). The database is the
routed ``build/flow/6_final.odb`` made at the layout of commit b6e0530. OpenROAD
26Q2, two threads a session, two sessions at a time.

We write the views with the tools' own commands and check them against flat
timing of the same database, because a timing model that disagrees with the
layout hides hold misses at the chip top. The check found two limits of
``write_timing_model``. It ignores ``set_timing_derate``, which
``flow/views.tcl`` now corrects. It also writes one arc per output, from the
longest path, which stays as a listed miss.

Views
-----

Outputs in ``$(FLOW_DIR)/handoff`` (not committed):

- ``duffel_mpr.gds``: copy of the GDS beside the database (``6_final.gds``).
- ``duffel_mpr.lef``: ``write_abstract_lef -bloat_occupied_layers``, 3200.22 x
  2010.08 um, 158 pins (156 signal pins on met2 and met3, vccd1 and vssd1 on
  met5), one obstruction over the whole die on nwell, pwell, li1 and met1 to
  met5.
- ``duffel_mpr.v``: ``write_verilog`` of the database.
- ``duffel_mpr_CORNER.spef``: extracted by ``extract_parasitics`` with the kit's
  OpenRCX rules (max at ss, nom at tt, min at ff) and the via resistances of
  sign-off. The ss SPEF equals sign-off's ``ss_100C_1v60.spef`` of the same
  database line for line, apart from ``*DATE`` and ``*DIVIDER``.
  ``HANDOFF_SPEF_DIR`` copies a folder of ``CORNER.spef`` files instead.
- ``duffel_mpr_CORNER.lib``: ``write_timing_model`` in one session per corner,
  func mode, without driving cells on the clock ports.
- ``duffel_mpr_MODE_CORNER.sdc``: the ports-only SDC for func and shift. Each
  port delay is the budget plus the register clock arrival at that corner, as
  the block's SDC counts it: the early arrival of the register nearest the mean
  for ``-min`` and its late arrival for ``-max`` (clk_smp 2.9824/3.2984 ns at
  ss, 1.6980/1.8774 ns at tt). The SRAM library-cell derates and the driving
  cells are left out.

Run times with ``-j2``: 8.9 min for all views (func session 3.0 to 3.6 min
with extraction, shift session 1 min), 8 min for the six hold reports, and
5.3 min for the check.

Derates in the Liberty
----------------------

``write_timing_model`` ignores ``set_timing_derate``. The models written with
and without the SDC's derates were byte-identical, and at tt the flat hold
slack of gen_i[0] was 0.476 ns with derates and 0.687 ns without them. The
model's input constraints therefore lacked the 5 % on the clock tree and the
input path, and their hold was 0.11 to 0.14 ns optimistic at tt.
``flow/views.tcl`` now adds that share, measured per input on the flat layout,
to each setup and hold constraint (tt: 0.11 to 0.22 ns setup, 0.11 to 0.13 ns
hold, 327 constraints). The output arcs stay nominal and take the chip top's own derate.

Input drivers
-------------

The model's input constraints include the budget's ``sky130_fd_sc_hd__buf_4``
at each input (0.16 ns into ep_num[0]'s 79 fF port net at tt), so the
ports-only SDC sets no driving cell. A model written with ideal inputs missed
by up to 68 ps at tt (s_axis_tdata[8]), because its scalar constraints then
ignore the slew that a long port net gives its first cell.

View check
----------

``make check-views`` (``scripts/check_views.tcl``)::

   check-views: die 3200.22 x 2010.08 um, LEF 3200.22 x 2010.08 um
   check-views: 158 LEF pins, 158 layout ports; shapes by layer and side: {met2 south} 40 {met3 east} 25 {met3 west} 21 {met2 north} 70 {met5 inside} 151
   check-views: met1 obstruction covers 100.000 % of the die in 1 boxes
   check-views: met4 obstruction covers 100.000 % of the die in 1 boxes
   check-views: LEF: pass
   check-views: rst_n not compared: flat 10.335207 ns, model 13.620529 ns
   check-views: ss_100C_1v60 setup, 151 ports compared, worst model minus flat -0.0462 ns at m_axis_tdata[14] (at most 0.020)
   check-views: tt_025C_1v80 hold, 151 ports compared, worst model minus flat +0.3131 ns at s_axis_tready (at most 0.020)
   check-views: ff_n40C_1v95 hold, 151 ports compared, worst model minus flat +0.1874 ns at s_axis_tready (at most 0.020)
   check-views: FAIL (107 failures, listed in build/h2/logs/check_views_*.log)

Model minus flat port slack (ns), by port group:

.. list-table::
   :header-rows: 1

   * - ports
     - ss setup
     - tt hold
     - ff hold
   * - inputs (gen, ep, s_axis, m_axis_tready, scan_in)
     - +0.004
     - +0.002
     - +0.001
   * - dac_i, dac_q, dac_valid
     - -0.033 to -0.042
     - +0.018 to +0.024
     - +0.016 to +0.017
   * - m_axis_tdata, tvalid, tlast
     - -0.027 to -0.046
     - +0.017 to +0.025
     - +0.013 to +0.020
   * - scan_out
     - -0.031 to -0.041
     - +0.018 to +0.023
     - +0.016
   * - s_axis_tready
     - -0.034
     - +0.313
     - +0.187

- LEF: pass. Size, every pin's shapes, layers and sides, and the met1 to met4
  obstructions equal the database. Each corner's Liberty has the 158 ports.
- Inputs: pass at every corner, within 4.3 ps.
- s_axis_tready: miss. ``write_timing_model`` writes one arc per output and
  clock, from the longest path. The port has two launch registers,
  host/u_smp_running_sync/q (max path, 3.36 ns at tt) and
  host/u_inbound_fifo/write_ready (min path, 2.74 ns). The model's hold at this
  port is therefore 0.31 ns optimistic at tt and 0.19 ns at ff.
- Other outputs: they differ by up to 46 ps at ss (setup, pessimistic) and
  25 ps at tt (hold, optimistic), over the 20 ps limit, and by up to 20 ps at
  ff, which passes. The model and the ports-only SDC are written without a
  clock driver, while flat timing has a buf_4 on each clock port. At tt, flat
  timing's reference register arrives 22 ps later (1.72/1.90 ns against
  1.698/1.877 ns). The model's clock-to-output arc moves by only about 10 ps.
  The rest of the cause was not isolated.
- rst_n: not compared. Its bound is ``set_max_delay 12.2
  -ignore_clock_latency`` with no hold check. A recovery constraint in the
  model holds the clock latency, so the top keeps the bound from the
  ports-only SDC.

Check on broken views
---------------------

``python3 tests/handoff/break_views.py build/h2/handoff build/h2/handoff_broken``
takes ep_strobe out of the LEF and adds 0.1 ns to gen_valid's setup and hold
constraints in each Liberty. Then ``make -f flow/handoff.mk FLOW_DIR=build/h2b
HANDOFF_ODB=build/flow/6_final.odb HANDOFF_OUT=build/h2/handoff
CHECK_VIEWS_DIR=build/h2/handoff_broken check-views`` failed as it should::

   check-views: FAIL port ep_strobe is not in the LEF
   check-views: FAIL gen_valid setup slack at ss_100C_1v60: flat 0.7211 ns, model 0.6255 ns, -0.0957 ns
   check-views: FAIL gen_valid hold slack at tt_025C_1v80: flat 0.4912 ns, model 0.3933 ns, -0.0978 ns
   check-views: FAIL gen_valid hold slack at ff_n40C_1v95: flat 0.3140 ns, model 0.2154 ns, -0.0986 ns
   check-views: FAIL (111 failures, listed in build/h2b/logs/check_views_*.log)

Hold reports
------------

``make hold-reports`` (``scripts/hold_reports.tcl``) runs one session for each
corner and mode on the extracted SPEF, with the SDC's derates and 0.05 ns
uncertainty. Worst hold slack (ns) by group:

.. list-table::
   :header-rows: 1

   * - group
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
   * - register to register (removal included)
     - 0.462
     - 0.207
     - 0.113
     - 0.322
     - 0.121
     - 0.038
   * - inputs
     - 0.581
     - 0.231
     - 0.103
     - 0.443
     - 0.169
     - 0.060
   * - outputs
     - 1.515
     - 0.776
     - 0.469
     - 1.509
     - 0.779
     - 0.481
   * - SRAM inputs (estimate)
     - 0.725
     - 0.352
     - 0.224
     - 0.725
     - 0.352
     - 0.224
   * - SRAM outputs (estimate)
     - 6.322
     - 6.368
     - 6.349
     - 20.186
     - 20.241
     - 20.230
   * - clk_ref to clk_smp
     - 0.697
     - 0.291
     - 0.149
     - not timed
     - not timed
     - not timed
   * - scan chains and lockups
     - 0.492
     - 0.174
     - 0.077
     - 0.492
     - 0.174
     - 0.077
   * - endpoints under 0.1 ns
     - 0
     - 0
     - 8
     - 0
     - 0
     - 21

- Worst paths at ff: func, lanes[2].lane_unit/product_i[3][7] to
  product_i[3][2]/SCD, 0.0769 ns. Shift,
  host/u_outbound_fifo/write_gray[0] to u_write_gray_sync/first_stage[0]/D,
  0.0377 ns, a pointer crossing that shift times on scan_clk. These equal
  sign-off run 2's hold figures for the same database (0.076887 and 0.037728
  ns).
- The SRAM groups rest on the typical-only SRAM view with a 10 % derate at
  every corner, so their figures are estimates. The worst SRAM input is
  engine/state_read_address[0] to engine/state_memory/macro/addr1[0], with
  0.224 ns at ff.
- The worst clk_ref to clk_smp path in func runs from scan_lockup_1_1 to an
  SCD pin (0.149 ns at ff), because the SCD hold check stays timed with
  scan_en = 0. The worst functional crossing is
  epoch/epoch_ref[1] to epoch/strobe_epoch[1], with 0.175 ns at ff.
- Endpoints under 0.1 ns at ff. In func there are 8, all scan data pins
  (scan group: 14,396 scan flops and 7 lockup latches). In shift there are 21:
  the same 8 scan data pins, 8 inputs (s_axis_tdata[5] 0.060 ns, with the
  tester driving every port on scan_clk) and 5 host pointer synchroniser
  inputs.

Open
----

- ``make check-views`` fails on the views: s_axis_tready by 0.31 ns and
  the other outputs by up to 26 ps, for the causes above. Possible fixes are a
  separate hold view with the outputs' shortest arcs, or a clock port slew in
  the views session in place of the ideal clock. Neither was tried.
- The Liberty is func only, so scan_clk has no arcs and the chip top cannot
  time shift through the block with it. The shift SDC gives the budgets only.
- The model's scalar input constraints hold the budget's buf_4 and 10 fF, so a
  top driver other than buf_4 is not modelled.
- The LEF obstructs met5 over the whole die apart from the supply pins, so the
  top cannot run its own met5 straps across the block.
- Not run on ``7_eco.odb``. Rerun the targets with ``HANDOFF_ODB`` pointing at
  it.

Closure layout, ECO database
----------------------------

``make -j2 hold-reports check-views`` on the ECO database of the closure layout
(``7_eco``, copied as ``build/final7/7_eco_judged.odb`` so that make reads it
as a plain file), with sign-off run 4's SPEF (``HANDOFF_SPEF_DIR``), scripts of
commit e30ac28:

- Hold reports: 0 endpoints below zero in every corner and mode. Worst: func
  ss +0.377, tt +0.148, ff +0.054 ns; shift ss +0.280, tt +0.111, ff +0.036 ns.
  Endpoints under 0.1 ns at ff: 48 in func, 89 in shift.
- View check: LEF passes (size, 158 pins with sides and layers, met1 to met4
  obstructed); each Liberty has the 158 ports. Port comparison with flat
  timing, 151 ports a corner: 68 misses at ss (setup, model up to 44 ps
  pessimistic at ``m_axis_tdata[14]``), 41 at tt (hold, up to 23 ps optimistic
  on outputs; ``s_axis_tready`` 0.28 ns), 1 at ff (``s_axis_tready`` 0.17 ns).
  Inputs within the 20 ps bound. ``make check-views`` fails: a listed miss.
