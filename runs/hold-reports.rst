Hold reports of the release layout
==================================

- Run: ``make hold-reports HANDOFF_ODB=build/flow/7_eco.odb``, one of the own
  checks of the recording ``make signoff`` of the release build (flow scripts
  of commit a798d22), on the ECO database that sign-off run 6 passed.
- Parasitics: each corner's SPEF extracted from that database with the kit's
  rules by the views stage (not sign-off's SPEF).
- SDC: ``constraints/duffel_mpr.sdc`` alone, as the chip top reads it; the
  func-mode crossing bound of ``constraints/func_scan_crossings.sdc`` is not
  read here, so the lockup path into the clk_ref reset synchroniser is timed
  (positive).
- SRAM-pin slacks are estimates: typical-only SRAM model, 10 % derate.
- The lines below are the report's own summary lines, copied from its log
  without change.

::

   worst func ss_100C_1v60 register to register: 0.4849  host/u_outbound_fifo/u_read_gray_sync/first_stage[0]$_DFF_PN0_/Q -> host/u_outbound_fifo/u_read_gray_sync/q[0]$_DFF_PN0_/D
   worst func ss_100C_1v60 inputs: 0.3786  scan_in[4] -> lanes[2].lane_unit/active_coef[566]$_DFF_P_/SCD
   worst func ss_100C_1v60 outputs: 1.4382  host/u_outbound_fifo/read_data[5]$_DFFE_PN0P_/Q -> m_axis_tdata[5]
   worst func ss_100C_1v60 SRAM inputs: 0.8595  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst func ss_100C_1v60 SRAM outputs: 6.1853  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst func ss_100C_1v60 clk_ref to clk_smp: 1.2268  scan_lockup_6_2/Q -> lanes[3].lane_unit/product_i[1][17]$_DFF_P_/SCD
   worst func ss_100C_1v60 scan chains and lockups: 0.3786  scan_in[4] -> lanes[2].lane_unit/active_coef[566]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst func ss_100C_1v60 from lockups: 0.7012  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints func ss_100C_1v60: 0 under 0.1 ns, 0 below zero, worst 0.3786 ns
   worst shift ss_100C_1v60 register to register: 0.4686  host/smp_running$_DFF_PN0_/Q -> host/u_smp_running_sync/first_stage$_DFF_PN0_/D
   worst shift ss_100C_1v60 inputs: 0.3636  scan_in[4] -> lanes[2].lane_unit/active_coef[566]$_DFF_P_/SCD
   worst shift ss_100C_1v60 outputs: 1.5790  lanes[2].lane_unit/active_coef[567]$_DFF_P_/Q -> scan_out[3]
   worst shift ss_100C_1v60 SRAM inputs: 0.8595  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst shift ss_100C_1v60 SRAM outputs: 20.0636  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst shift ss_100C_1v60 clk_ref to clk_smp: none in this mode
   worst shift ss_100C_1v60 scan chains and lockups: 0.3636  scan_in[4] -> lanes[2].lane_unit/active_coef[566]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst shift ss_100C_1v60 from lockups: 20.4811  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints shift ss_100C_1v60: 0 under 0.1 ns, 0 below zero, worst 0.3636 ns
   worst func tt_025C_1v80 register to register: 0.1819  host/u_outbound_fifo/u_read_gray_sync/first_stage[0]$_DFF_PN0_/Q -> host/u_outbound_fifo/u_read_gray_sync/q[0]$_DFF_PN0_/D
   worst func tt_025C_1v80 inputs: 0.1923  scan_in[3] -> lanes[1].lane_unit/active_delay[83]$_DFF_P_/SCD
   worst func tt_025C_1v80 outputs: 0.7118  host/u_outbound_fifo/read_data[5]$_DFFE_PN0P_/Q -> m_axis_tdata[5]
   worst func tt_025C_1v80 SRAM inputs: 0.4308  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst func tt_025C_1v80 SRAM outputs: 6.2768  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst func tt_025C_1v80 clk_ref to clk_smp: 0.5742  epoch/epoch_ref[1]$_DFFE_PN0P_/Q -> epoch/strobe_epoch[1]$_DFFE_PN0P_/D
   worst func tt_025C_1v80 scan chains and lockups: 0.1499  lanes[2].lane_unit/shadow[12][69]$_DFFE_PP_/Q -> lanes[2].lane_unit/active_delay[83]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst func tt_025C_1v80 from lockups: 0.4267  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints func tt_025C_1v80: 0 under 0.1 ns, 0 below zero, worst 0.1499 ns
   worst shift tt_025C_1v80 register to register: 0.1650  host/smp_running$_DFF_PN0_/Q -> host/u_smp_running_sync/first_stage$_DFF_PN0_/D
   worst shift tt_025C_1v80 inputs: 0.1779  s_axis_tdata[13] -> host/u_inbound_fifo/memory[5][13]$_DFFE_PP_/D
   worst shift tt_025C_1v80 outputs: 0.8108  lanes[2].lane_unit/active_coef[567]$_DFF_P_/Q -> scan_out[3]
   worst shift tt_025C_1v80 SRAM inputs: 0.4308  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst shift tt_025C_1v80 SRAM outputs: 20.1604  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst shift tt_025C_1v80 clk_ref to clk_smp: none in this mode
   worst shift tt_025C_1v80 scan chains and lockups: 0.1499  lanes[2].lane_unit/shadow[12][69]$_DFFE_PP_/Q -> lanes[2].lane_unit/active_delay[83]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst shift tt_025C_1v80 from lockups: 20.2119  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints shift tt_025C_1v80: 0 under 0.1 ns, 0 below zero, worst 0.1499 ns
   worst func ff_n40C_1v95 register to register: 0.0836  host/u_outbound_fifo/u_read_gray_sync/first_stage[0]$_DFF_PN0_/Q -> host/u_outbound_fifo/u_read_gray_sync/q[0]$_DFF_PN0_/D
   worst func ff_n40C_1v95 inputs: 0.0941  scan_in[4] -> lanes[2].lane_unit/active_coef[566]$_DFF_P_/SCD
   worst func ff_n40C_1v95 outputs: 0.4346  host/u_outbound_fifo/read_data[5]$_DFFE_PN0P_/Q -> m_axis_tdata[5]
   worst func ff_n40C_1v95 SRAM inputs: 0.2812  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst func ff_n40C_1v95 SRAM outputs: 6.2876  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst func ff_n40C_1v95 clk_ref to clk_smp: 0.3096  epoch/epoch_ref[15]$_DFFE_PN0P_/Q -> epoch/strobe_epoch[15]$_DFFE_PN0P_/D
   worst func ff_n40C_1v95 scan chains and lockups: 0.0617  lanes[2].lane_unit/interp_q[6]$_DFF_P_/Q -> lanes[2].lane_unit/interp_q[0]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst func ff_n40C_1v95 from lockups: 0.3133  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints func ff_n40C_1v95: 46 under 0.1 ns, 0 below zero, worst 0.0617 ns
   worst shift ff_n40C_1v95 register to register: 0.0804  host/smp_running$_DFF_PN0_/Q -> host/u_smp_running_sync/first_stage$_DFF_PN0_/D
   worst shift ff_n40C_1v95 inputs: 0.0761  s_axis_tdata[13] -> host/u_inbound_fifo/memory[5][13]$_DFFE_PP_/D
   worst shift ff_n40C_1v95 outputs: 0.4952  sum/dac_valid$_DFF_PN0_/Q -> dac_valid
   worst shift ff_n40C_1v95 SRAM inputs: 0.2812  lanes[0].lane_unit/read_addr_b[0]$_DFF_P_/Q -> lanes[0].lane_unit/history[0].copy_a/macro/addr1[0] (estimate: typical-only SRAM model with 10 % derate)
   worst shift ff_n40C_1v95 SRAM outputs: 20.1761  lanes[1].lane_unit/history[0].copy_a/macro/dout1[14] -> lanes[1].lane_unit/capture_a[0][14]$_DFF_P_/D (estimate: typical-only SRAM model with 10 % derate)
   worst shift ff_n40C_1v95 clk_ref to clk_smp: none in this mode
   worst shift ff_n40C_1v95 scan chains and lockups: 0.0617  lanes[2].lane_unit/interp_q[6]$_DFF_P_/Q -> lanes[2].lane_unit/interp_q[0]$_DFF_P_/SCD (scan data pins of 14396 scan flops, 7 lockup latches)
   worst shift ff_n40C_1v95 from lockups: 20.1031  scan_lockup_6_1/Q -> clkrst/ref_reset/first_stage$_DFF_PN0_/SCD (lockup latch to the next chain segment)
   endpoints shift ff_n40C_1v95: 66 under 0.1 ns, 0 below zero, worst 0.0617 ns

Calibrated-tree build (sign-off run 7's database)
-------------------------------------------------

``make hold-reports HANDOFF_ODB=build/flow/7_eco.odb`` on the ECO database of
the build with ``flow/cts.tcl`` of commit e5f8c8c, run once more after sign-off
run 7. Endpoints under 0.1 ns and the worst path of each group at ff
(ns)::

   endpoints func  ss 0, tt 0, ff 11 under 0.1 ns; none below zero; worst 0.0684 at ff
   endpoints shift ss 0, tt 0, ff 12 under 0.1 ns; none below zero; worst 0.0598 at ff
   func  ff register to register   0.0923  host/u_outbound_fifo/u_read_gray_sync/first_stage[0] -> q[0]
   func  ff inputs                 0.0684  scan_in[3] -> lanes[1].lane_unit/active_delay[83]/SCD
   func  ff outputs                0.4395  host/u_outbound_fifo/read_data[5] -> m_axis_tdata[5]
   func  ff SRAM inputs (estimate) 0.2749  lanes[2].lane_unit/read_addr_b[0] -> history[0].copy_a/macro/addr1[0]
   func  ff clk_ref to clk_smp     0.2211  epoch/epoch_ref[1] -> epoch/strobe_epoch[1]
   func  ff from lockups           0.2997  scan_lockup_6_2/Q -> lanes[3].lane_unit/product_i[1][17]/SCD
   shift ff inputs                 0.0598  scan_in[3] -> lanes[1].lane_unit/active_delay[83]/SCD
   shift ff register to register   0.0923  host/u_outbound_fifo/u_read_gray_sync/first_stage[0] -> q[0]

- The worst hold endpoint at ff in both modes is now a scan input port, not a
  register pair; release 1.0 had 46 (func) and 66 (shift) endpoints under
  0.1 ns at ff.
