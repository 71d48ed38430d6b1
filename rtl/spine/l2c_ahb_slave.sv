// AHB-Lite slave on clk_fab

module l2c_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  // port registers
  input  logic        hsel_q,
  input  logic [11:0] haddr_q,
  input  logic [1:0]  htrans_q,
  input  logic        hwrite_q,
  input  logic [2:0]  hsize_q,
  input  logic [31:0] hwdata_q,
  input  logic        hready_q,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  output logic        hreadyout_next,
  output logic [31:0] hrdata_next,
  output logic        hresp_next,

  // handshake toward clk_l2
  output logic        request,
  output logic [3:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        l2_ready
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   acknowledge_sync;
  logic   ready_sync;
  logic   transfer_seen;
  logic   mapped;
  logic   start;
  logic   finish;
  logic   address_clk;
  logic   data_clk;

  // Synchronize the acknowledge and the walk status
  l2c_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  l2c_sync u_ready_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(l2_ready),
    .q(ready_sync)
  );

  // Decode the address phase seen one cycle late
  assign transfer_seen = state == IDLE && hready_q && hsel_q && htrans_q[1];

  always_comb begin
    case (haddr_q[5:2])
      4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd12: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
    if (haddr_q[11:6] != '0 || haddr_q[1:0] != '0) begin
      mapped = 1'b0;
    end
  end

  assign start = state == ISSUE && ready_sync && !request && !acknowledge_sync;
  assign finish = state == WAIT && ready_sync && acknowledge_sync;

  // Step the transfer
  always_comb begin
    state_next = state;
    hreadyout_next = 1'b0;
    hresp_next = 1'b0;
    hrdata_next = hrdata;
    case (state)
      IDLE: begin
        if (transfer_seen) begin
          if (!mapped || hsize_q != 3'b010 || !ready_sync) begin
            state_next = ERROR_FIRST;
            hresp_next = 1'b1;
          end else begin
            state_next = ISSUE;
          end
        end else begin
          // Raise hreadyout every third idle cycle so that a bus whose
          // hready is this slave's hreadyout can start a transfer
          hreadyout_next = !hreadyout && !hready_q;
        end
      end
      ISSUE: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (start) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (finish) begin
          state_next = IDLE;
          hreadyout_next = 1'b1;
          hrdata_next = read_data;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
        hresp_next = 1'b1;
        hreadyout_next = 1'b1;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Hold the request open until the acknowledge arrives
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish || state != WAIT) begin
      request <= 1'b0;
    end
  end

  // Keep the address and data stable while the request is open
  l2c_clock_gate u_address_gate (
    .clk(clk),
    .enable(transfer_seen),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= haddr_q[5:2];
    write <= hwrite_q;
  end

  l2c_clock_gate u_data_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= hwdata_q;
  end

endmodule
