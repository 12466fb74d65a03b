// Shared tap unit of the update engine: turns one slot's amplitude, fade, phase and delay into its tap entry,
// one slot every four cycles. The envelope floor(256 * count / length) comes from a pipelined divider whose
// operands arrive eight cycles before the sample; the delay arrives one cycle after it. One two-stage multiplier
// forms amplitude x envelope, then x cosine and x sine, and the entry leaves five cycles after the sample.
module mpr_tap_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  fade_count,
  input  logic [7:0]  fade_length,
  input  logic        envelope_full,
  input  logic        sample_valid,
  input  logic        sample_zero,
  input  logic [15:0] sample_amplitude,
  input  logic [9:0]  sample_phase,
  input  logic [13:0] sample_delay,
  output logic        tap_valid,
  output logic [69:0] tap_data
);

  localparam real PI = 3.141592653589793;
  localparam int DIVIDE_STAGES = 7;
  localparam int PRODUCT_BITS = 28;

  // elaboration tables, entry k at bits [width * k +: width]
  localparam int SINE_BITS = 11;
  localparam int COEFFICIENT_BITS = 10;

  // round(2047 * sin(2 pi k / 1024)) as floor(x + 0.5) in double precision
  function automatic logic [10:0] sine_point(int k);
    real scaled;
    scaled = 2047.0 * $sin(2.0 * PI * k / 1024.0);
    return 11'($rtoi($floor(scaled + 0.5)));
  endfunction

  // rising: sine of k; falling: sine of 256 - k, the cosine of k
  function automatic logic [256 * SINE_BITS - 1:0] quarter_table(bit falling);
    logic [256 * SINE_BITS - 1:0] table_value;
    for (int k = 0; k < 256; k++) begin
      table_value[SINE_BITS * k +: SINE_BITS] = falling ? sine_point(256 - k) : sine_point(k);
    end
    return table_value;
  endfunction

  // round(numerator / denominator) = floor(numerator / denominator + 1/2) for a positive denominator
  function automatic logic signed [9:0] rounded_quotient(longint numerator, longint denominator);
    longint twice_numerator;
    longint twice_denominator;
    longint quotient;
    twice_numerator = 2 * numerator + denominator;
    twice_denominator = 2 * denominator;
    quotient = twice_numerator / twice_denominator;
    if ((twice_numerator % twice_denominator != 0) && (twice_numerator < 0)) begin
      quotient = quotient - 1;
    end
    return 10'(quotient);
  endfunction

  function automatic logic [256 * COEFFICIENT_BITS - 1:0] coefficient_table(int which);
    logic [256 * COEFFICIENT_BITS - 1:0] table_value;
    for (int f = 0; f < 256; f++) begin
      longint fraction;
      logic signed [9:0] coefficient;
      fraction = longint'(f);
      case (which)
        0: coefficient = rounded_quotient(-fraction * (fraction - 256) * (fraction - 512), 393216);
        1: coefficient = rounded_quotient((fraction + 256) * (fraction - 256) * (fraction - 512), 131072);
        2: coefficient = rounded_quotient(-(fraction + 256) * fraction * (fraction - 512), 131072);
        default: coefficient = rounded_quotient((fraction + 256) * fraction * (fraction - 256), 393216);
      endcase
      table_value[COEFFICIENT_BITS * f +: COEFFICIENT_BITS] = coefficient;
    end
    return table_value;
  endfunction

  localparam logic [256 * SINE_BITS - 1:0] SINE_RISING = quarter_table(1'b0);
  localparam logic [256 * SINE_BITS - 1:0] SINE_FALLING = quarter_table(1'b1);
  localparam logic [256 * COEFFICIENT_BITS - 1:0] COEFFICIENT_NEXT = coefficient_table(0);
  localparam logic [256 * COEFFICIENT_BITS - 1:0] COEFFICIENT_0 = coefficient_table(1);
  localparam logic [256 * COEFFICIENT_BITS - 1:0] COEFFICIENT_1 = coefficient_table(2);
  localparam logic [256 * COEFFICIENT_BITS - 1:0] COEFFICIENT_2 = coefficient_table(3);

  // full adder over vectors: {carry, sum}
  function automatic logic [2 * PRODUCT_BITS - 1:0] compress(logic [PRODUCT_BITS-1:0] a,
                                                             logic [PRODUCT_BITS-1:0] b,
                                                             logic [PRODUCT_BITS-1:0] c);
    logic [PRODUCT_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // envelope: restoring division, a radix-4 step on the registered operands, then radix-2 steps;
  // count >= length (length 0 too) or envelope_full gives 256
  logic [7:0] operand_count;
  logic [7:0] operand_length;
  logic [9:0] operand_length_triple;
  logic       operand_full;

  always_ff @(posedge clk) begin
    operand_count <= fade_count;
    operand_length <= fade_length;
    operand_length_triple <= 10'(fade_length) + {1'b0, fade_length, 1'b0};
    operand_full <= envelope_full;
  end

  logic signed [10:0] first_double;
  logic signed [10:0] first_quad;
  logic signed [10:0] first_quad_triple;
  logic               first_high;
  logic               first_low;
  logic [7:0]         first_remainder;

  assign first_double = $signed(11'({operand_count, 1'b0}) - 11'(operand_length));
  assign first_quad = $signed(11'({operand_count, 2'b0}) - 11'(operand_length));
  assign first_quad_triple = $signed(11'({operand_count, 2'b0}) - 11'(operand_length_triple));
  assign first_high = first_double >= 0;
  assign first_low = first_high ? first_quad_triple >= 0 : first_quad >= 0;

  always_comb begin
    if (first_high && first_low) begin
      first_remainder = first_quad_triple[7:0];
    end else if (first_high) begin
      first_remainder = 8'(first_double <<< 1);
    end else if (first_low) begin
      first_remainder = first_quad[7:0];
    end else begin
      first_remainder = 8'({operand_count, 2'd0});
    end
  end

  logic [7:0] divide_remainder [1:DIVIDE_STAGES-1];
  logic [7:0] divide_divisor [1:DIVIDE_STAGES-1];
  logic [6:0] divide_quotient [1:DIVIDE_STAGES-1];
  logic       divide_full [1:DIVIDE_STAGES-1];
  logic [8:0] envelope;

  always_ff @(posedge clk) begin
    divide_remainder[1] <= first_remainder;
    divide_divisor[1] <= operand_length;
    divide_quotient[1] <= {5'd0, first_high, first_low};
    divide_full[1] <= operand_full || operand_count >= operand_length;
  end

  for (genvar stage = 2; stage <= DIVIDE_STAGES; stage++) begin : divide_stage
    logic [8:0] doubled;
    logic       fits;

    assign doubled = {divide_remainder[stage - 1], 1'b0};
    assign fits = doubled >= {1'b0, divide_divisor[stage - 1]};

    if (stage < DIVIDE_STAGES) begin : step
      always_ff @(posedge clk) begin
        divide_remainder[stage] <= fits ? 8'(doubled - {1'b0, divide_divisor[stage - 1]}) : doubled[7:0];
        divide_divisor[stage] <= divide_divisor[stage - 1];
        divide_quotient[stage] <= 7'({divide_quotient[stage - 1], fits});
        divide_full[stage] <= divide_full[stage - 1];
      end
    end else begin : last
      always_ff @(posedge clk) begin
        envelope <= divide_full[stage - 1] ? 9'd256 : {1'b0, divide_quotient[stage - 1], fits};
      end
    end
  end

  // valid pipeline
  logic [4:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], sample_valid};
    end
  end

  assign tap_valid = valid_pipe[4];

  // sample registers, then sine and cosine of the held phase
  logic [9:0]         phase_held;
  logic [10:0]        sine_rising;
  logic [10:0]        sine_falling;
  logic [10:0]        sine_magnitude;
  logic [10:0]        cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic               zero_held;
  logic [13:0]        delay_held;

  assign sine_rising = SINE_RISING[SINE_BITS * phase_held[7:0] +: SINE_BITS];
  assign sine_falling = SINE_FALLING[SINE_BITS * phase_held[7:0] +: SINE_BITS];
  assign sine_magnitude = phase_held[8] ? sine_falling : sine_rising;
  assign cosine_magnitude = phase_held[8] ? sine_rising : sine_falling;
  assign sine_negative = phase_held[9];
  assign cosine_negative = phase_held[9] ^ phase_held[8];

  // Synthesis may fold phase_held into the tables as a clocked read port; the table then starts from the
  // phase result register, away from the clamp logic that feeds it.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      phase_held <= sample_phase;
      zero_held <= sample_zero;
    end
    if (valid_pipe[0]) begin
      sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
      cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
      delay_held <= sample_delay;
    end
  end

  // Shared multiplier, tree stage: amplitude x envelope with the sample, then faded amplitude x cosine and
  // x sine two and three cycles later. The rows run over the signed 12-bit factor, whose sign row enters as
  // ~row + 1, and the gains carry the rounding constant 2^14. The adder stage follows each tree stage.
  logic [15:0]             multiply_a;
  logic [11:0]             multiply_b;
  logic [PRODUCT_BITS-1:0] multiply_constant;
  logic [PRODUCT_BITS-1:0] multiply_row [0:12];
  logic [PRODUCT_BITS-1:0] tree_sum;
  logic [PRODUCT_BITS-1:0] tree_carry;
  logic [15:0]             faded_amplitude;

  always_comb begin
    if (sample_valid) begin
      multiply_a = sample_amplitude;
      multiply_b = {3'd0, envelope};
      multiply_constant = '0;
    end else begin
      multiply_a = faded_amplitude;
      multiply_b = valid_pipe[1] ? cosine : sine;
      multiply_constant = PRODUCT_BITS'(16384) + PRODUCT_BITS'(multiply_b[11]);
    end
    for (int i = 0; i < 11; i++) begin
      multiply_row[i] = multiply_b[i] ? PRODUCT_BITS'(multiply_a) << i : '0;
    end
    multiply_row[11] = multiply_b[11] ? ~(PRODUCT_BITS'(multiply_a) << 11) : '0;
    multiply_row[12] = multiply_constant;
  end

  // Wallace reduction, 13 rows to 2
  always_comb begin
    logic [PRODUCT_BITS-1:0] level1 [0:8];
    logic [PRODUCT_BITS-1:0] level2 [0:5];
    logic [PRODUCT_BITS-1:0] level3 [0:3];
    logic [PRODUCT_BITS-1:0] level4 [0:2];
    for (int g = 0; g < 4; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(multiply_row[3 * g], multiply_row[3 * g + 1],
                                                     multiply_row[3 * g + 2]);
    end
    level1[8] = multiply_row[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);
  end

  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;
  logic [18:0]             product;
  logic [11:0]             gain_i;

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // product bits 26:8; the faded amplitude is product bits 23:8 (floor of / 256), a gain bits 26:15
  assign product = 19'((partial_sum + partial_carry) >> 8);

  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      faded_amplitude <= product[15:0];
    end
    if (valid_pipe[2]) begin
      gain_i <= product[18:7];
    end
  end

  // tap entry
  logic [7:0] fraction;

  assign fraction = delay_held[7:0];

  always_ff @(posedge clk) begin
    if (valid_pipe[3] && zero_held) begin
      tap_data <= '0;
    end else if (valid_pipe[3]) begin
      tap_data <= {delay_held[13:8],
                   COEFFICIENT_NEXT[COEFFICIENT_BITS * fraction +: COEFFICIENT_BITS],
                   COEFFICIENT_0[COEFFICIENT_BITS * fraction +: COEFFICIENT_BITS],
                   COEFFICIENT_1[COEFFICIENT_BITS * fraction +: COEFFICIENT_BITS],
                   COEFFICIENT_2[COEFFICIENT_BITS * fraction +: COEFFICIENT_BITS],
                   gain_i, product[18:7]};
    end
  end

endmodule
