// ----------------------------------------------------------------------
// idle_tb.sv
// Idle window of the routed netlist, with gated clock edges
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module idle_tb;

  // ====================================================================
  // Registers and constants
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
  localparam logic [7:0] ADDR_CANDIDATES = 8'h10;
  localparam logic [7:0] ADDR_RECORDS    = 8'h11;
  localparam logic [7:0] ADDR_DISCARDS   = 8'h12;
  localparam logic [7:0] ADDR_CLIPPED    = 8'h13;
  localparam logic [7:0] ADDR_ABANDONED  = 8'h14;
  localparam logic [7:0] ADDR_TEMPLATE   = 8'h40;

  localparam logic [31:0] CASE_TAG    = 32'h4C41_4331;
  localparam int          CASE_WORDS  = 306;
  localparam string       CASE_NAME   = "burst_tstep3";
  localparam int          WINDOWS     = 2;
  localparam int          ACK_LIMIT   = 64;
  localparam real         CLK_PERIOD  = 8.0;
  localparam real         REG_PERIOD  = 40.0;
  localparam real         REG_PHASE   = 13.3;
  localparam real         RESET_NS    = 80.0;
  localparam longint      SETTLE      = 1000;
  localparam longint      IDLE_CYCLES = 20000;
  localparam longint      WATCHDOG    = 200000;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // Gate list, clock references and open pins of this netlist
  `include "idle_gates.svh"

  // ====================================================================
  // Clocks and watchdog
  // ====================================================================

  longint cycle = 0;

  initial begin
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #(REG_PHASE);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) fail($sformatf("watchdog at clk cycle %0d", cycle));
    if (cycle % 10000 == 0) $display("clk cycle %0d", cycle);
  end

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  task automatic fail(input string what);
    $display("IDLE FAIL %s (%0.1f ns, clk cycle %0d)", what, $realtime, cycle);
    $finish;
  endtask

  // ====================================================================
  // Register port
  // ====================================================================

  // Inputs change and r_ack is sampled on falling edges. An r_ack seen there
  // completes the transfer at the next rising edge, so the request is
  // dropped only at the falling edge after it.
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    r_req   = 1'b1;
    r_write = write;
    r_addr  = addr;
    r_wdata = wdata;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > ACK_LIMIT) fail($sformatf("no r_ack for address %h", addr));
    end while (r_ack !== 1'b1);
    rdata = r_rdata;
    @(negedge reg_clk);
    r_req   = 1'b0;
    r_write = 1'b0;
    r_addr  = '0;
    r_wdata = '0;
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
    if (data !== expected) fail($sformatf("%s read %h, expected %h", what, data, expected));
  endtask

  // ====================================================================
  // Case file
  // ====================================================================

  logic [31:0] word [512];

  task automatic load_case();
    for (int i = 0; i < 512; i++) word[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", CASE_NAME, ".mem"}, word);
    if (word[0] !== CASE_TAG || word[7] !== 32'h1 || word[CASE_WORDS - 1] === 32'hDEAD_BEEF
        || word[CASE_WORDS] !== 32'hDEAD_BEEF)
      fail({"case file missing, malformed or without a record: ", CASE_NAME});
  endtask

  // ====================================================================
  // Sample stream
  // ====================================================================

  // s_ready comes from a flip-flop, so its value at the falling edge says
  // whether the beat is taken at the next rising edge.
  task automatic send_beat(input logic [35:0] data);
    bit taken;
    s_valid = 1'b1;
    s_data  = data;
    do begin
      taken = (s_ready === 1'b1);
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic send_window(input logic [1:0] channel);
    @(negedge clk);
    for (int n = 0; n < 256; n++)
      send_beat({n == 255, n == 0, channel, word[50 + n]});
    s_valid = 1'b0;
    s_data  = '0;
  endtask

  // ====================================================================
  // Records
  // ====================================================================

  int     records     = 0;
  longint last_record = 0;
  logic [63:0] record [WINDOWS];

  always @(posedge clk) begin
    if (d_valid === 1'b1 && d_ready === 1'b1) begin
      if (records < WINDOWS) record[records] = d_data;
      records     <= records + 1;
      last_record <= cycle;
    end
  end

  // ====================================================================
  // Idle window
  // ====================================================================

  // The window opens 1 ns after a rising edge of clk, a time at which
  // neither clock has an edge, so that no transition falls on its bounds.
  bit     measuring    = 1'b0;
  bit     busy         = 1'b0;
  real    window_start = 0.0;
  real    window_end   = 0.0;
  longint window_edges = 0;
  longint gate_busy_edges [GATES];
  longint gate_idle_edges [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_busy_edges[g] = 0;
      gate_idle_edges[g] = 0;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : edge_count
    always @(posedge gate_clock[g]) begin
      if (measuring) gate_idle_edges[g]++;
      if (busy) gate_busy_edges[g]++;
    end
  end

  always @(posedge clk) if (measuring) window_edges++;

  // Nothing may move at the ports while the window is open.
  always @(posedge clk) begin
    if (measuring) begin
      if (d_valid !== 1'b0) fail("d_valid raised in the idle window");
      if (s_ready !== 1'b1) fail("s_ready not 1 in the idle window");
      if (r_ack !== 1'b0) fail("r_ack raised in the idle window");
      if (s_valid !== 1'b0 || r_req !== 1'b0 || d_ready !== 1'b1) fail("bench inputs moved in the idle window");
    end
  end

  // ====================================================================
  // Test
  // ====================================================================

  string       vcd_file;
  logic [31:0] id;
  logic [31:0] data;
  logic [7:0]  built;
  logic [63:0] expected;
  longint      open_cycle;
  int          failed;

  initial begin
    if (!$value$plusargs("idle_vcd=%s", vcd_file)) fail("no +idle_vcd= file given");
    if (GATES == 0) fail("the netlist has no clock gate");
    load_case();

    // resets, asserted after time 0 to give the flops an edge
    #(1.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    busy      = 1'b1;

    // lanes built
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h4C41 || id[3:0] < 4 || id[3:0] > 8) fail($sformatf("ID read %h", id));
    built = 8'((1 << id[3:0]) - 1);

    // template and settings, then the copy to the active set
    reg_write(ADDR_CTRL, 32'h0);
    do reg_read(ADDR_STATUS, data); while (data[0] !== 1'b1);
    for (int k = 0; k < 40; k++) reg_write(ADDR_TEMPLATE + 8'(k), word[10 + k] & 32'hFFFF);
    reg_write(ADDR_LANE_EN,   {24'h0, built});
    reg_write(ADDR_TSTEP,     word[1] & 32'h7);
    reg_write(ADDR_SCALE,     word[2] & 32'hF);
    reg_write(ADDR_BIN_STEP,  word[3] & 32'hFF_FFFF);
    reg_write(ADDR_RATE_STEP, word[4] & 32'hFF_FFFF);
    reg_write(ADDR_THRESHOLD, word[5] & 32'h7FFF_FFFF);
    reg_write(ADDR_CTRL, 32'h3);
    do reg_read(ADDR_CTRL, data); while (data[1] !== 1'b0);
    reg_expect(ADDR_LANE_EN, {24'h0, built}, "LANE_EN");
    reg_read(ADDR_STATUS, data);
    if (data[5:2] !== 4'h0) fail($sformatf("write refused, STATUS %h", data));

    // windows on channels 0 and 1, records taken at once
    d_ready = 1'b1;
    for (int w = 0; w < WINDOWS; w++) send_window(2'(w));
    while (records < WINDOWS) @(negedge clk);
    busy = 1'b0;
    for (int w = 0; w < WINDOWS; w++) begin
      expected = {2'(w), word[8][29:18], 18'(w), word[9]};
      if (record[w] !== expected) fail($sformatf("record %0d is %h, expected %h", w, record[w], expected));
    end

    // engine idle and counters, well before the window opens
    reg_read(ADDR_STATUS, data);
    if ((data & 32'h0000_7701) !== 32'h1) fail($sformatf("STATUS %h after the last record", data));
    reg_expect(ADDR_CANDIDATES, WINDOWS, "CANDIDATES");
    reg_expect(ADDR_RECORDS, WINDOWS, "RECORDS");
    open_cycle = last_record + SETTLE;
    if (cycle >= open_cycle) fail("register reads ran into the idle window");

    // idle window
    while (cycle < open_cycle) @(posedge clk);
    #(1.0);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    dump_open_pins();
    measuring    = 1'b1;
    window_start = $realtime;
    #(IDLE_CYCLES * CLK_PERIOD);
    measuring    = 1'b0;
    window_end   = $realtime;
    $dumpoff;
    $dumpflush;
    if (window_edges != IDLE_CYCLES) fail($sformatf("%0d clk edges in the window", window_edges));
    if (records != WINDOWS) fail($sformatf("%0d records, expected %0d", records, WINDOWS));

    // counters and state after the window
    reg_read(ADDR_STATUS, data);
    if ((data & 32'h0000_7701) !== 32'h1) fail($sformatf("STATUS %h after the idle window", data));
    reg_expect(ADDR_CANDIDATES, WINDOWS, "CANDIDATES");
    reg_expect(ADDR_RECORDS, WINDOWS, "RECORDS");
    reg_expect(ADDR_DISCARDS, 0, "DISCARDS");
    reg_expect(ADDR_CLIPPED, word[9][31] ? WINDOWS : 0, "CLIPPED");
    reg_expect(ADDR_ABANDONED, 0, "ABANDONED");

    // rising edges of every gated clock
    $display("idle window: %0.1f ns to %0.1f ns, %0d clk cycles from clk cycle %0d, %0d cycles after the last record",
             window_start, window_end, IDLE_CYCLES, open_cycle, SETTLE);
    $display("%s %s %12s %12s", pad("gate", 32), pad("rule", 8), "busy_edges", "idle_edges");
    failed = 0;
    for (int g = 0; g < GATES; g++) begin
      $display("%s %s %12d %12d", pad(GATE_NAME[g], 32), pad(GATE_CLOSED[g] ? "closed" : "report", 8),
               gate_busy_edges[g], gate_idle_edges[g]);
      if (GATE_CLOSED[g] && gate_idle_edges[g] != 0) begin
        $display("IDLE EDGES FAIL %s: %0d rising edges in the idle window", GATE_NAME[g], gate_idle_edges[g]);
        failed++;
      end
    end
    if (failed) fail($sformatf("%0d gates that must be closed clocked in the idle window", failed));

    // A gate that never clocked from the reset to the last record shows
    // that its edges are not seen, so it can't be judged closed. The
    // register file's gates clock only while the block is configured.
    for (int g = 0; g < GATES; g++)
      if (GATE_CLOSED[g] && gate_busy_edges[g] == 0) fail({"no edge seen on ", GATE_NAME[g], " while configured and busy"});

    $display("IDLE PASS: %0d gates, %0d closed at idle, %0d records", GATES, GATES_CLOSED, records);
    $finish;
  end

endmodule
