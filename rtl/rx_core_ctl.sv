// ----------------------------------------------------------------------------
// rx_core_ctl.sv : link-side reset handshakes with the core side
// ----------------------------------------------------------------------------

module rx_core_ctl #(
  parameter int DRAIN_CYCLES = 10
) (
  input  logic clk,
  input  logic rst_n,

  input  logic core_in_reset,
  input  logic core_ready,
  input  logic flit_ready,
  input  logic mid_flit,
  input  logic grant_done,

  output logic allow,
  output logic stop,
  output logic quiet,
  output logic grant_start,
  output logic discard_pending,
  output logic sample_config
);

  typedef enum logic [2:0] {
    INIT,
    GRANT,
    RUN,
    STOP,
    DRAIN,
    QUIET
  } state_t;

  localparam int COUNT_WIDTH = $clog2(DRAIN_CYCLES + 1);

  state_t                 state;
  state_t                 state_next;
  logic [COUNT_WIDTH-1:0] drain_count;
  logic                   core_up;
  logic                   quiet_next;

  assign core_up = !core_in_reset && core_ready;

  // ==========================================================================
  // State
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (core_up) begin
          state_next = GRANT;
        end
      end
      GRANT: begin
        if (core_in_reset) begin
          state_next = STOP;
        end else if (grant_done) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (core_in_reset) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (!flit_ready && !mid_flit) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == COUNT_WIDTH'(DRAIN_CYCLES - 1)) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (core_up) begin
          state_next = GRANT;
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  assign quiet_next = state_next == INIT || state_next == QUIET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= INIT;
      drain_count <= '0;
      quiet       <= 1'b1;
    end else begin
      state <= state_next;
      quiet <= quiet_next;
      if (state == DRAIN) begin
        drain_count <= drain_count + COUNT_WIDTH'(1);
      end else begin
        drain_count <= '0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // flit_ready is registered from allow, so it rises in the cycle after the
  // last initial credit leaves.
  assign allow = state == RUN
                 || state == STOP
                 || (state == GRANT && grant_done && !core_in_reset);

  assign stop            = state == STOP;
  assign grant_start     = state == INIT && core_up;
  assign discard_pending = state == DRAIN && state_next == QUIET;
  assign sample_config   = state == INIT;

endmodule
