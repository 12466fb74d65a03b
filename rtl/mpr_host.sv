// Host port: AXI4-Stream in and out, packet parser, registers and buffer bookkeeping.
// Inbound words cross to clk_smp through one Gray-pointer FIFO, and answers and
// status packets go back through another. On clk_smp we take one packet at a
// time: tap sets are written to the inactive EPOCH buffer and validated only when
// tlast comes with the last word, register writes are staged and applied at
// tlast, and register reads are answered whole or dropped. Each strobe either
// activates the inactive buffer or reports a missing set, and queues a status packet.
module mpr_host #(
  parameter int LANES = 4
) (
  input  logic             clk_host,
  input  logic             rst_host_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,
  input  logic             strobe,
  input  logic [15:0]      strobe_epoch,
  input  logic             engine_stall,
  input  logic             input_error,
  input  logic             delay_clamp,
  input  logic             amplitude_clamp,
  input  logic [7:0]       pending_births,
  output logic             epoch_we,
  output logic [8:0]       epoch_addr,
  output logic [31:0]      epoch_wdata,
  output logic             activate,
  output logic             active_buffer,
  output logic [LANES-1:0] lane_enable,
  output logic [4:0]       out_shift
);
  localparam int SET_WORDS = 64 * LANES;
  localparam logic [7:0] LAST_SET_WORD = 8'(SET_WORDS - 1);
  localparam logic [31:0] ID_VALUE = 32'h4D50_5200 + 32'(LANES);

  localparam logic [3:0] TYPE_TAP_SET = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_STATUS = 4'd4;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_CONTROL = 3'd1;
  localparam logic [2:0] ADDRESS_STATUS = 3'd2;
  localparam logic [2:0] ADDRESS_COUNTERS = 3'd3;
  localparam logic [2:0] ADDRESS_EPOCH = 3'd4;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_TAP_SET,
    PARSE_WRITE,
    PARSE_DROP,
    PARSE_ANSWER
  } parse_state_t;

  // clk_smp reset state seen on clk_host
  logic smp_running;
  logic smp_running_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_running <= 1'b0;
    end else begin
      smp_running <= 1'b1;
    end
  end

  mpr_sync u_smp_running_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (smp_running),
    .q     (smp_running_host)
  );

  // inbound FIFO
  logic        inbound_ready;
  logic        in_valid;
  logic        in_ready;
  logic        in_last;
  logic [31:0] in_data;

  assign s_axis_tready = inbound_ready & smp_running_host;

  mpr_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_inbound_fifo (
    .write_clk   (clk_host),
    .write_rst_n (rst_host_n),
    .write_valid (s_axis_tvalid & smp_running_host),
    .write_data  ({s_axis_tlast, s_axis_tdata}),
    .write_ready (inbound_ready),
    .write_free  (),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_valid  (in_valid),
    .read_data   ({in_last, in_data}),
    .read_ready  (in_ready)
  );

  // outbound FIFO
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic [4:0]  out_free;

  mpr_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_outbound_fifo (
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_valid (out_valid),
    .write_data  ({out_last, out_data}),
    .write_ready (),
    .write_free  (out_free),
    .read_clk    (clk_host),
    .read_rst_n  (rst_host_n),
    .read_valid  (m_axis_tvalid),
    .read_data   ({m_axis_tlast, m_axis_tdata}),
    .read_ready  (m_axis_tready)
  );

  // parser and bookkeeping state
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic [7:0]   word_index;
  logic [7:0]   word_index_next;
  logic [15:0]  packet_field;
  logic [15:0]  packet_field_next;
  logic [2:0]   packet_remaining;
  logic [2:0]   packet_remaining_next;

  logic [1:0]   valid;
  logic [1:0]   valid_next;
  logic [15:0]  buffer_epoch [2];
  logic         active;
  logic         inactive;
  logic [15:0]  last_epoch;
  logic         seen;
  logic         set_ready;
  logic         missing_event;

  logic [LANES-1:0] lane_enable_staged;
  logic [4:0]       out_shift_staged;
  logic             status_enable_staged;
  logic             control_staged;
  logic [5:0]       status_clear_staged;
  logic [LANES-1:0] lane_enable_staged_next;
  logic [4:0]       out_shift_staged_next;
  logic             status_enable_staged_next;
  logic             control_staged_next;
  logic [5:0]       status_clear_staged_next;
  logic             status_enable;

  logic [5:0]  status_bits;
  logic [5:0]  status_bits_next;
  logic [5:0]  status_clear;
  logic        birth_pending;
  logic [7:0]  missing_count;
  logic [7:0]  missing_count_next;
  logic [7:0]  malformed_count;
  logic [7:0]  malformed_count_next;
  logic [7:0]  dropped_count;
  logic [7:0]  dropped_count_next;

  logic        status_request;
  logic [1:0]  status_word;
  logic [6:0]  status_snapshot;
  logic [31:0] counters_snapshot;
  logic        status_start;
  logic        status_drop;

  logic        tap_write;
  logic        set_first;
  logic        set_complete;
  logic        write_apply;
  logic        answer_start;
  logic        answer_drop;
  logic        malformed_event;
  logic [2:0]  read_address;
  logic [31:0] read_value;

  // header fields
  logic [3:0]  header_type;
  logic [11:0] header_length;
  logic [15:0] header_field;
  logic        tap_set_header_ok;
  logic        register_range_ok;
  logic        answer_fits;
  logic        out_busy;

  assign header_type = in_data[31:28];
  assign header_length = in_data[27:16];
  assign header_field = in_data[15:0];
  assign tap_set_header_ok = (header_length == 12'(SET_WORDS)) && (!seen || header_field == last_epoch + 16'd1);
  assign register_range_ok = (header_length >= 12'd1) && (header_length <= 12'd4) && (header_field <= 16'd4)
                             && ({1'b0, header_field[2:0]} + {1'b0, header_length[2:0]} <= 4'd5);
  assign answer_fits = out_free >= {2'b00, header_length[2:0]} + 5'd1;
  assign out_busy = status_request || (status_word != 2'd0);

  // strobe decision
  assign inactive = ~active;
  assign set_ready = valid[inactive] && (buffer_epoch[inactive] == strobe_epoch);
  assign activate = strobe & set_ready;
  assign missing_event = strobe & ~set_ready;
  assign active_buffer = active;

  // parser
  always_comb begin
    parse_state_next = parse_state;
    word_index_next = word_index;
    packet_field_next = packet_field;
    packet_remaining_next = packet_remaining;
    lane_enable_staged_next = lane_enable_staged;
    out_shift_staged_next = out_shift_staged;
    status_enable_staged_next = status_enable_staged;
    control_staged_next = control_staged;
    status_clear_staged_next = status_clear_staged;
    in_ready = 1'b0;
    tap_write = 1'b0;
    set_first = 1'b0;
    set_complete = 1'b0;
    write_apply = 1'b0;
    answer_start = 1'b0;
    answer_drop = 1'b0;
    malformed_event = 1'b0;

    case (parse_state)
      PARSE_HEADER: begin
        in_ready = 1'b1;
        word_index_next = '0;
        packet_field_next = header_field;
        packet_remaining_next = header_length[2:0];
        control_staged_next = 1'b0;
        status_clear_staged_next = '0;
        if (in_valid) begin
          case (header_type)
            TYPE_TAP_SET: begin
              if (tap_set_header_ok && in_last) begin
                // a header alone is a short set, so it invalidates the buffer like a first payload word
                in_ready = !engine_stall && !strobe;
                set_first = in_ready;
                malformed_event = in_ready;
              end else if (tap_set_header_ok) begin
                parse_state_next = PARSE_TAP_SET;
              end else begin
                malformed_event = 1'b1;
                if (!in_last) begin
                  parse_state_next = PARSE_DROP;
                end
              end
            end
            TYPE_WRITE: begin
              if (register_range_ok && !in_last) begin
                parse_state_next = PARSE_WRITE;
              end else begin
                malformed_event = 1'b1;
                if (!in_last) begin
                  parse_state_next = PARSE_DROP;
                end
              end
            end
            TYPE_READ: begin
              if (register_range_ok && in_last) begin
                // a read waits while a status packet is queued or being written
                in_ready = !out_busy;
                if (!out_busy && answer_fits) begin
                  answer_start = 1'b1;
                  parse_state_next = PARSE_ANSWER;
                end else if (!out_busy) begin
                  answer_drop = 1'b1;
                end
              end else begin
                malformed_event = 1'b1;
                if (!in_last) begin
                  parse_state_next = PARSE_DROP;
                end
              end
            end
            default: begin
              malformed_event = 1'b1;
              if (!in_last) begin
                parse_state_next = PARSE_DROP;
              end
            end
          endcase
        end
      end

      PARSE_TAP_SET: begin
        // payload writes wait for the engine and for the strobe decision
        in_ready = !engine_stall && !strobe;
        if (in_valid && in_ready) begin
          tap_write = 1'b1;
          set_first = word_index == 8'd0;
          word_index_next = word_index + 8'd1;
          if (in_last) begin
            parse_state_next = PARSE_HEADER;
            if (word_index == LAST_SET_WORD) begin
              set_complete = 1'b1;
            end else begin
              malformed_event = 1'b1;
            end
          end else if (word_index == LAST_SET_WORD) begin
            malformed_event = 1'b1;
            parse_state_next = PARSE_DROP;
          end
        end
      end

      PARSE_WRITE: begin
        in_ready = 1'b1;
        if (in_valid) begin
          packet_field_next = packet_field + 16'd1;
          packet_remaining_next = packet_remaining - 3'd1;
          if (packet_field[2:0] == ADDRESS_CONTROL) begin
            lane_enable_staged_next = in_data[LANES-1:0];
            out_shift_staged_next = in_data[8:4];
            status_enable_staged_next = in_data[12];
            control_staged_next = 1'b1;
          end
          if (packet_field[2:0] == ADDRESS_STATUS) begin
            status_clear_staged_next = in_data[5:0];
          end
          if (in_last) begin
            parse_state_next = PARSE_HEADER;
            if (packet_remaining == 3'd1) begin
              write_apply = 1'b1;
            end else begin
              malformed_event = 1'b1;
            end
          end else if (packet_remaining == 3'd1) begin
            malformed_event = 1'b1;
            parse_state_next = PARSE_DROP;
          end
        end
      end

      PARSE_DROP: begin
        in_ready = 1'b1;
        if (in_valid && in_last) begin
          parse_state_next = PARSE_HEADER;
        end
      end

      PARSE_ANSWER: begin
        packet_field_next = packet_field + 16'd1;
        packet_remaining_next = packet_remaining - 3'd1;
        if (packet_remaining == 3'd1) begin
          parse_state_next = PARSE_HEADER;
        end
      end

      default: begin
        parse_state_next = PARSE_HEADER;
      end
    endcase
  end

  // register read
  assign read_address = packet_field[2:0];
  assign birth_pending = |pending_births;

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {19'd0, status_enable, 3'd0, out_shift, 4'(lane_enable)};
      ADDRESS_STATUS: read_value = {25'd0, birth_pending, status_bits};
      ADDRESS_COUNTERS: read_value = {pending_births, dropped_count, malformed_count, missing_count};
      ADDRESS_EPOCH: read_value = {13'd0, valid[1], valid[0], active, last_epoch};
      default: read_value = '0;
    endcase
  end

  // outbound words
  assign status_start = status_request && (parse_state != PARSE_ANSWER) && (out_free >= 5'd3);
  assign status_drop = status_request && (parse_state != PARSE_ANSWER) && (out_free < 5'd3);

  always_comb begin
    out_valid = 1'b0;
    out_last = 1'b0;
    out_data = '0;
    if (answer_start) begin
      out_valid = 1'b1;
      out_data = in_data;
    end else if (parse_state == PARSE_ANSWER) begin
      out_valid = 1'b1;
      out_last = packet_remaining == 3'd1;
      out_data = read_value;
    end else if (status_start) begin
      out_valid = 1'b1;
      out_data = {TYPE_STATUS, 12'd2, last_epoch};
    end else if (status_word == 2'd1) begin
      out_valid = 1'b1;
      out_data = {25'd0, status_snapshot};
    end else if (status_word == 2'd2) begin
      out_valid = 1'b1;
      out_last = 1'b1;
      out_data = counters_snapshot;
    end
  end

  // status and counters
  assign status_clear = write_apply ? status_clear_staged_next : 6'd0;
  assign status_bits_next = (status_bits & ~status_clear)
                            | {answer_drop | status_drop, malformed_event, amplitude_clamp, delay_clamp,
                               missing_event, input_error};
  assign missing_count_next = missing_count + 8'((missing_event && missing_count != 8'hFF) ? 1 : 0);
  assign malformed_count_next = malformed_count + 8'((malformed_event && malformed_count != 8'hFF) ? 1 : 0);
  assign dropped_count_next = dropped_count + 8'(((answer_drop || status_drop) && dropped_count != 8'hFF) ? 1 : 0);

  // buffer valid bits
  always_comb begin
    valid_next = valid;
    if (set_first || missing_event) begin
      valid_next[inactive] = 1'b0;
    end
    if (set_complete) begin
      valid_next[inactive] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
      word_index <= '0;
      packet_field <= '0;
      packet_remaining <= '0;
      lane_enable_staged <= '0;
      out_shift_staged <= '0;
      status_enable_staged <= 1'b0;
      control_staged <= 1'b0;
      status_clear_staged <= '0;
      valid <= '0;
      buffer_epoch[0] <= '0;
      buffer_epoch[1] <= '0;
      active <= 1'b0;
      last_epoch <= '0;
      seen <= 1'b0;
      lane_enable <= '1;
      out_shift <= 5'd12;
      status_enable <= 1'b1;
      status_bits <= '0;
      missing_count <= '0;
      malformed_count <= '0;
      dropped_count <= '0;
      status_request <= 1'b0;
      status_word <= 2'd0;
      status_snapshot <= '0;
      counters_snapshot <= '0;
      epoch_we <= 1'b0;
      epoch_addr <= '0;
      epoch_wdata <= '0;
    end else begin
      parse_state <= parse_state_next;
      word_index <= word_index_next;
      packet_field <= packet_field_next;
      packet_remaining <= packet_remaining_next;
      lane_enable_staged <= lane_enable_staged_next;
      out_shift_staged <= out_shift_staged_next;
      status_enable_staged <= status_enable_staged_next;
      control_staged <= control_staged_next;
      status_clear_staged <= status_clear_staged_next;

      // buffer bookkeeping
      valid <= valid_next;
      if (set_first) begin
        buffer_epoch[inactive] <= packet_field_next;
      end
      if (strobe) begin
        last_epoch <= strobe_epoch;
        seen <= 1'b1;
      end
      if (activate) begin
        active <= inactive;
      end

      // EPOCH write port
      epoch_we <= tap_write;
      if (tap_write) begin
        epoch_addr <= {inactive, word_index};
        epoch_wdata <= in_data;
      end

      // CONTROL
      if (write_apply && control_staged_next) begin
        lane_enable <= lane_enable_staged_next;
        out_shift <= out_shift_staged_next;
        status_enable <= status_enable_staged_next;
      end

      // STATUS and COUNTERS
      status_bits <= status_bits_next;
      missing_count <= missing_count_next;
      malformed_count <= malformed_count_next;
      dropped_count <= dropped_count_next;

      // status packet
      if (strobe && status_enable) begin
        status_request <= 1'b1;
        status_snapshot <= {birth_pending, status_bits_next};
        counters_snapshot <= {pending_births, dropped_count_next, malformed_count_next, missing_count_next};
      end else if (status_start || status_drop) begin
        status_request <= 1'b0;
      end
      if (status_start) begin
        status_word <= 2'd1;
      end else if (status_word == 2'd1) begin
        status_word <= 2'd2;
      end else if (status_word == 2'd2) begin
        status_word <= 2'd0;
      end
    end
  end
endmodule
