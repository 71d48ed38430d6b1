// AHB-Lite port registers

module l2c_ahb_port (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // slave side
  output logic        hsel_q,
  output logic [11:0] haddr_q,
  output logic [1:0]  htrans_q,
  output logic        hwrite_q,
  output logic [2:0]  hsize_q,
  output logic [31:0] hwdata_q,
  output logic        hready_q,
  input  logic        hreadyout_next,
  input  logic [31:0] hrdata_next,
  input  logic        hresp_next
);

  // Capture the bus pins
  always_ff @(posedge clk) begin
    hsel_q <= hsel;
    haddr_q <= haddr;
    htrans_q <= htrans;
    hwrite_q <= hwrite;
    hsize_q <= hsize;
    hwdata_q <= hwdata;
    hready_q <= hready;
  end

  // Drive the response pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b0;
      hrdata <= '0;
      hresp <= 1'b0;
    end else begin
      hreadyout <= hreadyout_next;
      hrdata <= hrdata_next;
      hresp <= hresp_next;
    end
  end

endmodule
