// ----------------------------------------------------------------------
// reset_sync.v
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------
// ASYNC_ASSERT = 1: the reset clears both stages at once and is released
// on clock edges. ASYNC_ASSERT = 0: both stages are plain flip-flops, so
// the reset is asserted as well as released on clock edges, and every
// flip-flop behind rst_n_out sees it change at one edge.
module reset_sync #(
  parameter ASYNC_ASSERT = 1
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1_q;
  reg stage2_q;

  generate
    if (ASYNC_ASSERT != 0) begin : g_async_assert
      always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stage1_q <= 1'b0;
          stage2_q <= 1'b0;
        end else begin
          stage1_q <= 1'b1;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_sync_assert
      always @(posedge clk) begin
        stage1_q <= rst_n_in;
        stage2_q <= stage1_q;
      end
    end
  endgenerate

  // Scan needs the reset pin to reach the flip-flops directly
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
