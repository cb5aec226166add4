// ----------------------------------------------------------------------------
// reset_phase_tb.sv : one-domain resets late in a busy core cycle
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_phase_tb;

  // The core clock runs at 740 ps, the period rounded to the simulator's
  // step, so that every edge falls on a known time and a phase is exact.
  localparam real LINK_PERIOD_NS = 1.0;
  localparam real CORE_PERIOD_NS = 0.740;
  localparam real SKEW_NS        = 0.05;

  localparam int GRANT_HEADER = 256;
  localparam int GRANT_CHUNK  = 256;
  localparam int GRANT_IO     = 64;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_link;
  logic clk_core;
  logic clk_axi;

  initial begin
    clk_link = 1'b0;
    forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
  end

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

  // ==========================================================================
  // Design under test
  // ==========================================================================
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

  // Bank 0's port as the design drives it. In the bad run a faulty stage
  // stands between it and the checked port.
  logic [1:0]     port_hdr_valid;
  logic [191:0]   port_hdr;
  logic [27:0]    port_hdr_token;
  logic [1:0]     port_hdr_err;
  logic [1:0]     port_chunk_valid;
  logic [1023:0]  port_chunk;
  logic [27:0]    port_chunk_token;
  logic [1:0]     port_chunk_err;
  logic           port_ready;

  logic           axi_awready;
  logic           axi_wready;
  logic           axi_bvalid;
  logic [1:0]     axi_bresp;
  logic           axi_arready;
  logic           axi_rvalid;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;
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
    .ch0_hdr_valid     (port_hdr_valid),
    .ch0_hdr           (port_hdr),
    .ch0_hdr_token     (port_hdr_token),
    .ch0_hdr_err       (port_hdr_err),
    .ch0_chunk_valid   (port_chunk_valid),
    .ch0_chunk         (port_chunk),
    .ch0_chunk_token   (port_chunk_token),
    .ch0_chunk_err     (port_chunk_err),
    .ch0_ready         (port_ready),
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
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (8'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (8'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (21'd0),
    .scan_out          (scan_out)
  );

`ifdef PHASE_FAULT
  rx_phase_fault u_fault (
    .clk_core   (clk_core),
    .rst_link_n (rst_link_n),
    .rst_core_n (rst_core_n),
    .in_valid   ({port_chunk_valid, port_hdr_valid}),
    .in_data    ({port_chunk_err, port_chunk_token, port_chunk, port_hdr_err, port_hdr_token, port_hdr}),
    .in_ready   (port_ready),
    .out_valid  ({ch_chunk_valid[0], ch_hdr_valid[0]}),
    .out_data   ({ch_chunk_err[0], ch_chunk_token[0], ch_chunk[0], ch_hdr_err[0], ch_hdr_token[0], ch_hdr[0]}),
    .out_ready  (ch_ready[0])
  );
`else
  assign ch_hdr_valid[0]   = port_hdr_valid;
  assign ch_hdr[0]         = port_hdr;
  assign ch_hdr_token[0]   = port_hdr_token;
  assign ch_hdr_err[0]     = port_hdr_err;
  assign ch_chunk_valid[0] = port_chunk_valid;
  assign ch_chunk[0]       = port_chunk;
  assign ch_chunk_token[0] = port_chunk_token;
  assign ch_chunk_err[0]   = port_chunk_err;
  assign port_ready        = ch_ready[0];
`endif

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int    seed;
  string label;
  int    errors;
  int    events;
  int    beats_checked;
  int    held_checked;

  task automatic miss(input string message);
    errors++;
    $display("MISS %0.3f ns %s: %s", $realtime, label, message);
    $display("reset-phase: FAIL (%s seed %0d)", label, seed);
    $error("reset phase sweep failed");
    $finish;
  endtask

  function automatic logic [31:0] mix(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================
  // Every field of a message is drawn from its number, so a beat can be
  // judged on its own: each header, chunk and io half must be exactly the
  // one its number gives. Numbers of header messages are 14 bits, in the
  // tag field [67:54].
  logic [13:0] next_message;
  logic [15:0] next_io;
  bit          is_write [logic [13:0]];

  function automatic logic [95:0] header_of(input logic [13:0] number, input int bank, input bit write);
    logic [95:0] header;
    for (int word = 0; word < 3; word++) header[32*word +: 32] = mix({18'h2_a5a5, number} + word);
    header[3:0]   = write ? 4'd8 + 4'(header[2:0]) : 4'(header[2:0]);
    header[4]     = 1'b0;
    header[7:5]   = 3'd0;
    header[9:8]   = 2'(bank);
    header[67:54] = number;
    return header;
  endfunction

  function automatic logic [511:0] chunk_of(input logic [13:0] number);
    logic [511:0] chunk;
    for (int word = 0; word < 16; word++) chunk[32*word +: 32] = mix({18'h1_c3c3, number} ^ (word << 24));
    return chunk;
  endfunction

  function automatic logic [1023:0] io_half_of(input logic [15:0] number, input bit second);
    logic [1023:0] half;
    for (int word = 0; word < 32; word++) half[32*word +: 32] = mix({15'h3a3a, second, number} ^ (word << 20));
    if (!second) begin
      half[1:0]   = 2'd2;
      half[2]     = 1'b0;
      half[31:16] = number;
    end else begin
      half[15:0]  = number;
    end
    return half;
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================
  // The link controller's count restarts at a link reset. At no time may it
  // hold more credits than the initial grant.
  int returned_hdr, returned_chunk, returned_io;
  int spent_hdr, spent_chunk, spent_io;

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      returned_hdr   = 0;
      returned_chunk = 0;
      returned_io    = 0;
      spent_hdr      = 0;
      spent_chunk    = 0;
      spent_io       = 0;
    end else begin
      if ($isunknown({credit_hdr, credit_chunk, credit_io}))
        miss($sformatf("credits unknown: %b %b %b", credit_hdr, credit_chunk, credit_io));
      returned_hdr   += int'(credit_hdr);
      returned_chunk += int'(credit_chunk);
      returned_io    += int'(credit_io);
      if (returned_hdr - spent_hdr > GRANT_HEADER)
        miss($sformatf("header credits held %0d, more than the grant", returned_hdr - spent_hdr));
      if (returned_chunk - spent_chunk > GRANT_CHUNK)
        miss($sformatf("chunk credits held %0d, more than the grant", returned_chunk - spent_chunk));
      if (returned_io - spent_io > GRANT_IO)
        miss($sformatf("io credits held %0d, more than the grant", returned_io - spent_io));
    end
  end

  // ==========================================================================
  // Link controller
  // ==========================================================================
  task automatic offer_half(input logic [1023:0] data, input bit second);
    flit_valid = 1'b1;
    flit_data  = data;
    flit_half  = second;
    do @(posedge clk_link); while (flit_ready !== 1'b1);
    #(SKEW_NS);
    flit_valid = 1'b0;
    flit_data  = 'x;
    flit_half  = 1'bx;
  endtask

  // Each half: write header, its four data slots, read header.
  function automatic logic [1023:0] cache_half(input int bank);
    logic [1023:0] half;
    logic [511:0]  chunk;
    half        = '0;
    half[1:0]   = 2'd1;
    half[5:4]   = 2'd1;
    half[13:6]  = 8'b10_10_10_10;
    half[15:14] = 2'd1;
    chunk = chunk_of(next_message);
    is_write[next_message] = 1'b1;
    half[128 +: 128] = {32'd0, header_of(next_message, bank, 1'b1)};
    for (int slot = 0; slot < 4; slot++) half[128*(slot+2) +: 128] = chunk[128*slot +: 128];
    next_message++;
    is_write[next_message] = 1'b0;
    half[768 +: 128] = {32'd0, header_of(next_message, bank, 1'b0)};
    next_message++;
    return half;
  endfunction

  task automatic send_cache(input int bank);
    while (returned_hdr - spent_hdr < 4 || returned_chunk - spent_chunk < 2) begin
      @(posedge clk_link);
      #(SKEW_NS);
    end
    spent_hdr   += 4;
    spent_chunk += 2;
    offer_half(cache_half(bank), 1'b0);
    offer_half(cache_half(bank), 1'b1);
  endtask

  task automatic send_io();
    while (returned_io - spent_io < 1) begin
      @(posedge clk_link);
      #(SKEW_NS);
    end
    spent_io += 1;
    offer_half(io_half_of(next_io, 1'b0), 1'b0);
    offer_half(io_half_of(next_io, 1'b1), 1'b1);
    next_io++;
  endtask

  // ==========================================================================
  // Channel port checks
  // ==========================================================================
  // A presented beat must be a beat as paired: known fields, headers and
  // chunks exactly as sent, the chunk of the j-th write header in chunk slot
  // j with that header's token, no error flag, messages in link order and
  // none twice. It must be held until transferred. Only a core reset may
  // take its valids away (interface specification, 7.2).
  logic [1:0]   last_hdr_valid   [4];
  logic [191:0] last_hdr         [4];
  logic [27:0]  last_hdr_token   [4];
  logic [1:0]   last_chunk_valid [4];
  logic [1023:0] last_chunk      [4];
  logic [27:0]  last_chunk_token [4];
  bit           last_pending     [4];
  int           last_number      [4];
  // From the fall of the core reset to its release the ports are not
  // judged beat by beat: the valids fall as the reset reaches them, and
  // must all be low from the second edge on.
  bit           core_reset_seen;
  int           core_reset_edges;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;

  task automatic check_channel(input int n);
    logic [13:0] number;
    logic [13:0] write_number [2];
    logic [13:0] write_token  [2];
    int          writes;
    string       where;
    where = $sformatf("ch%0d", n);
    if ($isunknown({ch_hdr_valid[n], ch_chunk_valid[n]}))
      miss($sformatf("%s valids unknown: hdr %b chunk %b", where, ch_hdr_valid[n], ch_chunk_valid[n]));
    if (core_reset_seen) begin
      if (core_reset_edges >= 2 && (ch_hdr_valid[n] != 2'b00 || ch_chunk_valid[n] != 2'b00))
        miss($sformatf("%s valids %b %b in the core reset", where, ch_hdr_valid[n], ch_chunk_valid[n]));
      last_pending[n] = 1'b0;
      return;
    end

    // held until transferred
    if (last_pending[n]) begin
      if (ch_hdr_valid[n] !== last_hdr_valid[n] || ch_chunk_valid[n] !== last_chunk_valid[n])
        miss($sformatf("%s valids changed without a transfer: hdr %b to %b, chunk %b to %b", where,
                       last_hdr_valid[n], ch_hdr_valid[n], last_chunk_valid[n], ch_chunk_valid[n]));
      for (int slot = 0; slot < 2; slot++) begin
        if (last_hdr_valid[n][slot] && (ch_hdr[n][96*slot +: 96] !== last_hdr[n][96*slot +: 96]
                                        || ch_hdr_token[n][14*slot +: 14] !== last_hdr_token[n][14*slot +: 14]))
          miss($sformatf("%s header slot %0d changed without a transfer", where, slot));
        if (last_chunk_valid[n][slot] && (ch_chunk[n][512*slot +: 512] !== last_chunk[n][512*slot +: 512]
                                          || ch_chunk_token[n][14*slot +: 14] !== last_chunk_token[n][14*slot +: 14]))
          miss($sformatf("%s chunk slot %0d changed without a transfer", where, slot));
      end
      held_checked++;
    end

    last_pending[n]     = (ch_hdr_valid[n] != 2'b00 || ch_chunk_valid[n] != 2'b00) && ch_ready[n] !== 1'b1;
    last_hdr_valid[n]   = ch_hdr_valid[n];
    last_hdr[n]         = ch_hdr[n];
    last_hdr_token[n]   = ch_hdr_token[n];
    last_chunk_valid[n] = ch_chunk_valid[n];
    last_chunk[n]       = ch_chunk[n];
    last_chunk_token[n] = ch_chunk_token[n];
    if (ch_hdr_valid[n] == 2'b00 && ch_chunk_valid[n] == 2'b00) return;

    // the beat as paired
    if (ch_hdr_valid[n][0] !== 1'b1)
      miss($sformatf("%s beat without header slot 0: hdr %b chunk %b", where, ch_hdr_valid[n], ch_chunk_valid[n]));
    writes = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (!ch_hdr_valid[n][slot]) continue;
      number = ch_hdr[n][96*slot + 54 +: 14];
      if ($isunknown({ch_hdr[n][96*slot +: 96], ch_hdr_token[n][14*slot +: 14], ch_hdr_err[n][slot]}))
        miss($sformatf("%s header slot %0d has unknown bits", where, slot));
      if (!is_write.exists(number))
        miss($sformatf("%s header slot %0d carries message %0d, never sent", where, slot, number));
      if (ch_hdr[n][96*slot +: 96] !== header_of(number, n, is_write[number]))
        miss($sformatf("%s header slot %0d is not message %0d as sent: %h", where, slot, number,
                       ch_hdr[n][96*slot +: 96]));
      if (ch_hdr_err[n][slot] !== 1'b0)
        miss($sformatf("%s header slot %0d flagged in error", where, slot));
      if (int'(number) <= last_number[n] && last_number[n] - int'(number) < 8192)
        miss($sformatf("%s message %0d after message %0d: out of order or twice", where, number, last_number[n]));
      if (ch_ready[n] === 1'b1) last_number[n] = number;
      if (is_write[number]) begin
        write_number[writes] = number;
        write_token[writes]  = ch_hdr_token[n][14*slot +: 14];
        writes++;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (ch_chunk_valid[n][slot] !== (slot < writes))
        miss($sformatf("%s chunk valids %b for %0d write headers", where, ch_chunk_valid[n], writes));
      if (slot >= writes) continue;
      if (ch_chunk[n][512*slot +: 512] !== chunk_of(write_number[slot]))
        miss($sformatf("%s chunk slot %0d is not the chunk of message %0d", where, slot, write_number[slot]));
      if (ch_chunk_token[n][14*slot +: 14] !== write_token[slot])
        miss($sformatf("%s chunk slot %0d token %h, its header's %h", where, slot,
                       ch_chunk_token[n][14*slot +: 14], write_token[slot]));
      if (ch_chunk_err[n][slot] !== 1'b0)
        miss($sformatf("%s chunk slot %0d flagged in error", where, slot));
    end
    beats_checked++;
  endtask

  // ==========================================================================
  // io port checks
  // ==========================================================================
  // The same rules for io beats: each half exactly as sent with one token
  // for both beats, the second beat right after the first, flits in order
  // and none twice.
  logic          io_last_valid;
  logic [1023:0] io_last_data;
  logic          io_last_last;
  logic [13:0]   io_last_token;
  bit            io_pending;
  bit            io_first_taken;
  logic [15:0]   io_first_number;
  logic [13:0]   io_first_token;
  int            io_last_number;

  task automatic check_io();
    logic [15:0] number;
    if ($isunknown(io_valid)) miss("io_valid unknown");
    if (core_reset_seen) begin
      if (core_reset_edges >= 2 && io_valid !== 1'b0) miss("io_valid in the core reset");
      io_pending     = 1'b0;
      io_first_taken = 1'b0;
      return;
    end

    // held until transferred
    if (io_pending) begin
      if (io_valid !== 1'b1)
        miss("io_valid withdrawn without a transfer");
      else if (io_data !== io_last_data || io_last !== io_last_last || io_token !== io_last_token)
        miss("io beat changed without a transfer");
      held_checked++;
    end

    io_pending    = io_valid === 1'b1 && io_ready !== 1'b1;
    io_last_data  = io_data;
    io_last_last  = io_last;
    io_last_token = io_token;
    if (io_valid !== 1'b1) return;

    if ($isunknown({io_data, io_last, io_token, io_err})) miss("io beat has unknown bits");
    number = io_last ? io_data[15:0] : io_data[31:16];
    if (io_err !== 1'b0) miss($sformatf("io flit %0d flagged in error", number));
    if (io_data !== io_half_of(number, io_last))
      miss($sformatf("io beat (last %b) is not flit %0d as sent", io_last, number));
    if (io_first_taken && (!io_last || number !== io_first_number || io_token !== io_first_token))
      miss($sformatf("io flit %0d cut: next beat is flit %0d, last %b", io_first_number, number, io_last));
    if (!io_first_taken && io_last)
      miss($sformatf("second beat of io flit %0d without its first", number));
    if (!io_last && int'(number) <= io_last_number && io_last_number - int'(number) < 32768)
      miss($sformatf("io flit %0d after flit %0d: out of order or twice", number, io_last_number));
    if (io_ready === 1'b1) begin
      io_first_taken  = !io_last;
      io_first_number = number;
      io_first_token  = io_token;
      if (!io_last) io_last_number = number;
    end
    beats_checked++;
  endtask

  bit checking;

  always @(posedge clk_core) begin
    if (checking) begin
      for (int n = 0; n < 4; n++) check_channel(n);
      check_io();
    end
    if (rst_core_n === 1'b1) core_reset_seen = 1'b0;
    core_reset_edges = core_reset_seen ? core_reset_edges + 1 : 0;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
    #(SKEW_NS);
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    #(SKEW_NS);
  endtask

  task automatic wait_flit_ready(input string after);
    for (int n = 0; n < 4000; n++) begin
      @(posedge clk_link);
      if (flit_ready === 1'b1) begin
        #(SKEW_NS);
        return;
      end
    end
    miss($sformatf("flit_ready did not rise after %s", after));
  endtask

  // Idle: every credit back with the link controller
  task automatic wait_idle(input string after);
    for (int n = 0; n < 4000; n++) begin
      @(posedge clk_link);
      if (returned_hdr - spent_hdr == GRANT_HEADER && returned_chunk - spent_chunk == GRANT_CHUNK
          && returned_io - spent_io == GRANT_IO) begin
        link_cycles(20);
        if (returned_hdr - spent_hdr == GRANT_HEADER && returned_chunk - spent_chunk == GRANT_CHUNK
            && returned_io - spent_io == GRANT_IO)
          return;
      end
    end
    miss($sformatf("credits held after %s: header %0d chunk %0d io %0d, grants %0d %0d %0d", after,
                   returned_hdr - spent_hdr, returned_chunk - spent_chunk, returned_io - spent_io,
                   GRANT_HEADER, GRANT_CHUNK, GRANT_IO));
  endtask

  // Traffic must still flow on the port after the event.
  task automatic prove_channel(input int bank);
    int previous;
    previous = beats_checked;
    send_cache(bank);
    link_cycles(60);
    if (beats_checked == previous) miss($sformatf("no beat on ch%0d after the reset", bank));
  endtask

  task automatic prove_io();
    int previous;
    previous = beats_checked;
    send_io();
    link_cycles(60);
    if (beats_checked < previous + 2) miss("no io flit after the reset");
  endtask

  // The reset falls phase ns before core edge `edges` after the port's
  // ready rises, and is held for 8 ns.
  task automatic fall_and_release(input bit link, input int edges, input real phase);
    repeat (edges - 1) @(posedge clk_core);
    #(CORE_PERIOD_NS - phase);
    if (link) rst_link_n = 1'b0;
    else rst_core_n = 1'b0;
    @(posedge clk_core);
  endtask

  task automatic release_reset(input bit link);
    #(8.0 + 0.137);
    if (link) rst_link_n = 1'b1;
    else rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- case A and C
  // Bank n holds a backlog with its port stopped. The port is then let run,
  // so its lanes are read and beats are paired in every core cycle, and the
  // reset falls late in one of those cycles. For the link reset the port
  // stops again just after that edge, so that the beat then presented must
  // be held.
  localparam int BACKLOG_FLITS = 24;

  task automatic channel_event(input string name, input bit link, input int n, input int edges, input real phase);
    label = $sformatf("case %s ch%0d edge %0d phase %0d ps", name, n, edges, $rtoi(phase * 1000.0 + 0.5));
    ch_ready[n] = 1'b0;
    repeat (BACKLOG_FLITS) send_cache(n);
    link_cycles(30);
    core_edge();
    ch_ready[n] = 1'b1;
    fall_and_release(link, edges, phase);
    if (link) begin
      #(SKEW_NS);
      ch_ready[n] = 1'b0;
      repeat (6) core_edge();
      ch_ready[n] = 1'b1;
    end
    release_reset(link);
    wait_flit_ready(label);
    wait_idle(label);
    prove_channel(n);
    wait_idle(label);
    events++;
  endtask

  // ---------------------------------------------------------------- case B
  // The io port holds a backlog of flits, then runs; the link reset falls
  // late in a cycle that transfers a first or a second beat, and the port
  // stops just after that edge.
  localparam int BACKLOG_IO = 12;

  task automatic io_event(input int edges, input real phase);
    label = $sformatf("case B io edge %0d phase %0d ps", edges, $rtoi(phase * 1000.0 + 0.5));
    io_ready = 1'b0;
    repeat (BACKLOG_IO) send_io();
    link_cycles(30);
    core_edge();
    io_ready = 1'b1;
    fall_and_release(1'b1, edges, phase);
    #(SKEW_NS);
    io_ready = 1'b0;
    repeat (6) core_edge();
    io_ready = 1'b1;
    release_reset(1'b1);
    wait_flit_ready(label);
    wait_idle(label);
    prove_io();
    wait_idle(label);
    events++;
  endtask

  // ---------------------------------------------------------------- sweep
  // +phases=N phases from +phase_first to +phase_last (ns before the edge)
  // +bank=N keeps every channel event on bank N.
  int  phases;
  real phase_first, phase_last;
  string cases;
  int  bank;

  initial begin
    real phase;
    int  n;
    errors        = 0;
    events        = 0;
    beats_checked = 0;
    held_checked  = 0;
    checking      = 1'b0;
    label         = "power-up";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phases=%d", phases)) phases = 45;
    if (!$value$plusargs("phase_first=%f", phase_first)) phase_first = 0.010;
    if (!$value$plusargs("phase_last=%f", phase_last)) phase_last = 0.450;
    if (!$value$plusargs("cases=%s", cases)) cases = "ACB";
    if (!$value$plusargs("bank=%d", bank)) bank = -1;

    flit_valid = 1'b0;
    flit_data  = 'x;
    flit_half  = 1'bx;
    ch_ready   = 4'b0000;
    io_ready   = 1'b0;
    next_message = '0;
    next_io      = '0;
    for (int k = 0; k < 4; k++) begin
      last_number[k]  = -1;
      last_pending[k] = 1'b0;
    end
    io_last_number = -1;
    io_pending     = 1'b0;
    io_first_taken = 1'b0;

    // power-up, all three resets together
    rst_link_n = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    link_cycles(12);
    #0.37;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    wait_flit_ready("power-up");
    wait_idle("power-up");
    ch_ready = 4'b1111;
    io_ready = 1'b1;
    link_cycles(10);
    checking = 1'b1;

    // The bank and the edge rotate with the phase. Edges 6 to 8 fall inside
    // the drain of the backlog, so that a lane reads and a beat is paired in
    // the cycle. For the core reset the read pointers run on from event to
    // event and pass through 0x7F.
    for (int step = 0; step < phases; step++) begin
      phase = (phases == 1) ? phase_first
                            : phase_first + (phase_last - phase_first) * step / (phases - 1);
      n = (bank >= 0) ? bank : step % 4;
      for (int c = 0; c < cases.len(); c++) begin
        case (cases[c])
          "A": channel_event("A", 1'b1, n, 6 + step % 3, phase);
          "C": channel_event("C", 1'b0, n, 6 + step % 3, phase);
          "B": io_event(6 + step % 2, phase);
          default: ;
        endcase
      end
    end

    label = "summary";
    $display("reset-phase seed %0d: %0d events, %0d beats checked, %0d held beats checked",
             seed, events, beats_checked, held_checked);
    if (events == 0 || beats_checked == 0 || held_checked == 0)
      miss("the sweep checked nothing");
    $display("reset-phase: PASS (seed %0d)", seed);
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    label = "watchdog";
    miss("the sweep did not finish");
  end

endmodule
