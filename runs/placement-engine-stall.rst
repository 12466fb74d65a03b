Placement with the delay-oriented mapping
=========================================

Run: ORFS synthesis with ``ABC_AREA = 1``, ``-noabc`` and no adder map, then
floorplan and placement in ``build/flow``, RTL of commit 13d2bdf.

Placed timing in mode ``func`` at ss_100C_1v60, ideal clocks, estimated wires::

   max_delay/setup group clk_smp
   host/u_inbound_fifo/read_empty$_DFF_PN1_/D (sky130_fd_sc_hd__sdfstp_1)   11.51   12.65   -1.14 (VIOLATED)
   tns max -1.141
   wns max -1.141

Mode ``shift``: no setup or hold miss (worst hold 0.06 ns at ff).

The only failing endpoint ends a 35-cell path from ``host/active_buffer``
through the host's activation decision, the engine's combinational
``engine_stall = activate | stall_hold`` and back into the parser's FIFO read.
The ``activate`` term is redundant because the activation cycle is a strobe
cycle, which the host already holds.

Fix (RTL, commit "engine_stall is the registered stall flag alone"):
``engine_stall`` is the registered flag. All twelve bench runs pass after it.
