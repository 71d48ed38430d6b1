// Mesh stop

module l2c_mesh_stop
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int COLUMNS = BANKS / 2,
  localparam int LINKS = 2,
  localparam int BUSES = 3
) (
  input  logic                                  clk,
  input  logic [COLUMNS-1:0]                    column_rst_n,
  input  logic                                  link_rst_n,
  input  logic                                  scan_en,
  input  logic                                  walk_done,
  output logic                                  synced,
  output logic [LINKS-1:0]                      drop_event,

  // broadcast from the hub
  input  logic                                  hub_slot,
  input  logic                                  hub_valid,
  input  logic [1:0]                            hub_op,
  input  logic [LINE_BITS-1:0]                  hub_line,
  input  logic [CORE_BITS-1:0]                  hub_core,
  input  logic [RTAG_BITS-1:0]                  hub_tag,
  input  logic [BANKS-1:0][2:0]                 hub_cmd,
  input  logic [INDEX_BITS-1:0]                 hub_cmd_index,
  input  logic                                  hub_cmd_epoch,
  input  logic [INDEX_BITS-1:0]                 hub_cmd_vindex,
  input  logic                                  hub_cmd_vepoch,
  input  logic [2:0]                            hub_cmd_bank,
  input  logic                                  hub_cmd_dirty,
  input  logic [SHARER_BITS-1:0]                hub_cmd_sharers,

  // tile side, one entry a bank
  output logic [BANKS-1:0]                      bcast_slot,
  output logic [BANKS-1:0]                      bcast_valid,
  output logic [BANKS-1:0][1:0]                 bcast_op,
  output logic [BANKS-1:0][LINE_BITS-1:0]       bcast_line,
  output logic [BANKS-1:0][CORE_BITS-1:0]       bcast_core,
  output logic [BANKS-1:0][RTAG_BITS-1:0]       bcast_tag,
  output logic [BANKS-1:0][2:0]                 bcast_cmd,
  output logic [BANKS-1:0][INDEX_BITS-1:0]      bcast_cmd_index,
  output logic [BANKS-1:0]                      bcast_cmd_epoch,
  output logic [BANKS-1:0][INDEX_BITS-1:0]      bcast_cmd_vindex,
  output logic [BANKS-1:0]                      bcast_cmd_vepoch,
  output logic [BANKS-1:0][2:0]                 bcast_cmd_bank,
  output logic [BANKS-1:0]                      bcast_cmd_dirty,
  output logic [BANKS-1:0][SHARER_BITS-1:0]     bcast_cmd_sharers,
  input  logic [BANKS-1:0]                      flit_tx_valid,
  input  logic [BANKS-1:0]                      flit_tx_vc,
  input  logic [BANKS-1:0][FLIT_BITS-1:0]       flit_tx_flit,
  output logic [BANKS-1:0]                      flit_tx_credit,
  output logic [BANKS-1:0]                      flit_rx_valid,
  output logic [BANKS-1:0]                      flit_rx_vc,
  output logic [BANKS-1:0][FLIT_BITS-1:0]       flit_rx_flit,
  input  logic [BANKS-1:0]                      flit_rx_credit,
  output logic [BANKS-1:0][1:0]                 cfg_inject,
  input  logic [BANKS-1:0]                      evt_inject,
  input  logic [BANKS-1:0]                      evt_ce,
  input  logic [BANKS-1:0]                      evt_ue,
  input  logic [BANKS-1:0]                      evt_tag,
  input  logic [BANKS-1:0]                      evt_drop,

  // register block
  input  logic [BANKS-1:0][1:0]                 register_cfg_inject,
  output logic [BANKS-1:0]                      register_evt_inject,
  output logic [BANKS-1:0]                      register_evt_ce,
  output logic [BANKS-1:0]                      register_evt_ue,
  output logic [BANKS-1:0]                      register_evt_tag,
  output logic [BANKS-1:0]                      register_evt_drop,

  // link port registers
  output logic [LINKS-1:0]                      tx_valid_next,
  output logic [LINKS-1:0]                      tx_vc_next,
  output logic [LINKS-1:0][FLIT_BITS-1:0]       tx_flit_next,
  input  logic [LINKS-1:0][1:0]                 tx_credit_q,
  input  logic [LINKS-1:0]                      rx_valid_q,
  input  logic [LINKS-1:0]                      rx_vc_q,
  input  logic [LINKS-1:0][FLIT_BITS-1:0]       rx_flit_q,
  output logic [LINKS-1:0][1:0]                 rx_credit_next
);

  logic [COLUMNS-1:0]                    request_valid;
  logic [COLUMNS-1:0][1:0]               request_output;
  logic [COLUMNS-1:0]                    request_vc;
  logic [COLUMNS-1:0][2:0]               request_length;
  logic [COLUMNS-1:0][2:0]               request_bank;
  logic [COLUMNS-1:0]                    grant;
  logic [COLUMNS-1:0]                    bus_valid;
  logic [COLUMNS-1:0][1:0]               bus_output;
  logic [COLUMNS-1:0]                    bus_vc;
  logic [COLUMNS-1:0][2:0]               bus_bank;
  logic [COLUMNS-1:0][FLIT_BITS-1:0]     bus_flit;
  logic [BUSES-1:0]                      in_valid;
  logic [BUSES-1:0]                      in_vc;
  logic [BUSES-1:0][FLIT_BITS-1:0]       in_flit;
  logic [BUSES-1:0][BANKS-1:0]           in_bank;

  // Serve each tile pair from its own column slice
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int SOUTH = column;
    localparam int NORTH = column + COLUMNS;

    logic                    slot;
    logic                    valid;
    logic [1:0]              op;
    logic [LINE_BITS-1:0]    line;
    logic [CORE_BITS-1:0]    core;
    logic [RTAG_BITS-1:0]    tag;
    logic [1:0][2:0]         cmd;
    logic [INDEX_BITS-1:0]   cmd_index;
    logic                    cmd_epoch;
    logic [INDEX_BITS-1:0]   cmd_vindex;
    logic                    cmd_vepoch;
    logic [2:0]              cmd_bank;
    logic                    cmd_dirty;
    logic [SHARER_BITS-1:0]  cmd_sharers;
    logic [1:0]              tx_credit;
    logic [1:0]              rx_valid;
    logic [1:0]              rx_vc;
    logic [1:0][FLIT_BITS-1:0] rx_flit;
    logic [1:0][1:0]         pair_cfg_inject;
    logic [1:0]              pair_evt_inject;
    logic [1:0]              pair_evt_ce;
    logic [1:0]              pair_evt_ue;
    logic [1:0]              pair_evt_tag;
    logic [1:0]              pair_evt_drop;

    l2c_column_slice #(
      .BANKS(BANKS),
      .COLUMN(column)
    ) u_column (
      .clk(clk),
      .rst_n(column_rst_n[column]),
      .scan_en(scan_en),
      .hub_slot(hub_slot),
      .hub_valid(hub_valid),
      .hub_op(hub_op),
      .hub_line(hub_line),
      .hub_core(hub_core),
      .hub_tag(hub_tag),
      .hub_cmd({hub_cmd[NORTH], hub_cmd[SOUTH]}),
      .hub_cmd_index(hub_cmd_index),
      .hub_cmd_epoch(hub_cmd_epoch),
      .hub_cmd_vindex(hub_cmd_vindex),
      .hub_cmd_vepoch(hub_cmd_vepoch),
      .hub_cmd_bank(hub_cmd_bank),
      .hub_cmd_dirty(hub_cmd_dirty),
      .hub_cmd_sharers(hub_cmd_sharers),
      .bcast_slot(slot),
      .bcast_valid(valid),
      .bcast_op(op),
      .bcast_line(line),
      .bcast_core(core),
      .bcast_tag(tag),
      .bcast_cmd(cmd),
      .bcast_cmd_index(cmd_index),
      .bcast_cmd_epoch(cmd_epoch),
      .bcast_cmd_vindex(cmd_vindex),
      .bcast_cmd_vepoch(cmd_vepoch),
      .bcast_cmd_bank(cmd_bank),
      .bcast_cmd_dirty(cmd_dirty),
      .bcast_cmd_sharers(cmd_sharers),
      .flit_tx_valid({flit_tx_valid[NORTH], flit_tx_valid[SOUTH]}),
      .flit_tx_vc({flit_tx_vc[NORTH], flit_tx_vc[SOUTH]}),
      .flit_tx_flit({flit_tx_flit[NORTH], flit_tx_flit[SOUTH]}),
      .flit_tx_credit(tx_credit),
      .flit_rx_valid(rx_valid),
      .flit_rx_vc(rx_vc),
      .flit_rx_flit(rx_flit),
      .request_valid(request_valid[column]),
      .request_output(request_output[column]),
      .request_vc(request_vc[column]),
      .request_length(request_length[column]),
      .request_bank(request_bank[column]),
      .grant(grant[column]),
      .bus_valid(bus_valid[column]),
      .bus_output(bus_output[column]),
      .bus_vc(bus_vc[column]),
      .bus_bank(bus_bank[column]),
      .bus_flit(bus_flit[column]),
      .in_valid(in_valid),
      .in_vc(in_vc),
      .in_flit(in_flit),
      .in_bank(in_bank),
      .register_cfg_inject({register_cfg_inject[NORTH], register_cfg_inject[SOUTH]}),
      .cfg_inject(pair_cfg_inject),
      .evt_inject({evt_inject[NORTH], evt_inject[SOUTH]}),
      .evt_ce({evt_ce[NORTH], evt_ce[SOUTH]}),
      .evt_ue({evt_ue[NORTH], evt_ue[SOUTH]}),
      .evt_tag({evt_tag[NORTH], evt_tag[SOUTH]}),
      .evt_drop({evt_drop[NORTH], evt_drop[SOUTH]}),
      .register_evt_inject(pair_evt_inject),
      .register_evt_ce(pair_evt_ce),
      .register_evt_ue(pair_evt_ue),
      .register_evt_tag(pair_evt_tag),
      .register_evt_drop(pair_evt_drop)
    );

    // Hand the pair's shared broadcast to both tiles
    assign bcast_slot[SOUTH] = slot;
    assign bcast_slot[NORTH] = slot;
    assign bcast_valid[SOUTH] = valid;
    assign bcast_valid[NORTH] = valid;
    assign bcast_op[SOUTH] = op;
    assign bcast_op[NORTH] = op;
    assign bcast_line[SOUTH] = line;
    assign bcast_line[NORTH] = line;
    assign bcast_core[SOUTH] = core;
    assign bcast_core[NORTH] = core;
    assign bcast_tag[SOUTH] = tag;
    assign bcast_tag[NORTH] = tag;
    assign bcast_cmd[SOUTH] = cmd[0];
    assign bcast_cmd[NORTH] = cmd[1];
    assign bcast_cmd_index[SOUTH] = cmd_index;
    assign bcast_cmd_index[NORTH] = cmd_index;
    assign bcast_cmd_epoch[SOUTH] = cmd_epoch;
    assign bcast_cmd_epoch[NORTH] = cmd_epoch;
    assign bcast_cmd_vindex[SOUTH] = cmd_vindex;
    assign bcast_cmd_vindex[NORTH] = cmd_vindex;
    assign bcast_cmd_vepoch[SOUTH] = cmd_vepoch;
    assign bcast_cmd_vepoch[NORTH] = cmd_vepoch;
    assign bcast_cmd_bank[SOUTH] = cmd_bank;
    assign bcast_cmd_bank[NORTH] = cmd_bank;
    assign bcast_cmd_dirty[SOUTH] = cmd_dirty;
    assign bcast_cmd_dirty[NORTH] = cmd_dirty;
    assign bcast_cmd_sharers[SOUTH] = cmd_sharers;
    assign bcast_cmd_sharers[NORTH] = cmd_sharers;
    assign flit_tx_credit[SOUTH] = tx_credit[0];
    assign flit_tx_credit[NORTH] = tx_credit[1];
    assign flit_rx_valid[SOUTH] = rx_valid[0];
    assign flit_rx_valid[NORTH] = rx_valid[1];
    assign flit_rx_vc[SOUTH] = rx_vc[0];
    assign flit_rx_vc[NORTH] = rx_vc[1];
    assign flit_rx_flit[SOUTH] = rx_flit[0];
    assign flit_rx_flit[NORTH] = rx_flit[1];
    assign cfg_inject[SOUTH] = pair_cfg_inject[0];
    assign cfg_inject[NORTH] = pair_cfg_inject[1];
    assign register_evt_inject[SOUTH] = pair_evt_inject[0];
    assign register_evt_inject[NORTH] = pair_evt_inject[1];
    assign register_evt_ce[SOUTH] = pair_evt_ce[0];
    assign register_evt_ce[NORTH] = pair_evt_ce[1];
    assign register_evt_ue[SOUTH] = pair_evt_ue[0];
    assign register_evt_ue[NORTH] = pair_evt_ue[1];
    assign register_evt_tag[SOUTH] = pair_evt_tag[0];
    assign register_evt_tag[NORTH] = pair_evt_tag[1];
    assign register_evt_drop[SOUTH] = pair_evt_drop[0];
    assign register_evt_drop[NORTH] = pair_evt_drop[1];
  end

  l2c_link_end #(
    .BANKS(BANKS)
  ) u_link_end (
    .clk(clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .synced(synced),
    .drop_event(drop_event),
    .request_valid(request_valid),
    .request_output(request_output),
    .request_vc(request_vc),
    .request_length(request_length),
    .request_bank(request_bank),
    .grant(grant),
    .bus_valid(bus_valid),
    .bus_output(bus_output),
    .bus_vc(bus_vc),
    .bus_bank(bus_bank),
    .bus_flit(bus_flit),
    .tx_valid_next(tx_valid_next),
    .tx_vc_next(tx_vc_next),
    .tx_flit_next(tx_flit_next),
    .tx_credit_q(tx_credit_q),
    .rx_valid_q(rx_valid_q),
    .rx_vc_q(rx_vc_q),
    .rx_flit_q(rx_flit_q),
    .rx_credit_next(rx_credit_next),
    .tile_rx_credit(flit_rx_credit),
    .in_valid(in_valid),
    .in_vc(in_vc),
    .in_flit(in_flit),
    .in_bank(in_bank)
  );

endmodule
