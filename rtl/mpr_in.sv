// Input stage: registers the generator's sample, pairs it with the satellite's previous
// sample and writes the pair {x[k-1], x[k]} at word k-1 of the satellite's lane history.
// It also runs the frame counter. The first valid sample of satellite 0 after reset locks
// the frame phase; after lock a missing or out-of-order sample is written as zero.
// The write groups are the satellites s mod 2^ceil(log2(LANES)): the lanes at LANES = 2 and 4, and the four
// shared history banks at LANES = 3.
module mpr_in #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       gen_i,
  input  logic [7:0]       gen_q,
  input  logic [3:0]       gen_sat,
  input  logic             gen_valid,
  output logic [(1 << $clog2(LANES))-1:0] hist_we,
  output logic [8:0]       hist_addr,
  output logic [31:0]      hist_data,
  output logic [3:0]       frame_cycle,
  output logic [5:0]       sample_index,
  output logic [6:0]       hist_fill,
  output logic             locked,
  output logic             input_error
);

  localparam int LANE_BITS = $clog2(LANES);

  logic        lock_now;
  logic        sample_valid;
  logic [3:0]  sample_sat;
  logic [15:0] sample_data;
  logic [3:0]  sample_slot;
  logic [5:0]  sample_frame;
  logic        sample_good;
  logic [15:0] sample_value;
  logic [15:0] previous [16];
  logic [2:0]  sample_in_lane;
  logic [5:0]  word;

  // frame lock on the generator's first satellite 0
  assign lock_now = !locked && gen_valid && gen_sat == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      frame_cycle <= 4'd0;
      sample_index <= 6'd0;
      hist_fill <= 7'd0;
    end else if (lock_now) begin
      locked <= 1'b1;
      frame_cycle <= 4'd1;
      sample_index <= 6'd0;
      hist_fill <= 7'd1;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
      if (locked && frame_cycle == 4'd15) begin
        sample_index <= sample_index + 6'd1;
        if (hist_fill != 7'd64) begin
          hist_fill <= hist_fill + 7'd1;
        end
      end
    end
  end

  // input register, tagged with the frame cycle and frame it arrived in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_sat <= 4'd0;
      sample_data <= 16'd0;
      sample_slot <= 4'd0;
      sample_frame <= 6'd0;
    end else begin
      sample_valid <= gen_valid;
      sample_sat <= gen_sat;
      sample_data <= {gen_i, gen_q};
      sample_slot <= lock_now ? 4'd0 : frame_cycle;
      sample_frame <= lock_now ? 6'd0 : sample_index;
    end
  end

  // check against the expected satellite
  assign sample_good = sample_valid && sample_sat == sample_slot;
  assign sample_value = sample_good ? sample_data : 16'd0;

  // history word address
  assign sample_in_lane = 3'(sample_slot >> LANE_BITS);
  assign word = sample_frame - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int satellite = 0; satellite < 16; satellite++) begin
        previous[satellite] <= 16'd0;
      end
      hist_we <= '0;
      hist_addr <= 9'd0;
      hist_data <= 32'd0;
      input_error <= 1'b0;
    end else begin
      for (int lane = 0; lane < (1 << LANE_BITS); lane++) begin
        hist_we[lane] <= locked && sample_slot[LANE_BITS-1:0] == LANE_BITS'(lane);
      end
      if (locked) begin
        previous[sample_slot] <= sample_value;
        hist_addr <= {sample_in_lane, word};
        hist_data <= {previous[sample_slot], sample_value};
      end
      input_error <= locked && !sample_good;
    end
  end

endmodule
