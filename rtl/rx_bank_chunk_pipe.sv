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

  assign lane_read = !lane_empty && ((run && load_memory) || discard);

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

  logic         read_clock;
  logic [575:0] read_word;

  rx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (load_read && memory_valid),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= lane_data;
  end

  // ==========================================================================
  // Syndromes
  // ==========================================================================

  logic                     syndrome_clock;
  logic [SYNDROME_BITS-1:0] check;
  logic [SYNDROME_BITS-1:0] stored_check;
  logic [SYNDROME_BITS-1:0] syndrome;
  logic [CHUNK_WIDTH-1:0]   stored_data;
  logic [CHUNK_TAG_DATA-1:0] stored_tag;

  for (genvar c = 0; c < CHUNK_CODES; c++) begin : g_code_check
    rx_secded_enc #(
      .K (CHUNK_CODE_DATA),
      .R (CHUNK_CODE_CHECK)
    ) u_enc (
      .data  (read_word[CHUNK_CODE_WIDTH*c +: CHUNK_CODE_DATA]),
      .check (check[CHUNK_CODE_CHECK*c +: CHUNK_CODE_CHECK])
    );

    assign stored_check[CHUNK_CODE_CHECK*c +: CHUNK_CODE_CHECK] =
      read_word[CHUNK_CODE_WIDTH*c + CHUNK_CODE_DATA +: CHUNK_CODE_CHECK];
  end

  rx_secded_enc #(
    .K (CHUNK_TAG_DATA),
    .R (CHUNK_TAG_CHECK)
  ) u_tag_enc (
    .data  (read_word[CHUNK_TAG_LSB +: CHUNK_TAG_DATA]),
    .check (check[CHUNK_CODES*CHUNK_CODE_CHECK +: CHUNK_TAG_CHECK])
  );

  assign stored_check[CHUNK_CODES*CHUNK_CODE_CHECK +: CHUNK_TAG_CHECK] =
    read_word[CHUNK_TAG_LSB + CHUNK_TAG_DATA +: CHUNK_TAG_CHECK];

  rx_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (load_syndrome && read_valid),
    .scan_en (scan_en),
    .gclk    (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    for (int c = 0; c < CHUNK_CODES; c++) begin
      stored_data[CHUNK_CODE_DATA*c +: CHUNK_CODE_DATA] <= read_word[CHUNK_CODE_WIDTH*c +: CHUNK_CODE_DATA];
    end
    stored_tag <= read_word[CHUNK_TAG_LSB +: CHUNK_TAG_DATA];
    syndrome   <= check ^ stored_check;
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic                      head_clock;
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

  rx_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load_head && syndrome_valid),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  // The snapshot copy in the chunk only feeds the error check.
  always_ff @(posedge head_clock) begin
    head_data          <= corrected_data;
    head_token         <= corrected_tag[TOKEN_WIDTH-1:0];
    head_corrected     <= (|code_corrected) && !(|code_uncorrectable);
    head_uncorrectable <= |code_uncorrectable;
  end

  logic unused_snap;
  assign unused_snap = ^corrected_tag[CHUNK_TAG_DATA-1:TOKEN_WIDTH];

endmodule
