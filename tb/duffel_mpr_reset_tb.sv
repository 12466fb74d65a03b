// Duffel-MPR reset testbench: rst_n at its minimum length in mid-traffic, swept over every cycle of the
// clk_host to clk_smp crossing, then port accesses from the first cycle after reset (Specification, "Clocks,
// resets and modes"; Interface, "Reset").
`timescale 1ns / 1ps

module duffel_mpr_reset_tb;

  // Time base
  localparam real SMP_PERIOD_NS = 12.218875;
  localparam int REF_RATIO = 8;
  localparam int RESET_SMP_CYCLES = 32;
  localparam real RESET_NS = RESET_SMP_CYCLES * SMP_PERIOD_NS;
  localparam int SET_WORDS = 256;
  localparam int AGE_BINS = 8;
  localparam int CROSSING_CYCLES = 5;
  localparam int ANSWER_WORDS = 5;
  localparam longint WAIT_CYCLES = 20000;
  localparam int STROBE_SPAN_CYCLES = 24;

  // Register values after reset (Specification, "Registers", LANES = 4)
  localparam logic [31:0] ID_VALUE = 32'h4D50_5204;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_10CF;
  localparam logic [31:0] MISSING_SET_BIT = 32'h0000_0002;

  // Packet headers
  localparam logic [31:0] READ_CONTROL_TO_EPOCH = 32'h3004_0001;
  localparam logic [31:0] READ_ID = 32'h3001_0000;

  // Ports
  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_host = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] gen_i = '0;
  logic [7:0] gen_q = '0;
  logic [3:0] gen_sat = '0;
  logic gen_valid = 1'b0;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire dac_valid;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic ep_strobe = 1'b0;
  logic [15:0] ep_num = '0;

  duffel_mpr dut (
    .clk_smp(clk_smp),
    .clk_ref(clk_ref),
    .clk_host(clk_host),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .gen_i(gen_i),
    .gen_q(gen_q),
    .gen_sat(gen_sat),
    .gen_valid(gen_valid),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ep_strobe(ep_strobe),
    .ep_num(ep_num)
  );

  // Run settings
  int iterations = 48;
  int strobe_iterations = 48;
  int host_period_ps = 16000;
  int offset_step_ps;
  int offset_span_ps;
  int lead_ps;
  int max_errors = 20;
  bit judge_first_reset = 1'b1;
  bit armed = 1'b0;
  int error_count = 0;
  bit finished = 1'b0;

  task automatic fail_check(input string message);
    if (finished) return;
    error_count++;
    if (error_count <= 10) $display("check failed at %0t: %s", $time, message);
    if (error_count >= max_errors) finish_run();
  endtask

  // Clocks
  // clk_ref rises with every eighth clk_smp rising edge in the same time step, as the block's PLL gives them.
  longint smp_edges = 0;

  initial begin : sample_clock
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = 1'b1;
      if (smp_edges % REF_RATIO == 0) clk_ref = 1'b1;
      if (smp_edges % REF_RATIO == REF_RATIO / 2) clk_ref = 1'b0;
      smp_edges++;
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = 1'b0;
    end
  end

  initial begin : host_clock
    #(3.217);
    forever begin
      clk_host = 1'b1;
      #((host_period_ps / 2) * 1.0e-3);
      clk_host = 1'b0;
      #((host_period_ps - host_period_ps / 2) * 1.0e-3);
    end
  end

  // Generator: satellites in round robin, so the block locks again after every reset
  logic [3:0] next_satellite = '0;
  logic [31:0] sample_state = 32'h1234_5678;

  always @(negedge clk_smp) begin
    sample_state = sample_state ^ (sample_state << 13);
    sample_state = sample_state ^ (sample_state >> 17);
    sample_state = sample_state ^ (sample_state << 5);
    gen_valid <= 1'b1;
    gen_sat <= next_satellite;
    gen_i <= sample_state[7:0];
    gen_q <= sample_state[15:8];
    next_satellite <= next_satellite + 4'd1;
  end

  // Output: no set has a present record, so every output is zero
  always @(posedge clk_smp) begin
    if (armed && rst_n && dac_valid && (dac_i != '0 || dac_q != '0)) fail_check($sformatf("dac output %03h %03h with no live tap", dac_i, dac_q));
  end

  // Reset checks: neither port may offer or take a transfer while rst_n is low. A clock edge in the time step
  // in which rst_n falls is not judged, since the bench and the block act in either order there.
  realtime reset_fell_at = 0.0;
  always @(posedge clk_host or posedge clk_smp) begin
    if (!rst_n && $realtime > reset_fell_at && (armed || judge_first_reset)) begin
      if (s_axis_tready) fail_check("s_axis_tready high in reset");
      if (m_axis_tvalid) fail_check("m_axis_tvalid high in reset");
    end
  end

  // Edges since the last release, for the release check
  int host_edges_since_release = 0;
  int smp_edges_since_release = 0;
  always @(posedge clk_host) host_edges_since_release++;
  always @(posedge clk_smp) smp_edges_since_release++;

  // After rst_n rises, s_axis_tready stays 0 until both the clk_host and the clk_smp domains have left reset,
  // two edges of each clock
  always @(negedge clk_host) begin
    if (rst_n && armed && s_axis_tready && (host_edges_since_release < 2 || smp_edges_since_release < 3)) begin
      fail_check($sformatf("s_axis_tready high %0d clk_host and %0d clk_smp edges after rst_n rose", host_edges_since_release,
                           smp_edges_since_release));
    end
  end

  // s_axis driver: a queue of words, offered from a falling clk_host edge and taken at the rising one
  logic [32:0] send_queue [$];
  bit offer = 1'b0;
  bit first_offer_open = 1'b0;
  int accepted_words = 0;
  longint write_edge [8];
  int first_accept_host_edges = -1;
  int first_accept_min = 1 << 30;
  int first_accept_max = 0;

  always @(negedge clk_host) begin
    if (send_queue.size() > 0 && rst_n) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= send_queue[0];
      offer = s_axis_tready;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      offer = 1'b0;
    end
  end

  always @(posedge clk_host) begin
    if (offer && rst_n) begin
      void'(send_queue.pop_front());
      accepted_words++;
      for (int w = 7; w > 0; w--) write_edge[w] = write_edge[w - 1];
      write_edge[0] = smp_edges;
      if (first_offer_open) begin
        first_offer_open = 1'b0;
        first_accept_host_edges = host_edges_since_release;
        if (host_edges_since_release < first_accept_min) first_accept_min = host_edges_since_release;
        if (host_edges_since_release > first_accept_max) first_accept_max = host_edges_since_release;
        if (host_edges_since_release <= 2 || smp_edges_since_release <= 2) begin
          fail_check($sformatf("s_axis took a word %0d clk_host and %0d clk_smp edges after rst_n rose, inside the reset synchronisers",
                               host_edges_since_release, smp_edges_since_release));
        end
      end
    end
    offer = 1'b0;
  end

  task automatic queue_packet(input logic [31:0] header_word, input int payload_words, input logic [31:0] base);
    send_queue.push_back({payload_words == 0, header_word});
    for (int i = 0; i < payload_words; i++) send_queue.push_back({i == payload_words - 1, base + 32'(i)});
  endtask

  // m_axis monitor: words in order of arrival, cleared at each reset
  logic [32:0] received [$];
  always @(posedge clk_host) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) received.push_back({m_axis_tlast, m_axis_tdata});
  end

  // Epoch strobe: raised at a clk_ref falling edge and held for one clk_ref period
  task automatic give_strobe(input logic [15:0] epoch);
    @(negedge clk_ref);
    ep_strobe <= 1'b1;
    ep_num <= epoch;
    @(negedge clk_ref);
    ep_strobe <= 1'b0;
  endtask

  task automatic wait_smp(input longint cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // Reset pulse of the minimum length, asserted at any time and released on no particular edge
  task automatic pulse_reset();
    rst_n = 1'b0;
    reset_fell_at = $realtime;
    send_queue.delete();
    #(RESET_NS);
    received.delete();
    host_edges_since_release = 0;
    smp_edges_since_release = 0;
    first_offer_open = 1'b1;
    rst_n = 1'b1;
  endtask

  // Expected m_axis packets after a reset, matched as two ordered streams: answers and status packets
  task automatic check_after_reset(input int iteration, input logic [15:0] epoch, input bit early_strobe);
    logic [32:0] answers [$];
    logic [32:0] statuses [$];
    logic [32:0] got_answers [$];
    logic [32:0] got_statuses [$];
    int position;
    logic [32:0] word;
    if (iteration < 0 && !judge_first_reset) return;
    answers = '{{1'b0, READ_CONTROL_TO_EPOCH}, {1'b0, CONTROL_RESET}, {1'b0, 32'd0}, {1'b0, 32'd0}, {1'b1, 32'd0},
                {1'b0, READ_ID}, {1'b1, ID_VALUE}};
    if (early_strobe) begin
      statuses = '{{1'b0, 16'h4002, 16'(epoch - 16'd1)}, {1'b0, MISSING_SET_BIT}, {1'b1, 32'h0000_0001},
                   {1'b0, 16'h4002, epoch}, {1'b0, MISSING_SET_BIT}, {1'b1, 32'h0000_0001}};
    end else begin
      statuses = '{{1'b0, 16'h4002, epoch}, {1'b0, 32'd0}, {1'b1, 32'd0}};
    end
    position = 0;
    while (position < received.size()) begin
      logic [3:0] kind;
      int length;
      word = received[position];
      kind = word[31:28];
      length = 1 + int'(word[27:16]);
      for (int j = 0; j < length && position < received.size(); j++) begin
        if (kind == 4'd4) got_statuses.push_back(received[position]);
        else got_answers.push_back(received[position]);
        position++;
      end
    end
    // With an early strobe, each answer word carries its register as it stands when the word is written,
    // so STATUS, COUNTERS and EPOCH may show the missing-set decision from some word on (Interface,
    // "Ordering where requests meet").
    if (early_strobe && got_answers.size() == answers.size()) begin
      logic [31:0] after_strobe [3];
      bit decided;
      after_strobe = '{MISSING_SET_BIT, 32'h0000_0001, {16'd0, 16'(epoch - 16'd1)}};
      decided = 1'b0;
      for (int j = 2; j < 5; j++) begin
        word = got_answers[j];
        if (word[31:0] == after_strobe[j - 2]) decided = 1'b1;
        if (decided) answers[j] = {j == 4, after_strobe[j - 2]};
      end
    end
    if (got_answers != answers) begin
      fail_check($sformatf("iteration %0d: %0d answer words after the reset, expected %0d", iteration, got_answers.size(), answers.size()));
      foreach (got_answers[j]) $display("  answer word %0d: %09h", j, got_answers[j]);
    end
    if (got_statuses != statuses) begin
      fail_check($sformatf("iteration %0d: %0d status words after the reset, expected %0d", iteration, got_statuses.size(), statuses.size()));
      foreach (got_statuses[j]) $display("  status word %0d: %09h", j, got_statuses[j]);
    end
  endtask

  // After a reset: the port accesses from the first cycle, then a whole tap set and its strobe
  task automatic run_after_reset(input int iteration, input logic [15:0] epoch, input bit early_strobe);
    longint waited;
    queue_packet(READ_CONTROL_TO_EPOCH, 0, '0);
    queue_packet(READ_ID, 0, '0);
    // a strobe is taken only once the clk_ref domain has left reset, two clk_ref edges after rst_n rose
    if (early_strobe) begin
      repeat (2) @(posedge clk_ref);
      give_strobe(epoch - 16'd1);
    end
    queue_packet({4'd1, 12'(SET_WORDS), epoch}, SET_WORDS, 32'h0000_0000);
    waited = 0;
    while (send_queue.size() > 0 && waited < WAIT_CYCLES) begin
      @(posedge clk_smp);
      waited++;
    end
    if (send_queue.size() > 0) fail_check($sformatf("iteration %0d: s_axis stalled with %0d words left", iteration, send_queue.size()));
    wait_smp(64);
    give_strobe(epoch);
    // the n = 0 pass of an empty set commits 22 frames after the strobe; then the next set may be written
    wait_smp(480);
    check_after_reset(iteration, epoch, early_strobe);
  endtask

  // Coverage of the crossing: age in clk_smp edges of the last eight words taken before each reset
  int age_hits [AGE_BINS];
  int answers_cut = 0;
  int answers_queued = 0;

  task automatic record_ages();
    for (int w = 0; w < 8; w++) begin
      longint age;
      age = smp_edges - write_edge[w];
      if (age >= 0 && age < AGE_BINS) age_hits[age]++;
    end
  endtask

  // Traffic that the reset interrupts: a register read, whose answer is in flight, then a streaming tap set
  logic [15:0] activated_epoch;

  task automatic run_iteration(input int iteration);
    int offset_ps;
    int answer_seen;
    logic [31:0] expected [2];
    offset_ps = (iteration * offset_step_ps) % offset_span_ps;
    @(negedge clk_host);
    received.delete();
    queue_packet(READ_CONTROL_TO_EPOCH, 0, '0);
    queue_packet({4'd1, 12'(SET_WORDS), activated_epoch + 16'd1}, SET_WORDS, 32'(iteration) << 16);
    #((lead_ps + offset_ps) * 1.0e-3);
    answer_seen = received.size();
    if (answer_seen > 0 && answer_seen < ANSWER_WORDS) answers_cut++;
    if (answer_seen == 0) answers_queued++;
    // STATUS and COUNTERS before the reset depend on the iteration, so only the header and CONTROL are judged
    expected = '{READ_CONTROL_TO_EPOCH, CONTROL_RESET};
    for (int j = 0; j < answer_seen && j < 2; j++) begin
      logic [32:0] word;
      word = received[j];
      if (word[31:0] != expected[j]) fail_check($sformatf("iteration %0d: answer word %0d before the reset is %08h, expected %08h",
                                                          iteration, j, word[31:0], expected[j]));
    end
    record_ages();
    pulse_reset();
    activated_epoch = 16'h0100 + 16'(2 * iteration);
    run_after_reset(iteration, activated_epoch, iteration % 2 == 1);
  endtask

  // Strobe crossing: a whole set and its strobe, then rst_n falls in one of the clk_smp cycles from the clk_ref
  // edge that captures ep_strobe to the binding pass that the activation starts
  int strobe_offsets_hit [STROBE_SPAN_CYCLES];

  task automatic run_strobe_iteration(input int iteration);
    longint waited;
    longint capture_edge;
    real offset_ns;
    queue_packet({4'd1, 12'(SET_WORDS), activated_epoch + 16'd1}, SET_WORDS, 32'(iteration) << 20);
    waited = 0;
    while (send_queue.size() > 0 && waited < WAIT_CYCLES) begin
      @(posedge clk_smp);
      waited++;
    end
    wait_smp(64);
    @(negedge clk_ref);
    ep_strobe <= 1'b1;
    ep_num <= activated_epoch + 16'd1;
    @(posedge clk_ref);
    capture_edge = smp_edges;
    offset_ns = (iteration % STROBE_SPAN_CYCLES) * SMP_PERIOD_NS + 0.37 * real'(iteration / STROBE_SPAN_CYCLES) + 0.05;
    #(offset_ns);
    if (smp_edges - capture_edge < STROBE_SPAN_CYCLES) strobe_offsets_hit[smp_edges - capture_edge]++;
    ep_strobe <= 1'b0;
    pulse_reset();
    activated_epoch = 16'h0200 + 16'(2 * iteration);
    run_after_reset(1000 + iteration, activated_epoch, iteration % 2 == 1);
  endtask

  task automatic finish_run();
    if (finished) return;
    $display("first s_axis word after reset taken %0d to %0d clk_host edges after rst_n rose", first_accept_min, first_accept_max);
    for (int age = 0; age < AGE_BINS; age++) $display("words %0d clk_smp edges after their write when rst_n fell: %0d", age, age_hits[age]);
    $display("answers cut on m_axis by the reset: %0d, answers still in the block: %0d", answers_cut, answers_queued);
    for (int k = 0; k < STROBE_SPAN_CYCLES; k++) $display("resets %0d clk_smp edges after the strobe's clk_ref capture edge: %0d", k, strobe_offsets_hit[k]);
    $display("failed checks %0d", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  int setting;

  initial begin : main_sequence
    for (int w = 0; w < 8; w++) write_edge[w] = -100;
    for (int age = 0; age < AGE_BINS; age++) age_hits[age] = 0;
    for (int k = 0; k < STROBE_SPAN_CYCLES; k++) strobe_offsets_hit[k] = 0;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 48;
    if (!$value$plusargs("strobe_iterations=%d", strobe_iterations)) strobe_iterations = 48;
    if (!$value$plusargs("host_period_ps=%d", host_period_ps)) host_period_ps = 16000;
    // The reset comes 2.5 to 15 clk_host periods after the traffic starts: from inside the read request's
    // crossing to the end of its answer on m_axis, and over every phase of clk_smp against clk_host.
    lead_ps = host_period_ps * 5 / 2;
    offset_span_ps = host_period_ps * 25 / 2;
    offset_step_ps = (offset_span_ps / iterations) | 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;

    // The first reset falls before any clock edge. From a random start a domain reset may already be low at
    // time zero, and a simulator then applies it to a register only at that register's clock edge, so a
    // register behind a closed clock gate keeps its start value. +judge_first_reset=0 leaves that first
    // reset unjudged; every later reset falls from one on every domain reset and is judged.
    if ($value$plusargs("judge_first_reset=%d", setting)) judge_first_reset = setting != 0;
    #0.5;
    pulse_reset();
    armed = 1'b1;
    activated_epoch = 16'h00FE;
    run_after_reset(-1, activated_epoch, 1'b0);

    for (int iteration = 0; iteration < iterations; iteration++) run_iteration(iteration);
    for (int iteration = 0; iteration < strobe_iterations; iteration++) run_strobe_iteration(iteration);

    // every cycle of the crossing must have been hit
    for (int age = 0; age < CROSSING_CYCLES; age++) begin
      if (age_hits[age] == 0) fail_check($sformatf("no reset came %0d clk_smp edges after a word's write", age));
    end
    if (answers_cut == 0) fail_check("no reset cut an answer on m_axis");
    for (int k = 0; k < STROBE_SPAN_CYCLES && k < strobe_iterations; k++) begin
      if (strobe_offsets_hit[k] == 0) fail_check($sformatf("no reset came %0d clk_smp edges after a strobe's capture", k));
    end
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    #(1.0e6 * 5);
    fail_check("watchdog: run not complete after 5 ms");
    finish_run();
  end

endmodule
