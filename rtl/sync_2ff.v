// ----------------------------------------------------------------------
// sync_2ff.v
// Two-stage synchronizer
// ----------------------------------------------------------------------
// ASYNC_RESET = 1 clears both stages at once; 0 takes the reset at a
// clock edge, for a clock whose resets are all taken through D.
module sync_2ff #(
  parameter WIDTH       = 1,
  parameter ASYNC_RESET = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1_q;
  reg [WIDTH-1:0] stage2_q;

  generate
    if (ASYNC_RESET != 0) begin : g_async_reset
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1_q <= {WIDTH{1'b0}};
          stage2_q <= {WIDTH{1'b0}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_sync_reset
      always @(posedge clk) begin
        if (!rst_n) begin
          stage1_q <= {WIDTH{1'b0}};
          stage2_q <= {WIDTH{1'b0}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end
  endgenerate

  assign q = stage2_q;

endmodule
