// Clock roots, lane, active-file and engine clock gates, and one reset synchroniser per domain.
// In shift (scan_mode and scan_en) each root mux passes scan_clk, so every flop
// shifts on scan_clk through its own domain's tree.
module mpr_clkrst #(
  parameter int LANES = 4
) (
  input  logic             clk_smp,
  input  logic             clk_ref,
  input  logic             clk_host,
  input  logic             scan_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic [LANES-1:0] lane_clock_en,
  input  logic             engine_clock_en,
  input  logic             active_clock_en,
  output logic             smp_clk,
  output logic             ref_clk,
  output logic             host_clk,
  output logic [LANES-1:0] lane_clk,
  output logic             engine_clk,
  output logic             active_clk,
  output logic             smp_rst_n,
  output logic             ref_rst_n,
  output logic             host_rst_n
);

  logic shift;

  assign shift = scan_mode & scan_en;

  // root muxes
  mpr_clock_mux smp_root (
    .clk_0   (clk_smp),
    .clk_1   (scan_clk),
    .select  (shift),
    .clk_out (smp_clk)
  );

  mpr_clock_mux ref_root (
    .clk_0   (clk_ref),
    .clk_1   (scan_clk),
    .select  (shift),
    .clk_out (ref_clk)
  );

  mpr_clock_mux host_root (
    .clk_0   (clk_host),
    .clk_1   (scan_clk),
    .select  (shift),
    .clk_out (host_clk)
  );

  // lane and engine gates
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gate
    mpr_clock_gate gate (
      .clk         (smp_clk),
      .enable      (lane_clock_en[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  mpr_clock_gate engine_gate (
    .clk         (smp_clk),
    .enable      (engine_clock_en),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // one gate for the active tap files of every lane, which share their enable
  mpr_clock_gate active_gate (
    .clk         (smp_clk),
    .enable      (active_clock_en),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // reset synchronisers
  mpr_reset_sync smp_reset (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  mpr_reset_sync ref_reset (
    .clk       (ref_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_rst_n)
  );

  mpr_reset_sync host_reset (
    .clk       (host_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (host_rst_n)
  );

endmodule
