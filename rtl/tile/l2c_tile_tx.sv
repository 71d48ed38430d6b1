// Flit serializer

module l2c_tile_tx
  import l2c_pkg::*;
  import l2c_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // corrected line
  input  logic line_valid,
  input  entry_t line_entry,
  input  logic [511:0] line_data,
  input  logic [3:0] line_poison,
  output logic line_release,

  // fill buffers for forwarded lines
  input  logic [1023:0] fill_lines,
  input  logic [7:0] fill_poison,
  input  logic [1:0] fill_marked,

  // mesh stop
  input  logic credit,
  output logic tx_valid,
  output logic tx_vc,
  output logic [143:0] tx_flit,

  // packets finished
  output logic migrate_done,
  output logic [2:0] migrate_index,
  output logic forward_done,
  output logic forward_buffer
);

  localparam int CREDIT_BITS = $clog2(TILE_TX_CREDITS + 1);

  logic busy;
  logic second;
  logic [2:0] flit_count;
  logic [CREDIT_BITS-1:0] credits;

  // Size the next packet
  logic is_wb;
  logic is_freq;
  logic is_forward;
  logic is_migrate;
  logic [2:0] packet_flits;

  assign is_wb = line_entry.kind == ENTRY_WB;
  assign is_freq = line_entry.kind == ENTRY_FREQ;
  assign is_forward = line_entry.kind == ENTRY_FORWARD;
  assign is_migrate = line_entry.kind == ENTRY_MIGRATE;

  always_comb begin
    if (is_wb) begin
      packet_flits = 3'd5;
    end else if (is_freq) begin
      packet_flits = 3'd1;
    end else begin
      packet_flits = 3'd4;
    end
  end

  // Start a packet only with credits for all of its flits
  logic start;
  logic sending;
  logic [2:0] position;
  logic last;

  assign start = line_valid & ~busy & (credits >= CREDIT_BITS'(packet_flits));
  assign sending = busy | start;
  assign position = busy ? flit_count : 3'd0;
  assign last = position == packet_flits - 3'd1;
  assign line_release = sending & last & ~(is_migrate & ~second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second <= 1'b0;
      flit_count <= '0;
      credits <= CREDIT_BITS'(TILE_TX_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(start ? packet_flits : 3'd0) + CREDIT_BITS'(credit);
      if (sending) begin
        busy <= ~last;
        flit_count <= position + 3'd1;
        if (last) begin
          second <= is_migrate & ~second;
        end
      end
    end
  end

  // Pick the payload of the current flit
  logic header;
  logic [1:0] slice;
  logic [127:0] payload;
  logic poison;
  logic [127:0] line_slice;
  logic [127:0] fill_slice;

  assign header = is_freq | (is_wb & position == 3'd0);
  assign slice = is_wb ? 2'(position - 3'd1) : position[1:0];
  assign line_slice = line_data[128*slice +: 128];
  assign fill_slice = fill_lines[512*line_entry.buffer + 128*slice +: 128];

  always_comb begin
    payload = is_forward ? fill_slice : line_slice;
    poison = is_forward ? fill_poison[4*line_entry.buffer + slice] : line_poison[slice];
    if (header) begin
      poison = 1'b0;
      payload = '0;
      payload[30:0] = {line_entry.tag, line_entry.set};
      payload[HDR_INDEX_LSB +: 3] = line_entry.index;
      payload[HDR_EPOCH] = line_entry.epoch;
      payload[HDR_FLAG] = line_entry.flag;
      payload[HDR_DIRTY] = line_entry.dirty;
      payload[HDR_SHARERS_LSB +: 32] = line_entry.sharers;
    end
  end

  // Build the flit header fields
  logic [2:0] kind;
  logic head;
  logic [143:0] flit;

  always_comb begin
    if (second) begin
      kind = KIND_MIGRATE;
    end else if (is_wb) begin
      kind = KIND_WB;
    end else if (is_freq) begin
      kind = KIND_FREQ;
    end else begin
      kind = KIND_DATA;
    end
    head = position == 3'd0;
    flit = '0;
    flit[PAYLOAD_BITS-1:0] = payload;
    flit[FLIT_POISON] = poison;
    flit[FLIT_KIND_LSB +: 3] = kind;
    flit[FLIT_HEAD] = head;
    flit[FLIT_TAIL] = last;
    if (head) begin
      if (is_wb || is_freq) begin
        flit[FLIT_NODE_LSB +: 6] = NODE_HOME;
        flit[FLIT_AUX_LSB +: 4] = {line_entry.epoch, line_entry.index};
      end else if (second) begin
        flit[FLIT_NODE_LSB +: 3] = line_entry.bank;
        flit[FLIT_AUX_LSB +: 4] = {line_entry.epoch, line_entry.index};
      end else begin
        flit[FLIT_NODE_LSB +: 6] = {1'b0, line_entry.core};
        // Read the mark as the head leaves, so that a MARK taken while the
        // DATA waits in the queue still reaches the requester
        flit[FLIT_AUX_LSB] = is_forward & fill_marked[line_entry.buffer];
      end
    end
    if (position == 3'd1 && kind == KIND_DATA) begin
      flit[FLIT_FIELD_LSB +: 10] = line_entry.rtag;
    end
  end

  // Register the flit at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_vc <= 1'b0;
      migrate_done <= 1'b0;
      forward_done <= 1'b0;
    end else begin
      tx_valid <= sending;
      tx_vc <= sending & ~(is_wb | is_freq);
      migrate_done <= sending & last & second;
      forward_done <= sending & last & is_forward;
    end
  end

  logic flit_clk;

  l2c_clock_gate u_flit_gate (
    .clk(clk),
    .enable(sending),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    tx_flit <= flit;
  end

  always_ff @(posedge clk) begin
    migrate_index <= line_entry.index;
    forward_buffer <= line_entry.buffer;
  end

endmodule
