// ----------------------------------------------------------------------------
// rx_sync.sv : two-flop synchronizer with random first-stage resolution
// ----------------------------------------------------------------------------

// Simulation model only, in place of rtl/rx_sync.sv. A bit of d that changed
// less than +sync_window_ps (100 ps if absent) before the clock edge is taken
// by the first stage as 0 or 1 at random, each bit on its own, as a flop that
// goes metastable and resolves either way. +seed=N picks the draws, which
// differ from one instance to the next.
module rx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_d;
  realtime          changed [WIDTH];
  realtime          window_ns;
  logic [31:0]      state;

  initial begin
    int    seed;
    int    window_ps;
    string path;
    seed      = 1;
    window_ps = 100;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_window_ps=%d", window_ps));
    window_ns = window_ps / 1000.0;
    path      = $sformatf("%m");
    state     = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
    if (state == 0) state = 32'h1;
    for (int i = 0; i < WIDTH; i++) changed[i] = -1.0;
    last_d = d;
  end

  // Time of each bit's last change
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== last_d[i]) changed[i] = $realtime;
    last_d = d;
  end

  function automatic logic [31:0] next_state(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (changed[i] >= 0.0 && $realtime - changed[i] < window_ns) begin
          state = next_state(state);
          stage1[i] <= state[0];
        end else begin
          stage1[i] <= d[i];
        end
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
