// Tile RTL with a valid register that has no reset

module l2c_tile (
  input  logic clk_l2,
  input  logic rst_l2_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic bcast_slot,
  output logic ack_valid,
  output logic ack_hold,
  output logic [1:0] ack_sharers
);

  logic pending;
  logic hold;
  logic [1:0] sharers;

  assign scan_out = scan_in;
  assign ack_valid = pending;
  assign ack_hold = hold;
  assign ack_sharers = sharers;

  // Fault: pending toggles on every slot and is never cleared
  always_ff @(posedge clk_l2) begin
    pending <= pending ^ bcast_slot;
    sharers <= sharers ^ {2{bcast_slot}};
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      hold <= 1'b0;
    end else begin
      hold <= bcast_slot;
    end
  end

endmodule
