// ----------------------------------------------------------------------------
// rx_secded_enc.sv : SEC-DED check bit generator
// ----------------------------------------------------------------------------

module rx_secded_enc #(
  parameter int K = 128,
  parameter int R = 9
) (
  input  logic [K-1:0] data,
  output logic [R-1:0] check
);

  for (genvar j = 0; j < R; j++) begin : g_check
    localparam logic [255:0] ROW = rx_pkg::secded_row(K, R, j);
    assign check[j] = ^(data & ROW[K-1:0]);
  end

endmodule
