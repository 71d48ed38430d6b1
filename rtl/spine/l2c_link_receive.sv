// Mesh link receive side

module l2c_link_receive
  import l2c_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  synced,
  input  logic                  sync_left,
  input  logic [3:0]            exchange,

  // link port registers
  input  logic                  rx_valid_q,
  input  logic                  rx_vc_q,
  input  logic [FLIT_BITS-1:0]  rx_flit_q,
  output logic [1:0]            popped,

  // delivery to a tile
  output logic                  want,
  output logic                  want_start,
  output logic                  want_tail,
  output logic [2:0]            want_bank,
  input  logic                  go,

  // incoming bus to the column slices
  output logic                  bus_valid,
  output logic                  bus_vc,
  output logic [FLIT_BITS-1:0]  bus_flit,
  output logic [BANKS-1:0]      bus_bank,

  output logic                  sync_seen,
  output logic                  drop_event
);

  logic [1:0]                   push;
  logic [1:0][FLIT_BITS-1:0]    head;
  logic [1:0][2:0]              count;

  // packet being moved into the stage
  logic                         load_active;
  logic                         load_vc;
  logic                         load_drop;
  logic [2:0]                   load_bank;
  logic                         last_vc;
  logic                         vc;
  logic [FLIT_BITS-1:0]         flit;
  logic [2:0]                   kind;
  logic                         start_sync;
  logic                         start_deliver;
  logic                         take;

  // flit waiting for its tile
  logic                         stage_valid;
  logic                         stage_vc;
  logic [FLIT_BITS-1:0]         stage_flit;
  logic                         stage_start;
  logic                         stage_deliver;
  logic                         stage_sync;
  logic [2:0]                   stage_bank;
  logic                         stage_send;

  // Buffer each virtual channel
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign push[channel] = rx_valid_q && rx_vc_q == 1'(channel);

    l2c_fifo #(
      .WIDTH(FLIT_BITS),
      .DEPTH(LINK_RX_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[channel]),
      .push_data(rx_flit_q),
      .pop(popped[channel]),
      .head(head[channel]),
      .count(count[channel]),
      .peek_offset('0),
      .peek()
    );
  end

  // Stay on one channel for a whole packet, else alternate
  always_comb begin
    if (load_active) begin
      vc = load_vc;
    end else if (count[!last_vc] != '0) begin
      vc = !last_vc;
    end else begin
      vc = last_vc;
    end
    flit = head[vc];
    kind = flit[FLIT_KIND_LSB+:3];
  end

  // Classify a packet by its head flit. Take a SYNC as the answer only
  // after the cluster's own SYNC has left and with its exchange number.
  assign start_sync = flit[FLIT_HEAD] && kind == KIND_SYNC && sync_left && flit[3:0] == exchange;
  assign start_deliver = flit[FLIT_HEAD] && synced
    && (kind == KIND_FILL || kind == KIND_WBACK)
    && int'(flit[FLIT_NODE_LSB+:3]) < BANKS;

  // Refill the stage while it empties, so the tile choice sees only registers
  assign stage_send = stage_valid && (!stage_deliver || go);
  assign take = count[vc] != '0 && (!stage_valid || stage_send);
  assign popped[0] = take && !vc;
  assign popped[1] = take && vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_vc <= 1'b0;
      load_drop <= 1'b0;
      load_bank <= '0;
      last_vc <= 1'b0;
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      stage_deliver <= 1'b0;
      stage_sync <= 1'b0;
      stage_bank <= '0;
    end else begin
      if (take) begin
        load_active <= !flit[FLIT_TAIL];
        stage_start <= !load_active;
        if (!load_active) begin
          load_vc <= vc;
          last_vc <= vc;
          load_drop <= !start_deliver;
          load_bank <= flit[FLIT_NODE_LSB+:3];
          stage_deliver <= start_deliver;
          stage_sync <= start_sync;
          stage_bank <= flit[FLIT_NODE_LSB+:3];
        end else begin
          stage_deliver <= !load_drop;
          stage_sync <= 1'b0;
          stage_bank <= load_bank;
        end
      end
      if (take) begin
        stage_valid <= 1'b1;
      end else if (stage_send) begin
        stage_valid <= 1'b0;
      end
    end
  end

  logic stage_clk;

  l2c_clock_gate u_stage_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_vc <= vc;
    stage_flit <= flit;
  end

  // Offer the staged flit to the tile arbitration
  assign want = stage_valid && stage_deliver;
  assign want_start = stage_start;
  assign want_tail = stage_flit[FLIT_TAIL];
  assign want_bank = stage_bank;

  // Deliver, drop or consume the staged flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      drop_event <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= stage_send && stage_deliver;
      drop_event <= stage_send && stage_start && !stage_deliver && !stage_sync;
      if (stage_send && stage_sync) begin
        sync_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_vc <= stage_vc;
    bus_flit <= stage_flit;
    for (int unit = 0; unit < BANKS; unit++) begin
      bus_bank[unit] <= stage_bank == 3'(unit);
    end
  end

endmodule
