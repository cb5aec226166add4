// ----------------------------------------------------------------------------
// rx_bank.sv : bank partition of the receive steering block
// ----------------------------------------------------------------------------

module rx_bank (
  input  logic           clk_link,
  input  logic           clk_core,
  input  logic           rst_link_n,
  input  logic           rst_core_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,
  input  logic [1:0]     bank_id,

  // injection
  input  logic           cfg_inj_toggle,
  input  logic [1:0]     cfg_inj_bank,
  input  logic [1:0]     cfg_inj_target,
  input  logic           cfg_inj_double,

  // broadcast in
  input  logic [1:0]     msg_in_hdr_valid,
  input  logic [3:0]     msg_in_hdr_bank,
  input  logic [255:0]   msg_in_hdr_word,
  input  logic [1:0]     msg_in_chunk_valid,
  input  logic [3:0]     msg_in_chunk_bank,
  input  logic [1151:0]  msg_in_chunk_word,
  input  logic           msg_in_quiet,
  input  logic [7:0]     msg_in_io_delivered,
  input  logic [7:0]     msg_in_io_dispatched,
  input  logic           msg_in_io_head_valid,
  input  logic [39:0]    msg_in_io_head_snap,
  input  logic           msg_in_io_head_untrusted,
  input  logic           msg_in_io_out_marked,

  // broadcast out
  output logic [1:0]     msg_out_hdr_valid,
  output logic [3:0]     msg_out_hdr_bank,
  output logic [255:0]   msg_out_hdr_word,
  output logic [1:0]     msg_out_chunk_valid,
  output logic [3:0]     msg_out_chunk_bank,
  output logic [1151:0]  msg_out_chunk_word,
  output logic           msg_out_quiet,
  output logic [7:0]     msg_out_io_delivered,
  output logic [7:0]     msg_out_io_dispatched,
  output logic           msg_out_io_head_valid,
  output logic [39:0]    msg_out_io_head_snap,
  output logic           msg_out_io_head_untrusted,
  output logic           msg_out_io_out_marked,

  // returns in
  input  logic [5:0]     ret_in_free_hdr,
  input  logic [5:0]     ret_in_free_chunk,
  input  logic [19:0]    ret_in_delivered,
  input  logic [19:0]    ret_in_delivered_after,
  input  logic [19:0]    ret_in_dispatched,
  input  logic [1:0]     ret_in_head_valid,
  input  logic [15:0]    ret_in_head_snap,
  input  logic [1:0]     ret_in_head_wait,
  input  logic [1:0]     ret_in_ready,
  input  logic [5:0]     ret_in_corr,
  input  logic [5:0]     ret_in_uncorr,

  // returns out
  output logic [5:0]     ret_out_free_hdr,
  output logic [5:0]     ret_out_free_chunk,
  output logic [19:0]    ret_out_delivered,
  output logic [19:0]    ret_out_delivered_after,
  output logic [19:0]    ret_out_dispatched,
  output logic [1:0]     ret_out_head_valid,
  output logic [15:0]    ret_out_head_snap,
  output logic [1:0]     ret_out_head_wait,
  output logic [1:0]     ret_out_ready,
  output logic [5:0]     ret_out_corr,
  output logic [5:0]     ret_out_uncorr,

  // channel port
  output logic [1:0]     ch_hdr_valid,
  output logic [191:0]   ch_hdr,
  output logic [27:0]    ch_hdr_token,
  output logic [1:0]     ch_hdr_err,
  output logic [1:0]     ch_chunk_valid,
  output logic [1023:0]  ch_chunk,
  output logic [27:0]    ch_chunk_token,
  output logic [1:0]     ch_chunk_err,
  input  logic           ch_ready
);

  import rx_pkg::DATA_LANES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic link_rst_n;
  logic core_rst_n;
  logic core_hold_rst_n;
  logic link_core_rst_n;

  // The link side writes the lanes, which the core side may still read for
  // two core cycles after the link reset, so it is cleared just after an edge.
  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  rx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Only the channel valids fall at once on the core reset. The rest of the
  // core side is cleared just after an edge, because it feeds the read
  // pointers and the data registers, which both resets keep.
  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_hold_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_hold_rst_n)
  );

  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_link_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_core_rst_n)
  );

  // ==========================================================================
  // Broadcast pass-through
  // ==========================================================================

  assign msg_out_hdr_valid         = msg_in_hdr_valid;
  assign msg_out_hdr_bank          = msg_in_hdr_bank;
  assign msg_out_hdr_word          = msg_in_hdr_word;
  assign msg_out_chunk_valid       = msg_in_chunk_valid;
  assign msg_out_chunk_bank        = msg_in_chunk_bank;
  assign msg_out_chunk_word        = msg_in_chunk_word;
  assign msg_out_quiet             = msg_in_quiet;
  assign msg_out_io_delivered      = msg_in_io_delivered;
  assign msg_out_io_dispatched     = msg_in_io_dispatched;
  assign msg_out_io_head_valid     = msg_in_io_head_valid;
  assign msg_out_io_head_snap      = msg_in_io_head_snap;
  assign msg_out_io_head_untrusted = msg_in_io_head_untrusted;
  assign msg_out_io_out_marked     = msg_in_io_out_marked;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [1:0]                hdr_write_enable;
  logic [255:0]              hdr_write_data;
  logic [3:0]                hdr_write_side;
  logic [DATA_LANES-1:0]     chunk_write_enable;
  logic [576*DATA_LANES-1:0] chunk_write_data;
  logic [19:0]               mark_count_gray;
  logic                      link_quiet;

  rx_bank_write #(
    .DATA_LANES (DATA_LANES)
  ) u_write (
    .clk                (clk_link),
    .rst_n              (link_rst_n),
    .bank_id            (bank_id),
    .msg_hdr_valid      (msg_in_hdr_valid),
    .msg_hdr_bank       (msg_in_hdr_bank),
    .msg_hdr_word       (msg_in_hdr_word),
    .msg_chunk_valid    (msg_in_chunk_valid),
    .msg_chunk_bank     (msg_in_chunk_bank),
    .msg_chunk_word     (msg_in_chunk_word),
    .msg_quiet          (msg_in_quiet),
    .cfg_inj_toggle     (cfg_inj_toggle),
    .cfg_inj_bank       (cfg_inj_bank),
    .cfg_inj_target     (cfg_inj_target),
    .cfg_inj_double     (cfg_inj_double),
    .hdr_write_enable   (hdr_write_enable),
    .hdr_write_data     (hdr_write_data),
    .hdr_write_side     (hdr_write_side),
    .chunk_write_enable (chunk_write_enable),
    .chunk_write_data   (chunk_write_data),
    .mark_count_gray    (mark_count_gray),
    .quiet              (link_quiet)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]                hdr_free;
  logic [1:0]                hdr_read;
  logic [255:0]              hdr_data;
  logic [3:0]                hdr_side;
  logic [1:0]                hdr_empty;
  logic [15:0]               hdr_pointer;
  logic [2*DATA_LANES-1:0]   chunk_free;
  logic [DATA_LANES-1:0]     chunk_read;
  logic [576*DATA_LANES-1:0] chunk_data;
  logic [DATA_LANES-1:0]     chunk_empty;
  logic [8*DATA_LANES-1:0]   chunk_pointer;

  for (genvar l = 0; l < 2; l++) begin : g_hdr_lane
    rx_bank_lane_fifo #(
      .WIDTH      (rx_pkg::HDR_WORD_WIDTH),
      .SIDE_WIDTH (2)
    ) u_lane (
      .clk_link      (clk_link),
      .rst_link_n    (link_rst_n),
      .write_enable  (hdr_write_enable[l]),
      .write_data    (hdr_write_data[128*l +: 128]),
      .write_side    (hdr_write_side[2*l +: 2]),
      .free_count    (hdr_free[2*l +: 2]),
      .clk_core      (clk_core),
      .rst_pointer_n (link_core_rst_n),
      .read_enable   (hdr_read[l]),
      .read_data     (hdr_data[128*l +: 128]),
      .read_side     (hdr_side[2*l +: 2]),
      .read_pointer  (hdr_pointer[8*l +: 8]),
      .empty         (hdr_empty[l])
    );
  end

  for (genvar l = 0; l < DATA_LANES; l++) begin : g_chunk_lane
    logic unused_side;

    rx_bank_lane_fifo #(
      .WIDTH      (rx_pkg::CHUNK_WORD_WIDTH),
      .SIDE_WIDTH (0)
    ) u_lane (
      .clk_link      (clk_link),
      .rst_link_n    (link_rst_n),
      .write_enable  (chunk_write_enable[l]),
      .write_data    (chunk_write_data[576*l +: 576]),
      .write_side    (1'b0),
      .free_count    (chunk_free[2*l +: 2]),
      .clk_core      (clk_core),
      .rst_pointer_n (link_core_rst_n),
      .read_enable   (chunk_read[l]),
      .read_data     (chunk_data[576*l +: 576]),
      .read_side     (unused_side),
      .read_pointer  (chunk_pointer[8*l +: 8]),
      .empty         (chunk_empty[l])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [9:0] delivered;
  logic [9:0] delivered_after;
  logic [9:0] dispatched;
  logic       head_valid;
  logic [7:0] head_snap;
  logic       head_wait;
  logic       ready;
  logic [2:0] corr;
  logic [2:0] uncorr;

  rx_bank_read #(
    .DATA_LANES (DATA_LANES)
  ) u_read (
    .clk                  (clk_core),
    .rst_valid_n          (core_rst_n),
    .rst_core_n           (core_hold_rst_n),
    .rst_link_n           (link_core_rst_n),
    .scan_en              (scan_en),
    .bank_id              (bank_id),
    .hdr_empty            (hdr_empty),
    .hdr_read             (hdr_read),
    .hdr_data             (hdr_data),
    .hdr_side             (hdr_side),
    .hdr_pointer          (hdr_pointer),
    .chunk_empty          (chunk_empty),
    .chunk_read           (chunk_read),
    .chunk_data           (chunk_data),
    .chunk_pointer        (chunk_pointer),
    .link_quiet           (link_quiet),
    .link_mark_count_gray (mark_count_gray),
    .io_delivered         (msg_in_io_delivered),
    .io_dispatched        (msg_in_io_dispatched),
    .io_head_valid        (msg_in_io_head_valid),
    .io_head_snap         (msg_in_io_head_snap),
    .io_head_untrusted    (msg_in_io_head_untrusted),
    .io_out_marked        (msg_in_io_out_marked),
    .ch_hdr_valid         (ch_hdr_valid),
    .ch_hdr               (ch_hdr),
    .ch_hdr_token         (ch_hdr_token),
    .ch_hdr_err           (ch_hdr_err),
    .ch_chunk_valid       (ch_chunk_valid),
    .ch_chunk             (ch_chunk),
    .ch_chunk_token       (ch_chunk_token),
    .ch_chunk_err         (ch_chunk_err),
    .ch_ready             (ch_ready),
    .delivered            (delivered),
    .delivered_after      (delivered_after),
    .dispatched           (dispatched),
    .head_valid           (head_valid),
    .head_snap            (head_snap),
    .head_wait            (head_wait),
    .ready                (ready),
    .corr                 (corr),
    .uncorr               (uncorr)
  );

  // ==========================================================================
  // Returns
  // ==========================================================================

  rx_bank_returns #(
    .DATA_LANES (DATA_LANES)
  ) u_returns (
    .clk_link           (clk_link),
    .rst_link_n         (link_rst_n),
    .slot               (bank_id[0]),
    .hdr_free           (hdr_free),
    .chunk_free         (chunk_free),
    .delivered          (delivered),
    .delivered_after    (delivered_after),
    .dispatched         (dispatched),
    .head_valid         (head_valid),
    .head_snap          (head_snap),
    .head_wait          (head_wait),
    .ready              (ready),
    .corr               (corr),
    .uncorr             (uncorr),
    .ret_in_free_hdr    (ret_in_free_hdr),
    .ret_in_free_chunk  (ret_in_free_chunk),
    .ret_in_delivered   (ret_in_delivered),
    .ret_in_delivered_after (ret_in_delivered_after),
    .ret_in_dispatched  (ret_in_dispatched),
    .ret_in_head_valid  (ret_in_head_valid),
    .ret_in_head_snap   (ret_in_head_snap),
    .ret_in_head_wait   (ret_in_head_wait),
    .ret_in_ready       (ret_in_ready),
    .ret_in_corr        (ret_in_corr),
    .ret_in_uncorr      (ret_in_uncorr),
    .ret_out_free_hdr   (ret_out_free_hdr),
    .ret_out_free_chunk (ret_out_free_chunk),
    .ret_out_delivered  (ret_out_delivered),
    .ret_out_delivered_after (ret_out_delivered_after),
    .ret_out_dispatched (ret_out_dispatched),
    .ret_out_head_valid (ret_out_head_valid),
    .ret_out_head_snap  (ret_out_head_snap),
    .ret_out_head_wait  (ret_out_head_wait),
    .ret_out_ready      (ret_out_ready),
    .ret_out_corr       (ret_out_corr),
    .ret_out_uncorr     (ret_out_uncorr)
  );

endmodule
