// ----------------------------------------------------------------------------
// rx_secded_dec.sv : SEC-DED correction from a syndrome
// ----------------------------------------------------------------------------

// The syndrome is the encoder's check bits over the read data XOR the stored
// check bits. It is an input so that a register can sit between the two.
module rx_secded_dec #(
  parameter int K = 128,
  parameter int R = 9
) (
  input  logic [K-1:0] data,
  input  logic [R-1:0] syndrome,
  output logic [K-1:0] data_out,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam logic [2047:0] COLUMNS = rx_pkg::secded_columns(R);

  // Syndromes of one flipped bit, data or check, as a table. The flags are
  // looked up from it rather than from the OR of the data flips, so that they
  // need not wait for the K compares.
  function automatic logic [(1<<R)-1:0] correctable_table();
    logic [(1<<R)-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < R; j++) begin
      table_bits[1 << j] = 1'b1;
    end
    for (int i = 0; i < K; i++) begin
      table_bits[COLUMNS[16*i +: R]] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [(1<<R)-1:0] CORRECTABLE = correctable_table();

  logic [K-1:0] flip;
  logic         zero;

  // data bit flips
  for (genvar i = 0; i < K; i++) begin : g_bit
    assign flip[i] = syndrome == COLUMNS[16*i +: R];
  end

  assign data_out = data ^ flip;

  // outcome
  assign zero          = syndrome == '0;
  assign corrected     = CORRECTABLE[syndrome];
  assign uncorrectable = !zero && !corrected;

endmodule
