// Duffel-MPR top: ports, unit instances, and the per-lane run flags that drive the lane
// clock gates. A lane's run flag is taken once per frame before its window and keeps the
// lane clock on until the window's last tap has left the pipeline.
// At LANES = 2 and 4 each lane owns 16 / LANES whole satellites and its own history copies (mpr_lane). At
// LANES = 3 lane t renders tap t of all 16 satellites (mpr_shared_lane), and the three lanes share four history
// banks, each bank the two copies of the satellites s with s mod 4 = bank (block shared_history).
module duffel_mpr #(
  parameter int LANES = 4
) (
  input  logic        clk_smp,
  input  logic        clk_ref,
  input  logic        clk_host,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [7:0]  gen_i,
  input  logic [7:0]  gen_q,
  input  logic [3:0]  gen_sat,
  input  logic        gen_valid,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        ep_strobe,
  input  logic [15:0] ep_num
);

  // Taps per satellite equal the lane count, and each lane renders 16 taps a frame; the hand-off
  // sheet accepts 2 to 4 lanes.
  if (LANES < 2 || LANES > 4) begin : lanes_check
    $fatal(1, "duffel_mpr: LANES = %0d is not supported; use 2, 3 or 4", LANES);
  end

  // lanes with their own history copies; none at LANES = 3
  localparam int OWN_HISTORY_LANES = LANES == 3 ? 0 : LANES;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks and resets
  logic             smp_clk;
  logic             ref_clk;
  logic             host_clk;
  logic [LANES-1:0] lane_clk;
  logic             engine_clk;
  logic             smp_rst_n;
  logic             ref_rst_n;
  logic             host_rst_n;
  logic [LANES-1:0] lane_clock_en;
  logic             engine_clock_en;
  logic             active_clk;
  logic             active_clock_en;

  mpr_clkrst #(
    .LANES (LANES)
  ) clkrst (
    .clk_smp         (clk_smp),
    .clk_ref         (clk_ref),
    .clk_host        (clk_host),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .lane_clock_en   (lane_clock_en),
    .engine_clock_en (engine_clock_en),
    .active_clock_en (active_clock_en),
    .smp_clk         (smp_clk),
    .ref_clk         (ref_clk),
    .host_clk        (host_clk),
    .lane_clk        (lane_clk),
    .engine_clk      (engine_clk),
    .active_clk      (active_clk),
    .smp_rst_n       (smp_rst_n),
    .ref_rst_n       (ref_rst_n),
    .host_rst_n      (host_rst_n)
  );

  // input, frame counter and history write bus; one write enable per lane, at LANES = 3 per shared bank
  logic [(1 << $clog2(LANES))-1:0] hist_we;
  logic [8:0]       hist_addr;
  logic [31:0]      hist_data;
  logic [3:0]       frame_cycle;
  logic [5:0]       sample_index;
  logic [6:0]       hist_fill;
  logic             locked;
  logic             input_error;

  mpr_in #(
    .LANES (LANES)
  ) input_stage (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .gen_i        (gen_i),
    .gen_q        (gen_q),
    .gen_sat      (gen_sat),
    .gen_valid    (gen_valid),
    .hist_we      (hist_we),
    .hist_addr    (hist_addr),
    .hist_data    (hist_data),
    .frame_cycle  (frame_cycle),
    .sample_index (sample_index),
    .hist_fill    (hist_fill),
    .locked       (locked),
    .input_error  (input_error)
  );

  // engine and host signals
  logic             tap_we;
  logic [1:0]       tap_lane;
  logic [3:0]       tap_entry;
  logic [69:0]      tap_data;
  logic             tap_commit;
  logic [LANES-1:0] lane_live;
  logic [LANES-1:0] lane_enable;
  logic [4:0]       out_shift;
  logic             epoch_we;
  logic [8:0]       epoch_addr;
  logic [31:0]      epoch_wdata;
  logic             activate;
  logic             active_buffer;
  logic             engine_stall;
  logic             delay_clamp;
  logic             amplitude_clamp;
  logic [7:0]       pending_births;
  logic             strobe;
  logic [15:0]      strobe_epoch;

  // Lane run flags. lane_run is taken at the end of frame cycle 4 and covers the
  // window's reads (frame cycles 6 to 21); lane_ran is the previous window's flag, which
  // mpr_sum uses in frame cycle 11. The registered gate enable keeps the lane clock on
  // from frame cycle 7 of a running window to frame cycle 10 of the next frame, the
  // span of its capture, interpolation, gain and accumulate edges.
  logic [LANES-1:0] lane_run;
  logic [LANES-1:0] lane_ran;
  logic             window_overlap;

  assign window_overlap = frame_cycle >= 4'd5 && frame_cycle <= 4'd9;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      lane_run <= '0;
      lane_ran <= '0;
      lane_clock_en <= '0;
    end else begin
      if (frame_cycle == 4'd4) begin
        lane_run <= lane_enable & lane_live;
        lane_ran <= lane_run;
      end
      lane_clock_en <= window_overlap ? lane_run | lane_ran : lane_run;
    end
  end

  // Active-file clock (Specification, "Lanes"). From lock on it runs every cycle. Before lock the
  // active files turn only from a commit to the end of frame cycle 0 of the next frame: the copies
  // (frame cycles 4, 7 and 9) are then in, and the files stop where position 0 holds entry 12, the
  // entry that frame cycle 1 after a lock reads there. The lock then finds them in its own phase
  // wherever the frame counter stood, and the running pass's shadow writes stay out of them.
  // active_tail is high from the cycle after tap_commit to frame cycle 0 of the next frame.
  logic active_tail;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      active_tail <= 1'b0;
    end else if (tap_commit) begin
      active_tail <= 1'b1;
    end else if (frame_cycle == 4'd0) begin
      active_tail <= 1'b0;
    end
  end

  assign active_clock_en = locked | active_tail;

  // lanes
  logic [LANES*29-1:0] partial_i;
  logic [LANES*29-1:0] partial_q;

  for (genvar lane = 0; lane < OWN_HISTORY_LANES; lane++) begin : lanes
    mpr_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) lane_unit (
      .clk          (smp_clk),
      .lane_clk     (lane_clk[lane]),
      .active_clk   (active_clk),
      .active_tail  (active_tail),
      .rst_n        (smp_rst_n),
      .frame_cycle  (frame_cycle),
      .sample_index (sample_index),
      .hist_fill    (hist_fill),
      .locked       (locked),
      .hist_we      (hist_we[lane]),
      .hist_addr    (hist_addr),
      .hist_data    (hist_data),
      .tap_we       (tap_we),
      .tap_lane     (tap_lane),
      .tap_entry    (tap_entry),
      .tap_data     (tap_data),
      .tap_commit   (tap_commit),
      .lane_run     (lane_run[lane]),
      .partial_i    (partial_i[29*lane +: 29]),
      .partial_q    (partial_q[29*lane +: 29])
    );
  end

  // LANES = 3: four shared history banks and three lanes. In every window cycle the lanes read three
  // different banks (mpr_shared_lane), so each bank takes the read address of the one lane that asks for it.
  // The bank registers the address, as mpr_lane does, and captures the read data at the macro faces.
  if (LANES == 3) begin : shared_history
    logic [LANES-1:0]       lane_read;
    logic [LANES-1:0][1:0]  lane_bank;
    logic [LANES-1:0][7:0]  lane_addr_a;
    logic [LANES-1:0][7:0]  lane_addr_b;
    logic [3:0][31:0]       capture_a;
    logic [3:0][31:0]       capture_b;

    for (genvar bank = 0; bank < 4; bank++) begin : banks
      logic        read_enable;
      logic [7:0]  read_addr_a;
      logic [7:0]  read_addr_b;
      logic [31:0] data_a;
      logic [31:0] data_b;
      logic [LANES-1:0] asks;

      for (genvar lane = 0; lane < LANES; lane++) begin : ask
        assign asks[lane] = lane_read[lane] && lane_bank[lane] == 2'(bank);
      end

      always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
          read_enable <= 1'b0;
        end else begin
          read_enable <= |asks;
        end
      end

      // at most one lane asks (assertion below), so the OR of the masked addresses is a select
      logic [7:0] asked_a;
      logic [7:0] asked_b;

      always_comb begin
        asked_a = '0;
        asked_b = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          asked_a = asked_a | (asks[lane] ? lane_addr_a[lane] : 8'd0);
          asked_b = asked_b | (asks[lane] ? lane_addr_b[lane] : 8'd0);
        end
      end

      always_ff @(posedge smp_clk) begin
        read_addr_a <= asked_a;
        read_addr_b <= asked_b;
      end

      // lane_run is 0 in reset, so the check needs no reset term
      always_ff @(posedge smp_clk) begin
        assert ((asks & (asks - 1'b1)) == '0)
        else $error("%m: two lanes read one history bank in the same cycle");
      end

      // copies A (word m) and B (word m+2) of the bank's four satellites
      mpr_sram_256x32 copy_a (
        .clk     (smp_clk),
        .wr_en   (hist_we[bank]),
        .wr_addr (hist_addr[7:0]),
        .wr_data (hist_data),
        .rd_en   (read_enable),
        .rd_addr (read_addr_a),
        .rd_data (data_a)
      );

      mpr_sram_256x32 copy_b (
        .clk     (smp_clk),
        .wr_en   (hist_we[bank]),
        .wr_addr (hist_addr[7:0]),
        .wr_data (hist_data),
        .rd_en   (read_enable),
        .rd_addr (read_addr_b),
        .rd_data (data_b)
      );

      // read capture at the macro faces, no logic in front; on ungated clk_smp, since any lane may use it
      always_ff @(posedge smp_clk) begin
        capture_a[bank] <= data_a;
        capture_b[bank] <= data_b;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      mpr_shared_lane #(
        .LANE (lane)
      ) lane_unit (
        .clk          (smp_clk),
        .lane_clk     (lane_clk[lane]),
        .active_clk   (active_clk),
        .active_tail  (active_tail),
        .rst_n        (smp_rst_n),
        .frame_cycle  (frame_cycle),
        .sample_index (sample_index),
        .hist_fill    (hist_fill),
        .locked       (locked),
        .tap_we       (tap_we),
        .tap_lane     (tap_lane),
        .tap_entry    (tap_entry),
        .tap_data     (tap_data),
        .tap_commit   (tap_commit),
        .lane_run     (lane_run[lane]),
        .read         (lane_read[lane]),
        .read_bank    (lane_bank[lane]),
        .read_addr_a  (lane_addr_a[lane]),
        .read_addr_b  (lane_addr_b[lane]),
        .capture_a    (capture_a),
        .capture_b    (capture_b),
        .partial_i    (partial_i[29*lane +: 29]),
        .partial_q    (partial_q[29*lane +: 29])
      );
    end
  end

  // output
  mpr_sum #(
    .LANES (LANES)
  ) sum (
    .clk         (smp_clk),
    .rst_n       (smp_rst_n),
    .frame_cycle (frame_cycle),
    .hist_fill   (hist_fill),
    .partial_i   (partial_i),
    .partial_q   (partial_q),
    .lane_ran    (lane_ran),
    .out_shift   (out_shift),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_valid   (dac_valid)
  );

  // update engine
  mpr_engine #(
    .LANES (LANES)
  ) engine (
    .clk             (smp_clk),
    .engine_clk      (engine_clk),
    .rst_n           (smp_rst_n),
    .frame_cycle     (frame_cycle),
    .epoch_we        (epoch_we),
    .epoch_addr      (epoch_addr),
    .epoch_wdata     (epoch_wdata),
    .activate        (activate),
    .active_buffer   (active_buffer),
    .engine_stall    (engine_stall),
    .delay_clamp     (delay_clamp),
    .amplitude_clamp (amplitude_clamp),
    .pending_births  (pending_births),
    .engine_clock_en (engine_clock_en),
    .tap_we          (tap_we),
    .tap_lane        (tap_lane),
    .tap_entry       (tap_entry),
    .tap_data        (tap_data),
    .tap_commit      (tap_commit),
    .lane_live       (lane_live)
  );

  // host port
  mpr_host #(
    .LANES (LANES)
  ) host (
    .clk_host        (host_clk),
    .rst_host_n      (host_rst_n),
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .strobe          (strobe),
    .strobe_epoch    (strobe_epoch),
    .input_error     (input_error),
    .engine_stall    (engine_stall),
    .delay_clamp     (delay_clamp),
    .amplitude_clamp (amplitude_clamp),
    .pending_births  (pending_births),
    .epoch_we        (epoch_we),
    .epoch_addr      (epoch_addr),
    .epoch_wdata     (epoch_wdata),
    .activate        (activate),
    .active_buffer   (active_buffer),
    .lane_enable     (lane_enable),
    .out_shift       (out_shift)
  );

  // epoch input
  mpr_epoch epoch (
    .clk_ref      (ref_clk),
    .rst_ref_n    (ref_rst_n),
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .ep_strobe    (ep_strobe),
    .ep_num       (ep_num),
    .strobe       (strobe),
    .strobe_epoch (strobe_epoch)
  );

endmodule
