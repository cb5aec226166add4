// ----------------------------------------------------------------------------
// rx_bank_read.sv : bank read side, ordering and channel port
// ----------------------------------------------------------------------------

module rx_bank_read #(
  parameter int DATA_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_valid_n,
  input  logic                      rst_core_n,
  input  logic                      rst_link_n,
  input  logic                      scan_en,
  input  logic [1:0]                bank_id,

  // lanes
  input  logic [1:0]                hdr_empty,
  output logic [1:0]                hdr_read,
  input  logic [255:0]              hdr_data,
  input  logic [3:0]                hdr_side,
  input  logic [15:0]               hdr_pointer,
  input  logic [DATA_LANES-1:0]     chunk_empty,
  output logic [DATA_LANES-1:0]     chunk_read,
  input  logic [576*DATA_LANES-1:0] chunk_data,
  input  logic [8*DATA_LANES-1:0]   chunk_pointer,

  // from the link side, not yet synchronized
  input  logic                      link_quiet,
  input  logic [19:0]               link_mark_count_gray,

  // io path
  input  logic [7:0]                io_delivered,
  input  logic [7:0]                io_dispatched,
  input  logic                      io_head_valid,
  input  logic [39:0]               io_head_snap,
  input  logic                      io_head_untrusted,
  input  logic                      io_out_marked,

  // channel port
  output logic [1:0]                ch_hdr_valid,
  output logic [191:0]              ch_hdr,
  output logic [27:0]               ch_hdr_token,
  output logic [1:0]                ch_hdr_err,
  output logic [1:0]                ch_chunk_valid,
  output logic [1023:0]             ch_chunk,
  output logic [27:0]               ch_chunk_token,
  output logic [1:0]                ch_chunk_err,
  input  logic                      ch_ready,

  // own returns
  output logic [9:0]                delivered,
  output logic [9:0]                delivered_after,
  output logic [9:0]                dispatched,
  output logic                      head_valid,
  output logic [7:0]                head_snap,
  output logic                      head_wait,
  output logic                      ready,
  output logic [2:0]                corr,
  output logic [2:0]                uncorr
);

  import rx_pkg::*;

  localparam int BEAT_WIDTH = 2 * (HDR_WIDTH + TOKEN_WIDTH + 1 + CHUNK_WIDTH + TOKEN_WIDTH + 1);

  logic rst_n;

  // Core logic restarts on either reset; read pointers, the output register
  // and the dispatched count each have their own. Both resets reach here
  // just after an edge. Only the port valids take rst_valid_n, which falls at
  // once.
  assign rst_n = rst_core_n && rst_link_n;

  // ==========================================================================
  // Reset handling
  // ==========================================================================

  logic quiet;
  logic link_reset_seen;
  logic lanes_empty;
  logic out_busy;
  logic done;
  logic discard;

  rx_sync #(
    .WIDTH (1)
  ) u_quiet_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_quiet),
    .q     (quiet)
  );

  // After a link reset the lanes are already empty and no quiet comes. After
  // a core reset alone the link side's quiet marks the last write.
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_reset_seen <= 1'b1;
    end else if (ready) begin
      link_reset_seen <= 1'b0;
    end
  end

  assign lanes_empty = (&hdr_empty) && (&chunk_empty);
  assign done        = lanes_empty && !out_busy && (link_reset_seen || quiet);
  assign discard     = !ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (done) begin
      ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Discard order
  // ==========================================================================

  // The discard frees entries in link order: the lane with the older next
  // entry steps, and the other steps with it only when the two next entries
  // are adjacent, so a lane that the prefetch read ahead waits. Credits are
  // pooled over the lanes, and a lane freed ahead could pay for a header
  // into the other, still full lane if a second core reset stopped the
  // discard.
  logic [LANE_PTR_WIDTH-1:0] hdr_lead;
  logic                      hdr_first;
  logic                      hdr_adjacent;
  logic [1:0]                hdr_discard;
  logic [DATA_LANES-1:0]     chunk_discard;

  assign hdr_lead       = hdr_pointer[15:8] - hdr_pointer[7:0];
  assign hdr_first      = hdr_lead[LANE_PTR_WIDTH-1];
  assign hdr_adjacent   = hdr_lead == '0 || hdr_lead == '1;
  assign hdr_discard[0] = discard && (!hdr_first || (hdr_adjacent && !hdr_empty[1]));
  assign hdr_discard[1] = discard && (hdr_first || (hdr_adjacent && !hdr_empty[0]));

  if (DATA_LANES == 2) begin : g_chunk_order
    logic [LANE_PTR_WIDTH-1:0] chunk_lead;
    logic                      chunk_first;
    logic                      chunk_adjacent;

    assign chunk_lead       = chunk_pointer[15:8] - chunk_pointer[7:0];
    assign chunk_first      = chunk_lead[LANE_PTR_WIDTH-1];
    assign chunk_adjacent   = chunk_lead == '0 || chunk_lead == '1;
    assign chunk_discard[0] = discard && (!chunk_first || (chunk_adjacent && !chunk_empty[1]));
    assign chunk_discard[1] = discard && (chunk_first || (chunk_adjacent && !chunk_empty[0]));
  end else begin : g_chunk_alone
    assign chunk_discard = discard;
  end

  // ==========================================================================
  // Dispatched count
  // ==========================================================================

  logic [19:0] mark_count_gray;
  logic [9:0]  mark_count [2];

  rx_sync #(
    .WIDTH (20)
  ) u_mark_sync (
    .clk   (clk),
    .rst_n (rst_link_n),
    .d     (link_mark_count_gray),
    .q     (mark_count_gray)
  );

  assign mark_count[0] = 10'(gray_to_bin(16'(mark_count_gray[9:0])));
  assign mark_count[1] = 10'(gray_to_bin(16'(mark_count_gray[19:10])));

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      dispatched <= '0;
    end else begin
      dispatched <= mark_count[0] + mark_count[1];
    end
  end

  // ==========================================================================
  // Lane pipes
  // ==========================================================================

  logic [1:0]   hdr_take;
  logic [1:0]   hdr_valid;
  logic [95:0]  hdr_header [2];
  logic [13:0]  hdr_token [2];
  logic [7:0]   hdr_snap [2];
  logic [1:0]   hdr_mark;
  logic [1:0]   hdr_write;
  logic [1:0]   hdr_corrected;
  logic [1:0]   hdr_uncorrectable;
  logic [1:0]   hdr_released;
  logic [1:0]   hdr_one_short;
  logic [1:0]   waited_on;

  for (genvar l = 0; l < 2; l++) begin : g_hdr
    rx_bank_hdr_pipe u_pipe (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .lane_empty         (hdr_empty[l]),
      .lane_read          (hdr_read[l]),
      .lane_data          (hdr_data[128*l +: 128]),
      .lane_side          (hdr_side[2*l +: 2]),
      .run                (ready),
      .discard            (hdr_discard[l]),
      .take               (hdr_take[l]),
      .io_delivered       (io_delivered),
      .io_dispatched      (io_dispatched),
      .waited_on          (waited_on[l]),
      .head_valid         (hdr_valid[l]),
      .head_header        (hdr_header[l]),
      .head_token         (hdr_token[l]),
      .head_snap          (hdr_snap[l]),
      .head_mark          (hdr_mark[l]),
      .head_write         (hdr_write[l]),
      .head_corrected     (hdr_corrected[l]),
      .head_uncorrectable (hdr_uncorrectable[l]),
      .head_released      (hdr_released[l]),
      .head_one_short     (hdr_one_short[l])
    );
  end

  logic [1:0]   chunk_take;
  logic [1:0]   chunk_valid;
  logic [511:0] chunk_payload [2];
  logic [13:0]  chunk_token [2];
  logic [1:0]   chunk_corrected;
  logic [1:0]   chunk_uncorrectable;

  for (genvar l = 0; l < DATA_LANES; l++) begin : g_chunk
    rx_bank_chunk_pipe u_pipe (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .lane_empty         (chunk_empty[l]),
      .lane_read          (chunk_read[l]),
      .lane_data          (chunk_data[576*l +: 576]),
      .run                (ready),
      .discard            (chunk_discard[l]),
      .take               (chunk_take[l]),
      .head_valid         (chunk_valid[l]),
      .head_data          (chunk_payload[l]),
      .head_token         (chunk_token[l]),
      .head_corrected     (chunk_corrected[l]),
      .head_uncorrectable (chunk_uncorrectable[l])
    );
  end

  if (DATA_LANES == 1) begin : g_no_second_chunk
    assign chunk_valid[1]         = 1'b0;
    assign chunk_payload[1]       = '0;
    assign chunk_token[1]         = '0;
    assign chunk_corrected[1]     = 1'b0;
    assign chunk_uncorrectable[1] = 1'b0;

    logic unused_take;
    assign unused_take = chunk_take[1];
  end

  // ==========================================================================
  // Ordering against the io path
  // ==========================================================================

  logic [BANK_COUNT_WIDTH-1:0] io_snap_of_bank;
  logic [BANK_COUNT_WIDTH-1:0] io_lead;
  logic                        io_waits;
  logic                        lead_stop;

  assign io_snap_of_bank = io_head_snap[BANK_COUNT_WIDTH*bank_id +: BANK_COUNT_WIDTH];
  assign io_lead         = delivered - io_snap_of_bank;

  logic unused_lead;
  assign unused_lead = ^io_lead[BANK_COUNT_WIDTH-4:0];

  // Both are judged on the registered delivered count, from one difference:
  // the snapshot is not reached while bit 9 is set, and the count leads it
  // by 192 or more while bit 9 is clear and bit 8, or bits 7 and 6, are set.
  // The lead and the marked headers this bank can hold (256 entries and the
  // read pipe) stay below half the window. An untrusted io head carries its
  // captured counts, so the stop holds against it too. A marked flit on the
  // io port can be what the io head waits behind, so the io head counts as
  // waiting for this bank only without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_waits  <= 1'b0;
      lead_stop <= 1'b0;
    end else begin
      io_waits  <= io_head_valid && !io_out_marked && (io_head_untrusted || io_lead[9]);
      lead_stop <= io_head_valid && !io_lead[9] && (io_lead[8] || (io_lead[7] && io_lead[6]));
    end
  end

  // ==========================================================================
  // Beat building
  // ==========================================================================

  logic         hdr_turn;
  logic         chunk_turn;
  logic         hdr_turn_side;
  logic         chunk_turn_side;
  logic [1:0]   hdr_turn_data;
  logic [3:0]   chunk_turn_data;
  logic         space;
  logic         take0;
  logic         take1;
  logic         chunk_take0;
  logic         chunk_take1;

  // Slot 0 is the next header in link order, in the lane whose turn it is.
  logic         h0_valid;
  logic         h1_valid;
  logic         h0_ok;
  logic         h1_ok;
  logic         h0_write;
  logic         h1_write;
  logic [13:0]  h0_token;
  logic [13:0]  h1_token;
  logic         c0_valid;
  logic         c1_valid;

  assign h0_valid = hdr_valid[hdr_turn];
  assign h1_valid = hdr_valid[!hdr_turn];
  assign h0_write = hdr_write[hdr_turn];
  assign h1_write = hdr_write[!hdr_turn];
  assign h0_token = hdr_token[hdr_turn_data[1]];
  assign h1_token = hdr_token[!hdr_turn_data[1]];
  assign c0_valid = chunk_valid[chunk_turn];
  assign c1_valid = chunk_valid[!chunk_turn];

  // A head one io flit short may go into an empty output stage as a held
  // beat, and slot 1 may join it. A released slot 0 never waits behind the
  // io path in a held beat, because the io flit it would wait for can itself
  // wait for that header.
  logic         out_empty;
  logic         h0_held;

  assign h0_held = !hdr_released[hdr_turn] && hdr_one_short[hdr_turn] && out_empty;

  assign h0_ok = (hdr_released[hdr_turn] || h0_held) && !(hdr_mark[hdr_turn] && lead_stop);
  assign h1_ok = (hdr_released[!hdr_turn] || (h0_held && hdr_one_short[!hdr_turn]))
                 && !(hdr_mark[!hdr_turn] && lead_stop);

  // A write header goes only with its chunk: the next chunk in the stream
  // belongs to the first write header of the beat.
  assign take0 = ready && space && h0_valid && h0_ok && (!h0_write || c0_valid);
  assign take1 = take0 && h1_valid && h1_ok
                 && (!h1_write || (h0_write ? c1_valid : c0_valid));

  assign chunk_take0 = (take0 && h0_write) || (take1 && h1_write);
  assign chunk_take1 = take1 && h0_write && h1_write;

  assign hdr_take[0]   = hdr_turn ? take1 : take0;
  assign hdr_take[1]   = hdr_turn ? take0 : take1;
  assign chunk_take[0] = chunk_turn ? chunk_take1 : chunk_take0;
  assign chunk_take[1] = chunk_turn ? chunk_take0 : chunk_take1;

  // The link side keeps alternating through a core reset. When the discard
  // ends every lane is empty, so lane 0 is next exactly when both lanes have
  // been read equally often.
  logic chunk_parity_differs;

  if (DATA_LANES == 2) begin : g_two_parity
    assign chunk_parity_differs = chunk_pointer[0] ^ chunk_pointer[8];
  end else begin : g_one_parity
    assign chunk_parity_differs = 1'b0;

    logic unused_pointer;
    assign unused_pointer = ^chunk_pointer;
  end

  // The first copies of the turns decide the takes. Side copies serve the
  // error flags, counts and head report, and data copies drive the wide beat
  // selects, a few hundred loads each.
  logic hdr_turn_next;
  logic chunk_turn_next;

  always_comb begin
    if (!ready) begin
      hdr_turn_next   = hdr_pointer[0] ^ hdr_pointer[8];
      chunk_turn_next = chunk_parity_differs;
    end else begin
      hdr_turn_next   = hdr_turn ^ (take0 && !take1);
      chunk_turn_next = (DATA_LANES == 2) ? chunk_turn ^ (chunk_take0 && !chunk_take1) : chunk_turn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_turn        <= 1'b0;
      chunk_turn      <= 1'b0;
      hdr_turn_side   <= 1'b0;
      chunk_turn_side <= 1'b0;
      hdr_turn_data   <= '0;
      chunk_turn_data <= '0;
    end else begin
      hdr_turn        <= hdr_turn_next;
      chunk_turn      <= chunk_turn_next;
      hdr_turn_side   <= hdr_turn_next;
      chunk_turn_side <= chunk_turn_next;
      hdr_turn_data   <= {2{hdr_turn_next}};
      chunk_turn_data <= {4{chunk_turn_next}};
    end
  end

  // beat fields
  logic [3:0]            beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic [1:0]            beat_chunk_err;
  logic [1:0]            beat_marks;
  logic [511:0]          beat_chunk [2];
  logic [95:0]           beat_header [2];

  // Tokens are compared lane by lane, ahead of the turn selects.
  logic [1:0] token_match [2];

  for (genvar c = 0; c < 2; c++) begin : g_token_match
    for (genvar h = 0; h < 2; h++) begin : g_hdr
      assign token_match[c][h] = chunk_token[c] == hdr_token[h];
    end
  end

  assign beat_chunk_err[0] = chunk_uncorrectable[chunk_turn_side]
                             || !token_match[chunk_turn_side][hdr_write[hdr_turn_side] ? hdr_turn_side
                                                                                         : !hdr_turn_side];
  assign beat_chunk_err[1] = chunk_uncorrectable[!chunk_turn_side]
                             || !token_match[!chunk_turn_side][!hdr_turn_side];

  assign beat_valid = {chunk_take1, chunk_take0, take1, take0};
  assign beat_marks = {take1 && hdr_mark[!hdr_turn_side], take0 && hdr_mark[hdr_turn_side]};

  for (genvar q = 0; q < 4; q++) begin : g_beat_chunk
    assign beat_chunk[0][128*q +: 128] = chunk_payload[chunk_turn_data[q]][128*q +: 128];
    assign beat_chunk[1][128*q +: 128] = chunk_payload[!chunk_turn_data[q]][128*q +: 128];
  end

  for (genvar q = 0; q < 2; q++) begin : g_beat_header
    assign beat_header[0][48*q +: 48] = hdr_header[hdr_turn_data[q]][48*q +: 48];
    assign beat_header[1][48*q +: 48] = hdr_header[!hdr_turn_data[q]][48*q +: 48];
  end

  assign beat_data = {
    beat_chunk_err,
    chunk_token[!chunk_turn_data[0]], chunk_token[chunk_turn_data[0]],
    beat_chunk[1], beat_chunk[0],
    hdr_uncorrectable[!hdr_turn_data[0]], hdr_uncorrectable[hdr_turn_data[0]],
    h1_token, h0_token,
    beat_header[1], beat_header[0]
  };

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [3:0]            out_valid;
  logic [BEAT_WIDTH-1:0] out_data;
  logic                  out_marked;
  logic [1:0]            next_marks;
  logic                  out_held;
  logic                  out_holding;
  logic [1:0]            held_marks;

  // Held beat release
  //
  // wait_count is the io count that a head one short waits for: the io
  // delivered count of the cycle before, plus one, kept while a beat is
  // held. The port's count arrives from the top, so only its equality with
  // wait_count reaches the output valids.
  logic [7:0]            wait_count;
  logic                  io_confirm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!out_holding) begin
      wait_count <= io_delivered + 8'd1;
    end
  end

  assign io_confirm = io_delivered == wait_count;

  rx_bank_out #(
    .WIDTH (BEAT_WIDTH)
  ) u_out (
    .clk              (clk),
    .rst_valid_n      (rst_valid_n),
    .rst_out_n        (rst_core_n),
    .rst_skid_n       (rst_n),
    .scan_en          (scan_en),
    .push             (take0),
    .hold             (h0_held),
    .confirm          (io_confirm),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_marks       (beat_marks),
    .space            (space),
    .empty            (out_empty),
    .ready            (ch_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .busy             (out_busy),
    .marked           (out_marked),
    .next_marks       (next_marks),
    .held             (out_held),
    .holding          (out_holding),
    .held_marks       (held_marks)
  );

  assign ch_hdr_valid   = out_valid[1:0];
  assign ch_chunk_valid = out_valid[3:2];
  assign ch_hdr         = out_data[191:0];
  assign ch_hdr_token   = out_data[219:192];
  assign ch_hdr_err     = out_data[221:220];
  assign ch_chunk       = out_data[1245:222];
  assign ch_chunk_token = out_data[1273:1246];
  assign ch_chunk_err   = out_data[1275:1274];

  // ==========================================================================
  // Error release
  // ==========================================================================

  // An uncorrectable head leaves on the io head's wait only as the oldest
  // header of the bank, with no marked header in the output stage in this
  // cycle or the one before. Otherwise the io head may be waiting behind one
  // of those, or io_waits may not yet count its delivery.
  logic out_marked_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_marked_before <= 1'b0;
    end else begin
      out_marked_before <= out_marked;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_waited_on
    assign waited_on[l] = io_waits && hdr_turn_side == 1'(l) && !out_marked && !out_marked_before;
  end

  // ==========================================================================
  // Delivered count
  // ==========================================================================

  // Loaded from the dispatched count when the discard ends; a beat finished
  // during a link reset is not counted.
  //
  // The count after the presented beat is held in a register of its own, so
  // that a transfer only loads it. Both registers load through clock gates
  // and ch_ready reaches only the two enables, because it arrives late. While
  // a beat waits on the port the count after it already stands, and it is
  // worked out afresh in every other cycle.
  logic [9:0] delivered_moved;
  logic [9:0] after_plain;
  logic [9:0] after_held;
  logic [9:0] after_next;
  logic       count_step;
  logic       count_load;
  logic       delivered_clock;
  logic       after_clock;

  assign count_step      = ready && out_busy;
  assign count_load      = !ready && done;
  assign delivered_moved = count_step ? delivered_after : (count_load ? dispatched : delivered);
  assign after_plain     = delivered_moved + 10'(next_marks[0]) + 10'(next_marks[1]);
  assign after_held      = delivered_moved + 10'(held_marks[0]) + 10'(held_marks[1]);

  // a held beat counts from the cycle that confirm presents it
  assign after_next      = (out_holding && io_confirm) ? after_held : after_plain;

  rx_clock_gate u_delivered_gate (
    .clk     (clk),
    .enable  (count_load || (count_step && ch_ready)),
    .scan_en (scan_en),
    .gclk    (delivered_clock)
  );

  rx_clock_gate u_after_gate (
    .clk     (clk),
    .enable  (!count_step || ch_ready),
    .scan_en (scan_en),
    .gclk    (after_clock)
  );

  always_ff @(posedge delivered_clock or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= '0;
    end else begin
      delivered <= ready ? delivered_after : dispatched;
    end
  end

  always_ff @(posedge after_clock or negedge rst_n) begin
    if (!rst_n) begin
      delivered_after <= '0;
    end else begin
      delivered_after <= after_next;
    end
  end

  // ==========================================================================
  // Error counts
  // ==========================================================================

  logic [3:0] word_corrected;
  logic [3:0] word_uncorrectable;

  assign word_corrected = {
    chunk_take1 && chunk_corrected[!chunk_turn_side],
    chunk_take0 && chunk_corrected[chunk_turn_side],
    take1 && hdr_corrected[!hdr_turn_side],
    take0 && hdr_corrected[hdr_turn_side]
  };
  assign word_uncorrectable = {
    chunk_take1 && chunk_uncorrectable[!chunk_turn_side],
    chunk_take0 && chunk_uncorrectable[chunk_turn_side],
    take1 && hdr_uncorrectable[!hdr_turn_side],
    take0 && hdr_uncorrectable[hdr_turn_side]
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr   <= '0;
      uncorr <= '0;
    end else begin
      corr   <= 3'(word_corrected[0]) + 3'(word_corrected[1])
                + 3'(word_corrected[2]) + 3'(word_corrected[3]);
      uncorr <= 3'(word_uncorrectable[0]) + 3'(word_uncorrectable[1])
                + 3'(word_uncorrectable[2]) + 3'(word_uncorrectable[3]);
    end
  end

  // ==========================================================================
  // Head report
  // ==========================================================================

  // The oldest header not yet released. When both heads are released the
  // newer one is reported, which bounds the io path's lead for the headers
  // still in the pipe behind it. A held beat is older than both and waits
  // for the io path, with the snapshot wait_count. It is reported as waiting
  // even behind a released marked header, because every marked header that
  // the io head can need is older than the held beat and has left. An io
  // head with an untrusted snapshot may be released only by that wait.
  logic       report_valid;
  logic       report_lane;
  logic [1:0] snap_ahead;
  logic       stage_marked;

  // Each lane's snapshot is compared ahead of the lane select.
  for (genvar l = 0; l < 2; l++) begin : g_snap_ahead
    assign snap_ahead[l] = !count_reached(16'(io_delivered), 16'(hdr_snap[l]), IO_COUNT_WIDTH);
  end

  assign report_valid = hdr_valid[hdr_turn_side];
  assign report_lane  = hdr_turn_side ^ (hdr_released[hdr_turn_side] && hdr_valid[!hdr_turn_side]);

  // A released head still in its pipe is part of the output stage.
  assign stage_marked = out_marked
                        || (report_valid && hdr_released[hdr_turn_side] && hdr_mark[hdr_turn_side]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_snap  <= '0;
      head_wait  <= 1'b0;
    end else begin
      head_valid <= ready && (report_valid || out_held);
      head_snap  <= out_held ? wait_count : hdr_snap[report_lane];
      head_wait  <= ready && (out_held
                              || (report_valid && !hdr_released[report_lane] && !stage_marked
                                  && (hdr_uncorrectable[report_lane] || snap_ahead[report_lane])));
    end
  end

endmodule
