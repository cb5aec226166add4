// ----------------------------------------------------------------------------
// rx_bank_chunk_pipe.sv : chunk lane prefetch and decode
// ----------------------------------------------------------------------------

module rx_bank_chunk_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane
  input  logic         lane_empty,
  output logic         lane_read,
  input  logic [575:0] lane_data,

  // control
  input  logic         run,
  input  logic         discard,
  input  logic         take,

  // head entry
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [13:0]  head_token,
  output logic         head_corrected,
  output logic         head_uncorrectable
);

  import rx_pkg::*;

  localparam int SYNDROME_BITS = CHUNK_CODES * CHUNK_CODE_CHECK + CHUNK_TAG_CHECK;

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
  localparam int CODE_PARTS = 8;
  localparam int TAG_PARTS  = 2;
  localparam int CODE_SUMS  = CHUNK_CODE_CHECK * CODE_PARTS;
  localparam int PART_BITS  = CHUNK_CODES * CODE_SUMS + CHUNK_TAG_CHECK * TAG_PARTS;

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

  logic [575:0]         read_word;
  logic [PART_BITS-1:0] lane_part;
  logic [PART_BITS-1:0] read_part;

  for (genvar c = 0; c < CHUNK_CODES; c++) begin : g_code_part
    for (genvar j = 0; j < CHUNK_CODE_CHECK; j++) begin : g_row
      for (genvar p = 0; p < CODE_PARTS; p++) begin : g_part
        localparam logic [255:0] MASK = part_mask(CHUNK_CODE_DATA, CHUNK_CODE_CHECK, j, p, CODE_PARTS);
        assign lane_part[CODE_SUMS*c + CODE_PARTS*j + p] =
          ^(lane_data[CHUNK_CODE_WIDTH*c +: CHUNK_CODE_DATA] & MASK[CHUNK_CODE_DATA-1:0]);
      end
    end
  end

  for (genvar j = 0; j < CHUNK_TAG_CHECK; j++) begin : g_tag_row
    for (genvar p = 0; p < TAG_PARTS; p++) begin : g_part
      localparam logic [255:0] MASK = part_mask(CHUNK_TAG_DATA, CHUNK_TAG_CHECK, j, p, TAG_PARTS);
      assign lane_part[CHUNK_CODES*CODE_SUMS + TAG_PARTS*j + p] =
        ^(lane_data[CHUNK_TAG_LSB +: CHUNK_TAG_DATA] & MASK[CHUNK_TAG_DATA-1:0]);
    end
  end

  // Wide registers are gated in slices of 50 to 75 bits. A gate with a
  // smaller tree behind it sees the clock later, which leaves its enable
  // more time after take.
  localparam int READ_BITS  = CHUNK_WORD_WIDTH + PART_BITS;
  localparam int READ_GATES = 12;

  logic [READ_BITS-1:0] read_in;
  logic [READ_BITS-1:0] read_all;

  assign read_in                = {lane_part, lane_data};
  assign {read_part, read_word} = read_all;

  for (genvar g = 0; g < READ_GATES; g++) begin : g_read_gate
    localparam int LO = g * READ_BITS / READ_GATES;
    localparam int HI = (g + 1) * READ_BITS / READ_GATES;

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
  // Syndromes
  // ==========================================================================

  logic [SYNDROME_BITS-1:0] check;
  logic [SYNDROME_BITS-1:0] stored_check;
  logic [SYNDROME_BITS-1:0] syndrome;
  logic [CHUNK_WIDTH-1:0]   stored_data;
  logic [CHUNK_TAG_DATA-1:0] stored_tag;

  for (genvar c = 0; c < CHUNK_CODES; c++) begin : g_code_check
    for (genvar j = 0; j < CHUNK_CODE_CHECK; j++) begin : g_row
      assign check[CHUNK_CODE_CHECK*c + j] = ^read_part[CODE_SUMS*c + CODE_PARTS*j +: CODE_PARTS];
    end

    assign stored_check[CHUNK_CODE_CHECK*c +: CHUNK_CODE_CHECK] =
      read_word[CHUNK_CODE_WIDTH*c + CHUNK_CODE_DATA +: CHUNK_CODE_CHECK];
  end

  for (genvar j = 0; j < CHUNK_TAG_CHECK; j++) begin : g_tag_check
    assign check[CHUNK_CODES*CHUNK_CODE_CHECK + j] =
      ^read_part[CHUNK_CODES*CODE_SUMS + TAG_PARTS*j +: TAG_PARTS];
  end

  assign stored_check[CHUNK_CODES*CHUNK_CODE_CHECK +: CHUNK_TAG_CHECK] =
    read_word[CHUNK_TAG_LSB + CHUNK_TAG_DATA +: CHUNK_TAG_CHECK];

  localparam int SYNDROME_ALL   = SYNDROME_BITS + CHUNK_TAG_DATA + CHUNK_WIDTH;
  localparam int SYNDROME_GATES = 12;

  logic [CHUNK_WIDTH-1:0]  read_data;
  logic [SYNDROME_ALL-1:0] syndrome_in;
  logic [SYNDROME_ALL-1:0] syndrome_all;

  for (genvar c = 0; c < CHUNK_CODES; c++) begin : g_code_data
    assign read_data[CHUNK_CODE_DATA*c +: CHUNK_CODE_DATA] = read_word[CHUNK_CODE_WIDTH*c +: CHUNK_CODE_DATA];
  end

  assign syndrome_in = {check ^ stored_check, read_word[CHUNK_TAG_LSB +: CHUNK_TAG_DATA], read_data};
  assign {syndrome, stored_tag, stored_data} = syndrome_all;

  for (genvar g = 0; g < SYNDROME_GATES; g++) begin : g_syndrome_gate
    localparam int LO = g * SYNDROME_ALL / SYNDROME_GATES;
    localparam int HI = (g + 1) * SYNDROME_ALL / SYNDROME_GATES;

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

  logic [CHUNK_WIDTH-1:0]    corrected_data;
  logic [CHUNK_TAG_DATA-1:0] corrected_tag;
  logic [CHUNK_CODES:0]      code_corrected;
  logic [CHUNK_CODES:0]      code_uncorrectable;

  for (genvar c = 0; c < CHUNK_CODES; c++) begin : g_code_fix
    rx_secded_dec #(
      .K (CHUNK_CODE_DATA),
      .R (CHUNK_CODE_CHECK)
    ) u_dec (
      .data          (stored_data[CHUNK_CODE_DATA*c +: CHUNK_CODE_DATA]),
      .syndrome      (syndrome[CHUNK_CODE_CHECK*c +: CHUNK_CODE_CHECK]),
      .data_out      (corrected_data[CHUNK_CODE_DATA*c +: CHUNK_CODE_DATA]),
      .corrected     (code_corrected[c]),
      .uncorrectable (code_uncorrectable[c])
    );
  end

  rx_secded_dec #(
    .K (CHUNK_TAG_DATA),
    .R (CHUNK_TAG_CHECK)
  ) u_tag_dec (
    .data          (stored_tag),
    .syndrome      (syndrome[CHUNK_CODES*CHUNK_CODE_CHECK +: CHUNK_TAG_CHECK]),
    .data_out      (corrected_tag),
    .corrected     (code_corrected[CHUNK_CODES]),
    .uncorrectable (code_uncorrectable[CHUNK_CODES])
  );

  // The flags of the five codes are kept apart and joined after the head
  // register, where there is time for it. The snapshot copy in the chunk
  // only feeds the error check.
  localparam int HEAD_ALL   = 2 * (CHUNK_CODES + 1) + TOKEN_WIDTH + CHUNK_WIDTH;
  localparam int HEAD_GATES = 10;

  logic [CHUNK_CODES:0] head_code_corrected;
  logic [CHUNK_CODES:0] head_code_uncorrectable;
  logic [HEAD_ALL-1:0]  head_in;
  logic [HEAD_ALL-1:0]  head_all;

  assign head_in = {code_uncorrectable, code_corrected, corrected_tag[TOKEN_WIDTH-1:0], corrected_data};
  assign {head_code_uncorrectable, head_code_corrected, head_token, head_data} = head_all;

  for (genvar g = 0; g < HEAD_GATES; g++) begin : g_head_gate
    localparam int LO = g * HEAD_ALL / HEAD_GATES;
    localparam int HI = (g + 1) * HEAD_ALL / HEAD_GATES;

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

  assign head_corrected     = (|head_code_corrected) && !(|head_code_uncorrectable);
  assign head_uncorrectable = |head_code_uncorrectable;

  logic unused_snap;
  assign unused_snap = ^corrected_tag[CHUNK_TAG_DATA-1:TOKEN_WIDTH];

endmodule
