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
layout hides hold misses at the chip top. The check found three limits of
``write_timing_model``, which ``flow/views.tcl`` now corrects. It ignores
``set_timing_derate``. It writes one arc per output, from the longest path. It
adds the load already set on an output port to every clock-to-output arc.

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
  func mode, without driving cells on the clock ports and without the outputs'
  10 fF load. Its clock-to-output arcs are the longest paths. The chip top reads
  it with ``read_liberty -max``.
- ``duffel_mpr_CORNER_min.lib``: the same model with the shortest paths'
  clock-to-output arcs. The chip top reads it with ``read_liberty -min``.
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

``make check-views`` (``scripts/check_views.tcl``) compares each port's slack in
a one-instance wrapper (the corner's two Libertys and the ports-only func SDC)
with flat timing of the database, 20 ps at most. The runs of this record
compared setup at ss and hold at tt and ff, in func. The check now compares
setup and hold at every corner, in func and in shift.

Before the fix (views and check of commit e30ac28, ECO database, sign-off run
4's SPEF; section Closure layout, ECO database)::

   check-views: ss_100C_1v60 setup, 151 ports compared, worst model minus flat -0.0444 ns at m_axis_tdata[14] (at most 0.020)
   check-views: Liberty at ss_100C_1v60: 68 failures
   check-views: tt_025C_1v80 hold, 151 ports compared, worst model minus flat +0.2845 ns at s_axis_tready (at most 0.020)
   check-views: Liberty at tt_025C_1v80: 41 failures
   check-views: ff_n40C_1v95 hold, 151 ports compared, worst model minus flat +0.1746 ns at s_axis_tready (at most 0.020)
   check-views: Liberty at ff_n40C_1v95: 1 failures

Cause of the output misses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Terms of ``m_axis_tdata[14]`` at ss, setup (ns), from OpenROAD runs on the same
database, SPEF and SDC, scripts not committed, in
``/var/cache/duffel-build/views_dev/explore``:

.. list-table::
   :header-rows: 1

   * - term
     - flat timing
     - model in the wrapper
   * - clock driver (buf_4 at the port, mux2 of clkrst/host_root)
     - in the launch and in the reference, 0.0420 each
     - in neither
   * - clock network, clk-to-q, data path
     - 5.7888 without the driver
     - arc 5.5554 at 12.4 fF, x 1.05 = 5.8332
   * - output load
     - 10 fF
     - 10 fF, and 10 fF again inside the arc (0.0424, x 1.05 = 0.0445)
   * - reference register arrival (late), host/u_outbound_fifo/read_data[15]
     - 3.7777
     - 3.7357 (ports-only SDC)
   * - output delay
     - 8.0 from the reference pin
     - 4.2643 = 8.0 - 3.7357
   * - derate
     - 1.05 on cells and nets
     - 1.05 on the arc
   * - clock uncertainty
     - 0.5
     - 0.5
   * - CRPR
     - 0
     - 0
   * - slack
     - 5.4469
     - 5.4025 (-0.0444)

- The clock driver cancels. Flat timing delays the launch register and the
  reference register by the same 42.0 ps at ss. The model's arcs
  and the ports-only SDC's arrivals both leave it out.
- The miss is the output load. ``write_timing_model`` tabulates each
  clock-to-output arc over a load that it adds on top of the load already on
  the port. The SDC's ``set_load 0.010`` was therefore inside every arc, and the
  wrapper added it again. Written without it, m_axis_tdata[14]'s arcs are
  42.4 ps shorter at ss, 25.9 ps at tt and 18.8 ps at ff.
- The load must be off the ports before the views session times anything.
  With ``set_load 0`` after the first timing, the tt Liberty came out
  unchanged (a ``flow/views.tcl`` run at tt in
  ``/var/cache/duffel-build/views_dev/try``).
- The arcs are indexed by the output's total net capacitance only, not by the
  clock's input slew. A buf_4 on the wrapper's clock ports would add its 42.0 ps
  to the launch and not to the reference, which the ports-only SDC holds as a
  number. The wrapper therefore has no driving cell on its clock ports.
- s_axis_tready has two launch registers. ``write_timing_model`` wrote only
  the longest path (host/u_smp_running_sync/q). The shortest path
  (host/u_inbound_fifo/write_ready) is 0.552 ns shorter at ss, 0.276 ns at tt
  and 0.168 ns at ff.

Fix
~~~

- ``flow/views.tcl`` sets the outputs' load to 0 right after writing the
  ports-only SDC, before the first timing. The ports-only SDC keeps
  ``set_load 0.010``.
- ``flow/views.tcl`` writes ``duffel_mpr_CORNER_min.lib``. Each of its
  clock-to-output tables is the longest path's table less the difference
  between the longest and the shortest path at that table's load. Its input
  constraints equal the main Liberty's. Differences on this database: 0.0 to
  3.4 ps on every output but s_axis_tready.
- ``scripts/check_views.tcl`` reads the Liberty with ``-max`` and the min
  Liberty with ``-min``, and checks the ports of both.
- The Liberty keeps no clock driver delay. The 20 ps bound and the compared
  ports are unchanged.

After the fix
~~~~~~~~~~~~~

Run: ``make -f flow/handoff.mk -j2 FLOW_DIR=/var/cache/duffel-build/views_dev
HANDOFF_ODB=/var/cache/duffel-build/final7/7_eco_judged.odb
HANDOFF_SPEF_DIR=build/signoff_run4/parasitics views check-views``, scripts of
this record on commit 67fe308. Views 5.8 min, check 4.0 min. A second
``views`` run after edits to comments only wrote the same Libertys and SDCs, so
``check-views`` kept this result::

   check-views: LEF: pass
   check-views: rst_n not compared: flat 10.447171 ns, model 14.124510 ns
   check-views: ss_100C_1v60 setup, 151 ports compared, worst model minus flat +0.0042 ns at gen_q[3] (at most 0.020)
   check-views: Liberty at ss_100C_1v60: pass
   check-views: tt_025C_1v80 hold, 151 ports compared, worst model minus flat +0.0022 ns at gen_q[0] (at most 0.020)
   check-views: Liberty at tt_025C_1v80: pass
   check-views: ff_n40C_1v95 hold, 151 ports compared, worst model minus flat +0.0013 ns at gen_i[1] (at most 0.020)
   check-views: Liberty at ff_n40C_1v95: pass

Model minus flat port slack (ns), by port group, same run:

.. list-table::
   :header-rows: 1

   * - ports
     - ss setup
     - tt hold
     - ff hold
   * - inputs (gen, ep, s_axis, m_axis_tready, scan_in)
     - 0.000 to +0.004
     - 0.000 to +0.002
     - 0.000 to +0.001
   * - dac_i, dac_q, dac_valid
     - 0.000 to +0.0004
     - -0.0002 to -0.0001
     - -0.0002 to 0.000
   * - m_axis_tdata, tvalid, tlast
     - +0.0001 to +0.0004
     - -0.0003 to -0.0001
     - -0.0003 to -0.0001
   * - scan_out
     - +0.0002 to +0.0005
     - -0.0003 to -0.0001
     - -0.0002 to -0.0001
   * - s_axis_tready
     - +0.0003
     - -0.0003
     - -0.0001

- LEF: pass, equal to the views of the section Closure layout, ECO database.
  Each of the six Libertys has the 158 ports.
- The ports-only SDCs equal the earlier ones apart from their header.
- rst_n: not compared. Its bound is ``set_max_delay 12.2
  -ignore_clock_latency`` with no hold check. A recovery constraint in the
  model holds the clock latency, so the top keeps the bound from the
  ports-only SDC.

Check on broken views
---------------------

``python3 tests/handoff/break_views.py /var/cache/duffel-build/views_dev/handoff
/var/cache/duffel-build/views_dev/handoff_broken`` takes ep_strobe out of the
LEF, adds 0.1 ns to gen_valid's setup and hold constraints and 0.03 ns to
m_axis_tvalid's clock-to-output delays, in both func Libertys of each corner
(the script now also breaks scan_in[0] and scan_out[0] in the shift Libertys,
and needs them). Then
``make -f flow/handoff.mk FLOW_DIR=/var/cache/duffel-build/views_dev/broken
HANDOFF_ODB=/var/cache/duffel-build/final7/7_eco_judged.odb
HANDOFF_SPEF_DIR=build/signoff_run4/parasitics
HANDOFF_OUT=/var/cache/duffel-build/views_dev/handoff
CHECK_VIEWS_DIR=/var/cache/duffel-build/views_dev/handoff_broken check-views``
failed as it should::

   check-views: FAIL port ep_strobe is not in the LEF
   check-views: FAIL gen_valid setup slack at ss_100C_1v60: flat 0.7563 ns, model 0.6605 ns, -0.0958 ns
   check-views: FAIL m_axis_tvalid setup slack at ss_100C_1v60: flat 5.4527 ns, model 5.4216 ns, -0.0311 ns
   check-views: FAIL gen_valid hold slack at tt_025C_1v80: flat 0.4534 ns, model 0.3555 ns, -0.0978 ns
   check-views: FAIL m_axis_tvalid hold slack at tt_025C_1v80: flat 0.8659 ns, model 0.8943 ns, +0.0283 ns
   check-views: FAIL gen_valid hold slack at ff_n40C_1v95: flat 0.2819 ns, model 0.1833 ns, -0.0987 ns
   check-views: FAIL m_axis_tvalid hold slack at ff_n40C_1v95: flat 0.5245 ns, model 0.5528 ns, +0.0283 ns
   check-views: FAIL (7 failures, listed in /var/cache/duffel-build/views_dev/broken/logs/check_views_*.log)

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

- The chip top must read ``duffel_mpr_CORNER_min.lib`` with
  ``read_liberty -min``. Read alone, the main Liberty gives s_axis_tready's
  hold from the longest path, 0.276 ns optimistic at tt.
- The views of this record have a func Liberty only, so scan_clk has no arcs
  there. ``make views`` now also writes a shift Liberty pair per corner
  (Integration notes, "Timing views").
- The model's scalar input constraints hold the budget's buf_4 and 10 fF, so a
  top driver other than buf_4 is not modelled.
- The LEF obstructs met5 over the whole die apart from the supply pins, so the
  top cannot run its own met5 straps across the block.
- Hold reports not rerun with the scripts of the section View check. Those
  scripts change no input of the hold reports.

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
  Inputs within the 20 ps bound. ``make check-views`` failed. With the fix of
  the section View check it passes on the same database and SPEF.

Release build
-------------

``make views check-views HANDOFF_ODB=build/flow/7_eco.odb``, an own check of
the recording ``make signoff`` of the release build (``runs/release-build.rst``),
on the ECO database that sign-off run 6 passed:

- LEF: pass. Each corner's Liberty has 158 ports (max and min).
- ss_100C_1v60 setup: 151 ports compared, worst model minus flat +4.3 ps at
  ``gen_q[7]``; rst_n not compared (flat 9.835 ns, model 13.579 ns).
- tt_025C_1v80 hold: 151 ports, worst +2.2 ps at ``gen_i[0]``.
- ff_n40C_1v95 hold: 151 ports, worst +1.4 ps at ``gen_i[6]``.
- Every corner within the 20 ps bound: pass.
