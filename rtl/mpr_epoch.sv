// Epoch strobe capture on clk_ref and strobe pulse on clk_smp.
// clk_ref and clk_smp come from one PLL with aligned edges, so clk_smp reads
// the clk_ref registers directly on a timed one-cycle path and needs no
// synchroniser. An edge detector gives one pulse per strobe, two clk_smp
// cycles after the clk_ref edge that captured it.
module mpr_epoch (
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ep_strobe,
  input  logic [15:0] ep_num,
  output logic        strobe,
  output logic [15:0] strobe_epoch
);
  logic        strobe_ref;
  logic [15:0] epoch_ref;
  logic        strobe_seen;
  logic        strobe_previous;
  logic        strobe_rise;

  // clk_ref capture
  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      strobe_ref <= 1'b0;
      epoch_ref <= '0;
    end else begin
      strobe_ref <= ep_strobe;
      if (ep_strobe) begin
        epoch_ref <= ep_num;
      end
    end
  end

  // clk_smp edge detect
  assign strobe_rise = strobe_seen & ~strobe_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      strobe_previous <= 1'b0;
      strobe <= 1'b0;
      strobe_epoch <= '0;
    end else begin
      strobe_seen <= strobe_ref;
      strobe_previous <= strobe_seen;
      strobe <= strobe_rise;
      if (strobe_rise) begin
        strobe_epoch <= epoch_ref;
      end
    end
  end
endmodule
