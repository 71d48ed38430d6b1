// Core or home request port

module l2c_core_agent #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_data,
  input  logic        rsp_valid,
  input  logic        rsp_hit,
  input  logic        rsp_error,
  input  logic        rsp_wb,
  input  logic [2:0]  rsp_bank,
  input  logic [31:0] rsp_sharers,
  input  logic [9:0]  rsp_tag
);

  import l2c_ref_pkg::*;
  import l2c_tb_pkg::*;

  l2c_request shown;
  int reset_edges;

  initial begin
    reset_edges = 0;
    req_valid = 1'b0;
    req_data = '0;
  end

  always @(posedge clk) begin
    if (sb != null && !sb.done) begin
      reset_edges = rst_n ? 0 : reset_edges + 1;

      // take a response
      if (rst_n && rsp_valid) begin
        if (PORT == HOME_PORT) sb.home_response(rsp_hit, rsp_error, rsp_wb, int'(rsp_bank), rsp_sharers, int'(rsp_tag));
        else sb.core_response(PORT, rsp_hit, rsp_error, int'(rsp_bank), rsp_sharers, int'(rsp_tag));
      end

      // complete a transfer
      if (req_valid && req_ready && shown != null) begin
        if (reset_edges > RESET_GRACE) sb.fail($sformatf("port %0d accepted a request in reset", PORT));
        sb.accepted(PORT, shown);
        sb.queue[PORT].remove(shown);
        shown = null;
      end

      // Withdraw a request now and then by moving it to the back, because a
      // request shown while ready is low must not be taken.
      if (sb.queue[PORT].size() > 1 && $urandom_range(99) < sb.rotate_percent[PORT]) begin
        sb.queue[PORT].rotate();
      end

      // show the next request
      if (sb.queue[PORT].size() > 0 && $urandom_range(99) < sb.valid_percent[PORT]) begin
        shown = sb.queue[PORT].front();
        req_valid <= 1'b1;
        req_data <= {2'(shown.op), 5'(shown.core), 10'(shown.tag), 31'(shown.line)};
      end else begin
        shown = null;
        req_valid <= 1'b0;
        req_data <= '0;
      end
    end
  end

endmodule
