// Tap lane of LANES = 3 (Specification, Size parameter; Lanes): lane LANE renders tap LANE of every
// satellite, so the three lanes render 16 x 3 taps. The lanes share four history banks in duffel_mpr (bank =
// satellite mod 4, word {satellite div 4, m}); this module forms the read address of its tap and takes the
// bank's captured words. Entry e of the window holds satellite (e + LANE) mod 16: in every window cycle the
// three lanes then read three different banks, and every satellite is read at least one cycle later in the
// frame than at LANES = 4, so after its write has landed. Shadow file, active file, window, age mask,
// interpolation, gain and sum are those of mpr_lane, with the same positions and frame cycles.
module mpr_shared_lane #(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  lane_clk,
  input  logic                  active_clk,
  input  logic                  active_tail,
  input  logic                  rst_n,
  input  logic [3:0]            frame_cycle,
  input  logic [5:0]            sample_index,
  input  logic [6:0]            hist_fill,
  input  logic                  locked,
  input  logic                  tap_we,
  input  logic [1:0]            tap_lane,
  input  logic [3:0]            tap_entry,
  input  logic [69:0]           tap_data,
  input  logic                  tap_commit,
  input  logic                  lane_run,
  output logic                  read,
  output logic [1:0]            read_bank,
  output logic [7:0]            read_addr_a,
  output logic [7:0]            read_addr_b,
  input  logic [3:0][31:0]      capture_a,
  input  logic [3:0][31:0]      capture_b,
  output logic signed [28:0]    partial_i,
  output logic signed [28:0]    partial_q
);

  // positions and frame cycles of mpr_lane
  localparam int COEF_POSITION = 13;
  localparam int GAIN_POSITION = 11;
  localparam logic [3:0] DELAY_COPY_CYCLE = 4'd4;
  localparam logic [3:0] COEF_COPY_CYCLE = 4'd7;
  localparam logic [3:0] GAIN_COPY_CYCLE = 4'd9;
  localparam logic [3:0] FIRST_TAP_CYCLE = 4'd11;

  // shadow file, no reset (see mpr_lane)
  logic [69:0] shadow [16];

  always_ff @(posedge clk) begin
    if (tap_we && tap_lane == LANE[1:0]) begin
      shadow[tap_entry] <= tap_data;
    end
  end

  // commit request, also raised by a frame lock while the active file still turns (see mpr_lane)
  logic locked_seen;
  logic commit_pending;
  logic copy_delay;
  logic copy_coef;
  logic copy_gain;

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

  // active file: three rotating field groups on active_clk, packed as in mpr_lane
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

  // window frame and fill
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

  // read address of the tap at position 0; the bank registers it (duffel_mpr)
  logic [3:0]        address_entry;
  logic [3:0]        address_satellite;
  logic [5:0]        delay;
  logic [5:0]        word_a;
  logic [5:0]        word_b;
  logic signed [8:0] age_margin;
  logic [3:0]        address_mask;

  assign address_entry = frame_cycle - 4'd5;
  assign address_satellite = address_entry + 4'(LANE);
  assign delay = active_delay[0];
  assign word_a = window_index - delay - 6'd3;
  assign word_b = window_index - delay - 6'd1;
  assign age_margin = $signed({3'd0, delay}) + 9'sd3 - $signed({2'd0, window_fill});

  for (genvar sample = 0; sample < 4; sample++) begin : age_check
    assign address_mask[sample] = age_margin >= sample;
  end

  assign read = lane_run;
  assign read_bank = address_satellite[1:0];
  assign read_addr_a = {address_satellite[3:2], word_a};
  assign read_addr_b = {address_satellite[3:2], word_b};

  // mask and bank follow the read to the capture
  logic [3:0] read_mask;
  logic [1:0] read_select;
  logic [3:0] held_mask;
  logic [1:0] held_select;
  logic [3:0] capture_mask;
  logic [1:0] capture_select;

  always_ff @(posedge clk) begin
    read_mask <= address_mask;
    read_select <= read_bank;
    held_mask <= read_mask;
    held_select <= read_select;
  end

  always_ff @(posedge lane_clk) begin
    capture_mask <= held_mask;
    capture_select <= held_select;
  end

  // coefficient products
  logic [63:0]        samples;
  logic [39:0]        coef;
  logic signed [7:0]  sample_i [4];
  logic signed [7:0]  sample_q [4];
  logic signed [9:0]  coefficient [4];
  logic signed [17:0] product_i [4];
  logic signed [17:0] product_q [4];

  assign samples = {capture_a[capture_select], capture_b[capture_select]};
  assign coef = active_coef[COEF_POSITION];

  for (genvar sample = 0; sample < 4; sample++) begin : interpolation_input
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

  // interpolated sample, rounded to LSB 2^-2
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
