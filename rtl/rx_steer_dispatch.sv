// ----------------------------------------------------------------------------
// rx_steer_dispatch.sv : dispatch counts, SEC-DED encode, bank broadcast
// ----------------------------------------------------------------------------

module rx_steer_dispatch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           discard_pending,

  // stage 2 register
  input  logic [1:0]     hdr_valid,
  input  logic [191:0]   hdr,
  input  logic [27:0]    hdr_token,
  input  logic [3:0]     hdr_bank,
  input  logic [1:0]     hdr_mark,
  input  logic [1:0]     hdr_write,
  input  logic [1:0]     chunk_valid,
  input  logic [1023:0]  data,
  input  logic           io_valid,
  input  logic           io_first,
  input  logic           io_mark,

  // counts
  output logic [39:0]    bank_dispatched,
  output logic [7:0]     io_dispatched_gray,
  output logic [1:0]     drop_chunk,
  output logic           lane_drop,

  // broadcast, one copy for each row
  output logic [1:0][1:0]    row_hdr_valid,
  output logic [1:0][3:0]    row_hdr_bank,
  output logic [1:0][255:0]  row_hdr_word,
  output logic [1:0][1:0]    row_chunk_valid,
  output logic [1:0][3:0]    row_chunk_bank,
  output logic [1:0][1151:0] row_chunk_word
);

  import rx_pkg::*;

  localparam int DEPTH      = 8;
  localparam int PTR_WIDTH  = 3;
  localparam int SNAP_WIDTH = IO_COUNT_WIDTH;

  // ==========================================================================
  // Dispatched counts
  // ==========================================================================

  logic [BANK_COUNT_WIDTH-1:0] bank_count [4];
  logic [IO_COUNT_WIDTH-1:0]   io_count;
  logic [IO_COUNT_WIDTH-1:0]   io_count_next;

  assign io_count_next = io_count + IO_COUNT_WIDTH'(io_valid && io_first && io_mark);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_count         <= '{default: '0};
      io_count           <= '0;
      io_dispatched_gray <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= bank_count[b]
                         + BANK_COUNT_WIDTH'(hdr_valid[0] && hdr_mark[0] && hdr_bank[1:0] == 2'(b))
                         + BANK_COUNT_WIDTH'(hdr_valid[1] && hdr_mark[1] && hdr_bank[3:2] == 2'(b));
      end
      io_count           <= io_count_next;
      io_dispatched_gray <= IO_COUNT_WIDTH'(bin_to_gray(16'(io_count_next)));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_dispatched[BANK_COUNT_WIDTH*b +: BANK_COUNT_WIDTH] = bank_count[b];
    end
  end

  // ==========================================================================
  // Pending write queue
  // ==========================================================================

  // One entry for each write header whose chunk has not arrived: the chunk
  // takes the header's bank, token and io snapshot from here.
  typedef struct packed {
    logic                  discarded;
    logic [1:0]            bank;
    logic [SNAP_WIDTH-1:0] snap;
    logic [13:0]           token;
  } pending_t;

  pending_t             queue [DEPTH];
  logic [PTR_WIDTH-1:0] head;
  logic [3:0]           count;
  pending_t             arrival [2];
  logic [1:0]           pushes;
  logic [1:0]           pops;
  logic                 push_second_only;
  pending_t             owner [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      arrival[i].discarded = 1'b0;
      arrival[i].bank      = hdr_bank[2*i +: 2];
      arrival[i].snap      = io_count;
      arrival[i].token     = hdr_token[14*i +: 14];
    end
  end

  assign push_second_only = !(hdr_valid[0] && hdr_write[0]);
  assign pushes = 2'(hdr_valid[0] && hdr_write[0]) + 2'(hdr_valid[1] && hdr_write[1]);
  assign pops   = 2'(chunk_valid[0]) + 2'(chunk_valid[1]);

  // The n-th chunk of this cycle belongs to the n-th header of the queue
  // followed by this cycle's write headers.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [3:0] n;
      logic [3:0] fresh;
      n = (c == 1) ? 4'(chunk_valid[0]) : 4'd0;
      fresh = n - count;
      if (n < count) begin
        owner[c] = queue[head + PTR_WIDTH'(n)];
      end else if (fresh == 4'd0 && !push_second_only) begin
        owner[c] = arrival[0];
      end else begin
        owner[c] = arrival[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      count <= '0;
    end else begin
      head  <= head + PTR_WIDTH'(pops);
      count <= count + 4'(pushes) - 4'(pops);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [PTR_WIDTH-1:0] slot;
      slot = PTR_WIDTH'(e) - (head + PTR_WIDTH'(count));
      if (discard_pending) begin
        queue[e].discarded <= 1'b1;
      end else if (slot == 3'd0 && pushes != 2'd0) begin
        queue[e] <= push_second_only ? arrival[1] : arrival[0];
      end else if (slot == 3'd1 && pushes == 2'd2) begin
        queue[e] <= arrival[1];
      end
    end
  end

  // ==========================================================================
  // Header words
  // ==========================================================================

  logic [HDR_DATA_BITS-1:0]  hdr_data [2];
  logic [HDR_CHECK_BITS-1:0] hdr_check [2];
  logic [255:0]              hdr_word;

  for (genvar i = 0; i < 2; i++) begin : g_hdr
    assign hdr_data[i] = {hdr_write[i], hdr_mark[i], io_count, hdr_token[14*i +: 14],
                          hdr[HDR_WIDTH*i +: HDR_WIDTH]};

    rx_secded_enc #(
      .K (HDR_DATA_BITS),
      .R (HDR_CHECK_BITS)
    ) u_enc (
      .data  (hdr_data[i]),
      .check (hdr_check[i])
    );

    assign hdr_word[HDR_WORD_WIDTH*i +: HDR_WORD_WIDTH] = {hdr_check[i], hdr_data[i]};
  end

  // ==========================================================================
  // Chunk words
  // ==========================================================================

  logic [1151:0] chunk_word;
  logic [1:0]    chunk_send;
  logic [3:0]    chunk_bank;

  for (genvar c = 0; c < 2; c++) begin : g_chunk
    logic [CHUNK_TAG_DATA-1:0]  tag;
    logic [CHUNK_TAG_CHECK-1:0] tag_check;

    for (genvar k = 0; k < CHUNK_CODES; k++) begin : g_code
      logic [CHUNK_CODE_CHECK-1:0] check;

      rx_secded_enc #(
        .K (CHUNK_CODE_DATA),
        .R (CHUNK_CODE_CHECK)
      ) u_enc (
        .data  (data[CHUNK_WIDTH*c + CHUNK_CODE_DATA*k +: CHUNK_CODE_DATA]),
        .check (check)
      );

      assign chunk_word[CHUNK_WORD_WIDTH*c + CHUNK_CODE_WIDTH*k +: CHUNK_CODE_WIDTH] =
        {check, data[CHUNK_WIDTH*c + CHUNK_CODE_DATA*k +: CHUNK_CODE_DATA]};
    end

    assign tag = {owner[c].snap, owner[c].token};

    rx_secded_enc #(
      .K (CHUNK_TAG_DATA),
      .R (CHUNK_TAG_CHECK)
    ) u_tag_enc (
      .data  (tag),
      .check (tag_check)
    );

    assign chunk_word[CHUNK_WORD_WIDTH*c + CHUNK_TAG_LSB +: CHUNK_TAG_DATA + CHUNK_TAG_CHECK] =
      {tag_check, tag};

    assign chunk_bank[2*c +: 2] = owner[c].bank;
  end

  // ==========================================================================
  // Chunk drops
  // ==========================================================================

  // A chunk whose header was discarded by a core reset is dropped here.
  logic [1:0] chunk_kept;

  assign chunk_kept[0] = chunk_valid[0] && !owner[0].discarded;
  assign chunk_kept[1] = chunk_valid[1] && !owner[1].discarded;

  // With one lane a bank writes one chunk a cycle, so the later of two
  // chunks for the same bank is dropped and the half counts as malformed.
  if (DATA_LANES == 1) begin : g_one_lane
    assign lane_drop = (&chunk_kept) && chunk_bank[1:0] == chunk_bank[3:2];
  end else begin : g_two_lanes
    assign lane_drop = 1'b0;
  end

  assign chunk_send[0] = chunk_kept[0];
  assign chunk_send[1] = chunk_kept[1] && !lane_drop;

  assign drop_chunk = 2'(chunk_valid[0] && owner[0].discarded)
                      + 2'(chunk_valid[1] && owner[1].discarded)
                      + 2'(lane_drop);

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  // Each row gets its own copy, placed at the row's entry, so the two rows
  // see the same cycle.
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic          hdr_clock;
    logic          chunk_clock;
    logic [1:0]    hdr_valid_q;
    logic [1:0]    chunk_valid_q;
    logic [3:0]    hdr_bank_q;
    logic [255:0]  hdr_word_q;
    logic [3:0]    chunk_bank_q;
    logic [1151:0] chunk_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hdr_valid_q   <= '0;
        chunk_valid_q <= '0;
      end else begin
        hdr_valid_q   <= hdr_valid;
        chunk_valid_q <= chunk_send;
      end
    end

    rx_clock_gate u_hdr_gate (
      .clk     (clk),
      .enable  (|hdr_valid),
      .scan_en (scan_en),
      .gclk    (hdr_clock)
    );

    rx_clock_gate u_chunk_gate (
      .clk     (clk),
      .enable  (|chunk_send),
      .scan_en (scan_en),
      .gclk    (chunk_clock)
    );

    always_ff @(posedge hdr_clock) begin
      hdr_bank_q <= hdr_bank;
      hdr_word_q <= hdr_word;
    end

    always_ff @(posedge chunk_clock) begin
      chunk_bank_q <= chunk_bank;
      chunk_word_q <= chunk_word;
    end

    assign row_hdr_valid[r]   = hdr_valid_q;
    assign row_hdr_bank[r]    = hdr_bank_q;
    assign row_hdr_word[r]    = hdr_word_q;
    assign row_chunk_valid[r] = chunk_valid_q;
    assign row_chunk_bank[r]  = chunk_bank_q;
    assign row_chunk_word[r]  = chunk_word_q;
  end

endmodule
