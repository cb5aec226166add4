// ----------------------------------------------------------------------------
// rx_credit_return.sv : per-class credit accumulation and initial grant
// ----------------------------------------------------------------------------

module rx_credit_return (
  input  logic       clk,
  input  logic       rst_port_n,
  input  logic       rst_n,

  // freed entries and drops
  input  logic [11:0] free_hdr,
  input  logic [11:0] free_chunk,
  input  logic [1:0]  free_io,
  input  logic [2:0]  drop_hdr,
  input  logic [1:0]  drop_chunk_unpack,
  input  logic [1:0]  drop_chunk_dispatch,

  input  logic       grant_start,
  output logic       grant_done,

  output logic [4:0] credit_hdr,
  output logic [4:0] credit_chunk,
  output logic [4:0] credit_io
);

  import rx_pkg::DATA_LANES;

  localparam int PENDING_WIDTH = 10;
  localparam int GRANT_HDR     = 256;
  localparam int GRANT_CHUNK   = 128 * DATA_LANES;
  localparam int GRANT_IO      = 64;
  localparam int MAX_OUT       = 31;

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic [4:0] sum_hdr;
  logic [4:0] sum_chunk;
  logic [1:0] sum_io;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_hdr   <= '0;
      sum_chunk <= '0;
      sum_io    <= '0;
    end else begin
      sum_hdr   <= 5'(free_hdr[2:0]) + 5'(free_hdr[5:3]) + 5'(free_hdr[8:6])
                   + 5'(free_hdr[11:9]) + 5'(drop_hdr);
      sum_chunk <= 5'(free_chunk[2:0]) + 5'(free_chunk[5:3]) + 5'(free_chunk[8:6])
                   + 5'(free_chunk[11:9]) + 5'(drop_chunk_unpack)
                   + 5'(drop_chunk_dispatch);
      sum_io    <= free_io;
    end
  end

  // ==========================================================================
  // Pending credits
  // ==========================================================================

  logic [PENDING_WIDTH-1:0] pending [3];
  logic [PENDING_WIDTH-1:0] avail [3];
  logic [PENDING_WIDTH-1:0] grant [3];
  logic [4:0]               out [3];
  logic                     granting;
  logic                     drained;

  assign grant[0] = grant_start ? PENDING_WIDTH'(GRANT_HDR)   : '0;
  assign grant[1] = grant_start ? PENDING_WIDTH'(GRANT_CHUNK) : '0;
  assign grant[2] = grant_start ? PENDING_WIDTH'(GRANT_IO)    : '0;

  assign avail[0] = pending[0] + PENDING_WIDTH'(sum_hdr) + grant[0];
  assign avail[1] = pending[1] + PENDING_WIDTH'(sum_chunk) + grant[1];
  assign avail[2] = pending[2] + PENDING_WIDTH'(sum_io) + grant[2];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      out[c] = (avail[c] > PENDING_WIDTH'(MAX_OUT)) ? 5'(MAX_OUT) : avail[c][4:0];
    end
  end

  assign drained = granting && !grant_start
                   && avail[0] <= PENDING_WIDTH'(MAX_OUT)
                   && avail[1] <= PENDING_WIDTH'(MAX_OUT)
                   && avail[2] <= PENDING_WIDTH'(MAX_OUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '{default: '0};
      granting     <= 1'b0;
      grant_done   <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        pending[c] <= avail[c] - PENDING_WIDTH'(out[c]);
      end
      if (grant_start) begin
        granting <= 1'b1;
      end else if (drained) begin
        granting   <= 1'b0;
        grant_done <= 1'b1;
      end
    end
  end

  // credit ports, zero at once on the link reset
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      credit_hdr   <= '0;
      credit_chunk <= '0;
      credit_io    <= '0;
    end else begin
      credit_hdr   <= out[0];
      credit_chunk <= out[1];
      credit_io    <= out[2];
    end
  end

endmodule
