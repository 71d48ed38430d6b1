// Bank tile

module l2c_tile
  import l2c_pkg::*;
  import l2c_tile_pkg::*;
(
  input  logic clk_l2,
  input  logic rst_l2_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic bcast_slot,
  input  logic bcast_valid,
  input  logic [1:0] bcast_op,
  input  logic [30:0] bcast_line,
  input  logic [4:0] bcast_core,
  input  logic [9:0] bcast_tag,
  input  logic [2:0] bcast_cmd,
  input  logic [2:0] bcast_cmd_index,
  input  logic bcast_cmd_epoch,
  input  logic [2:0] bcast_cmd_vindex,
  input  logic bcast_cmd_vepoch,
  input  logic [2:0] bcast_cmd_bank,
  input  logic bcast_cmd_dirty,
  input  logic [31:0] bcast_cmd_sharers,

  output logic ack_valid,
  output logic ack_hit,
  output logic ack_dirty,
  output logic [31:0] ack_sharers,
  output logic ack_error,
  output logic ack_hold,
  output logic ack_fill_free,
  output logic ack_victim_free,
  output logic ack_victim_dirty,
  output logic [24:0] ack_victim_tag,
  output logic ack_done_valid,
  output logic [2:0] ack_done_index,

  output logic flit_tx_valid,
  output logic flit_tx_vc,
  output logic [143:0] flit_tx_flit,
  input  logic flit_tx_credit,
  input  logic flit_rx_valid,
  input  logic flit_rx_vc,
  input  logic [143:0] flit_rx_flit,
  output logic flit_rx_credit,

  input  logic [1:0] cfg_inject,
  output logic evt_inject,
  output logic evt_ce,
  output logic evt_ue,
  output logic evt_tag,
  output logic evt_drop
);

  logic clk;
  logic rst_n;

  assign clk = clk_l2;
  assign rst_n = rst_l2_n;

  // Tie off the chains until the flow stitches them
  assign scan_out = '0;

  // Register every input at the port edge
  logic in_slot;
  logic in_valid;
  logic [1:0] in_op;
  logic [30:0] in_line;
  logic [4:0] in_core;
  logic [9:0] in_tag;
  logic [2:0] in_cmd;
  logic [2:0] in_cmd_index;
  logic in_cmd_epoch;
  logic [2:0] in_cmd_vindex;
  logic in_cmd_vepoch;
  logic [2:0] in_cmd_bank;
  logic in_cmd_dirty;
  logic [31:0] in_cmd_sharers;
  logic in_credit;
  logic in_rx_valid;
  logic in_rx_vc;
  logic [143:0] in_rx_flit;
  logic [1:0] in_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
      in_credit <= 1'b0;
      in_rx_valid <= 1'b0;
      in_inject <= '0;
    end else begin
      in_slot <= bcast_slot;
      in_credit <= flit_tx_credit;
      in_rx_valid <= flit_rx_valid;
      in_inject <= cfg_inject;
    end
  end

  always_ff @(posedge clk) begin
    in_valid <= bcast_valid;
    in_op <= bcast_op;
    in_line <= bcast_line;
    in_core <= bcast_core;
    in_tag <= bcast_tag;
    in_cmd <= bcast_cmd;
    in_cmd_index <= bcast_cmd_index;
    in_cmd_epoch <= bcast_cmd_epoch;
    in_cmd_vindex <= bcast_cmd_vindex;
    in_cmd_vepoch <= bcast_cmd_vepoch;
    in_cmd_bank <= bcast_cmd_bank;
    in_cmd_dirty <= bcast_cmd_dirty;
    in_cmd_sharers <= bcast_cmd_sharers;
    in_rx_vc <= flit_rx_vc;
    in_rx_flit <= flit_rx_flit;
  end

  // Free a receive buffer as soon as its flit is in the input register,
  // because the controller takes every flit in that same cycle
  assign flit_rx_credit = in_rx_valid;

  // Controller
  logic [5:0] array_row;
  logic tag_ce;
  logic tag_we;
  logic dir_ce;
  logic dir_we;
  logic mod_zero;
  logic mod_update;
  logic mod_inval;
  logic mod_mark;
  logic mod_scrub;
  logic mod_install;
  logic [7:0] mod_target;
  logic mod_own;
  logic [4:0] mod_core;
  logic [24:0] mod_tag;
  logic mod_tag_parity;
  logic mod_dirty;
  logic mod_valid;
  logic mod_flip;
  logic [31:0] mod_sharers;
  logic lookup;
  logic search_valid;
  logic [24:0] search_tag;
  logic [7:0] exclude;
  logic [7:0] match;
  logic has_victim;
  logic [2:0] hit_way;
  logic [2:0] victim_way;
  logic victim_valid;
  logic push;
  entry_t push_entry;
  logic pop;
  logic head_valid;
  entry_t head;
  logic [3:0] queue_count;
  logic [5:0] lookup_set;
  logic [7:0] lookup_ways;
  logic [5:0] fill_set [2];
  logic [2:0] fill_way [2];
  logic [1:0] fill_busy;
  logic [7:0] slice_write;
  logic [7:0] fill_poison;
  logic [1:0] fill_marked;
  logic [7:0] way_shared;
  logic [24:0] row_tag;
  logic row_dirty;
  logic [31:0] row_sharers;
  logic [1023:0] fill_lines;
  logic [127:0] fill_checks;
  logic write_go;
  logic [2:0] write_way;
  logic [5:0] write_set;
  logic write_buffer;
  logic [1:0] write_inject;
  logic line_valid;
  entry_t line_entry;
  logic [511:0] line_data;
  logic [3:0] line_poison;
  logic line_release;
  logic migrate_done;
  logic [2:0] migrate_index;
  logic forward_done;
  logic forward_buffer;

  l2c_tile_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .slot(in_slot),
    .search_in_valid(in_valid),
    .search_in_op(in_op),
    .search_in_line(in_line),
    .search_in_core(in_core),
    .search_in_rtag(in_tag),
    .cmd(in_cmd),
    .cmd_index(in_cmd_index),
    .cmd_epoch(in_cmd_epoch),
    .cmd_vindex(in_cmd_vindex),
    .cmd_vepoch(in_cmd_vepoch),
    .cmd_bank(in_cmd_bank),
    .cmd_dirty(in_cmd_dirty),
    .cmd_sharers(in_cmd_sharers),
    .inject(in_inject),
    .rx_valid(in_rx_valid),
    .rx_vc(in_rx_vc),
    .rx_header(in_rx_flit[143:128]),
    .array_row(array_row),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .dir_ce(dir_ce),
    .dir_we(dir_we),
    .mod_zero(mod_zero),
    .mod_update(mod_update),
    .mod_inval(mod_inval),
    .mod_mark(mod_mark),
    .mod_scrub(mod_scrub),
    .mod_install(mod_install),
    .mod_target(mod_target),
    .mod_own(mod_own),
    .mod_core(mod_core),
    .mod_tag(mod_tag),
    .mod_tag_parity(mod_tag_parity),
    .mod_dirty(mod_dirty),
    .mod_valid(mod_valid),
    .mod_flip(mod_flip),
    .mod_sharers(mod_sharers),
    .lookup(lookup),
    .search_valid(search_valid),
    .search_tag(search_tag),
    .exclude(exclude),
    .has_victim(has_victim),
    .hit_way(hit_way),
    .victim_way(victim_way),
    .victim_valid(victim_valid),
    .hit_dirty(ack_dirty),
    .victim_dirty(ack_victim_dirty),
    .row_tag(row_tag),
    .row_dirty(row_dirty),
    .row_sharers(row_sharers),
    .push(push),
    .push_entry(push_entry),
    .queue_count(queue_count),
    .lookup_set(lookup_set),
    .lookup_ways(lookup_ways),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_busy(fill_busy),
    .slice_write(slice_write),
    .fill_poison(fill_poison),
    .fill_marked(fill_marked),
    .write_go(write_go),
    .write_way(write_way),
    .write_set(write_set),
    .write_buffer(write_buffer),
    .write_inject(write_inject),
    .migrate_done(migrate_done),
    .migrate_index(migrate_index),
    .forward_done(forward_done),
    .forward_buffer(forward_buffer),
    .ack_valid(ack_valid),
    .ack_hold(ack_hold),
    .ack_fill_free(ack_fill_free),
    .ack_victim_free(ack_victim_free),
    .ack_done_valid(ack_done_valid),
    .ack_done_index(ack_done_index),
    .evt_drop(evt_drop),
    .evt_inject(evt_inject)
  );

  // Tag pipeline
  l2c_tile_tag u_tag (
    .clk(clk),
    .rst_n(rst_n),
    .ce(tag_ce),
    .we(tag_we),
    .row(array_row),
    .mod_zero(mod_zero),
    .mod_update(mod_update),
    .mod_inval(mod_inval),
    .mod_mark(mod_mark),
    .mod_scrub(mod_scrub),
    .mod_install(mod_install),
    .mod_target(mod_target),
    .mod_own(mod_own),
    .mod_tag(mod_tag),
    .mod_tag_parity(mod_tag_parity),
    .mod_dirty(mod_dirty),
    .mod_valid(mod_valid),
    .mod_flip(mod_flip),
    .lookup(lookup),
    .search_valid(search_valid),
    .search_tag(search_tag),
    .exclude(exclude),
    .way_shared(way_shared),
    .match(match),
    .has_victim(has_victim),
    .hit_way(hit_way),
    .victim_way(victim_way),
    .victim_valid(victim_valid),
    .ack_hit(ack_hit),
    .ack_dirty(ack_dirty),
    .ack_error(ack_error),
    .ack_victim_dirty(ack_victim_dirty),
    .ack_victim_tag(ack_victim_tag),
    .evt_tag(evt_tag),
    .row_tag(row_tag),
    .row_dirty(row_dirty)
  );

  // Directory
  l2c_tile_dir u_dir (
    .clk(clk),
    .rst_n(rst_n),
    .ce(dir_ce),
    .we(dir_we),
    .row(array_row),
    .mod_zero(mod_zero),
    .mod_update(mod_update),
    .mod_install(mod_install),
    .mod_target(mod_target),
    .mod_own(mod_own),
    .mod_core(mod_core),
    .mod_sharers(mod_sharers),
    .lookup(lookup),
    .match(match),
    .way_shared(way_shared),
    .ack_sharers(ack_sharers),
    .row_sharers(row_sharers)
  );

  // Stream queue
  l2c_tile_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_entry(push_entry),
    .pop(pop),
    .head_valid(head_valid),
    .head(head),
    .count(queue_count),
    .lookup_set(lookup_set),
    .lookup_ways(lookup_ways),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_busy(fill_busy)
  );

  // Fill buffers
  l2c_tile_fill u_fill (
    .clk(clk),
    .scan_en(scan_en),
    .slice_write(slice_write),
    .payload(in_rx_flit[127:0]),
    .poison(in_rx_flit[FLIT_POISON]),
    .lines(fill_lines),
    .checks(fill_checks)
  );

  // Data arrays and correction
  l2c_tile_data u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .write_go(write_go),
    .write_way(write_way),
    .write_set(write_set),
    .write_buffer(write_buffer),
    .write_inject(write_inject),
    .fill_lines(fill_lines),
    .fill_checks(fill_checks),
    .line_valid(line_valid),
    .line_entry(line_entry),
    .line_data(line_data),
    .line_poison(line_poison),
    .line_release(line_release),
    .evt_ce(evt_ce),
    .evt_ue(evt_ue)
  );

  // Flit serializer
  l2c_tile_tx u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_entry(line_entry),
    .line_data(line_data),
    .line_poison(line_poison),
    .line_release(line_release),
    .fill_lines(fill_lines),
    .fill_poison(fill_poison),
    .fill_marked(fill_marked),
    .credit(in_credit),
    .tx_valid(flit_tx_valid),
    .tx_vc(flit_tx_vc),
    .tx_flit(flit_tx_flit),
    .migrate_done(migrate_done),
    .migrate_index(migrate_index),
    .forward_done(forward_done),
    .forward_buffer(forward_buffer)
  );

endmodule
