// Fill buffer data

module l2c_tile_fill (
  input  logic clk,
  input  logic scan_en,
  input  logic [7:0] slice_write,
  input  logic [127:0] payload,
  input  logic poison,
  output logic [1023:0] lines,
  output logic [127:0] checks
);

  // Encode the two words of each arriving flit, so that an install only
  // selects a buffer on its way to the arrays.
  logic [15:0] payload_check;
  logic [15:0] encoded_check;

  for (genvar i = 0; i < 2; i++) begin : g_encode
    l2c_secded_encode u_encode (
      .data(payload[64*i +: 64]),
      .check(encoded_check[8*i +: 8])
    );
  end

  // Invert check bits 5 and 6 of both words of a poisoned flit, so that the
  // stored words decode as double errors. The pair's syndrome (96) lies
  // beyond the last Hamming position, so most later single flips still leave
  // the word uncorrectable.
  assign payload_check = encoded_check ^ (poison ? 16'h6060 : 16'h0000);

  // Load each slice through its own clock gate
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic gated_clk;
    logic [127:0] slice_data;
    logic [15:0] slice_check;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(slice_write[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_data <= payload;
      slice_check <= payload_check;
    end

    assign lines[128*s +: 128] = slice_data;
    assign checks[16*s +: 16] = slice_check;
  end

endmodule
