// Register block

module l2c_register_block #(
  parameter int BANKS = 8
) (
  input  logic                  clk_l2,
  input  logic                  clk_fab,
  input  logic                  register_rst_n,
  input  logic                  handshake_l2_rst_n,
  input  logic                  ahb_rst_n,
  input  logic                  ahb_sync_rst_n,
  input  logic                  handshake_fab_rst_n,
  input  logic                  scan_en,

  // AHB port registers
  input  logic                  hsel_q,
  input  logic [11:0]           haddr_q,
  input  logic [1:0]            htrans_q,
  input  logic                  hwrite_q,
  input  logic [2:0]            hsize_q,
  input  logic [31:0]           hwdata_q,
  input  logic                  hready_q,
  input  logic [31:0]           hrdata,
  output logic                  hreadyout_next,
  output logic [31:0]           hrdata_next,
  output logic                  hresp_next,

  // clk_l2 side
  input  logic                  walk_done,
  input  logic                  synced,
  output logic                  migrate_enable,
  output logic [BANKS-1:0][1:0] cfg_inject,
  input  logic [BANKS-1:0]      evt_inject,
  input  logic [BANKS-1:0]      evt_ce,
  input  logic [BANKS-1:0]      evt_ue,
  input  logic [BANKS-1:0]      evt_tag,
  input  logic [BANKS-1:0]      evt_drop,
  input  logic [1:0]            link_drop,
  input  logic                  error_event
);

  logic        request;
  logic [3:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        refused;

  l2c_ahb_slave u_ahb_slave (
    .clk(clk_fab),
    .rst_n(ahb_rst_n),
    .sync_rst_n(ahb_sync_rst_n),
    .handshake_rst_n(handshake_fab_rst_n),
    .scan_en(scan_en),
    .hsel_q(hsel_q),
    .haddr_q(haddr_q),
    .htrans_q(htrans_q),
    .hwrite_q(hwrite_q),
    .hsize_q(hsize_q),
    .hwdata_q(hwdata_q),
    .hready_q(hready_q),
    .hrdata(hrdata),
    .hreadyout_next(hreadyout_next),
    .hrdata_next(hrdata_next),
    .hresp_next(hresp_next),
    .request(request),
    .address(address),
    .write(write),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .refused(refused)
  );

  l2c_register_file #(
    .BANKS(BANKS)
  ) u_register_file (
    .clk(clk_l2),
    .rst_n(register_rst_n),
    .handshake_rst_n(handshake_l2_rst_n),
    .scan_en(scan_en),
    .request(request),
    .address(address),
    .write(write),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .refused(refused),
    .walk_done(walk_done),
    .synced(synced),
    .migrate_enable(migrate_enable),
    .cfg_inject(cfg_inject),
    .evt_inject(evt_inject),
    .evt_ce(evt_ce),
    .evt_ue(evt_ue),
    .evt_tag(evt_tag),
    .evt_drop(evt_drop),
    .link_drop(link_drop),
    .error_event(error_event)
  );

endmodule
