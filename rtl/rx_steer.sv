// ----------------------------------------------------------------------------
// rx_steer.sv : receive steering block, top level
// ----------------------------------------------------------------------------

module rx_steer (
  input  logic          clk_link,
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          rst_link_n,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,

  // flit input and credits
  input  logic          flit_valid,
  input  logic [1023:0] flit_data,
  input  logic          flit_half,
  output logic          flit_ready,
  output logic [4:0]    credit_hdr,
  output logic [4:0]    credit_chunk,
  output logic [4:0]    credit_io,

  // io port
  output logic          io_valid,
  output logic [1023:0] io_data,
  output logic          io_last,
  output logic [13:0]   io_token,
  output logic          io_err,
  input  logic          io_ready,

  // channel 0
  output logic [1:0]    ch0_hdr_valid,
  output logic [191:0]  ch0_hdr,
  output logic [27:0]   ch0_hdr_token,
  output logic [1:0]    ch0_hdr_err,
  output logic [1:0]    ch0_chunk_valid,
  output logic [1023:0] ch0_chunk,
  output logic [27:0]   ch0_chunk_token,
  output logic [1:0]    ch0_chunk_err,
  input  logic          ch0_ready,

  // channel 1
  output logic [1:0]    ch1_hdr_valid,
  output logic [191:0]  ch1_hdr,
  output logic [27:0]   ch1_hdr_token,
  output logic [1:0]    ch1_hdr_err,
  output logic [1:0]    ch1_chunk_valid,
  output logic [1023:0] ch1_chunk,
  output logic [27:0]   ch1_chunk_token,
  output logic [1:0]    ch1_chunk_err,
  input  logic          ch1_ready,

  // channel 2
  output logic [1:0]    ch2_hdr_valid,
  output logic [191:0]  ch2_hdr,
  output logic [27:0]   ch2_hdr_token,
  output logic [1:0]    ch2_hdr_err,
  output logic [1:0]    ch2_chunk_valid,
  output logic [1023:0] ch2_chunk,
  output logic [27:0]   ch2_chunk_token,
  output logic [1:0]    ch2_chunk_err,
  input  logic          ch2_ready,

  // channel 3
  output logic [1:0]    ch3_hdr_valid,
  output logic [191:0]  ch3_hdr,
  output logic [27:0]   ch3_hdr_token,
  output logic [1:0]    ch3_hdr_err,
  output logic [1:0]    ch3_chunk_valid,
  output logic [1023:0] ch3_chunk,
  output logic [27:0]   ch3_chunk_token,
  output logic [1:0]    ch3_chunk_err,
  input  logic          ch3_ready,

  // AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic link_rst_n;
  logic link_port_rst_n;
  logic core_link_rst_n;
  logic core_rst_n;
  logic core_hold_rst_n;
  logic link_core_rst_n;
  logic axi_rst_n;

  // flit_ready and the credit ports fall at once on the link reset. The rest
  // of the link side is cleared just after an edge, because it writes the
  // buffers, which the core side may still read for two core cycles.
  rx_reset_sync u_link_port_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_port_rst_n)
  );

  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // The link side reads the core reset as a level, and the io read side
  // keeps its pointers through both resets, so these copies assert just
  // after an edge of their clock. Only the io valid falls at once.
  rx_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  rx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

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

  rx_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // ==========================================================================
  // Bank rows
  // ==========================================================================

  // Each row's broadcast enters its west bank and passes on to the east
  // bank. Returns read at the west bank carry the west bank in slot 0 and
  // the east bank in slot 1.
  logic [1:0][1:0]    row_hdr_valid;
  logic [1:0][3:0]    row_hdr_bank;
  logic [1:0][255:0]  row_hdr_word;
  logic [1:0][1:0]    row_chunk_valid;
  logic [1:0][3:0]    row_chunk_bank;
  logic [1:0][1151:0] row_chunk_word;

  logic [1:0][5:0]    row_free_hdr;
  logic [1:0][5:0]    row_free_chunk;
  logic [1:0][19:0]   row_delivered;
  logic [1:0][19:0]   row_delivered_after;
  logic [1:0][19:0]   row_dispatched;
  logic [1:0][1:0]    row_head_valid;
  logic [1:0][15:0]   row_head_snap;
  logic [1:0][1:0]    row_head_wait;
  logic [1:0][1:0]    row_ready;
  logic [1:0][5:0]    row_corr;
  logic [1:0][5:0]    row_uncorr;

  logic               quiet;
  logic [7:0]         io_delivered;
  logic [7:0]         io_dispatched;
  logic               io_head_valid;
  logic [39:0]        io_head_snap;
  logic               io_head_untrusted;
  logic               io_out_marked;

  logic               inj_toggle;
  logic [1:0]         inj_bank;
  logic [1:0]         inj_target;
  logic               inj_double;

  // row 0: bank 0 to bank 1, and back
  logic [1:0]    pass0_hdr_valid;
  logic [3:0]    pass0_hdr_bank;
  logic [255:0]  pass0_hdr_word;
  logic [1:0]    pass0_chunk_valid;
  logic [3:0]    pass0_chunk_bank;
  logic [1151:0] pass0_chunk_word;
  logic          pass0_quiet;
  logic [7:0]    pass0_io_delivered;
  logic [7:0]    pass0_io_dispatched;
  logic          pass0_io_head_valid;
  logic [39:0]   pass0_io_head_snap;
  logic          pass0_io_head_untrusted;
  logic          pass0_io_out_marked;
  logic [1:0]    end0_hdr_valid;
  logic [3:0]    end0_hdr_bank;
  logic [255:0]  end0_hdr_word;
  logic [1:0]    end0_chunk_valid;
  logic [3:0]    end0_chunk_bank;
  logic [1151:0] end0_chunk_word;
  logic          end0_quiet;
  logic [7:0]    end0_io_delivered;
  logic [7:0]    end0_io_dispatched;
  logic          end0_io_head_valid;
  logic [39:0]   end0_io_head_snap;
  logic          end0_io_head_untrusted;
  logic          end0_io_out_marked;
  logic [5:0]    east0_free_hdr;
  logic [5:0]    east0_free_chunk;
  logic [19:0]   east0_delivered;
  logic [19:0]   east0_delivered_after;
  logic [19:0]   east0_dispatched;
  logic [1:0]    east0_head_valid;
  logic [15:0]   east0_head_snap;
  logic [1:0]    east0_head_wait;
  logic [1:0]    east0_ready;
  logic [5:0]    east0_corr;
  logic [5:0]    east0_uncorr;

  // row 1: bank 2 to bank 3, and back
  logic [1:0]    pass1_hdr_valid;
  logic [3:0]    pass1_hdr_bank;
  logic [255:0]  pass1_hdr_word;
  logic [1:0]    pass1_chunk_valid;
  logic [3:0]    pass1_chunk_bank;
  logic [1151:0] pass1_chunk_word;
  logic          pass1_quiet;
  logic [7:0]    pass1_io_delivered;
  logic [7:0]    pass1_io_dispatched;
  logic          pass1_io_head_valid;
  logic [39:0]   pass1_io_head_snap;
  logic          pass1_io_head_untrusted;
  logic          pass1_io_out_marked;
  logic [1:0]    end1_hdr_valid;
  logic [3:0]    end1_hdr_bank;
  logic [255:0]  end1_hdr_word;
  logic [1:0]    end1_chunk_valid;
  logic [3:0]    end1_chunk_bank;
  logic [1151:0] end1_chunk_word;
  logic          end1_quiet;
  logic [7:0]    end1_io_delivered;
  logic [7:0]    end1_io_dispatched;
  logic          end1_io_head_valid;
  logic [39:0]   end1_io_head_snap;
  logic          end1_io_head_untrusted;
  logic          end1_io_out_marked;
  logic [5:0]    east1_free_hdr;
  logic [5:0]    east1_free_chunk;
  logic [19:0]   east1_delivered;
  logic [19:0]   east1_delivered_after;
  logic [19:0]   east1_dispatched;
  logic [1:0]    east1_head_valid;
  logic [15:0]   east1_head_snap;
  logic [1:0]    east1_head_wait;
  logic [1:0]    east1_ready;
  logic [5:0]    east1_corr;
  logic [5:0]    east1_uncorr;

  rx_bank u_bank0 (
    .clk_link                  (clk_link),
    .clk_core                  (clk_core),
    .rst_link_n                (rst_link_n),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in[3:0]),
    .scan_out                  (scan_out[3:0]),
    .bank_id                   (2'd0),
    .cfg_inj_toggle            (inj_toggle),
    .cfg_inj_bank              (inj_bank),
    .cfg_inj_target            (inj_target),
    .cfg_inj_double            (inj_double),
    .msg_in_hdr_valid          (row_hdr_valid[0]),
    .msg_in_hdr_bank           (row_hdr_bank[0]),
    .msg_in_hdr_word           (row_hdr_word[0]),
    .msg_in_chunk_valid        (row_chunk_valid[0]),
    .msg_in_chunk_bank         (row_chunk_bank[0]),
    .msg_in_chunk_word         (row_chunk_word[0]),
    .msg_in_quiet              (quiet),
    .msg_in_io_delivered       (io_delivered),
    .msg_in_io_dispatched      (io_dispatched),
    .msg_in_io_head_valid      (io_head_valid),
    .msg_in_io_head_snap       (io_head_snap),
    .msg_in_io_head_untrusted  (io_head_untrusted),
    .msg_in_io_out_marked      (io_out_marked),
    .msg_out_hdr_valid         (pass0_hdr_valid),
    .msg_out_hdr_bank          (pass0_hdr_bank),
    .msg_out_hdr_word          (pass0_hdr_word),
    .msg_out_chunk_valid       (pass0_chunk_valid),
    .msg_out_chunk_bank        (pass0_chunk_bank),
    .msg_out_chunk_word        (pass0_chunk_word),
    .msg_out_quiet             (pass0_quiet),
    .msg_out_io_delivered      (pass0_io_delivered),
    .msg_out_io_dispatched     (pass0_io_dispatched),
    .msg_out_io_head_valid     (pass0_io_head_valid),
    .msg_out_io_head_snap      (pass0_io_head_snap),
    .msg_out_io_head_untrusted (pass0_io_head_untrusted),
    .msg_out_io_out_marked     (pass0_io_out_marked),
    .ret_in_free_hdr           (east0_free_hdr),
    .ret_in_free_chunk         (east0_free_chunk),
    .ret_in_delivered          (east0_delivered),
    .ret_in_delivered_after    (east0_delivered_after),
    .ret_in_dispatched         (east0_dispatched),
    .ret_in_head_valid         (east0_head_valid),
    .ret_in_head_snap          (east0_head_snap),
    .ret_in_head_wait          (east0_head_wait),
    .ret_in_ready              (east0_ready),
    .ret_in_corr               (east0_corr),
    .ret_in_uncorr             (east0_uncorr),
    .ret_out_free_hdr          (row_free_hdr[0]),
    .ret_out_free_chunk        (row_free_chunk[0]),
    .ret_out_delivered         (row_delivered[0]),
    .ret_out_delivered_after   (row_delivered_after[0]),
    .ret_out_dispatched        (row_dispatched[0]),
    .ret_out_head_valid        (row_head_valid[0]),
    .ret_out_head_snap         (row_head_snap[0]),
    .ret_out_head_wait         (row_head_wait[0]),
    .ret_out_ready             (row_ready[0]),
    .ret_out_corr              (row_corr[0]),
    .ret_out_uncorr            (row_uncorr[0]),
    .ch_hdr_valid              (ch0_hdr_valid),
    .ch_hdr                    (ch0_hdr),
    .ch_hdr_token              (ch0_hdr_token),
    .ch_hdr_err                (ch0_hdr_err),
    .ch_chunk_valid            (ch0_chunk_valid),
    .ch_chunk                  (ch0_chunk),
    .ch_chunk_token            (ch0_chunk_token),
    .ch_chunk_err              (ch0_chunk_err),
    .ch_ready                  (ch0_ready)
  );

  rx_bank u_bank1 (
    .clk_link                  (clk_link),
    .clk_core                  (clk_core),
    .rst_link_n                (rst_link_n),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in[7:4]),
    .scan_out                  (scan_out[7:4]),
    .bank_id                   (2'd1),
    .cfg_inj_toggle            (inj_toggle),
    .cfg_inj_bank              (inj_bank),
    .cfg_inj_target            (inj_target),
    .cfg_inj_double            (inj_double),
    .msg_in_hdr_valid          (pass0_hdr_valid),
    .msg_in_hdr_bank           (pass0_hdr_bank),
    .msg_in_hdr_word           (pass0_hdr_word),
    .msg_in_chunk_valid        (pass0_chunk_valid),
    .msg_in_chunk_bank         (pass0_chunk_bank),
    .msg_in_chunk_word         (pass0_chunk_word),
    .msg_in_quiet              (pass0_quiet),
    .msg_in_io_delivered       (pass0_io_delivered),
    .msg_in_io_dispatched      (pass0_io_dispatched),
    .msg_in_io_head_valid      (pass0_io_head_valid),
    .msg_in_io_head_snap       (pass0_io_head_snap),
    .msg_in_io_head_untrusted  (pass0_io_head_untrusted),
    .msg_in_io_out_marked      (pass0_io_out_marked),
    .msg_out_hdr_valid         (end0_hdr_valid),
    .msg_out_hdr_bank          (end0_hdr_bank),
    .msg_out_hdr_word          (end0_hdr_word),
    .msg_out_chunk_valid       (end0_chunk_valid),
    .msg_out_chunk_bank        (end0_chunk_bank),
    .msg_out_chunk_word        (end0_chunk_word),
    .msg_out_quiet             (end0_quiet),
    .msg_out_io_delivered      (end0_io_delivered),
    .msg_out_io_dispatched     (end0_io_dispatched),
    .msg_out_io_head_valid     (end0_io_head_valid),
    .msg_out_io_head_snap      (end0_io_head_snap),
    .msg_out_io_head_untrusted (end0_io_head_untrusted),
    .msg_out_io_out_marked     (end0_io_out_marked),
    .ret_in_free_hdr           ('0),
    .ret_in_free_chunk         ('0),
    .ret_in_delivered          ('0),
    .ret_in_delivered_after    ('0),
    .ret_in_dispatched         ('0),
    .ret_in_head_valid         ('0),
    .ret_in_head_snap          ('0),
    .ret_in_head_wait          ('0),
    .ret_in_ready              ('0),
    .ret_in_corr               ('0),
    .ret_in_uncorr             ('0),
    .ret_out_free_hdr          (east0_free_hdr),
    .ret_out_free_chunk        (east0_free_chunk),
    .ret_out_delivered         (east0_delivered),
    .ret_out_delivered_after   (east0_delivered_after),
    .ret_out_dispatched        (east0_dispatched),
    .ret_out_head_valid        (east0_head_valid),
    .ret_out_head_snap         (east0_head_snap),
    .ret_out_head_wait         (east0_head_wait),
    .ret_out_ready             (east0_ready),
    .ret_out_corr              (east0_corr),
    .ret_out_uncorr            (east0_uncorr),
    .ch_hdr_valid              (ch1_hdr_valid),
    .ch_hdr                    (ch1_hdr),
    .ch_hdr_token              (ch1_hdr_token),
    .ch_hdr_err                (ch1_hdr_err),
    .ch_chunk_valid            (ch1_chunk_valid),
    .ch_chunk                  (ch1_chunk),
    .ch_chunk_token            (ch1_chunk_token),
    .ch_chunk_err              (ch1_chunk_err),
    .ch_ready                  (ch1_ready)
  );

  rx_bank u_bank2 (
    .clk_link                  (clk_link),
    .clk_core                  (clk_core),
    .rst_link_n                (rst_link_n),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in[11:8]),
    .scan_out                  (scan_out[11:8]),
    .bank_id                   (2'd2),
    .cfg_inj_toggle            (inj_toggle),
    .cfg_inj_bank              (inj_bank),
    .cfg_inj_target            (inj_target),
    .cfg_inj_double            (inj_double),
    .msg_in_hdr_valid          (row_hdr_valid[1]),
    .msg_in_hdr_bank           (row_hdr_bank[1]),
    .msg_in_hdr_word           (row_hdr_word[1]),
    .msg_in_chunk_valid        (row_chunk_valid[1]),
    .msg_in_chunk_bank         (row_chunk_bank[1]),
    .msg_in_chunk_word         (row_chunk_word[1]),
    .msg_in_quiet              (quiet),
    .msg_in_io_delivered       (io_delivered),
    .msg_in_io_dispatched      (io_dispatched),
    .msg_in_io_head_valid      (io_head_valid),
    .msg_in_io_head_snap       (io_head_snap),
    .msg_in_io_head_untrusted  (io_head_untrusted),
    .msg_in_io_out_marked      (io_out_marked),
    .msg_out_hdr_valid         (pass1_hdr_valid),
    .msg_out_hdr_bank          (pass1_hdr_bank),
    .msg_out_hdr_word          (pass1_hdr_word),
    .msg_out_chunk_valid       (pass1_chunk_valid),
    .msg_out_chunk_bank        (pass1_chunk_bank),
    .msg_out_chunk_word        (pass1_chunk_word),
    .msg_out_quiet             (pass1_quiet),
    .msg_out_io_delivered      (pass1_io_delivered),
    .msg_out_io_dispatched     (pass1_io_dispatched),
    .msg_out_io_head_valid     (pass1_io_head_valid),
    .msg_out_io_head_snap      (pass1_io_head_snap),
    .msg_out_io_head_untrusted (pass1_io_head_untrusted),
    .msg_out_io_out_marked     (pass1_io_out_marked),
    .ret_in_free_hdr           (east1_free_hdr),
    .ret_in_free_chunk         (east1_free_chunk),
    .ret_in_delivered          (east1_delivered),
    .ret_in_delivered_after    (east1_delivered_after),
    .ret_in_dispatched         (east1_dispatched),
    .ret_in_head_valid         (east1_head_valid),
    .ret_in_head_snap          (east1_head_snap),
    .ret_in_head_wait          (east1_head_wait),
    .ret_in_ready              (east1_ready),
    .ret_in_corr               (east1_corr),
    .ret_in_uncorr             (east1_uncorr),
    .ret_out_free_hdr          (row_free_hdr[1]),
    .ret_out_free_chunk        (row_free_chunk[1]),
    .ret_out_delivered         (row_delivered[1]),
    .ret_out_delivered_after   (row_delivered_after[1]),
    .ret_out_dispatched        (row_dispatched[1]),
    .ret_out_head_valid        (row_head_valid[1]),
    .ret_out_head_snap         (row_head_snap[1]),
    .ret_out_head_wait         (row_head_wait[1]),
    .ret_out_ready             (row_ready[1]),
    .ret_out_corr              (row_corr[1]),
    .ret_out_uncorr            (row_uncorr[1]),
    .ch_hdr_valid              (ch2_hdr_valid),
    .ch_hdr                    (ch2_hdr),
    .ch_hdr_token              (ch2_hdr_token),
    .ch_hdr_err                (ch2_hdr_err),
    .ch_chunk_valid            (ch2_chunk_valid),
    .ch_chunk                  (ch2_chunk),
    .ch_chunk_token            (ch2_chunk_token),
    .ch_chunk_err              (ch2_chunk_err),
    .ch_ready                  (ch2_ready)
  );

  rx_bank u_bank3 (
    .clk_link                  (clk_link),
    .clk_core                  (clk_core),
    .rst_link_n                (rst_link_n),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in[15:12]),
    .scan_out                  (scan_out[15:12]),
    .bank_id                   (2'd3),
    .cfg_inj_toggle            (inj_toggle),
    .cfg_inj_bank              (inj_bank),
    .cfg_inj_target            (inj_target),
    .cfg_inj_double            (inj_double),
    .msg_in_hdr_valid          (pass1_hdr_valid),
    .msg_in_hdr_bank           (pass1_hdr_bank),
    .msg_in_hdr_word           (pass1_hdr_word),
    .msg_in_chunk_valid        (pass1_chunk_valid),
    .msg_in_chunk_bank         (pass1_chunk_bank),
    .msg_in_chunk_word         (pass1_chunk_word),
    .msg_in_quiet              (pass1_quiet),
    .msg_in_io_delivered       (pass1_io_delivered),
    .msg_in_io_dispatched      (pass1_io_dispatched),
    .msg_in_io_head_valid      (pass1_io_head_valid),
    .msg_in_io_head_snap       (pass1_io_head_snap),
    .msg_in_io_head_untrusted  (pass1_io_head_untrusted),
    .msg_in_io_out_marked      (pass1_io_out_marked),
    .msg_out_hdr_valid         (end1_hdr_valid),
    .msg_out_hdr_bank          (end1_hdr_bank),
    .msg_out_hdr_word          (end1_hdr_word),
    .msg_out_chunk_valid       (end1_chunk_valid),
    .msg_out_chunk_bank        (end1_chunk_bank),
    .msg_out_chunk_word        (end1_chunk_word),
    .msg_out_quiet             (end1_quiet),
    .msg_out_io_delivered      (end1_io_delivered),
    .msg_out_io_dispatched     (end1_io_dispatched),
    .msg_out_io_head_valid     (end1_io_head_valid),
    .msg_out_io_head_snap      (end1_io_head_snap),
    .msg_out_io_head_untrusted (end1_io_head_untrusted),
    .msg_out_io_out_marked     (end1_io_out_marked),
    .ret_in_free_hdr           ('0),
    .ret_in_free_chunk         ('0),
    .ret_in_delivered          ('0),
    .ret_in_delivered_after    ('0),
    .ret_in_dispatched         ('0),
    .ret_in_head_valid         ('0),
    .ret_in_head_snap          ('0),
    .ret_in_head_wait          ('0),
    .ret_in_ready              ('0),
    .ret_in_corr               ('0),
    .ret_in_uncorr             ('0),
    .ret_out_free_hdr          (east1_free_hdr),
    .ret_out_free_chunk        (east1_free_chunk),
    .ret_out_delivered         (east1_delivered),
    .ret_out_delivered_after   (east1_delivered_after),
    .ret_out_dispatched        (east1_dispatched),
    .ret_out_head_valid        (east1_head_valid),
    .ret_out_head_snap         (east1_head_snap),
    .ret_out_head_wait         (east1_head_wait),
    .ret_out_ready             (east1_ready),
    .ret_out_corr              (east1_corr),
    .ret_out_uncorr            (east1_uncorr),
    .ch_hdr_valid              (ch3_hdr_valid),
    .ch_hdr                    (ch3_hdr),
    .ch_hdr_token              (ch3_hdr_token),
    .ch_hdr_err                (ch3_hdr_err),
    .ch_chunk_valid            (ch3_chunk_valid),
    .ch_chunk                  (ch3_chunk),
    .ch_chunk_token            (ch3_chunk_token),
    .ch_chunk_err              (ch3_chunk_err),
    .ch_ready                  (ch3_ready)
  );

  logic unused_end0;
  assign unused_end0 = ^{end0_hdr_valid, end0_hdr_bank, end0_hdr_word, end0_chunk_valid,
                         end0_chunk_bank, end0_chunk_word, end0_quiet, end0_io_delivered,
                         end0_io_dispatched, end0_io_head_valid, end0_io_head_snap,
                         end0_io_head_untrusted, end0_io_out_marked};

  logic unused_end1;
  assign unused_end1 = ^{end1_hdr_valid, end1_hdr_bank, end1_hdr_word, end1_chunk_valid,
                         end1_chunk_bank, end1_chunk_word, end1_quiet, end1_io_delivered,
                         end1_io_dispatched, end1_io_head_valid, end1_io_head_snap,
                         end1_io_head_untrusted, end1_io_out_marked};

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after synthesis.
  assign scan_out[20:16] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[20:16];

  // ==========================================================================
  // Error count return stage
  // ==========================================================================

  // Each row's error counts are registered at its west bank's ret_out pins,
  // because the route from there to the register block needs a core cycle
  // of its own. The counters and STATUS.UNCORR therefore lag the banks by
  // one more cycle.
  logic [1:0][5:0] return_corr;
  logic [1:0][5:0] return_uncorr;

  for (genvar row = 0; row < 2; row++) begin : g_return_stage
    logic [5:0] corr;
    logic [5:0] uncorr;

    always_ff @(posedge clk_core or negedge core_hold_rst_n) begin
      if (!core_hold_rst_n) begin
        corr   <= '0;
        uncorr <= '0;
      end else begin
        corr   <= row_corr[row];
        uncorr <= row_uncorr[row];
      end
    end

    assign return_corr[row]   = corr;
    assign return_uncorr[row] = uncorr;
  end

  // ==========================================================================
  // Returns by bank
  // ==========================================================================

  logic [11:0] free_hdr;
  logic [11:0] free_chunk;
  logic [39:0] bank_delivered;
  logic [39:0] bank_delivered_after;
  logic [39:0] bank_dispatched;
  logic [3:0]  bank_head_valid;
  logic [31:0] bank_head_snap;
  logic [3:0]  bank_head_wait;
  logic [3:0]  bank_ready;
  logic [11:0] bank_corr;
  logic [11:0] bank_uncorr;

  assign free_hdr        = {row_free_hdr[1], row_free_hdr[0]};
  assign free_chunk      = {row_free_chunk[1], row_free_chunk[0]};
  assign bank_delivered  = {row_delivered[1], row_delivered[0]};
  assign bank_delivered_after = {row_delivered_after[1], row_delivered_after[0]};
  assign bank_dispatched = {row_dispatched[1], row_dispatched[0]};
  assign bank_head_valid = {row_head_valid[1], row_head_valid[0]};
  assign bank_head_snap  = {row_head_snap[1], row_head_snap[0]};
  assign bank_head_wait  = {row_head_wait[1], row_head_wait[0]};
  assign bank_ready      = {row_ready[1], row_ready[0]};
  assign bank_corr       = {return_corr[1], return_corr[0]};
  assign bank_uncorr     = {return_uncorr[1], return_uncorr[0]};

  // ==========================================================================
  // Flit input and reset handshakes
  // ==========================================================================

  logic          allow;
  logic          stop;
  logic          mid_flit;
  logic          grant_start;
  logic          grant_done;
  logic          discard_pending;
  logic          sample_config;
  logic          io_core_ready;
  logic [4:0]    ready_link;
  logic          flit_accept;
  logic          in_valid;
  logic          in_half;
  logic [1023:0] in_data;

  rx_flit_in u_flit_in (
    .clk        (clk_link),
    .rst_port_n (link_port_rst_n),
    .rst_n      (link_rst_n),
    .scan_en    (scan_en),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .flit_half  (flit_half),
    .flit_ready (flit_ready),
    .accept     (flit_accept),
    .allow      (allow),
    .stop       (stop),
    .mid_flit   (mid_flit),
    .in_valid   (in_valid),
    .in_half    (in_half),
    .in_data    (in_data)
  );

  rx_sync #(
    .WIDTH (5)
  ) u_ready_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     ({io_core_ready, bank_ready}),
    .q     (ready_link)
  );

  rx_core_ctl u_core_ctl (
    .clk             (clk_link),
    .rst_n           (link_rst_n),
    .core_in_reset   (!core_link_rst_n),
    .core_ready      (&ready_link),
    .flit_ready      (flit_accept),
    .mid_flit        (mid_flit),
    .grant_done      (grant_done),
    .allow           (allow),
    .stop            (stop),
    .quiet           (quiet),
    .grant_start     (grant_start),
    .discard_pending (discard_pending),
    .sample_config   (sample_config)
  );

  // ==========================================================================
  // Unpack and dispatch
  // ==========================================================================

  logic [1:0]    interleave;
  logic [1:0]    unpack_hdr_valid;
  logic [191:0]  unpack_hdr;
  logic [27:0]   unpack_hdr_token;
  logic [3:0]    unpack_hdr_bank;
  logic [1:0]    unpack_hdr_mark;
  logic [1:0]    unpack_hdr_write;
  logic [1:0]    unpack_chunk_valid;
  logic [1023:0] unpack_data;
  logic          unpack_io_valid;
  logic          unpack_io_first;
  logic [13:0]   unpack_io_token;
  logic          unpack_io_mark;
  logic [15:0]   unpack_io_parity;
  logic [2:0]    drop_hdr;
  logic [1:0]    drop_chunk_unpack;
  logic [1:0]    drop_chunk_dispatch;
  logic          malformed;
  logic          lane_drop;
  logic          malformed_half;
  logic [39:0]   bank_snap;
  logic [7:0]    io_dispatched_gray;

  rx_unpack u_unpack (
    .clk         (clk_link),
    .rst_n       (link_rst_n),
    .scan_en     (scan_en),
    .interleave  (interleave),
    .in_valid    (in_valid),
    .in_half     (in_half),
    .in_data     (in_data),
    .hdr_valid   (unpack_hdr_valid),
    .hdr         (unpack_hdr),
    .hdr_token   (unpack_hdr_token),
    .hdr_bank    (unpack_hdr_bank),
    .hdr_mark    (unpack_hdr_mark),
    .hdr_write   (unpack_hdr_write),
    .chunk_valid (unpack_chunk_valid),
    .data        (unpack_data),
    .io_valid    (unpack_io_valid),
    .io_first    (unpack_io_first),
    .io_token    (unpack_io_token),
    .io_mark     (unpack_io_mark),
    .io_parity   (unpack_io_parity),
    .drop_hdr    (drop_hdr),
    .drop_chunk  (drop_chunk_unpack),
    .malformed   (malformed)
  );

  rx_steer_dispatch u_dispatch (
    .clk                (clk_link),
    .rst_n              (link_rst_n),
    .scan_en            (scan_en),
    .discard_pending    (discard_pending),
    .hdr_valid          (unpack_hdr_valid),
    .hdr                (unpack_hdr),
    .hdr_token          (unpack_hdr_token),
    .hdr_bank           (unpack_hdr_bank),
    .hdr_mark           (unpack_hdr_mark),
    .hdr_write          (unpack_hdr_write),
    .chunk_valid        (unpack_chunk_valid),
    .data               (unpack_data),
    .io_valid           (unpack_io_valid),
    .io_first           (unpack_io_first),
    .io_mark            (unpack_io_mark),
    .bank_dispatched    (bank_snap),
    .io_dispatched_gray (io_dispatched_gray),
    .drop_chunk         (drop_chunk_dispatch),
    .lane_drop          (lane_drop),
    .row_hdr_valid      (row_hdr_valid),
    .row_hdr_bank       (row_hdr_bank),
    .row_hdr_word       (row_hdr_word),
    .row_chunk_valid    (row_chunk_valid),
    .row_chunk_bank     (row_chunk_bank),
    .row_chunk_word     (row_chunk_word)
  );

  // The unpacker's flag and the lane drop belong to the same half in the
  // same cycle, so a half with both counts once.
  assign malformed_half = malformed || lane_drop;

  // ==========================================================================
  // io path
  // ==========================================================================

  logic [1:0] free_io;
  logic       io_parity;

  rx_io_path u_io_path (
    .clk_link        (clk_link),
    .rst_link_n      (link_rst_n),
    .clk_core        (clk_core),
    .rst_valid_n     (core_rst_n),
    .rst_core_n      (core_hold_rst_n),
    .rst_link_core_n (link_core_rst_n),
    .scan_en         (scan_en),
    .io_valid_in     (unpack_io_valid),
    .io_first_in     (unpack_io_first),
    .io_data_in      (unpack_data),
    .io_token_in     (unpack_io_token),
    .io_mark_in      (unpack_io_mark),
    .io_parity_in    (unpack_io_parity),
    .bank_snap       (bank_snap),
    .dispatched_gray (io_dispatched_gray),
    .quiet           (quiet),
    .free_flits      (free_io),
    .inj_toggle      (inj_toggle),
    .inj_target      (inj_target),
    .bank_delivered  (bank_delivered),
    .bank_delivered_after (bank_delivered_after),
    .channel_ready   ({ch3_ready, ch2_ready, ch1_ready, ch0_ready}),
    .bank_dispatched (bank_dispatched),
    .bank_head_valid (bank_head_valid),
    .bank_head_snap  (bank_head_snap),
    .bank_head_wait  (bank_head_wait),
    .io_valid        (io_valid),
    .io_data         (io_data),
    .io_last         (io_last),
    .io_token        (io_token),
    .io_err          (io_err),
    .io_ready        (io_ready),
    .delivered       (io_delivered),
    .dispatched      (io_dispatched),
    .head_valid      (io_head_valid),
    .head_snap       (io_head_snap),
    .head_untrusted  (io_head_untrusted),
    .out_marked      (io_out_marked),
    .ready           (io_core_ready),
    .parity_event    (io_parity)
  );

  // ==========================================================================
  // Credits
  // ==========================================================================

  rx_credit_return u_credit (
    .clk                 (clk_link),
    .rst_port_n          (link_port_rst_n),
    .rst_n               (link_rst_n),
    .free_hdr            (free_hdr),
    .free_chunk          (free_chunk),
    .free_io             (free_io),
    .drop_hdr            (drop_hdr),
    .drop_chunk_unpack   (drop_chunk_unpack),
    .drop_chunk_dispatch (drop_chunk_dispatch),
    .grant_start         (grant_start),
    .grant_done          (grant_done),
    .credit_hdr          (credit_hdr),
    .credit_chunk        (credit_chunk),
    .credit_io           (credit_io)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  rx_regs u_regs (
    .clk_axi       (clk_axi),
    .rst_axi_n     (axi_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_hold_rst_n),
    .clk_link      (clk_link),
    .rst_link_n    (link_rst_n),
    .test_mode     (test_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .bank_corr     (bank_corr),
    .bank_uncorr   (bank_uncorr),
    .io_parity     (io_parity),
    .malformed     (malformed_half),
    .sample_config (sample_config),
    .interleave    (interleave),
    .inj_toggle    (inj_toggle),
    .inj_bank      (inj_bank),
    .inj_target    (inj_target),
    .inj_double    (inj_double)
  );

endmodule
