// ----------------------------------------------------------------------------
// reset_tb.sv : four-state reset test of rx_steer
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_tb;

  localparam real LINK_PERIOD_NS = 1.0;
  localparam real CORE_PERIOD_NS = 0.74074;

  // Inputs change this long after the edge that decided them.
  localparam real SKEW_NS = 0.1;

  // Cycles of the slowest clock between a reset's release and the first
  // judged edge: two synchronizer stages, the registered ready and margin.
  localparam int SETTLE_CYCLES = 8;

  localparam int GRANT_HEADER = 256;
  localparam int GRANT_CHUNK  = 256;
  localparam int GRANT_IO     = 64;

  localparam logic [31:0] ID_VALUE = 32'h5258_0001;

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
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (21'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  string phase;
  int    errors;
  bit    judging;

  // traffic seen in the current phase
  int    halves_taken;
  int    channel_beats;
  int    io_beats;
  int    axi_done;
  int    credits_seen;

  task automatic miss(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  function automatic string pad(input string text, input int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  // Each domain's outputs are judged at its own rising edge. Data outputs
  // are judged only while their valid is high.
  always @(posedge clk_link) begin
    if (judging) begin
      if ($isunknown(flit_ready)) miss("flit_ready unknown");
      if ($isunknown({credit_hdr, credit_chunk, credit_io}))
        miss($sformatf("credits unknown: %b %b %b", credit_hdr, credit_chunk, credit_io));
    end
    if (flit_valid === 1'b1 && flit_ready === 1'b1) halves_taken++;
    if (rst_link_n && !$isunknown({credit_hdr, credit_chunk, credit_io}))
      credits_seen += int'(credit_hdr) + int'(credit_chunk) + int'(credit_io);
  end

  always @(posedge clk_core) begin
    if (judging) begin
      if ($isunknown({io_valid, io_last}))
        miss($sformatf("io_valid %b io_last %b", io_valid, io_last));
      if (io_valid === 1'b1 && $isunknown({io_data, io_token, io_err}))
        miss("io beat with unknown data, token or error");
      for (int n = 0; n < 4; n++) begin
        if ($isunknown({ch_hdr_valid[n], ch_chunk_valid[n]}))
          miss($sformatf("ch%0d_hdr_valid %b ch%0d_chunk_valid %b",
                         n, ch_hdr_valid[n], n, ch_chunk_valid[n]));
        for (int slot = 0; slot < 2; slot++) begin
          if (ch_hdr_valid[n][slot] === 1'b1
              && $isunknown({ch_hdr[n][96*slot +: 96], ch_hdr_token[n][14*slot +: 14],
                             ch_hdr_err[n][slot]}))
            miss($sformatf("ch%0d header slot %0d valid with unknown fields", n, slot));
          if (ch_chunk_valid[n][slot] === 1'b1
              && $isunknown({ch_chunk[n][512*slot +: 512], ch_chunk_token[n][14*slot +: 14],
                             ch_chunk_err[n][slot]}))
            miss($sformatf("ch%0d chunk slot %0d valid with unknown fields", n, slot));
        end
      end
    end
    for (int n = 0; n < 4; n++)
      if (ch_ready[n] && (ch_hdr_valid[n] === 2'b01 || ch_hdr_valid[n] === 2'b11
                          || ch_chunk_valid[n] === 2'b01 || ch_chunk_valid[n] === 2'b11))
        channel_beats++;
    if (io_ready && io_valid === 1'b1) io_beats++;
  end

  always @(posedge clk_axi) begin
    if (judging) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        miss($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) miss("bresp unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) miss("rdata unknown");
    end
  end

  // ==========================================================================
  // Channel and io readiness
  // ==========================================================================
  // Ready is held low from power-up into the first judged cycles, because a
  // valid register without a reset would be cleared by the first transfer
  // before it could be seen.
  bit          ready_hold;
  logic [31:0] ready_random = 32'h1234_5679;

  always @(posedge clk_core) begin
    ready_random = xorshift(ready_random);
    ch_ready <= #(SKEW_NS) ready_hold ? 4'b0000
                                      : {ready_random[3:2] != 2'b00, ready_random[5:4] != 2'b00,
                                         ready_random[7:6] != 2'b00, ready_random[9:8] != 2'b00};
    io_ready <= #(SKEW_NS) !ready_hold && ready_random[11:10] != 2'b00;
  end

  // ==========================================================================
  // Link controller
  // ==========================================================================
  // Flits are built here: io flits, and cache/mem flits whose halves each
  // hold a write header with its whole chunk and a read header, so no write
  // waits for data in a later flit. A flit starts only when the credits for
  // both halves are held. Data inputs are unknown while flit_valid is low.
  bit          traffic_on;
  int          returned_hdr;
  int          returned_chunk;
  int          returned_io;
  int          spent_hdr;
  int          spent_chunk;
  int          spent_io;
  logic [31:0] flit_random = 32'h0bad_cafe;
  logic [13:0] next_tag;

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      returned_hdr   = 0;
      returned_chunk = 0;
      returned_io    = 0;
    end else if (!$isunknown({credit_hdr, credit_chunk, credit_io})) begin
      returned_hdr   += int'(credit_hdr);
      returned_chunk += int'(credit_chunk);
      returned_io    += int'(credit_io);
    end
  end

  function automatic logic [127:0] random_slot();
    logic [127:0] slot;
    for (int word = 0; word < 4; word++) begin
      flit_random = xorshift(flit_random);
      slot[32*word +: 32] = flit_random;
    end
    return slot;
  endfunction

  function automatic logic [127:0] request_header(input bit write);
    logic [127:0] header;
    header          = random_slot();
    header[127:96]  = '0;
    header[3:0]     = write ? 4'd8 + 4'(flit_random[2:0]) : 4'(flit_random[2:0]);
    header[7:5]     = '0;
    header[95:82]   = next_tag;
    next_tag++;
    return header;
  endfunction

  // One cache/mem half: control slot, write header, its four data slots,
  // read header, empty slot.
  function automatic logic [1023:0] cache_half();
    logic [1023:0] half;
    half              = '0;
    half[1:0]         = 2'd1;
    half[5:4]         = 2'd1;
    half[13:6]        = 8'b10_10_10_10;
    half[15:14]       = 2'd1;
    half[128 +: 128]  = request_header(1'b1);
    for (int slot = 2; slot <= 5; slot++) half[128*slot +: 128] = random_slot();
    half[768 +: 128]  = request_header(1'b0);
    return half;
  endfunction

  function automatic logic [1023:0] io_half(input bit first);
    logic [1023:0] half;
    for (int slot = 0; slot < 8; slot++) half[128*slot +: 128] = random_slot();
    if (first) half[1:0] = 2'd2;
    return half;
  endfunction

  task automatic offer_half(input logic [1023:0] data, input bit second);
    flit_valid = 1'b1;
    flit_data  = data;
    flit_half  = second;
    forever begin
      @(posedge clk_link);
      if (flit_ready === 1'b1 || !rst_link_n) break;
    end
    #(SKEW_NS);
    flit_valid = 1'b0;
    flit_data  = 'x;
    flit_half  = 1'bx;
  endtask

  task automatic send_flit();
    bit io;
    io = flit_random[4:3] == 2'b00;
    flit_random = xorshift(flit_random);
    forever begin
      if (!rst_link_n) return;
      if (io && returned_io - spent_io >= 1) break;
      if (!io && returned_hdr - spent_hdr >= 4 && returned_chunk - spent_chunk >= 2) break;
      @(posedge clk_link);
      #(SKEW_NS);
    end
    if (io) begin
      spent_io += 1;
      offer_half(io_half(1'b1), 1'b0);
      if (rst_link_n) offer_half(io_half(1'b0), 1'b1);
    end else begin
      spent_hdr   += 4;
      spent_chunk += 2;
      offer_half(cache_half(), 1'b0);
      if (rst_link_n) offer_half(cache_half(), 1'b1);
    end
  endtask

  // The link controller restarts its count at a link reset, with the flit
  // it was sending abandoned.
  initial begin
    flit_valid = 1'b0;
    flit_data  = 'x;
    flit_half  = 1'bx;
    spent_hdr  = 0;
    spent_chunk = 0;
    spent_io   = 0;
    next_tag   = '0;
    forever begin
      @(posedge clk_link);
      #(SKEW_NS);
      if (!rst_link_n) begin
        spent_hdr   = 0;
        spent_chunk = 0;
        spent_io    = 0;
      end else if (traffic_on) begin
        send_flit();
        if (flit_random[7:5] == 3'd0) repeat (int'(flit_random[10:8])) @(posedge clk_link);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Accesses run back to back while axi_on is set. One that is cut by the
  // AXI reset is dropped.
  bit          axi_on;
  logic [31:0] axi_random = 32'h00c0_ffee;

  // Waits for a ready or valid, picked by name, for at most limit edges.
  task automatic axi_wait(output bit ok, input int limit, input string signal);
    logic value;
    ok = 1'b0;
    for (int n = 0; n < limit; n++) begin
      @(posedge clk_axi);
      if (!rst_axi_n) return;
      case (signal)
        "awready": value = axi_awready;
        "arready": value = axi_arready;
        "bvalid":  value = axi_bvalid;
        default:   value = axi_rvalid;
      endcase
      if (value === 1'b1) begin
        ok = 1'b1;
        return;
      end
    end
    miss($sformatf("AXI %s timed out", signal));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit ok;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_wait(ok, 32, "awready");
    #(SKEW_NS);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 'x;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    if (!ok) return;
    axi_bready = 1'b1;
    axi_wait(ok, 32, "bvalid");
    #(SKEW_NS);
    axi_bready = 1'b0;
    if (ok) axi_done++;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_wait(ok, 32, "arready");
    #(SKEW_NS);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    data = 'x;
    if (!ok) return;
    axi_rready = 1'b1;
    axi_wait(ok, 32, "rvalid");
    data = axi_rdata;
    #(SKEW_NS);
    axi_rready = 1'b0;
    if (ok) axi_done++;
  endtask

  initial begin
    logic [31:0] value;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = 'x;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_araddr  = 'x;
    forever begin
      @(posedge clk_axi);
      #(SKEW_NS);
      if (!axi_on || !rst_axi_n) continue;
      axi_random = xorshift(axi_random);
      case (axi_random[2:0])
        3'd0: axi_write(8'h04, {30'd0, axi_random[9:8]});
        3'd1: axi_write(8'h08, 32'h7);
        3'd2: axi_write(8'h0c, {1'b1, 26'd0, axi_random[12:8]});
        3'd3: begin
          axi_read(8'h00, value);
          if (rst_axi_n && value !== ID_VALUE) miss($sformatf("ID reads %h", value));
        end
        default: axi_read({2'b00, axi_random[11:8], 2'b00}, value);
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
    #(SKEW_NS);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge clk_axi);
    #(SKEW_NS);
  endtask

  // Traffic must flow in every phase, or the phase proves nothing.
  task automatic begin_phase(input string name);
    phase         = name;
    halves_taken  = 0;
    channel_beats = 0;
    io_beats      = 0;
    axi_done      = 0;
    credits_seen  = 0;
  endtask

  task automatic end_phase(input bit need_traffic);
    $display("%s halves %5d  channel beats %5d  io beats %4d  credits %5d  AXI accesses %3d",
             pad(phase, 22), halves_taken, channel_beats, io_beats,
             credits_seen, axi_done);
    if (need_traffic && (halves_taken == 0 || channel_beats == 0 || io_beats == 0 || axi_done == 0))
      miss("no traffic on some port in this phase");
    if (credits_seen == 0) miss("no credits returned in this phase");
  endtask

  task automatic wait_flit_ready(input string after);
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk_link);
      if (flit_ready === 1'b1) return;
    end
    miss($sformatf("flit_ready did not rise after %s", after));
  endtask

  int traffic_cycles;

  initial begin
    errors  = 0;
    judging = 1'b0;
    ready_hold = 1'b1;
    traffic_on = 1'b0;
    axi_on  = 1'b0;
    if (!$value$plusargs("traffic=%d", traffic_cycles)) traffic_cycles = 1500;

    // Power-up: every register starts unknown; the three resets are applied
    // together and released off the clock edges.
    begin_phase("power-up");
    rst_link_n = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    axi_cycles(8);
    #0.37;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    axi_cycles(SETTLE_CYCLES);
    judging = 1'b1;
    wait_flit_ready("power-up");
    axi_cycles(SETTLE_CYCLES);
    ready_hold = 1'b0;
    end_phase(1'b0);

    // Traffic on every port
    begin_phase("traffic");
    traffic_on = 1'b1;
    axi_on     = 1'b1;
    link_cycles(traffic_cycles);
    end_phase(1'b1);

    // Link reset alone, in traffic
    begin_phase("link reset alone");
    #0.21;
    rst_link_n = 1'b0;
    axi_cycles(6);
    #0.43;
    rst_link_n = 1'b1;
    wait_flit_ready("the link reset");
    link_cycles(traffic_cycles);
    end_phase(1'b1);

    // Core reset alone, in traffic
    begin_phase("core reset alone");
    #0.29;
    rst_core_n = 1'b0;
    axi_cycles(6);
    #0.17;
    rst_core_n = 1'b1;
    wait_flit_ready("the core reset");
    link_cycles(traffic_cycles);
    end_phase(1'b1);

    // AXI reset alone, in traffic
    begin_phase("AXI reset alone");
    #0.33;
    rst_axi_n = 1'b0;
    axi_cycles(6);
    #0.11;
    rst_axi_n = 1'b1;
    link_cycles(traffic_cycles);
    end_phase(1'b1);

    // All three again, in traffic
    begin_phase("all resets in traffic");
    #0.19;
    rst_link_n = 1'b0;
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    axi_cycles(6);
    #0.23;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    wait_flit_ready("all resets");
    link_cycles(traffic_cycles);
    end_phase(1'b1);

    if (errors == 0) begin
      $display("reset-sim: PASS");
    end else begin
      $display("reset-sim: FAIL (%0d misses)", errors);
      $error("reset test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("reset-sim: FAIL (watchdog)");
    $error("reset test did not finish");
    $finish;
  end

endmodule
