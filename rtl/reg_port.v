// ----------------------------------------------------------------------
// reg_port.v
// Register port handshake, register clock side
// ----------------------------------------------------------------------
module reg_port (
  input  wire        reg_clk,
  input  wire        ctl_rst_n,
  input  wire        r_req,
  input  wire        r_write,
  input  wire [7:0]  r_addr,
  input  wire [31:0] r_wdata,
  output reg  [31:0] r_rdata,
  output reg         r_ack,
  output reg         req_level,
  output reg         hold_write,
  output reg  [7:0]  hold_addr,
  output reg  [31:0] hold_wdata,
  input  wire        ack_level,
  input  wire [31:0] rdata_hold
);

  localparam [1:0] ST_IDLE     = 2'd0;
  localparam [1:0] ST_REQUEST  = 2'd1;
  localparam [1:0] ST_RELEASE  = 2'd2;

  reg  [1:0] state;
  wire       ack_sync;

  // Acknowledge synchronizer
  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ctl_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Request holding registers
  // No reset, so that a reset can never change them while the other side samples them.
  always @(posedge reg_clk) begin
    if (state == ST_IDLE && r_req && !ack_sync) begin
      hold_write <= r_write;
      hold_addr  <= r_addr;
      hold_wdata <= r_wdata;
    end
  end

  // Four-phase handshake
  always @(posedge reg_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      state     <= ST_IDLE;
      req_level <= 1'b0;
      r_ack     <= 1'b0;
      r_rdata   <= 32'd0;
    end else begin
      r_ack <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (r_req && !ack_sync) begin
            req_level <= 1'b1;
            state     <= ST_REQUEST;
          end
        end
        ST_REQUEST: begin
          if (ack_sync) begin
            r_rdata   <= rdata_hold;
            r_ack     <= 1'b1;
            req_level <= 1'b0;
            state     <= ST_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
