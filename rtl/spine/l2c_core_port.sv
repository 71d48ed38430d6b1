// Core port registers

module l2c_core_port (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_data,
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic        rsp_error,
  output logic [2:0]  rsp_bank,
  output logic [31:0] rsp_sharers,
  output logic [9:0]  rsp_tag,

  // search hub side
  output logic        req_valid_q,
  output logic [47:0] req_data_q,
  input  logic        ready_next,
  input  logic        rsp_valid_next,
  input  logic        rsp_hit_next,
  input  logic        rsp_error_next,
  input  logic [2:0]  rsp_bank_next,
  input  logic [31:0] rsp_sharers_next,
  input  logic [9:0]  rsp_tag_next
);

  // Capture the request pins
  always_ff @(posedge clk) begin
    req_valid_q <= req_valid;
    req_data_q <= req_data;
  end

  // Drive the ready and response pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_error <= 1'b0;
      rsp_bank <= '0;
      rsp_sharers <= '0;
      rsp_tag <= '0;
    end else begin
      req_ready <= ready_next;
      rsp_valid <= rsp_valid_next;
      rsp_hit <= rsp_valid_next && rsp_hit_next;
      rsp_error <= rsp_valid_next && rsp_error_next;
      rsp_bank <= rsp_valid_next ? rsp_bank_next : '0;
      rsp_sharers <= rsp_valid_next ? rsp_sharers_next : '0;
      rsp_tag <= rsp_valid_next ? rsp_tag_next : '0;
    end
  end

endmodule
