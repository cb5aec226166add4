// ----------------------------------------------------------------------------
// rx_bank_returns.sv : bank return fields merged into the chain
// ----------------------------------------------------------------------------

module rx_bank_returns #(
  parameter int DATA_LANES = 2
) (
  input  logic                      clk_link,
  input  logic                      rst_link_n,
  input  logic                      slot,

  // own values
  input  logic [3:0]                hdr_free,
  input  logic [2*DATA_LANES-1:0]   chunk_free,
  input  logic [9:0]                delivered,
  input  logic [9:0]                delivered_after,
  input  logic [9:0]                dispatched,
  input  logic                      head_valid,
  input  logic [7:0]                head_snap,
  input  logic                      head_wait,
  input  logic                      ready,
  input  logic [2:0]                corr,
  input  logic [2:0]                uncorr,

  // chain
  input  logic [5:0]                ret_in_free_hdr,
  input  logic [5:0]                ret_in_free_chunk,
  input  logic [19:0]               ret_in_delivered,
  input  logic [19:0]               ret_in_delivered_after,
  input  logic [19:0]               ret_in_dispatched,
  input  logic [1:0]                ret_in_head_valid,
  input  logic [15:0]               ret_in_head_snap,
  input  logic [1:0]                ret_in_head_wait,
  input  logic [1:0]                ret_in_ready,
  input  logic [5:0]                ret_in_corr,
  input  logic [5:0]                ret_in_uncorr,
  output logic [5:0]                ret_out_free_hdr,
  output logic [5:0]                ret_out_free_chunk,
  output logic [19:0]               ret_out_delivered,
  output logic [19:0]               ret_out_delivered_after,
  output logic [19:0]               ret_out_dispatched,
  output logic [1:0]                ret_out_head_valid,
  output logic [15:0]               ret_out_head_snap,
  output logic [1:0]                ret_out_head_wait,
  output logic [1:0]                ret_out_ready,
  output logic [5:0]                ret_out_corr,
  output logic [5:0]                ret_out_uncorr
);

  // ==========================================================================
  // Free counts
  // ==========================================================================

  logic [2:0] free_hdr;
  logic [2:0] free_chunk;
  logic [2:0] chunk_free_sum;

  if (DATA_LANES == 2) begin : g_two_lanes
    assign chunk_free_sum = 3'(chunk_free[1:0]) + 3'(chunk_free[3:2]);
  end else begin : g_one_lane
    assign chunk_free_sum = 3'(chunk_free[1:0]);
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      free_hdr   <= '0;
      free_chunk <= '0;
    end else begin
      free_hdr   <= 3'(hdr_free[1:0]) + 3'(hdr_free[3:2]);
      free_chunk <= chunk_free_sum;
    end
  end

  // ==========================================================================
  // Slot merge
  // ==========================================================================

  // The strap picks the slot. The other slot passes through the same mux
  // with no register.
  always_comb begin
    ret_out_free_hdr   = ret_in_free_hdr;
    ret_out_free_chunk = ret_in_free_chunk;
    ret_out_delivered  = ret_in_delivered;
    ret_out_delivered_after = ret_in_delivered_after;
    ret_out_dispatched = ret_in_dispatched;
    ret_out_head_valid = ret_in_head_valid;
    ret_out_head_snap  = ret_in_head_snap;
    ret_out_head_wait  = ret_in_head_wait;
    ret_out_ready      = ret_in_ready;
    ret_out_corr       = ret_in_corr;
    ret_out_uncorr     = ret_in_uncorr;
    if (slot) begin
      ret_out_free_hdr[5:3]    = free_hdr;
      ret_out_free_chunk[5:3]  = free_chunk;
      ret_out_delivered[19:10] = delivered;
      ret_out_delivered_after[19:10] = delivered_after;
      ret_out_dispatched[19:10] = dispatched;
      ret_out_head_valid[1]    = head_valid;
      ret_out_head_snap[15:8]  = head_snap;
      ret_out_head_wait[1]     = head_wait;
      ret_out_ready[1]         = ready;
      ret_out_corr[5:3]        = corr;
      ret_out_uncorr[5:3]      = uncorr;
    end else begin
      ret_out_free_hdr[2:0]    = free_hdr;
      ret_out_free_chunk[2:0]  = free_chunk;
      ret_out_delivered[9:0]   = delivered;
      ret_out_delivered_after[9:0] = delivered_after;
      ret_out_dispatched[9:0]  = dispatched;
      ret_out_head_valid[0]    = head_valid;
      ret_out_head_snap[7:0]   = head_snap;
      ret_out_head_wait[0]     = head_wait;
      ret_out_ready[0]         = ready;
      ret_out_corr[2:0]        = corr;
      ret_out_uncorr[2:0]      = uncorr;
    end
  end

endmodule
