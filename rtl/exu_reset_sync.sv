// Reset synchronizer

module exu_reset_sync #(
  parameter bit SYNC_ASSERT   = 0,
  parameter bit SAMPLE_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic early_n,
  output logic rst_n
);

  logic early_q;
  logic reset_q;

  if (SYNC_ASSERT) begin : g_sync_assert

    logic [2:0] sample;

    // Synchronize both edges of the port
    always_ff @(posedge clk) begin
      sample <= {sample[1:0], rst_in_n};
    end

    // Clear macro enables first
    assign early_q = sample[1] & sample[2];

    // Hold the main reset off for two more edges after early_n falls, so that
    // every macro enable register is already clear when addresses start to move.
    // On release both outputs rise at the same edge.
    always_ff @(posedge clk) begin
      reset_q <= sample[1] | sample[2];
    end

  end else begin : g_async_assert

    logic [1:0] stage;

    // Hold an assertion from the moment it comes, even with the clock stopped,
    // and release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    if (SAMPLE_ASSERT) begin : g_sample

      // Assert at the first edge that sees the held assertion, so that the
      // output changes only just after an edge, and release on the third
      always_ff @(posedge clk) begin
        reset_q <= stage[1];
      end

    end else begin : g_clear

      // Assert at once, release on the third edge
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          reset_q <= 1'b0;
        end else begin
          reset_q <= stage[1];
        end
      end

    end

    assign early_q = reset_q;

  end

  // Bypass in scan mode
  assign early_n = scan_mode ? rst_in_n : early_q;
  assign rst_n   = scan_mode ? rst_in_n : reset_q;

endmodule
