// SEC-DED encoder, 72 by 64

module l2c_secded_encode
  import l2c_tile_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  // Hamming check bits
  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [63:0] MASK = secded_mask(i);
    assign check[i] = ^(data & MASK);
  end

  // Overall parity over data and check bits
  assign check[7] = ^{data, check[6:0]};

endmodule
