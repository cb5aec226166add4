// ----------------------------------------------------------------------------
// rx_steer_tb.sv : rx_steer self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Clock periods, reset pulses and the watchdog are delays computed at run time
// verilator lint_off ZERODLY

module rx_steer_tb;

  // --------------------------------------------------------------------------
  // Sizes and encodings
  // --------------------------------------------------------------------------
  localparam int STIM_BITS   = 1088;
  localparam int STIM_DEPTH  = 12288;
  localparam int BANK_BITS   = 192;
  localparam int BANK_DEPTH  = 20480;
  localparam int CHUNK_BITS  = 528;
  localparam int CHUNK_DEPTH = 4096;
  localparam int IO_BITS     = 2112;
  localparam int IO_DEPTH    = 2048;
  localparam int FLIT_DEPTH  = 8192;
  localparam int PORTS       = 5;
  localparam int PORT_IO     = 4;

  localparam int GRANT_HEADER = 256;
  localparam int GRANT_CHUNK  = 256;
  localparam int GRANT_IO     = 64;

  localparam real CORE_PERIOD_NS = 0.74074;

  // Period of the generated clk_core, whose half periods round to 1 ps
  localparam real CORE_PERIOD_CLK_NS = 0.740;

  // Procedural inputs change this long after the edge that decided them,
  // because non-blocking assignments in initial blocks are run as blocking
  // ones by one of the simulators. 100 ps never meets another clock's edge.
  localparam real SKEW_NS = 0.1;

  localparam int OP_HALF          = 1;
  localparam int OP_IDLE          = 2;
  localparam int OP_AXI_WRITE     = 3;
  localparam int OP_AXI_READ      = 4;
  localparam int OP_READY         = 5;
  localparam int OP_DRAIN         = 6;
  localparam int OP_LINK_RESET    = 7;
  localparam int OP_CORE_RESET    = 8;
  localparam int OP_AXI_RESET     = 9;
  localparam int OP_WAIT_CORE     = 10;
  localparam int OP_FIGURE_START  = 11;
  localparam int OP_FIGURE_END    = 12;
  localparam int OP_END           = 13;
  localparam int OP_WAIT_IO_MID   = 14;
  localparam int OP_AHEAD_CHECK   = 15;
  localparam int OP_DELIVERED     = 16;
  localparam int OP_DISCARD_RESET = 17;
  localparam int OP_RESUME        = 18;
  localparam int OP_RECOVERY      = 19;
  localparam int OP_RESET_WRITE   = 20;
  localparam int OP_RESET_READS   = 21;

  localparam int READY_LOW      = 0;
  localparam int READY_HIGH     = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_ONE_BEAT = 3;
  localparam int READY_TOGGLE   = 4;

  localparam logic [31:0] ID_VALUE = 32'h5258_0001;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_link;
  logic clk_core;
  logic clk_axi;
  real  link_period_ns;
  real  link_phase_ns;

  // +link_phase_ps delays clk_link against clk_core and clk_axi
  initial begin
    int phase_ps;
    link_period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", link_period_ns)) begin
      if (link_period_ns <= 0.0) link_period_ns = 1.0;
    end
    phase_ps = 0;
    void'($value$plusargs("link_phase_ps=%d", phase_ps));
    link_phase_ns = phase_ps / 1000.0;
    clk_link = 1'b0;
    if (link_phase_ns > 0.0) #(link_phase_ns);
    forever #(link_period_ns / 2.0) clk_link = ~clk_link;
  end

  // clk_axi is clk_core divided by two, rising edges aligned
  initial begin
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic           rst_link_n;
  logic           rst_core_n;
  logic           rst_axi_n;

  logic           flit_valid;
  logic [1023:0]  flit_data;
  logic           flit_half;
  logic           flit_ready;
  logic [4:0]     credit_hdr;
  logic [4:0]     credit_chunk;
  logic [4:0]     credit_io;

  logic           io_valid;
  logic [1023:0]  io_data;
  logic           io_last;
  logic [13:0]    io_token;
  logic           io_err;
  logic           io_ready;

  logic [1:0]     ch_hdr_valid    [4];
  logic [191:0]   ch_hdr          [4];
  logic [27:0]    ch_hdr_token    [4];
  logic [1:0]     ch_hdr_err      [4];
  logic [1:0]     ch_chunk_valid  [4];
  logic [1023:0]  ch_chunk        [4];
  logic [27:0]    ch_chunk_token  [4];
  logic [1:0]     ch_chunk_err    [4];
  logic [3:0]     ch_ready;

  logic           axi_awvalid;
  logic           axi_awready;
  logic [7:0]     axi_awaddr;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [7:0]     axi_araddr;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           scan_en;
  logic           test_mode;
  logic [20:0]    scan_in;
  logic [20:0]    scan_out;

  rx_steer dut (
    .clk_link          (clk_link),
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .rst_link_n        (rst_link_n),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_half         (flit_half),
    .flit_ready        (flit_ready),
    .credit_hdr        (credit_hdr),
    .credit_chunk      (credit_chunk),
    .credit_io         (credit_io),
    .io_valid          (io_valid),
    .io_data           (io_data),
    .io_last           (io_last),
    .io_token          (io_token),
    .io_err            (io_err),
    .io_ready          (io_ready),
    .ch0_hdr_valid     (ch_hdr_valid[0]),
    .ch0_hdr           (ch_hdr[0]),
    .ch0_hdr_token     (ch_hdr_token[0]),
    .ch0_hdr_err       (ch_hdr_err[0]),
    .ch0_chunk_valid   (ch_chunk_valid[0]),
    .ch0_chunk         (ch_chunk[0]),
    .ch0_chunk_token   (ch_chunk_token[0]),
    .ch0_chunk_err     (ch_chunk_err[0]),
    .ch0_ready         (ch_ready[0]),
    .ch1_hdr_valid     (ch_hdr_valid[1]),
    .ch1_hdr           (ch_hdr[1]),
    .ch1_hdr_token     (ch_hdr_token[1]),
    .ch1_hdr_err       (ch_hdr_err[1]),
    .ch1_chunk_valid   (ch_chunk_valid[1]),
    .ch1_chunk         (ch_chunk[1]),
    .ch1_chunk_token   (ch_chunk_token[1]),
    .ch1_chunk_err     (ch_chunk_err[1]),
    .ch1_ready         (ch_ready[1]),
    .ch2_hdr_valid     (ch_hdr_valid[2]),
    .ch2_hdr           (ch_hdr[2]),
    .ch2_hdr_token     (ch_hdr_token[2]),
    .ch2_hdr_err       (ch_hdr_err[2]),
    .ch2_chunk_valid   (ch_chunk_valid[2]),
    .ch2_chunk         (ch_chunk[2]),
    .ch2_chunk_token   (ch_chunk_token[2]),
    .ch2_chunk_err     (ch_chunk_err[2]),
    .ch2_ready         (ch_ready[2]),
    .ch3_hdr_valid     (ch_hdr_valid[3]),
    .ch3_hdr           (ch_hdr[3]),
    .ch3_hdr_token     (ch_hdr_token[3]),
    .ch3_hdr_err       (ch_hdr_err[3]),
    .ch3_chunk_valid   (ch_chunk_valid[3]),
    .ch3_chunk         (ch_chunk[3]),
    .ch3_chunk_token   (ch_chunk_token[3]),
    .ch3_chunk_err     (ch_chunk_err[3]),
    .ch3_ready         (ch_ready[3]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [STIM_BITS-1:0] stim     [STIM_DEPTH];
  logic [BANK_BITS-1:0] exp_bank [BANK_DEPTH];
  logic [CHUNK_BITS-1:0] exp_chunk [CHUNK_DEPTH];
  logic [IO_BITS-1:0]   exp_io   [IO_DEPTH];

  string test_name;
  int    stim_count;
  int    bank_total;
  int    chunk_total;
  int    io_count;

  int    bank_rec   [4][BANK_DEPTH];
  int    bank_count [4];
  int    bank_next  [4];
  int    io_next;

  int    flit_epoch [FLIT_DEPTH];

  // Bank record fields
  function automatic logic [95:0] rec_header(input logic [BANK_BITS-1:0] r);
    return r[95:0];
  endfunction
  function automatic logic [13:0] rec_token(input logic [BANK_BITS-1:0] r);
    return r[109:96];
  endfunction
  function automatic logic rec_err(input logic [BANK_BITS-1:0] r);
    return r[110];
  endfunction
  function automatic logic rec_write(input logic [BANK_BITS-1:0] r);
    return r[111];
  endfunction
  function automatic logic rec_mark(input logic [BANK_BITS-1:0] r);
    return r[112];
  endfunction
  function automatic int rec_bank(input logic [BANK_BITS-1:0] r);
    return int'(r[115:114]);
  endfunction
  function automatic int rec_flit(input logic [BANK_BITS-1:0] r);
    return int'(r[143:128]);
  endfunction
  function automatic int rec_seq(input logic [BANK_BITS-1:0] r);
    return int'(r[175:144]);
  endfunction
  function automatic int rec_chunk_index(input logic [BANK_BITS-1:0] r);
    return int'(r[191:176]);
  endfunction

  // io record fields
  function automatic int io_flit(input logic [IO_BITS-1:0] r);
    return int'(r[2079:2064]);
  endfunction
  function automatic int io_seq(input logic [IO_BITS-1:0] r);
    return int'(r[2111:2080]);
  endfunction

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------
  bit    checks_on;
  int    resets_begun;
  bit    last_reset_core;
  realtime last_reset_time;
  int    core_resets;
  int    last_flit_sent;

  // Header credits at the last core reset, and core resets in a discard
  int    reset_returned_hdr;
  int    reset_outstanding;
  int    discard_resets;
  int    discard_fewest;
  int    discard_most;

  // Link controller credits
  int    returned_hdr, returned_chunk, returned_io;
  int    returned_hdr_q, returned_chunk_q, returned_io_q;
  int    mon_spent_hdr, mon_spent_chunk, mon_spent_io;
  int    drv_spent_hdr, drv_spent_chunk, drv_spent_io;
  logic [7:0]  drv_spend_hdr;
  logic [3:0]  drv_spend_chunk;
  logic        drv_spend_io;
  logic        drv_start;
  logic [15:0] drv_flit;

  // Write data stream as the model left it after the last half of the case,
  // and the data slots sent ahead of their place in the case
  int    stim_pc;
  int    drv_waiting;
  int    drv_position;
  int    drv_prepaid;
  int    ahead_flits;
  int    ahead_checked;
  logic [127:0] ahead_slot [14];

  // Figure, and the largest of the run's windows, which the run prints
  int    figure_runs;
  real   figure_worst;
  bit    figure_on;
  int    figure_halves;
  int    figure_stalls;
  realtime figure_first;
  realtime figure_last;

  // Ready control
  int    ready_mode  [PORTS];
  int    ready_prob  [PORTS];
  int    ready_left  [PORTS];
  logic [31:0] lfsr;

  // Run statistics
  int    delivered  [PORTS];
  int    discarded  [PORTS];
  int    cut_flits;
  int    low_run    [PORTS];
  int    low_longest[PORTS];

  // Messages up to these indices must be delivered, not discarded: those
  // of the beat each port presented at a link reset (must_io is a flit)
  int    must_bank  [4];
  int    must_io;
  int    discarded_at_reset [PORTS];
  int    finished   [PORTS];

  // Bad inputs
  string fault;
  int    fault_port;

  // AXI
  bit    axi_busy;
  bit    axi_checks_on;
  bit    axi_follow;
  realtime axi_write_taken;
  realtime axi_last_edge;
  bit    write_done;
  bit    reads_stop;
  bit    reads_active;

  bit    failed;
  bit    ended;
  real     watchdog_us;
  realtime deadline;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
      $error("bench failed");
      $finish;
    end
  endtask

  function automatic bit discardable(input int flit);
    return flit_epoch[flit] < resets_begun;
  endfunction

  // --------------------------------------------------------------------------
  // Ready generation
  // --------------------------------------------------------------------------
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge clk_core) begin : ready_gen
    logic [4:0] next;
    logic [4:0] taken;
    for (int p = 0; p < 4; p++)
      taken[p] = ch_ready[p] && (ch_hdr_valid[p] != 2'b00 || ch_chunk_valid[p] != 2'b00);
    taken[PORT_IO] = io_ready && io_valid;
    for (int p = 0; p < PORTS; p++) begin
      if (ready_left[p] > 0) begin
        ready_left[p] = ready_left[p] - 1;
        if (ready_left[p] == 0) ready_mode[p] = READY_HIGH;
      end
      lfsr = xorshift(lfsr);
      case (ready_mode[p])
        READY_LOW:      next[p] = fault == "ready_high";
        READY_RANDOM:   next[p] = int'(lfsr[7:0]) < ready_prob[p];
        READY_TOGGLE:   next[p] = p == PORT_IO ? !io_ready : !ch_ready[p];
        READY_ONE_BEAT: begin
          next[p] = 1'b1;
          if (taken[p]) begin
            next[p] = 1'b0;
            ready_mode[p] = READY_LOW;
          end
        end
        default:        next[p] = 1'b1;
      endcase
      if (fault == "no_resume" && p == fault_port && resets_begun > 1
          && (p == PORT_IO ? io_next > must_io : bank_next[p] >= must_bank[p]))
        next[p] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      low_run[p] = next[p] ? 0 : low_run[p] + 1;
      if (low_run[p] > low_longest[p]) low_longest[p] = low_run[p];
    end
    ch_ready <= next[3:0];
    io_ready <= next[PORT_IO];
  end

  // --------------------------------------------------------------------------
  // Link-side monitor: flit_ready, credits, acceptance
  // --------------------------------------------------------------------------
  int    link_cycle;
  int    seen_begun;
  bit    period_open;
  bit    ready_low_seen;
  int    period_start;
  int    epoch_now;
  bit    grant_phase;
  int    grant_last_nonzero;
  logic  last_half_accepted;

  always @(posedge clk_link) begin : link_monitor
    if (checks_on) begin
      if (resets_begun != seen_begun) begin
        seen_begun     = resets_begun;
        period_open    = 1'b1;
        ready_low_seen = 1'b0;
        period_start   = link_cycle;
      end

      if (!rst_link_n) begin
        if (flit_ready !== 1'b0)
          fail("flit_ready high in link reset");
        if (credit_hdr !== 5'd0 || credit_chunk !== 5'd0 || credit_io !== 5'd0)
          fail("credits returned in link reset");
        returned_hdr       = 0;
        returned_chunk     = 0;
        returned_io        = 0;
        mon_spent_hdr      = 0;
        mon_spent_chunk    = 0;
        mon_spent_io       = 0;
        grant_phase        = 1'b1;
        grant_last_nonzero = -2;
        last_half_accepted = 1'b1;
        ready_low_seen     = 1'b1;
      end else begin
        if ($isunknown(flit_ready) || $isunknown({credit_hdr, credit_chunk, credit_io}))
          fail("flit_ready or credits unknown after reset");

        // Initial grant, then flit_ready in the next cycle
        if (grant_phase) begin
          if (flit_ready) begin
            if (returned_hdr != GRANT_HEADER || returned_chunk != GRANT_CHUNK
                || returned_io != GRANT_IO)
              fail($sformatf("flit_ready rose with %0d/%0d/%0d credits granted",
                             returned_hdr, returned_chunk, returned_io));
            if (grant_last_nonzero != link_cycle - 1)
              fail("flit_ready did not rise in the cycle after the initial grant");
            grant_phase = 1'b0;
          end
        end else if (!flit_ready) begin
          if (!period_open)
            fail("flit_ready low in normal operation");
          if (last_half_accepted == 1'b0)
            fail("flit_ready fell between the halves of a flit");
        end

        // While a flit is open its second half must still be accepted, so
        // the 64 cycles are counted from the end of that flit
        if (period_open && !ready_low_seen && !last_half_accepted)
          period_start = link_cycle;
        if (!flit_ready) ready_low_seen = 1'b1;
        if (period_open && ready_low_seen && flit_ready && !grant_phase) begin
          period_open = 1'b0;
          epoch_now   = seen_begun;
        end
        if (period_open && !ready_low_seen && link_cycle - period_start > 64)
          fail("flit_ready did not fall after a core reset");

        // Credits
        if (credit_hdr != 0 || credit_chunk != 0 || credit_io != 0)
          grant_last_nonzero = link_cycle;
        returned_hdr   += int'(credit_hdr);
        returned_chunk += int'(credit_chunk);
        returned_io    += int'(credit_io);

        // Accepted half
        if (flit_valid && flit_ready) begin
          mon_spent_hdr   += int'(drv_spend_hdr);
          mon_spent_chunk += int'(drv_spend_chunk);
          mon_spent_io    += int'(drv_spend_io);
          if (drv_start) flit_epoch[int'(drv_flit)] = epoch_now;
          last_half_accepted = flit_half;
        end

        if (returned_hdr - mon_spent_hdr > GRANT_HEADER
            || returned_chunk - mon_spent_chunk > GRANT_CHUNK
            || returned_io - mon_spent_io > GRANT_IO)
          fail($sformatf("credits exceed the grant: %0d/%0d/%0d held",
                         returned_hdr - mon_spent_hdr, returned_chunk - mon_spent_chunk,
                         returned_io - mon_spent_io));
      end
    end
    returned_hdr_q   <= returned_hdr;
    returned_chunk_q <= returned_chunk;
    returned_io_q    <= returned_io;
    link_cycle = link_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Core-side checker: channel ports, io port, ordering
  // --------------------------------------------------------------------------
  int            core_resets_seen;
  bit            hold       [PORTS];
  logic [1:0]    held_hv    [4];
  logic [191:0]  held_hdr   [4];
  logic [27:0]   held_ht    [4];
  logic [1:0]    held_he    [4];
  logic [1:0]    held_cv    [4];
  logic [1023:0] held_ck    [4];
  logic [27:0]   held_ct    [4];
  logic [1:0]    held_ce    [4];
  logic [1023:0] held_io_data;
  logic          held_io_last;
  logic [13:0]   held_io_token;
  logic          held_io_err;

  bit            io_mid;
  int            io_cur;
  int            io_mid_resets;
  realtime       beat_since [PORTS];

  // Messages transferred in this cycle, checked for order once all are in
  int            done_count;
  int            done_seq   [12];
  bit            done_is_io [12];
  string         done_what  [12];

  // A core reset discards every buffered message at once. A link reset lets
  // the core side finish the beat it presents, taken here as one first
  // presented within 4 core cycles of the reset's assertion.
  task automatic check_discard(input int flit, input realtime since, input string what);
    if (!discardable(flit)) return;
    if (flit_epoch[flit] < resets_begun - 1)
      fail($sformatf("%s delivered, buffered before an earlier reset", what));
    else if (last_reset_core)
      fail($sformatf("%s delivered after the core reset that should discard it", what));
    else if (since > last_reset_time + 4.0 * CORE_PERIOD_NS)
      fail($sformatf("%s presented at %0.3f ns, after the link reset at %0.3f ns", what, since,
                     last_reset_time));
  endtask

  function automatic bit bank_matches(input int b, input logic [BANK_BITS-1:0] r,
                                      input int slot, input int wslot);
    logic [CHUNK_BITS-1:0] c;
    if (ch_hdr[b][96*slot +: 96] !== rec_header(r)) return 1'b0;
    if (ch_hdr_token[b][14*slot +: 14] !== rec_token(r)) return 1'b0;
    if (ch_hdr_err[b][slot] !== rec_err(r)) return 1'b0;
    if (rec_write(r)) begin
      if (rec_chunk_index(r) == 0 || wslot > 1) return 1'b0;
      c = exp_chunk[rec_chunk_index(r)];
      if (ch_chunk_valid[b][wslot] !== 1'b1) return 1'b0;
      if (ch_chunk[b][512*wslot +: 512] !== c[511:0]) return 1'b0;
      if (ch_chunk_token[b][14*wslot +: 14] !== c[525:512]) return 1'b0;
      if (ch_chunk_err[b][wslot] !== c[526]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Banks that the four INTERLEAVE values give a header (4.5)
  function automatic string interleave_banks(input logic [95:0] header);
    return $sformatf(" (bank %0d, %0d, %0d or %0d by INTERLEAVE 0 to 3)", header[9:8],
                     header[11:10], header[15:14], header[17:16]);
  endfunction

  function automatic string bank_mismatch(input int b, input logic [BANK_BITS-1:0] r,
                                          input int slot, input int wslot);
    string s;
    logic [CHUNK_BITS-1:0] c;
    s = $sformatf("ch%0d slot %0d: got token %h err %b header %h", b, slot,
                  ch_hdr_token[b][14*slot +: 14], ch_hdr_err[b][slot],
                  ch_hdr[b][96*slot +: 96]);
    if (ch_hdr[b][96*slot +: 96] !== rec_header(r))
      s = {s, interleave_banks(ch_hdr[b][96*slot +: 96])};
    s = {s, $sformatf(", expected token %h err %b header %h", rec_token(r), rec_err(r),
                      rec_header(r))};
    if (rec_write(r)) begin
      c = exp_chunk[rec_chunk_index(r)];
      if (wslot > 1)
        s = {s, ", write with no chunk slot left"};
      else if (rec_chunk_index(r) == 0)
        s = {s, ", write whose chunk was never sent"};
      else
        s = {s, $sformatf("; chunk slot %0d valid %b token %h err %b data[63:0] %h,",
                          wslot, ch_chunk_valid[b][wslot], ch_chunk_token[b][14*wslot +: 14],
                          ch_chunk_err[b][wslot], ch_chunk[b][512*wslot +: 64]),
             $sformatf(" expected token %h err %b data[63:0] %h%s", c[525:512], c[526],
                       c[63:0], (ch_chunk[b][512*wslot +: 512] !== c[511:0]) ? " (data differs)" : "")};
    end
    return s;
  endfunction

  task automatic bank_beat(input int b);
    logic [1:0] hv;
    logic [1:0] cv;
    int         writes;
    int         k;
    logic [BANK_BITS-1:0] r;
    hv = ch_hdr_valid[b];
    cv = ch_chunk_valid[b];
    if (hv == 2'b10) fail($sformatf("ch%0d header slot 1 valid without slot 0", b));
    if (hv == 2'b00) fail($sformatf("ch%0d chunk valid without a header", b));
    writes = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (hv[slot]) begin
        k = bank_next[b];
        if (k >= bank_count[b])
          fail($sformatf("ch%0d unexpected header %h token %h%s", b, ch_hdr[b][96*slot +: 96],
                         ch_hdr_token[b][14*slot +: 14],
                         interleave_banks(ch_hdr[b][96*slot +: 96])));
        r = exp_bank[bank_rec[b][k]];
        if (!bank_matches(b, r, slot, writes) && discardable(rec_flit(r))) begin
          while (k < bank_count[b] && discardable(rec_flit(exp_bank[bank_rec[b][k]]))) begin
            if (k < must_bank[b])
              fail($sformatf("ch%0d token %h, presented at the link reset, was discarded", b,
                             rec_token(exp_bank[bank_rec[b][k]])));
            k++;
            if (fault != "uncounted_discards") discarded[b]++;
          end
          if (k >= bank_count[b])
            fail($sformatf("ch%0d unexpected header after a reset, token %h%s", b,
                           ch_hdr_token[b][14*slot +: 14],
                           interleave_banks(ch_hdr[b][96*slot +: 96])));
          r = exp_bank[bank_rec[b][k]];
        end
        if (!bank_matches(b, r, slot, writes))
          fail({"message differs: ", bank_mismatch(b, r, slot, writes)});
        if (k >= must_bank[b])
          check_discard(rec_flit(r), beat_since[b], $sformatf("ch%0d token %h", b, rec_token(r)));
        else if (discardable(rec_flit(r)))
          finished[b]++;
        bank_next[b] = k + 1;
        delivered[b]++;
        if (rec_write(r)) writes++;
        done_seq[done_count]   = rec_seq(r);
        done_is_io[done_count] = 1'b0;
        done_what[done_count]  = $sformatf("ch%0d token %h", b, rec_token(r));
        done_count++;
      end
    end
    if (cv != (writes == 0 ? 2'b00 : writes == 1 ? 2'b01 : 2'b11))
      fail($sformatf("ch%0d chunk valid %b for %0d write headers", b, cv, writes));
  endtask

  task automatic io_beat();
    int k;
    logic [IO_BITS-1:0] r;
    // A core reset may cut a flit after its first beat
    if (io_mid && io_mid_resets != core_resets) begin
      io_mid  = 1'b0;
      io_next = io_cur + 1;
      cut_flits++;
    end
    if (!io_mid) begin
      if (io_last) fail("io_last on the first beat of a flit");
      k = io_next;
      if (k >= io_count) fail($sformatf("unexpected io flit, token %h", io_token));
      r = exp_io[k + 1];
      if ((io_data !== r[1023:0] || io_token !== r[2061:2048] || io_err !== r[2062])
          && discardable(io_flit(r))) begin
        while (k < io_count && discardable(io_flit(exp_io[k + 1]))) begin
          if (k <= must_io)
            fail($sformatf("io token %h, presented at the link reset, was discarded",
                           exp_io[k + 1][2061:2048]));
          k++;
          if (fault != "uncounted_discards") discarded[PORT_IO]++;
        end
        if (k >= io_count) fail($sformatf("unexpected io flit after a reset, token %h", io_token));
        r = exp_io[k + 1];
      end
      if (io_data !== r[1023:0] || io_token !== r[2061:2048] || io_err !== r[2062])
        fail($sformatf("io first beat differs: got token %h err %b data[63:0] %h, expected token %h err %b data[63:0] %h",
                       io_token, io_err, io_data[63:0], r[2061:2048], r[2062], r[63:0]));
      if (k > must_io)
        check_discard(io_flit(r), beat_since[PORT_IO], $sformatf("io token %h", io_token));
      else if (discardable(io_flit(r)))
        finished[PORT_IO]++;
      io_cur        = k;
      io_mid        = 1'b1;
      io_mid_resets = core_resets;
      done_seq[done_count]   = io_seq(r);
      done_is_io[done_count] = 1'b1;
      done_what[done_count]  = $sformatf("io token %h", io_token);
      done_count++;
    end else begin
      r = exp_io[io_cur + 1];
      if (!io_last) fail("io flit cut: first beat again without io_last");
      if (io_data !== r[2047:1024] || io_token !== r[2061:2048] || io_err !== r[2062])
        fail($sformatf("io second beat differs: got token %h err %b data[63:0] %h, expected token %h err %b data[63:0] %h",
                       io_token, io_err, io_data[63:0], r[2061:2048], r[2062], r[1087:1024]));
      io_next = io_cur + 1;
      io_mid  = 1'b0;
      delivered[PORT_IO]++;
    end
  endtask

  // Ordering of the interface specification, 5.4: nothing passes a marked
  // message of the other path that was dispatched before it and is still owed
  task automatic check_order(input int n);
    logic [BANK_BITS-1:0] rb;
    logic [IO_BITS-1:0]   ri;
    if (done_is_io[n]) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = bank_next[b]; k < bank_count[b]; k++) begin
          rb = exp_bank[bank_rec[b][k]];
          if (rec_seq(rb) >= done_seq[n]) break;
          if (rec_mark(rb) && !discardable(rec_flit(rb)))
            fail($sformatf("order: %s delivered before marked ch%0d token %h", done_what[n], b,
                           rec_token(rb)));
        end
      end
    end else begin
      for (int k = io_next; k < io_count; k++) begin
        ri = exp_io[k + 1];
        if (io_seq(ri) >= done_seq[n]) break;
        if (ri[2063] && !discardable(io_flit(ri)))
          fail($sformatf("order: %s delivered before marked io token %h", done_what[n],
                         ri[2061:2048]));
      end
    end
  endtask

  task automatic core_check();
    bit reset_seen;
    bit any_valid;
    reset_seen       = core_resets != core_resets_seen;
    core_resets_seen = core_resets;

    if (!rst_core_n) begin
      for (int b = 0; b < 4; b++)
        if (ch_hdr_valid[b] !== 2'b00 || ch_chunk_valid[b] !== 2'b00)
          fail($sformatf("ch%0d valid in core reset", b));
      if (io_valid !== 1'b0) fail("io_valid in core reset");
      for (int p = 0; p < PORTS; p++) hold[p] = 1'b0;
      return;
    end

    for (int b = 0; b < 4; b++)
      if ($isunknown({ch_hdr_valid[b], ch_chunk_valid[b]}))
        fail($sformatf("ch%0d valid unknown", b));
    if ($isunknown(io_valid)) fail("io_valid unknown");

    // Beats held until transferred
    if (!reset_seen) begin
      for (int b = 0; b < 4; b++) begin
        if (hold[b]) begin
          if (ch_hdr_valid[b] !== held_hv[b] || ch_chunk_valid[b] !== held_cv[b])
            fail($sformatf("ch%0d valid changed before transfer (%b/%b to %b/%b)", b,
                           held_hv[b], held_cv[b], ch_hdr_valid[b], ch_chunk_valid[b]));
          for (int s = 0; s < 2; s++) begin
            if (held_hv[b][s] && (ch_hdr[b][96*s +: 96] !== held_hdr[b][96*s +: 96]
                                  || ch_hdr_token[b][14*s +: 14] !== held_ht[b][14*s +: 14]
                                  || ch_hdr_err[b][s] !== held_he[b][s]))
              fail($sformatf("ch%0d header slot %0d changed before transfer", b, s));
            if (held_cv[b][s] && (ch_chunk[b][512*s +: 512] !== held_ck[b][512*s +: 512]
                                  || ch_chunk_token[b][14*s +: 14] !== held_ct[b][14*s +: 14]
                                  || ch_chunk_err[b][s] !== held_ce[b][s]))
              fail($sformatf("ch%0d chunk slot %0d changed before transfer", b, s));
          end
        end
      end
      if (hold[PORT_IO] && (io_valid !== 1'b1 || io_data !== held_io_data
                            || io_last !== held_io_last || io_token !== held_io_token
                            || io_err !== held_io_err))
        fail("io beat withdrawn or changed before transfer");
    end

    for (int b = 0; b < 4; b++)
      if (!hold[b] || reset_seen) beat_since[b] = $realtime;
    if (!hold[PORT_IO] || reset_seen) beat_since[PORT_IO] = $realtime;

    // Transfers, io first so that a flit finished now counts as delivered
    done_count = 0;
    if (io_ready && io_valid) io_beat();
    for (int b = 0; b < 4; b++)
      if (ch_ready[b] && (ch_hdr_valid[b] != 2'b00 || ch_chunk_valid[b] != 2'b00))
        bank_beat(b);
    for (int n = 0; n < done_count; n++) check_order(n);

    // Beats left waiting
    for (int b = 0; b < 4; b++) begin
      any_valid = ch_hdr_valid[b] != 2'b00 || ch_chunk_valid[b] != 2'b00;
      hold[b]    = any_valid && !ch_ready[b];
      held_hv[b] = ch_hdr_valid[b];
      held_hdr[b] = ch_hdr[b];
      held_ht[b] = ch_hdr_token[b];
      held_he[b] = ch_hdr_err[b];
      held_cv[b] = ch_chunk_valid[b];
      held_ck[b] = ch_chunk[b];
      held_ct[b] = ch_chunk_token[b];
      held_ce[b] = ch_chunk_err[b];
    end
    hold[PORT_IO] = io_valid && !io_ready;
    held_io_data  = io_data;
    held_io_last  = io_last;
    held_io_token = io_token;
    held_io_err   = io_err;
  endtask

  always @(posedge clk_core) begin : core_monitor
    if (checks_on) core_check();
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite: reset checks and master
  // --------------------------------------------------------------------------
  always @(posedge clk_axi) begin : axi_monitor
    axi_last_edge = $realtime;
    if (axi_checks_on && !rst_axi_n) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0
          || axi_arready !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI4-Lite ready or valid high in AXI reset");
    end
  end

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, input int aw_lead, input bit at_once,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int n;
    bit bvalid;
    while (axi_busy) axi_edge();
    if (!at_once) axi_edge();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    if (aw_lead == 0) begin
      axi_wvalid = 1'b1;
      axi_wdata  = data;
      axi_wstrb  = strb;
    end
    aw_done = 1'b0;
    w_done  = 1'b0;
    n       = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_axi);
      n++;
      if (axi_bvalid) fail($sformatf("AXI bvalid before the write to 0x%02h was accepted", addr));
      if (axi_awvalid && axi_awready) begin
        aw_done         = 1'b1;
        axi_write_taken = $realtime;
      end
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      #(SKEW_NS);
      if (aw_done != w_done)
        fail($sformatf("AXI write address and data not accepted together (0x%02h)", addr));
      if (aw_done) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
      if (n == aw_lead) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strb;
      end
      if (n > 64) fail($sformatf("AXI write to 0x%02h not accepted", addr));
    end
    axi_bready = 1'b1;
    n = 0;
    do begin
      @(posedge clk_axi);
      n++;
      bvalid = axi_bvalid;
      resp   = axi_bresp;
      #(SKEW_NS);
      if (n > 64) fail($sformatf("AXI write to 0x%02h has no response", addr));
    end while (!bvalid);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    while (axi_busy) axi_edge();
    axi_read_now(addr, data, resp);
  endtask

  task automatic axi_read_now(input logic [7:0] addr, output logic [31:0] data,
                              output logic [1:0] resp);
    int n;
    bit handshake;
    bit rvalid;
    axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    n = 0;
    do begin
      @(posedge clk_axi);
      n++;
      if (axi_rvalid) fail($sformatf("AXI rvalid before the read of 0x%02h was accepted", addr));
      handshake = axi_arready;
      #(SKEW_NS);
      if (n > 64) fail($sformatf("AXI read of 0x%02h not accepted", addr));
    end while (!handshake);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    n = 0;
    do begin
      @(posedge clk_axi);
      n++;
      rvalid = axi_rvalid;
      data   = axi_rdata;
      resp   = axi_rresp;
      #(SKEW_NS);
      if (n > 64) fail($sformatf("AXI read of 0x%02h has no data", addr));
    end while (!rvalid);
    axi_rready = 1'b0;
  endtask

  // Address presented from the release of rst_axi_n. Section 7.4 asks for
  // acceptance in the first cycle after the two-stage synchronizer, which is
  // the third or fourth clk_axi edge depending on how arready is registered
  task automatic axi_first_access(input string after, input logic [7:0] addr,
                                  input logic [31:0] expected);
    int n;
    int accepted;
    bit handshake;
    bit rvalid;
    logic [31:0] data;
    logic [1:0]  resp;
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    n = 0;
    do begin
      @(posedge clk_axi);
      n++;
      if (axi_rvalid) fail("AXI rvalid before the first read was accepted");
      handshake = axi_arready;
      #(SKEW_NS);
      if (n > 16) fail($sformatf("AXI port not ready after %s", after));
    end while (!handshake);
    if (n < 3 || n > 4)
      fail($sformatf("AXI address accepted at edge %0d after %s ends, expected 3 or 4", n, after));
    accepted = n;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    n = 0;
    do begin
      @(posedge clk_axi);
      n++;
      rvalid = axi_rvalid;
      data   = axi_rdata;
      resp   = axi_rresp;
      #(SKEW_NS);
      if (n > 64) fail("AXI first read has no data");
    end while (!rvalid);
    if (data !== expected || resp !== 2'b00)
      fail($sformatf("read of 0x%02h accepted at edge %0d after %s gave %h resp %0d, expected %h",
                     addr, accepted, after, data, resp, expected));
    axi_rready = 1'b0;
  endtask

  task automatic axi_reset_pulse(input int cycles, input bit early, input logic [7:0] addr,
                                 input logic [31:0] expected);
    axi_edge();
    rst_axi_n = 1'b0;
    repeat (cycles - 1) axi_edge();
    if (early) begin
      axi_arvalid = 1'b1;
      axi_araddr  = addr;
    end
    axi_edge();
    rst_axi_n = 1'b1;
    axi_first_access("AXI reset", addr, expected);
    axi_busy = 1'b0;
  endtask

  task automatic link_edge();
    @(posedge clk_link);
    #(SKEW_NS);
  endtask

  task automatic axi_edge();
    @(posedge clk_axi);
    #(SKEW_NS);
  endtask

  // --------------------------------------------------------------------------
  // Link controller
  // --------------------------------------------------------------------------
  function automatic int chunk_credits();
    return returned_chunk_q - drv_spent_chunk;
  endfunction

  function automatic bit credits_cover(input logic [63:0] command, input int chunks_ahead);
    return returned_hdr_q - drv_spent_hdr >= int'(command[39:32])
        && chunk_credits() >= int'(command[43:40]) - chunks_ahead
        && returned_io_q - drv_spent_io >= int'(command[44]);
  endfunction

  // Data slots of writes already sent that the link controller still owes
  function automatic int owed_slots();
    return 4 * drv_waiting + (drv_position == 0 ? 0 : 4 - drv_position) - drv_prepaid;
  endfunction

  function automatic bit data_sendable();
    return owed_slots() > 0
        && ((drv_position + drv_prepaid) % 4 != 0 || chunk_credits() > 0);
  endfunction

  // Data slots already sent ahead are emptied when their half comes up.
  // Returns the slots emptied, and in starts the chunk starts among them.
  function automatic int strip_half(input logic [63:0] command, inout logic [1023:0] data,
                                    input int prepaid, input int position, output int starts);
    int n;
    starts = 0;
    n      = 0;
    if (!command[31]) return 0;
    for (int s = 1; s < 8; s++) begin
      if (n < prepaid && data[2*s+3 -: 2] == 2'd2) begin
        if ((position + n) % 4 == 0) starts++;
        data[2*s+3 -: 2] = 2'd0;
        n++;
      end
    end
    return n;
  endfunction

  // Chunk starts of the flit at stim_pc that were already sent ahead
  function automatic int flit_starts_ahead(input logic [63:0] command,
                                           input logic [1023:0] data);
    logic [1023:0] copy;
    logic [63:0]   next;
    int            n;
    int            starts;
    int            more;
    copy = data;
    n    = strip_half(command, copy, drv_prepaid, drv_position, starts);
    if (stim_pc >= stim_count) return starts;
    next = stim[stim_pc + 1][STIM_BITS-1:1024];
    if (int'(next[7:0]) == OP_HALF && next[8] && !next[9]) begin
      copy = stim[stim_pc + 1][1023:0];
      void'(strip_half(next, copy, drv_prepaid - n, int'(command[30:29]), more));
      starts += more;
    end
    return starts;
  endfunction

  // Next owed data slots of the case, up to a reset, a register write or a
  // malformed half, skipping those already sent ahead
  function automatic int find_ahead(input int limit);
    logic [63:0] c;
    int          skip;
    int          found;
    skip  = drv_prepaid;
    found = 0;
    for (int p = stim_pc; p <= stim_count && found < limit; p++) begin
      c = stim[p][STIM_BITS-1:1024];
      case (int'(c[7:0]))
        OP_HALF: begin
          if (c[15]) return found;
          if (c[31]) begin
            for (int s = 1; s < 8 && found < limit; s++) begin
              if (stim[p][2*s+3 -: 2] == 2'd2) begin
                if (skip > 0) begin
                  skip--;
                end else begin
                  ahead_slot[found] = stim[p][128*s +: 128];
                  found++;
                end
              end
            end
          end
        end
        OP_IDLE, OP_READY, OP_WAIT_CORE, OP_AXI_READ, OP_FIGURE_START, OP_FIGURE_END: ;
        default: return found;
      endcase
    end
    return found;
  endfunction

  task automatic offer_half(input logic [1023:0] data, input logic half, input logic start,
                            input logic [15:0] flit, input int headers, input int chunks,
                            input int io, output realtime edge_time);
    int n;
    bit accepted;
    flit_valid      = 1'b1;
    flit_data       = data;
    flit_half       = half;
    drv_spend_hdr   = 8'(headers);
    drv_spend_chunk = 4'(chunks);
    drv_spend_io    = io != 0;
    drv_start       = start;
    drv_flit        = flit;
    n = 0;
    do begin
      @(posedge clk_link);
      accepted  = flit_ready;
      edge_time = $realtime;
      #(SKEW_NS);
      n++;
      if (n > 100000) fail("half flit never accepted");
    end while (!accepted);
    drv_spent_hdr   += headers;
    drv_spent_chunk += chunks;
    drv_spent_io    += io;
    flit_valid       = 1'b0;
  endtask

  // One cache/mem flit of owed data slots, within the chunk credits held
  // and two chunk starts a half
  task automatic send_data_ahead(output bit sent);
    logic [1023:0] half_data [2];
    int            starts    [2];
    int            found;
    int            taken;
    int            position;
    int            credits;
    int            used;
    realtime       edge_time;
    found    = find_ahead(owed_slots() < 14 ? owed_slots() : 14);
    position = (drv_position + drv_prepaid) % 4;
    credits  = chunk_credits();
    taken    = 0;
    used     = 0;
    for (int h = 0; h < 2; h++) begin
      half_data[h] = 1024'(1);
      starts[h]    = 0;
      for (int s = 1; s < 8; s++) begin
        if (taken == found) break;
        if (position == 0 && (starts[h] == 2 || used == credits)) break;
        if (position == 0) begin
          starts[h]++;
          used++;
        end
        half_data[h][2*s+3 -: 2]    = 2'd2;
        half_data[h][128*s +: 128] = ahead_slot[taken];
        taken++;
        position = (position + 1) % 4;
      end
    end
    sent = taken > 0;
    if (!sent) return;
    offer_half(half_data[0], 1'b0, 1'b0, '0, 0, starts[0], 0, edge_time);
    offer_half(half_data[1], 1'b1, 1'b0, '0, 0, starts[1], 0, edge_time);
    drv_prepaid += taken;
    ahead_flits++;
  endtask

  task automatic send_half(input logic [63:0] command, input logic [1023:0] data);
    logic [1023:0] stripped_data;
    int            stripped;
    int            starts;
    bit            sent;
    int            waited;
    realtime       edge_time;
    // A second half that carries its own need waits for it. No data can go
    // ahead of it, because a flit is open.
    if (!command[9] && command[44:32] != '0) begin
      waited = 0;
      while (!credits_cover(command, 0)) begin
        flit_valid = 1'b0;
        link_edge();
        waited++;
        if (waited > 20000)
          fail($sformatf("second half of flit %0d never covered by credits", command[63:48]));
      end
    end
    if (command[9] && !command[10]) begin
      while (!credits_cover(command, flit_starts_ahead(command, data))) begin
        // Owed write data goes ahead of a flit that waits for a credit,
        // because it may be all that lets a bank free entries (5.1)
        if (data_sendable()) begin
          send_data_ahead(sent);
          if (sent) continue;
        end

        // Write data rule
        if (data_sendable())
          fail($sformatf("link controller holds %0d data slots of an earlier write behind flit %0d, which waits for a credit",
                         owed_slots(), command[63:48]));
        flit_valid = 1'b0;
        link_edge();
        if (figure_on && figure_halves > 0) figure_stalls++;
      end
    end
    if (drv_prepaid > 0 && command[15]) fail("data sent ahead past a malformed half");
    stripped_data = data;
    stripped = strip_half(command, stripped_data, drv_prepaid, drv_position, starts);
    offer_half(stripped_data, command[8], command[9], command[63:48], int'(command[23:16]),
               int'(command[27:24]) - starts, int'(command[28]), edge_time);
    drv_prepaid   -= stripped;
    drv_waiting    = int'(command[14:11]);
    drv_position   = int'(command[30:29]);
    last_flit_sent = int'(command[63:48]);
    if (figure_on) begin
      if (figure_halves == 0) figure_first = edge_time;
      figure_last = edge_time;
      figure_halves++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Drain: every message owed so far delivered, then credits back
  // --------------------------------------------------------------------------
  // Every message up to a flit delivered, or left behind by a reset
  function automatic bit bank_done_through(input int b, input int flit);
    logic [BANK_BITS-1:0] r;
    if (bank_next[b] < must_bank[b]) return 1'b0;
    for (int k = bank_next[b]; k < bank_count[b]; k++) begin
      r = exp_bank[bank_rec[b][k]];
      if (rec_flit(r) > flit) return 1'b1;
      if (!discardable(rec_flit(r))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit io_done_through(input int flit);
    logic [IO_BITS-1:0] r;
    if (io_mid && io_mid_resets == core_resets) return 1'b0;
    if (io_next <= must_io) return 1'b0;
    for (int k = io_next; k < io_count; k++) begin
      r = exp_io[k + 1];
      if (io_flit(r) > flit) return 1'b1;
      if (!discardable(io_flit(r))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit bank_done(input int b);
    return bank_done_through(b, last_flit_sent);
  endfunction

  function automatic bit io_done();
    return io_done_through(last_flit_sent);
  endfunction

  task automatic drain();
    int n;
    n = 0;
    while (!(bank_done(0) && bank_done(1) && bank_done(2) && bank_done(3) && io_done())) begin
      link_edge();
      n++;
      if (n > 10000) begin
        for (int b = 0; b < 4; b++)
          if (!bank_done(b))
            fail($sformatf("drain: ch%0d still owes token %h", b,
                           rec_token(exp_bank[bank_rec[b][bank_next[b]]])));
        fail($sformatf("drain: io port still owes token %h",
                       exp_io[io_next + 1][2061:2048]));
      end
    end
    repeat (48) link_edge();
    if (returned_hdr - mon_spent_hdr != GRANT_HEADER
        || returned_chunk - mon_spent_chunk != GRANT_CHUNK
        || returned_io - mon_spent_io != GRANT_IO)
      fail($sformatf("idle credits %0d/%0d/%0d, expected %0d/%0d/%0d",
                     returned_hdr - mon_spent_hdr, returned_chunk - mon_spent_chunk,
                     returned_io - mon_spent_io, GRANT_HEADER, GRANT_CHUNK, GRANT_IO));
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  task automatic load_case();
    logic [BANK_BITS-1:0] r;
    int b;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < BANK_DEPTH; i++) exp_bank[i] = '0;
    for (int i = 0; i < CHUNK_DEPTH; i++) exp_chunk[i] = '0;
    for (int i = 0; i < IO_DEPTH; i++) exp_io[i] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".bank.hex"}, exp_bank);
    $readmemh({"tests/cases/", test_name, ".chunk.hex"}, exp_chunk);
    $readmemh({"tests/cases/", test_name, ".io.hex"}, exp_io);
    stim_count = int'(stim[0][31:0]);
    bank_total = int'(exp_bank[0][31:0]);
    chunk_total = int'(exp_chunk[0][31:0]);
    io_count   = int'(exp_io[0][31:0]);
    if (stim_count == 0 || stim_count >= STIM_DEPTH || bank_total >= BANK_DEPTH
        || chunk_total >= CHUNK_DEPTH || io_count >= IO_DEPTH)
      fail($sformatf("case files for %s missing or too large", test_name));
    for (int i = 0; i < 4; i++) begin
      bank_count[i] = 0;
      bank_next[i]  = 0;
    end
    for (int i = 1; i <= bank_total; i++) begin
      r = exp_bank[i];
      b = rec_bank(r);
      bank_rec[b][bank_count[b]] = i;
      bank_count[b]++;
    end
    io_next = 0;

    // One expected message of the middle of a channel's list left out
    if (fault == "drop_message" && fault_port < 4 && bank_count[fault_port] > 1) begin
      b = fault_port;
      for (int k = bank_count[b] / 2; k < bank_count[b] - 1; k++)
        bank_rec[b][k] = bank_rec[b][k + 1];
      bank_count[b]--;
    end
  endtask

  task automatic power_up();
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    #0.1;
    rst_link_n = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    repeat (4) link_edge();
    checks_on     = 1'b1;
    axi_checks_on = 1'b1;
    repeat (16) link_edge();
    rst_link_n   = 1'b1;
    rst_core_n   = 1'b1;
    rst_axi_n    = 1'b1;
    resets_begun = resets_begun + 1;
    axi_busy = 1'b1;
    fork
      begin
        axi_first_access("power-up", 8'h00, ID_VALUE);
        axi_busy = 1'b0;
      end
    join_none
  endtask

  // Ports that a case names must present a beat with ready low as the reset
  // is asserted, else the case does not test what it claims
  task automatic check_presenting(input logic [4:0] ports, input string reset);
    for (int b = 0; b < 4; b++)
      if (ports[b] && (ch_hdr_valid[b] == 2'b00 || ch_ready[b] !== 1'b0))
        fail($sformatf("ch%0d presents no beat held at the %s reset", b, reset));
    if (ports[PORT_IO] && (io_valid !== 1'b1 || io_ready !== 1'b0))
      fail($sformatf("io port presents no beat held at the %s reset", reset));
    for (int p = 0; p < PORTS; p++) discarded_at_reset[p] = discarded[p];
  endtask

  // The beat each port presents when a link reset is asserted is either
  // transferred before the core side sees the reset or finished after it
  // (7.1), and an io flit whose first beat is presented finishes whole (5.3).
  // With +fault=keep_hidden the message behind that beat is expected too.
  task automatic record_presented();
    int extra;
    int k;
    extra = fault == "keep_hidden" ? 1 : 0;
    for (int b = 0; b < 4; b++) begin
      if (ch_hdr_valid[b] == 2'b00) continue;
      for (k = bank_next[b]; k < bank_count[b]; k++)
        if (rec_token(exp_bank[bank_rec[b][k]]) == ch_hdr_token[b][13:0]
            && rec_header(exp_bank[bank_rec[b][k]]) == ch_hdr[b][95:0])
          break;
      if (k < bank_count[b]) begin
        k = k + (ch_hdr_valid[b] == 2'b11 ? 2 : 1) + extra;
        if (k > must_bank[b]) must_bank[b] = k;
      end
    end
    if (io_valid === 1'b1) begin
      if (io_mid && io_mid_resets == core_resets) begin
        k = io_cur;
      end else begin
        for (k = io_next; k < io_count; k++)
          if (exp_io[k + 1][2061:2048] == io_token && exp_io[k + 1][1023:0] == io_data) break;
      end
      if (k < io_count && k + extra > must_io) must_io = k + extra;
    end
  endtask

  task automatic link_reset_assert();
    record_presented();
    flit_valid   = 1'b0;
    rst_link_n   = 1'b0;
    resets_begun = resets_begun + 1;
    last_reset_core = 1'b0;
    last_reset_time = $realtime;
    drv_spent_hdr   = 0;
    drv_spent_chunk = 0;
    drv_spent_io    = 0;
    if (drv_prepaid != 0) fail("data sent ahead across a link reset");
    drv_waiting  = 0;
    drv_position = 0;
  endtask

  // Releases the link reset after the first link edge from which the link
  // edge `after` edges later follows a clk_axi edge by at most window_ps, and
  // presents the write `lead` clk_axi edges before that clk_axi edge. Link
  // edge 1 is the first to sample rst_link_n high.
  task automatic reset_write(input int after, input int lead, input int window_ps,
                             input logic [7:0] addr, input logic [31:0] value,
                             input logic [1:0] expected);
    realtime axi_period;
    realtime now_edge;
    realtime target;
    realtime axi_before;
    realtime start;
    int      wait_edges;
    axi_period = 2.0 * CORE_PERIOD_CLK_NS;
    now_edge   = $realtime - SKEW_NS;
    wait_edges = 0;
    for (int k = 1; k < 200; k++) begin
      target     = now_edge + (k + after) * link_period_ns;
      axi_before = axi_last_edge
                 + $floor((target - axi_last_edge - 0.0005) / axi_period) * axi_period;
      start      = axi_before - (lead + 0.5) * axi_period;
      if (target - axi_before <= window_ps / 1000.0 + 0.0005 && start > $realtime) begin
        wait_edges = k;
        break;
      end
    end
    if (wait_edges == 0) fail("no link edge near a clk_axi edge for the reset write");
    write_done = 1'b0;
    fork
      begin
        logic [1:0] resp;
        #(start - $realtime);
        axi_write(addr, value, 4'hF, 0, 1'b0, resp);
        if (resp !== expected)
          fail($sformatf("AXI write to 0x%02h in a link reset: resp %0d, expected %0d", addr,
                         resp, expected));
        write_done = 1'b1;
      end
    join_none
    repeat (wait_edges) link_edge();
    rst_link_n = 1'b1;
    while (!write_done) link_edge();
    $display("link reset released after %0.3f ns, write to 0x%02h taken at %0.3f ns, %0.0f ps before link edge %0d",
             now_edge + wait_edges * link_period_ns, addr, axi_write_taken,
             (target - axi_write_taken) * 1000.0, after);
  endtask

  task automatic reset_reader(input logic [7:0] addr, input logic [31:0] first,
                              input logic [31:0] second);
    logic [31:0] value;
    logic [1:0]  resp;
    int          n;
    n = 0;
    while (!reads_stop) begin
      axi_read_now(addr, value, resp);
      n++;
      if (resp !== 2'b00 || (value !== first && value !== second))
        fail($sformatf("read %0d of 0x%02h around a link reset gave %h resp %0d, expected %h or %h",
                       n, addr, value, resp, first, second));
    end
    reads_active = 1'b0;
  endtask

  task automatic core_reset_pulse(input int pulse_ps);
    for (int b = 0; b < 4; b++) must_bank[b] = 0;
    must_io            = -1;
    rst_core_n         = 1'b0;
    resets_begun       = resets_begun + 1;
    core_resets        = core_resets + 1;
    last_reset_core    = 1'b1;
    last_reset_time    = $realtime;
    reset_returned_hdr = returned_hdr;
    reset_outstanding  = GRANT_HEADER - (returned_hdr - mon_spent_hdr);
    fork
      begin
        #(pulse_ps / 1000.0);
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic run_command(input logic [63:0] command, input logic [1023:0] data);
    logic [31:0] value;
    logic [1:0]  resp;
    int          cycles;
    int          flit;
    int          outstanding;
    int          returned;
    int          offset_ps;
    int          limit;
    string       pending;
    realtime     last_taken;
    real         figure;
    real         delay;
    case (int'(command[7:0]))
      OP_HALF: send_half(command, data);

      OP_IDLE: begin
        flit_valid = 1'b0;
        repeat (int'(data[31:0])) link_edge();
      end

      // With bit 88 the next write is presented as soon as this one's
      // response is taken
      OP_AXI_WRITE: begin
        last_taken = axi_write_taken;
        axi_write(data[7:0], data[63:32], data[67:64], int'(data[87:80]), axi_follow, resp);
        if (resp !== data[73:72])
          fail($sformatf("AXI write to 0x%02h: resp %0d, expected %0d", data[7:0], resp,
                         data[73:72]));
        if (axi_follow)
          $display("AXI writes to 0x%02h taken %0d clk_axi cycles apart at %0.3f ns", data[7:0],
                   int'((axi_write_taken - last_taken) / (2.0 * CORE_PERIOD_CLK_NS) + 0.5),
                   axi_write_taken);
        axi_follow = data[88];
        if (!axi_follow) link_edge();
      end

      OP_AXI_READ: begin
        axi_read(data[7:0], value, resp);
        if (resp !== data[105:104])
          fail($sformatf("AXI read of 0x%02h: resp %0d, expected %0d", data[7:0], resp,
                         data[105:104]));
        if ((value & data[95:64]) !== data[63:32])
          fail($sformatf("register 0x%02h reads %h, expected %h", data[7:0], value,
                         data[63:32]));
        link_edge();
      end

      OP_READY: begin
        for (int p = 0; p < PORTS; p++) begin
          if (data[p]) begin
            ready_mode[p] = int'(data[11:8]);
            ready_prob[p] = int'(data[23:16]);
            ready_left[p] = int'(data[63:32]);
          end
        end
      end

      OP_DRAIN: begin
        flit_valid = 1'b0;
        drain();
      end

      OP_LINK_RESET: begin
        check_presenting(data[36:32], "link");
        link_reset_assert();
        repeat (int'(data[31:0])) link_edge();
        rst_link_n = 1'b1;
      end

      // A link reset of at least bits [31:0] link cycles, released so that
      // link edge bits [39:32] after the release follows a clk_axi edge
      // by at most bits [55:48] ps. A register write (address [63:56], data
      // [95:64], response [97:96]) is presented bits [43:40] clk_axi edges
      // before that clk_axi edge.
      OP_RESET_WRITE: begin
        while (axi_busy) link_edge();
        flit_valid = 1'b0;
        link_reset_assert();
        repeat (int'(data[31:0])) link_edge();
        reset_write(int'(data[39:32]), int'(data[43:40]), int'(data[55:48]), data[63:56],
                    data[95:64], data[97:96]);
      end

      // A link reset of bits [31:0] link cycles, asserted bits [39:32] ps
      // before a clk_axi edge, while the register at bits [55:48] is read
      // back to back from one more than bits [43:40] clk_axi edges before
      // that edge to 8 link cycles after the release. Every read must
      // return bits [95:64] or bits [127:96].
      OP_RESET_READS: begin
        while (axi_busy) link_edge();
        flit_valid = 1'b0;
        reads_stop   = 1'b0;
        reads_active = 1'b1;
        fork
          reset_reader(data[55:48], data[95:64], data[127:96]);
        join_none
        offset_ps = int'(data[39:32]);
        delay     = 2.0 * CORE_PERIOD_CLK_NS - offset_ps / 1000.0;
        repeat (int'(data[43:40]) + 1) @(posedge clk_axi);
        #(delay);
        link_reset_assert();
        repeat (int'(data[31:0])) link_edge();
        rst_link_n = 1'b1;
        repeat (8) link_edge();
        reads_stop = 1'b1;
        while (reads_active) link_edge();
      end

      OP_CORE_RESET: begin
        check_presenting(data[36:32], "core");
        core_reset_pulse(int'(data[31:0]));
      end

      // A core reset once the last one has returned a number of header
      // credits, at an offset in ps after the next link edge. The offset must
      // stay below the link period less 200 ps, so that neither the reset
      // nor the inputs that follow it meet a link edge.
      OP_DISCARD_RESET: begin
        cycles = 0;
        while (!rst_core_n || returned_hdr - reset_returned_hdr < int'(data[47:32])) begin
          link_edge();
          cycles++;
          if (cycles > 5000)
            fail($sformatf("%0d header credits not returned after a core reset", data[47:32]));
        end
        offset_ps = int'(data[79:64]);
        #(offset_ps / 1000.0);
        outstanding = GRANT_HEADER - (returned_hdr - mon_spent_hdr);
        returned    = returned_hdr - reset_returned_hdr;
        $display("core reset %0.1f ns after the last: %0d header entries out at the last, %0d back since, %0d out now, flit %0s",
                 $realtime - last_reset_time, reset_outstanding, returned, outstanding,
                 last_half_accepted ? "closed" : "open");
        if (reset_outstanding < int'(data[111:96]))
          fail($sformatf("only %0d header entries out at the last core reset, expected %0d",
                         reset_outstanding, data[111:96]));
        if (data[81] && last_half_accepted) fail("no flit open at a core reset");
        if (data[80]) begin
          if (!(period_open && returned > 0 && outstanding > 0))
            fail($sformatf("core reset not during a discard (%0d returned, %0d out, link side %s)",
                           returned, outstanding, period_open ? "stopped" : "running"));
          if (discard_resets == 0 || outstanding < discard_fewest) discard_fewest = outstanding;
          if (discard_resets == 0 || outstanding > discard_most) discard_most = outstanding;
          discard_resets++;
        end
        core_reset_pulse(int'(data[31:0]));
      end

      // The first access reads ID, or with bit 32 the register in bits
      // [47:40], expecting bits [95:64], with the address presented from the
      // last clk_axi cycle of the reset
      OP_AXI_RESET: begin
        while (axi_busy) link_edge();
        axi_busy = 1'b1;
        fork
          axi_reset_pulse(int'(data[31:0]), data[32], data[32] ? data[47:40] : 8'h00,
                          data[32] ? data[95:64] : ID_VALUE);
        join_none
        link_edge();
      end

      OP_WAIT_CORE: begin
        flit_valid = 1'b0;
        repeat (int'(data[31:0])) @(posedge clk_core);
        link_edge();
      end

      OP_WAIT_IO_MID: begin
        flit_valid = 1'b0;
        cycles = 0;
        while (!(io_mid && io_valid && !io_ready)) begin
          link_edge();
          cycles++;
          if (cycles > 20000) fail("io port never held a second beat");
        end
      end

      OP_AHEAD_CHECK: begin
        if (ahead_flits - ahead_checked < int'(data[31:0]))
          fail($sformatf("%0d data flits sent ahead of a flit waiting for a credit, expected %0d or more",
                         ahead_flits - ahead_checked, data[31:0]));
        ahead_checked = ahead_flits;
      end

      // A release that 5.4 grants must have happened by this point
      OP_DELIVERED: begin
        flit = int'(data[47:32]);
        for (int b = 0; b < 4; b++)
          if (data[b] && !bank_done_through(b, flit))
            fail($sformatf("ch%0d still owes token %h of flit %0d or earlier", b,
                           rec_token(exp_bank[bank_rec[b][bank_next[b]]]), flit));
        if (data[PORT_IO] && !io_done_through(flit))
          fail($sformatf("io port still owes token %h of flit %0d or earlier",
                         exp_io[io_next + 1][2061:2048], flit));
      end

      // Ports resume after a reset: a time-out is a failure, never a pass
      OP_RESUME: begin
        flit_valid = 1'b0;
        flit   = int'(data[47:32]);
        cycles = 0;
        while (1) begin
          pending = "";
          for (int b = 0; b < 4; b++)
            if (data[b] && !bank_done_through(b, flit)) pending = {pending, $sformatf(" ch%0d", b)};
          if (data[PORT_IO] && !io_done_through(flit)) pending = {pending, " io"};
          if (pending == "") break;
          if (cycles >= int'(data[95:64]))
            fail($sformatf("no resume: flit %0d or earlier still owed on%s %0d link cycles after the reset",
                           flit, pending, cycles));
          link_edge();
          cycles++;
        end
        if (data[48]) begin
          for (int p = 0; p < PORTS; p++)
            if (data[p] && discarded[p] == discarded_at_reset[p])
              fail($sformatf("%s left no message undelivered at the reset",
                             p == PORT_IO ? "io port" : $sformatf("ch%0d", p)));
        end
      end

      // flit_ready high again within a bound after the core reset ends. With
      // +fault=tight_recovery the bound is halved.
      OP_RECOVERY: begin
        flit_valid = 1'b0;
        limit      = fault == "tight_recovery" ? int'(data[31:0]) / 2 : int'(data[31:0]);
        while (!rst_core_n) link_edge();
        cycles = 0;
        while (period_open || seen_begun != resets_begun) begin
          if (cycles >= limit)
            fail($sformatf("flit_ready not back %0d link cycles after the core reset", cycles));
          link_edge();
          cycles++;
        end
        $display("flit_ready back %0d link cycles after the core reset (bound %0d)", cycles,
                 limit);
      end

      OP_FIGURE_START: begin
        figure_on     = 1'b1;
        figure_halves = 0;
        figure_stalls = 0;
      end

      // With bit 32 the window must hold at most the link cycles per flit
      // of bits [31:0] (in thousandths) and no credit stall. +fault=tight_figure
      // takes 0.1 off that bound and holds every window to 1.9.
      OP_FIGURE_END: begin
        figure_on = 1'b0;
        if (figure_halves < 2) fail("figure window holds no flit");
        figure = ((figure_last - figure_first) / link_period_ns + 1.0) / (figure_halves / 2.0);
        $display("figure window: %0d flits, %0.3f link cycles per flit, %0d credit stall cycles",
                 figure_halves / 2, figure, figure_stalls);
        if (figure_runs == 0 || figure > figure_worst) figure_worst = figure;
        figure_runs++;
        limit = data[32] ? int'(data[31:0]) : 2000;
        if (fault == "tight_figure") limit = limit - 100;
        if ((data[32] || fault == "tight_figure")
            && (figure > limit / 1000.0 + 1.0e-9 || figure_stalls > 0))
          fail($sformatf("%0.3f link cycles per flit with %0d credit stall cycles, bound %0.3f and none",
                         figure, figure_stalls, limit / 1000.0));
      end

      OP_END: begin
        for (int p = 0; p < PORTS; p++) begin
          if (delivered[p] == 0)
            fail($sformatf("%s saw no traffic", p == PORT_IO ? "io port" : $sformatf("ch%0d", p)));
          $display("%-3s delivered %4d, left undelivered at resets %3d, ready low at most %4d core cycles",
                   p == PORT_IO ? "io" : $sformatf("ch%0d", p), delivered[p], discarded[p],
                   low_longest[p]);
        end
        if (cut_flits > 0) $display("io flits cut by a core reset: %0d", cut_flits);
        if (finished.sum() > 0)
          $display("finished after a link reset: %0d, %0d, %0d and %0d headers, %0d io flits",
                   finished[0], finished[1], finished[2], finished[3], finished[PORT_IO]);
        if (ahead_flits > 0)
          $display("data flits sent ahead of a flit waiting for a credit: %0d", ahead_flits);
        if (discard_resets > 0)
          $display("core resets during a discard: %0d, with %0d to %0d header entries out",
                   discard_resets, discard_fewest, discard_most);
        ended = 1'b1;
        if (!failed)
          $display("%s: %0d commands, %0d bank and %0d io messages checked", test_name,
                   stim_count, bank_total, io_count);
      end

      default: fail($sformatf("unknown command %0d", command[7:0]));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Bench state at each power-up
  // --------------------------------------------------------------------------
  task automatic bench_init();
    flit_valid  = 1'b0;
    flit_data   = '0;
    flit_half   = 1'b0;
    ch_ready    = 4'hF;
    io_ready    = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    drv_spend_hdr   = '0;
    drv_spend_chunk = '0;
    drv_spend_io    = 1'b0;
    drv_start       = 1'b0;
    drv_flit        = '0;
    checks_on       = 1'b0;
    axi_checks_on   = 1'b0;
    failed          = 1'b0;
    ended           = 1'b0;
    axi_busy        = 1'b0;
    axi_follow      = 1'b0;
    axi_write_taken = 0.0;
    resets_begun    = 0;
    core_resets     = 0;
    last_reset_core = 1'b0;
    last_reset_time = 0.0;
    core_resets_seen = 0;
    seen_begun      = 0;
    period_open     = 1'b0;
    ready_low_seen  = 1'b0;
    period_start    = 0;
    epoch_now       = 0;
    grant_phase     = 1'b1;
    grant_last_nonzero = -2;
    last_half_accepted = 1'b1;
    link_cycle      = 0;
    last_flit_sent  = 0;
    returned_hdr    = 0;
    returned_chunk  = 0;
    returned_io     = 0;
    mon_spent_hdr   = 0;
    mon_spent_chunk = 0;
    mon_spent_io    = 0;
    drv_spent_hdr   = 0;
    drv_spent_chunk = 0;
    drv_spent_io    = 0;
    drv_waiting     = 0;
    drv_position    = 0;
    drv_prepaid     = 0;
    ahead_flits     = 0;
    ahead_checked   = 0;
    stim_pc         = 0;
    figure_on       = 1'b0;
    figure_halves   = 0;
    figure_stalls   = 0;
    io_mid          = 1'b0;
    io_cur          = 0;
    io_mid_resets   = 0;
    done_count      = 0;
    for (int b = 0; b < 4; b++) must_bank[b] = 0;
    must_io = -1;
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      discarded_at_reset[p] = 0;
      finished[p]   = 0;
      ready_prob[p] = 255;
      ready_left[p] = 0;
      hold[p]       = 1'b0;
      beat_since[p] = 0.0;
      delivered[p]  = 0;
      discarded[p]  = 0;
      low_run[p]    = 0;
      low_longest[p] = 0;
    end
    cut_flits = 0;
    reset_returned_hdr = 0;
    reset_outstanding  = 0;
    discard_resets     = 0;
    discard_fewest     = 0;
    discard_most       = 0;
    for (int f = 0; f < FLIT_DEPTH; f++) flit_epoch[f] = -1;
    lfsr = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) lfsr = lfsr ^ seed;
    end
  endtask

  // Each case runs from a power-up of its own, so that +then can add a
  // case to a run without adding a run
  task automatic run_case(input string name);
    test_name = name;
    bench_init();
    load_case();
    deadline = $realtime + watchdog_us * 1000.0;
    power_up();
    for (stim_pc = 1; stim_pc <= stim_count && !ended && !failed; stim_pc++)
      run_command(stim[stim_pc][STIM_BITS-1:1024], stim[stim_pc][1023:0]);
    if (!ended) fail("case ended without END");
  endtask

  initial begin : main
    string then_name;

    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("fault_port=%d", fault_port)) fault_port = 0;
    watchdog_us = 50.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    deadline = watchdog_us * 1000.0;
    fork
      forever begin
        #1000.0;
        if ($realtime > deadline) fail($sformatf("watchdog at command %0d", stim_pc));
      end
    join_none

    figure_runs  = 0;
    figure_worst = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    run_case(test_name);
    if (then_name != "" && !failed) begin
      repeat (8) link_edge();
      run_case(then_name);
    end
    if (!failed && figure_runs > 0)
      $display("FIGURE link_cycles_per_flit %0.3f", figure_worst);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
