// Gated first-in first-out buffer

module l2c_fifo #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 5,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        head,
  output logic [COUNT_BITS-1:0]   count,
  input  logic [POINTER_BITS-1:0] peek_offset,
  output logic [WIDTH-1:0]        peek
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS:0]   peek_sum;
  logic [POINTER_BITS-1:0] peek_pointer;

  // Advance the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Write each entry on its own gated clock
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];

  // Read an entry further back from the head
  assign peek_sum = read_pointer + peek_offset;
  assign peek_pointer = (peek_sum >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(peek_sum - DEPTH) : POINTER_BITS'(peek_sum);
  assign peek = entry[peek_pointer];

endmodule
