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
  input  logic             beat_marked,
  output logic             space,

  // channel port
  input  logic             ready,
  output logic [3:0]       out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy,
  output logic             transfer,
  output logic             marked
);

  logic [3:0]       skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_busy;
  logic             skid_marked;
  logic             out_marked;
  logic             load_out;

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
      skid_valid  <= '0;
      skid_marked <= 1'b0;
    end else if (skid_busy) begin
      if (load_out) begin
        skid_valid  <= '0;
        skid_marked <= 1'b0;
      end
    end else if (push && !load_out) begin
      skid_valid  <= beat_valid;
      skid_marked <= beat_marked;
    end
  end

  // Both data registers are gated in slices of about 128 bits. A gate with a
  // smaller tree behind it sees the clock later, which leaves its enable more
  // time after ready.
  localparam int GATES = (WIDTH + 127) / 128;

  for (genvar g = 0; g < GATES; g++) begin : g_skid_gate
    localparam int LO = g * WIDTH / GATES;
    localparam int HI = (g + 1) * WIDTH / GATES;

    logic             gated_clock;
    logic [HI-LO-1:0] slice;

    rx_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && !skid_busy),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= beat_data[HI-1:LO];
    end

    assign skid_data[HI-1:LO] = slice;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Cleared only by the core reset, so a presented beat survives a link reset.
  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_valid  <= '0;
      out_marked <= 1'b0;
    end else if (load_out) begin
      if (skid_busy) begin
        out_valid  <= skid_valid;
        out_marked <= skid_marked;
      end else if (push) begin
        out_valid  <= beat_valid;
        out_marked <= beat_marked;
      end else begin
        out_valid  <= '0;
        out_marked <= 1'b0;
      end
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_out_gate
    localparam int LO = g * WIDTH / GATES;
    localparam int HI = (g + 1) * WIDTH / GATES;

    logic             gated_clock;
    logic [HI-LO-1:0] slice;

    rx_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_out && (skid_busy || push)),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= skid_busy ? skid_data[HI-1:LO] : beat_data[HI-1:LO];
    end

    assign out_data[HI-1:LO] = slice;
  end

  // a marked header not yet transferred, in either register
  assign marked = out_marked || skid_marked;

endmodule
