// ----------------------------------------------------------------------------
// reset_phase_fault.sv : faulty channel stage for reset-phase-sim-bad
// ----------------------------------------------------------------------------
// The output register is kept through a link reset but loads from a pipe
// register that the link reset clears asynchronously, the fault that the
// reset phase sweep must find.

module rx_phase_fault #(
  parameter int WIDTH = 1276
) (
  input  logic             clk_core,
  input  logic             rst_link_n,
  input  logic             rst_core_n,

  input  logic [3:0]       in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic [3:0]       out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [1:0]       link_sync;
  logic             pipe_rst_n;
  logic [3:0]       pipe_valid;
  logic [WIDTH-1:0] pipe_data;
  logic             push;

  // link reset into the core domain
  always_ff @(posedge clk_core or negedge rst_link_n)
    if (!rst_link_n) link_sync <= 2'b00;
    else link_sync <= {link_sync[0], 1'b1};

  assign pipe_rst_n = rst_core_n && link_sync[1];

  // pipe, cleared by either reset
  assign push     = |pipe_valid && (~|out_valid || out_ready);
  assign in_ready = ~|pipe_valid || push;

  always_ff @(posedge clk_core or negedge pipe_rst_n)
    if (!pipe_rst_n) begin
      pipe_valid <= '0;
      pipe_data  <= '0;
    end else if (in_ready) begin
      pipe_valid <= in_valid;
      pipe_data  <= in_data;
    end

  // output, kept through a link reset
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) out_valid <= '0;
    else if (push) out_valid <= pipe_valid;
    else if (out_ready) out_valid <= '0;

  always_ff @(posedge clk_core)
    if (push) out_data <= pipe_data;

endmodule
