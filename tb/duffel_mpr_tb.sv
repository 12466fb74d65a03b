// Duffel-MPR top-level testbench: replays the vectors of tests/cases/RUN and checks every output.
`timescale 1ns / 1ps

module duffel_mpr_tb;

  // Vector limits
  localparam int GEN_LINES = 1 << 20;
  localparam int FRAME_LINES = 1 << 16;
  localparam int STROBE_LINES = 1 << 12;
  localparam int HOST_LINES = 1 << 17;
  localparam int MAXIS_LINES = 1 << 16;
  localparam int RESET_LINES = 1 << 8;
  localparam int FIGURE_LINES = 1 << 4;
  localparam int READ_LINES = 1 << 12;
  localparam logic [63:0] EMPTY_LINE = '1;
  localparam logic [31:0] LAST_FRAME = 32'hFFFF_FFFF;
  localparam logic [32:0] MAXIS_END = 33'h1_FFFF_FFFF;

  // Time base
  localparam longint FRAME_CYCLES = 16;
  localparam longint OUT_DELAY = 30;
  localparam longint STROBE_LEAD = 4;
  localparam real FIRST_RESET_AT_NS = 0.5;
  localparam longint FIRST_RESET_CYCLES = 64;
  localparam real HOST_START_NS = 1.0;
  localparam longint LOCK_WAIT_CYCLES = 128;
  localparam longint END_MARGIN_CYCLES = 64;
  localparam longint DRAIN_CYCLES = 8192;
  localparam longint ANSWER_SETTLE_CYCLES = 2048;
  localparam int IMPULSE_SEARCH_FRAMES = 64;
  localparam int DETAIL_LINES = 10;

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
  string test_name = "";
  string case_dir = "";
  real period_ns = 12.218875;
  int host_period_ps = 16000;
  int host_phase_ps = 3217;
  int host_idle = 0;
  int tready_percent = 100;
  int seed = 1;
  int max_errors = 20;
  longint timeout_cycles = 0;
  logic [31:0] random_state = 32'h1;

  // Vectors
  logic [31:0] gen_mem [GEN_LINES];
  logic [31:0] expect_mem [FRAME_LINES];
  logic [63:0] strobe_mem [STROBE_LINES];
  logic [63:0] host_mem [HOST_LINES];
  logic [63:0] maxis_mem [MAXIS_LINES];
  logic [63:0] reset_mem [RESET_LINES];
  logic [63:0] figure_mem [FIGURE_LINES];
  logic [31:0] read_headers [READ_LINES];
  bit read_well_formed [READ_LINES];
  longint read_sent_at [READ_LINES];
  bit read_answered [READ_LINES];
  int gen_length = 0;
  int expect_length = 0;
  int strobe_length = 0;
  int host_length = 0;
  int maxis_length = 0;
  int reset_length = 0;
  int read_count = 0;
  int write_count = 0;
  bit have_maxis = 1'b0;
  bit have_figures = 1'b0;
  bit unique_epochs = 1'b1;
  longint run_end = 0;

  // Progress
  bit setup_done = 1'b0;
  bit grid_known = 1'b0;
  bit finished = 1'b0;
  bit reporting = 1'b0;
  longint cycle = -1;
  longint lock_cycle = 0;
  int error_count = 0;
  int frames_compared = 0;
  int frame_mismatches = 0;
  int maxis_compared = 0;
  int maxis_mismatches = 0;

  task automatic fail_check(input string message);
    if (finished) return;
    error_count = error_count + 1;
    if (error_count <= DETAIL_LINES) $display("check failed: %s", message);
    if (error_count == DETAIL_LINES + 1) $display("check failed: further failures are counted only");
    if (error_count >= max_errors && !reporting) finish_run();
  endtask

  function automatic longint relative_cycle();
    return cycle - lock_cycle;
  endfunction

  // Settings and vectors

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_settings();
    int percent;
    int mode;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.218875;
    if (!$value$plusargs("host_period_ps=%d", host_period_ps)) host_period_ps = 16000;
    if (!$value$plusargs("host_phase_ps=%d", host_phase_ps)) host_phase_ps = 3217;
    if (!$value$plusargs("host_idle=%d", host_idle)) host_idle = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    // The back-pressure run stalls m_axis in random stretches; every other run keeps it ready.
    if (test_name == "backpressure") tready_percent = 50;
    if ($value$plusargs("tready_percent=%d", percent)) tready_percent = percent;
    // Capture mode holds scan_mode = 1 with scan_en = 0 for the whole run. It is set before any clock edge, so the
    // clock root muxes never switch, and the reset synchronisers are bypassed.
    if ($value$plusargs("scan_mode=%d", mode)) scan_mode = mode != 0;
    random_state = 32'(seed) ^ 32'h2545_F491;
    if (random_state == 32'd0) random_state = 32'h1;
    case_dir = {"tests/cases/", test_name, "/"};
  endtask

  task automatic load_vectors();
    for (int i = 0; i < GEN_LINES; i++) gen_mem[i] = EMPTY_LINE[31:0];
    for (int i = 0; i < FRAME_LINES; i++) expect_mem[i] = EMPTY_LINE[31:0];
    for (int i = 0; i < STROBE_LINES; i++) strobe_mem[i] = EMPTY_LINE;
    for (int i = 0; i < HOST_LINES; i++) host_mem[i] = EMPTY_LINE;
    for (int i = 0; i < MAXIS_LINES; i++) maxis_mem[i] = EMPTY_LINE;
    for (int i = 0; i < RESET_LINES; i++) reset_mem[i] = EMPTY_LINE;
    for (int i = 0; i < FIGURE_LINES; i++) figure_mem[i] = EMPTY_LINE;

    // required files
    if (!file_exists({case_dir, "gen.hex"})) fail_check({"missing ", case_dir, "gen.hex"});
    else $readmemh({case_dir, "gen.hex"}, gen_mem);
    if (!file_exists({case_dir, "expect.hex"})) fail_check({"missing ", case_dir, "expect.hex"});
    else $readmemh({case_dir, "expect.hex"}, expect_mem);
    if (!file_exists({case_dir, "strobe.hex"})) fail_check({"missing ", case_dir, "strobe.hex"});
    else $readmemh({case_dir, "strobe.hex"}, strobe_mem);
    if (!file_exists({case_dir, "host.hex"})) fail_check({"missing ", case_dir, "host.hex"});
    else $readmemh({case_dir, "host.hex"}, host_mem);

    // optional files
    if (file_exists({case_dir, "reset.hex"})) $readmemh({case_dir, "reset.hex"}, reset_mem);
    have_maxis = file_exists({case_dir, "m_axis.hex"});
    if (have_maxis) $readmemh({case_dir, "m_axis.hex"}, maxis_mem);
    have_figures = file_exists({case_dir, "figures.hex"});
    if (have_figures) $readmemh({case_dir, "figures.hex"}, figure_mem);

    // lengths
    while (gen_length < GEN_LINES && gen_mem[gen_length] != EMPTY_LINE[31:0]) gen_length++;
    while (expect_length < FRAME_LINES && expect_mem[expect_length] != EMPTY_LINE[31:0]) expect_length++;
    while (strobe_length < STROBE_LINES && strobe_mem[strobe_length][47:16] != LAST_FRAME) strobe_length++;
    while (host_length < HOST_LINES && host_mem[host_length] != EMPTY_LINE) host_length++;
    while (maxis_length < MAXIS_LINES && maxis_mem[maxis_length][32:0] != MAXIS_END) maxis_length++;
    while (reset_length < RESET_LINES && reset_mem[reset_length][47:16] != LAST_FRAME) reset_length++;
    if (gen_length == 0) fail_check("gen.hex holds no cycle");
    if (expect_length == 0) fail_check("expect.hex holds no frame");
    if (have_maxis && maxis_length == MAXIS_LINES) fail_check("m_axis.hex has no end line");
    if (have_figures && figure_mem[0] == EMPTY_LINE) fail_check("figures.hex holds no count");
  endtask

  // Order checks and the read requests that m_axis may answer
  task automatic scan_vectors();
    longint last_end;
    bit header_next;
    last_end = -1;
    for (int i = 1; i < strobe_length; i++) begin
      if (strobe_mem[i][47:16] <= strobe_mem[i - 1][47:16]) fail_check($sformatf("strobe.hex line %0d is not in frame order", i));
    end
    for (int i = 0; i < strobe_length; i++) begin
      for (int j = 0; j < i; j++) begin
        if (strobe_mem[i][15:0] == strobe_mem[j][15:0]) unique_epochs = 1'b0;
      end
    end
    for (int i = 0; i < reset_length; i++) begin
      longint start;
      start = FRAME_CYCLES * longint'(reset_mem[i][47:16]) + longint'(reset_mem[i][15:12]);
      if (start <= last_end) fail_check($sformatf("reset.hex line %0d overlaps the previous reset", i));
      last_end = start + longint'(reset_mem[i][11:0]);
    end
    header_next = 1'b0;
    for (int i = 0; i < host_length; i++) begin
      if (host_mem[i][39]) begin
        header_next = 1'b1;
      end else begin
        if (header_next && host_mem[i][31:28] == 4'd3 && read_count < READ_LINES) begin
          read_headers[read_count] = host_mem[i][31:0];
          read_well_formed[read_count] = host_mem[i][32] && (i + 1 >= host_length || host_mem[i + 1][39])
                                         && host_mem[i][27:16] >= 12'd1 && host_mem[i][27:16] <= 12'd4
                                         && 32'(host_mem[i][15:0]) + 32'(host_mem[i][27:16]) <= 32'd5;
          read_answered[read_count] = 1'b0;
          read_sent_at[read_count] = 0;
          read_count++;
        end
        if (header_next && host_mem[i][31:28] == 4'd2) write_count++;
        header_next = 1'b0;
      end
    end
  endtask

  // Last cycle of the run, counted from the lock cycle
  task automatic plan_run();
    run_end = longint'(gen_length);
    if (FRAME_CYCLES * longint'(expect_length) + OUT_DELAY + FRAME_CYCLES > run_end) begin
      run_end = FRAME_CYCLES * longint'(expect_length) + OUT_DELAY + FRAME_CYCLES;
    end
    if (strobe_length > 0 && FRAME_CYCLES * (longint'(strobe_mem[strobe_length - 1][47:16]) + 1) > run_end) begin
      run_end = FRAME_CYCLES * (longint'(strobe_mem[strobe_length - 1][47:16]) + 1);
    end
    for (int i = 0; i < host_length; i++) begin
      if (host_mem[i][39] && host_mem[i][31:0] != LAST_FRAME && FRAME_CYCLES * longint'(host_mem[i][31:0]) > run_end) begin
        run_end = FRAME_CYCLES * longint'(host_mem[i][31:0]);
      end
    end
    if (reset_length > 0) begin
      longint last_release;
      last_release = FRAME_CYCLES * longint'(reset_mem[reset_length - 1][47:16]) + longint'(reset_mem[reset_length - 1][15:12]) + longint'(reset_mem[reset_length - 1][11:0]);
      if (last_release > run_end) run_end = last_release;
    end
    run_end = run_end + END_MARGIN_CYCLES;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = run_end + DRAIN_CYCLES;
  endtask

  initial begin : setup
    read_settings();
    if (test_name == "") fail_check("no +test=NAME given");
    load_vectors();
    scan_vectors();
    plan_run();
    $display("run %s: %0d generator cycles, %0d frames, %0d strobes, %0d resets, m_axis %s, clk_smp %f ns, clk_host %0d ps, scan_mode %0d",
             test_name, gen_length, expect_length, strobe_length, reset_length,
             have_maxis ? $sformatf("%0d words", maxis_length) : "counter checks", period_ns, host_period_ps, scan_mode);
    if (error_count > 0) finish_run();
    setup_done = 1'b1;
  end

  // Clocks

  // clk_smp edges fall on absolute picosecond targets so that the period holds exactly on average.
  // clk_ref rises with every eighth clk_smp rising edge, in the same time step, so the two stay edge-aligned.
  initial begin : sample_clock
    longint period_fs;
    longint edge_count;
    longint now_ps;
    longint next_ps;
    wait (setup_done);
    period_fs = longint'(period_ns * 1.0e6);
    edge_count = 1;
    now_ps = 0;
    forever begin
      next_ps = (edge_count * period_fs / 2 + 500) / 1000;
      #((next_ps - now_ps) * 1.0e-3);
      now_ps = next_ps;
      if (edge_count % 2 == 1) begin
        cycle = cycle + 1;
        if (cycle % 8 == 0) clk_ref = 1'b1;
        if (cycle % 8 == 4) clk_ref = 1'b0;
        clk_smp = 1'b1;
      end else begin
        clk_smp = 1'b0;
      end
      edge_count = edge_count + 1;
    end
  end

  initial begin : host_clock
    wait (setup_done);
    #(HOST_START_NS + host_phase_ps * 1.0e-3);
    forever begin
      clk_host = 1'b1;
      #((host_period_ps / 2) * 1.0e-3);
      clk_host = 1'b0;
      #((host_period_ps - host_period_ps / 2) * 1.0e-3);
    end
  end

  // Resets: the first one, then those of reset.hex
  // The first reset is asserted before any clock edge, so that it acts before the first edge from any start state.

  bit reset_released = 1'b0;
  bit in_reset = 1'b0;
  int reset_index = 0;

  initial begin : resets
    longint start;
    wait (setup_done);
    #(FIRST_RESET_AT_NS);
    rst_n = 1'b0;
    while (cycle < FIRST_RESET_CYCLES) @(negedge clk_smp);
    rst_n <= 1'b1;
    lock_cycle = ((cycle + LOCK_WAIT_CYCLES) / FRAME_CYCLES + 1) * FRAME_CYCLES;
    reset_released = 1'b1;
    grid_known = 1'b1;
    for (reset_index = 0; reset_index < reset_length; reset_index++) begin
      start = FRAME_CYCLES * longint'(reset_mem[reset_index][47:16]) + longint'(reset_mem[reset_index][15:12]);
      while (relative_cycle() < start) @(negedge clk_smp);
      rst_n <= 1'b0;
      in_reset = 1'b1;
      while (relative_cycle() < start + longint'(reset_mem[reset_index][11:0])) @(negedge clk_smp);
      rst_n <= 1'b1;
      in_reset = 1'b0;
    end
  end

  // Generator: the line of cycle c goes out in the middle of cycle c and is sampled at its end
  // Every input changes half a cycle away from the edge that samples it, so the order of events in the
  // block's clock root muxes and gates cannot make a register take a new value one cycle early.

  always @(negedge clk_smp) begin
    if (grid_known && relative_cycle() >= 0 && relative_cycle() < longint'(gen_length)) begin
      logic [31:0] line;
      line = gen_mem[int'(relative_cycle())];
      gen_valid <= line[20];
      gen_sat <= line[19:16];
      gen_i <= line[15:8];
      gen_q <= line[7:0];
    end else begin
      gen_valid <= 1'b0;
      gen_sat <= '0;
      gen_i <= '0;
      gen_q <= '0;
    end
  end

  // Epoch strobes: raised at the clk_ref falling edge before the frame, lowered at the next one

  int strobe_index = 0;
  longint strobe_raised_at = 0;

  always @(posedge clk_smp) begin
    if (grid_known && !finished && strobe_index < strobe_length) begin
      longint raise_at;
      raise_at = FRAME_CYCLES * longint'(strobe_mem[strobe_index][47:16]) - STROBE_LEAD;
      if (ep_strobe && relative_cycle() == strobe_raised_at + 2 * STROBE_LEAD) begin
        ep_strobe <= 1'b0;
        strobe_index = strobe_index + 1;
      end else if (!ep_strobe && relative_cycle() == raise_at) begin
        ep_strobe <= 1'b1;
        ep_num <= strobe_mem[strobe_index][15:0];
        strobe_raised_at = raise_at;
      end
    end
  end

  // Output: dac_valid only at cycle 16*f + 30, and checked frames equal expect.hex

  longint last_valid_cycle = -1;
  longint max_interval = 0;
  int valid_count = 0;

  always @(negedge clk_smp) begin
    if (reset_released && !finished) begin
      longint relative;
      int frame;
      bit on_grid;
      relative = relative_cycle();
      on_grid = relative >= OUT_DELAY && (relative - OUT_DELAY) % FRAME_CYCLES == 0;
      frame = on_grid ? int'((relative - OUT_DELAY) / FRAME_CYCLES) : -1;
      if (rst_n && dac_valid && !on_grid) begin
        fail_check($sformatf("dac_valid at cycle %0d, not the output cycle of a frame", relative));
      end
      if (on_grid && frame < expect_length && expect_mem[frame][26]) begin
        frames_compared = frames_compared + 1;
        if (!dac_valid) begin
          frame_mismatches = frame_mismatches + 1;
          fail_check($sformatf("frame %0d: no dac_valid at cycle %0d", frame, relative));
        end else if (dac_i != expect_mem[frame][23:12] || dac_q != expect_mem[frame][11:0]) begin
          frame_mismatches = frame_mismatches + 1;
          fail_check($sformatf("frame %0d: dac_i %03h dac_q %03h, expected %03h %03h", frame, dac_i, dac_q,
                               expect_mem[frame][23:12], expect_mem[frame][11:0]));
        end
      end
      if (rst_n && dac_valid) begin
        if (last_valid_cycle >= 0 && cycle - last_valid_cycle > max_interval) max_interval = cycle - last_valid_cycle;
        last_valid_cycle = cycle;
        valid_count = valid_count + 1;
      end
    end
  end

  // Host clock domain
  // Inputs change in the middle of a clk_host cycle; a word counts as transferred when valid and ready were
  // both high in that half cycle and rst_n was still high at the edge, since reset clears the ready flags at once.

  int host_line = 0;
  int host_idle_left = 0;
  bit host_done = 1'b0;
  bit host_offer = 1'b0;
  bit host_header_next = 1'b0;
  int reads_sent = 0;
  bit maxis_offer = 1'b0;
  logic [32:0] maxis_offer_word = '0;
  int host_reset_edges = 0;
  int tready_left = 0;
  bit tready_level = 1'b1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // s_axis: packets of host.hex, each from its frame on
  always @(negedge clk_host) begin
    if (setup_done && !finished) begin
      while (!host_done && host_line < host_length && host_mem[host_line][39]) begin
        if (host_mem[host_line][31:0] == LAST_FRAME) begin
          host_done = 1'b1;
        end else if (grid_known && relative_cycle() >= FRAME_CYCLES * longint'(host_mem[host_line][31:0])) begin
          host_line = host_line + 1;
          host_header_next = 1'b1;
        end else begin
          break;
        end
      end
      if (host_line >= host_length) host_done = 1'b1;
      host_offer = 1'b0;
      if (host_idle_left > 0) begin
        host_idle_left = host_idle_left - 1;
        s_axis_tvalid <= 1'b0;
      end else if (!host_done && !host_mem[host_line][39]) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= host_mem[host_line][31:0];
        s_axis_tlast <= host_mem[host_line][32];
        host_offer = s_axis_tready;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

  always @(posedge clk_host) begin
    if (host_offer && rst_n) begin
      if (host_header_next && host_mem[host_line][31:28] == 4'd3 && reads_sent < read_count) begin
        read_sent_at[reads_sent] = relative_cycle();
        reads_sent = reads_sent + 1;
      end
      host_header_next = 1'b0;
      host_line = host_line + 1;
      host_idle_left = host_idle;
    end
    host_offer = 1'b0;
    if (rst_n) host_reset_edges = 0;
    else host_reset_edges = host_reset_edges + 1;
  end

  // m_axis: ready pattern, stability and reset checks
  bit maxis_hold = 1'b0;
  logic [32:0] maxis_hold_word = '0;

  always @(negedge clk_host) begin
    if (setup_done && !finished) begin
      if (tready_percent >= 100) begin
        tready_level = 1'b1;
      end else if (tready_left == 0) begin
        random_state = next_random(random_state);
        tready_left = 1 + int'(random_state[5:0]);
        random_state = next_random(random_state);
        tready_level = (random_state % 100) < 32'(tready_percent);
      end
      if (tready_left > 0) tready_left = tready_left - 1;
      m_axis_tready <= tready_level;

      if (host_reset_edges >= 2 && !rst_n) begin
        if (m_axis_tvalid) fail_check("m_axis_tvalid high while in reset");
        if (s_axis_tready) fail_check("s_axis_tready high while in reset");
      end
      if (maxis_hold && rst_n && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != maxis_hold_word)) begin
        fail_check($sformatf("m_axis word %09h withdrawn before it was taken", maxis_hold_word));
      end
      maxis_hold = reset_released && rst_n && m_axis_tvalid && !tready_level;
      maxis_hold_word = {m_axis_tlast, m_axis_tdata};
      maxis_offer = reset_released && rst_n && m_axis_tvalid && tready_level;
      maxis_offer_word = {m_axis_tlast, m_axis_tdata};
    end
  end

  // m_axis: words taken at the edge
  int maxis_received = 0;

  always @(posedge clk_host) begin
    if (maxis_offer && rst_n && !finished) take_maxis_word(maxis_offer_word);
    maxis_offer = 1'b0;
  end

  // m_axis against m_axis.hex, or against the packet rules and counters when the run has no such file
  bit packet_open = 1'b0;
  logic [31:0] packet_header = '0;
  int packet_words = 0;
  logic [31:0] packet_payload [4] = '{default: '0};
  int status_strobe_next = 0;
  int status_received = 0;
  int read_next = 0;
  int answers_received = 0;
  int last_dropped = 0;

  task automatic take_maxis_word(input logic [32:0] word);
    if (have_maxis) begin
      if (maxis_received >= maxis_length) begin
        maxis_mismatches = maxis_mismatches + 1;
        fail_check($sformatf("m_axis word %0d: %09h beyond the %0d words of m_axis.hex", maxis_received, word, maxis_length));
      end else begin
        maxis_compared = maxis_compared + 1;
        if (word != maxis_mem[maxis_received][32:0]) begin
          maxis_mismatches = maxis_mismatches + 1;
          fail_check($sformatf("m_axis word %0d: %09h, expected %09h", maxis_received, word, maxis_mem[maxis_received][32:0]));
        end
      end
    end else begin
      take_packet_word(word);
    end
    maxis_received = maxis_received + 1;
  endtask

  task automatic take_packet_word(input logic [32:0] word);
    int length;
    if (!packet_open) begin
      packet_header = word[31:0];
      packet_words = 0;
      packet_open = 1'b1;
      length = int'(word[27:16]);
      if (word[31:28] == 4'd4 && length != 2) fail_check($sformatf("status header %08h: length is not 2", word[31:0]));
      if (word[31:28] == 4'd3 && (length < 1 || length > 4)) fail_check($sformatf("answer header %08h: count out of 1..4", word[31:0]));
      if (word[31:28] != 4'd3 && word[31:28] != 4'd4) fail_check($sformatf("m_axis header %08h: type is neither answer nor status", word[31:0]));
      if (word[32]) begin
        fail_check($sformatf("m_axis header %08h carries tlast", word[31:0]));
        packet_open = 1'b0;
      end
      return;
    end
    length = int'(packet_header[27:16]);
    if (packet_words < 4) packet_payload[packet_words] = word[31:0];
    packet_words = packet_words + 1;
    if (packet_words < length && word[32]) begin
      fail_check($sformatf("m_axis packet %08h: tlast on payload word %0d of %0d", packet_header, packet_words, length));
      packet_open = 1'b0;
    end else if (packet_words == length && !word[32]) begin
      fail_check($sformatf("m_axis packet %08h: no tlast on its last word", packet_header));
    end
    if (packet_words >= length) begin
      packet_open = 1'b0;
      if (packet_header[31:28] == 4'd4 && length == 2) check_status_packet();
      if (packet_header[31:28] == 4'd3) check_answer_packet(length);
    end
  endtask

  // Dropped-answer count against the packets seen, in order
  task automatic check_dropped(input int dropped, input int strobe_number);
    bit exact;
    int lowest;
    int highest;
    if (reset_length == 0 && dropped < last_dropped) begin
      fail_check($sformatf("COUNTERS dropped answers fell from %0d to %0d", last_dropped, dropped));
    end
    last_dropped = dropped;
    exact = reset_length == 0 && write_count == 0;
    if (!exact || strobe_number < 0) return;
    lowest = strobe_number - status_received;
    highest = lowest;
    for (int i = 0; i < reads_sent; i++) begin
      if (!read_answered[i]) highest = highest + 1;
      if (!read_answered[i] && read_well_formed[i] && read_sent_at[i] < FRAME_CYCLES * longint'(strobe_mem[strobe_number][47:16]) - ANSWER_SETTLE_CYCLES) begin
        lowest = lowest + 1;
      end
    end
    if (!unique_epochs) highest = highest + strobe_length;
    if (lowest > 255) lowest = 255;
    if (highest > 255) highest = 255;
    if (dropped < lowest || dropped > highest) begin
      fail_check($sformatf("status of strobe %0d: %0d dropped answers, expected %0d to %0d", strobe_number, dropped, lowest, highest));
    end
    if ((packet_payload[0][5] != 1'b0) != (dropped != 0)) begin
      fail_check($sformatf("status of strobe %0d: status_dropped %0d with %0d dropped answers", strobe_number, packet_payload[0][5], dropped));
    end
  endtask

  task automatic check_status_packet();
    int strobe_number;
    strobe_number = -1;
    for (int i = status_strobe_next; i < strobe_length; i++) begin
      if (strobe_mem[i][15:0] == packet_header[15:0]) begin
        strobe_number = i;
        break;
      end
    end
    if (strobe_number < 0) begin
      fail_check($sformatf("status packet for epoch %04h, which no later strobe carries", packet_header[15:0]));
      return;
    end
    check_dropped(int'(packet_payload[1][23:16]), strobe_number);
    status_strobe_next = strobe_number + 1;
    status_received = status_received + 1;
  endtask

  task automatic check_answer_packet(input int length);
    int found;
    found = -1;
    for (int i = read_next; i < read_count; i++) begin
      if (read_headers[i] == packet_header) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail_check($sformatf("answer %08h matches no later read request", packet_header));
      return;
    end
    read_next = found + 1;
    read_answered[found] = 1'b1;
    if (packet_header[15:0] <= 16'd3 && 32'(packet_header[15:0]) + 32'(length) > 32'd3) begin
      check_dropped(int'(packet_payload[3 - packet_header[15:0]][23:16]), -1);
    end
    answers_received = answers_received + 1;
  endtask

  // Figures

  // At zero excess delay the output of frame k carries the samples of frame k-1, so an impulse of frame g is
  // looked for from output frame g+1 on; an earlier frame may still carry the previous impulse.
  function automatic int first_output_frame(input int line);
    int frame;
    frame = line / int'(FRAME_CYCLES) + 1;
    for (int f = frame; f < frame + IMPULSE_SEARCH_FRAMES && f < expect_length; f++) begin
      if (expect_mem[f][26] && expect_mem[f][23:0] != 24'd0) return f;
    end
    return -1;
  endfunction

  // Impulses of the latency run: a sample that is valid and not zero
  task automatic measure_latency();
    longint worst;
    longint satellite_worst [16];
    int impulses;
    worst = -1;
    impulses = 0;
    for (int s = 0; s < 16; s++) satellite_worst[s] = -1;
    for (int line = 0; line < gen_length; line++) begin
      if (gen_mem[line][20] && gen_mem[line][15:0] != 16'd0) begin
        int frame;
        longint latency;
        impulses = impulses + 1;
        frame = first_output_frame(line);
        if (frame < 0) begin
          fail_check($sformatf("impulse at cycle %0d reaches no checked output frame", line));
          continue;
        end
        latency = FRAME_CYCLES * longint'(frame) + OUT_DELAY - longint'(line);
        if (latency > satellite_worst[gen_mem[line][19:16]]) satellite_worst[gen_mem[line][19:16]] = latency;
        if (latency > worst) worst = latency;
      end
    end
    if (impulses == 0) begin
      fail_check("latency run: gen.hex holds no impulse");
      return;
    end
    for (int s = 0; s < 16; s++) begin
      if (satellite_worst[s] >= 0) $display("latency of satellite %0d: %0d cycles", s, satellite_worst[s]);
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Marked frames against the latest strobe before them
  task automatic measure_epoch_latency();
    longint worst;
    worst = -1;
    for (int frame = 0; frame < expect_length; frame++) begin
      if (expect_mem[frame][27]) begin
        int strobe_number;
        longint latency;
        strobe_number = -1;
        for (int i = 0; i < strobe_length; i++) begin
          if (strobe_mem[i][47:16] < 32'(frame)) strobe_number = i;
        end
        if (strobe_number < 0) begin
          fail_check($sformatf("marked frame %0d follows no strobe", frame));
          continue;
        end
        if (!expect_mem[frame][26]) fail_check($sformatf("marked frame %0d is not checked", frame));
        latency = FRAME_CYCLES * longint'(frame) + OUT_DELAY + 1 - FRAME_CYCLES * longint'(strobe_mem[strobe_number][47:16]);
        $display("epoch latency of frame %0d (strobe at frame %0d): %0d cycles", frame, strobe_mem[strobe_number][47:16], latency);
        if (latency > worst) worst = latency;
      end
    end
    if (worst >= 0) $display("FIGURE epoch_latency_cycles %0d", worst);
  endtask

  task automatic report_figures();
    if (reset_length == 0 && valid_count >= 2) $display("FIGURE out_interval_cycles %0d", max_interval);
    if (have_figures) $display("FIGURE live_taps %0d", figure_mem[0][31:0]);
    if (test_name == "latency") measure_latency();
    measure_epoch_latency();
  endtask

  // End of run

  task automatic report_unfinished();
    if (!host_done) fail_check($sformatf("host.hex line %0d not sent", host_line));
    if (strobe_index < strobe_length) fail_check($sformatf("strobe %0d not given", strobe_index));
    if (have_maxis && maxis_received < maxis_length) begin
      fail_check($sformatf("m_axis delivered %0d of %0d words; next expected %09h", maxis_received, maxis_length,
                           maxis_mem[maxis_received][32:0]));
    end
    if (!have_maxis && packet_open) fail_check($sformatf("m_axis stopped inside packet %08h", packet_header));
    if (!have_maxis) begin
      $display("m_axis: %0d status packets of %0d strobes, %0d answers of %0d read requests, dropped answers %0d",
               status_received, strobe_length, answers_received, reads_sent, last_dropped);
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    reporting = 1'b1;
    if (setup_done) report_unfinished();
    if (setup_done) report_figures();
    $display("frames compared %0d, frame mismatches %0d, m_axis words compared %0d, m_axis mismatches %0d, failed checks %0d",
             frames_compared, frame_mismatches, maxis_compared, maxis_mismatches, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  // Completion and watchdog
  always @(negedge clk_smp) begin
    if (grid_known && !finished) begin
      bit maxis_complete;
      maxis_complete = !have_maxis || maxis_received >= maxis_length;
      if (relative_cycle() >= run_end && host_done && strobe_index >= strobe_length && maxis_complete && !in_reset) begin
        finish_run();
      end else if (relative_cycle() >= timeout_cycles) begin
        fail_check($sformatf("watchdog: run not complete at cycle %0d", relative_cycle()));
        finish_run();
      end
    end
  end

endmodule
