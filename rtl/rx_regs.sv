// ----------------------------------------------------------------------------
// rx_regs.sv : AXI4-Lite register block and error counters
// ----------------------------------------------------------------------------

module rx_regs (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        test_mode,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core-domain events
  input  logic [11:0] bank_corr,
  input  logic [11:0] bank_uncorr,
  input  logic        io_parity,

  // link-domain events
  input  logic        malformed,
  input  logic        sample_config,

  // configuration
  output logic [1:0]  interleave,
  output logic        inj_toggle,
  output logic [1:0]  inj_bank,
  output logic [1:0]  inj_target,
  output logic        inj_double
);

  import rx_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5258_0001;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_INJECT     = 8'h0C;
  localparam logic [7:0] ADDR_CORR       = 8'h10;
  localparam logic [7:0] ADDR_UNCORR     = 8'h20;
  localparam logic [7:0] ADDR_IO_PARITY  = 8'h30;
  localparam logic [7:0] ADDR_MALFORMED  = 8'h34;

  // ==========================================================================
  // Core-domain counters
  // ==========================================================================

  logic [15:0] corr_count [4];
  logic [15:0] uncorr_count [4];
  logic [15:0] parity_count;

  function automatic logic [15:0] saturate_add(input logic [15:0] count,
                                               input logic [2:0] amount);
    logic [16:0] sum;
    sum = 17'(count) + 17'(amount);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // The banks' counts arrive from the return stages beside the west banks,
  // across the top, so they are registered again before the add.
  logic [11:0] corr_in;
  logic [11:0] uncorr_in;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      corr_in      <= '0;
      uncorr_in    <= '0;
      corr_count   <= '{default: '0};
      uncorr_count <= '{default: '0};
      parity_count <= '0;
    end else begin
      corr_in   <= bank_corr;
      uncorr_in <= bank_uncorr;
      for (int b = 0; b < 4; b++) begin
        corr_count[b]   <= saturate_add(corr_count[b], corr_in[3*b +: 3]);
        uncorr_count[b] <= saturate_add(uncorr_count[b], uncorr_in[3*b +: 3]);
      end
      parity_count <= saturate_add(parity_count, 3'(io_parity));
    end
  end

  // ==========================================================================
  // Core events to the register clock
  // ==========================================================================

  // clk_axi is clk_core divided by two with rising edges aligned. The phase
  // is read from a register-clock toggle, and events wait in the core domain
  // until the next shared edge. The toggle is cleared by the core reset, not
  // the AXI reset, so that its core-side copy never samples a clear that
  // lands part-way through a cycle.
  logic axi_phase;
  logic axi_phase_core;
  logic shared_edge_next;
  logic uncorr_event;
  logic uncorr_held;
  logic parity_held;

  always_ff @(posedge clk_axi or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  assign shared_edge_next = axi_phase_core == axi_phase;
  assign uncorr_event     = uncorr_in != 12'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_phase_core <= 1'b0;
      uncorr_held    <= 1'b0;
      parity_held    <= 1'b0;
    end else begin
      axi_phase_core <= axi_phase;
      uncorr_held    <= uncorr_event || (uncorr_held && !shared_edge_next);
      parity_held    <= io_parity || (parity_held && !shared_edge_next);
    end
  end

  // ==========================================================================
  // Link-domain malformed count
  // ==========================================================================

  logic [15:0] malformed_count;
  logic [15:0] malformed_next;
  logic [15:0] malformed_gray;
  logic [1:0]  malformed_events;
  logic [1:0]  malformed_events_next;
  logic [1:0]  malformed_events_gray;

  assign malformed_next        = saturate_add(malformed_count, 3'(malformed));
  assign malformed_events_next = malformed_events + 2'(malformed);

  // The event counter wraps, so STATUS sees events after the count saturates.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      malformed_count       <= '0;
      malformed_gray        <= '0;
      malformed_events      <= '0;
      malformed_events_gray <= '0;
    end else begin
      malformed_count       <= malformed_next;
      malformed_gray        <= bin_to_gray(malformed_next);
      malformed_events      <= malformed_events_next;
      malformed_events_gray <= 2'(bin_to_gray(16'(malformed_events_next)));
    end
  end

  // A link reset clears the counts in all bits at once, which the register
  // side may sample half done. It therefore keeps a sample only when the
  // link reset, seen on clk_axi, was released at that edge and at the next.
  // None of these registers is cleared by the AXI reset, so the first read
  // after it returns the count.
  logic        link_axi_rst_n;
  logic [2:0]  link_released;
  logic [17:0] malformed_stage1;
  logic [17:0] malformed_stage2;
  logic [17:0] malformed_sample;
  logic        malformed_valid;
  logic [15:0] malformed_axi;
  logic [1:0]  events_seen;
  logic        events_seen_valid;
  logic        malformed_event;

  rx_reset_sync u_link_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_axi_rst_n)
  );

  always_ff @(posedge clk_axi) begin
    link_released     <= {link_released[1:0], link_axi_rst_n};
    malformed_stage1  <= {malformed_events_gray, malformed_gray};
    malformed_stage2  <= malformed_stage1;
    malformed_sample  <= malformed_stage2;
    events_seen       <= malformed_sample[17:16];
    events_seen_valid <= malformed_valid;
  end

  assign malformed_valid = link_released[1] && link_released[2];
  assign malformed_axi   = malformed_valid ? gray_to_bin(malformed_sample[15:0]) : 16'd0;
  assign malformed_event = malformed_valid && events_seen_valid
                           && malformed_sample[17:16] != events_seen;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic       write_take;
  logic       write_known;
  logic       write_go;
  logic       inj_busy;
  logic [1:0] ctrl_interleave;
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  logic unused_write;
  assign unused_write = ^{axi_wdata[30:5], axi_wstrb[2:1]};

  assign write_take  = axi_awvalid && axi_wvalid && axi_awready;
  assign write_go    = axi_awaddr == ADDR_INJECT && axi_wstrb[3] && axi_wdata[31];
  assign write_known = axi_awaddr == ADDR_CTRL
                       || axi_awaddr == ADDR_STATUS
                       || axi_awaddr == ADDR_INJECT
                       || axi_awaddr == ADDR_ID
                       || (axi_awaddr >= ADDR_CORR && axi_awaddr <= ADDR_MALFORMED
                           && axi_awaddr[1:0] == 2'd0);

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= OKAY;
    end else if (write_take) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b1;
      axi_bresp   <= write_known ? OKAY : SLVERR;
    end else if (axi_bvalid && axi_bready) begin
      axi_bvalid  <= 1'b0;
    end else if (!axi_bvalid) begin
      // A GO waits until the previous request's handshake has ended, so
      // that the copy it crosses with stays held.
      axi_awready <= axi_awvalid && axi_wvalid && !(write_go && inj_busy);
      axi_wready  <= axi_awvalid && axi_wvalid && !(write_go && inj_busy);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [4:0] inject_fields;

  assign status_set   = {parity_held, uncorr_held, malformed_event};
  assign status_clear = (write_take && axi_awaddr == ADDR_STATUS && axi_wstrb[0])
                        ? axi_wdata[2:0] : 3'd0;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      ctrl_interleave <= '0;
      status          <= '0;
      inject_fields   <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (write_take && axi_awaddr == ADDR_CTRL && axi_wstrb[0]) begin
        ctrl_interleave <= axi_wdata[1:0];
      end
      if (write_take && axi_awaddr == ADDR_INJECT && axi_wstrb[0]) begin
        inject_fields <= axi_wdata[4:0];
      end
    end
  end

  // ==========================================================================
  // Injection request
  // ==========================================================================

  // GO loads a copy of the fields and raises a request level, which stay
  // until the link side has acknowledged and the acknowledgement has fallen
  // again. Only a rising request is acted on, so an AXI reset that drops the
  // level starts no injection.
  logic       inj_go;
  logic       inj_request;
  logic [4:0] request_fields;
  logic       inj_accepted;
  logic       inj_accepted_axi;

  assign inj_go   = write_take && write_go;
  assign inj_busy = inj_request || inj_accepted_axi;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      inj_request    <= 1'b0;
      request_fields <= '0;
    end else if (inj_go) begin
      inj_request    <= 1'b1;
      request_fields <= axi_wstrb[0] ? axi_wdata[4:0] : inject_fields;
    end else if (inj_accepted_axi) begin
      inj_request    <= 1'b0;
    end
  end

  rx_sync #(
    .WIDTH (1)
  ) u_inject_ack_sync (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (inj_accepted),
    .q     (inj_accepted_axi)
  );

  // Link side: the fields are taken when the synchronized request rises and
  // used only if the request is still raised at a sample taken a cycle
  // after that. An AXI reset that clears the copy while it is taken also
  // withdraws the request, so such a request is dropped.
  logic       inj_request_link;
  logic       inj_request_seen;
  logic       inj_take;
  logic [2:0] inj_check;
  logic       inj_apply;

  rx_sync #(
    .WIDTH (1)
  ) u_inject_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (inj_request),
    .q     (inj_request_link)
  );

  assign inj_take  = inj_request_link && !inj_request_seen;
  assign inj_apply = inj_check[2] && inj_request_link;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      inj_request_seen <= 1'b0;
      inj_check        <= '0;
      inj_accepted     <= 1'b0;
      inj_toggle       <= 1'b0;
      inj_bank         <= '0;
      inj_target       <= '0;
      inj_double       <= 1'b0;
    end else begin
      inj_request_seen <= inj_request_link;
      inj_check        <= {inj_check[1:0], inj_take};
      inj_accepted     <= inj_request_link && (inj_accepted || inj_apply);
      if (inj_apply) begin
        inj_toggle <= !inj_toggle;
      end
      if (inj_take) begin
        {inj_double, inj_target, inj_bank} <= request_fields;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_take;
  logic [31:0] read_value;
  logic        read_known;

  assign read_take = axi_arvalid && axi_arready;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (axi_araddr)
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_CTRL:              read_value = 32'(ctrl_interleave);
      ADDR_STATUS:            read_value = 32'(status);
      ADDR_INJECT:            read_value = 32'(inject_fields);
      ADDR_CORR:              read_value = 32'(corr_count[0]);
      ADDR_CORR + 8'h04:      read_value = 32'(corr_count[1]);
      ADDR_CORR + 8'h08:      read_value = 32'(corr_count[2]);
      ADDR_CORR + 8'h0C:      read_value = 32'(corr_count[3]);
      ADDR_UNCORR:            read_value = 32'(uncorr_count[0]);
      ADDR_UNCORR + 8'h04:    read_value = 32'(uncorr_count[1]);
      ADDR_UNCORR + 8'h08:    read_value = 32'(uncorr_count[2]);
      ADDR_UNCORR + 8'h0C:    read_value = 32'(uncorr_count[3]);
      ADDR_IO_PARITY:         read_value = 32'(parity_count);
      ADDR_MALFORMED:         read_value = 32'(malformed_axi);
      default:                read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= OKAY;
    end else if (read_take) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b1;
      axi_rdata   <= read_value;
      axi_rresp   <= read_known ? OKAY : SLVERR;
    end else if (axi_rvalid && axi_rready) begin
      axi_arready <= 1'b1;
      axi_rvalid  <= 1'b0;
    end else if (!axi_rvalid) begin
      axi_arready <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration to the link side
  // ==========================================================================

  // Sampled while the link side waits after its reset, then held, so the
  // data path sees a static value. Both bits may change together, so a
  // value is taken only when two successive synchronized samples agree.
  // The synchronizer is kept through the link reset to hold a settled value
  // when the reset ends.
  logic [1:0] interleave_stage1;
  logic [1:0] interleave_stage2;
  logic [1:0] interleave_last;

  always_ff @(posedge clk_link) begin
    interleave_stage1 <= ctrl_interleave;
    interleave_stage2 <= interleave_stage1;
    interleave_last   <= interleave_stage2;
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      interleave <= '0;
    end else if (sample_config && interleave_stage2 == interleave_last) begin
      interleave <= interleave_stage2;
    end
  end

endmodule
