// Reset synchronizer

module l2c_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once and release two edges later
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the pin straight to the reset tree in test so that scan controls it
  assign rst_sync_n = test_mode ? rst_async_n : second_stage;

endmodule
