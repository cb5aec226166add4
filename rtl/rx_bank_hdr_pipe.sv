// ----------------------------------------------------------------------------
// rx_bank_hdr_pipe.sv : header lane prefetch, decode and hold
// ----------------------------------------------------------------------------

module rx_bank_hdr_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane
  input  logic         lane_empty,
  output logic         lane_read,
  input  logic [127:0] lane_data,
  input  logic [1:0]   lane_side,

  // control
  input  logic         run,
  input  logic         discard,
  input  logic         take,
  input  logic [rx_pkg::IO_COUNT_WIDTH-1:0] io_delivered,
  input  logic [rx_pkg::IO_COUNT_WIDTH-1:0] io_dispatched,
  input  logic         waited_on,

  // head entry
  output logic         head_valid,
  output logic [95:0]  head_header,
  output logic [13:0]  head_token,
  output logic [rx_pkg::IO_COUNT_WIDTH-1:0] head_snap,
  output logic         head_mark,
  output logic         head_write,
  output logic         head_corrected,
  output logic         head_uncorrectable,
  output logic         head_released,
  output logic         head_one_short
);

  import rx_pkg::*;

  logic memory_valid;
  logic read_valid;
  logic syndrome_valid;
  logic load_memory;
  logic load_read;
  logic load_syndrome;
  logic load_head;

  // ==========================================================================
  // Stage advance
  // ==========================================================================

  // A stage loads when it is empty or its entry moves on. The macro output
  // register is the first stage and holds while read_enable is low.
  assign load_head     = !head_valid || take;
  assign load_syndrome = !syndrome_valid || load_head;
  assign load_read     = !read_valid || load_syndrome;
  assign load_memory   = !memory_valid || load_read;

  // The lane is read only while a stage is empty, which keeps take out of
  // the read enable. A full pipe reads again one cycle after the take that
  // frees it.
  assign lane_read = !lane_empty
                     && ((run && !(memory_valid && read_valid && syndrome_valid && head_valid))
                         || discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid   <= 1'b0;
      read_valid     <= 1'b0;
      syndrome_valid <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      if (load_memory) begin
        memory_valid <= run && lane_read;
      end
      if (load_read) begin
        read_valid <= memory_valid;
      end
      if (load_syndrome) begin
        syndrome_valid <= read_valid;
      end
      if (load_head) begin
        head_valid <= syndrome_valid;
      end
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // Each check bit is summed in two steps to keep both stages short: parts
  // of its row from the macro output into the read register, then the parts
  // and the stored check bit into the syndrome.
  localparam int PARTS = 7;

  // Members of row j of the code, split in rank order into parts of equal size
  function automatic logic [255:0] part_mask(input int k, input int r, input int j,
                                             input int part, input int parts);
    logic [255:0] row;
    int           weight;
    int           rank;
    row    = secded_row(k, r, j);
    weight = 0;
    for (int i = 0; i < k; i++) begin
      weight = weight + int'(row[i]);
    end
    rank = 0;
    part_mask = '0;
    for (int i = 0; i < k; i++) begin
      if (row[i]) begin
        part_mask[i] = rank / ((weight + parts - 1) / parts) == part;
        rank = rank + 1;
      end
    end
  endfunction

  localparam int GATES     = 4;
  localparam int READ_BITS = HDR_CHECK_BITS * PARTS + 2 + HDR_WORD_WIDTH;

  logic [127:0]                    read_word;
  logic [1:0]                      read_side;
  logic [HDR_CHECK_BITS*PARTS-1:0] lane_part;
  logic [HDR_CHECK_BITS*PARTS-1:0] read_part;
  logic [READ_BITS-1:0]            read_in;
  logic [READ_BITS-1:0]            read_all;

  for (genvar j = 0; j < HDR_CHECK_BITS; j++) begin : g_row
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      localparam logic [255:0] MASK = part_mask(HDR_DATA_BITS, HDR_CHECK_BITS, j, p, PARTS);
      assign lane_part[PARTS*j + p] = ^(lane_data[HDR_DATA_BITS-1:0] & MASK[HDR_DATA_BITS-1:0]);
    end
  end

  // Registers are gated in slices of 30 to 50 bits. A gate with a smaller
  // tree behind it sees the clock later, which leaves its enable more time
  // after take.
  assign read_in                           = {lane_part, lane_side, lane_data};
  assign {read_part, read_side, read_word} = read_all;

  for (genvar g = 0; g < GATES; g++) begin : g_read_gate
    localparam int LO = g * READ_BITS / GATES;
    localparam int HI = (g + 1) * READ_BITS / GATES;

    logic             gated_clock;
    logic [HI-LO-1:0] slice;

    rx_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_read && memory_valid),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= read_in[HI-1:LO];
    end

    assign read_all[HI-1:LO] = slice;
  end

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  localparam int SYNDROME_BITS = 2 + HDR_WORD_WIDTH;

  logic [HDR_CHECK_BITS-1:0] check;
  logic [HDR_DATA_BITS-1:0]  stored_data;
  logic [HDR_CHECK_BITS-1:0] syndrome;
  logic [1:0]                stored_side;
  logic [SYNDROME_BITS-1:0]  syndrome_in;
  logic [SYNDROME_BITS-1:0]  syndrome_all;

  for (genvar j = 0; j < HDR_CHECK_BITS; j++) begin : g_check
    assign check[j] = ^read_part[PARTS*j +: PARTS];
  end

  assign syndrome_in = {read_side, check ^ read_word[HDR_WORD_WIDTH-1:HDR_DATA_BITS],
                        read_word[HDR_DATA_BITS-1:0]};
  assign {stored_side, syndrome, stored_data} = syndrome_all;

  for (genvar g = 0; g < GATES; g++) begin : g_syndrome_gate
    localparam int LO = g * SYNDROME_BITS / GATES;
    localparam int HI = (g + 1) * SYNDROME_BITS / GATES;

    logic             gated_clock;
    logic [HI-LO-1:0] slice;

    rx_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_syndrome && read_valid),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= syndrome_in[HI-1:LO];
    end

    assign syndrome_all[HI-1:LO] = slice;
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  localparam int HEAD_BITS = 4 + IO_COUNT_WIDTH + TOKEN_WIDTH + HDR_WIDTH;

  logic [HDR_DATA_BITS-1:0] corrected_data;
  logic                     corrected;
  logic                     uncorrectable;
  logic                     released_on_entry;
  logic                     released_now;

  rx_secded_dec #(
    .K (HDR_DATA_BITS),
    .R (HDR_CHECK_BITS)
  ) u_dec (
    .data          (stored_data),
    .syndrome      (syndrome),
    .data_out      (corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  logic [HEAD_BITS-1:0] head_in;
  logic [HEAD_BITS-1:0] head_all;

  // An uncorrectable snapshot is replaced by the io dispatched count.
  assign head_in = {
    uncorrectable, corrected, stored_side,
    uncorrectable ? io_dispatched : corrected_data[HDR_SNAP_LSB +: IO_COUNT_WIDTH],
    corrected_data[HDR_TOKEN_LSB +: TOKEN_WIDTH],
    corrected_data[HDR_WIDTH-1:0]
  };
  assign {head_uncorrectable, head_corrected, head_write, head_mark, head_snap, head_token,
          head_header} = head_all;

  for (genvar g = 0; g < GATES; g++) begin : g_head_gate
    localparam int LO = g * HEAD_BITS / GATES;
    localparam int HI = (g + 1) * HEAD_BITS / GATES;

    logic             gated_clock;
    logic [HI-LO-1:0] slice;

    rx_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_head && syndrome_valid),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice <= head_in[HI-1:LO];
    end

    assign head_all[HI-1:LO] = slice;
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // A clean entry is judged on entry from its raw snapshot, so that a head
  // with no error can leave in its first cycle. Others are judged a cycle
  // later from the corrected head. A release is kept until the entry leaves.
  assign released_on_entry = syndrome == '0
                             && count_reached(16'(io_delivered),
                                              16'(stored_data[HDR_SNAP_LSB +: IO_COUNT_WIDTH]),
                                              IO_COUNT_WIDTH);
  assign released_now = count_reached(16'(io_delivered), 16'(head_snap), IO_COUNT_WIDTH)
                        || (head_uncorrectable && waited_on);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_released <= 1'b0;
    end else if (load_head) begin
      head_released <= syndrome_valid && released_on_entry;
    end else if (head_valid && released_now) begin
      head_released <= 1'b1;
    end
  end

  // One io flit short
  //
  // Set while the head's snapshot is exactly one ahead of the io delivered
  // count, so that the pairing logic can load the beat before the io path's
  // next delivery and the output stage only waits for the count to match.
  // It follows the count every cycle and is never kept. An uncorrectable
  // head is never held, because its snapshot is the io dispatched count,
  // which can lie beyond an io flit that waits for this head. Only its
  // release in the pipe on that flit's wait can end the wait.
  logic one_short_on_entry;
  logic one_short_now;

  assign one_short_on_entry = syndrome == '0
                              && io_delivered == stored_data[HDR_SNAP_LSB +: IO_COUNT_WIDTH] - 1'b1;
  assign one_short_now      = !head_uncorrectable && io_delivered == head_snap - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_one_short <= 1'b0;
    end else if (load_head) begin
      head_one_short <= syndrome_valid && one_short_on_entry;
    end else begin
      head_one_short <= head_valid && one_short_now;
    end
  end

  // mark and write come from the side flops
  logic unused_flags;
  assign unused_flags = ^corrected_data[HDR_WRITE_BIT:HDR_MARK_BIT];

endmodule
