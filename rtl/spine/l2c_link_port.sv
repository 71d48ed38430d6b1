// Mesh link port registers

module l2c_link_port (
  input  logic         clk,
  input  logic         rst_n,

  // pins
  output logic         tx_valid,
  output logic         tx_vc,
  output logic [143:0] tx_flit,
  input  logic [1:0]   tx_credit,
  input  logic         rx_valid,
  input  logic         rx_vc,
  input  logic [143:0] rx_flit,
  output logic [1:0]   rx_credit,

  // link end side
  input  logic         tx_valid_next,
  input  logic         tx_vc_next,
  input  logic [143:0] tx_flit_next,
  output logic [1:0]   tx_credit_q,
  output logic         rx_valid_q,
  output logic         rx_vc_q,
  output logic [143:0] rx_flit_q,
  input  logic [1:0]   rx_credit_next
);

  // Capture the incoming pins
  always_ff @(posedge clk) begin
    tx_credit_q <= tx_credit;
    rx_valid_q <= rx_valid;
    rx_vc_q <= rx_vc;
    rx_flit_q <= rx_flit;
  end

  // Drive the outgoing control pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      rx_credit <= '0;
    end else begin
      tx_valid <= tx_valid_next;
      rx_credit <= rx_credit_next;
    end
  end

  // Drive the outgoing flit
  always_ff @(posedge clk) begin
    tx_vc <= tx_vc_next;
    tx_flit <= tx_flit_next;
  end

endmodule
