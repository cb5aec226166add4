// ----------------------------------------------------------------------------
// rx_bank_out.sv : channel port output stage with skid buffer
// ----------------------------------------------------------------------------

module rx_bank_out #(
  parameter int WIDTH = 1278
) (
  input  logic             clk,
  input  logic             rst_out_n,
  input  logic             rst_skid_n,
  input  logic             scan_en,

  // from the beat builder
  input  logic             push,
  input  logic [3:0]       beat_valid,
  input  logic [WIDTH-1:0] beat_data,
  output logic             space,

  // channel port
  input  logic             ready,
  output logic [3:0]       out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy,
  output logic             transfer
);

  logic [3:0]       skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_busy;
  logic             load_out;
  logic             skid_clock;
  logic             out_clock;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The builder sees only the registered skid state, so ready reaches no
  // deeper than the output register's load.
  assign busy      = |out_valid;
  assign skid_busy = |skid_valid;
  assign space     = !skid_busy;
  assign transfer  = busy && ready;
  assign load_out  = !busy || ready;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // Discarded by either reset: its beat has not been presented yet.
  always_ff @(posedge clk or negedge rst_skid_n) begin
    if (!rst_skid_n) begin
      skid_valid <= '0;
    end else if (skid_busy) begin
      if (load_out) begin
        skid_valid <= '0;
      end
    end else if (push && !load_out) begin
      skid_valid <= beat_valid;
    end
  end

  rx_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (push && !skid_busy),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Cleared only by the core reset, so a presented beat survives a link reset.
  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_valid <= '0;
    end else if (load_out) begin
      if (skid_busy) begin
        out_valid <= skid_valid;
      end else if (push) begin
        out_valid <= beat_valid;
      end else begin
        out_valid <= '0;
      end
    end
  end

  rx_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out && (skid_busy || push)),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_busy ? skid_data : beat_data;
  end

endmodule
