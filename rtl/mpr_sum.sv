// Output stage: adds the partial sums of the lanes that ran, scales by out_shift with
// round half up, saturates to 12 bits and drives dac_* once per frame. The rounding is
// split as (((total << 1) >>> sh) + 1) >>> 1 so that the shift and the add sit in
// different cycles.
module mpr_sum #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            frame_cycle,
  input  logic [6:0]            hist_fill,
  input  logic [LANES*29-1:0]   partial_i,
  input  logic [LANES*29-1:0]   partial_q,
  input  logic [LANES-1:0]      lane_ran,
  input  logic [4:0]            out_shift,
  output logic [11:0]           dac_i,
  output logic [11:0]           dac_q,
  output logic                  dac_valid
);

  // The lanes' partial sums of a window are complete in frame cycle 11 only; the sum,
  // shift and output registers load in cycles 11, 12 and 13.
  localparam logic [3:0] OUTPUT_CYCLE = 4'd13;

  // lane sum; every lane's term is masked first so that the adds form one tree
  logic signed [30:0] term_i [4];
  logic signed [30:0] term_q [4];
  logic signed [30:0] total_i;
  logic signed [30:0] total_q;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_term
    if (lane < LANES) begin : used
      assign term_i[lane] = lane_ran[lane] ? 31'($signed(partial_i[29*lane +: 29])) : 31'sd0;
      assign term_q[lane] = lane_ran[lane] ? 31'($signed(partial_q[29*lane +: 29])) : 31'sd0;
    end else begin : unused
      assign term_i[lane] = 31'sd0;
      assign term_q[lane] = 31'sd0;
    end
  end

  assign total_i = term_i[0] + term_i[1] + term_i[2] + term_i[3];
  assign total_q = term_q[0] + term_q[1] + term_q[2] + term_q[3];

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // shift, keeping one bit below the result for the rounding
  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;

  always_ff @(posedge clk) begin
    shifted_i <= $signed({sum_i, 1'b0}) >>> out_shift;
    shifted_q <= $signed({sum_q, 1'b0}) >>> out_shift;
  end

  // round half up and saturate
  function automatic logic [11:0] round_saturate(input logic signed [31:0] value);
    logic [13:0] rounded;
    if (value >= 32'sd4095) begin
      return 12'h7FF;
    end
    if (value <= -32'sd4098) begin
      return 12'h800;
    end
    rounded = value[13:0] + 14'd1;
    return rounded[12:1];
  endfunction

  // dac_valid starts with the output of frame 0, the first frame whose window ran after lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_i <= 12'd0;
      dac_q <= 12'd0;
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= frame_cycle == OUTPUT_CYCLE && hist_fill > 7'd1;
      if (frame_cycle == OUTPUT_CYCLE) begin
        dac_i <= round_saturate(shifted_i);
        dac_q <= round_saturate(shifted_q);
      end
    end
  end

endmodule
