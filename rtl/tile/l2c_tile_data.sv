// Data path: line arrays, check bits and correction

module l2c_tile_data
  import l2c_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  // queue head
  input  logic head_valid,
  input  entry_t head,
  output logic pop,

  // install
  input  logic write_go,
  input  logic [2:0] write_way,
  input  logic [5:0] write_set,
  input  logic write_buffer,
  input  logic [1:0] write_inject,
  input  logic [1023:0] fill_lines,
  input  logic [127:0] fill_checks,

  // corrected line to the serializer
  output logic line_valid,
  output entry_t line_entry,
  output logic [511:0] line_data,
  output logic [3:0] line_poison,
  input  logic line_release,

  output logic evt_ce,
  output logic evt_ue
);

  // Register the array controls, so that the far macros see flip-flop outputs
  logic store;
  logic [2:0] store_way;
  logic [5:0] store_set;
  logic store_buffer;
  logic [1:0] store_inject;
  logic read_valid;
  logic sram_valid;
  entry_t read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      store_way <= write_way;
      store_set <= write_set;
      store_buffer <= write_buffer;
      store_inject <= write_inject;
    end
  end

  // Apply an armed injection after encoding
  logic [511:0] stored_line;
  logic [63:0] stored_check;

  always_comb begin
    stored_line = fill_lines[512*store_buffer +: 512];
    stored_check = fill_checks[64*store_buffer +: 64];
    stored_line[0] = stored_line[0] ^ (store_inject == INJECT_ONE || store_inject == INJECT_TWO);
    stored_line[1] = stored_line[1] ^ (store_inject == INJECT_TWO);
  end

  // Take the head entry once nothing is in flight to the raw stage. A write
  // in the next cycle owns the arrays, so no read is issued for it.
  logic raw_valid;
  entry_t raw_entry;
  logic [511:0] raw_line;
  logic [63:0] raw_check;
  logic raw_move;
  logic read_reads;

  assign raw_move = raw_valid & (~line_valid | line_release);
  assign pop = head_valid & ~read_valid & ~sram_valid & (~raw_valid | raw_move) & ~write_go;
  assign read_reads = read_entry.kind == ENTRY_DATA || read_entry.kind == ENTRY_MIGRATE || read_entry.kind == ENTRY_WB;

  // Drive the two sub-banks
  logic [511:0] bank_line [2];
  logic [63:0] bank_check [2];

  for (genvar s = 0; s < 2; s++) begin : g_bank
    logic write_here;
    logic read_here;
    logic [7:0] address;
    logic enable;
    logic write_enable;

    assign write_here = store & (store_way[2] == 1'(s));
    assign read_here = read_valid & read_reads & (read_entry.way[2] == 1'(s));
    assign address = store ? {store_way[1:0], store_set} : {read_entry.way[1:0], read_entry.set};

    // Block every access in test mode so that scan never disturbs the arrays
    assign enable = (write_here | read_here) & ~test_mode;
    assign write_enable = write_here & ~test_mode;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      l2c_sram_256x128 u_line (
        .rd_out(bank_line[s][128*m +: 128]),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(stored_line[128*m +: 128]),
        .clk(clk),
        .ce_in(enable)
      );
    end

    l2c_sram_256x64 u_check (
      .rd_out(bank_check[s]),
      .addr_in(address),
      .we_in(write_enable),
      .wd_in(stored_check),
      .clk(clk),
      .ce_in(enable)
    );
  end

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sram_valid <= 1'b0;
      raw_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      sram_valid <= read_valid;
      raw_valid <= sram_valid | (raw_valid & ~raw_move);
      line_valid <= raw_move | (line_valid & ~line_release);
    end
  end

  // Hold the entry while its row is read
  logic read_clk;

  l2c_clock_gate u_read_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= head;
  end

  // Capture the raw row before correction, and skip the row for packets
  // that read no array
  logic entry_clk;
  logic raw_clk;

  l2c_clock_gate u_entry_gate (
    .clk(clk),
    .enable(sram_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  l2c_clock_gate u_raw_gate (
    .clk(clk),
    .enable(sram_valid & read_reads),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge entry_clk) begin
    raw_entry <= read_entry;
  end

  always_ff @(posedge raw_clk) begin
    raw_line <= bank_line[read_entry.way[2]];
    raw_check <= bank_check[read_entry.way[2]];
  end

  // Correct every word
  logic [511:0] corrected;
  logic [7:0] single_error;
  logic [7:0] double_error;
  logic raw_reads;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    l2c_secded_decode u_decode (
      .data(raw_line[64*i +: 64]),
      .check(raw_check[8*i +: 8]),
      .corrected(corrected[64*i +: 64]),
      .single_error(single_error[i]),
      .double_error(double_error[i])
    );
  end

  assign raw_reads = raw_entry.kind == ENTRY_DATA || raw_entry.kind == ENTRY_MIGRATE || raw_entry.kind == ENTRY_WB;

  // Hold the corrected line for the serializer
  logic line_entry_clk;
  logic line_clk;

  l2c_clock_gate u_line_entry_gate (
    .clk(clk),
    .enable(raw_move),
    .test_enable(scan_en),
    .gated_clk(line_entry_clk)
  );

  l2c_clock_gate u_line_gate (
    .clk(clk),
    .enable(raw_move & raw_reads),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_entry_clk) begin
    line_entry <= raw_entry;
  end

  always_ff @(posedge line_clk) begin
    line_data <= corrected;
    for (int f = 0; f < 4; f++) begin
      line_poison[f] <= double_error[2*f] | double_error[2*f+1];
    end
  end

  // Count errors once per line read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ce <= 1'b0;
      evt_ue <= 1'b0;
    end else begin
      evt_ce <= raw_move & raw_reads & (|single_error);
      evt_ue <= raw_move & raw_reads & (|double_error);
    end
  end

endmodule
