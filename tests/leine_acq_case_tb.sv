// ----------------------------------------------------------------------
// leine_acq_case_tb.sv
// One generated case through the block, record checked
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module leine_acq_case_tb;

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
  localparam logic [7:0] ADDR_TEMPLATE   = 8'h40;

  localparam logic [31:0] CASE_TAG   = 32'h4C41_4331;
  localparam int          CASE_WORDS = 306;
  localparam int          ACK_LIMIT  = 64;
  localparam longint      WATCHDOG   = 60000;
  localparam real         REG_PERIOD = 40.0;
  localparam real         REG_PHASE  = 13.3;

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
    .scan_out  ()
  );

  // ====================================================================
  // Clocks and watchdog
  // ====================================================================

  real    clk_period = 8.0;
  longint cycle      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(REG_PHASE);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) fail($sformatf("watchdog at clk cycle %0d", cycle));
  end

  task automatic fail(input string what);
    $display("BENCH FAIL %s (%0.1f ns)", what, $realtime);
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
    r_req = 1'b0;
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

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[5:2] !== 4'h0) fail($sformatf("write refused, STATUS %h", status));
    end while ((status & mask) !== value);
  endtask

  // ====================================================================
  // Case file
  // ====================================================================

  string       case_name = "template_bank7";
  logic [31:0] word [512];

  task automatic load_case();
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < 512; i++) word[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", case_name, ".mem"}, word);
    if (word[0] !== CASE_TAG || word[CASE_WORDS - 1] === 32'hDEAD_BEEF || word[CASE_WORDS] !== 32'hDEAD_BEEF)
      fail({"case file missing or malformed: ", case_name});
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

  task automatic send_window();
    logic [1:0] channel;
    channel = word[6][1:0];
    @(negedge clk);
    for (int n = 0; n < 256; n++)
      send_beat({n == 255, n == 0, channel, word[50 + n]});
    s_valid = 1'b0;
    s_data  = '0;
  endtask

  // ====================================================================
  // Test
  // ====================================================================

  logic [31:0] id;
  logic [31:0] data;
  logic [7:0]  built;
  logic [63:0] expected;
  logic [63:0] record;
  bit          present;

  initial begin
    load_case();
    present  = word[7][0];
    expected = {word[8], word[9]};

    // resets, asserted after time 0 to give the flops an edge
    #(1.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(80.0);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // lanes built
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h4C41 || id[3:0] < 4 || id[3:0] > 8) fail($sformatf("ID read %h", id));
    built = 8'((1 << id[3:0]) - 1);

    // template and settings, then the copy to the active set
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h1, 32'h1);
    for (int k = 0; k < 40; k++) reg_write(ADDR_TEMPLATE + 8'(k), word[10 + k] & 32'hFFFF);
    reg_write(ADDR_LANE_EN,   {24'h0, built});
    reg_write(ADDR_TSTEP,     word[1] & 32'h7);
    reg_write(ADDR_SCALE,     word[2] & 32'hF);
    reg_write(ADDR_BIN_STEP,  word[3] & 32'hFF_FFFF);
    reg_write(ADDR_RATE_STEP, word[4] & 32'hFF_FFFF);
    reg_write(ADDR_THRESHOLD, word[5] & 32'h7FFF_FFFF);
    reg_write(ADDR_CTRL, 32'h3);
    do reg_read(ADDR_CTRL, data); while (data[1] !== 1'b0);
    reg_expect(ADDR_SCALE, word[2] & 32'hF, "SCALE");
    reg_expect(ADDR_TEMPLATE + 8'd39, word[49] & 32'hFFFF, "TEMPLATE 39");

    // window and record
    d_ready = 1'b1;
    send_window();
    if (present) begin
      while (d_valid !== 1'b1) @(negedge clk);
      record = d_data;
      @(negedge clk);
      if (record !== expected)
        fail($sformatf("case %s record %h, expected %h", case_name, record, expected));
    end

    // counters once the candidate has completed
    do reg_read(ADDR_CANDIDATES, data); while (data === 32'h0);
    if (data !== 32'd1) fail($sformatf("CANDIDATES read %h, expected 1", data));
    wait_status(32'h0000_7701, 32'h1);
    if (d_valid !== 1'b0) fail("second record offered");
    reg_expect(ADDR_RECORDS, {31'h0, present}, "RECORDS");
    reg_expect(ADDR_DISCARDS, 32'd0, "DISCARDS");
    if (present) reg_expect(ADDR_CLIPPED, {31'h0, word[9][31]}, "CLIPPED");

    $display("case %s record %h, %0d clk cycles", case_name, present ? record : 64'h0, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
