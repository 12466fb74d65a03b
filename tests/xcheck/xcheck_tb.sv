// Four-state check of a netlist: after reset no control output is unknown.
`timescale 1ns / 1ps
module xcheck_tb;
  localparam real SMP_PERIOD = 12.218875;
  localparam real HOST_PERIOD = 16.0;
  localparam int RESET_CYCLES = 40;

  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_host = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] gen_i = 8'd0;
  logic [7:0] gen_q = 8'd0;
  logic [3:0] gen_sat = 4'd0;
  logic gen_valid = 1'b0;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire dac_valid;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] scan_out;
  int check_cycles;
  int unknown_count = 0;
  int smp_cycle = 0;

  duffel_mpr dut (
    .clk_smp(clk_smp), .clk_ref(clk_ref), .clk_host(clk_host), .scan_clk(scan_clk), .rst_n(rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .gen_i(gen_i), .gen_q(gen_q), .gen_sat(gen_sat), .gen_valid(gen_valid),
    .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid),
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast), .m_axis_tready(1'b1),
    .ep_strobe(1'b0), .ep_num(16'd0)
  );

  // clocks: clk_ref rises on every eighth clk_smp rising edge
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  always #(HOST_PERIOD / 2) clk_host = ~clk_host;
  always @(posedge clk_smp) begin
    smp_cycle <= smp_cycle + 1;
    if (smp_cycle % 8 == 0) clk_ref <= 1'b1;
    if (smp_cycle % 8 == 4) clk_ref <= 1'b0;
  end

  // generator: round robin from the first cycle after reset
  always @(posedge clk_smp) begin
    if (rst_n) begin
      gen_valid <= 1'b1;
      gen_sat <= gen_sat + 4'd1;
      gen_i <= 8'(smp_cycle * 7);
      gen_q <= 8'(smp_cycle * 3);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 2000;
    repeat (RESET_CYCLES) @(posedge clk_smp);
    rst_n = 1'b1;
    // the slowest domain leaves reset two clk_ref edges later
    repeat (24) @(posedge clk_smp);
    repeat (check_cycles) begin
      @(negedge clk_smp);
      if ((^{dac_valid, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out}) === 1'bx) begin
        if (unknown_count < 10)
          $display("unknown control output at %0t: dac_valid=%b s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b scan_out=%b",
                   $time, dac_valid, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        unknown_count++;
      end
    end
    if (unknown_count == 0) $display("XCHECK PASS: %0d cycles, no unknown control output", check_cycles);
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
    $finish;
  end
endmodule
