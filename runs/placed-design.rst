Placed design
=============

Run: ``make synth floorplan place util early check-floorplan image`` in
``build/flow`` on the RTL and flow of commit eec05dc (RTL unchanged since
a210f09, placement script unchanged since 49f6015). ORFS synthesis with the
delay-oriented mapping, floorplan sized at 47 %, scan replacement, wirelength
pass, scan_en tree, timing-driven pass, stitch, repair, detailed placement.

Synthesis: 108,506 cells (logic, buffers and ties; 10 macros), 2.81 mm2 with
macros.

Outline: die 3,200.22 x 2,010.08 um (6.43 mm2, 1.59:1), core 3,179.98 x
1,988.32 um.

Utilization (``scripts/utilization.tcl``)::

   after global placement starting utilization  47.86 %  standard-cell density  24.77 %
   after global placement core 6322818  macros 2000951  halos 183903  taps 68984  cells 955897 um2
   after repair           starting utilization  48.03 %  standard-cell density  25.04 %
   after repair           core 6322818  macros 2000951  halos 183903  taps 68984  cells 966960 um2

Starting utilization is read after the timing-driven pass, so it includes that
pass's buffers and sizes; a wirelength-only placement of the same netlist read
46.95 %.

Scan (``flow/scan_stitch.tcl``)::

   scan_stitch: 8 chains, lengths 1772 1772 1772 1772 1827 1827 1827 1827, balance 3.10 %
   scan_stitch: 7 lockup latches, 0 links across a macro row

Timing per mode, ideal clocks, placement-estimated wires, worst per path group
(setup at ss_100C_1v60, hold at ff_n40C_1v95)::

   === mode func: worst setup per group, slow corner
   max_delay/setup group asynchronous
   host/u_outbound_fifo/write_gray[0]$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)   12.11    6.02    6.10 (MET)
   max_delay/setup group path delay
   host/u_inbound_fifo/read_data[15]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)   11.47    3.21    8.26 (MET)
   max_delay/setup group clk_host
   host/u_inbound_fifo/memory[1][21]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)   14.86   12.81    2.04 (MET)
   max_delay/setup group clk_ref
   epoch/epoch_ref[5]$_DFFE_PN0P_/SCD (sky130_fd_sc_hd__sdfrtp_1)   95.16   92.96    2.20 (MET)
   max_delay/setup group clk_smp
   lanes[0].lane_unit/product_ii[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.36   10.21    1.15 (MET)
   === mode func: worst hold per group, fast corner
   min_delay/hold group asynchronous
   host/u_smp_running_sync/first_stage$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    0.27    0.39    0.12 (MET)
   min_delay/hold group clk_host
   host/u_inbound_fifo/u_read_gray_sync/q[0]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    0.00    0.17    0.17 (MET)
   min_delay/hold group clk_ref
   clkrst/ref_reset/second_stage$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    0.00    0.17    0.17 (MET)
   min_delay/hold group clk_smp
   input_stage/sample_data[5]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    0.00    0.06    0.06 (MET)
   tns max 0.000
   wns max 0.000
   === mode shift: worst setup per group, slow corner
   max_delay/setup group path delay
   host/u_outbound_fifo/write_gray[0]$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)   12.45    6.83    5.62 (MET)
   max_delay/setup group scan_clk
   lanes[3].lane_unit/capture_b[0][20]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   38.49   22.66   15.83 (MET)
   === mode shift: worst hold per group, fast corner
   min_delay/hold group scan_clk
   input_stage/sample_data[5]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    0.00    0.06    0.06 (MET)
   tns max 0.000
   wns max 0.000

Worst clk_smp setup path (func, ss): a lane's gain product, one 12 x 12
multiplier stage::

   Startpoint: lanes[0].lane_unit/active_gain[1][95]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_smp)
   Endpoint: lanes[0].lane_unit/product_ii[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_smp)
   Path Group: clk_smp
   Path Type: max
   Corner: slow
   
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock clk_smp (rise edge)
      0.000    0.000   clock network delay (ideal)
      0.000    0.000 ^ lanes[0].lane_unit/active_gain[1][95]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      1.099    1.099 ^ lanes[0].lane_unit/active_gain[1][95]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.651    1.750 ^ lanes[0].lane_unit/place11959/X (sky130_fd_sc_hd__buf_4)
      0.585    2.335 ^ lanes[0].lane_unit/place11958/X (sky130_fd_sc_hd__buf_2)
      0.570    2.905 ^ lanes[0].lane_unit/place11957/X (sky130_fd_sc_hd__buf_4)
      0.399    3.304 v lanes[0].lane_unit/_29357_/Y (sky130_fd_sc_hd__nand2_1)
      0.316    3.619 ^ lanes[0].lane_unit/_29359_/Y (sky130_fd_sc_hd__nand2_1)
      0.207    3.826 v lanes[0].lane_unit/_29448_/Y (sky130_fd_sc_hd__nand2_1)
      0.128    3.954 ^ lanes[0].lane_unit/_29449_/Y (sky130_fd_sc_hd__nand2_1)
      0.152    4.107 v lanes[0].lane_unit/_29450_/Y (sky130_fd_sc_hd__nand2_1)
      0.181    4.288 ^ lanes[0].lane_unit/_29461_/Y (sky130_fd_sc_hd__nand2_1)
      0.256    4.544 v lanes[0].lane_unit/_29473_/Y (sky130_fd_sc_hd__nand3_1)
      0.194    4.737 ^ lanes[0].lane_unit/_29474_/Y (sky130_fd_sc_hd__nand2_1)
      0.230    4.968 v lanes[0].lane_unit/_29475_/Y (sky130_fd_sc_hd__nand2_1)
      0.200    5.167 ^ lanes[0].lane_unit/_29579_/Y (sky130_fd_sc_hd__nand3_1)
      0.243    5.411 v lanes[0].lane_unit/_29580_/Y (sky130_fd_sc_hd__nand2_1)
      0.249    5.659 ^ lanes[0].lane_unit/_29583_/Y (sky130_fd_sc_hd__nand2_1)
      0.658    6.317 ^ lanes[0].lane_unit/_29584_/Y (sky130_fd_sc_hd__a21boi_1)
      0.363    6.680 v lanes[0].lane_unit/_29593_/Y (sky130_fd_sc_hd__nand2_1)
      0.700    7.380 ^ lanes[0].lane_unit/_30004_/Y (sky130_fd_sc_hd__a21boi_0)
      0.542    7.922 v lanes[0].lane_unit/_30005_/Y (sky130_fd_sc_hd__nand2_1)
      0.243    8.165 ^ lanes[0].lane_unit/_30006_/Y (sky130_fd_sc_hd__nand2_1)
      0.369    8.534 ^ lanes[0].lane_unit/place5223/X (sky130_fd_sc_hd__buf_2)
      0.186    8.720 v lanes[0].lane_unit/_31136_/Y (sky130_fd_sc_hd__nor2_1)
      0.125    8.844 ^ lanes[0].lane_unit/_31137_/Y (sky130_fd_sc_hd__nand2_1)
      0.153    8.998 v lanes[0].lane_unit/_31140_/Y (sky130_fd_sc_hd__nand2_1)
      0.327    9.325 ^ lanes[0].lane_unit/_31151_/Y (sky130_fd_sc_hd__a21oi_1)
      0.224    9.548 v lanes[0].lane_unit/_31180_/Y (sky130_fd_sc_hd__nand3_1)
      0.200    9.749 ^ lanes[0].lane_unit/_31181_/Y (sky130_fd_sc_hd__nand2_1)
      0.268   10.017 ^ lanes[0].lane_unit/place4828/X (sky130_fd_sc_hd__buf_2)
      0.191   10.208 v lanes[0].lane_unit/_31182_/Y (sky130_fd_sc_hd__inv_1)
      0.001   10.209 v lanes[0].lane_unit/product_ii[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
              10.209   data arrival time
   
     12.219   12.219   clock clk_smp (rise edge)
      0.000   12.219   clock network delay (ideal)
     -0.350   11.869   clock uncertainty
      0.000   11.869   clock reconvergence pessimism
              11.869 ^ lanes[0].lane_unit/product_ii[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     -0.508   11.360   library setup time
              11.360   data required time
   -----------------------------------------------------------
              11.360   data required time
             -10.209   data arrival time
   -----------------------------------------------------------
               1.151   slack (MET)

Epoch crossing, clk_ref to clk_smp (review finding R6): the relation is one
clk_smp period::

   Startpoint: epoch/epoch_ref[7]$_DFFE_PN0P_
   Endpoint: epoch/strobe_epoch[7]$_DFFE_PN0P_
      0.000    0.000   clock clk_ref (rise edge)
     12.219   12.219   clock clk_smp (rise edge)
              11.184   data required time
              11.184   data required time

Early sign-off (``make early``, both modes)::

   SIGNOFF PARTIAL duffel_mpr (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Not run on this database: clock trees, routing, extraction, and every sign-off
check that needs them.
