// Bank controller

module l2c_tile_ctrl
  import l2c_pkg::*;
  import l2c_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // broadcast, from the input register
  input  logic slot,
  input  logic search_in_valid,
  input  logic [1:0] search_in_op,
  input  logic [30:0] search_in_line,
  input  logic [4:0] search_in_core,
  input  logic [9:0] search_in_rtag,
  input  logic [2:0] cmd,
  input  logic [2:0] cmd_index,
  input  logic cmd_epoch,
  input  logic [2:0] cmd_vindex,
  input  logic cmd_vepoch,
  input  logic [2:0] cmd_bank,
  input  logic cmd_dirty,
  input  logic [31:0] cmd_sharers,
  input  logic [1:0] inject,

  // incoming flits, from the input register
  input  logic rx_valid,
  input  logic rx_vc,
  input  logic [15:0] rx_header,

  // tag and directory arrays
  output logic [5:0] array_row,
  output logic tag_ce,
  output logic tag_we,
  output logic dir_ce,
  output logic dir_we,
  output logic mod_zero,
  output logic mod_update,
  output logic mod_inval,
  output logic mod_mark,
  output logic mod_scrub,
  output logic mod_install,
  output logic [7:0] mod_target,
  output logic mod_own,
  output logic [4:0] mod_core,
  output logic [24:0] mod_tag,
  output logic mod_tag_parity,
  output logic mod_dirty,
  output logic mod_valid,
  output logic mod_flip,
  output logic [31:0] mod_sharers,

  // lookup
  output logic lookup,
  output logic search_valid,
  output logic [24:0] search_tag,
  output logic [7:0] exclude,
  input  logic has_victim,
  input  logic [2:0] hit_way,
  input  logic [2:0] victim_way,
  input  logic victim_valid,
  input  logic hit_dirty,
  input  logic victim_dirty,

  // target way of the command's row read
  input  logic [24:0] row_tag,
  input  logic row_dirty,
  input  logic [31:0] row_sharers,

  // stream queue
  output logic push,
  output entry_t push_entry,
  input  logic [3:0] queue_count,
  output logic [5:0] lookup_set,
  input  logic [7:0] lookup_ways,
  output logic [5:0] fill_set [2],
  output logic [2:0] fill_way [2],
  input  logic [1:0] fill_busy,

  // fill buffers and data arrays
  output logic [7:0] slice_write,
  output logic [7:0] fill_poison,
  output logic [1:0] fill_marked,
  output logic write_go,
  output logic [2:0] write_way,
  output logic [5:0] write_set,
  output logic write_buffer,
  output logic [1:0] write_inject,

  // serializer
  input  logic migrate_done,
  input  logic [2:0] migrate_index,
  input  logic forward_done,
  input  logic forward_buffer,

  // acknowledge and events
  output logic ack_valid,
  output logic ack_hold,
  output logic ack_fill_free,
  output logic ack_victim_free,
  output logic ack_done_valid,
  output logic [2:0] ack_done_index,
  output logic evt_drop,
  output logic evt_inject
);

  // Slot phases after the input register
  logic phase1;
  logic phase2;
  logic phase3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
    end else begin
      phase1 <= slot;
      phase2 <= phase1;
      phase3 <= phase2;
    end
  end

  assign lookup = phase1;

  // Reset walk over the tag and directory rows
  logic walk_active;
  logic [5:0] walk_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_row <= '0;
    end else if (walk_active) begin
      walk_row <= walk_row + 6'd1;
      walk_active <= walk_row != 6'd63;
    end
  end

  // Keep the search of the slot until the next one
  logic [1:0] search_op;
  logic [30:0] search_line;
  logic [4:0] search_core;
  logic [9:0] search_rtag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else if (slot) begin
      search_valid <= search_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      search_op <= search_in_op;
      search_line <= search_in_line;
      search_core <= search_in_core;
      search_rtag <= search_in_rtag;
    end
  end

  assign search_tag = search_line[30:6];

  // Fill buffer records
  logic [1:0] fill_live;
  logic [1:0] fill_install;
  logic [2:0] fill_index [2];
  logic [1:0] fill_epoch;
  logic [4:0] fill_core [2];
  logic [9:0] fill_rtag [2];
  logic [24:0] fill_tag [2];
  logic [1:0] fill_tag_parity;
  logic [1:0] fill_dirty;
  logic [31:0] fill_sharers [2];
  logic [1:0] fill_complete;
  logic [1:0] fill_installed;
  logic [1:0] fill_queued;
  logic [1:0] fill_forwarded;
  logic [3:0] fill_flit_poison [2];

  // Victim records
  logic [1:0] victim_live;
  logic [2:0] victim_index [2];
  logic [1:0] victim_epoch;

  // Decode the command for the previous slot
  logic reserve;
  logic reserve_buffer;
  logic allocate;
  logic allocate_record;
  logic [1:0] mark_match;
  logic [1:0] mark_hit;
  logic own;

  assign own = search_op == OP_READ_OWN;
  assign reserve = slot & (cmd == CMD_FILL || cmd == CMD_INSTALL);
  assign reserve_buffer = fill_live[0];
  assign allocate = reserve & victim_dirty;
  assign allocate_record = victim_live[0];

  // Mark a fill that is still to be forwarded even once it is installed,
  // because its DATA must then carry the mark. A MARK can follow the done
  // report by one slot only, so a buffer is retired from matching after that
  // slot, when its index and epoch may already name a later fill.
  logic [1:0] fill_reported;
  logic [1:0] fill_retired;

  for (genvar b = 0; b < 2; b++) begin : g_mark
    assign mark_hit[b] = fill_live[b] & ~fill_retired[b] & fill_index[b] == cmd_index & fill_epoch[b] == cmd_epoch;
    assign mark_match[b] = mark_hit[b] & ~fill_installed[b];
  end

  // Register what the command still has to do in the next cycles
  logic command_rmw;
  logic [2:0] command_mod;
  logic [2:0] command_way;
  logic [30:0] command_line;
  logic command_own;
  logic [4:0] command_core;
  logic [9:0] command_rtag;
  logic [2:0] command_bank;
  logic [2:0] command_index;
  logic command_epoch;
  logic [2:0] command_vindex;
  logic command_vepoch;
  logic command_first;
  logic [2:0] command_first_kind;
  logic command_second;
  logic command_evict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_rmw <= 1'b0;
      command_first <= 1'b0;
      command_second <= 1'b0;
    end else if (slot) begin
      command_rmw <= 1'b0;
      command_first <= 1'b0;
      command_second <= 1'b0;
      unique case (cmd)
        CMD_STREAM: begin
          command_rmw <= 1'b1;
          command_first <= 1'b1;
        end
        CMD_MIGRATE: begin
          command_rmw <= 1'b1;
          command_first <= 1'b1;
        end
        CMD_INSTALL: begin
          command_rmw <= victim_valid;
          command_first <= victim_dirty;
        end
        CMD_FILL: begin
          command_rmw <= victim_valid;
          command_first <= victim_dirty;
          command_second <= 1'b1;
        end
        CMD_INVAL: begin
          command_rmw <= 1'b1;
          command_first <= hit_dirty;
        end
        CMD_MARK: begin
          command_rmw <= ~(|mark_match);
        end
        CMD_SCRUB: begin
          command_rmw <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      unique case (cmd)
        CMD_STREAM: begin
          command_mod <= MOD_UPDATE;
          command_first_kind <= ENTRY_DATA;
        end
        CMD_MIGRATE: begin
          command_mod <= MOD_INVAL;
          command_first_kind <= ENTRY_MIGRATE;
        end
        CMD_MARK: begin
          command_mod <= MOD_MARK;
          command_first_kind <= ENTRY_WB;
        end
        CMD_SCRUB: begin
          command_mod <= MOD_SCRUB;
          command_first_kind <= ENTRY_WB;
        end
        default: begin
          command_mod <= MOD_INVAL;
          command_first_kind <= ENTRY_WB;
        end
      endcase
      command_evict <= cmd == CMD_FILL || cmd == CMD_INSTALL;
      command_way <= (cmd == CMD_FILL || cmd == CMD_INSTALL) ? victim_way : hit_way;
      command_line <= search_line;
      command_own <= own;
      command_core <= search_core;
      command_rtag <= search_rtag;
      command_bank <= cmd_bank;
      command_index <= cmd_index;
      command_epoch <= cmd_epoch;
      command_vindex <= cmd_vindex;
      command_vepoch <= cmd_vepoch;
    end
  end

  // Queue the first packet in phase 2, when the command's rows are at the
  // array outputs, and a fill request in phase 3
  logic push_first;
  logic push_second;
  logic [1:0] forward_ready;
  logic forward_push;
  logic forward_pick;
  entry_t first_entry;
  entry_t second_entry;
  entry_t forward_entry;

  assign push_first = phase2 & command_first;
  assign push_second = phase3 & command_second;

  always_comb begin
    first_entry = '0;
    first_entry.kind = command_first_kind;
    first_entry.set = command_line[5:0];
    first_entry.way = command_way;
    first_entry.core = command_core;
    first_entry.rtag = command_rtag;
    first_entry.bank = command_bank;
    first_entry.index = command_index;
    first_entry.epoch = command_epoch;
    first_entry.tag = command_line[30:6];

    // Write back an evicted victim with a WBACK wanted, or an invalidated
    // dirty line without a transit entry
    if (command_first_kind == ENTRY_WB) begin
      first_entry.tag = row_tag;
      first_entry.dirty = row_dirty;
      first_entry.sharers = row_sharers;
      if (command_evict) begin
        first_entry.index = command_vindex;
        first_entry.epoch = command_vepoch;
        first_entry.flag = 1'b1;
      end else begin
        first_entry.index = '0;
        first_entry.epoch = 1'b0;
      end
    end

    second_entry = '0;
    second_entry.kind = ENTRY_FREQ;
    second_entry.set = command_line[5:0];
    second_entry.tag = command_line[30:6];
    second_entry.index = command_index;
    second_entry.epoch = command_epoch;
    second_entry.flag = command_own;

    forward_entry = '0;
    forward_entry.kind = ENTRY_FORWARD;
    forward_entry.core = fill_core[forward_pick];
    forward_entry.rtag = fill_rtag[forward_pick];
    forward_entry.buffer = forward_pick;
  end

  // Forward a complete fill while the queue keeps room for two commands
  for (genvar b = 0; b < 2; b++) begin : g_forward
    assign forward_ready[b] = fill_live[b] & ~fill_install[b] & fill_complete[b] & ~fill_queued[b];
  end

  assign forward_pick = ~forward_ready[0];
  assign forward_push = (|forward_ready) & ~phase1 & ~phase2 & ~phase3 & (queue_count <= 4'd3);

  assign push = push_first | push_second | forward_push;
  assign push_entry = push_first ? first_entry : (push_second ? second_entry : forward_entry);

  // Exclude ways that a fill buffer or a queued packet still uses
  assign lookup_set = search_in_line[5:0];

  always_ff @(posedge clk) begin
    logic [7:0] ways;
    ways = lookup_ways;
    for (int b = 0; b < 2; b++) begin
      if (fill_live[b] && fill_set[b] == search_in_line[5:0]) begin
        ways[fill_way[b]] = 1'b1;
      end
    end
    exclude <= ways;
  end

  // Pick a complete fill to install in phases 3 and 4
  logic [1:0] install_ready;
  logic install_pick;
  logic install_go;
  logic install_buffer;
  logic install_valid;
  logic install_clean;
  logic inject_done;
  logic inject_now;

  for (genvar b = 0; b < 2; b++) begin : g_install
    assign install_ready[b] = fill_live[b] & fill_complete[b] & ~fill_installed[b] & ~fill_busy[b];
  end

  assign install_pick = ~install_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_go <= 1'b0;
    end else begin
      install_go <= phase3 & (|install_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      install_buffer <= install_pick;
    end
  end

  // Install a marked line invalid, and keep an armed injection for a clean one
  assign install_valid = ~fill_marked[install_buffer];
  assign install_clean = install_valid & ~(|fill_flit_poison[install_buffer]);
  assign write_go = install_go;
  assign inject_now = write_go & install_clean & (inject != 2'd0) & ~inject_done;
  assign write_way = fill_way[install_buffer];
  assign write_set = fill_set[install_buffer];
  assign write_buffer = install_buffer;
  assign write_inject = (inject_now && inject != INJECT_PARITY) ? inject : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
      evt_inject <= 1'b0;
    end else begin
      inject_done <= (inject_done | inject_now) & (inject != 2'd0);
      evt_inject <= inject_now;
    end
  end

  // Drive the tag and directory port
  logic command_read;
  logic command_write;
  logic install_read;
  logic dir_used;
  logic dir_read;

  assign command_read = phase1 & command_rmw;
  assign command_write = phase2 & command_rmw;
  assign install_read = phase3 & (|install_ready);
  assign dir_used = command_mod == MOD_UPDATE;
  assign dir_read = command_read & command_first & command_first_kind == ENTRY_WB;

  always_comb begin
    array_row = search_in_line[5:0];
    tag_ce = 1'b0;
    tag_we = 1'b0;
    dir_ce = 1'b0;
    dir_we = 1'b0;
    if (walk_active) begin
      array_row = walk_row;
      tag_ce = 1'b1;
      tag_we = 1'b1;
      dir_ce = 1'b1;
      dir_we = 1'b1;
    end else if (slot) begin
      tag_ce = 1'b1;
      dir_ce = 1'b1;
    end else if (command_read || command_write) begin
      array_row = command_line[5:0];
      tag_ce = 1'b1;
      tag_we = command_write;
      dir_ce = dir_used | dir_read;
      dir_we = dir_used & command_write;
    end else if (install_read) begin
      array_row = fill_set[install_pick];
      tag_ce = 1'b1;
      dir_ce = 1'b1;
    end else if (write_go) begin
      array_row = write_set;
      tag_ce = 1'b1;
      tag_we = 1'b1;
      dir_ce = 1'b1;
      dir_we = 1'b1;
    end

    // Block the arrays in test mode so that scan never writes them
    if (test_mode) begin
      tag_ce = 1'b0;
      tag_we = 1'b0;
      dir_ce = 1'b0;
      dir_we = 1'b0;
    end
  end

  // Decode the row change one cycle ahead of its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_update <= 1'b0;
      mod_inval <= 1'b0;
      mod_mark <= 1'b0;
      mod_scrub <= 1'b0;
    end else begin
      mod_update <= command_read & command_mod == MOD_UPDATE;
      mod_inval <= command_read & command_mod == MOD_INVAL;
      mod_mark <= command_read & command_mod == MOD_MARK;
      mod_scrub <= command_read & command_mod == MOD_SCRUB;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      mod_target <= 8'(1) << fill_way[install_pick];
    end else begin
      mod_target <= 8'(1) << command_way;
    end
  end

  assign mod_zero = walk_active;
  assign mod_install = write_go;
  assign mod_tag = write_go ? fill_tag[install_buffer] : command_line[30:6];
  assign mod_own = command_own;
  assign mod_core = command_core;
  assign mod_tag_parity = fill_tag_parity[install_buffer];
  assign mod_dirty = fill_dirty[install_buffer];
  assign mod_valid = install_valid;
  assign mod_flip = inject_now & (inject == INJECT_PARITY);
  assign mod_sharers = fill_sharers[install_buffer];

  // Parse incoming packets, one state a virtual channel
  logic [2:0] rx_kind;
  logic rx_poison;
  logic rx_tail;
  logic [2:0] rx_index;
  logic rx_epoch;
  logic [1:0] rx_busy;
  logic [1:0] rx_drop;
  logic [1:0] rx_buffer;
  logic [1:0] rx_slice [2];
  logic rx_head;
  logic [1:0] fill_match;
  logic [1:0] record_match;
  logic head_fill;
  logic head_wback;
  logic head_other;
  logic body_keep;
  logic write_buffer_select;
  logic [1:0] write_slice;

  assign rx_poison = rx_header[FLIT_POISON-128];
  assign rx_kind = rx_header[FLIT_KIND_LSB-128 +: 3];
  assign rx_tail = rx_header[FLIT_TAIL-128];
  assign rx_index = rx_header[2:0];
  assign rx_epoch = rx_header[3];
  assign rx_head = rx_valid & ~rx_busy[rx_vc];

  for (genvar b = 0; b < 2; b++) begin : g_match
    assign fill_match[b] = fill_live[b] & ~fill_complete[b] & fill_index[b] == rx_index & fill_epoch[b] == rx_epoch;
    assign record_match[b] = victim_live[b] & victim_index[b] == rx_index & victim_epoch[b] == rx_epoch;
  end

  assign head_fill = rx_head & (rx_kind == KIND_FILL || rx_kind == KIND_MIGRATE) & (|fill_match);
  assign head_wback = rx_head & rx_kind == KIND_WBACK & (|record_match);
  assign head_other = rx_head & ~head_fill & ~head_wback & rx_kind != KIND_SYNC;
  assign body_keep = rx_valid & rx_busy[rx_vc] & ~rx_drop[rx_vc];
  assign write_buffer_select = head_fill ? ~fill_match[0] : rx_buffer[rx_vc];
  assign write_slice = head_fill ? 2'd0 : rx_slice[rx_vc];

  always_comb begin
    slice_write = '0;
    if (head_fill || body_keep) begin
      slice_write[{write_buffer_select, write_slice}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_busy <= '0;
      rx_drop <= '0;
      evt_drop <= 1'b0;
    end else begin
      evt_drop <= head_other;
      if (rx_valid) begin
        rx_busy[rx_vc] <= ~rx_tail;
        if (rx_head) begin
          rx_drop[rx_vc] <= ~head_fill;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      rx_buffer[rx_vc] <= write_buffer_select;
      rx_slice[rx_vc] <= write_slice + 2'd1;
    end
  end

  // Report one finished transit entry a slot
  logic [7:0] done_pending;
  logic [7:0] done_set;
  logic [2:0] done_first;

  always_comb begin
    done_set = '0;
    if (write_go) begin
      done_set[fill_index[install_buffer]] = 1'b1;
    end
    if (migrate_done) begin
      done_set[migrate_index] = 1'b1;
    end
    if (head_wback) begin
      done_set[rx_index] = 1'b1;
    end
    done_first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (done_pending[i]) begin
        done_first = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
    end else begin
      done_pending <= (done_pending & ~((phase1 ? 8'(1) : 8'(0)) << done_first)) | done_set;
    end
  end

  // Acknowledge fields of this bank
  logic [4:0] queue_need;

  assign queue_need = {1'b0, queue_count} + {4'b0000, command_first} + {4'b0000, command_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_hold <= 1'b0;
      ack_fill_free <= 1'b0;
      ack_victim_free <= 1'b0;
      ack_done_valid <= 1'b0;
      ack_done_index <= '0;
    end else begin
      ack_valid <= phase1;
      ack_hold <= phase1 & (queue_need > 5'd4);
      ack_fill_free <= phase1 & ~(&fill_live) & (has_victim | ~search_valid);
      ack_victim_free <= phase1 & ~(&victim_live);
      ack_done_valid <= phase1 & (|done_pending);
      ack_done_index <= phase1 ? done_first : 3'd0;
    end
  end

  // Update the fill buffer records
  for (genvar b = 0; b < 2; b++) begin : g_fill
    logic reserve_here;
    logic release_here;

    assign reserve_here = reserve & (reserve_buffer == 1'(b));
    assign release_here = fill_live[b] & fill_installed[b] & (fill_install[b] | fill_forwarded[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_live[b] <= 1'b0;
        fill_marked[b] <= 1'b0;
        fill_complete[b] <= 1'b0;
        fill_installed[b] <= 1'b0;
        fill_queued[b] <= 1'b0;
        fill_forwarded[b] <= 1'b0;
        fill_reported[b] <= 1'b0;
        fill_retired[b] <= 1'b0;
        fill_flit_poison[b] <= '0;
      end else if (reserve_here) begin
        fill_live[b] <= 1'b1;
        fill_marked[b] <= 1'b0;
        fill_complete[b] <= 1'b0;
        fill_installed[b] <= 1'b0;
        fill_queued[b] <= 1'b0;
        fill_forwarded[b] <= 1'b0;
        fill_reported[b] <= 1'b0;
        fill_retired[b] <= 1'b0;
        fill_flit_poison[b] <= '0;
      end else begin
        if (phase1 && done_pending != '0 && done_first == fill_index[b] && fill_installed[b]) begin
          fill_reported[b] <= 1'b1;
        end
        if (slot && fill_reported[b]) begin
          fill_retired[b] <= 1'b1;
        end
        if (release_here) begin
          fill_live[b] <= 1'b0;
        end
        if (slot && cmd == CMD_MARK && mark_hit[b]) begin
          fill_marked[b] <= 1'b1;
        end
        if ((head_fill || body_keep) && write_buffer_select == 1'(b)) begin
          fill_flit_poison[b][write_slice] <= rx_poison;
          if (rx_tail) begin
            fill_complete[b] <= 1'b1;
          end
        end
        if (write_go && install_buffer == 1'(b)) begin
          fill_installed[b] <= 1'b1;
        end
        if (forward_push && forward_pick == 1'(b)) begin
          fill_queued[b] <= 1'b1;
        end
        if (forward_done && forward_buffer == 1'(b)) begin
          fill_forwarded[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserve_here) begin
        fill_install[b] <= cmd == CMD_INSTALL;
        fill_index[b] <= cmd_index;
        fill_epoch[b] <= cmd_epoch;
        fill_set[b] <= search_line[5:0];
        fill_way[b] <= victim_way;
        fill_core[b] <= search_core;
        fill_rtag[b] <= search_rtag;
        fill_tag[b] <= search_line[30:6];
        fill_tag_parity[b] <= ^search_line[30:6];
        fill_dirty[b] <= (cmd == CMD_INSTALL) ? cmd_dirty : own;
        fill_sharers[b] <= (cmd == CMD_INSTALL) ? cmd_sharers : 32'(1) << search_core;
      end
    end
  end

  assign fill_poison = {fill_flit_poison[1], fill_flit_poison[0]};

  // Update the victim records
  for (genvar v = 0; v < 2; v++) begin : g_victim
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        victim_live[v] <= 1'b0;
      end else if (allocate && allocate_record == 1'(v)) begin
        victim_live[v] <= 1'b1;
      end else if (head_wback && record_match[v]) begin
        victim_live[v] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && allocate_record == 1'(v)) begin
        victim_index[v] <= cmd_vindex;
        victim_epoch[v] <= cmd_vepoch;
      end
    end
  end

endmodule
