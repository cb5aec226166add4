// ----------------------------------------------------------------------------
// rdc_bad.sv : kept registers loaded from an asynchronously cleared one
// ----------------------------------------------------------------------------

module rdc_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       step,
  output logic [3:0] kept,
  output logic [3:0] gated,
  output logic [3:0] held
);

  logic       async_rst_n;
  logic       clocked_rst_n;
  logic [3:0] pointer;
  logic [3:0] count;
  logic       gated_clock;

  rx_reset_sync u_async_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (async_rst_n)
  );

  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_clocked_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clocked_rst_n)
  );

  // cleared part-way through a cycle
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      pointer <= '0;
    end else if (step) begin
      pointer <= pointer + 4'd1;
    end
  end

  // cleared just after an edge
  always_ff @(posedge clk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      count <= '0;
    end else if (step) begin
      count <= count + 4'd1;
    end
  end

  // fault: data from pointer
  always_ff @(posedge clk) begin
    kept <= pointer;
  end

  // fault: clock-gate enable from pointer
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (pointer[0]),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    gated <= {gated[2:0], step};
  end

  // no fault: count is cleared synchronously
  always_ff @(posedge clk) begin
    if (count[0]) begin
      held <= count;
    end
  end

endmodule
