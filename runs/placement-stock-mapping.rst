Placement with the stock adder map
==================================

Run: ORFS synthesis with ``ABC_AREA = 0`` and the platform's adder map, then
the project's floorplan and placement (plain global placement, scan_en tree,
repair), RTL of commit 0f58f06.

Synthesis gave 52,114 cells and 2.69 mm2 with macros, against 108,852 cells
and 2.81 mm2 with the delay-oriented script (``ABC_AREA = 1``, ``-noabc``, no
adder map). Starting utilization after global placement was 46.95 %.

Placed timing in mode ``func`` at ss_100C_1v60, ideal clocks, estimated wires::

   max_delay/setup group clk_smp
   lanes[3].lane_unit/product_qi[23]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.39   21.25   -9.86 (VIOLATED)
   tns max -2930.674
   wns max -9.856

The worst path is the lane's 12 x 12 gain product: the adder map builds it as a
ripple chain of fa_1 cells, about 1.1 ns each at the slow corner, 21.2 ns in
all.

Fix: synthesis went back to the delay-oriented mapping, which maps the adders
through ABC. The cell count then exceeds the plan of 38,000 instances but stays
within the specification's ceiling of 76,000 cells times 1.5 for the
synthesised netlist.
