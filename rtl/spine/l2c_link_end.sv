// Mesh stop link end

module l2c_link_end
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int COLUMNS = BANKS / 2,
  localparam int LINKS = 2,
  localparam int OUTPUTS = 3,
  localparam int CREDIT_BITS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  walk_done,
  output logic                                  synced,
  output logic [LINKS-1:0]                      drop_event,

  // column requests and buses
  input  logic [COLUMNS-1:0]                    request_valid,
  input  logic [COLUMNS-1:0][1:0]               request_output,
  input  logic [COLUMNS-1:0]                    request_vc,
  input  logic [COLUMNS-1:0][2:0]               request_length,
  input  logic [COLUMNS-1:0][2:0]               request_bank,
  output logic [COLUMNS-1:0]                    grant,
  input  logic [COLUMNS-1:0]                    bus_valid,
  input  logic [COLUMNS-1:0][1:0]               bus_output,
  input  logic [COLUMNS-1:0]                    bus_vc,
  input  logic [COLUMNS-1:0][2:0]               bus_bank,
  input  logic [COLUMNS-1:0][FLIT_BITS-1:0]     bus_flit,

  // link port registers
  output logic [LINKS-1:0]                      tx_valid_next,
  output logic [LINKS-1:0]                      tx_vc_next,
  output logic [LINKS-1:0][FLIT_BITS-1:0]       tx_flit_next,
  input  logic [LINKS-1:0][1:0]                 tx_credit_q,
  input  logic [LINKS-1:0]                      rx_valid_q,
  input  logic [LINKS-1:0]                      rx_vc_q,
  input  logic [LINKS-1:0][FLIT_BITS-1:0]       rx_flit_q,
  output logic [LINKS-1:0][1:0]                 rx_credit_next,

  // tile receive credits
  input  logic [BANKS-1:0]                      tile_rx_credit,

  // incoming buses: link 0, link 1, local turn
  output logic [OUTPUTS-1:0]                    in_valid,
  output logic [OUTPUTS-1:0]                    in_vc,
  output logic [OUTPUTS-1:0][FLIT_BITS-1:0]     in_flit,
  output logic [OUTPUTS-1:0][BANKS-1:0]         in_bank
);

  localparam int LOCAL = 2;
  localparam logic [FLIT_BITS-1:0] SYNC_FLIT = {1'b0, KIND_SYNC, 1'b1, 1'b1, NODE_HOME, 4'd0, 128'd0};

  // column capture
  logic [COLUMNS-1:0]                     cap_valid;
  logic [COLUMNS-1:0][1:0]                cap_output;
  logic [COLUMNS-1:0]                     cap_vc;
  logic [COLUMNS-1:0][2:0]                cap_bank;
  logic [COLUMNS-1:0][FLIT_BITS-1:0]      cap_flit;
  logic [COLUMNS-1:0]                     req_valid;
  logic [COLUMNS-1:0][1:0]                req_output;
  logic [COLUMNS-1:0]                     req_vc;
  logic [COLUMNS-1:0][2:0]                req_length;
  logic [COLUMNS-1:0][2:0]                req_bank;
  logic [COLUMNS-1:0]                     grant_delayed;
  logic [BANKS-1:0]                       tile_credit_q;

  // offers and grants per output
  logic [OUTPUTS-1:0][2:0]                busy;
  logic [LINKS-1:0][1:0][CREDIT_BITS-1:0] link_credit;
  logic [OUTPUTS-1:0][COLUMNS-1:0]        after_last;
  logic [OUTPUTS-1:0][COLUMNS-1:0]        eligible;
  logic [OUTPUTS-1:0][COLUMNS-1:0]        pick;
  logic [OUTPUTS-1:0][COLUMNS-1:0]        offer;
  logic [OUTPUTS-1:0][2:0]                offer_length;
  logic [LINKS-1:0]                       offer_vc;
  logic [2:0]                             offer_bank;
  logic [OUTPUTS-1:0]                     go;
  logic [OUTPUTS-1:0][2:0]                go_length;
  logic [LINKS-1:0]                       go_vc;
  logic [OUTPUTS-1:0]                     started;

  // SYNC to the home
  logic                                   sync_sent;
  logic                                   sync_go;
  logic [2:0]                             sync_pipe;
  logic                                   sync_left;
  logic [3:0]                             exchange;

  // tile receive credits and locks
  logic [BANKS-1:0][2:0]                  bank_credit;
  logic [BANKS-1:0]                       bank_lock;
  logic                                   rx_priority;
  logic [LINKS-1:0]                       rx_start_ok;
  logic [LINKS-1:0]                       rx_go;

  // receive sides
  logic [LINKS-1:0][1:0]                  popped;
  logic [LINKS-1:0]                       rx_want;
  logic [LINKS-1:0]                       rx_start;
  logic [LINKS-1:0]                       rx_tail;
  logic [LINKS-1:0][2:0]                  rx_bank;
  logic [LINKS-1:0]                       sync_seen;
  logic                                   advertised;

  // local turn delivery
  logic [COLUMNS-1:0]                     local_select;
  logic [COLUMNS-1:0]                     local_tail_select;
  logic                                   local_tail;
  logic [2:0]                             local_tail_bank;

  // Capture the column buses, requests and tile credits straight from
  // their long wires
  always_ff @(posedge clk) begin
    cap_valid <= bus_valid;
    req_valid <= request_valid;
    tile_credit_q <= tile_rx_credit;
    cap_output <= bus_output;
    cap_vc <= bus_vc;
    cap_bank <= bus_bank;
    cap_flit <= bus_flit;
    req_output <= request_output;
    req_vc <= request_vc;
    req_length <= request_length;
    req_bank <= request_bank;
  end

  // Route captured flits to the links
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      tx_valid_next[link] = (link == 1) && sync_pipe[2];
      tx_vc_next[link] = 1'b0;
      tx_flit_next[link] = ((link == 1) && sync_pipe[2]) ? (SYNC_FLIT | FLIT_BITS'(exchange)) : '0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (cap_valid[column] && cap_output[column] == 2'(link)) begin
          tx_valid_next[link] = 1'b1;
          tx_vc_next[link] = tx_vc_next[link] | cap_vc[column];
          tx_flit_next[link] = tx_flit_next[link] | cap_flit[column];
        end
      end
    end
  end

  // Route captured flits to the local turn
  for (genvar column = 0; column < COLUMNS; column++) begin : g_local_select
    assign local_select[column] = cap_valid[column] && cap_output[column] == 2'(LOCAL);
    assign local_tail_select[column] = local_select[column] && cap_flit[column][FLIT_TAIL];
  end

  always_comb begin
    local_tail = local_tail_select != '0;
    local_tail_bank = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (local_tail_select[column]) begin
        local_tail_bank = local_tail_bank | cap_bank[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid[LOCAL] <= 1'b0;
    end else begin
      in_valid[LOCAL] <= local_select != '0;
    end
  end

  always_ff @(posedge clk) begin
    in_vc[LOCAL] <= |(local_select & cap_vc);
    in_flit[LOCAL] <= '0;
    in_bank[LOCAL] <= '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (local_select[column]) begin
        in_flit[LOCAL] <= cap_flit[column];
        in_bank[LOCAL] <= BANKS'(1) << cap_bank[column];
      end
    end
  end

  // Offer each output the next column in round-robin order that could
  // start now. Register the offer so that the start decision sees only
  // registers, and drop a column from it in the cycle it starts.
  for (genvar out = 0; out < OUTPUTS; out++) begin : g_offer
    logic [COLUMNS-1:0] upper;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic room;

      if (out < LINKS) begin : g_link
        assign room = link_credit[out][req_vc[column]] >= CREDIT_BITS'(req_length[column]);
      end else begin : g_local
        assign room = !bank_lock[req_bank[column]] && bank_credit[req_bank[column]] >= req_length[column];
      end

      assign eligible[out][column] = req_valid[column] && !grant[column] && !grant_delayed[column]
        && req_output[column] == 2'(out) && room;
    end

    assign upper = eligible[out] & after_last[out];
    assign pick[out] = (upper != '0) ? (upper & (~upper + 1'b1)) : (eligible[out] & (~eligible[out] + 1'b1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer[out] <= '0;
      end else begin
        offer[out] <= go[out] ? (pick[out] & ~offer[out]) : pick[out];
      end
    end

    always_ff @(posedge clk) begin
      offer_length[out] <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (pick[out][column]) begin
          offer_length[out] <= req_length[column];
        end
      end
    end

    if (out < LINKS) begin : g_vc
      always_ff @(posedge clk) begin
        offer_vc[out] <= |(pick[out] & req_vc);
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_bank <= '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (pick[LOCAL][column]) begin
        offer_bank <= req_bank[column];
      end
    end
  end

  // Start tile deliveries from the links, alternating when both start
  // toward one bank
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      rx_start_ok[link] = rx_want[link] && !bank_lock[rx_bank[link]] && bank_credit[rx_bank[link]] != '0;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!rx_start[link]) begin
        rx_go[link] = bank_credit[rx_bank[link]] != '0;
      end else if (rx_start[1 - link] && rx_start_ok[1 - link] && rx_bank[1 - link] == rx_bank[link]) begin
        rx_go[link] = rx_start_ok[link] && rx_priority == 1'(link);
      end else begin
        rx_go[link] = rx_start_ok[link];
      end
    end
  end

  // Start a packet on an output once the previous one has been scheduled.
  // SYNC goes ahead of the columns, and the local turn yields to a link
  // starting toward the same bank.
  assign sync_go = walk_done && !sync_sent && busy[1] <= 3'd1 && link_credit[1][VC_REQUEST] != '0;

  for (genvar link = 0; link < LINKS; link++) begin : g_link_go
    if (link == 1) begin : g_sync
      assign go[link] = offer[link] != '0 && busy[link] <= 3'd1 && !sync_go
        && link_credit[link][offer_vc[link]] >= CREDIT_BITS'(offer_length[link]);
      assign go_length[link] = sync_go ? 3'd1 : offer_length[link];
      assign go_vc[link] = sync_go ? VC_REQUEST : offer_vc[link];
      assign started[link] = go[link] || sync_go;
    end else begin : g_plain
      assign go[link] = offer[link] != '0 && busy[link] <= 3'd1
        && link_credit[link][offer_vc[link]] >= CREDIT_BITS'(offer_length[link]);
      assign go_length[link] = offer_length[link];
      assign go_vc[link] = offer_vc[link];
      assign started[link] = go[link];
    end

    // Count the neighbour's buffers per channel. Drop a pulse that would
    // carry a full count past 63 when no packet starts, so a router may
    // advertise more buffers than the counter holds.
    for (genvar channel = 0; channel < 2; channel++) begin : g_credit
      logic spend;
      logic gain;

      assign spend = started[link] && go_vc[link] == 1'(channel);
      assign gain = tx_credit_q[link][channel] && (link_credit[link][channel] != '1 || spend);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          link_credit[link][channel] <= '0;
        end else begin
          link_credit[link][channel] <= link_credit[link][channel]
            + CREDIT_BITS'(gain)
            - (spend ? CREDIT_BITS'(go_length[link]) : '0);
        end
      end
    end
  end

  assign go[LOCAL] = offer[LOCAL] != '0 && busy[LOCAL] <= 3'd1
    && !bank_lock[offer_bank] && bank_credit[offer_bank] >= offer_length[LOCAL]
    && !(rx_start[0] && rx_go[0] && rx_bank[0] == offer_bank)
    && !(rx_start[1] && rx_go[1] && rx_bank[1] == offer_bank);
  assign go_length[LOCAL] = offer_length[LOCAL];
  assign started[LOCAL] = go[LOCAL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_delayed <= '0;
      sync_sent <= 1'b0;
      sync_pipe <= '0;
      rx_priority <= 1'b0;
    end else begin
      grant <= (go[0] ? offer[0] : '0) | (go[1] ? offer[1] : '0) | (go[LOCAL] ? offer[LOCAL] : '0);
      grant_delayed <= grant;
      sync_pipe <= {sync_pipe[1:0], sync_go};
      rx_priority <= !rx_priority;
      if (sync_go) begin
        sync_sent <= 1'b1;
      end
    end
  end

  // Number each SYNC exchange. No reset clears the number: it starts from
  // its power-on value and keeps its value through every reset, so that an
  // answer of an exchange that a reset cut never carries the next one's number.
  always_ff @(posedge clk) begin
    if (rst_n && sync_go) begin
      exchange <= exchange + 1'b1;
    end
  end

  assign sync_left = sync_sent && sync_pipe == '0;

  // Hold each output for the length of the packet started on it
  for (genvar out = 0; out < OUTPUTS; out++) begin : g_busy
    logic [COLUMNS-1:0] started_column;

    assign started_column = offer[out];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[out] <= '0;
        after_last[out] <= '0;
      end else begin
        if (started[out]) begin
          busy[out] <= go_length[out];
        end else if (busy[out] != '0) begin
          busy[out] <= busy[out] - 1'b1;
        end
        if (go[out]) begin
          for (int column = 0; column < COLUMNS; column++) begin
            after_last[out][column] <= 1'b0;
            for (int lower = 0; lower < COLUMNS; lower++) begin
              if (lower < column && started_column[lower]) begin
                after_last[out][column] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Count each tile's free receive buffers and lock a tile for a packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= {BANKS{3'(TILE_RX_DEPTH)}};
      bank_lock <= '0;
    end else begin
      for (int unit = 0; unit < BANKS; unit++) begin
        logic [2:0] spent;
        spent = '0;
        for (int link = 0; link < LINKS; link++) begin
          if (rx_want[link] && rx_go[link] && rx_bank[link] == 3'(unit)) begin
            spent = spent | 3'd1;
            if (rx_start[link] && !rx_tail[link]) begin
              bank_lock[unit] <= 1'b1;
            end
            if (!rx_start[link] && rx_tail[link]) begin
              bank_lock[unit] <= 1'b0;
            end
          end
        end
        if (go[LOCAL] && offer_bank == 3'(unit)) begin
          spent = go_length[LOCAL];
          bank_lock[unit] <= 1'b1;
        end
        if (local_tail && local_tail_bank == 3'(unit)) begin
          bank_lock[unit] <= 1'b0;
        end
        bank_credit[unit] <= bank_credit[unit] + 3'(tile_credit_q[unit]) - spent;
      end
    end
  end

  // Receive each link
  for (genvar link = 0; link < LINKS; link++) begin : g_receive
    l2c_link_receive #(
      .BANKS(BANKS)
    ) u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .synced(synced),
      .sync_left(sync_left),
      .exchange(exchange),
      .rx_valid_q(rx_valid_q[link]),
      .rx_vc_q(rx_vc_q[link]),
      .rx_flit_q(rx_flit_q[link]),
      .popped(popped[link]),
      .want(rx_want[link]),
      .want_start(rx_start[link]),
      .want_tail(rx_tail[link]),
      .want_bank(rx_bank[link]),
      .go(rx_go[link]),
      .bus_valid(in_valid[link]),
      .bus_vc(in_vc[link]),
      .bus_flit(in_flit[link]),
      .bus_bank(in_bank[link]),
      .sync_seen(sync_seen[link]),
      .drop_event(drop_event[link])
    );
  end

  // Advertise the receive buffers after the walk, then return one a pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advertised <= 1'b0;
      synced <= 1'b0;
    end else begin
      advertised <= advertised || walk_done;
      synced <= sync_seen[0] && sync_seen[1];
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_return
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      logic [2:0] pending;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending <= '0;
        end else begin
          pending <= pending - 3'(pending != '0) + 3'(popped[link][channel])
            + ((walk_done && !advertised) ? 3'(LINK_RX_DEPTH) : 3'd0);
        end
      end

      assign rx_credit_next[link][channel] = pending != '0;
    end
  end

endmodule
