// ----------------------------------------------------------------------
// lockstep_tb.sv
// Revision B against revision 1, cycle for cycle
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module lockstep_tb;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_LANE_EN   = 8'h03;
  localparam logic [7:0] ADDR_TSTEP     = 8'h04;
  localparam logic [7:0] ADDR_SCALE     = 8'h05;
  localparam logic [7:0] ADDR_BIN_STEP  = 8'h06;
  localparam logic [7:0] ADDR_RATE_STEP = 8'h07;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_CHMASK    = 8'h09;
  localparam logic [7:0] ADDR_TEMPLATE  = 8'h40;

  localparam int TEMPLATE_WORDS = 40;
  localparam int LANES          = `LEINE_ACQ_LANES;
  localparam logic [7:0] BUILT_MASK = 8'((9'd1 << LANES) - 9'd1);

  // Engine states, as the RTL numbers them
  localparam logic [2:0] SEQ_IDLE    = 3'd0;
  localparam logic [2:0] SEQ_PREP    = 3'd1;
  localparam logic [2:0] SEQ_DRAIN   = 3'd3;
  localparam logic [2:0] SEQ_ABORT   = 3'd5;
  localparam logic [1:0] PEAK_SCAN   = 2'd1;
  localparam logic [1:0] PEAK_FINISH = 2'd2;

  // ====================================================================
  // Run settings
  // ====================================================================

  int     seed        = 1;
  longint cycle_limit = 1_000_000;
  real    reg_half    = 20.0;
  real    reg_phase   = 13.25;

  // ====================================================================
  // Both revisions
  // ====================================================================

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        s_valid   = 1'b0;
  logic [35:0] s_data    = '0;
  logic        d_ready   = 1'b0;
  logic        r_req     = 1'b0;
  logic        r_write   = 1'b0;
  logic [7:0]  r_addr    = '0;
  logic [31:0] r_wdata   = '0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;

  logic        s_ready_1,  s_ready_b;
  logic        d_valid_1,  d_valid_b;
  logic [63:0] d_data_1,   d_data_b;
  logic [31:0] r_rdata_1,  r_rdata_b;
  logic        r_ack_1,    r_ack_b;
  logic [15:0] scan_out_1, scan_out_b;

  rev1_leine_acq rev_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready_1),
    .s_data    (s_data),
    .d_valid   (d_valid_1),
    .d_ready   (d_ready),
    .d_data    (d_data_1),
    .r_req     (r_req),
    .r_write   (r_write),
    .r_addr    (r_addr),
    .r_wdata   (r_wdata),
    .r_rdata   (r_rdata_1),
    .r_ack     (r_ack_1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out_1)
  );

  leine_acq rev_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready_b),
    .s_data    (s_data),
    .d_valid   (d_valid_b),
    .d_ready   (d_ready),
    .d_data    (d_data_b),
    .r_req     (r_req),
    .r_write   (r_write),
    .r_addr    (r_addr),
    .r_wdata   (r_wdata),
    .r_rdata   (r_rdata_b),
    .r_ack     (r_ack_b),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out_b)
  );

  // ====================================================================
  // Random streams
  // ====================================================================

  logic [31:0] rng_reg    = 32'h1;
  logic [31:0] rng_stream = 32'h2;
  logic [31:0] rng_sink   = 32'h3;
  logic [31:0] rng_reset  = 32'h4;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    if (next == 32'h0) next = 32'h2545_F491;
    return next;
  endfunction

  function automatic int draw(ref logic [31:0] state, input int modulus);
    state = xorshift(state);
    return int'(state % modulus);
  endfunction

  function automatic logic [31:0] draw_word(ref logic [31:0] state);
    state = xorshift(state);
    return state;
  endfunction

  function automatic int draw_range(ref logic [31:0] state, input int low, input int high);
    return low + draw(state, high - low + 1);
  endfunction

  // ====================================================================
  // Stimulus record
  // ====================================================================

  // The last events are printed with a mismatch.
  localparam int HISTORY = 24;

  longint cycle = 0;
  bit     reset_released = 1'b0;
  string  history [HISTORY];
  int     history_next = 0;

  bit trace = 1'b0;

  function automatic void note(input string what);
    history[history_next] = $sformatf("  cycle %0d (%0.3f ns): %s", cycle, $realtime, what);
    if (trace) $display("%s", history[history_next]);
    history_next = (history_next + 1) % HISTORY;
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Every clock edge lies on a 0.25 ns grid. Resets change at odd
  // multiples of 0.125 ns, so that an asynchronous edge never meets a
  // clock edge, where the order of two events in one time step would be
  // up to the simulator and could differ between the two copies.
  initial begin
    #4.0;
    forever #4.0 clk = ~clk;
  end

  initial begin
    #(reg_phase);
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ====================================================================
  // Comparison
  // ====================================================================

  localparam int GATES = 16;

  string  gate_name [GATES];
  bit     gate_last [GATES];
  longint gate_openings [GATES];
  longint gate_closed [GATES];
  int     gate_count = 0;

  task automatic mismatch(input string what, input string value_1, input string value_b);
    $display("LOCKSTEP MISMATCH seed %0d at clk cycle %0d (%0.3f ns): %s is %s in revision 1 and %s in revision B",
             seed, cycle, $realtime, what, value_1, value_b);
    $display("Last stimulus events:");
    for (int i = 0; i < HISTORY; i++) begin
      if (history[(history_next + i) % HISTORY] != "") $display("%s", history[(history_next + i) % HISTORY]);
    end
    $error("revision B differs from revision 1");
    $finish;
  endtask

  function automatic void sample_gate(input int index, input string name, input logic enable);
    gate_name[index] = name;
    if (enable !== 1'b0 && enable !== 1'b1) return;
    if (enable && !gate_last[index]) gate_openings[index]++;
    if (!enable) gate_closed[index]++;
    gate_last[index] = enable;
  endfunction

`define LOCKSTEP_PORT(name) \
    if (name``_1 !== name``_b) mismatch(`"port name`", $sformatf("%h", name``_1), $sformatf("%h", name``_b));

`define LOCKSTEP_GATE(unit, gate, enable) \
    sample_gate(index, `"unit.gate`", rev_b.unit.enable); \
    index++;

`define LOCKSTEP_REG(unit, gate, name) \
    if (rev_1.unit.name !== rev_b.unit.name) \
      mismatch(`"register unit.name behind gate`", $sformatf("%h", rev_1.unit.name), $sformatf("%h", rev_b.unit.name));

  // Registers settle half a clk cycle after the rising edge
  task automatic compare_cycle();
    int index;
    index = 0;
    `LOCKSTEP_PORT(s_ready)
    `LOCKSTEP_PORT(d_valid)
    `LOCKSTEP_PORT(d_data)
    `LOCKSTEP_PORT(r_rdata)
    `LOCKSTEP_PORT(r_ack)
    `LOCKSTEP_PORT(scan_out)
`include "gated_registers.svh"
    gate_count = index;
  endtask

  always @(negedge clk) compare_cycle();

  // ====================================================================
  // Coverage counts
  // ====================================================================

  longint starts        = 0;
  longint completed     = 0;
  longint records       = 0;
  longint pushes        = 0;
  longint abandoned     = 0;
  longint scan_aborts   = 0;
  longint masked        = 0;
  longint clipped       = 0;
  longint fifo_full     = 0;
  longint fifo_wait     = 0;
  longint discards      = 0;
  longint windows       = 0;
  longint stalls        = 0;
  longint copies        = 0;
  longint writes_kind [6];
  longint refused       = 0;
  longint idle_cycles   = 0;
  longint core_resets   = 0;
  longint reg_resets    = 0;
  longint resets_busy   = 0;
  longint resets_in [8];

  // Write kinds: settings, template, CTRL, CHMASK, STATUS, other
  always @(negedge clk) begin
    if (rev_b.u_sequencer.cand_start === 1'b1) starts++;
    if (rev_b.u_peak.scan_done === 1'b1) completed++;
    if (rev_b.u_peak.record_taken === 1'b1) records++;
    if (rev_b.u_peak.push === 1'b1) pushes++;
    if (rev_b.u_sequencer.candidate_abandoned === 1'b1) abandoned++;
    if (rev_b.u_sequencer.scan_abort === 1'b1) scan_aborts++;
    if (rev_b.u_peak.finish === 1'b1 && rev_b.u_peak.cand_masked === 1'b1
        && rev_b.u_peak.peak_metric >= rev_b.u_peak.cand_threshold) masked++;
    if (rev_b.u_peak.candidate_clipped === 1'b1) clipped++;
    if (rev_b.u_peak.records_waiting === 3'd4) fifo_full++;
    if (rev_b.u_peak.state === PEAK_FINISH && rev_b.u_peak.records_waiting === 3'd4) fifo_wait++;
    if (rev_b.window_discarded === 1'b1) discards++;
    if (rev_b.window_done === 1'b1) windows++;
    if (s_valid && s_ready_b === 1'b0 && rst_n) stalls++;
    if (rev_b.u_cfg.update_copy === 1'b1) copies++;
    if (rev_b.u_sequencer.state === SEQ_IDLE) idle_cycles++;
    if (rev_b.u_cfg.write_access === 1'b1) begin
      if (rev_b.u_cfg.accept_settings) writes_kind[0]++;
      else if (rev_b.u_cfg.write_template && !rev_b.u_cfg.refuse_template) writes_kind[1]++;
      else if (rev_b.u_cfg.write_ctrl) writes_kind[2]++;
      else if (rev_b.u_cfg.write_chmask) writes_kind[3]++;
      else if (rev_b.u_cfg.write_status) writes_kind[4]++;
      else if (!rev_b.u_cfg.write_settings && !rev_b.u_cfg.write_template) writes_kind[5]++;
      if (rev_b.u_cfg.refuse_pending || rev_b.u_cfg.refuse_lane_en || rev_b.u_cfg.refuse_tstep
          || rev_b.u_cfg.refuse_template) refused++;
    end
  end

  // ====================================================================
  // Register port
  // ====================================================================

  // Inputs change on rising reg_clk edges. r_ack is read there as it
  // was in the cycle before, so an r_ack seen completes the transfer at
  // that edge and the next request may start at once.
  localparam int ACK_LIMIT = 256;

  bit reg_reset_seen = 1'b0;

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    r_req   <= 1'b1;
    r_write <= write;
    r_addr  <= addr;
    r_wdata <= wdata;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      // Out of protocol: the request is sometimes withdrawn or its fields change
      if (draw(rng_reg, 4000) == 0) begin
        note($sformatf("register request %h withdrawn", addr));
        r_req <= 1'b0;
        @(posedge reg_clk);
        rdata = 'x;
        return;
      end
      if (draw(rng_reg, 4000) == 0) begin
        r_wdata <= draw_word(rng_reg);
        note($sformatf("register request %h changed its data", addr));
      end
    end while (r_ack_b !== 1'b1 && waited < ACK_LIMIT);
    rdata = r_rdata_b;
    note($sformatf("register %s %h data %h%s", write ? "write" : "read", addr, write ? wdata : rdata,
                   waited >= ACK_LIMIT ? " gave up" : ""));
    // Held on now and then, which repeats the transfer
    if (draw(rng_reg, 50) == 0) reg_wait(draw_range(rng_reg, 1, 40));
    r_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_wait(input int reg_cycles);
    repeat (reg_cycles) @(posedge reg_clk);
  endtask

  // ====================================================================
  // Software
  // ====================================================================

  function automatic logic [31:0] draw_lane_en();
    logic [7:0] mask;
    case (draw(rng_reg, 20))
      0:       return draw_word(rng_reg);
      1, 2, 3, 4: begin
        mask = BUILT_MASK;
        mask[draw(rng_reg, LANES)] = 1'b0;
        if (draw(rng_reg, 2) == 0) mask[draw(rng_reg, LANES)] = 1'b0;
        return {24'd0, mask};
      end
      default: return {24'd0, BUILT_MASK} | (draw(rng_reg, 4) == 0 ? draw_word(rng_reg) : 32'd0);
    endcase
  endfunction

  function automatic logic [31:0] draw_threshold();
    case (draw(rng_reg, 10))
      0, 1, 2, 3, 4: return 32'd0;
      5, 6, 7:       return draw_word(rng_reg) >> draw_range(rng_reg, 8, 31);
      8:             return draw_word(rng_reg) >> draw_range(rng_reg, 1, 7);
      default:       return 32'h7FFF_FFFF;
    endcase
  endfunction

  // Clear half the time, else one channel or any set
  function automatic logic [31:0] draw_chmask();
    case (draw(rng_reg, 8))
      0, 1:    return 32'd1 << draw(rng_reg, 4);
      2, 3:    return draw_word(rng_reg);
      default: return 32'd0;
    endcase
  endfunction

  task automatic write_setting();
    logic [7:0] addr;
    logic [31:0] data;
    addr = ADDR_LANE_EN + 8'(draw(rng_reg, 6));
    data = draw_word(rng_reg);
    case (addr)
      ADDR_LANE_EN:   data = draw_lane_en();
      ADDR_TSTEP:     data = draw(rng_reg, 8) == 0 ? draw(rng_reg, 8) : draw_range(rng_reg, 1, 6);
      ADDR_SCALE:     data = draw(rng_reg, 3) == 0 ? draw(rng_reg, 16) : draw_range(rng_reg, 6, 11);
      ADDR_THRESHOLD: data = draw_threshold();
      default: ;
    endcase
    reg_write(addr, data);
  endtask

  task automatic write_template();
    logic [31:0] data;
    int entry;
    entry = draw(rng_reg, TEMPLATE_WORDS + 2);
    data  = draw_word(rng_reg);
    if (draw(rng_reg, 10) == 0) data = 32'd0;
    reg_write(ADDR_TEMPLATE + 8'(entry), data);
  endtask

  // Disable, wait for IDLE, load the template and settings, copy them
  // and enable again, as a driver does after a reset
  task automatic configure();
    logic [31:0] data;
    int polls;
    note("software configures");
    reg_write(ADDR_CTRL, 32'd0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      reg_wait(draw_range(rng_reg, 0, 200));
    end while (data[0] !== 1'b1 && ++polls < 400);
    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      if (draw(rng_reg, 4) != 0) reg_write(ADDR_TEMPLATE + 8'(k), draw_word(rng_reg));
    end
    repeat (draw_range(rng_reg, 2, 8)) write_setting();
    reg_write(ADDR_THRESHOLD, draw_threshold());
    reg_write(ADDR_CTRL, 32'd2);
    polls = 0;
    do begin
      reg_read(ADDR_CTRL, data);
    end while (data[1] !== 1'b0 && ++polls < 50);
    reg_write(ADDR_CHMASK, draw_chmask());
    reg_write(ADDR_CTRL, 32'd1);
    reg_reset_seen = 1'b0;
  endtask

  task automatic software_step();
    logic [31:0] data;
    case (draw(rng_reg, 40))
      0, 1, 2, 3, 4, 5, 6, 7: begin
        case (draw(rng_reg, 4))
          0:       reg_read(ADDR_STATUS, data);
          1:       reg_read(8'h10 + 8'(draw(rng_reg, 5)), data);
          2:       reg_read(ADDR_TEMPLATE + 8'(draw(rng_reg, TEMPLATE_WORDS)), data);
          default: reg_read(8'(draw(rng_reg, 256)), data);
        endcase
      end
      8, 9, 10:     reg_write(ADDR_CHMASK, draw_chmask());
      11, 12, 13, 14: write_setting();
      15, 16, 17:   reg_write(ADDR_CTRL, 32'h3);
      18:           reg_write(ADDR_CTRL, draw_word(rng_reg));
      19:           reg_write(ADDR_CTRL, 32'h1);
      20:           write_template();
      21, 22:       reg_write(ADDR_STATUS, draw_word(rng_reg));
      23:           reg_write(8'(draw(rng_reg, 256)), draw_word(rng_reg));
      24: begin
        // A disabled spell, long enough for the engine to go idle
        reg_write(ADDR_CTRL, 32'd0);
        reg_wait(draw_range(rng_reg, 500, 12000));
        configure();
      end
      25:           configure();
      default:      reg_wait(draw_range(rng_reg, 50, 4000));
    endcase
  endtask

  initial begin
    wait (reset_released);
    configure();
    forever begin
      @(posedge reg_clk);
      if (reg_reset_seen && draw(rng_reg, 2) == 0) configure();
      else software_step();
    end
  end

  // ====================================================================
  // Sample stream
  // ====================================================================

  // Beats are prepared a window at a time and offered one a cycle,
  // each held until it is taken.
  logic [35:0] beats [$];
  bit          stream_busy = 1'b0;
  int          stream_gap  = 0;

  function automatic logic [31:0] draw_sample(input int shift);
    logic [31:0] word;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    word     = draw_word(rng_stream);
    sample_i = $signed(word[15:0]) >>> shift;
    sample_q = $signed(word[31:16]) >>> shift;
    return {sample_q, sample_i};
  endfunction

  function automatic void push_window();
    logic [1:0] channel;
    int shift;
    int fault;
    int fault_beat;
    bit start;
    bit finish;
    channel    = 2'(draw(rng_stream, 4));
    shift      = draw(rng_stream, 3) == 0 ? draw(rng_stream, 16) : draw(rng_stream, 4);
    fault      = draw(rng_stream, 16);
    fault_beat = draw(rng_stream, 256);
    for (int n = 0; n < 256; n++) begin
      start  = (n == 0);
      finish = (n == 255);
      // Framing faults: early end, missing end, foreign channel, restart
      if (fault == 0 && n == fault_beat) finish = 1'b1;
      if (fault == 1 && n == 255) finish = 1'b0;
      if (fault == 2 && n == fault_beat && n != 0) begin
        beats.push_back({finish, start, channel + 2'd1, draw_sample(shift)});
        continue;
      end
      if (fault == 3 && n == fault_beat) start = 1'b1;
      beats.push_back({finish, start, channel, draw_sample(shift)});
    end
  endfunction

  // Busy spells keep the queue of windows full, idle spells leave the
  // engine time to empty it and sit with its gates closed.
  initial begin
    int spell;
    wait (reset_released);
    forever begin
      stream_busy = 1'b1;
      spell = draw_range(rng_stream, 20_000, 250_000);
      note($sformatf("stream busy for %0d cycles", spell));
      repeat (spell) @(posedge clk);
      stream_busy = 1'b0;
      spell = draw_range(rng_stream, 10_000, 180_000);
      note($sformatf("stream idle for %0d cycles", spell));
      repeat (spell) @(posedge clk);
    end
  end

  always @(posedge clk) begin
    if (s_valid && s_ready_b) begin
      void'(beats.pop_front());
      if (beats.size() == 0) stream_gap = draw(rng_stream, 4) == 0 ? draw(rng_stream, 400) : 0;
    end
    if (beats.size() == 0 && stream_gap > 0) stream_gap--;
    if (beats.size() == 0 && stream_gap == 0 && stream_busy) push_window();
    if (beats.size() == 0 && !stream_busy && draw(rng_stream, 200) == 0) begin
      // A stray beat with no start, which the loader drops
      beats.push_back({2'b00, 2'(draw(rng_stream, 4)), draw_word(rng_stream)});
    end
    if (s_valid && !s_ready_b) begin
      // Held, as the protocol asks, but now and then withdrawn
      if (draw(rng_stream, 20000) == 0) s_valid <= 1'b0;
    end else if (beats.size() > 0 && draw(rng_stream, 10) != 0) begin
      s_valid <= 1'b1;
      s_data  <= beats[0];
    end else begin
      s_valid <= 1'b0;
      s_data  <= 36'({draw_word(rng_stream), draw_word(rng_stream)});
    end
  end

  // ====================================================================
  // Record sink
  // ====================================================================

  // Spells of d_ready held low fill the record queue, and the others
  // drain it at full or broken rate. A fill spell holds d_ready low
  // until a candidate has waited for room in the full queue. A drain
  // spell follows every low one.
  localparam int SINK_LOW    = 0;
  localparam int SINK_HIGH   = 1;
  localparam int SINK_BROKEN = 2;
  localparam int SINK_FILL   = 3;

  int sink_mode  = SINK_HIGH;
  int sink_spell = 0;

  always @(posedge clk) begin
    if (sink_spell == 0) begin
      if (sink_mode == SINK_LOW || sink_mode == SINK_FILL) begin
        sink_mode = draw(rng_sink, 2) == 0 ? SINK_HIGH : SINK_BROKEN;
      end else begin
        case (draw(rng_sink, 6))
          0:       sink_mode = SINK_LOW;
          1:       sink_mode = SINK_FILL;
          2, 3:    sink_mode = SINK_HIGH;
          default: sink_mode = SINK_BROKEN;
        endcase
      end
      case (sink_mode)
        SINK_LOW:  sink_spell = draw_range(rng_sink, 10_000, 80_000);
        SINK_FILL: sink_spell = 500_000;
        default:   sink_spell = draw_range(rng_sink, 2_000, 80_000);
      endcase
      note($sformatf("sink mode %0d for up to %0d cycles", sink_mode, sink_spell));
    end
    sink_spell--;
    if (sink_mode == SINK_FILL && rev_b.u_peak.state === PEAK_FINISH && rev_b.u_peak.records_waiting === 3'd4
        && draw(rng_sink, 2000) == 0) sink_spell = 0;
    case (sink_mode)
      SINK_LOW, SINK_FILL: d_ready <= 1'b0;
      SINK_HIGH:           d_ready <= 1'b1;
      default:             d_ready <= draw(rng_sink, 4) != 0;
    endcase
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // Lengths are whole multiples of 0.25 ns, starting off the grid
  task automatic reset_pulse(input bit core, input bit registers, input int length_ps);
    @(posedge clk);
    #(0.125 + 0.25 * draw(rng_reset, 16));
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if (registers) begin
      reg_rst_n = 1'b0;
      reg_resets++;
      reg_reset_seen = 1'b1;
    end
    if (rev_b.u_sequencer.state !== SEQ_IDLE) resets_busy++;
    if (!$isunknown(rev_b.u_sequencer.state)) resets_in[rev_b.u_sequencer.state]++;
    note($sformatf("%s%s reset for %0d ps, sequencer state %0d, scan state %0d", core ? "core" : "",
                   registers ? (core ? " and register" : "register") : "", length_ps,
                   rev_b.u_sequencer.state, rev_b.u_peak.state));
    #(length_ps * 1ps);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  function automatic int draw_reset_length();
    case (draw(rng_reset, 10))
      0, 1:    return 250 * draw_range(rng_reset, 4, 320);
      2:       return 250 * draw_range(rng_reset, 4_000, 40_000);
      default: return 250 * draw_range(rng_reset, 320, 3_200);
    endcase
  endfunction

  task automatic wait_until_scan(input int limit);
    int waited;
    waited = 0;
    while (rev_b.u_peak.state !== PEAK_SCAN && waited++ < limit) @(posedge clk);
  endtask

  task automatic wait_until_busy(input int limit);
    int waited;
    waited = 0;
    while (rev_b.u_sequencer.state === SEQ_IDLE && waited++ < limit) @(posedge clk);
  endtask

  task automatic wait_until_fifo_wait(input int limit);
    int waited;
    waited = 0;
    while (!(rev_b.u_peak.state === PEAK_FINISH && rev_b.u_peak.records_waiting === 3'd4)
           && waited++ < limit) @(posedge clk);
  endtask

  task automatic wait_until_abort(input int limit);
    int waited;
    waited = 0;
    while (rev_b.u_sequencer.state !== SEQ_ABORT && waited++ < limit) @(posedge clk);
  endtask

  task automatic wait_until_edge_state(input int limit);
    int waited;
    waited = 0;
    while (rev_b.u_sequencer.state !== SEQ_PREP && rev_b.u_sequencer.state !== SEQ_DRAIN
           && waited++ < limit) @(posedge clk);
  endtask

  initial begin
    int kind;
    int moment;
    bit chain;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 1_000_000;
    trace = $test$plusargs("trace");
    rng_reg    = xorshift(32'h9E37_79B9 ^ seed);
    rng_stream = xorshift(32'h85EB_CA6B ^ (seed << 3));
    rng_sink   = xorshift(32'hC2B2_AE35 ^ (seed << 7));
    rng_reset  = xorshift(32'h27D4_EB2F ^ (seed << 11));
    reg_half   = 0.25 * draw_range(rng_reset, 70, 90);
    reg_phase  = 0.25 * draw_range(rng_reset, 0, 160);
    $display("LOCKSTEP seed %0d, %0d lanes, reg_clk period %0.2f ns, phase %0.2f ns, %0d clk cycles",
             seed, LANES, 2.0 * reg_half, reg_phase, cycle_limit);

    // Both resets from the start, with both clocks running
    #0.125;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #400.0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    reset_released = 1'b1;

    forever begin
      repeat (draw_range(rng_reset, 30_000, 150_000)) @(posedge clk);
      moment = draw(rng_reset, 10);
      case (moment)
        0, 1, 2: begin
          wait_until_busy(300_000);
          repeat (draw(rng_reset, 30_000)) @(posedge clk);
        end
        3, 4: begin
          wait_until_scan(300_000);
          repeat (draw(rng_reset, 600)) @(posedge clk);
        end
        5: begin
          wait_until_fifo_wait(300_000);
          repeat (draw(rng_reset, 2_000)) @(posedge clk);
        end
        6: begin
          wait_until_edge_state(300_000);
          repeat (draw(rng_reset, 4)) @(posedge clk);
        end
        default: ;
      endcase
      kind  = draw(rng_reset, 10);
      chain = draw(rng_reset, 3) == 0;
      if (chain) reset_pulse(kind >= 8, 1'b1, 250 * draw_range(rng_reset, 4, 80));
      else if (kind < 5) reset_pulse(1'b0, 1'b1, draw_reset_length());
      else if (kind < 8) reset_pulse(1'b1, 1'b0, draw_reset_length());
      else reset_pulse(1'b1, 1'b1, draw_reset_length());

      // A short register reset, then a second one into the drain of the
      // candidate that it abandoned
      if (chain) begin
        wait_until_abort(200);
        if (rev_b.u_sequencer.state === SEQ_ABORT) begin
          repeat (draw(rng_reset, 32)) @(posedge clk);
          reset_pulse(draw(rng_reset, 2) == 0, 1'b1, 250 * draw_range(rng_reset, 4, 400));
        end
      end
    end
  end

  // ====================================================================
  // End of run
  // ====================================================================

  initial begin
    longint openings;
    wait (cycle >= cycle_limit);
    @(negedge clk);
    openings = 0;
    for (int i = 0; i < gate_count; i++) begin
      openings += gate_openings[i];
      $display("LOCKSTEP GATE seed=%0d gate=%s openings=%0d closed_cycles=%0d",
               seed, gate_name[i], gate_openings[i], gate_closed[i]);
    end
    $display("LOCKSTEP COVER seed=%0d pushes=%0d windows=%0d discards=%0d stalls=%0d idle_cycles=%0d fifo_full=%0d fifo_wait=%0d masked=%0d clipped=%0d copies=%0d refused=%0d",
             seed, pushes, windows, discards, stalls, idle_cycles, fifo_full, fifo_wait, masked, clipped, copies, refused);
    $display("LOCKSTEP WRITES seed=%0d settings=%0d template=%0d ctrl=%0d chmask=%0d status=%0d other=%0d",
             seed, writes_kind[0], writes_kind[1], writes_kind[2], writes_kind[3], writes_kind[4], writes_kind[5]);
    $display("LOCKSTEP RESETS seed=%0d core=%0d register=%0d during_candidate=%0d scan_aborts=%0d",
             seed, core_resets, reg_resets, resets_busy, scan_aborts);
    $display("LOCKSTEP RESET STATES seed=%0d idle=%0d prepare=%0d run=%0d drain=%0d scan=%0d abort=%0d stop=%0d",
             seed, resets_in[0], resets_in[1], resets_in[2], resets_in[3], resets_in[4], resets_in[5], resets_in[6]);
    $display("LOCKSTEP SEED PASS seed=%0d lanes=%0d cycles=%0d gates=%0d candidates=%0d completed=%0d records=%0d aborts=%0d gate_openings=%0d",
             seed, LANES, cycle, gate_count, starts, completed, records, abandoned, openings);
    $finish;
  end

endmodule
