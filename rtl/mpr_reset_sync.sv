// Reset synchroniser: asynchronous assertion, release after two edges of clk.
module mpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass: the tester controls reset directly
  assign rst_out_n = scan_mode ? rst_n : second_stage;

endmodule
