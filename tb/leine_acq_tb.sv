// ----------------------------------------------------------------------
// leine_acq_tb.sv
// Self-checking top-level testbench of leine_acq
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module leine_acq_tb;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_LANE_EN    = 8'h03;
  localparam logic [7:0] ADDR_TSTEP      = 8'h04;
  localparam logic [7:0] ADDR_SCALE      = 8'h05;
  localparam logic [7:0] ADDR_BIN_STEP   = 8'h06;
  localparam logic [7:0] ADDR_RATE_STEP  = 8'h07;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h08;
  localparam logic [7:0] ADDR_CHMASK     = 8'h09;
  localparam logic [7:0] ADDR_CANDIDATES = 8'h10;
  localparam logic [7:0] ADDR_RECORDS    = 8'h11;
  localparam logic [7:0] ADDR_DISCARDS   = 8'h12;
  localparam logic [7:0] ADDR_CLIPPED    = 8'h13;
  localparam logic [7:0] ADDR_ABANDONED  = 8'h14;
  localparam logic [7:0] ADDR_TEMPLATE   = 8'h40;

  localparam int CTRL_UPDATE = 1;

  localparam int STATUS_IDLE             = 0;
  localparam int STATUS_CORE_RESET       = 1;
  localparam int STATUS_REFUSED_TEMPLATE = 2;
  localparam int STATUS_REFUSED_LANE_EN  = 3;
  localparam int STATUS_REFUSED_TSTEP    = 4;
  localparam int STATUS_REFUSED_PENDING  = 5;
  localparam logic [31:0] STATUS_STICKY  = 32'h0000_003E;

  // Expected metal revision
  localparam logic [7:0]  REVISION       = 8'h01;

  // ====================================================================
  // Bench constants
  // ====================================================================

  localparam logic [31:0] CASE_TAG    = 32'h4C41_4331;
  localparam int          CASE_WORDS  = 306;
  localparam int          LOAD_WORDS  = 512;
  localparam int          MAX_CASES   = 32;
  localparam int          MAX_PLAN    = 256;
  localparam logic [15:0] NO_PLAN      = 16'hFFFF;
  localparam real         RESET_NS    = 80.0;
  localparam int          ACK_LIMIT   = 64;

  typedef struct packed {
    logic [7:0]  lane_en;
    logic [2:0]  tstep;
    logic [3:0]  scale;
    logic [23:0] bin_step;
    logic [23:0] rate_step;
    logic [30:0] threshold;
  } settings_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [35:0] data;
  } beat_t;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        s_valid   = 1'b0;
  logic        s_ready;
  logic [35:0] s_data    = '0;
  logic        d_valid;
  logic        d_ready   = 1'b0;
  logic [63:0] d_data;
  logic        r_req     = 1'b0;
  logic        r_write   = 1'b0;
  logic [7:0]  r_addr    = '0;
  logic [31:0] r_wdata   = '0;
  logic [31:0] r_rdata;
  logic        r_ack;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  leine_acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready),
    .s_data    (s_data),
    .d_valid   (d_valid),
    .d_ready   (d_ready),
    .d_data    (d_data),
    .r_req     (r_req),
    .r_write   (r_write),
    .r_addr    (r_addr),
    .r_wdata   (r_wdata),
    .r_rdata   (r_rdata),
    .r_ack     (r_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ====================================================================
  // Run state
  // ====================================================================

  string       test_name  = "workload";
  int          seed       = 1;
  real         clk_period = 8.0;
  real         reg_period = 40.0;
  real         reg_offset = 13.3;
  int          fail_count = 0;
  int          max_fail   = 1;
  longint      cycle      = 0;
  bit          judge_core = 1'b0;
  bit          judge_reg  = 1'b0;

  logic [31:0] rng_test   = 32'h1;
  logic [31:0] rng_stream = 32'h2;
  logic [31:0] rng_sink   = 32'h3;

  int          lanes      = 8;
  logic [7:0]  built_mask = 8'hFF;

  // ====================================================================
  // Failure reporting
  // ====================================================================

  task automatic fail(input string what);
    fail_count++;
    $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", what, test_name, $realtime, cycle);
    $error("%s", what);
    if (fail_count >= max_fail) $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    if (next == 32'h0) next = 32'h2545_F491;
    return next;
  endfunction

  function automatic int test_random(input int modulus);
    rng_test = xorshift(rng_test);
    return int'(rng_test % modulus);
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  // ====================================================================
  // Test cases
  // ====================================================================

  logic [31:0] case_word [MAX_CASES][CASE_WORDS];
  string       case_name [MAX_CASES];
  int          case_count = 0;
  logic [31:0] load_buffer [LOAD_WORDS];

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".mem"};
    for (int i = 0; i < LOAD_WORDS; i++) load_buffer[i] = 32'hDEAD_BEEF;
    $readmemh(path, load_buffer);
    if (load_buffer[0] !== CASE_TAG) begin
      fail($sformatf("case file %s missing or without format tag", path));
      return;
    end
    for (int i = 0; i < CASE_WORDS; i++) case_word[case_count][i] = load_buffer[i];
    case_name[case_count] = name;
    case_count++;
  endtask

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name) return i;
    return -1;
  endfunction

  function automatic settings_t case_settings(input int index);
    settings_t value;
    value.lane_en   = built_mask;
    value.tstep     = case_word[index][1][2:0];
    value.scale     = case_word[index][2][3:0];
    value.bin_step  = case_word[index][3][23:0];
    value.rate_step = case_word[index][4][23:0];
    value.threshold = case_word[index][5][30:0];
    return value;
  endfunction

  function automatic logic [63:0] case_record(input int index);
    return {case_word[index][8], case_word[index][9]};
  endfunction

  function automatic logic [30:0] case_metric(input int index);
    return case_word[index][9][30:0];
  endfunction

  function automatic bit case_clipped(input int index);
    return case_word[index][9][31];
  endfunction

  function automatic bit case_present(input int index);
    return case_word[index][7][0];
  endfunction

  function automatic logic [1:0] case_channel(input int index);
    return case_word[index][6][1:0];
  endfunction

  function automatic bit same_template(input int first, input int second);
    if (first < 0 || second < 0) return 1'b0;
    for (int k = 0; k < 40; k++)
      if (case_word[first][10 + k][15:0] !== case_word[second][10 + k][15:0]) return 1'b0;
    return 1'b1;
  endfunction

  // ====================================================================
  // Planned windows
  // ====================================================================

  // A plan entry is a window that the bench expects to complete.
  int          plan_count = 0;
  int          plan_case         [MAX_PLAN];
  logic [1:0]  plan_channel         [MAX_PLAN];
  bit          plan_present      [MAX_PLAN];
  bit          plan_unmasked     [MAX_PLAN];
  logic [63:0] plan_record       [MAX_PLAN];
  bit          plan_started      [MAX_PLAN];
  bit          plan_done         [MAX_PLAN];
  bit          plan_completed    [MAX_PLAN];
  logic [17:0] plan_seq          [MAX_PLAN];
  longint      plan_second_cycle [MAX_PLAN];
  longint      plan_complete_cycle [MAX_PLAN];
  longint      plan_record_cycle [MAX_PLAN];

  // A window of zero samples gives metric 0 at every hypothesis, so its
  // record (t, b and r of 0, no clip) holds for any settings and template.
  function automatic bit case_is_zero(input int index);
    for (int n = 0; n < 256; n++) if (case_word[index][50 + n] != 32'h0) return 1'b0;
    return case_present(index) && case_record(index) == {case_channel(index), 62'h0};
  endfunction

  function automatic int new_plan(input int index, input logic [1:0] channel, input settings_t set);
    int id;
    logic [63:0] record;
    settings_t base;
    id = plan_count;
    plan_count++;
    base = case_settings(index);
    record = case_record(index);
    record[63:62] = channel;
    record[49:32] = '0;
    plan_case[id]    = index;
    plan_channel[id]    = channel;
    plan_record[id]  = record;
    plan_started[id] = 1'b0;
    plan_done[id]    = 1'b0;
    plan_completed[id] = 1'b0;
    plan_seq[id]     = '0;
    plan_second_cycle[id]   = 0;
    plan_complete_cycle[id] = 0;
    plan_record_cycle[id]   = 0;
    if (case_is_zero(index))
      plan_present[id] = (set.threshold == 31'h0);
    else if (set.threshold == base.threshold)
      plan_present[id] = case_present(index);
    else if (case_present(index))
      plan_present[id] = (record[30:0] >= set.threshold);
    else begin
      plan_present[id] = 1'b0;
      $display("BENCH FAIL threshold override on a case without an expected record");
      $error("threshold override on a case without an expected record");
    end
    if (!case_is_zero(index) && (set.tstep != base.tstep || set.scale != base.scale ||
                                 set.bin_step != base.bin_step || set.rate_step != base.rate_step)) begin
      $display("BENCH FAIL plan with settings that its case does not give");
      $error("plan with settings that its case does not give");
    end
    plan_unmasked[id] = plan_present[id];
    if (channel_masked(channel)) plan_present[id] = 1'b0;
    return id;
  endfunction

  function automatic logic [63:0] expected_record(input int id);
    logic [63:0] record;
    record = plan_record[id];
    record[49:32] = plan_seq[id];
    return record;
  endfunction

  // ====================================================================
  // Sample stream source
  // ====================================================================

  beat_t       beats[$];
  beat_t       current_beat = '0;
  int          valid_gap_percent = 0;
  bit          stream_restart = 1'b0;

  function automatic beat_t make_beat(input logic [15:0] tag, input bit start, input bit finish,
                                      input logic [1:0] channel, input logic [31:0] sample);
    beat_t beat;
    beat.tag  = tag;
    beat.data = {finish, start, channel, sample};
    return beat;
  endfunction

  function automatic logic [31:0] case_sample(input int index, input int n);
    return case_word[index][50 + n];
  endfunction

  function automatic void push_window(input int id);
    beat_t beat;
    for (int n = 0; n < 256; n++) begin
      beat = make_beat(id[15:0], n == 0, n == 255, plan_channel[id], case_sample(plan_case[id], n));
      beats.push_back(beat);
    end
  endfunction

  function automatic int send_case(input int index, input logic [1:0] channel);
    int id;
    id = new_plan(index, channel, case_settings(index));
    push_window(id);
    return id;
  endfunction

  function automatic int send_plan(input int index, input logic [1:0] channel, input settings_t set);
    int id;
    id = new_plan(index, channel, set);
    push_window(id);
    return id;
  endfunction

  task automatic push_junk(input int count);
    beat_t beat;
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      word = xorshift(rng_test ^ i);
      rng_test = word;
      beat = make_beat(NO_PLAN, 1'b0, word[7:0] < 8'd40, word[9:8], xorshift(word));
      beats.push_back(beat);
    end
  endtask

  task automatic stream_flush();
    for (int i = 0; i < beats.size(); i++)
      if (beats[i].tag != NO_PLAN && !plan_completed[beats[i].tag]) plan_done[beats[i].tag] = 1'b1;
    beats.delete();
    stream_restart = 1'b1;
  endtask

  // Inputs change on the falling edge and outputs are sampled on the rising
  // edge, so that no simulator can order a drive against a sample.
  bit          stream_taken = 1'b0;

  // s_ready may be low only in reset, for 8 cycles after rst_n rises, and
  // while a start beat waits for the buffer of a channel that holds a window.
  bit          last_start      = 1'b0;
  logic [1:0]  last_channel       = '0;
  bit          channel_full [4]   = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          core_rise_edges = 0;

  always @(posedge clk) begin : stream_sample
    if (!rst_n) core_rise_edges = 9;
    else if (core_rise_edges > 0) core_rise_edges--;
    if (judge_core && rst_n && core_rise_edges == 0 && s_ready === 1'b0 &&
        !(last_start && channel_full[last_channel]))
      fail("s_ready low with no start beat waiting for a full buffer");
    stream_taken = s_valid && (s_ready === 1'b1);
    if (stream_taken) begin
      last_start = current_beat.data[34];
      last_channel  = current_beat.data[33:32];
      loader_model(current_beat);
    end
  end

  always @(negedge clk) begin : stream_drive
    beat_t next;
    rng_stream = xorshift(rng_stream);
    if (s_valid && !stream_taken && !stream_restart) begin
      // hold the beat until it is taken
    end else begin
      stream_restart = 1'b0;
      stream_taken   = 1'b0;
      if (beats.size() > 0 && int'(rng_stream[15:0] % 100) >= valid_gap_percent) begin
        next = beats.pop_front();
        current_beat = next;
        s_valid = 1'b1;
        s_data  = next.data;
      end else begin
        s_valid = 1'b0;
        s_data  = {rng_stream[3:0], xorshift(rng_stream)};
      end
    end
  end

  // ====================================================================
  // Loader model and candidate bookkeeping
  // ====================================================================

  localparam int LOADER_IDLE = 0;
  localparam int LOADER_LOAD = 1;
  localparam int LOADER_DROP = 2;

  int          loader_state   = LOADER_IDLE;
  logic [1:0]  loader_channel    = '0;
  int          loader_count   = 0;
  logic [15:0] loader_tag     = NO_PLAN;
  bit          loader_foreign = 1'b0;
  logic [17:0] seq_next   = '0;
  int          pending[$];
  longint      last_complete_cycle = -100000;
  longint      last_record_cycle   = -100000;

  int          expected_discards   = 0;
  int          expected_candidates = 0;
  int          expected_records    = 0;
  int          expected_clipped    = 0;
  int          expected_abandoned  = 0;
  bit          clipped_known  = 1'b1;

  task automatic discard_window();
    expected_discards++;
    if (loader_tag != NO_PLAN && !plan_completed[loader_tag] && !loader_foreign)
      fail($sformatf("planned window %0d was discarded by the bench's own framing", loader_tag));
    loader_state = LOADER_DROP;
  endtask

  task automatic complete_window();
    int id;
    if (loader_tag == NO_PLAN || loader_foreign) begin
      fail("bench sent a complete window that it did not plan");
      loader_state = LOADER_IDLE;
      return;
    end
    id = loader_tag;
    plan_seq[id] = seq_next;
    seq_next = seq_next + 18'd1;
    plan_completed[id] = 1'b1;
    plan_done[id] = 1'b1;
    channel_full[loader_channel] = 1'b1;
    plan_complete_cycle[id] = cycle;
    last_complete_cycle = cycle;
    pending.push_back(id);
    loader_state = LOADER_IDLE;
  endtask

  task automatic loader_model(input beat_t beat);
    logic start;
    logic finish;
    logic [1:0] channel;
    start  = beat.data[34];
    finish = beat.data[35];
    channel   = beat.data[33:32];
    if (start) begin
      if (loader_state == LOADER_LOAD) discard_window();
      loader_state   = LOADER_LOAD;
      loader_channel    = channel;
      loader_count   = 0;
      loader_tag     = beat.tag;
      loader_foreign = 1'b0;
      if (beat.tag != NO_PLAN) plan_started[beat.tag] = 1'b1;
    end else if (loader_state != LOADER_LOAD) begin
      return;
    end else if (channel != loader_channel) begin
      discard_window();
      return;
    end
    if (beat.tag != loader_tag) loader_foreign = 1'b1;
    if (loader_count == 1 && loader_tag != NO_PLAN) plan_second_cycle[loader_tag] = cycle;
    if (loader_count == 255) begin
      if (finish) complete_window();
      else discard_window();
    end else if (finish) begin
      discard_window();
    end else begin
      loader_count++;
    end
  endtask

  task automatic finish_candidate(input int id);
    expected_candidates++;
    if (plan_present[id]) begin
      if (plan_record[id][31]) expected_clipped++;
    end else if (case_present(plan_case[id])) begin
      if (plan_record[id][31]) expected_clipped++;
    end else begin
      clipped_known = 1'b0;
    end
  endtask

  function automatic int present_pending();
    int count;
    count = 0;
    foreach (pending[i]) if (plan_present[pending[i]]) count++;
    return count;
  endfunction

  task automatic abandon_candidate(input int id);
    int where;
    where = -1;
    foreach (pending[i]) if (pending[i] == id && where < 0) where = i;
    if (where < 0) begin
      fail($sformatf("bench: candidate %0d to abandon is not pending", id));
      return;
    end
    pending.delete(where);
    expected_abandoned++;
  endtask

  // ====================================================================
  // Detection link sink and record checker
  // ====================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  int          sink_mode      = SINK_READY;
  int          sink_ready_percent = 100;
  bit          record_held    = 1'b0;
  logic [63:0] record_held_data = '0;
  int          core_release_edges = 0;
  longint      record_cycles[$];
  logic [63:0] taken_records[$];

  task automatic take_record(input logic [63:0] data);
    int id;
    logic [63:0] expected;
    while (pending.size() > 0 && !plan_present[pending[0]]) begin
      id = pending.pop_front();
      finish_candidate(id);
    end
    if (pending.size() == 0) begin
      fail($sformatf("record %h taken with none expected", data));
      return;
    end
    id = pending.pop_front();
    expected = expected_record(id);
    if (data !== expected)
      fail($sformatf("record mismatch: seen %h expected %h (case %s, channel %0d, sequence %0d)",
                     data, expected, case_name[plan_case[id]], plan_channel[id], plan_seq[id]));
    finish_candidate(id);
    expected_records++;
    plan_record_cycle[id] = cycle;
    last_record_cycle = cycle;
    record_cycles.push_back(cycle);
    taken_records.push_back(data);
  endtask

  always @(posedge clk) begin : detection_sink
    cycle <= cycle + 1;
    rng_sink = xorshift(rng_sink);

    // core domain outputs
    if (!rst_n) core_release_edges = 2;
    if (judge_core) begin
      if ($isunknown(s_ready)) fail("s_ready unknown");
      if ($isunknown(d_valid)) fail("d_valid unknown");
      if (!rst_n || core_release_edges > 0) begin
        if (s_ready !== 1'b0) fail("s_ready high while the core is in reset");
        if (d_valid !== 1'b0) fail("d_valid high while the core is in reset");
        record_held = 1'b0;
      end else begin
        if (record_held && d_valid !== 1'b1) fail("d_valid fell before the record was taken");
        if (d_valid === 1'b1) begin
          if ($isunknown(d_data)) fail("d_data unknown while d_valid is high");
          if (record_held && d_data !== record_held_data)
            fail($sformatf("d_data changed from %h to %h while waiting for d_ready", record_held_data, d_data));
          if (present_pending() == 0)
            fail($sformatf("d_valid raised with no record expected (d_data %h)", d_data));
          if (d_ready) begin
            take_record(d_data);
            record_held = 1'b0;
          end else begin
            record_held = 1'b1;
            record_held_data = d_data;
          end
        end else begin
          record_held = 1'b0;
        end
      end
    end
    if (rst_n && core_release_edges > 0) core_release_edges--;
  end

  always @(negedge clk) begin : detection_drive
    case (sink_mode)
      SINK_READY:  d_ready = 1'b1;
      SINK_HOLD:   d_ready = 1'b0;
      default:     d_ready = int'(rng_sink[15:0] % 100) < sink_ready_percent;
    endcase
  end

  // ====================================================================
  // Register port master and monitor
  // ====================================================================

  bit          reg_lock      = 1'b0;
  bit          reg_chain     = 1'b0;
  bit          reg_req_held  = 1'b0;
  bit          ack_before      = 1'b0;
  int          reg_release_edges = 0;
  real         last_ack_time = 0.0;
  bit          transfer_done     = 1'b0;
  logic [31:0] transfer_rdata    = '0;
  logic [31:0] rdata_before      = '0;
  longint      last_req_cycle    = 0;

  always @(posedge r_req) last_req_cycle = cycle;

  always @(posedge reg_clk) begin : register_monitor
    if (!rst_n || !reg_rst_n) reg_release_edges = 2;
    if (judge_reg) begin
      if ($isunknown(r_ack)) fail("r_ack unknown");
      if ((!rst_n || !reg_rst_n || reg_release_edges > 0) && r_ack !== 1'b0)
        fail("r_ack high while a domain is in reset");
      if (r_ack === 1'b1 && !r_req) fail("r_ack without a request");
      if (r_ack === 1'b1 && ack_before) fail("r_ack high for more than one cycle");
      if (r_ack === 1'b1 && !r_write && $isunknown(r_rdata)) fail("r_rdata unknown on a read acknowledge");
      if (reg_release_edges == 0 && r_ack !== 1'b1 && r_rdata !== rdata_before)
        fail($sformatf("r_rdata changed from %h to %h without r_ack", rdata_before, r_rdata));
    end
    ack_before = (r_ack === 1'b1);
    rdata_before = r_rdata;
    if (r_req && r_ack === 1'b1) begin
      transfer_done     = 1'b1;
      transfer_rdata    = r_rdata;
      last_ack_time = $realtime;
    end
    if (rst_n && reg_rst_n && reg_release_edges > 0) reg_release_edges--;
  end

  // A transfer completes in the reg_clk cycle where r_req and r_ack are both high.
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1'b1;
    if (!reg_req_held) @(negedge reg_clk);
    r_req     = 1'b1;
    r_write   = write;
    r_addr    = addr;
    r_wdata   = wdata;
    transfer_done = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (transfer_done) break;
      if (rst_n && reg_rst_n) waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no r_ack within %0d reg_clk cycles (%s of address %h)", ACK_LIMIT,
                       write ? "write" : "read", addr));
        break;
      end
    end
    rdata = transfer_rdata;
    reg_req_held = reg_chain;
    if (!reg_chain) r_req = 1'b0;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: address %h read %h, expected %h", what, addr, data, expected));
  endtask

  // ====================================================================
  // Register model
  // ====================================================================

  logic [31:0] model_reg [256];
  bit          sticky_set  [6];
  bit          sticky_seen [6];
  int          programmed_template = -1;

  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    case (addr)
      ADDR_CTRL:      return 32'h0000_0001;
      ADDR_LANE_EN:   return 32'h0000_00FF;
      ADDR_TSTEP:     return 32'h0000_0007;
      ADDR_SCALE:     return 32'h0000_000F;
      ADDR_BIN_STEP:  return 32'h00FF_FFFF;
      ADDR_RATE_STEP: return 32'h00FF_FFFF;
      ADDR_THRESHOLD: return 32'h7FFF_FFFF;
      ADDR_CHMASK:    return 32'h0000_000F;
      default:        return (addr >= ADDR_TEMPLATE && addr < ADDR_TEMPLATE + 8'd40) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input logic [7:0] addr);
    return field_mask(addr) != 32'h0;
  endfunction

  task automatic model_config_reset();
    for (int a = 0; a < 256; a++) model_reg[a] = 32'h0;
    model_reg[ADDR_LANE_EN]   = {24'h0, built_mask};
    model_reg[ADDR_TSTEP]     = 32'd1;
    model_reg[ADDR_SCALE]     = 32'd8;
    model_reg[ADDR_THRESHOLD] = 32'h7FFF_FFFF;
    for (int b = 0; b < 6; b++) begin
      sticky_set[b]  = 1'b0;
      sticky_seen[b] = 1'b0;
    end
    sticky_set[STATUS_CORE_RESET] = 1'b1;
    programmed_template = -1;
  endtask

  task automatic model_core_reset();
    pending.delete();
    for (int id = 0; id < plan_count; id++)
      if (plan_started[id] && !plan_completed[id]) plan_done[id] = 1'b1;
    loader_state       = LOADER_IDLE;
    loader_tag         = NO_PLAN;
    seq_next       = '0;
    for (int c = 0; c < 4; c++) channel_full[c] = 1'b0;
    expected_discards   = 0;
    expected_candidates = 0;
    expected_records    = 0;
    expected_clipped    = 0;
    expected_abandoned  = 0;
    clipped_known  = 1'b1;
    record_held    = 1'b0;
    sticky_set[STATUS_CORE_RESET]  = 1'b1;
    sticky_seen[STATUS_CORE_RESET] = 1'b0;
  endtask

  task automatic note_refusal(input int bit_index);
    sticky_set[bit_index]  = 1'b1;
    sticky_seen[bit_index] = 1'b0;
  endtask

  // Write a configuration register and read it back.
  task automatic config_write(input logic [7:0] addr, input logic [31:0] data, input bit accept,
                           input int refusal_bit);
    reg_write(addr, data);
    if (accept) model_reg[addr] = data & field_mask(addr);
    else note_refusal(refusal_bit);
    reg_expect(addr, model_reg[addr], accept ? "read after accepted write" : "read after refused write");
  endtask

  task automatic status_read(output logic [31:0] status);
    logic [31:0] sticky;
    reg_read(ADDR_STATUS, status);
    sticky = '0;
    for (int b = 1; b < 6; b++) sticky[b] = sticky_set[b];
    if ((status & STATUS_STICKY) !== sticky)
      fail($sformatf("STATUS sticky bits %h, expected %h", status & STATUS_STICKY, sticky));
    if (status[31:15] !== '0 || status[11] !== 1'b0 || status[7:6] !== '0)
      fail($sformatf("STATUS reserved bits set: %h", status));
    for (int b = 1; b < 6; b++) if (status[b] === 1'b1) sticky_seen[b] = 1'b1;
  endtask

  task automatic status_clear(input logic [31:0] bits);
    reg_write(ADDR_STATUS, bits);
    for (int b = 1; b < 6; b++)
      if (bits[b] && sticky_seen[b]) begin
        sticky_set[b]  = 1'b0;
        sticky_seen[b] = 1'b0;
      end
  endtask

  task automatic check_config(input string what);
    logic [31:0] data;
    reg_expect(ADDR_LANE_EN,   model_reg[ADDR_LANE_EN],   what);
    reg_expect(ADDR_TSTEP,     model_reg[ADDR_TSTEP],     what);
    reg_expect(ADDR_SCALE,     model_reg[ADDR_SCALE],     what);
    reg_expect(ADDR_BIN_STEP,  model_reg[ADDR_BIN_STEP],  what);
    reg_expect(ADDR_RATE_STEP, model_reg[ADDR_RATE_STEP], what);
    reg_expect(ADDR_THRESHOLD, model_reg[ADDR_THRESHOLD], what);
    reg_expect(ADDR_CHMASK,    model_reg[ADDR_CHMASK],    what);
    reg_read(ADDR_CTRL, data);
    if (data[0] !== model_reg[ADDR_CTRL][0] || data[31:2] !== '0)
      fail($sformatf("%s: CTRL read %h, ENABLE expected %0d", what, data, model_reg[ADDR_CTRL][0]));
    for (int k = 0; k < 40; k++)
      reg_expect(ADDR_TEMPLATE + k[7:0], model_reg[ADDR_TEMPLATE + k], what);
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDR_CANDIDATES, expected_candidates & 32'hFFFF, {what, ": CANDIDATES"});
    reg_expect(ADDR_RECORDS,    expected_records    & 32'hFFFF, {what, ": RECORDS"});
    reg_expect(ADDR_DISCARDS,   expected_discards   & 32'hFFFF, {what, ": DISCARDS"});
    if (clipped_known) reg_expect(ADDR_CLIPPED, expected_clipped & 32'hFFFF, {what, ": CLIPPED"});
    reg_expect(ADDR_ABANDONED,  expected_abandoned  & 32'hFFFF, {what, ": ABANDONED"});
  endtask

  // ====================================================================
  // Clock and reset control
  // ====================================================================

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit near_edge(input real now);
    real clk_phase;
    real reg_phase;
    clk_phase = now - $floor(now / (clk_period / 2.0)) * (clk_period / 2.0);
    reg_phase = (now - reg_offset) - $floor((now - reg_offset) / (reg_period / 2.0)) * (reg_period / 2.0);
    return clk_phase < 0.4 || clk_phase > clk_period / 2.0 - 0.4 ||
           reg_phase < 0.4 || reg_phase > reg_period / 2.0 - 0.4;
  endfunction

  // Resets move only between clock edges, so that both simulators see the same order.
  task automatic clear_of_edges();
    while (near_edge($realtime)) #0.25;
  endtask

  // At power-up the outputs are judged from the first edge of their clock
  // under reset, because an RTL flop with an asynchronous reset that starts
  // low sees no reset edge and clears only on its clock.
  task automatic assert_resets(input bit core, input bit register);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b0;
      model_core_reset();
      if (!judge_core) fork
        begin
          @(posedge clk);
          @(negedge clk);
          judge_core = 1'b1;
        end
      join_none
    end
    if (register) begin
      reg_rst_n = 1'b0;
      model_config_reset();
    end
    if (!judge_reg) fork
      begin
        @(posedge reg_clk);
        @(negedge reg_clk);
        judge_reg = 1'b1;
      end
    join_none
  endtask

  task automatic release_resets(input bit core, input bit register);
    clear_of_edges();
    if (core) rst_n = 1'b1;
    if (register) reg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit register);
    assert_resets(core, register);
    #(RESET_NS);
    release_resets(core, register);
  endtask

  // Both resets for the minimum length, then the identity register.
  task automatic power_up(input int order);
    logic [31:0] id;
    #(1.1);
    case (order)
      1: begin
        assert_resets(1'b0, 1'b1);
        #(31.0);
        assert_resets(1'b1, 1'b0);
        #(RESET_NS - 31.0);
        release_resets(1'b0, 1'b1);
        #(31.0);
        release_resets(1'b1, 1'b0);
      end
      2: begin
        assert_resets(1'b1, 1'b0);
        #(47.0);
        assert_resets(1'b0, 1'b1);
        #(RESET_NS - 47.0);
        release_resets(1'b1, 1'b0);
        #(47.0);
        release_resets(1'b0, 1'b1);
      end
      default: pulse_resets(1'b1, 1'b1);
    endcase
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h4C41 || id[15:8] !== REVISION || id[7:4] !== 4'h0 || id[3:0] < 4 || id[3:0] > 8) begin
      fail($sformatf("ID read %h", id));
      lanes = 8;
    end else begin
      lanes = id[3:0];
    end
    built_mask = 8'((1 << lanes) - 1);
    model_config_reset();
  endtask

  // ====================================================================
  // Engine control
  // ====================================================================

  function automatic int lane_blocks(input logic [7:0] lane_en);
    int enabled;
    enabled = popcount8(lane_en & built_mask);
    if (enabled == 0) return 1 << 30;
    return (256 + enabled - 1) / enabled;
  endfunction

  // At most 23,000 cycles a candidate on eight lanes, scaled by the lane count
  function automatic longint candidate_limit(input logic [7:0] lane_en);
    return 64'd184000 / popcount8(lane_en & built_mask);
  endfunction

  // The watchdog allows half as much again as the candidates of a run take.
  longint      watchdog_cycle = 200000;

  task automatic arm_watchdog(input int candidates);
    watchdog_cycle = cycle + 200000 + candidates * 3 * candidate_limit(built_mask) / 2;
  endtask

  always @(posedge clk) begin : watchdog
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog at clk cycle %0d", cycle));
      $finish;
    end
  end

  // Cycles of the 40 passes of a candidate, without the scan and the pipeline.
  function automatic longint pass_cycles(input logic [7:0] lane_en);
    return 64'd640 * lane_blocks(lane_en);
  endfunction

  // A random choice of the given number of built lanes
  function automatic logic [7:0] lane_subset(input int count);
    logic [7:0] chosen;
    int index;
    chosen = '0;
    while (popcount8(chosen) < count && popcount8(chosen) < lanes) begin
      index = test_random(lanes);
      chosen[index] = 1'b1;
    end
    return chosen;
  endfunction

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input longint limit,
                             input string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      status_read(status);
      if ((status & mask) === value) break;
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS %h never matched %h under mask %h", what, status, value, mask));
        break;
      end
      #(1000.0);
    end
  endtask

  task automatic wait_update_done(input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + 200000;
    forever begin
      reg_read(ADDR_CTRL, data);
      if (data[CTRL_UPDATE] === 1'b0) break;
      if (cycle > deadline) begin
        fail({what, ": CTRL.UPDATE never cleared"});
        break;
      end
      #(1000.0);
    end
  endtask

  // Write settings and template with the engine stopped, then copy and enable.
  task automatic program_config(input settings_t set, input int template_case, input bit enable);
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    poll_status(32'h1, 32'h1, 400000, "program: engine idle");
    if (template_case != programmed_template) begin
      for (int k = 0; k < 40; k++) begin
        reg_write(ADDR_TEMPLATE + k[7:0], case_word[template_case][10 + k]);
        model_reg[ADDR_TEMPLATE + k] = case_word[template_case][10 + k] & 32'hFFFF;
      end
    end
    write_settings(set);
    reg_write(ADDR_CTRL, {30'h0, 1'b1, enable});
    model_reg[ADDR_CTRL] = {31'h0, enable};
    wait_update_done("program");
    programmed_template = template_case;
  endtask

  task automatic write_settings(input settings_t set);
    reg_write(ADDR_LANE_EN,   {24'h0, set.lane_en});
    reg_write(ADDR_TSTEP,     {29'h0, set.tstep});
    reg_write(ADDR_SCALE,     {28'h0, set.scale});
    reg_write(ADDR_BIN_STEP,  {8'h0, set.bin_step});
    reg_write(ADDR_RATE_STEP, {8'h0, set.rate_step});
    reg_write(ADDR_THRESHOLD, {1'b0, set.threshold});
    model_reg[ADDR_LANE_EN]   = {24'h0, set.lane_en};
    model_reg[ADDR_TSTEP]     = {29'h0, set.tstep};
    model_reg[ADDR_SCALE]     = {28'h0, set.scale};
    model_reg[ADDR_BIN_STEP]  = {8'h0, set.bin_step};
    model_reg[ADDR_RATE_STEP] = {8'h0, set.rate_step};
    model_reg[ADDR_THRESHOLD] = {1'b0, set.threshold};
  endtask

  task automatic wait_plan_complete(input int id, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!plan_completed[id]) begin
      if (cycle > deadline) begin
        fail($sformatf("window %0d (case %s) never completed", id, case_name[plan_case[id]]));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_record(input int id, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (plan_record_cycle[id] == 0) begin
      if (cycle > deadline) begin
        fail($sformatf("no record for window %0d (case %s) within %0d cycles", id,
                       case_name[plan_case[id]], limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Everything sent, searched and taken, then the counters.
  task automatic wait_quiet(input longint limit, input string what);
    longint deadline;
    bit busy;
    int id;
    deadline = cycle + limit;
    forever begin
      busy = beats.size() > 0 || s_valid || present_pending() > 0;
      for (int j = 0; j < plan_count; j++) if (!plan_done[j]) busy = 1'b1;
      if (!busy) break;
      if (cycle > deadline) begin
        fail($sformatf("%s: traffic not finished (beats %0d, records pending %0d)", what,
                       beats.size(), present_pending()));
        return;
      end
      @(posedge clk);
    end
    poll_status(32'h0000_7701, 32'h1, limit, {what, ": engine idle"});
    while (pending.size() > 0) begin
      id = pending.pop_front();
      finish_candidate(id);
    end
    check_counters(what);
  endtask

  // ====================================================================
  // Test: sustained workload
  // ====================================================================

  task automatic test_workload();
    int base;
    longint spacing;
    longint worst;
    longint low_limit;
    longint high_limit;
    power_up(0);
    arm_watchdog(8);
    base = find_case("burst_tstep3");
    program_config(case_settings(base), base, 1'b1);
    sink_mode = SINK_READY;
    valid_gap_percent = 0;

    // six windows queued ahead over all four channels
    for (int i = 0; i < 6; i++) void'(send_case(base, 2'(i)));
    wait_quiet(7 * candidate_limit(built_mask), "workload");

    worst = 0;
    for (int i = 1; i < record_cycles.size(); i++) begin
      spacing = record_cycles[i] - record_cycles[i - 1];
      $display("record %0d follows after %0d cycles", i, spacing);
      if (spacing > worst) worst = spacing;
    end
    if (record_cycles.size() != 6) fail($sformatf("workload gave %0d records, expected 6", record_cycles.size()));
    low_limit  = pass_cycles(built_mask);
    high_limit = candidate_limit(built_mask);
    if (worst < low_limit || worst > high_limit)
      fail($sformatf("record spacing %0d cycles outside %0d to %0d", worst, low_limit, high_limit));
    $display("FIGURE candidate_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ====================================================================
  // Test: window framing
  // ====================================================================

  task automatic test_framing();
    int base;
    int zero_case;
    int first;
    int second;
    settings_t set;
    longint resumed;
    longint release_low;
    longint release_high;
    power_up(0);
    arm_watchdog(6);
    base = find_case("burst_tstep1");
    zero_case = find_case("zero_window");
    set = case_settings(base);
    set.threshold = 31'h0;
    program_config(set, base, 1'b1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    valid_gap_percent = 5;

    // two windows of one channel back to back, then another channel
    first  = send_plan(base, 2'd0, set);
    second = send_plan(zero_case, 2'd0, set);
    void'(send_plan(base, 2'd1, set));

    // channel tag changes at beat 100
    for (int n = 0; n < 256; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, n == 255, n < 100 ? 2'd2 : 2'd3, case_sample(base, n)));

    // stray beats
    push_junk(20);

    // too short, too long, end on the start beat, tag change on the end beat
    for (int n = 0; n < 200; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, n == 199, 2'd3, case_sample(base, n)));
    push_junk(5);
    for (int n = 0; n < 280; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, n == 279, 2'd3, case_sample(base, n % 256)));
    beats.push_back(make_beat(NO_PLAN, 1'b1, 1'b1, 2'd3, case_sample(base, 0)));
    for (int n = 0; n < 256; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, n == 255, n == 255 ? 2'd0 : 2'd3, case_sample(base, n)));

    // a start beat inside another channel's window
    for (int n = 0; n < 150; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, 1'b0, 2'd3, case_sample(base, n)));
    void'(send_plan(base, 2'd2, set));

    wait_quiet(5 * candidate_limit(built_mask), "framing");
    if (expected_discards != 6) fail($sformatf("bench framing model gave %0d discards, planned 6", expected_discards));

    // the second window of channel 0 waited in the holding register for the first one's buffer
    resumed      = plan_second_cycle[second] - plan_complete_cycle[first];
    release_low  = 39 * 16 * lane_blocks(built_mask);
    release_high = pass_cycles(built_mask) + 400;
    if (resumed < release_low || resumed > release_high)
      fail($sformatf("second window of channel 0 resumed %0d cycles after the first completed, expected %0d to %0d",
                     resumed, release_low, release_high));
  endtask

  // ====================================================================
  // Test: record FIFO full, backpressure, abandon while waiting
  // ====================================================================

  task automatic test_stall();
    int base;
    int ids [6];
    logic [31:0] status;
    longint limit;
    power_up(0);
    arm_watchdog(9);
    base = find_case("burst_tstep4");
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_HOLD;
    valid_gap_percent = 30;
    limit = candidate_limit(built_mask);
    for (int i = 0; i < 6; i++) ids[i] = send_case(base, 2'(i));

    // four records waiting, the fifth candidate held at the end of its scan
    poll_status(32'h0000_7000, 32'h0000_4000, 5 * limit, "stall: FIFO full");
    wait_cycles(limit + 2000);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4 || status[10:8] !== 3'd1)
      fail($sformatf("stall: STATUS %h, expected running, 4 records waiting, 1 queued", status));
    if (d_valid !== 1'b1) fail("stall: d_valid low with records waiting");
    reg_expect(ADDR_CANDIDATES, 32'd4, "stall: candidates completed");
    reg_expect(ADDR_RECORDS, 32'd0, "stall: records taken");

    // a register reset abandons the waiting candidate
    wait_cycles(test_random(500));
    #(test_random(7000) / 1000.0);
    abandon_candidate(ids[4]);
    pulse_resets(1'b0, 1'b1);
    poll_status(32'h0000_7701, 32'h0000_4101, 2000, "stall: idle, 4 waiting, 1 queued after register reset");
    check_config("stall: after register reset");
    reg_expect(ADDR_CANDIDATES, 32'd4, "stall: candidates kept over register reset");
    reg_expect(ADDR_ABANDONED, 32'd1, "stall: abandoned while waiting");

    // drain with random backpressure
    program_config(case_settings(base), base, 1'b1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    wait_quiet(2 * limit, "stall");
  endtask

  // ====================================================================
  // Test: settings, refusals, update at the candidate boundary
  // ====================================================================

  task automatic test_settings();
    int base;
    int above_case;
    int zero_case;
    int first;
    int second;
    int third;
    settings_t old_set;
    settings_t new_set;
    settings_t other_set;
    logic [31:0] status;
    longint overhead;
    longint predicted;
    longint seen;
    power_up(0);
    arm_watchdog(5);
    base       = find_case("threshold_equal");
    above_case = find_case("threshold_above");
    zero_case  = find_case("zero_window");
    if (!same_template(base, above_case)) fail("settings: threshold cases do not share a template");
    old_set = case_settings(base);
    program_config(old_set, base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_READY;

    // the queued zero window runs on other settings and one lane fewer
    new_set.lane_en   = built_mask & ~8'h04;
    new_set.tstep     = 3'((old_set.tstep % 6) + 1);
    new_set.scale     = old_set.scale ^ 4'h5;
    new_set.bin_step  = old_set.bin_step ^ 24'h5A_5A5A;
    new_set.rate_step = old_set.rate_step ^ 24'hA5_0F0F;
    new_set.threshold = 31'h0;
    first  = send_case(base, 2'd0);
    second = send_plan(zero_case, 2'd1, new_set);
    wait_plan_complete(first, 20000);
    wait_cycles(2000);

    // every setting written mid-candidate, with read-back
    other_set.lane_en   = built_mask & 8'h0F;
    other_set.tstep     = 3'(((old_set.tstep + 1) % 6) + 1);
    other_set.scale     = ~old_set.scale;
    other_set.bin_step  = ~old_set.bin_step;
    other_set.rate_step = old_set.rate_step ^ 24'h80_0001;
    other_set.threshold = old_set.threshold ^ 31'h5555_5555;
    config_write(ADDR_LANE_EN,   {24'hFFFFFF, other_set.lane_en}, 1'b1, 0);
    config_write(ADDR_TSTEP,     {29'h1, other_set.tstep},        1'b1, 0);
    config_write(ADDR_SCALE,     {28'hFFFFFFF, other_set.scale},  1'b1, 0);
    config_write(ADDR_BIN_STEP,  {8'hFF, other_set.bin_step},     1'b1, 0);
    config_write(ADDR_RATE_STEP, {8'h00, other_set.rate_step},    1'b1, 0);
    config_write(ADDR_THRESHOLD, {1'b1, other_set.threshold},     1'b1, 0);

    // refused writes
    config_write(ADDR_LANE_EN, 32'h0, 1'b0, STATUS_REFUSED_LANE_EN);
    config_write(ADDR_LANE_EN, 32'hFFFF_FF00, 1'b0, STATUS_REFUSED_LANE_EN);
    if (built_mask != 8'hFF) config_write(ADDR_LANE_EN, {24'h0, ~built_mask}, 1'b0, STATUS_REFUSED_LANE_EN);
    config_write(ADDR_TSTEP, 32'h0, 1'b0, STATUS_REFUSED_TSTEP);
    config_write(ADDR_TSTEP, 32'h7, 1'b0, STATUS_REFUSED_TSTEP);
    config_write(ADDR_TSTEP, 32'h8, 1'b0, STATUS_REFUSED_TSTEP);
    config_write(ADDR_TEMPLATE + 8'd5, 32'h0000_1234, 1'b0, STATUS_REFUSED_TEMPLATE);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("settings: STATUS.IDLE high during a candidate");

    // write-one-to-clear needs a read since the flag was set
    status_clear(32'h10);
    config_write(ADDR_TSTEP, 32'h7, 1'b0, STATUS_REFUSED_TSTEP);
    status_clear(32'h10);
    status_read(status);
    status_clear(32'h10);
    status_read(status);
    status_clear(32'h0C);
    status_read(status);

    // next candidate's settings through UPDATE, refused while it is pending
    config_write(ADDR_LANE_EN,   {24'h0, new_set.lane_en},  1'b1, 0);
    config_write(ADDR_TSTEP,     {29'h0, new_set.tstep},    1'b1, 0);
    config_write(ADDR_SCALE,     {28'h0, new_set.scale},    1'b1, 0);
    config_write(ADDR_BIN_STEP,  {8'h0, new_set.bin_step},  1'b1, 0);
    config_write(ADDR_RATE_STEP, {8'h0, new_set.rate_step}, 1'b1, 0);
    config_write(ADDR_THRESHOLD, {1'b0, new_set.threshold}, 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3, "settings: UPDATE pending during a candidate");
    config_write(ADDR_SCALE, {28'h0, ~new_set.scale}, 1'b0, STATUS_REFUSED_PENDING);
    config_write(ADDR_THRESHOLD, 32'h1, 1'b0, STATUS_REFUSED_PENDING);
    config_write(ADDR_LANE_EN, 32'h0, 1'b0, STATUS_REFUSED_PENDING);
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    reg_expect(ADDR_CTRL, 32'h2, "settings: ENABLE cleared, UPDATE still pending");
    config_write(ADDR_TEMPLATE + 8'd39, 32'h0000_8181, 1'b0, STATUS_REFUSED_TEMPLATE);
    reg_write(ADDR_CTRL, 32'h1);
    model_reg[ADDR_CTRL] = 32'h1;
    reg_expect(ADDR_CTRL, 32'h3, "settings: ENABLE set again, UPDATE still pending");
    status_read(status);
    status_clear(32'h3C);
    status_read(status);

    // the running candidate keeps the old settings, the queued one gets the new
    wait_record(first, candidate_limit(built_mask));
    wait_update_done("settings");
    wait_record(second, 2 * candidate_limit(built_mask));
    seen      = plan_record_cycle[first] - plan_complete_cycle[first];
    overhead  = seen - pass_cycles(built_mask);
    predicted = pass_cycles(new_set.lane_en) + overhead;
    $display("candidate on %0d lanes took %0d cycles", popcount8(built_mask), seen);
    seen = plan_record_cycle[second] - plan_record_cycle[first];
    $display("candidate on %0d lanes took %0d cycles, %0d predicted", popcount8(new_set.lane_en), seen, predicted);
    if (seen < predicted - 64 || seen > predicted + 64)
      fail($sformatf("settings: candidate on %0d lanes took %0d cycles, expected %0d", popcount8(new_set.lane_en),
                     seen, predicted));
    wait_quiet(candidate_limit(built_mask), "settings: boundary");

    // LANE_EN stored as written, copied while idle, window held while ENABLE is clear
    new_set = case_settings(above_case);
    new_set.lane_en = 8'hFF;
    config_write(ADDR_LANE_EN,   {24'h0, new_set.lane_en},  1'b1, 0);
    config_write(ADDR_TSTEP,     {29'h0, new_set.tstep},    1'b1, 0);
    config_write(ADDR_SCALE,     {28'h0, new_set.scale},    1'b1, 0);
    config_write(ADDR_BIN_STEP,  {8'h0, new_set.bin_step},  1'b1, 0);
    config_write(ADDR_RATE_STEP, {8'h0, new_set.rate_step}, 1'b1, 0);
    config_write(ADDR_THRESHOLD, {1'b0, new_set.threshold}, 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h2);
    model_reg[ADDR_CTRL] = 32'h0;
    wait_update_done("settings: update while idle");
    third = send_plan(above_case, 2'd2, new_set);
    wait_plan_complete(third, 20000);
    wait_cycles(1000);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b1 || status[10:8] !== 3'd1)
      fail($sformatf("settings: STATUS %h with ENABLE clear, expected idle and 1 queued", status));
    config_write(ADDR_TEMPLATE + 8'd7, 32'h0000_7F80, 1'b1, 0);
    config_write(ADDR_TEMPLATE + 8'd7, case_word[base][17], 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h1);
    model_reg[ADDR_CTRL] = 32'h1;
    wait_quiet(2 * candidate_limit(built_mask), "settings");
    check_config("settings: final");

    lanes_in_turn();
  endtask

  // Every built lane computes the peak pair once, on a template that fills
  // every bit of the reference multipliers. The enabled lanes are a run of
  // neighbours in which the target lane has the rank that takes the pair,
  // and the run is kept as long as possible to keep the candidates short.
  task automatic lanes_in_turn();
    int index;
    int pair;
    int enabled;
    int rank;
    logic [63:0] record;
    settings_t set;
    index  = find_case("template_full_range");
    record = case_record(index);
    pair   = 16 * int'(record[53:50]) + int'(record[57:54]);
    arm_watchdog(2 * lanes);

    for (int lane = 0; lane < lanes; lane++) begin
      enabled = lanes;
      rank    = pair % enabled;
      while (enabled > 1 && (rank > lane || enabled - 1 - rank > lanes - 1 - lane)) begin
        enabled--;
        rank = pair % enabled;
      end
      set = case_settings(index);
      set.lane_en = 8'(((1 << enabled) - 1) << (lane - rank));
      program_config(set, index, 1'b1);
      void'(send_plan(index, 2'(lane), set));
      wait_quiet(candidate_limit(set.lane_en),
                 $sformatf("settings: pair %0d on lane %0d of LANE_EN %h", pair, lane, set.lane_en));
    end
  endtask

  // ====================================================================
  // Test: register map
  // ====================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  addr;
    power_up(0);
    arm_watchdog(1);

    // reset values of every address
    for (int a = 0; a < 256; a++) begin
      addr = a[7:0];
      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "reset value");
      else if (addr == ADDR_STATUS) status_read(status);
      else reg_expect(addr, model_reg[a], "reset value");
    end
    if (status !== 32'h3) fail($sformatf("STATUS after reset %h, expected 00000003", status));

    // walking ones through every field
    for (int b = 0; b < 8; b++)
      config_write(ADDR_LANE_EN, 32'hFFFF_FF00 | (32'h1 << b), built_mask[b], STATUS_REFUSED_LANE_EN);
    config_write(ADDR_LANE_EN, {24'h0, 8'hA5 & built_mask}, 1'b1, 0);
    for (int v = 0; v < 16; v++)
      config_write(ADDR_TSTEP, 32'hFFFF_FFF0 | v, v[2:0] != 3'd0 && v[2:0] != 3'd7, STATUS_REFUSED_TSTEP);
    for (int v = 0; v < 16; v++) config_write(ADDR_SCALE, 32'h1234_5670 | v, 1'b1, 0);
    for (int b = 0; b < 24; b++) begin
      config_write(ADDR_BIN_STEP, 32'hFF00_0000 | (32'h1 << b), 1'b1, 0);
      config_write(ADDR_RATE_STEP, 32'h5A00_0000 | ~(32'h1 << b), 1'b1, 0);
    end
    for (int b = 0; b < 32; b++) config_write(ADDR_THRESHOLD, ~(32'h1 << b), 1'b1, 0);
    config_write(ADDR_THRESHOLD, 32'h0000_0000, 1'b1, 0);
    for (int b = 0; b < 16; b++) config_write(ADDR_TEMPLATE + 8'd3, 32'hA5A5_0000 | (32'h1 << b), 1'b1, 0);
    for (int k = 0; k < 40; k++) begin
      value = (k * 32'h0000_0B0D) ^ 32'hFFFF_5AA5;
      reg_write(ADDR_TEMPLATE + k[7:0], value);
      model_reg[ADDR_TEMPLATE + k] = value & 32'hFFFF;
    end

    // read-only and undefined addresses ignore writes
    for (int a = 0; a < 256; a++) begin
      addr = a[7:0];
      if (!is_config(addr) && addr != ADDR_STATUS && addr != ADDR_CTRL) reg_write(addr, 32'hFFFF_FFFF ^ a);
    end
    for (int a = 0; a < 256; a++) begin
      addr = a[7:0];
      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after writes");
      else if (addr == ADDR_STATUS) status_read(status);
      else if (addr == ADDR_CTRL) reg_expect(addr, 32'h0, "CTRL after writes");
      else reg_expect(addr, model_reg[a], "after writes to other addresses");
    end

    // CTRL, and template writes refused while enabled
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    model_reg[ADDR_CTRL] = 32'h1;
    reg_expect(ADDR_CTRL, 32'h1, "CTRL.ENABLE");
    config_write(ADDR_TEMPLATE + 8'd20, 32'h0000_0101, 1'b0, STATUS_REFUSED_TEMPLATE);
    reg_write(ADDR_CTRL, 32'h3);
    wait_update_done("registers: update while idle");
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared");
    config_write(ADDR_TEMPLATE + 8'd20, 32'h0000_0101, 1'b1, 0);

    // write-one-to-clear rules
    status_clear(32'h3F);
    status_read(status);
    status_clear(32'h04);
    status_read(status);
    config_write(ADDR_TSTEP, 32'h0, 1'b0, STATUS_REFUSED_TSTEP);
    status_clear(32'h3F);
    status_read(status);
    config_write(ADDR_LANE_EN, 32'h0, 1'b0, STATUS_REFUSED_LANE_EN);
    status_clear(32'h3F);
    status_read(status);
    status_clear(32'h3F);
    status_read(status);
    if (status !== 32'h1) fail($sformatf("STATUS after clearing %h, expected 00000001", status));

    // requests back to back with r_req held high
    reg_chain = 1'b1;
    reg_read(ADDR_ID, data);
    reg_write(ADDR_SCALE, 32'h0000_0003);
    reg_read(ADDR_SCALE, data);
    if (data !== 32'h3) fail($sformatf("chained read of SCALE %h, expected 00000003", data));
    reg_write(ADDR_BIN_STEP, 32'h00C0_FFEE);
    reg_chain = 1'b0;
    reg_read(ADDR_BIN_STEP, data);
    if (data !== 32'h00C0_FFEE) fail($sformatf("chained write of BIN_STEP read %h", data));
    model_reg[ADDR_SCALE] = 32'h3;
    model_reg[ADDR_BIN_STEP] = 32'h00C0_FFEE;
    check_config("registers: final");
    check_counters("registers");
  endtask

  // ====================================================================
  // Test: clipping and threshold
  // ====================================================================

  task automatic test_clip();
    int strong_case;
    int product_case;
    int noise_case;
    int index;
    int id;
    settings_t set;
    power_up(0);
    arm_watchdog(4 + lanes);
    strong_case   = find_case("clip_strong");
    product_case = find_case("clip_product");
    noise_case   = find_case("noise_only");
    if (!case_clipped(strong_case) || !case_present(strong_case) || !case_clipped(product_case))
      fail("clip: cases without a clipped record");
    sink_mode = SINK_READY;

    // clipped peak as the model ranks it
    set = case_settings(strong_case);
    program_config(set, strong_case, 1'b1);
    void'(send_case(strong_case, case_channel(strong_case)));
    wait_quiet(candidate_limit(built_mask), "clip: clipped record");

    // threshold one above the metric of a clipped candidate
    set.threshold = case_metric(strong_case) + 31'd1;
    program_config(set, strong_case, 1'b1);
    void'(send_plan(strong_case, 2'd2, set));
    wait_quiet(candidate_limit(built_mask), "clip: clipped, below threshold");

    // clip in the products, metric at its largest
    set = case_settings(product_case);
    program_config(set, product_case, 1'b1);
    void'(send_case(product_case, 2'd3));
    wait_quiet(candidate_limit(built_mask), "clip: product clipped");
    if (expected_clipped != 3 || expected_records != 2) fail("clip: bench expectation out of step");

    // noise below the threshold, on a single lane
    set = case_settings(noise_case);
    set.lane_en = lane_subset(1);
    program_config(set, noise_case, 1'b1);
    void'(send_plan(noise_case, case_channel(noise_case), set));
    wait_quiet(candidate_limit(set.lane_en), "clip: noise");

    // sums that saturate in one bank only, for each bank
    arm_watchdog(12);
    for (int bank = 0; bank < 8; bank++) begin
      index = find_case($sformatf("clip_bank%0d", bank));
      program_config(case_settings(index), index, 1'b1);
      void'(send_case(index, case_channel(index)));
      wait_quiet(candidate_limit(built_mask), $sformatf("clip: sums of bank %0d", bank));
    end

    // a core reset late in a saturating candidate, then a clean one
    id = send_case(index, case_channel(index));
    wait_plan_complete(id, 20000);
    wait_cycles(3 * pass_cycles(built_mask) / 4 + test_random(1000));
    pulse_resets(1'b1, 1'b0);
    index = find_case("template_full_range");
    program_config(case_settings(index), index, 1'b1);
    void'(send_case(index, case_channel(index)));
    wait_quiet(candidate_limit(built_mask), "clip: clean candidate after a core reset");
  endtask

  // ====================================================================
  // Test: core reset
  // ====================================================================

  task automatic test_reset_core();
    int base;
    int flat_case;
    int zero_case;
    int first;
    int id;
    settings_t set;
    logic [31:0] status;
    power_up(0);
    arm_watchdog(5);
    base = find_case("burst_first_hypothesis");
    flat_case = find_case("tie_flat");
    zero_case = find_case("zero_window");
    set = case_settings(base);
    program_config(set, base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    status_read(status);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    valid_gap_percent = 20;

    // mid-candidate, with a window queued, one loading and UPDATE pending
    first = send_case(base, 2'd0);
    void'(send_case(base, 2'd1));
    void'(send_case(base, 2'd2));
    wait_plan_complete(first, 20000);
    wait_cycles(4000);
    set.threshold = 31'h0;
    config_write(ADDR_THRESHOLD, 32'h0, 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3, "reset_core: UPDATE pending");
    wait_cycles(4000 + test_random(1000));

    // core reset alone, a start beat and a register read waiting for its end
    assert_resets(1'b1, 1'b0);
    stream_flush();
    void'(send_plan(zero_case, 2'd3, set));
    void'(send_plan(base, 2'd0, set));
    fork
      begin
        #(RESET_NS);
        release_resets(1'b1, 1'b0);
      end
      begin
        #(5.0);
        status_read(status);
      end
    join
    check_counters("reset_core: after core reset");
    check_config("reset_core: configuration kept");
    wait_update_done("reset_core: update kept over core reset");
    wait_quiet(3 * candidate_limit(built_mask), "reset_core: after core reset");

    // both resets together mid-candidate
    id = send_case(base, 2'd1);
    wait_plan_complete(id, 20000);
    wait_cycles(5000 + test_random(1000));
    pulse_resets(1'b1, 1'b1);
    status_read(status);
    if (status !== 32'h3) fail($sformatf("reset_core: STATUS %h after both resets, expected 00000003", status));
    check_config("reset_core: defaults after both resets");
    check_counters("reset_core: after both resets");
    program_config(case_settings(flat_case), flat_case, 1'b1);
    void'(send_case(flat_case, 2'd2));
    wait_quiet(candidate_limit(built_mask), "reset_core");

    // s_ready rises at the third clk edge after a core reset ends
    assert_resets(1'b1, 1'b0);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #(1.0);
      if (edge_count < 3 && s_ready !== 1'b0)
        fail($sformatf("reset_core: s_ready 1 at edge %0d after rst_n rose, expected at edge 3", edge_count));
      if (edge_count >= 3 && s_ready !== 1'b1)
        fail($sformatf("reset_core: s_ready %b at edge %0d after rst_n rose, expected 1 from edge 3", s_ready, edge_count));
    end
    check_counters("reset_core: after the release latency check");
  endtask

  // ====================================================================
  // Test: register reset
  // ====================================================================

  task automatic test_reset_reg();
    int base;
    int first;
    int second;
    int third;
    logic [31:0] status;
    longint target;
    power_up(0);
    arm_watchdog(6);
    base = find_case("burst_last_sample");
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_READY;
    valid_gap_percent = 10;

    // a discarded window, so that the counters hold something
    for (int n = 0; n < 100; n++)
      beats.push_back(make_beat(NO_PLAN, n == 0, n == 99, 2'd2, case_sample(base, n)));
    first = send_case(base, 2'd0);
    wait_plan_complete(first, 20000);
    wait_cycles(6000 + test_random(1000));
    second = send_case(base, 2'd1);
    wait_cycles(100);

    // register reset alone while a window loads, a register read waiting for its end
    abandon_candidate(first);
    assert_resets(1'b0, 1'b1);
    fork
      begin
        #(RESET_NS);
        release_resets(1'b0, 1'b1);
      end
      begin
        #(3.0);
        status_read(status);
      end
    join
    poll_status(32'h1, 32'h1, 2000, "reset_reg: engine idle after abandon");
    check_config("reset_reg: defaults");
    check_counters("reset_reg: counters kept");
    wait_plan_complete(second, 20000);
    program_config(case_settings(base), base, 1'b1);
    wait_record(second, 2 * candidate_limit(built_mask));

    // register reset in the grid scan of a lone candidate
    third = send_case(base, 2'd3);
    wait_plan_complete(third, 20000);
    target = plan_complete_cycle[third] + pass_cycles(built_mask) + 272;
    while (cycle < target) @(posedge clk);
    #(test_random(7000) / 1000.0);
    if (plan_record_cycle[third] != 0 || d_valid === 1'b1) fail("reset_reg: record before the scan was reset");
    abandon_candidate(third);
    pulse_resets(1'b0, 1'b1);
    check_counters("reset_reg: abandoned in the scan");
    program_config(case_settings(base), base, 1'b1);

    // register reset after the last pass, while the lanes drain
    third = send_case(base, 2'd2);
    wait_plan_complete(third, 20000);
    target = plan_complete_cycle[third] + pass_cycles(built_mask) + 20;
    while (cycle < target) @(posedge clk);
    #(test_random(7000) / 1000.0);
    if (plan_record_cycle[third] != 0 || d_valid === 1'b1) fail("reset_reg: record before the drain was reset");
    abandon_candidate(third);
    pulse_resets(1'b0, 1'b1);
    poll_status(32'h1, 32'h1, 40, "reset_reg: engine idle 40 cycles after an abandon");
    check_counters("reset_reg: abandoned in the drain");
    program_config(case_settings(base), base, 1'b1);

    // the core reset one clk edge behind a register reset that abandons a
    // candidate, so that the two overlap before the abandon is counted
    third = send_case(base, 2'd0);
    wait_plan_complete(third, 20000);
    wait_cycles(1000 + test_random(1000));
    abandon_candidate(third);
    assert_resets(1'b0, 1'b1);
    @(posedge clk);
    assert_resets(1'b1, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b1);
    status_read(status);
    if (status !== 32'h3) fail($sformatf("reset_reg: STATUS %h after overlapping resets, expected 00000003", status));
    check_config("reset_reg: defaults after overlapping resets");
    check_counters("reset_reg: after overlapping resets");
    program_config(case_settings(base), base, 1'b1);
    void'(send_case(base, 2'd1));
    wait_quiet(candidate_limit(built_mask), "reset_reg");
  endtask

  // ====================================================================
  // Test: resets against register transfers
  // ====================================================================

  // Starts a reset in the given cycle of a transfer and checks the outcome. The
  // cycle counts reg_clk cycles from the request, at a random phase, or with
  // in_clk set, clk cycles from the reg_clk edge that takes the request.
  task automatic reset_in_transfer(input bit core, input bit register, input bit write, input int at_cycle,
                                   input bit in_clk);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    real reset_time;
    bit done_early;
    // A value apart from the one held and the reset value, so that a lost write shows.
    value = {28'h0, 4'(test_random(15) + 1)};
    while (value == model_reg[ADDR_SCALE] || value == 32'd8) value = value % 32'd15 + 32'd1;
    old_value = write ? model_reg[ADDR_SCALE] : model_reg[ADDR_LANE_EN];
    reset_time = 0.0;
    fork
      begin
        if (write) reg_write(ADDR_SCALE, value);
        else reg_read(ADDR_LANE_EN, data);
      end
      begin
        if (in_clk) begin
          wait (r_req === 1'b1);
          @(posedge reg_clk);
          repeat (at_cycle) @(posedge clk);
          #(clk_period / 4.0);
        end else begin
          @(posedge reg_clk);
          repeat (at_cycle) @(posedge reg_clk);
          #(1.0 + test_random(3700) / 100.0);
        end
        assert_resets(core, register);
        reset_time = $realtime;
        #(RESET_NS);
        release_resets(core, register);
      end
    join
    done_early = last_ack_time < reset_time;

    // the held transfer completes once, after both domains leave reset
    if (write) begin
      if (!(done_early && register)) model_reg[ADDR_SCALE] = value;
      reg_expect(ADDR_SCALE, model_reg[ADDR_SCALE],
                 $sformatf("SCALE after a write met reset %0d%0d in %s cycle %0d", core, register,
                           in_clk ? "clk" : "reg_clk", at_cycle));
    end else begin
      new_value = done_early ? old_value : model_reg[ADDR_LANE_EN];
      if (data !== new_value)
        fail($sformatf("read of LANE_EN met reset %0d%0d in %s cycle %0d: returned %h, expected %h", core,
                       register, in_clk ? "clk" : "reg_clk", at_cycle, data, new_value));
    end
  endtask

  task automatic test_reset_reg_port();
    logic [31:0] status;
    logic [31:0] value;
    int base;
    power_up(0);
    arm_watchdog(2);
    base = find_case("scale_zero");
    sink_mode = SINK_READY;

    // each reset alone and both, from every cycle of a read and of a write
    for (int kind = 1; kind < 4; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int at = 0; at < 14; at++) begin
          if (model_reg[ADDR_LANE_EN] == {24'h0, built_mask}) config_write(ADDR_LANE_EN, 32'h0000_005B, 1'b1, 0);
          reset_in_transfer(kind[0], kind[1], write[0], at, 1'b0);
          reg_expect(ADDR_ID, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after a reset in a transfer");
        end
      end
    end

    // the same from every clk cycle of a transfer, the port idle at the request
    for (int kind = 1; kind < 4; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int at = 0; at < 32; at++) begin
          if (model_reg[ADDR_LANE_EN] == {24'h0, built_mask}) config_write(ADDR_LANE_EN, 32'h0000_005B, 1'b1, 0);
          repeat (6) @(posedge reg_clk);
          reset_in_transfer(kind[0], kind[1], write[0], at, 1'b1);
        end
      end
    end

    // a request in the first reg_clk cycle after each reset ends
    for (int kind = 1; kind < 4; kind++) begin
      if (model_reg[ADDR_LANE_EN] == {24'h0, built_mask}) config_write(ADDR_LANE_EN, 32'h0000_00A6, 1'b1, 0);
      repeat (6) @(posedge reg_clk);
      pulse_resets(kind[0], kind[1]);
      reg_expect(ADDR_LANE_EN, model_reg[ADDR_LANE_EN], $sformatf("read in the first cycle after reset %0d", kind));
      repeat (6) @(posedge reg_clk);
      pulse_resets(kind[0], kind[1]);
      value = (model_reg[ADDR_SCALE] + 32'(test_random(15)) + 32'd1) & 32'hF;
      reg_write(ADDR_SCALE, value);
      model_reg[ADDR_SCALE] = value;
      reg_expect(ADDR_SCALE, value, $sformatf("write in the first cycle after reset %0d", kind));
    end

    // a clear of CORE_RESET, read as 1 just before, that meets a core reset
    status_read(status);
    for (int at = 0; at < 14; at++) begin
      fork
        status_clear(32'h2);
        begin
          @(posedge reg_clk);
          repeat (at) @(posedge reg_clk);
          #(1.0 + test_random(3700) / 100.0);
          pulse_resets(1'b1, 1'b0);
        end
      join
      status_read(status);
      if (status[STATUS_CORE_RESET] !== 1'b1)
        fail($sformatf("CORE_RESET erased by a clear that met a core reset in cycle %0d", at));
    end
    status_clear(32'h2);
    status_read(status);
    if (status[STATUS_CORE_RESET] !== 1'b0) fail("CORE_RESET not cleared by a write after a read");

    // the engine after all of it
    program_config(case_settings(base), base, 1'b1);
    void'(send_case(base, 2'd1));
    wait_quiet(candidate_limit(built_mask), "reset_reg_port");
  endtask

  // ====================================================================
  // Test: resets from a random start state
  // ====================================================================

  task automatic test_random_start();
    int base;
    int kind;
    settings_t set;
    logic [31:0] status;
    logic [31:0] value;
    power_up(seed % 3);
    status_read(status);
    if (status !== 32'h3) fail($sformatf("random_start: STATUS %h after power-up", status));
    check_config("random_start: reset values");
    check_counters("random_start: reset values");
    // fewer lanes than built, which changes only the time a candidate takes
    case (seed % 3)
      1:       base = find_case("scale_fifteen");
      2:       base = find_case("tie_mirror");
      default: base = find_case("burst_tstep2");
    endcase
    set = case_settings(base);
    set.lane_en = lane_subset(seed % 3 + 2);
    arm_watchdog(7 * lanes / popcount8(set.lane_en));
    program_config(set, base, 1'b1);
    sink_mode = SINK_READY;
    valid_gap_percent = 10;
    void'(send_case(base, 2'(test_random(4))));
    wait_quiet(candidate_limit(set.lane_en), "random_start: first candidate");

    for (int round = 0; round < 2; round++) begin
      // good and broken windows, stray beats, shadow writes
      if (test_random(2) == 0) push_junk(test_random(40));
      for (int n = 0; n < 256; n++)
        beats.push_back(make_beat(NO_PLAN, n == 0, n == 255, n < 200 ? 2'(round) : 2'(round + 1),
                                   case_sample(base, n)));
      void'(send_case(base, 2'(test_random(4))));
      void'(send_case(base, 2'(test_random(4))));
      value = {8'h0, 24'(test_random(1 << 24))};
      config_write(ADDR_RATE_STEP, value, 1'b1, 0);
      config_write(ADDR_TEMPLATE + 8'(test_random(40)), 32'h0000_0F0F, 1'b0, STATUS_REFUSED_TEMPLATE);

      // a reset at a random time, clear of candidate starts and ends
      wait_cycles(1000 + test_random(int'(candidate_limit(set.lane_en))));
      forever begin
        while (cycle - last_complete_cycle < 80 || cycle - last_record_cycle < 80 || d_valid !== 1'b0)
          @(posedge clk);
        #(test_random(7000) / 1000.0);
        if (d_valid === 1'b0) break;
      end
      kind = 1 + test_random(3);
      if (kind == 2 && pending.size() > 0) abandon_candidate(pending[0]);
      pulse_resets(kind[0], kind[1]);
      status_read(status);
      if (kind[1]) begin
        check_config("random_start: defaults after register reset");
        program_config(set, base, 1'b1);
      end else begin
        check_config("random_start: configuration kept");
      end
    end
    void'(send_case(base, 2'd3));
    wait_quiet(4 * candidate_limit(set.lane_en), "random_start");
  endtask

  // ====================================================================
  // Channel record mask
  // ====================================================================

  // Counter reads are judged only this many cycles clear of the predicted
  // change, because the change need not fall in the record's own cycle.
  localparam int COUNT_SLACK = 4;

  longint      push_latency = 0;
  longint      lone_latency = 0;
  int          request_phase = 0;

  function automatic bit channel_masked(input logic [1:0] channel);
    return model_reg[ADDR_CHMASK][channel];
  endfunction

  function automatic bit same_setup(input int first, input int second);
    return same_template(first, second) && case_settings(first) == case_settings(second);
  endfunction

  // Write CHMASK, keeping the cycles of the request and of the return
  task automatic mask_write(input logic [31:0] value, output longint asked, output longint answered);
    reg_write(ADDR_CHMASK, value);
    asked    = last_req_cycle;
    answered = cycle;
    model_reg[ADDR_CHMASK] = value & field_mask(ADDR_CHMASK);
  endtask

  // Pushes a window one ns after the first clk edge whose cycle count has the
  // given residue modulo 5, the ratio of the two clocks (any for -1).
  task automatic send_timed(input int index, input logic [1:0] channel, input int residue,
                            output int id, output longint pushed);
    forever begin
      @(posedge clk);
      #(1.0);
      if (residue < 0 || cycle % 5 == residue) break;
    end
    pushed = cycle;
    id = send_case(index, channel);
  endtask

  // A lone candidate on an idle engine with d_ready high, as the reference
  // for the cycles of the candidates that follow
  task automatic measure_lone(input int index, input logic [1:0] channel);
    int id;
    longint pushed;
    send_timed(index, channel, -1, id, pushed);
    wait_record(id, candidate_limit(built_mask) + 2000);
    push_latency = plan_complete_cycle[id] - pushed;
    lone_latency = plan_record_cycle[id] - plan_complete_cycle[id];
    $display("lone candidate: window complete %0d cycles after its push, record %0d cycles after completion",
             push_latency, lone_latency);
    if (lone_latency < pass_cycles(built_mask) || lone_latency > candidate_limit(built_mask))
      fail($sformatf("lone candidate took %0d cycles", lone_latency));
    wait_quiet(candidate_limit(built_mask), "reference candidate");
  endtask

  task automatic check_lone(input int id, input string what);
    if (plan_record_cycle[id] != plan_complete_cycle[id] + lone_latency)
      fail($sformatf("%s: record at cycle %0d, %0d after completion, expected %0d", what, plan_record_cycle[id],
                     plan_record_cycle[id] - plan_complete_cycle[id], lone_latency));
  endtask

  // Reads a counter until it moves on by one. A read answered by cycle
  // early - COUNT_SLACK must show the old value, and one asked from cycle
  // late + COUNT_SLACK on the new one. Both are in the cycles of a record.
  task automatic expect_change(input logic [7:0] addr, input logic [31:0] previous, input longint early,
                               input longint late, input string what);
    logic [31:0] data;
    longint asked;
    longint answered;
    while (cycle < early - 150) @(posedge clk);
    forever begin
      reg_read(addr, data);
      asked    = last_req_cycle;
      answered = cycle;
      if (data !== previous && data !== previous + 32'd1)
        fail($sformatf("%s: address %h read %h, expected %h or %h", what, addr, data, previous, previous + 32'd1));
      else if (data !== previous && answered <= early - COUNT_SLACK)
        fail($sformatf("%s: address %h read %h by cycle %0d, expected the change from cycle %0d", what, addr,
                       data, answered, early));
      else if (data === previous && asked >= late + COUNT_SLACK)
        fail($sformatf("%s: address %h still read %h when asked at cycle %0d, expected the change by cycle %0d",
                       what, addr, data, asked, late));
      if (data !== previous) break;
      if (cycle > late + 2000) begin
        fail($sformatf("%s: address %h never left %h", what, addr, previous));
        break;
      end
    end
  endtask

  // ====================================================================
  // Test: CHMASK register
  // ====================================================================

  // A CHMASK write that meets a reset, as reset_in_transfer does for SCALE
  task automatic mask_write_in_reset(input bit core, input bit register, input int at_cycle);
    logic [31:0] value;
    real reset_time;
    bit done_early;
    value = {28'h0, 4'(test_random(15) + 1)};
    while (value == model_reg[ADDR_CHMASK]) value = value % 32'd15 + 32'd1;
    reset_time = 0.0;
    fork
      reg_write(ADDR_CHMASK, value);
      begin
        @(posedge reg_clk);
        repeat (at_cycle) @(posedge reg_clk);
        #(1.0 + test_random(3700) / 100.0);
        assert_resets(core, register);
        reset_time = $realtime;
        #(RESET_NS);
        release_resets(core, register);
      end
    join
    done_early = last_ack_time < reset_time;
    if (!(done_early && register)) model_reg[ADDR_CHMASK] = value;
    reg_expect(ADDR_CHMASK, model_reg[ADDR_CHMASK],
               $sformatf("CHMASK after a write met reset %0d%0d in reg_clk cycle %0d", core, register, at_cycle));
  endtask

  task automatic test_chmask_register();
    int base;
    int id;
    logic [31:0] status;
    logic [7:0]  addr;
    power_up(0);
    arm_watchdog(2);
    base = find_case("burst_tstep2");

    // reset value, unused bits, walking ones and zeros
    reg_expect(ADDR_CHMASK, 32'h0, "CHMASK reset value");
    config_write(ADDR_CHMASK, 32'hFFFF_FFFF, 1'b1, 0);
    for (int b = 0; b < 32; b++) config_write(ADDR_CHMASK, 32'h1 << b, 1'b1, 0);
    for (int b = 0; b < 32; b++) config_write(ADDR_CHMASK, ~(32'h1 << b), 1'b1, 0);
    config_write(ADDR_CHMASK, 32'hA5A5_A5A5, 1'b1, 0);
    check_config("chmask_register: other registers after CHMASK writes");
    reg_expect(ADDR_ID, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "chmask_register: ID");

    // writes to the neighbours leave it alone
    config_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b1, 0);
    for (int a = 8'h0A; a < 8'h11; a++) reg_write(a[7:0], 32'hFFFF_FFFF);
    reg_expect(ADDR_CHMASK, 32'h5, "chmask_register: after writes to the neighbours");
    for (int a = 8'h0A; a < 8'h10; a++) begin
      addr = a[7:0];
      reg_expect(addr, 32'h0, "chmask_register: undefined address beside CHMASK");
    end
    check_counters("chmask_register: counters");

    // kept over a core reset, cleared by the register reset
    config_write(ADDR_CHMASK, 32'h0000_000A, 1'b1, 0);
    pulse_resets(1'b1, 1'b0);
    check_config("chmask_register: after a core reset");
    pulse_resets(1'b0, 1'b1);
    check_config("chmask_register: after a register reset");
    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
    pulse_resets(1'b1, 1'b1);
    check_config("chmask_register: after both resets");

    // a write that meets each reset
    for (int kind = 1; kind < 4; kind++)
      for (int at = 0; at < 14; at += 3) mask_write_in_reset(kind[0], kind[1], at);

    // never refused: enabled, running and with UPDATE pending
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_READY;
    config_write(ADDR_CHMASK, 32'h0000_000B, 1'b1, 0);
    id = send_case(base, 2'd2);
    wait_plan_complete(id, 20000);
    wait_cycles(2000);
    config_write(ADDR_CHMASK, 32'h0000_0003, 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3, "chmask_register: UPDATE pending during a candidate");
    config_write(ADDR_SCALE, 32'h0000_0003, 1'b0, STATUS_REFUSED_PENDING);
    config_write(ADDR_TEMPLATE + 8'd4, 32'h0000_1111, 1'b0, STATUS_REFUSED_TEMPLATE);
    config_write(ADDR_CHMASK, 32'h0000_0009, 1'b1, 0);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0) fail("chmask_register: STATUS.IDLE high during a candidate");
    wait_record(id, candidate_limit(built_mask));
    wait_update_done("chmask_register");
    wait_quiet(candidate_limit(built_mask), "chmask_register");
    check_config("chmask_register: final");
  endtask

  // ====================================================================
  // Test: each channel masked alone
  // ====================================================================

  task automatic test_chmask_channels();
    int first;
    int index;
    int taken_before;
    int ids [4];
    logic [63:0] wanted [$];
    power_up(0);
    arm_watchdog(18);
    first = find_case("clip_bank0");
    for (int bank = 1; bank < 8; bank++)
      if (!same_setup(first, find_case($sformatf("clip_bank%0d", bank))))
        fail($sformatf("chmask_channels: clip_bank%0d differs from clip_bank0 in template or settings", bank));
    program_config(case_settings(first), first, 1'b1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    valid_gap_percent = 10;

    // one channel masked in each round, its window at another place each time
    for (int round = 0; round < 4; round++) begin
      config_write(ADDR_CHMASK, 32'h1 << round, 1'b1, 0);
      taken_before = taken_records.size();
      for (int j = 0; j < 4; j++) begin
        index = find_case($sformatf("clip_bank%0d", (j + 2 * round) % 8));
        ids[j] = send_case(index, 2'(j));
      end
      wait_quiet(5 * candidate_limit(built_mask), $sformatf("chmask_channels: channel %0d masked", round));

      // the unmasked expectation less the masked channel
      wanted.delete();
      for (int j = 0; j < 4; j++) if (j != round) wanted.push_back(expected_record(ids[j]));
      if (taken_records.size() - taken_before != wanted.size())
        fail($sformatf("chmask_channels: %0d records with channel %0d masked, expected %0d",
                       taken_records.size() - taken_before, round, wanted.size()));
      else
        foreach (wanted[i])
          if (taken_records[taken_before + i] !== wanted[i])
            fail($sformatf("chmask_channels: record %0d with channel %0d masked is %h, expected %h", i, round,
                           taken_records[taken_before + i], wanted[i]));
    end
    check_config("chmask_channels: final");
  endtask

  // ====================================================================
  // Test: every channel masked
  // ====================================================================

  task automatic test_chmask_all();
    int cases [5];
    int ids [5];
    longint offsets [5];
    longint start;
    logic [31:0] previous;
    power_up(0);
    arm_watchdog(12);
    for (int k = 0; k < 5; k++) cases[k] = find_case($sformatf("clip_bank%0d", k % 4));
    for (int k = 1; k < 4; k++)
      if (!same_setup(cases[0], cases[k])) fail($sformatf("chmask_all: clip_bank%0d differs from clip_bank0", k));
    program_config(case_settings(cases[0]), cases[0], 1'b1);
    sink_mode = SINK_READY;
    valid_gap_percent = 0;

    // unmasked reference, back to back, a second window of channel 0 behind
    for (int k = 0; k < 5; k++) ids[k] = send_case(cases[k], 2'(k % 4));
    wait_quiet(6 * candidate_limit(built_mask), "chmask_all: unmasked reference");
    for (int k = 0; k < 5; k++) offsets[k] = plan_record_cycle[ids[k]] - plan_complete_cycle[ids[0]];
    previous = expected_candidates;

    // all four masked, channel 0 unmasked again after its first candidate
    config_write(ADDR_CHMASK, 32'hFFFF_FFFF, 1'b1, 0);
    for (int k = 0; k < 5; k++) ids[k] = send_case(cases[k], 2'(k % 4));
    wait_plan_complete(ids[0], 20000);
    start = plan_complete_cycle[ids[0]];
    expect_change(ADDR_CANDIDATES, previous, start + offsets[0], start + offsets[0],
                  "chmask_all: masked candidate 0");
    config_write(ADDR_CHMASK, 32'h0000_000E, 1'b1, 0);
    plan_present[ids[4]] = plan_unmasked[ids[4]];
    for (int k = 1; k < 4; k++)
      expect_change(ADDR_CANDIDATES, previous + k, start + offsets[k], start + offsets[k],
                    $sformatf("chmask_all: masked candidate %0d", k));

    // the candidate behind them sends its record in the reference's cycle
    wait_record(ids[4], 2 * candidate_limit(built_mask));
    if (plan_record_cycle[ids[4]] - start != offsets[4])
      fail($sformatf("chmask_all: record behind four masked candidates %0d cycles after the first completed, expected %0d",
                     plan_record_cycle[ids[4]] - start, offsets[4]));
    wait_quiet(candidate_limit(built_mask), "chmask_all");
    if (expected_records != 6 || expected_clipped != 10) fail("chmask_all: bench expectation out of step");
    check_config("chmask_all: final");
  endtask

  // ====================================================================
  // Test: mask written while a candidate runs
  // ====================================================================

  // A lone candidate whose channel is masked by a write asked for `lead`
  // cycles ahead of the cycle in which its record would be taken. The
  // window is pushed in the phase to reg_clk that puts the request there.
  task automatic mask_trial(input int index, input int lead, input logic [1:0] channel, output bit present);
    int id;
    int residue;
    longint pushed;
    longint due;
    longint asked;
    longint answered;
    residue = int'(((request_phase + lead - lone_latency - push_latency) % 5 + 5) % 5);
    send_timed(index, channel, residue, id, pushed);
    wait_plan_complete(id, 20000);
    if (plan_complete_cycle[id] != pushed + push_latency)
      fail($sformatf("chmask_running: window complete at cycle %0d, expected %0d", plan_complete_cycle[id],
                     pushed + push_latency));
    due = plan_complete_cycle[id] + lone_latency;
    forever begin
      @(negedge reg_clk);
      if (cycle + 5 >= due - lead) break;
    end
    mask_write(32'h1 << channel, asked, answered);
    if (asked != due - lead)
      fail($sformatf("chmask_running: mask write asked at cycle %0d, planned %0d", asked, due - lead));
    while (cycle < due + 6) @(posedge clk);
    present = plan_record_cycle[id] != 0;
    if (present) check_lone(id, "chmask_running: mask write too late");
    else plan_present[id] = 1'b0;
    $display("chmask_running: mask write asked %0d and answered %0d cycles ahead of the record cycle, record %s",
             due - asked, due - answered, present ? "sent" : "suppressed");

    // Request and answer bound the cycle in which the write is performed.
    if (!present && asked >= due - 3)
      fail($sformatf("chmask_running: record suppressed by a mask write asked %0d cycles ahead", due - asked));
    if (present && answered <= due - 2)
      fail($sformatf("chmask_running: record sent although the mask write was answered %0d cycles ahead",
                     due - answered));
    config_write(ADDR_CHMASK, 32'h0, 1'b1, 0);
    wait_quiet(candidate_limit(built_mask), "chmask_running: trial");
  endtask

  task automatic test_chmask_running();
    int base;
    int id;
    int lead;
    int absent_lead;
    int present_lead;
    int trial;
    bit present;
    logic [31:0] data;
    power_up(0);
    arm_watchdog(16);
    base = find_case("burst_tstep3");
    program_config(case_settings(base), base, 1'b1);
    sink_mode = SINK_READY;
    valid_gap_percent = 0;
    measure_lone(base, 2'd0);
    reg_read(ADDR_ID, data);
    request_phase = int'(last_req_cycle % 5);

    // set in the passes of a candidate of its channel
    id = send_case(base, 2'd1);
    wait_plan_complete(id, 20000);
    wait_cycles(pass_cycles(built_mask) / 2);
    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
    plan_present[id] = 1'b0;
    expect_change(ADDR_CANDIDATES, expected_candidates, plan_complete_cycle[id] + lone_latency,
                  plan_complete_cycle[id] + lone_latency, "chmask_running: masked in the passes");
    wait_quiet(candidate_limit(built_mask), "chmask_running: masked in the passes");

    // cleared in the passes, the other channels masked instead
    id = send_case(base, 2'd1);
    wait_plan_complete(id, 20000);
    wait_cycles(pass_cycles(built_mask) / 2);
    config_write(ADDR_CHMASK, 32'h0000_000D, 1'b1, 0);
    plan_present[id] = plan_unmasked[id];
    wait_record(id, candidate_limit(built_mask));
    check_lone(id, "chmask_running: unmasked in the passes");
    wait_quiet(candidate_limit(built_mask), "chmask_running: unmasked in the passes");
    config_write(ADDR_CHMASK, 32'h0, 1'b1, 0);

    // the step from suppressed to sent, by halving
    mask_trial(base, 80, 2'd0, present);
    if (present) fail("chmask_running: a mask write 80 cycles ahead left the record");
    mask_trial(base, 3, 2'd1, present);
    absent_lead  = 80;
    present_lead = 3;
    trial = 2;
    while (absent_lead - present_lead > 1 && trial < 12) begin
      lead = (absent_lead + present_lead) / 2;
      mask_trial(base, lead, 2'(trial), present);
      trial++;
      if (present) present_lead = lead;
      else absent_lead = lead;
    end

    // the step again on other channels
    mask_trial(base, absent_lead, 2'(trial), present);
    if (present) fail($sformatf("chmask_running: record sent with a mask write %0d cycles ahead, suppressed before",
                                absent_lead));
    mask_trial(base, present_lead, 2'(trial + 1), present);
    if (!present) fail($sformatf("chmask_running: record suppressed with a mask write %0d cycles ahead, sent before",
                                 present_lead));
    $display("chmask_running: a mask write asked %0d cycles ahead of the record cycle suppresses it, %0d cycles ahead does not",
             absent_lead, present_lead);
  endtask

  // ====================================================================
  // Test: CTRL writes with the mask set
  // ====================================================================

  task automatic test_chmask_ctrl();
    int base;
    int other;
    int ids [4];
    logic [31:0] status;
    power_up(0);
    arm_watchdog(10);
    base  = find_case("burst_tstep1");
    other = find_case("clip_bank0");
    if (same_template(base, other)) fail("chmask_ctrl: cases share their template");
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    valid_gap_percent = 5;

    // CTRL written while idle
    reg_write(ADDR_CTRL, 32'h3);
    wait_update_done("chmask_ctrl: UPDATE while idle");
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after UPDATE");
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after ENABLE cleared");
    reg_write(ADDR_CTRL, 32'h2);
    wait_update_done("chmask_ctrl: UPDATE with ENABLE clear");
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after UPDATE with ENABLE clear");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    model_reg[ADDR_CTRL] = 32'h1;
    reg_expect(ADDR_CTRL, 32'h1, "chmask_ctrl: CTRL.ENABLE");
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after CTRL 0xFFFFFFFD");

    // UPDATE in an unmasked candidate, ENABLE cleared in a masked one
    for (int j = 0; j < 4; j++) ids[j] = send_case(base, 2'(j));
    wait_plan_complete(ids[0], 20000);
    wait_cycles(pass_cycles(built_mask) / 2);
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3, "chmask_ctrl: UPDATE pending during a candidate");
    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
    wait_record(ids[0], candidate_limit(built_mask));
    wait_update_done("chmask_ctrl: UPDATE after a candidate");
    wait_cycles(pass_cycles(built_mask) / 2);
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    poll_status(32'h0000_0701, 32'h0000_0201, candidate_limit(built_mask),
                "chmask_ctrl: masked candidate ended with ENABLE clear, two queued");
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after ENABLE cleared in a candidate");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    model_reg[ADDR_CTRL] = 32'h1;
    wait_quiet(3 * candidate_limit(built_mask), "chmask_ctrl: first case");
    if (expected_records != 2) fail($sformatf("chmask_ctrl: %0d records, expected 2", expected_records));

    // a template entry written between CTRL 0x0 and 0x1
    reg_write(ADDR_CTRL, 32'h0);
    model_reg[ADDR_CTRL] = 32'h0;
    poll_status(32'h1, 32'h1, 2000, "chmask_ctrl: idle for a template write");
    config_write(ADDR_TEMPLATE + 8'd7, 32'h0000_7F80, 1'b1, 0);
    config_write(ADDR_TEMPLATE + 8'd7, case_word[base][17], 1'b1, 0);
    reg_write(ADDR_CTRL, 32'h1);
    model_reg[ADDR_CTRL] = 32'h1;
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after a template write");

    // another case through the full programming sequence
    program_config(case_settings(other), other, 1'b1);
    check_config("chmask_ctrl: after another case was loaded");
    for (int j = 0; j < 4; j++) ids[j] = send_case(other, 2'(3 - j));
    wait_quiet(5 * candidate_limit(built_mask), "chmask_ctrl");
    if (expected_records != 4) fail($sformatf("chmask_ctrl: %0d records, expected 4", expected_records));
    check_config("chmask_ctrl: final");
  endtask

  // ====================================================================
  // Test: masked candidates on a stalled link
  // ====================================================================

  task automatic test_chmask_stall();
    int base;
    int zero_case;
    int masked;
    int below;
    int waiting;
    int queued;
    int last;
    int taken_before;
    int ids [4];
    logic [31:0] status;
    longint limit;
    longint due;
    longint asked;
    longint answered;
    power_up(0);
    arm_watchdog(11);
    base      = find_case("burst_tstep4");
    zero_case = find_case("zero_window");
    limit     = candidate_limit(built_mask);
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_READY;
    valid_gap_percent = 0;
    measure_lone(base, 2'd0);

    // four records waiting
    sink_mode = SINK_HOLD;
    taken_before = taken_records.size();
    for (int j = 0; j < 4; j++) ids[j] = send_case(base, 2'(j));
    poll_status(32'h0000_7701, 32'h0000_4001, 5 * limit, "chmask_stall: four records waiting");
    if (d_valid !== 1'b1) fail("chmask_stall: d_valid low with records waiting");
    reg_expect(ADDR_CANDIDATES, 32'd5, "chmask_stall: candidates ahead of the masked one");
    reg_expect(ADDR_RECORDS, 32'd1, "chmask_stall: records taken");

    // masked and below threshold, each ends in its own cycles without waiting
    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
    masked = send_case(base, 2'd1);
    wait_plan_complete(masked, 20000);
    due = plan_complete_cycle[masked] + lone_latency;
    expect_change(ADDR_CANDIDATES, 32'd5, due, due, "chmask_stall: masked candidate on a full FIFO");
    poll_status(32'h0000_7701, 32'h0000_4001, 2000, "chmask_stall: idle after the masked candidate");
    below = send_plan(zero_case, 2'd3, case_settings(base));
    wait_plan_complete(below, 20000);
    due = plan_complete_cycle[below] + lone_latency;
    expect_change(ADDR_CANDIDATES, 32'd6, due, due, "chmask_stall: below-threshold candidate on a full FIFO");
    poll_status(32'h0000_7701, 32'h0000_4001, 2000, "chmask_stall: idle after the below-threshold candidate");

    // an unmasked candidate waits for space, a masked one is queued behind it
    waiting = send_case(base, 2'd2);
    wait_plan_complete(waiting, 20000);
    queued = send_case(base, 2'd1);
    due = plan_complete_cycle[waiting] + lone_latency;
    while (cycle < due + 2000) @(posedge clk);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4 || status[10:8] !== 3'd1)
      fail($sformatf("chmask_stall: STATUS %h, expected running, 4 records waiting, 1 queued", status));
    reg_expect(ADDR_CANDIDATES, 32'd7, "chmask_stall: the unmasked candidate waits");

    // masking the waiting candidate ends it, then the queued one runs
    mask_write(32'h0000_0006, asked, answered);
    plan_present[waiting] = 1'b0;
    expect_change(ADDR_CANDIDATES, 32'd7, asked + 4, answered + 2, "chmask_stall: waiting candidate masked");
    reg_expect(ADDR_CHMASK, 32'h6, "chmask_stall: CHMASK");
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4 || status[10:8] !== 3'd0)
      fail($sformatf("chmask_stall: STATUS %h, expected running, 4 records waiting, none queued", status));
    poll_status(32'h0000_7701, 32'h0000_4001, 2 * limit, "chmask_stall: idle after the queued masked candidate");
    reg_expect(ADDR_CANDIDATES, 32'd9, "chmask_stall: candidates after the masked ones");
    reg_expect(ADDR_RECORDS, 32'd1, "chmask_stall: no record taken in the stall");
    if (d_valid !== 1'b1) fail("chmask_stall: d_valid low with records waiting");

    // the queued records leave in order once the link resumes
    last = send_case(base, 2'd0);
    wait_plan_complete(last, 20000);
    wait_cycles(lone_latency + 1000);
    status_read(status);
    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4)
      fail($sformatf("chmask_stall: STATUS %h, expected running with 4 records waiting", status));
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    wait_quiet(2 * limit, "chmask_stall");
    if (taken_records.size() - taken_before != 5)
      fail($sformatf("chmask_stall: %0d records after the stall, expected 5", taken_records.size() - taken_before));
    else
      for (int j = 0; j < 5; j++)
        if (taken_records[taken_before + j] !== expected_record(j < 4 ? ids[j] : last))
          fail($sformatf("chmask_stall: record %0d after the stall is %h, expected %h", j,
                         taken_records[taken_before + j], expected_record(j < 4 ? ids[j] : last)));
  endtask

  // ====================================================================
  // Test: register reset with a masked candidate
  // ====================================================================

  task automatic test_chmask_reset();
    int base;
    int first;
    int second;
    int masked;
    int later;
    int behind;
    int id;
    int lead;
    bit abandoned;
    int leads [6];
    logic [31:0] status;
    logic [31:0] data;
    longint limit;
    longint due;
    power_up(0);
    arm_watchdog(14);
    base  = find_case("burst_last_sample");
    limit = candidate_limit(built_mask);
    program_config(case_settings(base), base, 1'b1);
    status_read(status);
    status_clear(32'h2);
    sink_mode = SINK_READY;
    valid_gap_percent = 0;
    measure_lone(base, 2'd3);

    // in the passes of a masked candidate, two records waiting and two queued
    sink_mode = SINK_HOLD;
    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
    first  = send_case(base, 2'd0);
    second = send_case(base, 2'd3);
    masked = send_case(base, 2'd1);
    later  = send_case(base, 2'd2);
    behind = send_case(base, 2'd0);
    poll_status(32'h0000_7701, 32'h0000_2200, 4 * limit, "chmask_reset: masked candidate running, two waiting, two queued");
    wait_cycles(pass_cycles(built_mask) / 3);
    abandon_candidate(masked);
    pulse_resets(1'b0, 1'b1);
    poll_status(32'h0000_7701, 32'h0000_2201, 2000, "chmask_reset: idle, two waiting, two queued after the register reset");
    if (d_valid !== 1'b1) fail("chmask_reset: d_valid low with records waiting");
    check_config("chmask_reset: defaults after the register reset");
    reg_expect(ADDR_CANDIDATES, 32'd3, "chmask_reset: candidates kept");
    reg_expect(ADDR_ABANDONED, 32'd1, "chmask_reset: masked candidate abandoned");

    // the queue runs once configured again, channel 0 masked this time
    config_write(ADDR_CHMASK, 32'h0000_0001, 1'b1, 0);
    plan_present[behind] = 1'b0;
    program_config(case_settings(base), base, 1'b1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    wait_quiet(3 * limit, "chmask_reset: queue after the register reset");
    if (expected_records != 4) fail($sformatf("chmask_reset: %0d records, expected 4", expected_records));

    // resets about the end of a masked lone candidate
    leads[0] = 300;
    leads[1] = 6;
    leads[2] = 2;
    leads[3] = 1;
    leads[4] = 0;
    leads[5] = -4;
    sink_mode = SINK_READY;
    for (int trial = 0; trial < 6; trial++) begin
      lead = leads[trial];
      config_write(ADDR_CHMASK, 32'h1 << (trial % 4), 1'b1, 0);
      id = send_case(base, 2'(trial % 4));
      wait_plan_complete(id, 20000);
      due = plan_complete_cycle[id] + lone_latency;
      forever begin
        @(posedge clk);
        #(2.0);
        if (cycle >= due - lead) break;
      end
      pulse_resets(1'b0, 1'b1);
      poll_status(32'h1, 32'h1, 2000, "chmask_reset: idle after the register reset");
      reg_read(ADDR_ABANDONED, data);
      abandoned = data == ((expected_abandoned + 1) & 32'hFFFF);
      if (abandoned) abandon_candidate(id);
      else if (data !== (expected_abandoned & 32'hFFFF))
        fail($sformatf("chmask_reset: ABANDONED read %h, expected %h or one more", data, expected_abandoned));
      $display("chmask_reset: register reset %0d cycles ahead of the record cycle, candidate %s", lead,
               abandoned ? "abandoned" : "completed");
      if (lead >= 6 && !abandoned)
        fail($sformatf("chmask_reset: candidate completed with a register reset %0d cycles ahead", lead));
      if (lead <= -4 && abandoned)
        fail($sformatf("chmask_reset: candidate abandoned by a register reset %0d cycles after", -lead));
      check_config("chmask_reset: defaults after a reset at the end of a candidate");
      wait_quiet(limit, "chmask_reset: reset at the end of a candidate");
      program_config(case_settings(base), base, 1'b1);
    end
  endtask

  // ====================================================================
  // Run control
  // ====================================================================

  task automatic load_cases();
    load_case("burst_tstep1");
    load_case("burst_tstep2");
    load_case("burst_tstep3");
    load_case("burst_tstep4");
    load_case("burst_first_hypothesis");
    load_case("burst_last_sample");
    load_case("scale_zero");
    load_case("scale_fifteen");
    load_case("clip_strong");
    load_case("clip_product");
    load_case("noise_only");
    load_case("zero_window");
    load_case("tie_flat");
    load_case("tie_mirror");
    load_case("threshold_equal");
    load_case("threshold_above");
    load_case("template_full_range");
    for (int bank = 0; bank < 8; bank++) load_case($sformatf("clip_bank%0d", bank));
  endtask

  initial begin : run
    // plusargs
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_fail=%d", max_fail));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;

    // The random start runs reg_clk 0.5% slow, so that its phase to clk
    // drifts through every value. Other runs take a fixed phase from the seed.
    if (test_name == "random_start") reg_period = 40.2;
    rng_test   = xorshift(32'h9E37_79B9 ^ seed);
    rng_stream = xorshift(rng_test ^ 32'h1357_9BDF);
    rng_sink   = xorshift(rng_test ^ 32'h2468_ACE0);
    reg_offset = 3.3 + (test_random(1000) * 0.0311);

    // clocks
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_offset);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // test
    load_cases();
    case (test_name)
      "workload":       test_workload();
      "framing":        test_framing();
      "stall":          test_stall();
      "settings":       test_settings();
      "registers":      test_registers();
      "clip":           test_clip();
      "reset_core":     test_reset_core();
      "reset_reg":      test_reset_reg();
      "reset_reg_port": test_reset_reg_port();
      "random_start":   test_random_start();
      "chmask_register": test_chmask_register();
      "chmask_channels": test_chmask_channels();
      "chmask_all":      test_chmask_all();
      "chmask_running":  test_chmask_running();
      "chmask_ctrl":     test_chmask_ctrl();
      "chmask_stall":    test_chmask_stall();
      "chmask_reset":    test_chmask_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", fail_count);
    $finish;
  end

endmodule
