// AHB-Lite port registers

module l2c_ahb_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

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

  logic taken;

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

  // Drop hreadyout in the first data-phase cycle straight from the pins.
  // The slave only sees the address phase a cycle later, and a registered
  // hreadyout would otherwise end every transfer without a wait state.
  assign taken = hsel && htrans[1] && hready;

  // Hold hreadyout high from the first edge of a reset until the
  // synchronizer releases, whatever the master offers. The slave drops
  // every transfer taken in that time.
  always_ff @(posedge clk) begin
    hreadyout <= !sync_rst_n || (hreadyout_next && !taken);
    hresp <= hresp_next;
  end

  // Drive the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= hrdata_next;
    end
  end

endmodule
