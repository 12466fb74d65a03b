// Update engine: keeps every slot's running state in STATE, reads the epoch records from EPOCH and writes the
// lanes' shadow tap files. Passes start on frame boundaries: a clearing pass after reset, a binding pass after
// each activation, and an update pass every 64 frames from the binding, which visits one slot every four cycles.
// The sequencer runs on the free-running clock and issues the slots or records of a pass; the datapath on the
// gated engine_clk follows each issued item through a token shift register.
// Slot and record j belong to satellite j div LANES as its slot or record j mod LANES. At LANES = 2 and 4 these
// are bit fields of j; at LANES = 3 they take a division by 3, written as a constant condition on LANES so that
// LANES = 2 and 4 elaborate to the bit fields alone.
module mpr_engine #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             engine_clk,
  input  logic             rst_n,
  input  logic [3:0]       frame_cycle,
  input  logic             activate,
  input  logic             active_buffer,
  input  logic             epoch_we,
  input  logic [8:0]       epoch_addr,
  input  logic [31:0]      epoch_wdata,
  output logic             engine_clock_en,
  output logic             engine_stall,
  output logic             tap_we,
  output logic [1:0]       tap_lane,
  output logic [3:0]       tap_entry,
  output logic [69:0]      tap_data,
  output logic             tap_commit,
  output logic [LANES-1:0] lane_live,
  output logic             delay_clamp,
  output logic             amplitude_clamp,
  output logic [7:0]       pending_births
);

  localparam int SLOTS = 16 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CLEAR_FRAMES = 5;
  localparam int BIND_FRAMES = 5;
  localparam int UPDATE_FRAMES = 17;
  localparam logic [8:0] N_LIMIT = 9'd511;
  localparam logic [34:0] DELAY_LIMIT = 35'h0_E110_0000;
  localparam logic [34:0] AMPLITUDE_LIMIT = 35'h0_8000_0000;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_DYING = 2'd2;
  localparam logic [1:0] STATE_DYING_ENTRY = 2'd3;

  localparam logic [1:0] PASS_CLEAR = 2'd0;
  localparam logic [1:0] PASS_BIND = 2'd1;
  localparam logic [1:0] PASS_UPDATE = 2'd2;

  // pass sequencer
  logic             frame_start;
  logic             clear_pending;
  logic             pass_busy;
  logic [1:0]       pass_kind;
  logic [4:0]       pass_frames_left;
  logic [8:0]       pass_cycle;
  logic [8:0]       pass_n;
  logic             record_buffer;
  logic             strobe_pending;
  logic             ticking;
  logic [5:0]       tick_frame;
  logic [8:0]       tick_index;
  logic             stall_hold;
  logic [LANES-1:0] lane_live_held;
  logic [LANES-1:0] live_collect;

  logic       pass_ending;
  logic       pass_idle;
  logic       tick_due;
  logic       start_clear;
  logic       start_bind;
  logic       start_update;
  logic       pass_start;
  logic       pass_busy_next;
  logic [1:0] pass_kind_next;
  logic       strobe_pending_next;

  assign frame_start = frame_cycle == 4'd0;
  assign pass_ending = pass_busy && frame_start && pass_frames_left == 5'd1;
  assign pass_idle = !pass_busy || pass_ending;
  assign tick_due = frame_start && ticking && tick_frame == 6'd4;
  assign start_clear = frame_start && clear_pending;
  assign start_bind = frame_start && !clear_pending && pass_idle && strobe_pending;
  assign start_update = frame_start && !clear_pending && pass_idle && !strobe_pending && tick_due;
  assign pass_start = start_clear || start_bind || start_update;
  assign pass_busy_next = pass_start || (pass_busy && !pass_ending);
  assign strobe_pending_next = activate || (strobe_pending && !start_bind);

  always_comb begin
    if (start_clear) begin
      pass_kind_next = PASS_CLEAR;
    end else if (start_bind) begin
      pass_kind_next = PASS_BIND;
    end else if (start_update) begin
      pass_kind_next = PASS_UPDATE;
    end else begin
      pass_kind_next = pass_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      pass_busy <= 1'b0;
      pass_kind <= PASS_CLEAR;
      pass_frames_left <= '0;
      pass_cycle <= '0;
      pass_n <= '0;
      record_buffer <= 1'b0;
      strobe_pending <= 1'b0;
      ticking <= 1'b0;
      tick_frame <= '0;
      tick_index <= '0;
      stall_hold <= 1'b0;
      lane_live_held <= '0;
      engine_clock_en <= 1'b0;
    end else begin
      pass_busy <= pass_busy_next;
      pass_kind <= pass_kind_next;
      strobe_pending <= strobe_pending_next;
      engine_clock_en <= tick_due || strobe_pending_next || pass_busy_next;
      lane_live_held <= lane_live;

      // pass frames and cycles
      if (pass_start) begin
        pass_cycle <= 9'd1;
      end else if (pass_busy) begin
        pass_cycle <= pass_cycle + 9'd1;
      end
      if (start_clear) begin
        clear_pending <= 1'b0;
        pass_frames_left <= 5'(CLEAR_FRAMES);
      end else if (start_bind) begin
        pass_frames_left <= 5'(BIND_FRAMES);
        record_buffer <= active_buffer;
      end else if (start_update) begin
        pass_frames_left <= 5'(UPDATE_FRAMES);
        pass_n <= tick_index;
      end else if (pass_busy && frame_start) begin
        pass_frames_left <= pass_frames_left - 5'd1;
      end

      // tick schedule, restarted at each binding pass
      if (start_bind) begin
        ticking <= 1'b1;
        tick_frame <= '0;
        tick_index <= '0;
      end else begin
        if (frame_start) begin
          tick_frame <= tick_frame + 6'd1;
        end
        if (start_update && tick_index != N_LIMIT) begin
          tick_index <= tick_index + 9'd1;
        end
      end

      // tap-set stall
      if (activate) begin
        stall_hold <= 1'b1;
      end else if (tap_commit && pass_n == 9'd0 && !strobe_pending) begin
        stall_hold <= 1'b0;
      end
    end
  end

  // The activation cycle itself is a strobe cycle, which mpr_host holds on its own, so the stall
  // is the registered flag alone and no path runs from the host's buffer state through here.
  assign engine_stall = stall_hold;
  assign tap_commit = pass_ending && pass_kind == PASS_UPDATE;
  assign lane_live = tap_commit ? live_collect : lane_live_held;

  // item issue from the cycle after the first frame boundary: one slot every four cycles in update passes,
  // one slot and its record every cycle otherwise
  logic [8:0]           issue_position;
  logic                 issue_clear;
  logic                 issue_bind;
  logic                 issue_update;
  logic [SLOT_BITS-1:0] issue_index;

  assign issue_position = pass_start ? 9'd0 : pass_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_clear <= 1'b0;
      issue_bind <= 1'b0;
      issue_update <= 1'b0;
      issue_index <= '0;
    end else begin
      issue_clear <= pass_busy_next && pass_kind_next == PASS_CLEAR && issue_position < 9'(SLOTS);
      issue_bind <= pass_busy_next && pass_kind_next == PASS_BIND && issue_position < 9'(SLOTS);
      issue_update <= pass_busy_next && pass_kind_next == PASS_UPDATE && issue_position[1:0] == 2'd0
                      && issue_position < 9'(4 * SLOTS);
      if (pass_kind_next == PASS_UPDATE) begin
        issue_index <= SLOT_BITS'(issue_position >> 2);
      end else begin
        issue_index <= SLOT_BITS'(issue_position);
      end
    end
  end

  // update_step[k] is high k cycles after a slot's issue, bind_step[k] likewise for a binding item. The issue
  // cycle loads the first read address, so the first read reaches the macro in step 1 and its data in step 3.
  logic [15:1]          update_step;
  logic [3:1]           bind_step;
  logic [SLOT_BITS-1:0] index_delay [1:3];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step <= '0;
      bind_step <= '0;
    end else begin
      update_step <= {update_step[14:1], issue_update};
      bind_step <= {bind_step[2:1], issue_bind};
    end
  end

  always_ff @(posedge engine_clk) begin
    index_delay[1] <= issue_index;
    index_delay[2] <= index_delay[1];
    index_delay[3] <= index_delay[2];
  end

  // memories
  logic        epoch_read_enable;
  logic [8:0]  epoch_read_address;
  logic [31:0] epoch_read_port;
  logic [31:0] epoch_read_data;
  logic        state_read_enable;
  logic [7:0]  state_read_address;
  logic [31:0] state_read_port;
  logic [31:0] state_read_data;
  logic        state_write_enable;
  logic [7:0]  state_write_address;
  logic [31:0] state_write_data;

  mpr_sram_512x32 epoch_memory (
    .clk     (clk),
    .wr_en   (epoch_we),
    .wr_addr (epoch_addr),
    .wr_data (epoch_wdata),
    .rd_en   (epoch_read_enable),
    .rd_addr (epoch_read_address),
    .rd_data (epoch_read_port)
  );

  mpr_sram_256x32 state_memory (
    .clk     (clk),
    .wr_en   (state_write_enable),
    .wr_addr (state_write_address),
    .wr_data (state_write_data),
    .rd_en   (state_read_enable),
    .rd_addr (state_read_address),
    .rd_data (state_read_port)
  );

  // read capture at the macro faces
  always_ff @(posedge engine_clk) begin
    epoch_read_data <= epoch_read_port;
    state_read_data <= state_read_port;
  end

  // binding: slot words 3 and record words 0 of a satellite, two banks in turn
  logic [SLOTS-1:0] pending;

  function automatic logic [7:0] flag_count(logic [LANES-1:0] flags);
    logic [7:0] count;
    count = '0;
    for (int q = 0; q < LANES; q++) begin
      count = count + 8'(flags[q]);
    end
    return count;
  endfunction

  logic [31:0] bank_slot [2][LANES];
  logic        bank_present [2][LANES];
  logic [7:0]  bank_id [2][LANES];
  logic [7:0]  bank_length [2][LANES];

  logic [SLOT_BITS-1:0] collect_item;
  logic                 collect_bank;
  logic                 collect_last;

  assign collect_item = index_delay[3];
  assign collect_bank = LANES == 3 ? 1'(collect_item / SLOT_BITS'(3)) : collect_item[LANE_BITS];
  assign collect_last = (LANES == 3 ? LANE_BITS'(collect_item % SLOT_BITS'(3)) : collect_item[LANE_BITS-1:0])
                        == LANE_BITS'(LANES - 1);

  always_ff @(posedge engine_clk) begin
    if (bind_step[3]) begin
      if (LANES == 3) begin
        bank_slot[collect_bank][LANE_BITS'(collect_item % SLOT_BITS'(3))] <= state_read_data;
        bank_present[collect_bank][LANE_BITS'(collect_item % SLOT_BITS'(3))] <= epoch_read_data[16];
        bank_id[collect_bank][LANE_BITS'(collect_item % SLOT_BITS'(3))] <= epoch_read_data[31:24];
        bank_length[collect_bank][LANE_BITS'(collect_item % SLOT_BITS'(3))] <= epoch_read_data[15:8];
      end else begin
        bank_slot[collect_bank][collect_item[LANE_BITS-1:0]] <= state_read_data;
        bank_present[collect_bank][collect_item[LANE_BITS-1:0]] <= epoch_read_data[16];
        bank_id[collect_bank][collect_item[LANE_BITS-1:0]] <= epoch_read_data[31:24];
        bank_length[collect_bank][collect_item[LANE_BITS-1:0]] <= epoch_read_data[15:8];
      end
    end
  end

  logic       match_valid;
  logic [3:0] match_satellite;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= bind_step[3] && collect_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    match_satellite <= LANES == 3 ? 4'(collect_item / SLOT_BITS'(3)) : 4'(collect_item >> LANE_BITS);
  end

  // stage 1: each live slot, in slot order, takes the first present record with its id that is not taken
  logic             match_bank;
  logic [LANES-1:0][LANES-1:0] match_pick;
  logic [LANES-1:0] match_continue;
  logic [LANES-1:0] match_taken;

  assign match_bank = match_satellite[0];

  always_comb begin
    logic [LANES-1:0] taken;
    logic [LANES-1:0] candidates;
    taken = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int q = 0; q < LANES; q++) begin
        candidates[q] = bank_slot[match_bank][i][23:22] == STATE_LIVE
                        && bank_present[match_bank][q]
                        && bank_slot[match_bank][i][31:24] == bank_id[match_bank][q]
                        && !taken[q];
      end
      match_pick[i] = candidates & (~candidates + 1'b1);
      match_continue[i] = |candidates;
      taken = taken | match_pick[i];
    end
    match_taken = taken;
  end

  logic             continue_valid;
  logic [3:0]       continue_satellite;
  logic [LANES-1:0][LANES-1:0] continue_pick;
  logic [LANES-1:0] continue_slot;
  logic [LANES-1:0] continue_taken;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      continue_valid <= 1'b0;
    end else begin
      continue_valid <= match_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    continue_satellite <= match_satellite;
    continue_pick <= match_pick;
    continue_slot <= match_continue;
    continue_taken <= match_taken;
  end

  // stage 2: each present record left over, in record order, is born into the lowest free slot or waits
  logic             birth_bank;
  logic [LANES-1:0][LANES-1:0] birth_slot_pick;
  logic [LANES-1:0] birth_slot;
  logic [LANES-1:0] birth_waiting;
  logic [LANES-1:0] old_waiting;

  assign birth_bank = continue_satellite[0];
  assign old_waiting = pending[continue_satellite * LANES +: LANES];

  always_comb begin
    logic [LANES-1:0] free_left;
    logic [LANES-1:0] lowest;
    for (int i = 0; i < LANES; i++) begin
      free_left[i] = bank_slot[birth_bank][i][23:22] == STATE_FREE;
      birth_slot_pick[i] = '0;
    end
    birth_slot = '0;
    birth_waiting = '0;
    for (int q = 0; q < LANES; q++) begin
      lowest = free_left & (~free_left + 1'b1);
      if (bank_present[birth_bank][q] && !continue_taken[q]) begin
        if (free_left != '0) begin
          for (int i = 0; i < LANES; i++) begin
            if (lowest[i]) begin
              birth_slot_pick[i] = birth_slot_pick[i] | (LANES'(1) << q);
            end
          end
          birth_slot = birth_slot | lowest;
          free_left = free_left & ~lowest;
        end else begin
          birth_waiting[q] = 1'b1;
        end
      end
    end
  end

  logic [3:0]       bound_satellite;
  logic [LANES-1:0][LANES-1:0] bound_continue_pick;
  logic [LANES-1:0] bound_continue;
  logic [LANES-1:0][LANES-1:0] bound_birth_pick;
  logic [LANES-1:0] bound_birth;
  logic [LANES-1:0] bound_waiting;
  logic [LANES-1:0] bound_old_waiting;
  logic [7:0]       bound_id [LANES];
  logic [7:0]       bound_length [LANES];

  // The record fields are held here because the write-back of the last slots overlaps the collection of the
  // satellite two items on, which reuses this bank.
  always_ff @(posedge engine_clk) begin
    if (continue_valid) begin
      bound_id <= bank_id[birth_bank];
      bound_length <= bank_length[birth_bank];
      bound_satellite <= continue_satellite;
      bound_continue_pick <= continue_pick;
      bound_continue <= continue_slot;
      bound_birth_pick <= birth_slot_pick;
      bound_birth <= birth_slot;
      bound_waiting <= birth_waiting;
      bound_old_waiting <= old_waiting;
    end
  end

  // slot words 3 of the satellite
  logic                 bind_write;
  logic [LANE_BITS-1:0] bind_write_index;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_write <= 1'b0;
      bind_write_index <= '0;
    end else if (continue_valid) begin
      bind_write <= 1'b1;
      bind_write_index <= '0;
    end else if (bind_write) begin
      bind_write <= bind_write_index != LANE_BITS'(LANES - 1);
      bind_write_index <= bind_write_index + 1'b1;
    end
  end

  logic                 bind_write_bank;
  logic [31:0]          bind_write_old;
  logic [31:0]          bind_write_word;
  logic [SLOT_BITS-1:0] bind_write_slot;

  assign bind_write_bank = bound_satellite[0];
  assign bind_write_old = bank_slot[bind_write_bank][bind_write_index];
  assign bind_write_slot = LANES == 3 ? SLOT_BITS'(bound_satellite * LANES + bind_write_index)
                                     : SLOT_BITS'(bound_satellite * LANES) | SLOT_BITS'(bind_write_index);

  always_comb begin
    logic [7:0]           record_id;
    logic [7:0]           record_length;
    logic [LANE_BITS-1:0] record_index;
    logic [LANES-1:0]     pick;
    logic                 at_full_fade;

    pick = bound_continue[bind_write_index] ? bound_continue_pick[bind_write_index]
                                            : bound_birth_pick[bind_write_index];
    record_id = '0;
    record_length = '0;
    record_index = '0;
    for (int q = 0; q < LANES; q++) begin
      if (pick[q]) begin
        record_id = record_id | bound_id[q];
        record_length = record_length | bound_length[q];
        record_index = record_index | LANE_BITS'(q);
      end
    end
    at_full_fade = bind_write_old[21:14] == bind_write_old[13:6];

    bind_write_word = bind_write_old;
    if (bound_continue[bind_write_index]) begin
      bind_write_word[23:22] = STATE_LIVE;
      if (at_full_fade) begin
        bind_write_word[21:14] = record_length;
        bind_write_word[13:6] = record_length;
      end
      bind_write_word[5:0] = LANES == 3 ? 6'(bound_satellite * LANES + record_index)
                                        : 6'(bind_write_slot[SLOT_BITS-1:LANE_BITS] * LANES) | 6'(record_index);
    end else if (bind_write_old[23:22] == STATE_LIVE) begin
      bind_write_word[23:22] = STATE_DYING_ENTRY;
    end else if (bound_birth[bind_write_index]) begin
      bind_write_word[31:24] = record_id;
      bind_write_word[23:22] = STATE_LIVE;
      bind_write_word[21:14] = 8'd0;
      bind_write_word[13:6] = record_length;
      bind_write_word[5:0] = LANES == 3 ? 6'(bound_satellite * LANES + record_index)
                                        : 6'(bind_write_slot[SLOT_BITS-1:LANE_BITS] * LANES) | 6'(record_index);
    end
  end

  // update: decision on slot word 3
  logic [SLOT_BITS-1:0] decide_slot;
  logic [3:0]           decide_satellite;
  logic [LANES-1:0]     decide_pending;
  logic [LANE_BITS-1:0] decide_pending_index;
  logic [1:0]           decide_state;
  logic [7:0]           decide_count;
  logic [7:0]           decide_length;
  logic [7:0]           count_down;
  logic [7:0]           count_up;
  logic                 decide_birth;
  logic                 decide_live;
  logic                 decide_entry;
  logic                 decide_dying;
  logic                 decide_freed;
  logic                 decide_load;
  logic                 decide_moves;
  logic [5:0]           decide_record;
  logic [1:0]           decide_new_state;
  logic [31:0]          decide_word;
  logic [7:0]           decide_fade_count;

  assign decide_slot = issue_index;
  assign decide_satellite = LANES == 3 ? 4'(decide_slot / SLOT_BITS'(3)) : 4'(decide_slot >> LANE_BITS);
  assign decide_pending = pending[decide_satellite * LANES +: LANES];
  assign decide_state = state_read_data[23:22];
  assign decide_count = state_read_data[21:14];
  assign decide_length = state_read_data[13:6];
  assign count_down = decide_count == 8'd0 ? 8'd0 : decide_count - 8'd1;
  assign count_up = decide_count >= decide_length ? decide_length : decide_count + 8'd1;

  always_comb begin
    decide_pending_index = '0;
    for (int q = LANES - 1; q >= 0; q--) begin
      if (decide_pending[q]) begin
        decide_pending_index = LANE_BITS'(q);
      end
    end
  end

  // A slot that is free before the visit, or that the visit frees (a dying-entry slot of fade_length 0, a dying
  // slot whose count reaches 0), takes the satellite's lowest pending birth in the same visit, so that a birth
  // waits for no pass after the one that frees its slot.
  assign decide_live = decide_state == STATE_LIVE;
  assign decide_entry = decide_state == STATE_DYING_ENTRY;
  assign decide_dying = decide_state == STATE_DYING;
  assign decide_freed = (decide_entry && decide_length == 8'd0) || (decide_dying && count_down == 8'd0);
  assign decide_birth = (decide_state == STATE_FREE || decide_freed) && decide_pending != '0;
  assign decide_load = decide_birth || (decide_live && pass_n == 9'd0);
  assign decide_moves = decide_live || (decide_dying && !decide_freed);
  assign decide_fade_count = decide_live && pass_n != 9'd0 ? count_up : decide_dying ? count_down : decide_count;
  assign decide_record = decide_birth ? (LANES == 3 ? 6'(decide_satellite * LANES + decide_pending_index)
                                                    : 6'(decide_satellite * LANES) | 6'(decide_pending_index))
                                      : state_read_data[5:0];

  always_comb begin
    if (decide_birth || decide_live) begin
      decide_new_state = STATE_LIVE;
    end else if ((decide_entry || decide_dying) && !decide_freed) begin
      decide_new_state = STATE_DYING;
    end else begin
      decide_new_state = STATE_FREE;
    end

    decide_word = state_read_data;
    if (decide_birth) begin
      decide_word = {8'd0, STATE_LIVE, 8'd0, 8'd0, decide_record};
    end else if (decide_live) begin
      if (pass_n != 9'd0) begin
        decide_word[21:14] = count_up;
      end
    end else if (decide_entry) begin
      decide_word[23:22] = decide_new_state;
    end else if (decide_dying) begin
      decide_word[23:22] = decide_new_state;
      decide_word[21:14] = count_down;
    end
  end

  // decision bundles, each held for four cycles
  logic                 first_birth;
  logic                 first_entry;
  logic                 first_load;
  logic                 first_zero;
  logic                 first_reads;
  logic                 first_clamp;
  logic [8:0]           first_factor;
  logic [8:0]           first_phase_factor;
  logic                 first_dying_moves;
  logic [5:0]           first_record;
  logic [31:0]          first_word;
  logic [SLOT_BITS-1:0] first_slot;

  logic                 second_birth;
  logic                 second_zero;
  logic [31:0]          second_word;
  logic [SLOT_BITS-1:0] second_slot;

  logic                 third_birth;
  logic [31:0]          third_word;
  logic [SLOT_BITS-1:0] third_slot;

  // pending flags: a late birth clears its own, a binding rewrites its satellite's. Each flag is decoded on its
  // own, since Yosys's reading of a variable-index write in this process dropped the clear.
  logic [SLOTS-1:0] pending_next;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      pending_next[j] = pending[j];
      if (update_step[4] && first_birth) begin
        if (first_record[SLOT_BITS-1:0] == SLOT_BITS'(j)) begin
          pending_next[j] = 1'b0;
        end
      end else if (bind_write && bind_write_index == '0) begin
        if (bound_satellite == 4'(j / LANES)) begin
          pending_next[j] = bound_waiting[j % LANES];
        end
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_births <= '0;
      live_collect <= '0;
    end else begin
      if (issue_update && issue_index == '0) begin
        live_collect <= '0;
      end else if (update_step[3] && decide_new_state != STATE_FREE) begin
        // lane of the slot: satellite mod LANES at 2 and 4, slot mod 3 at LANES = 3
        live_collect[LANES == 3 ? LANE_BITS'(decide_slot % SLOT_BITS'(3))
                                : decide_slot[2 * LANE_BITS - 1:LANE_BITS]] <= 1'b1;
      end

      pending <= pending_next;
      if (update_step[4] && first_birth) begin
        pending_births <= pending_births - 8'd1;
      end else if (bind_write && bind_write_index == '0) begin
        pending_births <= pending_births - flag_count(bound_old_waiting) + flag_count(bound_waiting);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (update_step[3]) begin
      first_birth <= decide_birth;
      first_entry <= decide_entry && !decide_birth;
      first_load <= decide_load;
      first_zero <= decide_new_state == STATE_FREE;
      first_reads <= decide_birth || decide_live;
      first_clamp <= decide_birth || decide_live;
      first_factor <= decide_load ? pass_n : {8'd0, decide_live};
      first_phase_factor <= decide_load ? pass_n : {8'd0, decide_moves};
      first_dying_moves <= decide_dying && !decide_freed;
      first_record <= decide_record;
      first_word <= decide_word;
      first_slot <= decide_slot;
    end
    if (update_step[7]) begin
      second_birth <= first_birth;
      second_zero <= first_zero;
      second_word <= first_word;
      second_slot <= first_slot;
    end
    if (update_step[11]) begin
      third_birth <= second_birth;
      third_word <= second_word;
      third_slot <= second_slot;
    end
  end

  // held words and fields
  logic [31:0] word2_hold;
  logic [31:0] word1_hold;
  logic [31:0] word0_hold;
  logic [7:0]  record_id_hold;
  logic [7:0]  record_length_hold;
  logic [15:0] amplitude_hold;
  logic [31:0] accumulate_result;

  always_ff @(posedge engine_clk) begin
    if (update_step[4]) begin
      word2_hold <= state_read_data;
    end
    if (update_step[5]) begin
      word1_hold <= state_read_data;
    end
    if (update_step[6]) begin
      word0_hold <= state_read_data;
    end
    if (update_step[9]) begin
      record_id_hold <= epoch_read_data[31:24];
      record_length_hold <= epoch_read_data[15:8];
    end
    if (update_step[10]) begin
      amplitude_hold <= accumulate_result[31:16];
    end
  end

  // Accumulator pipeline for amplitude, phase and delay, whose tree stages fall in steps 6, 7 and 8. The tree
  // reduces rate x (n, 1 or 0) to carry-save form, two stages add the base in halves, the last one clamps.
  localparam int SUM_BITS = 35;
  localparam int LOW_BITS = 18;

  function automatic logic [2 * SUM_BITS - 1:0] compress(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b,
                                                         logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // operands
  logic       operand_valid;
  logic       operand_amplitude;
  logic       operand_phase;
  logic       operand_load;
  logic       operand_clamp;
  logic       operand_entry;
  logic       operand_state_rate;
  logic [8:0] operand_factor;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= update_step[5] || update_step[6] || update_step[7];
    end
  end

  always_ff @(posedge engine_clk) begin
    operand_amplitude <= update_step[5];
    operand_phase <= update_step[6];
    operand_factor <= update_step[6] ? first_phase_factor : first_factor;
    operand_load <= first_load;
    operand_clamp <= first_clamp && !update_step[6];
    operand_entry <= first_entry && update_step[5];
    operand_state_rate <= first_dying_moves && update_step[6];
  end

  // tree stage
  logic [15:0]         tree_rate;
  logic [SUM_BITS-1:0] tree_row [0:8];
  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  assign tree_rate = operand_state_rate ? word2_hold[15:0] : epoch_read_data[15:0];

  always_comb begin
    logic [SUM_BITS-1:0] level1 [0:5];
    logic [SUM_BITS-1:0] level2 [0:3];
    logic [SUM_BITS-1:0] level3 [0:2];
    for (int i = 0; i < 9; i++) begin
      tree_row[i] = operand_factor[i] ? SUM_BITS'({{(SUM_BITS - 16){tree_rate[15]}}, tree_rate}) << i : '0;
    end
    for (int g = 0; g < 3; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(tree_row[3 * g], tree_row[3 * g + 1], tree_row[3 * g + 2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {tree_carry, tree_sum} = compress(level3[0], level3[1], level3[2]);
  end

  logic                low_valid;
  logic                low_amplitude;
  logic                low_phase;
  logic                low_load;
  logic                low_clamp;
  logic                low_entry;
  logic [15:0]         low_start;
  logic [SUM_BITS-1:0] low_sum;
  logic [SUM_BITS-1:0] low_carry;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= operand_valid;
    end
  end

  // addend scaling: amplitude rate << 4, phase rate << 10
  always_ff @(posedge engine_clk) begin
    low_amplitude <= operand_amplitude;
    low_phase <= operand_phase;
    low_load <= operand_load;
    low_clamp <= operand_clamp;
    low_entry <= operand_entry;
    low_start <= operand_entry ? epoch_read_data[15:0] : epoch_read_data[31:16];
    if (operand_amplitude) begin
      low_sum <= tree_sum << 4;
      low_carry <= tree_carry << 4;
    end else if (operand_phase) begin
      low_sum <= tree_sum << 10;
      low_carry <= tree_carry << 10;
    end else begin
      low_sum <= tree_sum;
      low_carry <= tree_carry;
    end
  end

  // low-half stage
  logic [31:0]           low_base;
  logic [SUM_BITS-1:0]   base_sum;
  logic [SUM_BITS-1:0]   base_carry;
  logic [LOW_BITS:0]     low_half;

  always_comb begin
    if (low_load) begin
      low_base = {low_start, 16'd0};
    end else if (low_entry) begin
      low_base = {word2_hold[31:16], low_start};
    end else if (low_amplitude) begin
      low_base = word2_hold;
    end else if (low_phase) begin
      low_base = word1_hold;
    end else begin
      low_base = word0_hold;
    end
    {base_carry, base_sum} = compress(SUM_BITS'(low_base), low_sum, low_carry);
    low_half = {1'b0, base_sum[LOW_BITS-1:0]} + {1'b0, base_carry[LOW_BITS-1:0]};
  end

  logic                         high_valid;
  logic                         high_amplitude;
  logic                         high_delay;
  logic                         high_clamp;
  logic [LOW_BITS-1:0]          high_low_half;
  logic                         high_low_carry;
  logic [SUM_BITS-LOW_BITS-1:0] high_sum;
  logic [SUM_BITS-LOW_BITS-1:0] high_carry;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    high_amplitude <= low_amplitude;
    high_delay <= !low_amplitude && !low_phase;
    high_clamp <= low_clamp;
    high_low_half <= low_half[LOW_BITS-1:0];
    high_low_carry <= low_half[LOW_BITS];
    high_sum <= base_sum[SUM_BITS-1:LOW_BITS];
    high_carry <= base_carry[SUM_BITS-1:LOW_BITS];
  end

  // high-half stage, carry in through an extra low bit
  logic [SUM_BITS-LOW_BITS-1:0] high_half;
  logic                       clamp_valid;
  logic               clamp_amplitude;
  logic               clamp_delay;
  logic               clamp_enable;
  logic signed [34:0] clamp_sum;

  assign high_half = (SUM_BITS-LOW_BITS)'(({high_sum, 1'b1} + {high_carry, high_low_carry}) >> 1);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= high_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    clamp_amplitude <= high_amplitude;
    clamp_delay <= high_delay;
    clamp_enable <= high_clamp;
    clamp_sum <= {high_half, high_low_half};
  end

  // clamp stage
  logic [34:0] clamp_limit;
  logic        clamp_low;
  logic        clamp_high;
  logic        clamp_applies;

  assign clamp_limit = clamp_delay ? DELAY_LIMIT : AMPLITUDE_LIMIT;
  assign clamp_low = clamp_sum < 0;
  assign clamp_high = clamp_sum > $signed(clamp_limit);
  assign clamp_applies = clamp_valid && clamp_enable;

  always_ff @(posedge engine_clk) begin
    if (clamp_applies && clamp_low) begin
      accumulate_result <= 32'd0;
    end else if (clamp_applies && clamp_high) begin
      accumulate_result <= clamp_limit[31:0];
    end else begin
      accumulate_result <= clamp_sum[31:0];
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_clamp <= 1'b0;
      amplitude_clamp <= 1'b0;
    end else begin
      delay_clamp <= clamp_applies && clamp_delay && (clamp_low || clamp_high);
      amplitude_clamp <= clamp_applies && clamp_amplitude && (clamp_low || clamp_high);
    end
  end

  // memory ports
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_enable <= 1'b0;
      state_write_enable <= 1'b0;
      epoch_read_enable <= 1'b0;
    end else begin
      state_read_enable <= issue_bind || issue_update || (|update_step[3:1]);
      state_write_enable <= issue_clear || bind_write || (|update_step[13:10]);
      if (update_step[3]) begin
        epoch_read_enable <= decide_birth || decide_live || decide_entry;
      end else if (|update_step[6:4]) begin
        epoch_read_enable <= first_reads;
      end else begin
        epoch_read_enable <= issue_bind;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    // STATE reads
    if (update_step[1]) begin
      state_read_address <= {6'(issue_index), 2'd2};
    end else if (update_step[2]) begin
      state_read_address <= {6'(issue_index), 2'd1};
    end else if (update_step[3]) begin
      state_read_address <= {6'(issue_index), 2'd0};
    end else begin
      state_read_address <= {6'(issue_index), 2'd3};
    end

    // STATE writes
    if (issue_clear) begin
      state_write_address <= {6'(issue_index), 2'd3};
      state_write_data <= 32'd0;
    end else if (bind_write) begin
      state_write_address <= {6'(bind_write_slot), 2'd3};
      state_write_data <= bind_write_word;
    end else if (update_step[10]) begin
      state_write_address <= {6'(second_slot), 2'd2};
      state_write_data <= accumulate_result;
    end else if (update_step[11]) begin
      state_write_address <= {6'(second_slot), 2'd1};
      state_write_data <= accumulate_result;
    end else if (update_step[12]) begin
      state_write_address <= {6'(third_slot), 2'd0};
      state_write_data <= accumulate_result;
    end else begin
      state_write_address <= {6'(third_slot), 2'd3};
      if (third_birth) begin
        state_write_data <= {record_id_hold, third_word[23:14], record_length_hold, third_word[5:0]};
      end else begin
        state_write_data <= third_word;
      end
    end

    // EPOCH reads; a dying entry reads its phase rate from the other buffer, which the host cannot write
    // before the first update pass ends
    if (update_step[3]) begin
      if (decide_entry && !decide_birth) begin
        epoch_read_address <= {!record_buffer, decide_record, 2'd2};
      end else begin
        epoch_read_address <= {record_buffer, decide_record, 2'd3};
      end
    end else if (update_step[4]) begin
      epoch_read_address <= {record_buffer, first_record, 2'd2};
    end else if (update_step[5]) begin
      epoch_read_address <= {record_buffer, first_record, 2'd1};
    end else if (update_step[6]) begin
      epoch_read_address <= {record_buffer, first_record, 2'd0};
    end else begin
      epoch_read_address <= {record_buffer, 6'(issue_index), 2'd0};
    end
  end

  // tap unit and tap bus
  logic [15:0]          sample_amplitude;
  logic                 tap_unit_valid;
  logic [SLOT_BITS-1:0] tap_slot;

  // A birth with a fade-in starts at envelope 0; the unit gets a full envelope and a zero amplitude instead,
  // since the record's fade length arrives after the division has started.
  // The divider takes its operands from the decision in step 3, eight cycles before the sample.
  assign sample_amplitude = second_birth && record_length_hold != 8'd0 ? 16'd0 : amplitude_hold;

  mpr_tap_unit tap_unit (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .fade_count       (decide_fade_count),
    .fade_length      (decide_length),
    .envelope_full    (decide_birth),
    .sample_valid     (update_step[11]),
    .sample_zero      (second_zero),
    .sample_amplitude (sample_amplitude),
    .sample_phase     (accumulate_result[31:22]),
    .sample_delay     (accumulate_result[31:18]),
    .tap_valid        (tap_unit_valid),
    .tap_data         (tap_data)
  );

  assign tap_we = tap_unit_valid;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_slot <= '0;
    end else if (update_step[15]) begin
      tap_slot <= third_slot;
    end
  end

  // slot j is satellite s = j / LANES, tap t = j % LANES. At LANES = 2 and 4 it is lane s % LANES, entry
  // (s / LANES) * LANES + t. At LANES = 3 it is lane t, entry (s - t) mod 16, since lane t renders tap t of
  // every satellite and reads satellite (e + t) mod 16 at entry e (mpr_shared_lane).
  if (LANES == 4) begin : map_four
    assign tap_lane = tap_slot[3:2];
    assign tap_entry = {tap_slot[5:4], tap_slot[1:0]};
  end else if (LANES == 3) begin : map_three
    logic [3:0] tap_satellite;
    logic [1:0] tap_position;
    assign tap_satellite = 4'(tap_slot / SLOT_BITS'(3));
    assign tap_position = 2'(tap_slot % SLOT_BITS'(3));
    assign tap_lane = tap_position;
    assign tap_entry = tap_satellite - 4'(tap_position);
  end else begin : map_two
    assign tap_lane = {1'b0, tap_slot[1]};
    assign tap_entry = {tap_slot[4:2], tap_slot[0]};
  end

endmodule
