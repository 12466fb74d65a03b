Placement repair run time
=========================

Run: placement of the 52,114-cell netlist (see the stock-mapping record) with
``global_placement -timing_driven``, then ``repair_design``.

The placer's timing-driven repair round stayed at its first iteration for 20
minutes, and so did ``repair_design`` after a plain global placement. A stack
sample of the running process showed it in ``stt::SteinerTreeBuilder`` and
``pdr::primDijkstra`` under ``RepairDesign::repairNet``: a Steiner tree of one
net, rebuilt after each buffer. The largest signal net was scan_en with 14,396
pins (every scan flop and clock gate).

Fix: ``flow/scan_enable_tree.tcl`` gives scan_en two levels of buffers by tile
before repair (133 buf_4 leaves on 150 um tiles, 12 buf_8 trunks on 750 um
tiles, 1 s). ``repair_design`` then finished in 12 minutes on the same
database, with 4,458 buffers in 3,677 nets and 3,544 cells resized. Global
placement is no longer timing-driven; each stage had about 5 ns of slack in the
delay-oriented mapping.
