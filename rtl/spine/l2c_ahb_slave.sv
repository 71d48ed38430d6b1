// AHB-Lite slave on clk_fab

module l2c_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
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
  input  logic        refused
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  // Keep the state in its own two bits. It has no reset, so a machine that
  // synthesis recodes would start in codes that the RTL does not have.
  (* fsm_encoding = "none" *)
  state_t state;
  state_t state_next;
  logic   acknowledge_sync;
  logic   transfer_seen;
  logic   abort;
  logic   l2_in_reset;
  logic   legal;
  logic   start;
  logic   finish;
  logic   address_clk;
  logic   data_clk;

  // Synchronize the acknowledge
  l2c_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Find the address phase taken at the last edge
  assign transfer_seen = hsel_q && htrans_q[1] && hready_q;

  always_comb begin
    case (haddr_q[5:2])
      4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd12: legal = 1'b1;
      default: legal = 1'b0;
    endcase
    if (haddr_q[11:6] != '0 || haddr_q[1:0] != '0 || hsize_q != 3'b010) begin
      legal = 1'b0;
    end
  end

  // Drop the transfer while either reset is low. The port ends it at the
  // next edge, because it holds hreadyout high until the synchronizer
  // releases.
  assign abort = !rst_n || !sync_rst_n;

  // Tell a clk_l2 reset from the end of this side's own reset
  assign l2_in_reset = rst_n && !handshake_rst_n;

  assign start = state == ISSUE && handshake_rst_n && !acknowledge_sync;
  assign finish = state == WAIT && handshake_rst_n && acknowledge_sync;

  // Step the transfer
  always_comb begin
    state_next = state;
    hreadyout_next = 1'b0;
    hresp_next = 1'b0;
    hrdata_next = hrdata;
    case (state)
      IDLE: begin
        if (!transfer_seen) begin
          hreadyout_next = 1'b1;
        end else if (!legal || l2_in_reset) begin
          state_next = ERROR;
          hresp_next = 1'b1;
        end else begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (l2_in_reset) begin
          state_next = ERROR;
          hresp_next = 1'b1;
        end else if (start) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (l2_in_reset || (finish && refused)) begin
          state_next = ERROR;
          hresp_next = 1'b1;
        end else if (finish) begin
          state_next = IDLE;
          hreadyout_next = 1'b1;
          hrdata_next = read_data;
        end
      end
      default: begin
        state_next = IDLE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b1;
      end
    endcase
    if (abort) begin
      state_next = IDLE;
      hreadyout_next = 1'b1;
      hresp_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Hold the request open until the acknowledge arrives
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Keep the address and data stable while the request is open
  l2c_clock_gate u_address_gate (
    .clk(clk),
    .enable(state == IDLE && transfer_seen),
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
