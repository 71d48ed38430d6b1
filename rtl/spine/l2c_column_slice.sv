// Mesh stop column slice

module l2c_column_slice
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int COLUMN = 0,
  localparam int COLUMNS = BANKS / 2,
  localparam int BUSES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // broadcast from the hub
  input  logic                                 hub_slot,
  input  logic                                 hub_valid,
  input  logic [1:0]                           hub_op,
  input  logic [LINE_BITS-1:0]                 hub_line,
  input  logic [CORE_BITS-1:0]                 hub_core,
  input  logic [RTAG_BITS-1:0]                 hub_tag,
  input  logic [1:0][2:0]                      hub_cmd,
  input  logic [INDEX_BITS-1:0]                hub_cmd_index,
  input  logic                                 hub_cmd_epoch,
  input  logic [INDEX_BITS-1:0]                hub_cmd_vindex,
  input  logic                                 hub_cmd_vepoch,
  input  logic [2:0]                           hub_cmd_bank,
  input  logic                                 hub_cmd_dirty,
  input  logic [SHARER_BITS-1:0]               hub_cmd_sharers,

  // broadcast to the tile pair, south tile first
  output logic                                 bcast_slot,
  output logic                                 bcast_valid,
  output logic [1:0]                           bcast_op,
  output logic [LINE_BITS-1:0]                 bcast_line,
  output logic [CORE_BITS-1:0]                 bcast_core,
  output logic [RTAG_BITS-1:0]                 bcast_tag,
  output logic [1:0][2:0]                      bcast_cmd,
  output logic [INDEX_BITS-1:0]                bcast_cmd_index,
  output logic                                 bcast_cmd_epoch,
  output logic [INDEX_BITS-1:0]                bcast_cmd_vindex,
  output logic                                 bcast_cmd_vepoch,
  output logic [2:0]                           bcast_cmd_bank,
  output logic                                 bcast_cmd_dirty,
  output logic [SHARER_BITS-1:0]               bcast_cmd_sharers,

  // flits from the tile pair
  input  logic [1:0]                           flit_tx_valid,
  input  logic [1:0]                           flit_tx_vc,
  input  logic [1:0][FLIT_BITS-1:0]            flit_tx_flit,
  output logic [1:0]                           flit_tx_credit,

  // flits to the tile pair
  output logic [1:0]                           flit_rx_valid,
  output logic [1:0]                           flit_rx_vc,
  output logic [1:0][FLIT_BITS-1:0]            flit_rx_flit,

  // request and column bus to the link end
  output logic                                 request_valid,
  output logic [1:0]                           request_output,
  output logic                                 request_vc,
  output logic [2:0]                           request_length,
  output logic [2:0]                           request_bank,
  input  logic                                 grant,
  output logic                                 bus_valid,
  output logic [1:0]                           bus_output,
  output logic                                 bus_vc,
  output logic [2:0]                           bus_bank,
  output logic [FLIT_BITS-1:0]                 bus_flit,

  // incoming buses from the link end
  input  logic [BUSES-1:0]                     in_valid,
  input  logic [BUSES-1:0]                     in_vc,
  input  logic [BUSES-1:0][FLIT_BITS-1:0]      in_flit,
  input  logic [BUSES-1:0][BANKS-1:0]          in_bank,

  // configuration to the pair and events from it
  input  logic [1:0][1:0]                      register_cfg_inject,
  output logic [1:0][1:0]                      cfg_inject,
  input  logic [1:0]                           evt_inject,
  input  logic [1:0]                           evt_ce,
  input  logic [1:0]                           evt_ue,
  input  logic [1:0]                           evt_tag,
  input  logic [1:0]                           evt_drop,
  output logic [1:0]                           register_evt_inject,
  output logic [1:0]                           register_evt_ce,
  output logic [1:0]                           register_evt_ue,
  output logic [1:0]                           register_evt_tag,
  output logic [1:0]                           register_evt_drop
);

  localparam logic [1:0] OUTPUT_LOCAL = 2'd2;

  localparam int COUNT_BITS = $clog2(TILE_TX_CREDITS + 1);
  localparam int POINTER_BITS = $clog2(TILE_TX_CREDITS);

  logic [1:0]                    push;
  logic [1:0]                    pop;
  logic [1:0][FLIT_BITS:0]       head;
  logic [1:0][COUNT_BITS-1:0]    count;
  logic [1:0][POINTER_BITS-1:0]  ahead;
  logic [1:0][FLIT_BITS:0]       next;
  logic [1:0]                    candidate;
  logic                          last_tile;
  logic                          request_tile;
  logic                          stream_tile;
  logic [2:0]                    stream_remaining;
  logic                          sending;
  logic                          pick;
  logic                          pick_south;
  logic [FLIT_BITS:0]            pick_entry;
  logic [FLIT_BITS-1:0]          pick_flit;
  logic [2:0]                    pick_kind;
  logic [FLIT_BITS:0]            send_entry;
  logic [2:0]                    send_kind;
  logic [FLIT_BITS-1:0]          send_flit;

  // Register the broadcast beside the pair with nothing in front of the
  // flops, because the wires from the hub take the whole cycle
  always_ff @(posedge clk) begin
    bcast_slot <= hub_slot;
    bcast_valid <= hub_valid;
    bcast_cmd <= hub_cmd;
    bcast_op <= hub_op;
    bcast_line <= hub_line;
    bcast_core <= hub_core;
    bcast_tag <= hub_tag;
    bcast_cmd_index <= hub_cmd_index;
    bcast_cmd_epoch <= hub_cmd_epoch;
    bcast_cmd_vindex <= hub_cmd_vindex;
    bcast_cmd_vepoch <= hub_cmd_vepoch;
    bcast_cmd_bank <= hub_cmd_bank;
    bcast_cmd_dirty <= hub_cmd_dirty;
    bcast_cmd_sharers <= hub_cmd_sharers;
  end

  // Retime the configuration and events beside the pair, because the
  // register block is up to 800 um away
  always_ff @(posedge clk) begin
    cfg_inject <= register_cfg_inject;
    register_evt_inject <= evt_inject;
    register_evt_ce <= evt_ce;
    register_evt_ue <= evt_ue;
    register_evt_tag <= evt_tag;
    register_evt_drop <= evt_drop;
  end

  // Buffer each tile's flits
  for (genvar tile = 0; tile < 2; tile++) begin : g_transmit
    assign push[tile] = flit_tx_valid[tile];

    l2c_fifo #(
      .WIDTH(FLIT_BITS + 1),
      .DEPTH(TILE_TX_CREDITS)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[tile]),
      .push_data({flit_tx_vc[tile], flit_tx_flit[tile]}),
      .pop(pop[tile]),
      .head(head[tile]),
      .count(count[tile]),
      .peek_offset(ahead[tile]),
      .peek(next[tile])
    );

    // Look past the flits of the packet being sent for the next head. The
    // tile sends a packet in consecutive cycles and it is granted at least
    // four cycles after its head arrived, so its flits never run dry.
    assign ahead[tile] = (stream_tile == 1'(tile)) ? POINTER_BITS'(stream_remaining) : '0;
    assign candidate[tile] = count[tile] > COUNT_BITS'(ahead[tile]);
  end

  // Offer the next packet, alternating over the pair. Pick only once the
  // last grant has passed, so that the new grant comes after a five-flit WB
  // has left.
  assign sending = grant || stream_remaining != '0;
  assign pick = !request_valid && candidate != '0;
  assign pick_south = candidate[0] && (last_tile || !candidate[1]);
  assign pick_entry = pick_south ? next[0] : next[1];
  assign pick_flit = pick_entry[FLIT_BITS-1:0];
  assign pick_kind = pick_flit[FLIT_KIND_LSB+:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tile <= 1'b0;
      last_tile <= 1'b0;
      request_output <= '0;
      request_vc <= 1'b0;
      request_length <= '0;
      request_bank <= '0;
    end else if (pick) begin
      request_valid <= 1'b1;
      request_tile <= !pick_south;
      last_tile <= !pick_south;
      request_vc <= pick_entry[FLIT_BITS];
      request_bank <= pick_flit[FLIT_NODE_LSB+:3];
      if (pick_kind == KIND_MIGRATE) begin
        request_output <= OUTPUT_LOCAL;
      end else begin
        request_output <= {1'b0, pick_flit[FLIT_NODE_LSB]};
      end
      if (pick_kind == KIND_DATA || pick_kind == KIND_FILL || pick_kind == KIND_MIGRATE) begin
        request_length <= 3'd4;
      end else if (pick_kind == KIND_WB) begin
        request_length <= 3'd5;
      end else begin
        request_length <= 3'd1;
      end
    end else if (grant) begin
      request_valid <= 1'b0;
    end
  end

  // Stream the granted packet in consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_remaining <= '0;
      stream_tile <= 1'b0;
    end else if (grant) begin
      stream_remaining <= request_length - 1'b1;
      stream_tile <= request_tile;
    end else if (stream_remaining != '0) begin
      stream_remaining <= stream_remaining - 1'b1;
    end
  end

  assign pop[0] = sending && !(grant ? request_tile : stream_tile);
  assign pop[1] = sending && (grant ? request_tile : stream_tile);
  assign send_entry = pop[1] ? head[1] : head[0];
  assign send_kind = send_entry[FLIT_KIND_LSB+:3];

  // Name the sending bank in FREQ and WB headers, since a tile does not
  // know its own number
  always_comb begin
    send_flit = send_entry[FLIT_BITS-1:0];
    if (send_flit[FLIT_HEAD] && (send_kind == KIND_FREQ || send_kind == KIND_WB)) begin
      send_flit[HDR_BANK_LSB+:3] = pop[1] ? 3'(COLUMN + COLUMNS) : 3'(COLUMN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      flit_tx_credit <= '0;
    end else begin
      bus_valid <= sending;
      flit_tx_credit <= pop;
    end
  end

  // Hold the destination for the whole packet, because the next request
  // may already be picked while it streams
  always_ff @(posedge clk) begin
    if (grant) begin
      bus_output <= request_output;
      bus_bank <= request_bank;
    end
  end

  always_ff @(posedge clk) begin
    bus_vc <= send_entry[FLIT_BITS];
    bus_flit <= send_flit;
  end

  // Fan the incoming buses out to the pair
  for (genvar tile = 0; tile < 2; tile++) begin : g_receive
    logic [BUSES-1:0] select;

    for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
      assign select[bus] = in_valid[bus] && in_bank[bus][COLUMN + tile * COLUMNS];
    end

    always_comb begin
      flit_rx_valid[tile] = select != '0;
      flit_rx_vc[tile] = |(select & in_vc);
      flit_rx_flit[tile] = '0;
      for (int bus = 0; bus < BUSES; bus++) begin
        if (select[bus]) begin
          flit_rx_flit[tile] = flit_rx_flit[tile] | in_flit[bus];
        end
      end
    end
  end

endmodule
