// Bank tile smoke test

`timescale 1ns / 1ps

module tile_smoke_tb;
  import l2c_pkg::*;

  logic clk_l2 = 1'b0;
  logic rst_l2_n = 1'b0;

  always #0.588 clk_l2 = ~clk_l2;

  logic bcast_slot = 1'b0;
  logic bcast_valid = 1'b0;
  logic [1:0] bcast_op = '0;
  logic [30:0] bcast_line = '0;
  logic [4:0] bcast_core = '0;
  logic [9:0] bcast_tag = '0;
  logic [2:0] bcast_cmd = '0;
  logic [2:0] bcast_cmd_index = '0;
  logic bcast_cmd_epoch = 1'b0;
  logic [2:0] bcast_cmd_vindex = '0;
  logic bcast_cmd_vepoch = 1'b0;
  logic [2:0] bcast_cmd_bank = '0;
  logic bcast_cmd_dirty = 1'b0;
  logic [31:0] bcast_cmd_sharers = '0;
  logic ack_valid;
  logic ack_hit;
  logic ack_dirty;
  logic [31:0] ack_sharers;
  logic ack_error;
  logic ack_hold;
  logic ack_fill_free;
  logic ack_victim_free;
  logic ack_victim_dirty;
  logic [24:0] ack_victim_tag;
  logic ack_done_valid;
  logic [2:0] ack_done_index;
  logic flit_tx_valid;
  logic flit_tx_vc;
  logic [143:0] flit_tx_flit;
  logic flit_tx_credit = 1'b0;
  logic flit_rx_valid = 1'b0;
  logic flit_rx_vc = 1'b0;
  logic [143:0] flit_rx_flit = '0;
  logic flit_rx_credit;
  logic [1:0] cfg_inject = '0;
  logic evt_inject;
  logic evt_ce;
  logic evt_ue;
  logic evt_tag;
  logic evt_drop;
  logic [3:0] scan_out;

  l2c_tile dut (
    .clk_l2(clk_l2),
    .rst_l2_n(rst_l2_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .*
  );

  localparam logic [2:0] NONE = 3'd0;
  localparam logic [2:0] STREAM = 3'd1;
  localparam logic [2:0] MIGRATE = 3'd2;
  localparam logic [2:0] INSTALL = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] INVAL = 3'd5;
  localparam logic [2:0] MARK = 3'd6;
  localparam logic [2:0] SCRUB = 3'd7;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  // Record every flit and return its credit two cycles later, or hold the
  // credits back while the link is stalled
  logic [143:0] sent [$];
  logic sent_vc [$];
  logic [1:0] credit_delay = '0;
  bit stalled = 1'b0;
  int withheld = 0;

  always @(posedge clk_l2) begin
    // Drop the credits of flits sent before a reset, because the tile
    // comes out of reset with all of its credits and would count them twice
    if (!rst_l2_n) begin
      credit_delay <= '0;
      flit_tx_credit <= 1'b0;
      withheld = 0;
    end else begin
      if (flit_tx_valid) begin
        sent.push_back(flit_tx_flit);
        sent_vc.push_back(flit_tx_vc);
      end
      credit_delay <= {credit_delay[0], flit_tx_valid};
      flit_tx_credit <= 1'b0;
      if (stalled) begin
        withheld += int'(credit_delay[1]);
      end else if (credit_delay[1]) begin
        flit_tx_credit <= 1'b1;
      end else if (withheld > 0) begin
        flit_tx_credit <= 1'b1;
        withheld--;
      end
    end
  end

  // Count events
  int ce_events = 0;
  int ue_events = 0;
  int tag_events = 0;
  int drop_events = 0;
  int inject_events = 0;
  bit [7:0] done_seen = '0;

  always @(posedge clk_l2) begin
    ce_events += int'(evt_ce);
    ue_events += int'(evt_ue);
    tag_events += int'(evt_tag);
    drop_events += int'(evt_drop);
    inject_events += int'(evt_inject);
    if (ack_valid && ack_done_valid) begin
      done_seen[ack_done_index] = 1'b1;
    end
  end

  // Track receive credits of the tile
  int rx_credits = 4;

  always @(posedge clk_l2) begin
    if (flit_rx_credit) begin
      rx_credits++;
    end
  end

  // Run one slot and keep its acknowledge
  logic [31:0] ack_sharers_seen;
  logic ack_hit_seen;
  logic ack_dirty_seen;
  logic ack_error_seen;
  logic ack_hold_seen;
  logic ack_fill_free_seen;
  logic ack_victim_free_seen;
  logic ack_victim_dirty_seen;
  logic [24:0] ack_victim_tag_seen;

  task automatic slot(input logic valid, input logic [1:0] op, input logic [30:0] line,
                      input logic [4:0] core, input logic [9:0] rtag, input logic [2:0] cmd,
                      input logic [2:0] index = 3'd0, input logic epoch = 1'b0,
                      input logic [2:0] vindex = 3'd0, input logic vepoch = 1'b0,
                      input logic [2:0] bank = 3'd0, input logic dirty = 1'b0,
                      input logic [31:0] sharers = 32'd0);
    bit seen;
    @(negedge clk_l2);
    bcast_slot = 1'b1;
    bcast_valid = valid;
    bcast_op = op;
    bcast_line = line;
    bcast_core = core;
    bcast_tag = rtag;
    bcast_cmd = cmd;
    bcast_cmd_index = index;
    bcast_cmd_epoch = epoch;
    bcast_cmd_vindex = vindex;
    bcast_cmd_vepoch = vepoch;
    bcast_cmd_bank = bank;
    bcast_cmd_dirty = dirty;
    bcast_cmd_sharers = sharers;
    seen = 1'b0;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(negedge clk_l2);
      bcast_slot = 1'b0;
      bcast_cmd = NONE;
      if (ack_valid) begin
        check(cycle == 2, "acknowledge three cycles after the slot");
        check((^{ack_hit, ack_dirty, ack_sharers, ack_error, ack_hold, ack_fill_free, ack_victim_free,
                 ack_victim_dirty, ack_victim_tag, ack_done_valid, ack_done_index}) !== 1'bx, "acknowledge known");
        seen = 1'b1;
        ack_hit_seen = ack_hit;
        ack_dirty_seen = ack_dirty;
        ack_sharers_seen = ack_sharers;
        ack_error_seen = ack_error;
        ack_hold_seen = ack_hold;
        ack_fill_free_seen = ack_fill_free;
        ack_victim_free_seen = ack_victim_free;
        ack_victim_dirty_seen = ack_victim_dirty;
        ack_victim_tag_seen = ack_victim_tag;
      end
    end
    check(seen, "slot acknowledged");
  endtask

  task automatic idle(input int slots);
    for (int i = 0; i < slots; i++) begin
      slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, NONE);
    end
  endtask

  // Send a packet into the tile, one flit a cycle as credits allow
  function automatic logic [127:0] pattern(input logic [30:0] line, input int flit);
    return {1'b0, line, 32'(flit), 32'hC0DE_0000 | 32'(line[15:0]), 32'(line) * 32'd3 + 32'(flit)};
  endfunction

  task automatic send(input logic [2:0] kind, input logic [3:0] aux, input logic [30:0] line,
                      input int flits, input logic [3:0] poison = 4'b0000);
    for (int f = 0; f < flits; f++) begin
      @(negedge clk_l2);
      while (rx_credits == 0) begin
        flit_rx_valid = 1'b0;
        @(negedge clk_l2);
      end
      rx_credits--;
      flit_rx_valid = 1'b1;
      flit_rx_vc = 1'b1;
      flit_rx_flit = '0;
      flit_rx_flit[143] = poison[f];
      flit_rx_flit[142:140] = kind;
      flit_rx_flit[139] = f == 0;
      flit_rx_flit[138] = f == flits - 1;
      if (f == 0) begin
        flit_rx_flit[131:128] = aux;
      end
      flit_rx_flit[127:0] = pattern(line, f);
    end
    @(negedge clk_l2);
    flit_rx_valid = 1'b0;
  endtask

  // Send a line from a second process, so that it overlaps the next slot
  bit overlap_done = 1'b0;

  task automatic send_overlapped(input logic [2:0] kind, input logic [3:0] aux, input logic [30:0] line,
                                 input int delay);
    overlap_done = 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk_l2);
        send(kind, aux, line, 4);
        overlap_done = 1'b1;
      end
    join_none
  endtask

  // Take the next packet that left the tile and check its head
  logic [143:0] packet [8];

  task automatic expect_packet(input logic [2:0] kind, input int flits, input logic vc,
                               input logic [5:0] node, input logic [3:0] aux, input string what);
    int waited;
    waited = 0;
    while (sent.size() < flits && waited < 400) begin
      @(negedge clk_l2);
      waited++;
    end
    if (sent.size() < flits) begin
      check(1'b0, {what, ": packet arrived"});
      return;
    end
    for (int f = 0; f < flits; f++) begin
      packet[f] = sent.pop_front();
      check(sent_vc.pop_front() == vc, {what, ": virtual channel"});
      check(packet[f][142:140] == kind, {what, ": kind"});
      check(packet[f][139] == (f == 0), {what, ": head bit"});
      check(packet[f][138] == (f == flits - 1), {what, ": tail bit"});
    end
    check(packet[0][137:132] == node, {what, ": node"});
    check(packet[0][131:128] == aux, {what, ": aux"});
  endtask

  task automatic expect_line(input logic [30:0] line, input int first, input string what);
    for (int f = 0; f < 4; f++) begin
      check(packet[first + f][127:0] == pattern(line, f), $sformatf("%s: payload of flit %0d", what, f));
    end
  endtask

  // Take a WB packet and check its header
  task automatic expect_wb(input logic [30:0] line, input logic [3:0] aux, input logic wanted,
                           input logic dirty, input logic [31:0] sharers, input string what);
    expect_packet(3'd3, 5, 1'b0, 6'd63, aux, what);
    check(packet[0][30:0] == line, {what, ": line"});
    check(packet[0][40] == wanted, {what, ": WBACK wanted"});
    check(packet[0][41] == dirty, {what, ": dirty"});
    check(packet[0][73:42] == sharers, $sformatf("%s: sharers %h", what, packet[0][73:42]));
    check(packet[0][127:74] == '0 && packet[0][35] == 1'b0 && packet[0][34:32] == 3'd0, {what, ": other header bits"});
    expect_line(line, 1, what);
  endtask

  task automatic wait_done(input int index, input string what);
    int slots;
    slots = 0;
    while (!done_seen[index] && slots < 40) begin
      idle(1);
      slots++;
    end
    check(done_seen[index], {what, ": index reported done"});
    done_seen[index] = 1'b0;
  endtask

  // Miss on a line, fill it from the home and forward it to the core
  task automatic miss_and_fill(input logic [30:0] line, input logic [4:0] core, input logic [9:0] rtag,
                               input logic own, input logic [2:0] index, input string what);
    slot(1'b1, {1'b0, own}, line, core, rtag, NONE);
    check(!ack_hit_seen && ack_fill_free_seen && ack_victim_free_seen, {what, ": miss with buffers free"});
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, FILL, index, 1'b0);
    expect_packet(3'd4, 1, 1'b0, 6'd63, {1'b0, index}, {what, ": FREQ"});
    check(packet[0][30:0] == line && packet[0][40] == own, {what, ": FREQ payload"});
    send(3'd1, {1'b0, index}, line, 4);
    expect_packet(3'd0, 4, 1'b1, {1'b0, core}, 4'd0, {what, ": forwarded DATA"});
    check(packet[1][137:128] == rtag, {what, ": request tag"});
    wait_done(index, what);
  endtask

  logic [30:0] line_a = {25'h012_3456, 6'd5};
  logic [30:0] line_b = {25'h00A_BCDE, 6'd9};
  logic [30:0] line_c = {25'h011_1111, 6'd17};
  logic [30:0] line_d = {25'h002_2222, 6'd21};
  logic [30:0] line_e = {25'h003_3333, 6'd22};
  logic [30:0] line_f = {25'h004_4444, 6'd23};

  task automatic run_shared_sets();
    $display("tile smoke: INSTALL takes the state and sharers of the command");
    for (int set = 41; set <= 42; set++) begin
      for (int way = 0; way < 8; way++) begin
        logic [30:0] line;
        line = {25'(32'h300 + 16 * (set - 41) + way), 6'(set)};
        slot(1'b1, 2'd0, line, 5'd1, 10'd0, NONE);
        slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, INSTALL, 3'd0, way[0], 3'd0, 1'b0, 3'd0, 1'b0, 32'd3 << way);
        send(3'd2, {way[0], 3'd0}, line, 4);
        wait_done(0, "filling the shared sets");
      end
    end
    slot(1'b1, 2'd0, {25'h303, 6'd41}, 5'd1, 10'h0D0, NONE);
    check(ack_hit_seen && !ack_dirty_seen && ack_sharers_seen == 32'h18, "installed clean with the commanded sharers");
  endtask

  task automatic run_clean_victims();
    logic [24:0] victim_first;
    logic [24:0] victim_second;

    $display("tile smoke: clean victims with sharers, and free buffers after the command");
    slot(1'b1, 2'd0, {25'h380, 6'd41}, 5'd2, 10'h0D1, NONE);
    check(!ack_hit_seen && ack_fill_free_seen && ack_victim_free_seen, "first miss with buffers free");
    check(ack_victim_dirty_seen, "clean victim with sharers must be written back");
    victim_first = ack_victim_tag_seen;
    slot(1'b1, 2'd0, {25'h390, 6'd42}, 5'd2, 10'h0D2, FILL, 3'd1, 1'b0, 3'd3, 1'b1);
    check(!ack_hit_seen && ack_victim_dirty_seen, "second clean victim must be written back");
    check(ack_fill_free_seen && ack_victim_free_seen, "one fill and one victim buffer left after the first FILL");
    victim_second = ack_victim_tag_seen;
    slot(1'b1, 2'd0, {25'h3A0, 6'd43}, 5'd2, 10'h0D3, FILL, 3'd2, 1'b0, 3'd4, 1'b1);
    check(!ack_fill_free_seen, "no fill buffer left after the second FILL");
    check(!ack_victim_free_seen, "no victim buffer left after the second FILL");
    check(victim_first[24:3] == 22'h60 && victim_second[24:4] == 21'h31, "victims come from the full sets");
    expect_wb({victim_first, 6'd41}, 4'b1011, 1'b1, 1'b0, 32'd3 << victim_first[2:0], "clean eviction WB");
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b0001, "first FREQ");
    expect_wb({victim_second, 6'd42}, 4'b1100, 1'b1, 1'b0, 32'd3 << victim_second[3:0], "second clean eviction WB");
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b0010, "second FREQ");
    send(3'd5, 4'b1011, 31'd0, 1);
    wait_done(3, "first WBACK");
    send(3'd5, 4'b1100, 31'd0, 1);
    wait_done(4, "second WBACK");
    slot(1'b1, 2'd0, 31'd0, 5'd0, 10'd0, NONE);
    check(ack_victim_free_seen, "victim buffers free after the WBACKs");
    send(3'd1, 4'b0001, {25'h380, 6'd41}, 4);
    expect_packet(3'd0, 4, 1'b1, 6'd2, 4'd0, "first clean eviction DATA");
    wait_done(1, "first clean eviction fill");
    send(3'd1, 4'b0010, {25'h390, 6'd42}, 4);
    expect_packet(3'd0, 4, 1'b1, 6'd2, 4'd0, "second clean eviction DATA");
    wait_done(2, "second clean eviction fill");
    slot(1'b1, 2'd0, {victim_first, 6'd41}, 5'd2, 10'h0D4, NONE);
    check(!ack_hit_seen, "first victim gone");
    slot(1'b1, 2'd0, {25'h390, 6'd42}, 5'd2, 10'h0D5, NONE);
    check(ack_hit_seen && ack_sharers_seen == 32'h4, "second fill installed");
  endtask

  task automatic run_early_install();
    logic [24:0] victim;

    $display("tile smoke: INSTALL with its MIGRATE close behind the command");
    slot(1'b1, 2'd1, {25'h3B0, 6'd41}, 5'd4, 10'h0E1, NONE);
    check(!ack_hit_seen && ack_victim_dirty_seen && ack_fill_free_seen && ack_victim_free_seen, "migration destination misses");
    victim = ack_victim_tag_seen;
    send_overlapped(3'd2, 4'b1101, {25'h3B0, 6'd41}, 1);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, INSTALL, 3'd5, 1'b1, 3'd6, 1'b0, 3'd0, 1'b1, 32'h10);
    wait (overlap_done);
    expect_wb({victim, 6'd41}, 4'b0110, 1'b1, 1'b0, 32'd3 << victim[2:0], "early install WB");
    wait_done(5, "early install");
    send(3'd5, 4'b0110, 31'd0, 1);
    wait_done(6, "early install WBACK");
    slot(1'b1, 2'd0, {victim, 6'd41}, 5'd4, 10'h0E2, NONE);
    check(!ack_hit_seen, "evicted line gone");
    slot(1'b1, 2'd0, {25'h3B0, 6'd41}, 5'd4, 10'h0E3, NONE);
    check(ack_hit_seen && ack_dirty_seen && ack_sharers_seen == 32'h10, "early install kept");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, STREAM);
    expect_packet(3'd0, 4, 1'b1, 6'd4, 4'd0, "early install stream");
    expect_line({25'h3B0, 6'd41}, 0, "early install stream");
  endtask

  task automatic run_queued_migration();
    logic [30:0] line_g;
    logic [30:0] line_h;
    int streams_ahead;

    $display("tile smoke: queued migration keeps its way out of victim choice");
    line_g = {25'h3B0, 6'd41};
    line_h = {25'h3E0, 6'd51};
    streams_ahead = TILE_TX_CREDITS / 4 + 2;
    slot(1'b1, 2'd0, line_h, 5'd5, 10'h0F0, NONE);
    slot(1'b1, 2'd0, line_d, 5'd1, 10'h0F1, FILL, 3'd2, 1'b1);
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b1010, "FREQ beside the migration");

    // Queue enough streams ahead of the MIGRATE to use up the stalled
    // credits and fill the line and raw stages of the data path. Otherwise
    // the MIGRATE leaves the queue before the fill picks its victim.
    stalled = 1'b1;
    for (int stream = 1; stream <= streams_ahead; stream++) begin
      logic [30:0] line;
      if (stream == streams_ahead) begin
        line = line_g;
      end else if (stream % 2 == 1) begin
        line = {25'h311, 6'd42};
      end else begin
        line = line_d;
      end
      slot(1'b1, 2'd0, line, 5'd1, 10'(32'h0F1 + stream), STREAM);
    end
    check(ack_hit_seen, "migrating line hits");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, MIGRATE, 3'd7, 1'b0, 3'd0, 1'b0, 3'd6);
    idle(1);
    send_overlapped(3'd1, 4'b1010, line_h, 0);
    slot(1'b1, 2'd0, {25'h3C0, 6'd41}, 5'd3, 10'h0F6, NONE);
    wait (overlap_done);
    check(!ack_hit_seen && ack_victim_dirty_seen && ack_victim_tag_seen != line_g[30:6], "victim is not the migrating way");
    stalled = 1'b0;
    for (int stream = 1; stream <= streams_ahead; stream++) begin
      string what;
      what = $sformatf("queued stream %0d", stream);
      expect_packet(3'd0, 4, 1'b1, 6'd1, 4'd0, what);
      expect_line(stream % 2 == 1 ? line_d : {25'h311, 6'd42}, 0, what);
    end
    expect_packet(3'd0, 4, 1'b1, 6'd1, 4'd0, "queued migration DATA");
    expect_line(line_g, 0, "queued migration DATA");
    expect_packet(3'd2, 4, 1'b1, 6'd6, 4'b0111, "queued MIGRATE");
    expect_line(line_g, 0, "queued MIGRATE");
    expect_packet(3'd0, 4, 1'b1, 6'd5, 4'd0, "fill beside the migration");
    expect_line(line_h, 0, "fill beside the migration");
    wait_done(7, "queued migration");
    wait_done(2, "fill beside the migration");
    slot(1'b1, 2'd0, line_g, 5'd1, 10'h0F7, NONE);
    check(!ack_hit_seen, "migrated line gone");
  endtask

  task automatic run_late_mark();
    logic [30:0] line_m;

    $display("tile smoke: MARK while the forwarded DATA waits");
    line_m = {25'h3D0, 6'd50};
    slot(1'b1, 2'd0, line_m, 5'd6, 10'h101, NONE);
    check(!ack_hit_seen && ack_fill_free_seen, "miss before the mark");
    stalled = 1'b1;
    slot(1'b1, 2'd0, line_d, 5'd1, 10'h102, FILL, 3'd3, 1'b1);
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b1011, "FREQ before the mark");
    // Land the FILL between the invalidation's lookup and its MARK
    send_overlapped(3'd1, 4'b1011, line_m, 0);
    @(negedge clk_l2);
    slot(1'b1, 2'd2, line_m, 5'd0, 10'h103, STREAM);
    wait (overlap_done);
    check(!ack_hit_seen, "invalidation searches before the install");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, MARK, 3'd3, 1'b1);
    stalled = 1'b0;
    expect_packet(3'd0, 4, 1'b1, 6'd1, 4'd0, "stream ahead of the marked DATA");
    expect_line(line_d, 0, "stream ahead of the marked DATA");
    expect_packet(3'd0, 4, 1'b1, 6'd6, 4'b0001, "DATA marked after the install");
    expect_line(line_m, 0, "DATA marked after the install");
    check(packet[1][137:128] == 10'h101, "DATA marked after the install: request tag");
    wait_done(3, "fill marked after the install");
    slot(1'b1, 2'd0, line_m, 5'd6, 10'h104, NONE);
    check(!ack_hit_seen, "line marked after the install is invalid");
  endtask
  initial begin
    $display("tile smoke: reset and tag walk");
    repeat (4) @(negedge clk_l2);
    rst_l2_n = 1'b1;
    repeat (66) @(negedge clk_l2);
    // Reduce with XOR, because Icarus misreports $isunknown on wide concatenations
    check((^{ack_valid, ack_hit, ack_error, ack_hold, ack_done_valid, flit_tx_valid, flit_tx_vc,
             flit_rx_credit, evt_inject, evt_ce, evt_ue, evt_tag, evt_drop, scan_out}) !== 1'bx, "control outputs known after reset");

    $display("tile smoke: miss, FILL and forwarded DATA");
    miss_and_fill(line_a, 5'd3, 10'h011, 1'b0, 3'd2, "fill");

    $display("tile smoke: STREAM hit");
    slot(1'b1, 2'd0, line_a, 5'd5, 10'h022, NONE);
    check(ack_hit_seen && !ack_dirty_seen && ack_sharers_seen == 32'h0000_0008, "read hit with core 3 sharing");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, STREAM);
    expect_packet(3'd0, 4, 1'b1, 6'd5, 4'd0, "stream");
    expect_line(line_a, 0, "stream");
    check(packet[1][137:128] == 10'h022, "stream: request tag");
    slot(1'b1, 2'd0, line_a, 5'd6, 10'h023, NONE);
    check(ack_hit_seen && ack_sharers_seen == 32'h0000_0028, "sharers after the stream");

    $display("tile smoke: MIGRATE source");
    slot(1'b1, 2'd1, line_a, 5'd7, 10'h033, NONE);
    check(ack_hit_seen, "migrating read hits");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, MIGRATE, 3'd4, 1'b1, 3'd0, 1'b0, 3'd6);
    expect_packet(3'd0, 4, 1'b1, 6'd7, 4'd0, "migrate DATA");
    expect_line(line_a, 0, "migrate DATA");
    expect_packet(3'd2, 4, 1'b1, 6'd6, 4'b1100, "MIGRATE");
    expect_line(line_a, 0, "MIGRATE");
    wait_done(4, "migrate");
    slot(1'b1, 2'd0, line_a, 5'd7, 10'h034, NONE);
    check(!ack_hit_seen, "source copy invalid after the migration");

    $display("tile smoke: INSTALL of a migrating line");
    slot(1'b1, 2'd1, line_b, 5'd9, 10'h044, NONE);
    check(!ack_hit_seen && ack_fill_free_seen, "destination misses with a buffer free");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, INSTALL, 3'd5, 1'b0, 3'd0, 1'b0, 3'd0, 1'b1, 32'h0000_0200);
    send(3'd2, 4'd5, line_b, 4);
    wait_done(5, "install");
    slot(1'b1, 2'd0, line_b, 5'd10, 10'h045, NONE);
    check(ack_hit_seen && ack_dirty_seen && ack_sharers_seen == 32'h0000_0200, "installed line dirty with its sharers");

    $display("tile smoke: INVAL of a dirty line");
    slot(1'b1, 2'd2, line_b, 5'd0, 10'h055, NONE);
    check(ack_hit_seen && ack_dirty_seen, "invalidation hits a dirty line");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, INVAL);
    expect_wb(line_b, 4'd0, 1'b0, 1'b1, 32'h0000_0200, "invalidation WB");
    slot(1'b1, 2'd0, line_b, 5'd0, 10'h056, NONE);
    check(!ack_hit_seen, "line gone after the invalidation");

    $display("tile smoke: MARK of a pending fill");
    slot(1'b1, 2'd0, line_c, 5'd2, 10'h066, NONE);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, FILL, 3'd1, 1'b1);
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b1001, "marked FREQ");
    slot(1'b1, 2'd2, line_c, 5'd0, 10'h067, NONE);
    check(!ack_hit_seen, "invalidation misses the pending fill");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, MARK, 3'd1, 1'b1);
    send(3'd1, 4'b1001, line_c, 4);
    expect_packet(3'd0, 4, 1'b1, 6'd2, 4'b0001, "marked DATA");
    expect_line(line_c, 0, "marked DATA");
    wait_done(1, "marked fill");
    slot(1'b1, 2'd0, line_c, 5'd2, 10'h068, NONE);
    check(!ack_hit_seen, "marked line installed invalid");

    $display("tile smoke: single-bit error by injection");
    cfg_inject = 2'd1;
    miss_and_fill(line_d, 5'd1, 10'h071, 1'b0, 3'd3, "single");
    check(inject_events == 1, "injection reported");
    cfg_inject = 2'd0;
    slot(1'b1, 2'd0, line_d, 5'd4, 10'h072, NONE);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, STREAM);
    expect_packet(3'd0, 4, 1'b1, 6'd4, 4'd0, "corrected stream");
    expect_line(line_d, 0, "corrected stream");
    check(packet[0][143] == 1'b0, "corrected line not poisoned");
    check(ce_events == 1 && ue_events == 0, "one corrected error counted");

    $display("tile smoke: double-bit error by injection");
    cfg_inject = 2'd2;
    miss_and_fill(line_e, 5'd1, 10'h081, 1'b0, 3'd6, "double");
    check(inject_events == 2, "second injection reported");
    cfg_inject = 2'd0;
    slot(1'b1, 2'd0, line_e, 5'd4, 10'h082, NONE);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, STREAM);
    expect_packet(3'd0, 4, 1'b1, 6'd4, 4'd0, "poisoned stream");
    check(packet[0][143] == 1'b1 && packet[1][143] == 1'b0, "first flit poisoned only");
    check(ue_events == 1, "one uncorrectable error counted");

    $display("tile smoke: tag parity error by injection and scrub");
    cfg_inject = 2'd3;
    miss_and_fill(line_f, 5'd1, 10'h091, 1'b1, 3'd7, "parity");
    check(inject_events == 3, "third injection reported");
    cfg_inject = 2'd0;
    slot(1'b1, 2'd0, line_f, 5'd4, 10'h092, NONE);
    check(ack_error_seen && tag_events == 1, "parity error acknowledged and counted");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, SCRUB);
    slot(1'b1, 2'd0, line_f, 5'd4, 10'h093, NONE);
    check(!ack_error_seen && !ack_hit_seen, "scrubbed set clean");

    $display("tile smoke: dirty victim, WB and WBACK");
    for (int way = 0; way < 8; way++) begin
      logic [30:0] line;
      line = {25'(32'h100 + way), 6'd40};
      slot(1'b1, 2'd1, line, 5'd1, 10'd0, NONE);
      slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, INSTALL, 3'd0, way[0], 3'd0, 1'b0, 3'd0, 1'b1, 32'h1);
      send(3'd2, {way[0], 3'd0}, line, 4);
      wait_done(0, "filling the set");
    end
    slot(1'b1, 2'd0, {25'h200, 6'd40}, 5'd8, 10'h0A1, NONE);
    check(!ack_hit_seen && ack_victim_dirty_seen && ack_victim_tag_seen == 25'h100, "dirty victim named");
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, FILL, 3'd2, 1'b1, 3'd6, 1'b1);
    expect_wb({25'h100, 6'd40}, 4'b1110, 1'b1, 1'b1, 32'h1, "dirty eviction WB");
    expect_packet(3'd4, 1, 1'b0, 6'd63, 4'b1010, "eviction FREQ");
    send(3'd5, 4'b1110, 31'd0, 1);
    wait_done(6, "WBACK");
    send(3'd1, 4'b1010, {25'h200, 6'd40}, 4);
    expect_packet(3'd0, 4, 1'b1, 6'd8, 4'd0, "eviction DATA");
    wait_done(2, "eviction fill");

    $display("tile smoke: MARK after the fill was installed");
    miss_and_fill({25'h005_5555, 6'd30}, 5'd2, 10'h0B1, 1'b0, 3'd3, "late mark");
    slot(1'b1, 2'd2, {25'h005_5555, 6'd30}, 5'd0, 10'h0B2, NONE);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, MARK, 3'd3, 1'b0);
    slot(1'b1, 2'd0, {25'h005_5555, 6'd30}, 5'd2, 10'h0B3, NONE);
    check(!ack_hit_seen, "late mark invalidates the installed line");
    check(sent.size() == 0, "late mark sends nothing");

    $display("tile smoke: hold while the link is stalled");
    begin
      int granted;
      int wanted;
      int held;
      bit hold;
      logic [2:0] pending;
      granted = 0;
      held = 0;
      hold = 1'b0;
      pending = NONE;

      // Grant more streams than the stalled credits, the data path and the
      // queue can take together, so that hold is asserted at every credit count
      wanted = TILE_TX_CREDITS / 4 + 9;
      stalled = 1'b1;
      for (int i = 0; i < 30 && granted < wanted; i++) begin
        if (!hold) begin
          slot(1'b1, 2'd0, line_d, 5'(granted), 10'(granted), pending);
          pending = STREAM;
          granted++;
        end else begin
          slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, pending);
          pending = NONE;
        end
        hold = ack_hold_seen;
        held += int'(hold);
        if (held == 4) begin
          stalled = 1'b0;
        end
      end
      slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, pending);
      stalled = 1'b0;
      check(held > 0, "hold asserted while the link is stalled");
      for (int i = 0; i < granted; i++) begin
        expect_packet(3'd0, 4, 1'b1, 6'(i), 4'd0, $sformatf("held stream %0d", i));
        expect_line(line_d, 0, "held stream");
      end
    end

    $display("tile smoke: reset in mid-traffic");
    slot(1'b1, 2'd0, line_d, 5'd9, 10'h0C1, NONE);
    slot(1'b0, 2'd0, 31'd0, 5'd0, 10'd0, STREAM);
    repeat (3) @(negedge clk_l2);
    rst_l2_n = 1'b0;
    repeat (3) @(negedge clk_l2);
    sent.delete();
    sent_vc.delete();
    rx_credits = 4;
    done_seen = '0;
    rst_l2_n = 1'b1;
    repeat (64) @(negedge clk_l2);
    slot(1'b1, 2'd0, line_d, 5'd9, 10'h0C2, NONE);
    check(!ack_hit_seen && ack_fill_free_seen && ack_victim_free_seen && !ack_hold_seen, "tags empty right after the walk");
    miss_and_fill(line_d, 5'd9, 10'h0C3, 1'b1, 3'd5, "after reset");

    $display("tile smoke: unmatched packet dropped");
    send(3'd1, 4'b0111, 31'd0, 4);
    idle(2);
    check(drop_events == 1, "unmatched FILL dropped once");
    check(rx_credits == 4, "every receive credit returned");

    run_shared_sets();

    run_clean_victims();

    run_early_install();

    run_queued_migration();

    run_late_mark();

    $display("tile smoke: %0d flits left over, %0d ce, %0d ue, %0d tag, %0d drop, %0d inject events, %0t", sent.size(), ce_events, ue_events, tag_events, drop_events, inject_events, $time);
    check(sent.size() == 0, "no flit left over");
    if (errors == 0) begin
      $display("tile smoke: PASS");
    end else begin
      $display("tile smoke: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("tile smoke: FAIL (time-out)");
    $finish;
  end

endmodule
