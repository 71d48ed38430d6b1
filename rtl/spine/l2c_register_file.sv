// Configuration and status registers on clk_l2

module l2c_register_file #(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  handshake_rst_n,
  input  logic                  scan_en,

  // handshake from clk_fab
  input  logic                  request,
  input  logic [3:0]            address,
  input  logic                  write,
  input  logic [31:0]           write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  refused,

  // configuration and status
  input  logic                  walk_done,
  input  logic                  synced,
  output logic                  migrate_enable,
  output logic [BANKS-1:0][1:0] cfg_inject,

  // events
  input  logic [BANKS-1:0]      evt_inject,
  input  logic [BANKS-1:0]      evt_ce,
  input  logic [BANKS-1:0]      evt_ue,
  input  logic [BANKS-1:0]      evt_tag,
  input  logic [BANKS-1:0]      evt_drop,
  input  logic [1:0]            link_drop,
  input  logic                  error_event
);

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_CTRL = 4'd1;
  localparam logic [3:0] ADDRESS_STATUS = 4'd2;
  localparam logic [3:0] ADDRESS_CE = 4'd4;
  localparam logic [3:0] ADDRESS_UE = 4'd5;
  localparam logic [3:0] ADDRESS_TAG = 4'd6;
  localparam logic [3:0] ADDRESS_DROP = 4'd7;
  localparam logic [3:0] ADDRESS_ERR = 4'd8;
  localparam logic [3:0] ADDRESS_INJECT = 4'd12;
  localparam logic [31:0] ID_VALUE = {16'h4C32, 8'h01, 8'(BANKS)};

  logic                 request_sync;
  logic                 access;
  logic                 store;
  logic                 answer_clk;
  logic [BANKS-1:0]     inject_seen;
  logic [BANKS-1:0]     ce_seen;
  logic [BANKS-1:0]     ue_seen;
  logic [BANKS-1:0]     tag_seen;
  logic [BANKS-1:0]     drop_seen;
  logic [1:0]           link_drop_seen;
  logic                 error_seen;
  logic [3:0]           ce_sum;
  logic [3:0]           ue_sum;
  logic [3:0]           tag_sum;
  logic [3:0]           drop_sum;
  logic [3:0]           ce_increment;
  logic [3:0]           ue_increment;
  logic [3:0]           tag_increment;
  logic [3:0]           drop_increment;
  logic [31:0]          ce_count;
  logic [31:0]          ue_count;
  logic [31:0]          tag_count;
  logic [31:0]          drop_count;
  logic [31:0]          err_count;
  logic [2:0]           inject_bank;
  logic [1:0]           inject_kind;
  logic                 inject_armed;
  logic [31:0]          selected;

  // Synchronize the request
  l2c_sync u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign access = request_sync && !acknowledge;
  assign store = access && write && walk_done;

  // Serve each request once and hold the acknowledge until it closes
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the answer without a reset, so that it stays stable for clk_fab
  // even when a clk_l2 reset arrives while clk_fab samples it
  l2c_clock_gate u_answer_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    read_data <= selected;
    refused <= !walk_done;
  end

  always_comb begin
    case (address)
      ADDRESS_ID: selected = ID_VALUE;
      ADDRESS_CTRL: selected = {31'd0, migrate_enable};
      ADDRESS_STATUS: selected = {31'd0, synced};
      ADDRESS_CE: selected = ce_count;
      ADDRESS_UE: selected = ue_count;
      ADDRESS_TAG: selected = tag_count;
      ADDRESS_DROP: selected = drop_count;
      ADDRESS_ERR: selected = err_count;
      ADDRESS_INJECT: selected = {23'd0, inject_armed, 2'd0, inject_kind, 1'b0, inject_bank};
      default: selected = '0;
    endcase
  end

  // Capture the tile and spine events straight from their long wires
  always_ff @(posedge clk) begin
    inject_seen <= evt_inject;
    ce_seen <= evt_ce;
    ue_seen <= evt_ue;
    tag_seen <= evt_tag;
    drop_seen <= evt_drop;
    link_drop_seen <= link_drop;
    error_seen <= error_event;
  end

  // Add up the events of all banks a cycle ahead of the counters
  always_comb begin
    ce_sum = '0;
    ue_sum = '0;
    tag_sum = '0;
    drop_sum = 4'(link_drop_seen[0]) + 4'(link_drop_seen[1]);
    for (int unit = 0; unit < BANKS; unit++) begin
      ce_sum = ce_sum + 4'(ce_seen[unit]);
      ue_sum = ue_sum + 4'(ue_seen[unit]);
      tag_sum = tag_sum + 4'(tag_seen[unit]);
      drop_sum = drop_sum + 4'(drop_seen[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_increment <= '0;
      ue_increment <= '0;
      tag_increment <= '0;
      drop_increment <= '0;
    end else begin
      ce_increment <= ce_sum;
      ue_increment <= ue_sum;
      tag_increment <= tag_sum;
      drop_increment <= drop_sum;
    end
  end

  l2c_event_counter #(.INCREMENT_BITS(4)) u_ce_count (
    .clk(clk),
    .rst_n(rst_n),
    .clear(store && address == ADDRESS_CE),
    .increment(ce_increment),
    .count(ce_count)
  );

  l2c_event_counter #(.INCREMENT_BITS(4)) u_ue_count (
    .clk(clk),
    .rst_n(rst_n),
    .clear(store && address == ADDRESS_UE),
    .increment(ue_increment),
    .count(ue_count)
  );

  l2c_event_counter #(.INCREMENT_BITS(4)) u_tag_count (
    .clk(clk),
    .rst_n(rst_n),
    .clear(store && address == ADDRESS_TAG),
    .increment(tag_increment),
    .count(tag_count)
  );

  l2c_event_counter #(.INCREMENT_BITS(4)) u_drop_count (
    .clk(clk),
    .rst_n(rst_n),
    .clear(store && address == ADDRESS_DROP),
    .increment(drop_increment),
    .count(drop_count)
  );

  l2c_event_counter #(.INCREMENT_BITS(1)) u_err_count (
    .clk(clk),
    .rst_n(rst_n),
    .clear(store && address == ADDRESS_ERR),
    .increment(error_seen),
    .count(err_count)
  );

  // Write CTRL and INJECT, and disarm once the bank has injected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrate_enable <= 1'b1;
      inject_bank <= '0;
      inject_kind <= '0;
      inject_armed <= 1'b0;
    end else begin
      if (store && address == ADDRESS_CTRL) begin
        migrate_enable <= write_data[0];
      end
      if (store && address == ADDRESS_INJECT) begin
        inject_bank <= write_data[2:0];
        inject_kind <= write_data[5:4];
        inject_armed <= write_data[5:4] != 2'd0;
      end else begin
        for (int unit = 0; unit < BANKS; unit++) begin
          if (inject_seen[unit] && inject_bank == 3'(unit)) begin
            inject_armed <= 1'b0;
          end
        end
      end
    end
  end

  // Drive the armed kind to the named bank only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject <= '0;
    end else begin
      for (int unit = 0; unit < BANKS; unit++) begin
        cfg_inject[unit] <= (inject_armed && inject_bank == 3'(unit)) ? inject_kind : 2'd0;
      end
    end
  end

endmodule
