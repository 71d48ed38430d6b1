// Saturating event counter

module l2c_event_counter #(
  parameter int INCREMENT_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [31:0]               count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(increment);

  // Start again from this cycle's events on a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(increment);
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
