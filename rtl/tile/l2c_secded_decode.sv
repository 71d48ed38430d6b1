// SEC-DED decoder, 72 by 64

module l2c_secded_decode
  import l2c_tile_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0] check,
  output logic [63:0] corrected,
  output logic single_error,
  output logic double_error
);

  logic [6:0] syndrome;
  logic overall;
  logic beyond;

  // Syndrome and overall parity
  for (genvar i = 0; i < 7; i++) begin : g_syndrome
    localparam logic [63:0] MASK = secded_mask(i);
    assign syndrome[i] = check[i] ^ (^(data & MASK));
  end

  assign overall = ^{data, check};

  // Flip the data bit that the syndrome names
  for (genvar j = 0; j < 64; j++) begin : g_correct
    localparam logic [6:0] POSITION = secded_position(j);
    assign corrected[j] = data[j] ^ (overall & (syndrome == POSITION));
  end

  // Classify
  assign beyond = syndrome > 7'd71;
  assign single_error = overall & ~beyond;
  assign double_error = (~overall & (syndrome != 7'd0)) | (overall & beyond);

endmodule
