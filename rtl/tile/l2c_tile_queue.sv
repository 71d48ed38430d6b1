// Stream queue

module l2c_tile_queue
  import l2c_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  entry_t push_entry,
  input  logic pop,
  output logic head_valid,
  output entry_t head,
  output logic [3:0] count,

  // rows still to be read
  input  logic [5:0] lookup_set,
  output logic [7:0] lookup_ways,
  input  logic [5:0] fill_set [2],
  input  logic [2:0] fill_way [2],
  output logic [1:0] fill_busy
);

  logic [7:0] occupied;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  entry_t entries [8];
  logic [5:0] entry_set [8];
  logic [2:0] entry_way [8];
  logic [7:0] reads_row;

  // Store each entry through its own clock gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic gated_clk;
    entry_t stored;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_entry;
    end

    assign entries[i] = stored;
    assign entry_set[i] = stored.set;
    assign entry_way[i] = stored.way;
    assign reads_row[i] = occupied[i] & (stored.kind == ENTRY_DATA || stored.kind == ENTRY_MIGRATE || stored.kind == ENTRY_WB);
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (push && write_pointer == 3'(i)) begin
          occupied[i] <= 1'b1;
        end else if (pop && read_pointer == 3'(i)) begin
          occupied[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b000, push} - {3'b000, pop};
    end
  end

  assign head_valid = occupied[read_pointer];
  assign head = entries[read_pointer];

  // Find the rows that queued packets will read
  always_comb begin
    lookup_ways = '0;
    fill_busy = '0;
    for (int i = 0; i < 8; i++) begin
      if (reads_row[i] && entry_set[i] == lookup_set) begin
        lookup_ways[entry_way[i]] = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (reads_row[i] && entry_set[i] == fill_set[b] && entry_way[i] == fill_way[b]) begin
          fill_busy[b] = 1'b1;
        end
      end
    end
  end

endmodule
