// ----------------------------------------------------------------------------
// rx_unpack.sv : flit classification, header and chunk extraction
// ----------------------------------------------------------------------------

module rx_unpack (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    interleave,

  // flit input register
  input  logic          in_valid,
  input  logic          in_half,
  input  logic [1023:0] in_data,

  // stage 2 register
  output logic [1:0]    hdr_valid,
  output logic [191:0]  hdr,
  output logic [27:0]   hdr_token,
  output logic [3:0]    hdr_bank,
  output logic [1:0]    hdr_mark,
  output logic [1:0]    hdr_write,
  output logic [1:0]    chunk_valid,
  output logic [1023:0] data,
  output logic          io_valid,
  output logic          io_first,
  output logic [13:0]   io_token,
  output logic          io_mark,
  output logic [15:0]   io_parity,
  output logic [2:0]    drop_hdr,
  output logic [1:0]    drop_chunk,
  output logic          malformed
);

  localparam int SLOTS       = 8;
  localparam int SLOT_WIDTH  = 128;
  localparam int HDR_BITS    = 96;
  localparam int QUEUE_DEPTH = 8;

  // ==========================================================================
  // Stage 1: flit sequence
  // ==========================================================================

  logic       seq_second;
  logic [1:0] seq_type;
  logic [1:0] in_type;
  logic       first_in;
  logic       second_in;
  logic       take_first;
  logic       take_second;
  logic       cm_half;
  logic       io_half;
  logic       bad_sequence;

  assign in_type     = in_data[1:0];
  assign first_in    = in_valid && !in_half;
  assign second_in   = in_valid && in_half;
  assign take_first  = first_in && !seq_second;
  assign take_second = second_in && seq_second;

  assign cm_half = (take_first && in_type == 2'd1)
                   || (take_second && seq_type == 2'd1 && in_type == 2'd1);
  assign io_half = (take_first && in_type == 2'd2)
                   || (take_second && seq_type == 2'd2);

  // A reserved first half counts once; the second half of that flit is
  // dropped without a count.
  assign bad_sequence = (first_in && seq_second)
                        || (second_in && !seq_second)
                        || (take_first && (in_type == 2'd0 || in_type == 2'd3))
                        || (take_second && seq_type == 2'd1 && in_type != 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_second <= 1'b0;
      seq_type   <= 2'd0;
    end else if (take_first) begin
      seq_second <= 1'b1;
      seq_type   <= in_type;
    end else if (take_second) begin
      seq_second <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: slot kinds
  // ==========================================================================

  logic [SLOTS-1:0] is_hdr;
  logic [SLOTS-1:0] is_data;
  logic [SLOTS-1:0] is_bad;

  always_comb begin
    is_hdr  = '0;
    is_data = '0;
    is_bad  = '0;
    for (int s = 1; s < SLOTS; s++) begin
      is_hdr[s]  = cm_half && in_data[2*s+3 -: 2] == 2'd1;
      is_data[s] = cm_half && in_data[2*s+3 -: 2] == 2'd2;
      is_bad[s]  = cm_half && in_data[2*s+3 -: 2] == 2'd3;
    end
  end

  // ==========================================================================
  // Stage 1: header ranks
  // ==========================================================================

  logic [SLOTS-1:0] hdr_first;
  logic [SLOTS-1:0] hdr_second;
  logic [SLOTS-1:0] first_seen;
  logic [SLOTS-1:0] second_seen;
  logic [2:0]       hdr_count;
  logic [2:0]       hdr_extra;

  always_comb begin
    hdr_first   = '0;
    hdr_second  = '0;
    first_seen  = '0;
    second_seen = '0;
    hdr_count   = '0;
    for (int s = 1; s < SLOTS; s++) begin
      first_seen[s]  = first_seen[s-1] || hdr_first[s-1];
      second_seen[s] = second_seen[s-1] || hdr_second[s-1];
      hdr_first[s]   = is_hdr[s] && !first_seen[s];
      hdr_second[s]  = is_hdr[s] && first_seen[s] && !second_seen[s];
      hdr_count      = hdr_count + 3'(is_hdr[s]);
    end
  end

  assign hdr_extra = (hdr_count > 3'd2) ? hdr_count - 3'd2 : 3'd0;

  // Opcode bit 3 (write), the mark and the bank of the first two headers
  // are found here, to keep the header mux off the token path.
  logic [1:0]       lead_write;
  logic [1:0]       lead_mark;
  logic [1:0][1:0]  lead_bank;
  logic [1:0]       slot_bank [SLOTS];

  always_comb begin
    lead_write = '0;
    lead_mark  = '0;
    lead_bank  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      // Address bit a is header bit a + 2.
      case (interleave)
        2'd0:    slot_bank[s] = in_data[SLOT_WIDTH*s + 8 +: 2];
        2'd1:    slot_bank[s] = in_data[SLOT_WIDTH*s + 10 +: 2];
        2'd2:    slot_bank[s] = in_data[SLOT_WIDTH*s + 14 +: 2];
        default: slot_bank[s] = in_data[SLOT_WIDTH*s + 16 +: 2];
      endcase
    end
    for (int s = 1; s < SLOTS; s++) begin
      lead_write[0] = lead_write[0] || (hdr_first[s] && in_data[SLOT_WIDTH*s + 3]);
      lead_write[1] = lead_write[1] || (hdr_second[s] && in_data[SLOT_WIDTH*s + 3]);
      lead_mark[0]  = lead_mark[0] || (hdr_first[s] && in_data[SLOT_WIDTH*s + 4]);
      lead_mark[1]  = lead_mark[1] || (hdr_second[s] && in_data[SLOT_WIDTH*s + 4]);
      lead_bank[0]  = lead_bank[0] | ({2{hdr_first[s]}} & slot_bank[s]);
      lead_bank[1]  = lead_bank[1] | ({2{hdr_second[s]}} & slot_bank[s]);
    end
  end

  // ==========================================================================
  // Stage 1: data slot positions
  // ==========================================================================

  // A data slot's position counts from the first slot of the chunk that is
  // in progress, so position 4c+q is lane q of the c-th chunk this half
  // completes.
  logic [1:0]       resid;
  logic [3:0]       pos [SLOTS];
  logic [2:0]       data_before [SLOTS];
  logic [2:0]       data_count;
  logic [3:0]       total;
  logic [3:0]       start_pos [2];
  logic [1:0]       start_valid;
  logic [SLOTS-1:0] start_slot [2];
  logic [1:0][1:0] hdr_before;
  logic [1:0][1:0] done_ahead;
  logic [1:0]       complete;

  always_comb begin
    data_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      data_before[s] = data_count;
      pos[s]         = 4'(resid) + 4'(data_count);
      data_count     = data_count + 3'(is_data[s]);
    end
  end

  assign total        = 4'(resid) + 4'(data_count);
  assign start_pos[0] = (resid == 2'd0) ? 4'd0 : 4'd4;
  assign start_pos[1] = start_pos[0] + 4'd4;
  assign complete[0]  = cm_half && total >= 4'd4;
  assign complete[1]  = cm_half && total >= 4'd8;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      start_valid[j]   = cm_half && total > start_pos[j];
      start_slot[j]    = '0;
      hdr_before[j]    = '0;
      for (int s = 1; s < SLOTS; s++) begin
        start_slot[j][s] = is_data[s] && pos[s] == start_pos[j];
        hdr_before[j][0] = hdr_before[j][0] || (start_slot[j][s] && first_seen[s]);
        hdr_before[j][1] = hdr_before[j][1] || (start_slot[j][s] && second_seen[s]);
      end
    end
  end

  // done_ahead[c][k]: the c-th chunk to complete in this half ends in a slot
  // before header k, so at least 4c+4 positions precede the header.
  always_comb begin
    done_ahead = '0;
    for (int s = 1; s < SLOTS; s++) begin
      done_ahead[0][0] = done_ahead[0][0] || (hdr_first[s] && pos[s][3:2] != 2'd0);
      done_ahead[0][1] = done_ahead[0][1] || (hdr_second[s] && pos[s][3:2] != 2'd0);
      done_ahead[1][0] = done_ahead[1][0] || (hdr_first[s] && pos[s][3]);
      done_ahead[1][1] = done_ahead[1][1] || (hdr_second[s] && pos[s][3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid <= 2'd0;
    end else if (cm_half) begin
      resid <= total[1:0];
    end
  end

  // ==========================================================================
  // Stage 1: selects
  // ==========================================================================

  // Lane q of chunk c takes slot s when the slot's position is 4c+q; an io
  // half passes slot 4c+q straight through.
  logic [1:0][3:0][SLOTS-1:0] lane_select;
  logic [2:0]                 resid_select;
  logic [2:0][SLOTS-1:0]      keep_select;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          lane_select[c][q][s] = (is_data[s] && pos[s] == 4'(4*c + q))
                                 || (io_half && s == 4*c + q);
        end
      end
    end
    for (int q = 0; q < 3; q++) begin
      resid_select[q] = cm_half && 2'(q) < resid;
      for (int s = 0; s < SLOTS; s++) begin
        // The last slot of a lane in this half is the one that can belong
        // to an unfinished chunk.
        keep_select[q][s] = is_data[s]
                            && pos[s][1:0] == 2'(q)
                            && (data_count - data_before[s]) <= 3'd4;
      end
    end
  end

  // ==========================================================================
  // Stage 1 register
  // ==========================================================================

  logic                       s1_cm;
  logic                       s1_io;
  logic                       s1_io_first;
  logic                       s1_malformed;
  logic [2:0]                 s1_hdr_extra;
  logic [SLOTS-1:0]           s1_hdr_first;
  logic [SLOTS-1:0]           s1_hdr_second;
  logic [1:0][3:0][SLOTS-1:0] s1_lane_select;
  logic [2:0]                 s1_resid_select;
  logic [2:0][SLOTS-1:0]      s1_keep_select;
  logic [1:0]                 s1_start_valid;
  logic [1:0][1:0]            s1_hdr_before;
  logic [1:0][1:0]            s1_done_ahead;
  logic [1:0]                 s1_complete;
  logic [1:0]                 s1_write;
  logic [1:0]                 s1_mark;
  logic [1:0][1:0]            s1_bank;
  logic                       s1_resid_zero;
  logic                       s1_in_progress;
  logic [1023:0]              s1_data;
  logic                       s1_data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_cm           <= 1'b0;
      s1_io           <= 1'b0;
      s1_io_first     <= 1'b0;
      s1_malformed    <= 1'b0;
      s1_hdr_extra    <= '0;
      s1_hdr_first    <= '0;
      s1_hdr_second   <= '0;
      s1_lane_select  <= '0;
      s1_resid_select <= '0;
      s1_keep_select  <= '0;
      s1_start_valid  <= '0;
      s1_hdr_before   <= '0;
      s1_done_ahead   <= '0;
      s1_complete     <= '0;
      s1_write        <= '0;
      s1_mark         <= '0;
      s1_bank         <= '0;
      s1_resid_zero   <= 1'b0;
      s1_in_progress  <= 1'b0;
    end else begin
      s1_cm           <= cm_half;
      s1_io           <= io_half;
      s1_io_first     <= take_first;
      s1_malformed    <= bad_sequence || (|is_bad) || hdr_extra != 3'd0;
      s1_hdr_extra    <= hdr_extra;
      s1_hdr_first    <= hdr_first;
      s1_hdr_second   <= hdr_second;
      s1_lane_select  <= lane_select;
      s1_resid_select <= resid_select;
      s1_keep_select  <= keep_select;
      s1_start_valid  <= start_valid;
      s1_hdr_before   <= hdr_before;
      s1_done_ahead   <= done_ahead;
      s1_complete     <= complete;
      s1_write        <= lead_write;
      s1_mark         <= lead_mark;
      s1_bank         <= lead_bank;
      s1_resid_zero   <= resid == 2'd0;
      s1_in_progress  <= total[1:0] != 2'd0;
    end
  end

  rx_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (cm_half || io_half),
    .scan_en (scan_en),
    .gclk    (s1_data_clock)
  );

  always_ff @(posedge s1_data_clock) begin
    s1_data <= in_data;
  end

  // ==========================================================================
  // Stage 2: header extraction
  // ==========================================================================

  logic [HDR_BITS-1:0] pick [2];
  logic [1:0]          pick_valid;
  logic [1:0]          pick_write;

  always_comb begin
    pick[0] = '0;
    pick[1] = '0;
    for (int s = 1; s < SLOTS; s++) begin
      pick[0] = pick[0] | ({HDR_BITS{s1_hdr_first[s]}}  & s1_data[SLOT_WIDTH*s +: HDR_BITS]);
      pick[1] = pick[1] | ({HDR_BITS{s1_hdr_second[s]}} & s1_data[SLOT_WIDTH*s +: HDR_BITS]);
    end
  end

  assign pick_write = s1_write;
  assign pick_valid[0] = |s1_hdr_first;
  assign pick_valid[1] = |s1_hdr_second;

  // ==========================================================================
  // Stage 2: pairing chunks with write headers
  // ==========================================================================

  // unclaimed counts write headers that no chunk start has claimed yet, and
  // claimed_busy marks a chunk in progress that holds a header, so the two
  // together are the write headers that still await a chunk. Each holds an
  // entry of the dispatch queue until its chunk completes. A chunk start
  // claims the oldest unclaimed header, including one earlier in the same
  // half; with none, the chunk is dropped when it completes.
  logic [3:0] unclaimed;
  logic       claimed_busy;
  logic       accept_write0;
  logic       accept_write1;
  logic       accept0;
  logic       accept1;
  logic [1:0] before_start0;
  logic [1:0] before_start1;
  logic       claim0;
  logic       claim1;
  logic       last_claim;
  logic [1:0] chunk_claimed;
  logic [1:0] full_drops;
  logic [1:0] orphan_drops;
  logic [3:0] unclaimed_next;

  // The limit of eight is judged in slot order, so a chunk that completes in
  // an earlier slot of the half frees its entry before a later header is
  // judged. Only seven or eight waiting can refuse a header. Every chunk
  // start then finds a header to claim, so only the chunk in progress at the
  // start of the half can complete without freeing an entry.
  logic waiting_full;
  logic waiting_seven;
  logic first_owned;
  logic free_first;
  logic free_second;
  logic free_second_two;

  assign waiting_full  = unclaimed == 4'(QUEUE_DEPTH)
                         || (unclaimed == 4'(QUEUE_DEPTH - 1) && claimed_busy);
  assign waiting_seven = (unclaimed == 4'(QUEUE_DEPTH - 1) && !claimed_busy)
                         || (unclaimed == 4'(QUEUE_DEPTH - 2) && claimed_busy);
  assign first_owned   = s1_resid_zero || claimed_busy;

  assign free_first      = (s1_done_ahead[0][0] && first_owned) || s1_done_ahead[1][0];
  assign free_second     = (s1_done_ahead[0][1] && first_owned) || s1_done_ahead[1][1];
  assign free_second_two = s1_done_ahead[1][1] && first_owned;

  assign accept_write0 = pick_valid[0] && pick_write[0]
                         && (!waiting_full || free_first);
  assign accept_write1 = pick_valid[1] && pick_write[1]
                         && (waiting_full
                               ? (accept_write0 ? free_second_two : free_second)
                               : (!waiting_seven || !accept_write0 || free_second));
  assign accept0       = pick_valid[0] && (!pick_write[0] || accept_write0);
  assign accept1       = pick_valid[1] && (!pick_write[1] || accept_write1);

  assign before_start0 = 2'(accept_write0 && s1_hdr_before[0][0])
                         + 2'(accept_write1 && s1_hdr_before[0][1]);
  assign before_start1 = 2'(accept_write0 && s1_hdr_before[1][0])
                         + 2'(accept_write1 && s1_hdr_before[1][1]);

  assign claim0 = s1_start_valid[0]
                  && (unclaimed != 4'd0 || before_start0 != 2'd0);
  assign claim1 = s1_start_valid[1]
                  && (claim0 ? (unclaimed + 4'(before_start1) >= 4'd2)
                             : (before_start1 != 2'd0));

  assign last_claim = s1_start_valid[1] ? claim1
                    : s1_start_valid[0] ? claim0
                    : claimed_busy;

  assign chunk_claimed[0] = s1_resid_zero ? claim0 : claimed_busy;
  assign chunk_claimed[1] = s1_resid_zero ? claim1 : claim0;

  assign full_drops   = 2'(pick_valid[0] && pick_write[0] && !accept_write0)
                        + 2'(pick_valid[1] && pick_write[1] && !accept_write1);
  assign orphan_drops = 2'(s1_complete[0] && !chunk_claimed[0])
                        + 2'(s1_complete[1] && !chunk_claimed[1]);

  assign unclaimed_next = unclaimed
                          + 4'(accept_write0) + 4'(accept_write1)
                          - 4'(claim0) - 4'(claim1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unclaimed    <= '0;
      claimed_busy <= 1'b0;
    end else if (s1_cm) begin
      unclaimed    <= unclaimed_next;
      claimed_busy <= s1_in_progress && last_claim;
    end
  end

  // ==========================================================================
  // Stage 2: tokens
  // ==========================================================================

  logic [13:0] token;
  logic [13:0] token_next;
  logic [13:0] token1;

  assign token1 = token + 14'(accept0);

  always_comb begin
    token_next = token;
    if (s1_cm) begin
      token_next = token1 + 14'(accept1);
    end else if (s1_io && s1_io_first) begin
      token_next = token + 14'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= token_next;
    end
  end

  // ==========================================================================
  // Stage 2: chunk lanes
  // ==========================================================================

  logic [SLOT_WIDTH-1:0] resid_data [3];
  logic [SLOT_WIDTH-1:0] lane_data [2][4];
  logic [SLOT_WIDTH-1:0] keep_data [3];
  logic [2:0]            keep_load;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        lane_data[c][q] = '0;
        // Slots that can never reach this lane are left out.
        for (int s = 0; s < SLOTS; s++) begin
          if (s >= 4*c + q - 2 || s == 4*c + q) begin
            lane_data[c][q] = lane_data[c][q]
                              | ({SLOT_WIDTH{s1_lane_select[c][q][s]}}
                                 & s1_data[SLOT_WIDTH*s +: SLOT_WIDTH]);
          end
        end
        if (c == 0 && q < 3) begin
          lane_data[c][q] = lane_data[c][q]
                            | ({SLOT_WIDTH{s1_resid_select[q]}} & resid_data[q]);
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      keep_data[q] = '0;
      for (int s = 1; s < SLOTS; s++) begin
        keep_data[q] = keep_data[q]
                       | ({SLOT_WIDTH{s1_keep_select[q][s]}}
                          & s1_data[SLOT_WIDTH*s +: SLOT_WIDTH]);
      end
      keep_load[q] = |s1_keep_select[q];
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_resid
    logic                  resid_clock;
    logic [SLOT_WIDTH-1:0] lane;

    rx_clock_gate u_resid_gate (
      .clk     (clk),
      .enable  (keep_load[q]),
      .scan_en (scan_en),
      .gclk    (resid_clock)
    );

    always_ff @(posedge resid_clock) begin
      lane <= keep_data[q];
    end

    assign resid_data[q] = lane;
  end

  // ==========================================================================
  // Stage 2 register
  // ==========================================================================

  logic [1023:0] data_next;
  logic          data_clock;
  logic [13:0]   io_token_held;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        data_next[512*c + SLOT_WIDTH*q +: SLOT_WIDTH] = lane_data[c][q];
      end
    end
  end

  // Even parity of each 64 data bits, for the io sideband
  logic [15:0] parity_next;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      parity_next[g] = ^s1_data[64*g +: 64];
    end
  end

  // The token of an io flit is taken by its first half and kept for the
  // second word's sideband.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_token_held <= '0;
    end else if (s1_io && s1_io_first) begin
      io_token_held <= token;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid   <= '0;
      hdr         <= '0;
      hdr_token   <= '0;
      hdr_bank    <= '0;
      hdr_mark    <= '0;
      hdr_write   <= '0;
      chunk_valid <= '0;
      io_valid    <= 1'b0;
      io_first    <= 1'b0;
      io_token    <= '0;
      io_mark     <= 1'b0;
      drop_hdr    <= '0;
      drop_chunk  <= '0;
      malformed   <= 1'b0;
    end else begin
      hdr_valid   <= {s1_cm && accept1, s1_cm && accept0};
      hdr         <= {pick[1], pick[0]};
      hdr_token   <= {token1, token};
      hdr_bank    <= s1_bank;
      hdr_mark    <= s1_mark;
      hdr_write   <= pick_write;
      chunk_valid <= s1_complete & chunk_claimed;
      io_valid    <= s1_io;
      io_first    <= s1_io_first;
      io_token    <= s1_io_first ? token : io_token_held;
      io_mark     <= s1_data[2];
      drop_hdr    <= s1_hdr_extra + 3'(full_drops);
      drop_chunk  <= orphan_drops;
      malformed   <= s1_malformed
                     || (s1_cm && (full_drops != 2'd0
                                   || (s1_start_valid[0] && !claim0)
                                   || (s1_start_valid[1] && !claim1)));
    end
  end

  rx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (s1_cm || s1_io),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data      <= data_next;
    io_parity <= parity_next;
  end

endmodule
