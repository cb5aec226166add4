// ----------------------------------------------------------------------------
// rx_flit_in.sv : flit input register and flit_ready
// ----------------------------------------------------------------------------

module rx_flit_in (
  input  logic          clk,
  input  logic          rst_port_n,
  input  logic          rst_n,
  input  logic          scan_en,

  // link controller
  input  logic          flit_valid,
  input  logic [1023:0] flit_data,
  input  logic          flit_half,
  output logic          flit_ready,
  output logic          accept,

  // control
  input  logic          allow,
  input  logic          stop,
  output logic          mid_flit,

  // to the unpacker
  output logic          in_valid,
  output logic          in_half,
  output logic [1023:0] in_data
);

  logic take;
  logic accept_next;
  logic mid_flit_next;
  logic data_clock;

  // The port's flit_ready falls at once on the link reset and feeds nothing
  // here. The logic reads accept, which the reset clears a cycle or two
  // later. A half taken in between is dropped with the pipeline.
  assign take = flit_valid && accept;

  // ==========================================================================
  // Flit boundary
  // ==========================================================================

  // Any accepted first half opens a flit and any second half closes it, in
  // sequence or not, so that ready only falls where the link controller
  // expects a first half.
  assign mid_flit_next = take ? !flit_half : mid_flit;

  assign accept_next = allow && (!stop || mid_flit_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_flit <= 1'b0;
      accept   <= 1'b0;
    end else begin
      mid_flit <= mid_flit_next;
      accept   <= accept_next;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      flit_ready <= 1'b0;
    end else begin
      flit_ready <= accept_next;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_half  <= 1'b0;
    end else begin
      in_valid <= take;
      in_half  <= flit_half;
    end
  end

  rx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    in_data <= flit_data;
  end

endmodule
