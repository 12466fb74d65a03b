// Miter of two update engines for the mutant proofs of prove_engine_mutant.sh. Both copies take the same
// inputs; the script combines them with fmcombine, so they also start from the same state, and then
// applies the mutation to the copy named gate.
module engine_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lock_now,
  input  logic        test_enable,
  input  logic        activate,
  input  logic        active_buffer,
  input  logic        epoch_we,
  input  logic [8:0]  epoch_addr,
  input  logic [31:0] epoch_wdata,
  input  logic [31:0] epoch_data,
  input  logic [31:0] epoch_data_gold,
  input  logic [31:0] epoch_data_gate,
  input  logic [31:0] state_data,
  input  logic [31:0] state_data_gold,
  input  logic [31:0] state_data_gate
);

  // frame counter of mpr_in, which locks once after reset, at any cycle
  logic [3:0] frame_cycle;
  logic       locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 4'd0;
      locked <= 1'b0;
    end else if (lock_now && !locked) begin
      frame_cycle <= 4'd1;
      locked <= 1'b1;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  // both copies start in reset
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // engine copies
  logic        gold_clock_en;
  logic        gold_stall;
  logic        gold_tap_we;
  logic [1:0]  gold_tap_lane;
  logic [3:0]  gold_tap_entry;
  logic [69:0] gold_tap_data;
  logic        gold_tap_commit;
  logic [3:0]  gold_lane_live;
  logic        gold_delay_clamp;
  logic        gold_amplitude_clamp;
  logic [7:0]  gold_pending_births;
  logic        gold_epoch_read_enable;
  logic [8:0]  gold_epoch_read_address;
  logic [31:0] gold_epoch_read_port;
  logic        gold_state_read_enable;
  logic [7:0]  gold_state_read_address;
  logic [31:0] gold_state_read_port;
  logic        gold_state_write_enable;
  logic [7:0]  gold_state_write_address;
  logic [31:0] gold_state_write_data;

  logic        gate_clock_en;
  logic        gate_stall;
  logic        gate_tap_we;
  logic [1:0]  gate_tap_lane;
  logic [3:0]  gate_tap_entry;
  logic [69:0] gate_tap_data;
  logic        gate_tap_commit;
  logic [3:0]  gate_lane_live;
  logic        gate_delay_clamp;
  logic        gate_amplitude_clamp;
  logic [7:0]  gate_pending_births;
  logic        gate_epoch_read_enable;
  logic [8:0]  gate_epoch_read_address;
  logic [31:0] gate_epoch_read_port;
  logic        gate_state_read_enable;
  logic [7:0]  gate_state_read_address;
  logic [31:0] gate_state_read_port;
  logic        gate_state_write_enable;
  logic [7:0]  gate_state_write_address;
  logic [31:0] gate_state_write_data;

  // The engine clock gate opens on the enable that its latch held through the low phase, which is the
  // register's present value, or on the scan enable.
  mpr_engine gold (
    .clk                 (clk),
    .engine_clk          (clk),
    .gate_open           (gold_clock_en | test_enable),
    .rst_n               (rst_n),
    .frame_cycle         (frame_cycle),
    .activate            (activate),
    .active_buffer       (active_buffer),
    .epoch_we            (epoch_we),
    .epoch_addr          (epoch_addr),
    .epoch_wdata         (epoch_wdata),
    .engine_clock_en     (gold_clock_en),
    .engine_stall        (gold_stall),
    .tap_we              (gold_tap_we),
    .tap_lane            (gold_tap_lane),
    .tap_entry           (gold_tap_entry),
    .tap_data            (gold_tap_data),
    .tap_commit          (gold_tap_commit),
    .lane_live           (gold_lane_live),
    .delay_clamp         (gold_delay_clamp),
    .amplitude_clamp     (gold_amplitude_clamp),
    .pending_births      (gold_pending_births),
    .epoch_read_enable   (gold_epoch_read_enable),
    .epoch_read_address  (gold_epoch_read_address),
    .epoch_read_port     (gold_epoch_read_port),
    .state_read_enable   (gold_state_read_enable),
    .state_read_address  (gold_state_read_address),
    .state_read_port     (gold_state_read_port),
    .state_write_enable  (gold_state_write_enable),
    .state_write_address (gold_state_write_address),
    .state_write_data    (gold_state_write_data)
  );

  mpr_engine gate (
    .clk                 (clk),
    .engine_clk          (clk),
    .gate_open           (gate_clock_en | test_enable),
    .rst_n               (rst_n),
    .frame_cycle         (frame_cycle),
    .activate            (activate),
    .active_buffer       (active_buffer),
    .epoch_we            (epoch_we),
    .epoch_addr          (epoch_addr),
    .epoch_wdata         (epoch_wdata),
    .engine_clock_en     (gate_clock_en),
    .engine_stall        (gate_stall),
    .tap_we              (gate_tap_we),
    .tap_lane            (gate_tap_lane),
    .tap_entry           (gate_tap_entry),
    .tap_data            (gate_tap_data),
    .tap_commit          (gate_tap_commit),
    .lane_live           (gate_lane_live),
    .delay_clamp         (gate_delay_clamp),
    .amplitude_clamp     (gate_amplitude_clamp),
    .pending_births      (gate_pending_births),
    .epoch_read_enable   (gate_epoch_read_enable),
    .epoch_read_address  (gate_epoch_read_address),
    .epoch_read_port     (gate_epoch_read_port),
    .state_read_enable   (gate_state_read_enable),
    .state_read_address  (gate_state_read_address),
    .state_read_port     (gate_state_read_port),
    .state_write_enable  (gate_state_write_enable),
    .state_write_address (gate_state_write_address),
    .state_write_data    (gate_state_write_data)
  );

  // Memory read ports, cut at the wrappers. A macro registers select and address at a clk edge and drives
  // its data before the next edge. Both copies get the same free value when they read one address in one
  // cycle, and when neither reads while their macros hold the same data. Otherwise each copy gets its own
  // free value: after one copy read alone, until both read one address again. That covers read data that
  // turn unknown after an idle edge (the kit's model) and read data that hold. Both macros start idle and
  // alike. The copies write EPOCH alike from the inputs and STATE alike as long as the write ports below
  // agree.
  logic       gold_epoch_select = 1'b0;
  logic [8:0] gold_epoch_address;
  logic       gate_epoch_select = 1'b0;
  logic [8:0] gate_epoch_address;
  logic       gold_state_select = 1'b0;
  logic [7:0] gold_state_address;
  logic       gate_state_select = 1'b0;
  logic [7:0] gate_state_address;
  logic       epoch_apart = 1'b0;
  logic       state_apart = 1'b0;
  logic       epoch_same;
  logic       epoch_idle;
  logic       state_same;
  logic       state_idle;

  assign epoch_same = gold_epoch_select && gate_epoch_select && gold_epoch_address == gate_epoch_address;
  assign epoch_idle = !gold_epoch_select && !gate_epoch_select && !epoch_apart;
  assign state_same = gold_state_select && gate_state_select && gold_state_address == gate_state_address;
  assign state_idle = !gold_state_select && !gate_state_select && !state_apart;

  always_ff @(posedge clk) begin
    gold_epoch_select <= gold_epoch_read_enable;
    gold_epoch_address <= gold_epoch_read_address;
    gate_epoch_select <= gate_epoch_read_enable;
    gate_epoch_address <= gate_epoch_read_address;
    gold_state_select <= gold_state_read_enable;
    gold_state_address <= gold_state_read_address;
    gate_state_select <= gate_state_read_enable;
    gate_state_address <= gate_state_read_address;
    epoch_apart <= !epoch_same && !epoch_idle;
    state_apart <= !state_same && !state_idle;
  end

  assign gold_epoch_read_port = gold_epoch_select || epoch_idle ? epoch_data : epoch_data_gold;
  assign gate_epoch_read_port = epoch_same || epoch_idle ? epoch_data : epoch_data_gate;
  assign gold_state_read_port = gold_state_select || state_idle ? state_data : state_data_gold;
  assign gate_state_read_port = state_same || state_idle ? state_data : state_data_gate;

  // every engine output in every cycle, and the STATE write port
  logic outputs_equal;

  assign outputs_equal = gold_clock_en == gate_clock_en
                         && gold_stall == gate_stall
                         && gold_tap_we == gate_tap_we
                         && gold_tap_lane == gate_tap_lane
                         && gold_tap_entry == gate_tap_entry
                         && gold_tap_data == gate_tap_data
                         && gold_tap_commit == gate_tap_commit
                         && gold_lane_live == gate_lane_live
                         && gold_delay_clamp == gate_delay_clamp
                         && gold_amplitude_clamp == gate_amplitude_clamp
                         && gold_pending_births == gate_pending_births
                         && gold_state_write_enable == gate_state_write_enable
                         && (!gold_state_write_enable || (gold_state_write_address == gate_state_write_address
                                                         && gold_state_write_data == gate_state_write_data));

  always_comb begin
    assert (outputs_equal);
  end

endmodule
