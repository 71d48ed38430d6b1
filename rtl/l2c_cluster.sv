// Gibbsite-L2C cluster

module l2c_cluster
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int COLUMNS = BANKS / 2,
  localparam int CHAINS = 4 * BANKS + 4
) (
  // clocks, resets and test
  input  logic                  clk_l2,
  input  logic                  rst_l2_n,
  input  logic                  clk_fab,
  input  logic                  rst_fab_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out,

  // core requests and responses
  input  logic [3:0]            core_req_valid,
  output logic [3:0]            core_req_ready,
  input  logic [191:0]          core_req_data,
  output logic [3:0]            core_rsp_valid,
  output logic [3:0]            core_rsp_hit,
  output logic [3:0]            core_rsp_error,
  output logic [11:0]           core_rsp_bank,
  output logic [127:0]          core_rsp_sharers,
  output logic [39:0]           core_rsp_tag,

  // home directory
  input  logic                  hdir_req_valid,
  output logic                  hdir_req_ready,
  input  logic [47:0]           hdir_req_data,
  output logic                  hdir_rsp_valid,
  output logic                  hdir_rsp_hit,
  output logic                  hdir_rsp_error,
  output logic                  hdir_rsp_wb,
  output logic [2:0]            hdir_rsp_bank,
  output logic [31:0]           hdir_rsp_sharers,
  output logic [9:0]            hdir_rsp_tag,

  // mesh link 0
  output logic                  mesh0_tx_valid,
  output logic                  mesh0_tx_vc,
  output logic [143:0]          mesh0_tx_flit,
  input  logic [1:0]            mesh0_tx_credit,
  input  logic                  mesh0_rx_valid,
  input  logic                  mesh0_rx_vc,
  input  logic [143:0]          mesh0_rx_flit,
  output logic [1:0]            mesh0_rx_credit,

  // mesh link 1
  output logic                  mesh1_tx_valid,
  output logic                  mesh1_tx_vc,
  output logic [143:0]          mesh1_tx_flit,
  input  logic [1:0]            mesh1_tx_credit,
  input  logic                  mesh1_rx_valid,
  input  logic                  mesh1_rx_vc,
  input  logic [143:0]          mesh1_rx_flit,
  output logic [1:0]            mesh1_rx_credit,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp
);

  localparam int PORTS = 5;
  localparam int HOME = 4;
  localparam int LINKS = 2;

  // resets
  logic                                 hub_rst_n;
  logic [COLUMNS-1:0]                   column_rst_n;
  logic [BANKS-1:0]                     tile_rst_n;
  logic                                 link_rst_n;
  logic                                 register_rst_n;
  logic                                 handshake_l2_rst_n;
  logic                                 ahb_rst_n;
  logic                                 ahb_sync_rst_n;
  logic                                 handshake_fab_rst_n;

  // request and response ports
  logic [PORTS-1:0]                     req_valid_q;
  logic [PORTS-1:0][REQ_BITS-1:0]       req_data_q;
  logic [PORTS-1:0]                     req_ready;
  logic [PORTS-1:0]                     ready_next;
  logic [PORTS-1:0]                     rsp_valid_next;
  logic                                 rsp_hit_next;
  logic                                 rsp_error_next;
  logic                                 rsp_wb_next;
  logic [2:0]                           rsp_bank_next;
  logic [SHARER_BITS-1:0]               rsp_sharers_next;
  logic [RTAG_BITS-1:0]                 rsp_tag_next;

  // hub broadcast
  logic                                 hub_slot;
  logic                                 hub_valid;
  logic [1:0]                           hub_op;
  logic [LINE_BITS-1:0]                 hub_line;
  logic [CORE_BITS-1:0]                 hub_core;
  logic [RTAG_BITS-1:0]                 hub_tag;
  logic [BANKS-1:0][2:0]                hub_cmd;
  logic [INDEX_BITS-1:0]                hub_cmd_index;
  logic                                 hub_cmd_epoch;
  logic [INDEX_BITS-1:0]                hub_cmd_vindex;
  logic                                 hub_cmd_vepoch;
  logic [2:0]                           hub_cmd_bank;
  logic                                 hub_cmd_dirty;
  logic [SHARER_BITS-1:0]               hub_cmd_sharers;
  logic                                 walk_done;
  logic                                 synced;
  logic                                 migrate_enable;
  logic                                 error_event;
  logic [LINKS-1:0]                     link_drop;

  // tile ports, one entry a bank
  logic [BANKS-1:0]                     bcast_slot;
  logic [BANKS-1:0]                     bcast_valid;
  logic [BANKS-1:0][1:0]                bcast_op;
  logic [BANKS-1:0][LINE_BITS-1:0]      bcast_line;
  logic [BANKS-1:0][CORE_BITS-1:0]      bcast_core;
  logic [BANKS-1:0][RTAG_BITS-1:0]      bcast_tag;
  logic [BANKS-1:0][2:0]                bcast_cmd;
  logic [BANKS-1:0][INDEX_BITS-1:0]     bcast_cmd_index;
  logic [BANKS-1:0]                     bcast_cmd_epoch;
  logic [BANKS-1:0][INDEX_BITS-1:0]     bcast_cmd_vindex;
  logic [BANKS-1:0]                     bcast_cmd_vepoch;
  logic [BANKS-1:0][2:0]                bcast_cmd_bank;
  logic [BANKS-1:0]                     bcast_cmd_dirty;
  logic [BANKS-1:0][SHARER_BITS-1:0]    bcast_cmd_sharers;
  logic [BANKS-1:0]                     ack_valid;
  logic [BANKS-1:0]                     ack_hit;
  logic [BANKS-1:0]                     ack_dirty;
  logic [BANKS-1:0][SHARER_BITS-1:0]    ack_sharers;
  logic [BANKS-1:0]                     ack_error;
  logic [BANKS-1:0]                     ack_hold;
  logic [BANKS-1:0]                     ack_fill_free;
  logic [BANKS-1:0]                     ack_victim_free;
  logic [BANKS-1:0]                     ack_victim_dirty;
  logic [BANKS-1:0][TAG_BITS-1:0]       ack_victim_tag;
  logic [BANKS-1:0]                     ack_done_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]     ack_done_index;
  logic [BANKS-1:0]                     flit_tx_valid;
  logic [BANKS-1:0]                     flit_tx_vc;
  logic [BANKS-1:0][FLIT_BITS-1:0]      flit_tx_flit;
  logic [BANKS-1:0]                     flit_tx_credit;
  logic [BANKS-1:0]                     flit_rx_valid;
  logic [BANKS-1:0]                     flit_rx_vc;
  logic [BANKS-1:0][FLIT_BITS-1:0]      flit_rx_flit;
  logic [BANKS-1:0]                     flit_rx_credit;
  logic [BANKS-1:0][1:0]                cfg_inject;
  logic [BANKS-1:0]                     evt_inject;
  logic [BANKS-1:0]                     evt_ce;
  logic [BANKS-1:0]                     evt_ue;
  logic [BANKS-1:0]                     evt_tag;
  logic [BANKS-1:0]                     evt_drop;

  // register block side of the column retiming
  logic [BANKS-1:0][1:0]                register_cfg_inject;
  logic [BANKS-1:0]                     register_evt_inject;
  logic [BANKS-1:0]                     register_evt_ce;
  logic [BANKS-1:0]                     register_evt_ue;
  logic [BANKS-1:0]                     register_evt_tag;
  logic [BANKS-1:0]                     register_evt_drop;

  // link port registers
  logic [LINKS-1:0]                     tx_valid_next;
  logic [LINKS-1:0]                     tx_vc_next;
  logic [LINKS-1:0][FLIT_BITS-1:0]      tx_flit_next;
  logic [LINKS-1:0][1:0]                tx_credit_q;
  logic [LINKS-1:0]                     rx_valid_q;
  logic [LINKS-1:0]                     rx_vc_q;
  logic [LINKS-1:0][FLIT_BITS-1:0]      rx_flit_q;
  logic [LINKS-1:0][1:0]                rx_credit_next;

  // AHB port registers
  logic                                 hsel_q;
  logic [11:0]                          haddr_q;
  logic [1:0]                           htrans_q;
  logic                                 hwrite_q;
  logic [2:0]                           hsize_q;
  logic [31:0]                          hwdata_q;
  logic                                 hready_q;
  logic                                 hreadyout_next;
  logic [31:0]                          hrdata_next;
  logic                                 hresp_next;

  // Leave the spine's scan outputs low until its chains are stitched
  assign scan_out[4*BANKS+:4] = '0;

  l2c_reset_tree #(
    .BANKS(BANKS)
  ) u_reset_tree (
    .clk_l2(clk_l2),
    .clk_fab(clk_fab),
    .rst_l2_n(rst_l2_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .hub_rst_n(hub_rst_n),
    .column_rst_n(column_rst_n),
    .tile_rst_n(tile_rst_n),
    .link_rst_n(link_rst_n),
    .register_rst_n(register_rst_n),
    .handshake_l2_rst_n(handshake_l2_rst_n),
    .ahb_rst_n(ahb_rst_n),
    .ahb_sync_rst_n(ahb_sync_rst_n),
    .handshake_fab_rst_n(handshake_fab_rst_n)
  );

  // Core port registers
  for (genvar port = 0; port < HOME; port++) begin : g_core_port
    l2c_core_port u_port (
      .clk(clk_l2),
      .rst_n(hub_rst_n),
      .req_valid(core_req_valid[port]),
      .req_ready(core_req_ready[port]),
      .req_data(core_req_data[REQ_BITS*port+:REQ_BITS]),
      .rsp_valid(core_rsp_valid[port]),
      .rsp_hit(core_rsp_hit[port]),
      .rsp_error(core_rsp_error[port]),
      .rsp_bank(core_rsp_bank[3*port+:3]),
      .rsp_sharers(core_rsp_sharers[SHARER_BITS*port+:SHARER_BITS]),
      .rsp_tag(core_rsp_tag[RTAG_BITS*port+:RTAG_BITS]),
      .req_valid_q(req_valid_q[port]),
      .req_data_q(req_data_q[port]),
      .ready_next(ready_next[port]),
      .rsp_valid_next(rsp_valid_next[port]),
      .rsp_hit_next(rsp_hit_next),
      .rsp_error_next(rsp_error_next),
      .rsp_bank_next(rsp_bank_next),
      .rsp_sharers_next(rsp_sharers_next),
      .rsp_tag_next(rsp_tag_next)
    );

    assign req_ready[port] = core_req_ready[port];
  end

  // Home-directory port registers
  l2c_home_port u_home_port (
    .clk(clk_l2),
    .rst_n(hub_rst_n),
    .req_valid(hdir_req_valid),
    .req_ready(hdir_req_ready),
    .req_data(hdir_req_data),
    .rsp_valid(hdir_rsp_valid),
    .rsp_hit(hdir_rsp_hit),
    .rsp_error(hdir_rsp_error),
    .rsp_wb(hdir_rsp_wb),
    .rsp_bank(hdir_rsp_bank),
    .rsp_sharers(hdir_rsp_sharers),
    .rsp_tag(hdir_rsp_tag),
    .req_valid_q(req_valid_q[HOME]),
    .req_data_q(req_data_q[HOME]),
    .ready_next(ready_next[HOME]),
    .rsp_valid_next(rsp_valid_next[HOME]),
    .rsp_hit_next(rsp_hit_next),
    .rsp_error_next(rsp_error_next),
    .rsp_wb_next(rsp_wb_next),
    .rsp_bank_next(rsp_bank_next),
    .rsp_sharers_next(rsp_sharers_next),
    .rsp_tag_next(rsp_tag_next)
  );

  assign req_ready[HOME] = hdir_req_ready;

  // Mesh link port registers, on ungated clocks
  l2c_link_port u_link0_port (
    .clk(clk_l2),
    .rst_n(link_rst_n),
    .tx_valid(mesh0_tx_valid),
    .tx_vc(mesh0_tx_vc),
    .tx_flit(mesh0_tx_flit),
    .tx_credit(mesh0_tx_credit),
    .rx_valid(mesh0_rx_valid),
    .rx_vc(mesh0_rx_vc),
    .rx_flit(mesh0_rx_flit),
    .rx_credit(mesh0_rx_credit),
    .tx_valid_next(tx_valid_next[0]),
    .tx_vc_next(tx_vc_next[0]),
    .tx_flit_next(tx_flit_next[0]),
    .tx_credit_q(tx_credit_q[0]),
    .rx_valid_q(rx_valid_q[0]),
    .rx_vc_q(rx_vc_q[0]),
    .rx_flit_q(rx_flit_q[0]),
    .rx_credit_next(rx_credit_next[0])
  );

  l2c_link_port u_link1_port (
    .clk(clk_l2),
    .rst_n(link_rst_n),
    .tx_valid(mesh1_tx_valid),
    .tx_vc(mesh1_tx_vc),
    .tx_flit(mesh1_tx_flit),
    .tx_credit(mesh1_tx_credit),
    .rx_valid(mesh1_rx_valid),
    .rx_vc(mesh1_rx_vc),
    .rx_flit(mesh1_rx_flit),
    .rx_credit(mesh1_rx_credit),
    .tx_valid_next(tx_valid_next[1]),
    .tx_vc_next(tx_vc_next[1]),
    .tx_flit_next(tx_flit_next[1]),
    .tx_credit_q(tx_credit_q[1]),
    .rx_valid_q(rx_valid_q[1]),
    .rx_vc_q(rx_vc_q[1]),
    .rx_flit_q(rx_flit_q[1]),
    .rx_credit_next(rx_credit_next[1])
  );

  // AHB-Lite port registers
  l2c_ahb_port u_ahb_port (
    .clk(clk_fab),
    .rst_n(ahb_rst_n),
    .sync_rst_n(ahb_sync_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .hsel_q(hsel_q),
    .haddr_q(haddr_q),
    .htrans_q(htrans_q),
    .hwrite_q(hwrite_q),
    .hsize_q(hsize_q),
    .hwdata_q(hwdata_q),
    .hready_q(hready_q),
    .hreadyout_next(hreadyout_next),
    .hrdata_next(hrdata_next),
    .hresp_next(hresp_next)
  );

  l2c_search_hub #(
    .BANKS(BANKS)
  ) u_search_hub (
    .clk(clk_l2),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .synced(synced),
    .migrate_enable(migrate_enable),
    .walk_done(walk_done),
    .req_valid_q(req_valid_q),
    .req_data_q(req_data_q),
    .req_ready(req_ready),
    .ready_next(ready_next),
    .rsp_valid_next(rsp_valid_next),
    .rsp_hit_next(rsp_hit_next),
    .rsp_error_next(rsp_error_next),
    .rsp_wb_next(rsp_wb_next),
    .rsp_bank_next(rsp_bank_next),
    .rsp_sharers_next(rsp_sharers_next),
    .rsp_tag_next(rsp_tag_next),
    .bcast_slot(hub_slot),
    .bcast_valid(hub_valid),
    .bcast_op(hub_op),
    .bcast_line(hub_line),
    .bcast_core(hub_core),
    .bcast_tag(hub_tag),
    .bcast_cmd(hub_cmd),
    .bcast_cmd_index(hub_cmd_index),
    .bcast_cmd_epoch(hub_cmd_epoch),
    .bcast_cmd_vindex(hub_cmd_vindex),
    .bcast_cmd_vepoch(hub_cmd_vepoch),
    .bcast_cmd_bank(hub_cmd_bank),
    .bcast_cmd_dirty(hub_cmd_dirty),
    .bcast_cmd_sharers(hub_cmd_sharers),
    .ack_valid(ack_valid),
    .ack_hit(ack_hit),
    .ack_dirty(ack_dirty),
    .ack_sharers(ack_sharers),
    .ack_error(ack_error),
    .ack_hold(ack_hold),
    .ack_fill_free(ack_fill_free),
    .ack_victim_free(ack_victim_free),
    .ack_victim_dirty(ack_victim_dirty),
    .ack_victim_tag(ack_victim_tag),
    .ack_done_valid(ack_done_valid),
    .ack_done_index(ack_done_index),
    .error_event(error_event)
  );

  l2c_mesh_stop #(
    .BANKS(BANKS)
  ) u_mesh_stop (
    .clk(clk_l2),
    .column_rst_n(column_rst_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .synced(synced),
    .drop_event(link_drop),
    .hub_slot(hub_slot),
    .hub_valid(hub_valid),
    .hub_op(hub_op),
    .hub_line(hub_line),
    .hub_core(hub_core),
    .hub_tag(hub_tag),
    .hub_cmd(hub_cmd),
    .hub_cmd_index(hub_cmd_index),
    .hub_cmd_epoch(hub_cmd_epoch),
    .hub_cmd_vindex(hub_cmd_vindex),
    .hub_cmd_vepoch(hub_cmd_vepoch),
    .hub_cmd_bank(hub_cmd_bank),
    .hub_cmd_dirty(hub_cmd_dirty),
    .hub_cmd_sharers(hub_cmd_sharers),
    .bcast_slot(bcast_slot),
    .bcast_valid(bcast_valid),
    .bcast_op(bcast_op),
    .bcast_line(bcast_line),
    .bcast_core(bcast_core),
    .bcast_tag(bcast_tag),
    .bcast_cmd(bcast_cmd),
    .bcast_cmd_index(bcast_cmd_index),
    .bcast_cmd_epoch(bcast_cmd_epoch),
    .bcast_cmd_vindex(bcast_cmd_vindex),
    .bcast_cmd_vepoch(bcast_cmd_vepoch),
    .bcast_cmd_bank(bcast_cmd_bank),
    .bcast_cmd_dirty(bcast_cmd_dirty),
    .bcast_cmd_sharers(bcast_cmd_sharers),
    .flit_tx_valid(flit_tx_valid),
    .flit_tx_vc(flit_tx_vc),
    .flit_tx_flit(flit_tx_flit),
    .flit_tx_credit(flit_tx_credit),
    .flit_rx_valid(flit_rx_valid),
    .flit_rx_vc(flit_rx_vc),
    .flit_rx_flit(flit_rx_flit),
    .flit_rx_credit(flit_rx_credit),
    .cfg_inject(cfg_inject),
    .evt_inject(evt_inject),
    .evt_ce(evt_ce),
    .evt_ue(evt_ue),
    .evt_tag(evt_tag),
    .evt_drop(evt_drop),
    .register_cfg_inject(register_cfg_inject),
    .register_evt_inject(register_evt_inject),
    .register_evt_ce(register_evt_ce),
    .register_evt_ue(register_evt_ue),
    .register_evt_tag(register_evt_tag),
    .register_evt_drop(register_evt_drop),
    .tx_valid_next(tx_valid_next),
    .tx_vc_next(tx_vc_next),
    .tx_flit_next(tx_flit_next),
    .tx_credit_q(tx_credit_q),
    .rx_valid_q(rx_valid_q),
    .rx_vc_q(rx_vc_q),
    .rx_flit_q(rx_flit_q),
    .rx_credit_next(rx_credit_next)
  );

  l2c_register_block #(
    .BANKS(BANKS)
  ) u_register_block (
    .clk_l2(clk_l2),
    .clk_fab(clk_fab),
    .register_rst_n(register_rst_n),
    .handshake_l2_rst_n(handshake_l2_rst_n),
    .ahb_rst_n(ahb_rst_n),
    .ahb_sync_rst_n(ahb_sync_rst_n),
    .handshake_fab_rst_n(handshake_fab_rst_n),
    .scan_en(scan_en),
    .hsel_q(hsel_q),
    .haddr_q(haddr_q),
    .htrans_q(htrans_q),
    .hwrite_q(hwrite_q),
    .hsize_q(hsize_q),
    .hwdata_q(hwdata_q),
    .hready_q(hready_q),
    .hrdata(ahb_hrdata),
    .hreadyout_next(hreadyout_next),
    .hrdata_next(hrdata_next),
    .hresp_next(hresp_next),
    .walk_done(walk_done),
    .synced(synced),
    .migrate_enable(migrate_enable),
    .cfg_inject(register_cfg_inject),
    .evt_inject(register_evt_inject),
    .evt_ce(register_evt_ce),
    .evt_ue(register_evt_ue),
    .evt_tag(register_evt_tag),
    .evt_drop(register_evt_drop),
    .link_drop(link_drop),
    .error_event(error_event)
  );

  // Bank tiles, south row then north row
  for (genvar unit = 0; unit < BANKS; unit++) begin : g_tile
    l2c_tile u_tile (
      .clk_l2(clk_l2),
      .rst_l2_n(tile_rst_n[unit]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[4*unit+:4]),
      .scan_out(scan_out[4*unit+:4]),
      .bcast_slot(bcast_slot[unit]),
      .bcast_valid(bcast_valid[unit]),
      .bcast_op(bcast_op[unit]),
      .bcast_line(bcast_line[unit]),
      .bcast_core(bcast_core[unit]),
      .bcast_tag(bcast_tag[unit]),
      .bcast_cmd(bcast_cmd[unit]),
      .bcast_cmd_index(bcast_cmd_index[unit]),
      .bcast_cmd_epoch(bcast_cmd_epoch[unit]),
      .bcast_cmd_vindex(bcast_cmd_vindex[unit]),
      .bcast_cmd_vepoch(bcast_cmd_vepoch[unit]),
      .bcast_cmd_bank(bcast_cmd_bank[unit]),
      .bcast_cmd_dirty(bcast_cmd_dirty[unit]),
      .bcast_cmd_sharers(bcast_cmd_sharers[unit]),
      .ack_valid(ack_valid[unit]),
      .ack_hit(ack_hit[unit]),
      .ack_dirty(ack_dirty[unit]),
      .ack_sharers(ack_sharers[unit]),
      .ack_error(ack_error[unit]),
      .ack_hold(ack_hold[unit]),
      .ack_fill_free(ack_fill_free[unit]),
      .ack_victim_free(ack_victim_free[unit]),
      .ack_victim_dirty(ack_victim_dirty[unit]),
      .ack_victim_tag(ack_victim_tag[unit]),
      .ack_done_valid(ack_done_valid[unit]),
      .ack_done_index(ack_done_index[unit]),
      .flit_tx_valid(flit_tx_valid[unit]),
      .flit_tx_vc(flit_tx_vc[unit]),
      .flit_tx_flit(flit_tx_flit[unit]),
      .flit_tx_credit(flit_tx_credit[unit]),
      .flit_rx_valid(flit_rx_valid[unit]),
      .flit_rx_vc(flit_rx_vc[unit]),
      .flit_rx_flit(flit_rx_flit[unit]),
      .flit_rx_credit(flit_rx_credit[unit]),
      .cfg_inject(cfg_inject[unit]),
      .evt_inject(evt_inject[unit]),
      .evt_ce(evt_ce[unit]),
      .evt_ue(evt_ue[unit]),
      .evt_tag(evt_tag[unit]),
      .evt_drop(evt_drop[unit])
    );
  end

endmodule
