// ----------------------------------------------------------------------------
// rx_bank_write.sv : bank write side, lane choice and injection
// ----------------------------------------------------------------------------

module rx_bank_write #(
  parameter int DATA_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    bank_id,

  // broadcast
  input  logic [1:0]                    msg_hdr_valid,
  input  logic [3:0]                    msg_hdr_bank,
  input  logic [255:0]                  msg_hdr_word,
  input  logic [1:0]                    msg_chunk_valid,
  input  logic [3:0]                    msg_chunk_bank,
  input  logic [1151:0]                 msg_chunk_word,
  input  logic                          msg_quiet,

  // injection request from the register block
  input  logic                          cfg_inj_toggle,
  input  logic [1:0]                    cfg_inj_bank,
  input  logic [1:0]                    cfg_inj_target,
  input  logic                          cfg_inj_double,

  // lane writes
  output logic [1:0]                    hdr_write_enable,
  output logic [255:0]                  hdr_write_data,
  output logic [3:0]                    hdr_write_side,
  output logic [DATA_LANES-1:0]         chunk_write_enable,
  output logic [576*DATA_LANES-1:0]     chunk_write_data,

  // to the core side
  output logic [19:0]                   mark_count_gray,
  output logic                          quiet
);

  import rx_pkg::*;

  localparam logic [1:0] TARGET_CHUNK_DATA = 2'd0;
  localparam logic [1:0] TARGET_CHUNK_TAG  = 2'd1;
  localparam logic [1:0] TARGET_HEADER     = 2'd2;

  // ==========================================================================
  // Injection request
  // ==========================================================================

  // The register block changes the fields three link cycles before the
  // toggle and holds them until the next request. They are synchronized with
  // the toggle and sampled one cycle after the toggle's edge. Each kind of
  // target waits on its own, and a later request of the same kind replaces
  // the waiting one, so both hit one message with the later DOUBLE.
  logic [5:0] inject_sync;
  logic       toggle_seen;
  logic       request;
  logic       request_own;
  logic       header_pending;
  logic       header_double;
  logic       chunk_pending;
  logic       chunk_tag;
  logic       chunk_double;
  logic       inject_header;
  logic       inject_chunk;

  rx_sync #(
    .WIDTH (6)
  ) u_inject_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_inj_toggle, cfg_inj_bank, cfg_inj_target, cfg_inj_double}),
    .q     (inject_sync)
  );

  assign request_own = request && inject_sync[4:3] == bank_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen    <= 1'b0;
      request        <= 1'b0;
      header_pending <= 1'b0;
      header_double  <= 1'b0;
      chunk_pending  <= 1'b0;
      chunk_tag      <= 1'b0;
      chunk_double   <= 1'b0;
    end else begin
      toggle_seen <= inject_sync[5];
      request     <= inject_sync[5] ^ toggle_seen;

      if (request_own && inject_sync[2:1] == TARGET_HEADER) begin
        header_pending <= 1'b1;
        header_double  <= inject_sync[0];
      end else if (inject_header) begin
        header_pending <= 1'b0;
      end

      if (request_own && (inject_sync[2:1] == TARGET_CHUNK_DATA
                          || inject_sync[2:1] == TARGET_CHUNK_TAG)) begin
        chunk_pending <= 1'b1;
        chunk_tag     <= inject_sync[2:1] == TARGET_CHUNK_TAG;
        chunk_double  <= inject_sync[0];
      end else if (inject_chunk) begin
        chunk_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank input register
  // ==========================================================================

  logic [1:0]   hdr_own;
  logic [1:0]   chunk_own;
  logic [255:0] hdr_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_own   <= '0;
      chunk_own <= '0;
    end else begin
      hdr_own[0]   <= msg_hdr_valid[0] && msg_hdr_bank[1:0] == bank_id;
      hdr_own[1]   <= msg_hdr_valid[1] && msg_hdr_bank[3:2] == bank_id;
      chunk_own[0] <= msg_chunk_valid[0] && msg_chunk_bank[1:0] == bank_id;
      chunk_own[1] <= msg_chunk_valid[1] && msg_chunk_bank[3:2] == bank_id;
    end
  end

  always_ff @(posedge clk) begin
    hdr_word <= msg_hdr_word;
  end

  // ==========================================================================
  // Header lanes
  // ==========================================================================

  logic         hdr_turn;
  logic [127:0] hdr_first;
  logic [127:0] hdr_second;
  logic [127:0] hdr_flip;

  assign inject_header = header_pending && (|hdr_own);

  always_comb begin
    hdr_flip                   = '0;
    hdr_flip[HDR_SNAP_LSB]     = inject_header;
    hdr_flip[HDR_SNAP_LSB + 1] = inject_header && header_double;
  end

  // Slot 0 is older, so it takes the lane whose turn it is.
  assign hdr_first  = (hdr_own[0] ? hdr_word[127:0] : hdr_word[255:128]) ^ hdr_flip;
  assign hdr_second = hdr_word[255:128];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_turn         <= 1'b0;
      hdr_write_enable <= '0;
    end else begin
      hdr_turn            <= hdr_turn ^ hdr_own[0] ^ hdr_own[1];
      hdr_write_enable[0] <= hdr_turn ? (&hdr_own) : (|hdr_own);
      hdr_write_enable[1] <= hdr_turn ? (|hdr_own) : (&hdr_own);
    end
  end

  // SRAM write registers. The mark copies feed the counts, apart from the
  // side flops that load the written marks.
  logic [1:0] hdr_write_mark;

  always_ff @(posedge clk) begin
    hdr_write_data[127:0]   <= hdr_turn ? hdr_second : hdr_first;
    hdr_write_data[255:128] <= hdr_turn ? hdr_first  : hdr_second;
    hdr_write_mark[0]       <= hdr_turn ? hdr_second[HDR_MARK_BIT] : hdr_first[HDR_MARK_BIT];
    hdr_write_mark[1]       <= hdr_turn ? hdr_first[HDR_MARK_BIT]  : hdr_second[HDR_MARK_BIT];
  end

  for (genvar l = 0; l < 2; l++) begin : g_hdr_side
    assign hdr_write_side[2*l]     = hdr_write_data[128*l + HDR_MARK_BIT];
    assign hdr_write_side[2*l + 1] = hdr_write_data[128*l + HDR_WRITE_BIT];
  end

  // ==========================================================================
  // Marked header counts
  // ==========================================================================

  // Counted at the edge that writes the macro, so the core side's sum never
  // runs ahead of the headers stored.
  for (genvar l = 0; l < 2; l++) begin : g_mark_count
    logic [9:0] count;
    logic [9:0] count_gray;
    logic [9:0] count_next;

    assign count_next = count + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count      <= '0;
        count_gray <= '0;
      end else if (hdr_write_enable[l] && hdr_write_mark[l]) begin
        count      <= count_next;
        count_gray <= 10'(bin_to_gray(16'(count_next)));
      end
    end

    assign mark_count_gray[10*l +: 10] = count_gray;
  end

  // ==========================================================================
  // Chunk lanes
  // ==========================================================================

  logic [575:0] chunk_flip;

  always_comb begin
    chunk_flip                    = '0;
    chunk_flip[0]                 = inject_chunk && !chunk_tag;
    chunk_flip[1]                 = inject_chunk && !chunk_tag && chunk_double;
    chunk_flip[CHUNK_TAG_LSB]     = inject_chunk && chunk_tag;
    chunk_flip[CHUNK_TAG_LSB + 1] = inject_chunk && chunk_tag && chunk_double;
  end

  if (DATA_LANES == 2) begin : g_two_lanes
    logic [1151:0] chunk_word;
    logic          chunk_turn;
    logic [575:0]  chunk_first;
    logic [575:0]  chunk_second;

    always_ff @(posedge clk) begin
      chunk_word <= msg_chunk_word;
    end

    assign inject_chunk = chunk_pending && (|chunk_own);
    assign chunk_first  = (chunk_own[0] ? chunk_word[575:0] : chunk_word[1151:576]) ^ chunk_flip;
    assign chunk_second = chunk_word[1151:576];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chunk_turn         <= 1'b0;
        chunk_write_enable <= '0;
      end else begin
        chunk_turn            <= chunk_turn ^ chunk_own[0] ^ chunk_own[1];
        chunk_write_enable[0] <= chunk_turn ? (&chunk_own) : (|chunk_own);
        chunk_write_enable[1] <= chunk_turn ? (|chunk_own) : (&chunk_own);
      end
    end

    always_ff @(posedge clk) begin
      chunk_write_data[575:0]    <= chunk_turn ? chunk_second : chunk_first;
      chunk_write_data[1151:576] <= chunk_turn ? chunk_first  : chunk_second;
    end
  end else begin : g_one_lane
    // One lane takes one chunk a cycle: slot 1 is written only when slot 0
    // is not this bank's, and a second chunk is left for the top to count.
    logic [575:0] chunk_word;
    logic         slot1_only;

    assign slot1_only = msg_chunk_valid[1] && msg_chunk_bank[3:2] == bank_id
                        && !(msg_chunk_valid[0] && msg_chunk_bank[1:0] == bank_id);

    always_ff @(posedge clk) begin
      chunk_word <= slot1_only ? msg_chunk_word[1151:576] : msg_chunk_word[575:0];
    end

    assign inject_chunk = chunk_pending && (|chunk_own);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chunk_write_enable <= '0;
      end else begin
        chunk_write_enable[0] <= |chunk_own;
      end
    end

    always_ff @(posedge clk) begin
      chunk_write_data <= chunk_word ^ chunk_flip;
    end
  end

  // ==========================================================================
  // Quiet
  // ==========================================================================

  // Quiet is passed on only after this bank's own write stages and pointer
  // publication have drained, plus one cycle for synchronizer skew.
  logic [3:0] quiet_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_delay <= '0;
    end else begin
      quiet_delay <= {quiet_delay[2:0], msg_quiet};
    end
  end

  assign quiet = quiet_delay[3];

endmodule
