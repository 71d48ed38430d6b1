// Tag pipeline

module l2c_tile_tag (
  input  logic clk,
  input  logic rst_n,

  // array port
  input  logic ce,
  input  logic we,
  input  logic [5:0] row,
  input  logic mod_zero,
  input  logic mod_update,
  input  logic mod_inval,
  input  logic mod_mark,
  input  logic mod_scrub,
  input  logic mod_install,
  input  logic [7:0] mod_target,
  input  logic mod_own,
  input  logic [24:0] mod_tag,
  input  logic mod_tag_parity,
  input  logic mod_dirty,
  input  logic mod_valid,
  input  logic mod_flip,

  // lookup
  input  logic lookup,
  input  logic search_valid,
  input  logic [24:0] search_tag,
  input  logic [7:0] exclude,
  input  logic [7:0] way_shared,
  output logic [7:0] match,
  output logic has_victim,
  output logic [2:0] hit_way,
  output logic [2:0] victim_way,
  output logic victim_valid,

  // acknowledge fields
  output logic ack_hit,
  output logic ack_dirty,
  output logic ack_error,
  output logic ack_victim_dirty,
  output logic [24:0] ack_victim_tag,
  output logic evt_tag,

  // tag and state of the way that the row change targets
  output logic [24:0] row_tag,
  output logic row_dirty
);

  logic [255:0] rd_row;
  logic [255:0] wd_row;

  l2c_sram_64x256 u_array (
    .rd_out(rd_row),
    .addr_in(row),
    .we_in(we),
    .wd_in(wd_row),
    .clk(clk),
    .ce_in(ce)
  );

  // Split the row into ways
  logic [24:0] way_tag [8];
  logic [7:0] way_valid;
  logic [7:0] way_dirty;
  logic [7:0] way_recent;
  logic [7:0] way_parity;
  logic [7:0] way_fail;

  for (genvar w = 0; w < 8; w++) begin : g_way
    assign way_tag[w] = rd_row[32*w +: 25];
    assign way_valid[w] = rd_row[32*w+25];
    assign way_dirty[w] = rd_row[32*w+26];
    assign way_recent[w] = rd_row[32*w+27];
    assign way_parity[w] = rd_row[32*w+31];
    assign way_fail[w] = ^rd_row[32*w +: 32];
  end

  // Compare the searched tag with every way
  logic [7:0] parity_error;
  logic [7:0] victim_onehot;
  logic [2:0] match_index;
  logic [2:0] victim_index;

  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign match[w] = search_valid & way_valid[w] & (way_tag[w] == search_tag);
    assign parity_error[w] = search_valid & way_valid[w] & way_fail[w];
  end

  always_comb begin
    match_index = '0;
    for (int w = 0; w < 8; w++) begin
      if (match[w]) begin
        match_index = match_index | 3'(w);
      end
    end
  end

  // Choose the victim: an invalid way, then one not used recently, then any
  logic [7:0] allowed;
  logic [7:0] prefer_invalid;
  logic [7:0] prefer_old;
  logic [7:0] candidates;

  assign allowed = ~exclude;
  assign prefer_invalid = allowed & ~way_valid;
  assign prefer_old = allowed & ~way_recent;
  assign has_victim = |allowed;

  always_comb begin
    if (|prefer_invalid) begin
      candidates = prefer_invalid;
    end else if (|prefer_old) begin
      candidates = prefer_old;
    end else begin
      candidates = allowed;
    end
    victim_onehot = '0;
    victim_index = '0;
    for (int w = 7; w >= 0; w--) begin
      if (candidates[w]) begin
        victim_onehot = 8'(1) << w;
        victim_index = 3'(w);
      end
    end
  end

  // Register the lookup result with the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hit <= 1'b0;
      ack_error <= 1'b0;
      evt_tag <= 1'b0;
      ack_dirty <= 1'b0;
      ack_victim_dirty <= 1'b0;
      ack_victim_tag <= '0;
      hit_way <= '0;
      victim_way <= '0;
      victim_valid <= 1'b0;
    end else begin
      ack_hit <= lookup & (|match);
      ack_error <= lookup & (|parity_error);
      evt_tag <= lookup & (|parity_error);
      if (lookup) begin
        ack_dirty <= |(match & way_dirty);
        // A clean victim with sharers must also be written back, so that
        // the home learns of its L1 copies
        ack_victim_dirty <= search_valid & (|(victim_onehot & way_valid & (way_dirty | way_shared)));
        ack_victim_tag <= way_tag[victim_index];
        hit_way <= match_index;
        victim_way <= victim_index;
        victim_valid <= search_valid & (|(victim_onehot & way_valid));
      end
    end
  end

  // Select the target way for a write-back header
  always_comb begin
    row_tag = '0;
    row_dirty = 1'b0;
    for (int w = 0; w < 8; w++) begin
      row_tag = row_tag | (way_tag[w] & {25{mod_target[w]}});
      row_dirty = row_dirty | (way_dirty[w] & mod_target[w]);
    end
  end

  // Build the row to write back
  logic all_others_recent;

  assign all_others_recent = &(way_recent | mod_target);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic valid;
      logic dirty;
      logic recent;
      logic [24:0] tag;
      logic parity;
      valid = way_valid[w];
      dirty = way_dirty[w];
      recent = way_recent[w];
      tag = way_tag[w];
      parity = way_parity[w];

      // Touch the target way and age the others once all are recent
      if ((mod_update || mod_install) && !mod_target[w] && all_others_recent) begin
        recent = 1'b0;
      end
      if (mod_update && mod_target[w]) begin
        recent = 1'b1;
        dirty = dirty | mod_own;
      end
      if (mod_inval && mod_target[w]) begin
        valid = 1'b0;
      end
      if (mod_mark && way_valid[w] && way_tag[w] == mod_tag) begin
        valid = 1'b0;
      end
      if (mod_install && mod_target[w]) begin
        tag = mod_tag;
        valid = mod_valid;
        dirty = mod_dirty;
        recent = 1'b1;
      end

      // Adjust the stored parity by the bits that changed, so that an
      // existing error in an unchanged field stays visible.
      parity = parity ^ (valid ^ way_valid[w]) ^ (dirty ^ way_dirty[w]) ^ (recent ^ way_recent[w]);

      // Encode a new line afresh, with the injected flip if any. The tag's
      // own parity comes precomputed to keep the XOR tree off this path.
      if (mod_install && mod_target[w]) begin
        parity = mod_tag_parity ^ recent ^ dirty ^ valid ^ mod_flip;
      end

      wd_row[32*w +: 32] = {parity, 3'b000, recent, dirty, valid, tag};

      // Clear a failing way on a scrub, and every way in the reset walk
      if ((mod_scrub && way_valid[w] && way_fail[w]) || mod_zero) begin
        wd_row[32*w +: 32] = '0;
      end
    end
  end

endmodule
