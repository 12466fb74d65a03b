// One tap lane: history copies A and B of its satellites, the shadow and active tap files,
// and the pipeline that renders 16 taps per frame. Tap j of frame k's window reads four
// history samples in frame cycle W+j, interpolates them, applies its complex gain and adds
// the product to the partial sum. The active file rotates once per cycle, so each pipeline
// step reads its tap at a fixed position. mpr_lane serves LANES = 2 and 4; mpr_shared_lane
// (its own file) is the lane of LANES = 3.
module mpr_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               lane_clk,
  input  logic               active_clk,
  input  logic               active_tail,
  input  logic               rst_n,
  input  logic [3:0]         frame_cycle,
  input  logic [5:0]         sample_index,
  input  logic [6:0]         hist_fill,
  input  logic               locked,
  input  logic               hist_we,
  input  logic [8:0]         hist_addr,
  input  logic [31:0]        hist_data,
  input  logic               tap_we,
  input  logic [1:0]         tap_lane,
  input  logic [3:0]         tap_entry,
  input  logic [69:0]        tap_data,
  input  logic               tap_commit,
  input  logic               lane_run,
  output logic signed [28:0] partial_i,
  output logic signed [28:0] partial_q
);

  localparam int BANKS = 16 / LANES / 4;

  // Each pipeline step reads the rotating file at the position that holds its tap.
  // Position 0 holds entry (frame_cycle - 5) mod 16, the tap whose address is formed now.
  localparam int COEF_POSITION = 13;
  localparam int GAIN_POSITION = 11;

  // frame cycles at which a commit copies each field group into the active file;
  // each lies between the last use of the old window and the first use of the new one
  localparam logic [3:0] DELAY_COPY_CYCLE = 4'd4;
  localparam logic [3:0] COEF_COPY_CYCLE = 4'd7;
  localparam logic [3:0] GAIN_COPY_CYCLE = 4'd9;

  // frame cycle whose edge adds the window's first tap
  localparam logic [3:0] FIRST_TAP_CYCLE = 4'd11;

  // Shadow file. It has no reset, so that it maps to enable flops. Every update pass writes
  // all 16 entries before its commit, and lane_live keeps the lane stopped until the first
  // commit, so a copy of an unwritten entry is never rendered.
  logic [69:0] shadow [16];

  always_ff @(posedge clk) begin
    if (tap_we && tap_lane == LANE[1:0]) begin
      shadow[tap_entry] <= tap_data;
    end
  end

  // Commit request. Before lock the active file stops in the phase of frame cycle 1 after a lock
  // once a commit's copies are in (active_clk, duffel_mpr), so a lock needs no copy then. A lock
  // while it still turns (active_tail) finds it in the old phase and asks for the copies again
  // in the new one; the shadow file then still holds the committed set, since no update pass
  // writes a tap within five frames of a commit.
  logic locked_seen;
  logic commit_pending;
  logic copy_delay;
  logic copy_coef;
  logic copy_gain;

  // The copy strobes are registered a cycle ahead because each one fans out to hundreds of flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_seen <= 1'b0;
      commit_pending <= 1'b0;
      copy_delay <= 1'b0;
      copy_coef <= 1'b0;
      copy_gain <= 1'b0;
    end else begin
      locked_seen <= locked;
      if (tap_commit || (locked && !locked_seen && active_tail)) begin
        commit_pending <= 1'b1;
      end else if (copy_gain) begin
        commit_pending <= 1'b0;
      end
      copy_delay <= commit_pending && frame_cycle == DELAY_COPY_CYCLE - 4'd1;
      copy_coef <= commit_pending && frame_cycle == COEF_COPY_CYCLE - 4'd1;
      copy_gain <= commit_pending && frame_cycle == GAIN_COPY_CYCLE - 4'd1;
    end
  end

  // The copies at frame cycles 4, 7 and 9 assume that the commit comes in frame cycle 0.
  always_ff @(posedge clk) begin
    if (tap_commit) begin
      assert (frame_cycle == 4'd0)
      else $error("%m: tap_commit outside frame cycle 0");
    end
  end

  // A copy needs an active_clk edge, and active_clk runs only when locked or active_tail.
  always_ff @(posedge clk) begin
    if (copy_delay || copy_coef || copy_gain) begin
      assert (locked || active_tail)
      else $error("%m: active file copy while active_clk is stopped");
    end
  end

  // Active file: three rotating field groups on active_clk, which runs every cycle from lock on
  // (duffel_mpr). Like the shadow file it has no reset, because lane_live holds the lane stopped
  // until the first commit has loaded every entry.
  // The files are packed arrays, so that synthesis keeps one flop per RTL bit under the RTL's
  // name: as unpacked arrays Yosys took them as memories and folded each into fewer, wider
  // registers, and sign-off's rtl check of the RTL-freeze netlist matched those names to other bits.
  logic [15:0][5:0]  active_delay;
  logic [15:0][39:0] active_coef;
  logic [15:0][23:0] active_gain;

  always_ff @(posedge active_clk) begin
    for (int position = 0; position < 16; position++) begin
      if (copy_delay) begin
        active_delay[position] <= shadow[position][69:64];
      end else begin
        active_delay[position] <= active_delay[(position + 1) % 16];
      end
      if (copy_coef) begin
        active_coef[position] <= shadow[(position + 3) % 16][63:24];
      end else begin
        active_coef[position] <= active_coef[(position + 1) % 16];
      end
      if (copy_gain) begin
        active_gain[position] <= shadow[(position + 5) % 16][23:0];
      end else begin
        active_gain[position] <= active_gain[(position + 1) % 16];
      end
    end
  end

  // window frame and fill, taken in the cycle before the first address and held for 16 cycles
  logic [5:0] window_index;
  logic [6:0] window_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_index <= 6'd0;
      window_fill <= 7'd0;
    end else if (frame_cycle == 4'd4) begin
      window_index <= sample_index;
      window_fill <= hist_fill;
    end
  end

  // read address of the tap at position 0
  logic [3:0]        address_entry;
  logic [2:0]        address_satellite;
  logic [5:0]        delay;
  logic [5:0]        word_a;
  logic [5:0]        word_b;
  logic signed [8:0] age_margin;
  logic [3:0]        address_mask;

  assign address_entry = frame_cycle - 4'd5;
  assign address_satellite = 3'(address_entry / LANES);
  assign delay = active_delay[0];
  assign word_a = window_index - delay - 6'd3;
  assign word_b = window_index - delay - 6'd1;

  // sample i of the tap (x[k-3-D+i]) is 3+D-i frames old; older than fill-1 reads as zero
  assign age_margin = $signed({3'd0, delay}) + 9'sd3 - $signed({2'd0, window_fill});

  for (genvar sample = 0; sample < 4; sample++) begin : age_check
    assign address_mask[sample] = age_margin >= sample;
  end

  logic [7:0]       read_addr_a;
  logic [7:0]       read_addr_b;
  logic [BANKS-1:0] read_enable;
  logic [3:0]       read_mask;
  logic             read_bank;
  logic [3:0]       held_mask;
  logic             held_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= lane_run && (BANKS == 1 || address_satellite[2] == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr_a <= {address_satellite[1:0], word_a};
    read_addr_b <= {address_satellite[1:0], word_b};
    read_mask <= address_mask;
    read_bank <= BANKS > 1 && address_satellite[2];
    held_mask <= read_mask;
    held_bank <= read_bank;
  end

  // history copies: A reads word m, B reads word m+2
  logic [31:0] data_a [BANKS];
  logic [31:0] data_b [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : history
    logic write_enable;

    assign write_enable = hist_we && (BANKS == 1 || hist_addr[8] == 1'(bank));

    mpr_sram_256x32 copy_a (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (hist_addr[7:0]),
      .wr_data (hist_data),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_addr_a),
      .rd_data (data_a[bank])
    );

    mpr_sram_256x32 copy_b (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (hist_addr[7:0]),
      .wr_data (hist_data),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_addr_b),
      .rd_data (data_b[bank])
    );
  end

  // read capture at the macro faces, no logic in front
  logic [31:0] capture_a [BANKS];
  logic [31:0] capture_b [BANKS];
  logic [3:0]  capture_mask;
  logic        capture_bank;

  always_ff @(posedge lane_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      capture_a[bank] <= data_a[bank];
      capture_b[bank] <= data_b[bank];
    end
    capture_mask <= held_mask;
    capture_bank <= held_bank;
  end

  // coefficient products
  logic [31:0]        word_pair_a;
  logic [31:0]        word_pair_b;
  logic [63:0]        samples;
  logic [39:0]        coef;
  logic signed [7:0]  sample_i [4];
  logic signed [7:0]  sample_q [4];
  logic signed [9:0]  coefficient [4];
  logic signed [17:0] product_i [4];
  logic signed [17:0] product_q [4];

  assign word_pair_a = capture_a[BANKS > 1 ? capture_bank : 1'b0];
  assign word_pair_b = capture_b[BANKS > 1 ? capture_bank : 1'b0];
  assign samples = {word_pair_a, word_pair_b};
  assign coef = active_coef[COEF_POSITION];

  for (genvar sample = 0; sample < 4; sample++) begin : interpolation_input
    // sample 0 is x[k-3-D] (with c2) and sample 3 is x[k-D] (with cN)
    assign sample_i[sample] = capture_mask[sample] ? 8'sd0 : $signed(samples[63 - 16*sample -: 8]);
    assign sample_q[sample] = capture_mask[sample] ? 8'sd0 : $signed(samples[55 - 16*sample -: 8]);
    assign coefficient[sample] = $signed(coef[10*sample +: 10]);
  end

  always_ff @(posedge lane_clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      product_i[sample] <= coefficient[sample] * sample_i[sample];
      product_q[sample] <= coefficient[sample] * sample_q[sample];
    end
  end

  // interpolated sample, rounded to LSB 2^-2; 18 bits hold every sum of table coefficients
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;

  assign sum_i = product_i[0] + product_i[1] + product_i[2] + product_i[3] + 18'sd32;
  assign sum_q = product_q[0] + product_q[1] + product_q[2] + product_q[3] + 18'sd32;

  always_ff @(posedge lane_clk) begin
    interp_i <= sum_i[17:6];
    interp_q <= sum_q[17:6];
  end

  // complex gain products
  logic [23:0]        gain;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;

  assign gain = active_gain[GAIN_POSITION];
  assign gain_i = $signed(gain[23:12]);
  assign gain_q = $signed(gain[11:0]);

  always_ff @(posedge lane_clk) begin
    product_ii <= interp_i * gain_i;
    product_qq <= interp_q * gain_q;
    product_iq <= interp_i * gain_q;
    product_qi <= interp_q * gain_i;
  end

  // partial sum over the window's 16 taps
  logic               first_tap;
  logic signed [28:0] base_i;
  logic signed [28:0] base_q;

  always_ff @(posedge clk) begin
    first_tap <= frame_cycle == FIRST_TAP_CYCLE - 4'd1;
  end

  assign base_i = first_tap ? 29'sd0 : partial_i;
  assign base_q = first_tap ? 29'sd0 : partial_q;

  always_ff @(posedge lane_clk) begin
    partial_i <= base_i + 29'(product_ii) - 29'(product_qq);
    partial_q <= base_q + 29'(product_iq) + 29'(product_qi);
  end

endmodule
