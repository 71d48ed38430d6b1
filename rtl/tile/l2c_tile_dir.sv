// Directory of sharer vectors

module l2c_tile_dir (
  input  logic clk,
  input  logic rst_n,

  // array port
  input  logic ce,
  input  logic we,
  input  logic [5:0] row,
  input  logic mod_zero,
  input  logic mod_update,
  input  logic mod_install,
  input  logic [7:0] mod_target,
  input  logic mod_own,
  input  logic [4:0] mod_core,
  input  logic [31:0] mod_sharers,

  // lookup
  input  logic lookup,
  input  logic [7:0] match,
  output logic [7:0] way_shared,
  output logic [31:0] ack_sharers,

  // vector of the way that the row change targets
  output logic [31:0] row_sharers
);

  logic [255:0] rd_row;
  logic [255:0] wd_row;

  l2c_sram_64x256 u_array (
    .rd_out(rd_row),
    .addr_in(row),
    .we_in(we),
    .wd_in(wd_row),
    .clk(clk),
    .ce_in(ce)
  );

  // Select the hit way's vector, and flag the ways with any sharer
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    row_sharers = '0;
    for (int w = 0; w < 8; w++) begin
      selected = selected | (rd_row[32*w +: 32] & {32{match[w]}});
      row_sharers = row_sharers | (rd_row[32*w +: 32] & {32{mod_target[w]}});
      way_shared[w] = |rd_row[32*w +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sharers <= '0;
    end else begin
      ack_sharers <= selected & {32{lookup}};
    end
  end

  // Build the row to write back
  logic [31:0] core_bit;

  assign core_bit = 32'(1) << mod_core;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      wd_row[32*w +: 32] = rd_row[32*w +: 32];
      if (mod_update && mod_target[w]) begin
        wd_row[32*w +: 32] = mod_own ? core_bit : (rd_row[32*w +: 32] | core_bit);
      end
      if (mod_install && mod_target[w]) begin
        wd_row[32*w +: 32] = mod_sharers;
      end
      if (mod_zero) begin
        wd_row[32*w +: 32] = '0;
      end
    end
  end

endmodule
