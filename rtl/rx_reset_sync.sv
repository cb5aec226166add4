// ----------------------------------------------------------------------------
// rx_reset_sync.sv : reset synchronizer, sync release, either assertion
// ----------------------------------------------------------------------------

module rx_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic bypass_n;

  // Without ASYNC_ASSERT the chain samples the port and has no clear outside
  // test mode, so the output falls at the second edge after the port, and
  // registers that it clears change only just after an edge of clk. That
  // version serves registers that feed registers kept through the reset. In
  // test mode the port clears it, so that the scan bypass can follow it as
  // it follows the other version.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    logic test_clear_n;

    assign test_clear_n = bypass_n | ~test_mode;

    always_ff @(posedge clk or negedge test_clear_n) begin
      if (!test_clear_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
      end
    end
  end

  // In test mode the reset port drives the resets directly, so that the
  // tester controls them while the scan flops shift. The port passes through
  // a gate of its own, whose output is constant while test_mode is 0: the
  // timer's case analysis then cuts the port's arc there. Written as logic,
  // synthesis merged the selection with the reset gating downstream into
  // complex gates that kept a redundant term of the port (OA222), so the
  // port's arc stayed timed in the functional mode (crossings check of the
  // bank's sign-off; design review row RV3).
  AND2x2_ASAP7_75t_R u_bypass (
    .A (rst_in_n),
    .B (test_mode),
    .Y (bypass_n)
  );

  assign rst_out_n = bypass_n | (stage2 & ~test_mode);

endmodule
