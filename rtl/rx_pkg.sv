// ----------------------------------------------------------------------------
// rx_pkg.sv : rx_steer widths, word layouts and helper functions
// ----------------------------------------------------------------------------

package rx_pkg;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int TOKEN_WIDTH      = 14;
  localparam int HDR_WIDTH        = 96;
  localparam int CHUNK_WIDTH      = 512;
  localparam int IO_COUNT_WIDTH   = 8;
  localparam int BANK_COUNT_WIDTH = 10;
  localparam int LANE_ADDR_WIDTH  = 7;
  localparam int LANE_PTR_WIDTH   = 8;

  // Chunk lanes of a bank. The bank is hardened with this value, so it is
  // set here and never as a parameter of an instance.
  localparam int DATA_LANES       = 2;

  // ==========================================================================
  // Header word (128,120)
  // ==========================================================================

  localparam int HDR_WORD_WIDTH  = 128;
  localparam int HDR_DATA_BITS   = 120;
  localparam int HDR_CHECK_BITS  = 8;
  localparam int HDR_TOKEN_LSB   = 96;
  localparam int HDR_SNAP_LSB    = 110;
  localparam int HDR_MARK_BIT    = 118;
  localparam int HDR_WRITE_BIT   = 119;

  // ==========================================================================
  // Chunk word: four (137,128) codes and one (28,22) code
  // ==========================================================================

  localparam int CHUNK_WORD_WIDTH = 576;
  localparam int CHUNK_CODES      = 4;
  localparam int CHUNK_CODE_DATA  = 128;
  localparam int CHUNK_CODE_CHECK = 9;
  localparam int CHUNK_CODE_WIDTH = 137;
  localparam int CHUNK_TAG_LSB    = 548;
  localparam int CHUNK_TAG_DATA   = 22;
  localparam int CHUNK_TAG_CHECK  = 6;

  // ==========================================================================
  // SEC-DED columns
  // ==========================================================================

  // Column i sits at [16*i +: 16] of the result. Columns are the r-bit values
  // of odd weight of at least 3, in rising order. Up to 128 are returned.
  function automatic logic [2047:0] secded_columns(input int r);
    int found;
    int weight;
    logic [15:0] value;
    secded_columns = '0;
    found = 0;
    for (int v = 0; v < (1 << r); v++) begin
      value = 16'(v);
      weight = 0;
      for (int b = 0; b < 16; b++) begin
        weight = weight + int'(value[b]);
      end
      if (weight >= 3 && weight % 2 == 1 && found < 128) begin
        secded_columns[16*found +: 16] = value;
        found = found + 1;
      end
    end
  endfunction

  // Data bits that check bit j covers, for a code with k data bits
  function automatic logic [255:0] secded_row(input int k, input int r, input int j);
    logic [2047:0] columns;
    columns = secded_columns(r);
    secded_row = '0;
    for (int i = 0; i < k; i++) begin
      secded_row[i] = columns[16*i + j];
    end
  endfunction

  // ==========================================================================
  // Counts and pointers
  // ==========================================================================

  // Window compare: a has reached b when (a - b) mod 2^width is below 2^(width-1)
  function automatic logic count_reached(input logic [15:0] a, input logic [15:0] b,
                                         input int width);
    logic [15:0] difference;
    difference = a - b;
    return !difference[width-1];
  endfunction

  function automatic logic [15:0] bin_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] gray_to_bin(input logic [15:0] value);
    logic [15:0] result;
    result[15] = value[15];
    for (int b = 14; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

endpackage
