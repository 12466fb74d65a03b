Verification runs that changed the RTL
======================================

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
