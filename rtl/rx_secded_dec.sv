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

  logic [K-1:0] flip;
  logic         zero;
  logic         check_bit_hit;

  // data bit flips
  for (genvar i = 0; i < K; i++) begin : g_bit
    assign flip[i] = syndrome == COLUMNS[16*i +: R];
  end

  assign data_out = data ^ flip;

  // outcome
  assign zero          = syndrome == '0;
  assign check_bit_hit = !zero && ((syndrome & (syndrome - R'(1))) == '0);
  assign corrected     = (|flip) || check_bit_hit;
  assign uncorrectable = !zero && !corrected;

endmodule
