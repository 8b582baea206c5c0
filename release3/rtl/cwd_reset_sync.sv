// Reset synchronizer. With SYNC_ASSERT = 0 the reset is asserted at once and
// released after two edges. With SYNC_ASSERT = 1 both edges are synchronized,
// so the reset starts two edges after the port falls, on a clock edge. In scan
// mode the port drives the reset directly.
module cwd_reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // No asynchronous clear here: the raw reset is sampled like any other
      // asynchronous input, so the reset tree switches right after an edge.
      always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
      end
    end else begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
