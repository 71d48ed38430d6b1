// Data SRAM backdoor

module l2c_sram_backdoor (
  input logic clk
);

  import l2c_tb_pkg::*;

  int served = 0;

  // The bench binds this module into every fakeram_256x128 and names the
  // array through the module, because instance paths differ between the
  // RTL, the flattened mutants and the netlists.
  always @(posedge clk) begin
    if (backdoor_requests != served) begin
      served = backdoor_requests;
      for (int row = 0; row < 256; row++) begin
        foreach (backdoor[entry]) begin
          if (fakeram_256x128.mem[row] == backdoor[entry].find) begin
            fakeram_256x128.mem[row] = fakeram_256x128.mem[row] ^ backdoor[entry].flip;
            backdoor[entry].rows++;
            break;
          end
        end
      end
    end
  end

endmodule
