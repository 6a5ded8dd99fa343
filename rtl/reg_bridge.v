// ----------------------------------------------------------------------
// reg_bridge.v
// Register port handshake, core clock side
// ----------------------------------------------------------------------
module reg_bridge (
  input  wire        clk,
  input  wire        ctl_rst_n,
  input  wire        req_level,
  input  wire        hold_write,
  input  wire [7:0]  hold_addr,
  input  wire [31:0] hold_wdata,
  output reg         ack_level,
  output reg  [31:0] rdata_hold,
  output reg         acc_valid,
  output reg         acc_write,
  output reg  [7:0]  acc_addr,
  output reg  [31:0] acc_wdata,
  output wire        acc_start,
  input  wire [31:0] acc_rdata
);

  wire req_sync;
  wire start;

  // Request synchronizer
  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign start = req_sync && !ack_level && !acc_valid;

  // The register file opens its write clock gate one cycle ahead
  assign acc_start = start;

  // Request capture
  // The holding registers are stable while the synchronized request is high, so they are
  // sampled here without synchronizers. Data registers carry no reset.
  always @(posedge clk) begin
    if (start) begin
      acc_write <= hold_write;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  always @(posedge clk) begin
    if (acc_valid) begin
      rdata_hold <= acc_rdata;
    end
  end

  // Access and acknowledge
  always @(posedge clk) begin
    if (!ctl_rst_n) begin
      acc_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      acc_valid <= start;
      if (acc_valid) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
