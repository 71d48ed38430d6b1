// Cluster top-level testbench

module l2c_cluster_tb;

  import l2c_ref_pkg::*;
  import l2c_tb_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CE_COUNT = 12'h010;
  localparam logic [11:0] REG_UE_COUNT = 12'h014;
  localparam logic [11:0] REG_INJECT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4C32_0108;

  localparam int WATCHDOG_CYCLES = 200000;

  // clocks and resets
  real period_ns = 1.176;
  logic clk_l2 = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_l2_n = 1'b0;
  logic rst_fab_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_l2 = ~clk_l2;
  end

  always #2.5 clk_fab = ~clk_fab;

  // cluster ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire [3:0] core_req_valid;
  wire [3:0] core_req_ready;
  wire [191:0] core_req_data;
  wire [3:0] core_rsp_valid;
  wire [3:0] core_rsp_hit;
  wire [3:0] core_rsp_error;
  wire [11:0] core_rsp_bank;
  wire [127:0] core_rsp_sharers;
  wire [39:0] core_rsp_tag;
  wire hdir_req_valid;
  wire hdir_req_ready;
  wire [47:0] hdir_req_data;
  wire hdir_rsp_valid;
  wire hdir_rsp_hit;
  wire hdir_rsp_error;
  wire hdir_rsp_wb;
  wire [2:0] hdir_rsp_bank;
  wire [31:0] hdir_rsp_sharers;
  wire [9:0] hdir_rsp_tag;
  wire mesh0_tx_valid;
  wire mesh0_tx_vc;
  wire [143:0] mesh0_tx_flit;
  wire [1:0] mesh0_tx_credit;
  wire mesh0_rx_valid;
  wire mesh0_rx_vc;
  wire [143:0] mesh0_rx_flit;
  wire [1:0] mesh0_rx_credit;
  wire mesh1_tx_valid;
  wire mesh1_tx_vc;
  wire [143:0] mesh1_tx_flit;
  wire [1:0] mesh1_tx_credit;
  wire mesh1_rx_valid;
  wire mesh1_rx_vc;
  wire [143:0] mesh1_rx_flit;
  wire [1:0] mesh1_rx_credit;
  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  l2c_cluster dut (.*);

  // core ports
  for (genvar port = 0; port < 4; port++) begin : g_core
    l2c_core_agent #(.PORT(port)) u_agent (
      .clk(clk_l2),
      .rst_n(rst_l2_n),
      .req_valid(core_req_valid[port]),
      .req_ready(core_req_ready[port]),
      .req_data(core_req_data[48*port +: 48]),
      .rsp_valid(core_rsp_valid[port]),
      .rsp_hit(core_rsp_hit[port]),
      .rsp_error(core_rsp_error[port]),
      .rsp_wb(1'b0),
      .rsp_bank(core_rsp_bank[3*port +: 3]),
      .rsp_sharers(core_rsp_sharers[32*port +: 32]),
      .rsp_tag(core_rsp_tag[10*port +: 10])
    );
  end

  // home request port
  l2c_core_agent #(.PORT(HOME_PORT)) u_home_port (
    .clk(clk_l2),
    .rst_n(rst_l2_n),
    .req_valid(hdir_req_valid),
    .req_ready(hdir_req_ready),
    .req_data(hdir_req_data),
    .rsp_valid(hdir_rsp_valid),
    .rsp_hit(hdir_rsp_hit),
    .rsp_error(hdir_rsp_error),
    .rsp_wb(hdir_rsp_wb),
    .rsp_bank(hdir_rsp_bank),
    .rsp_sharers(hdir_rsp_sharers),
    .rsp_tag(hdir_rsp_tag)
  );

  // neighbouring routers
  l2c_link_agent #(.LINK(0)) u_link0 (
    .clk(clk_l2),
    .rst_n(rst_l2_n),
    .tx_valid(mesh0_tx_valid),
    .tx_vc(mesh0_tx_vc),
    .tx_flit(mesh0_tx_flit),
    .tx_credit(mesh0_tx_credit),
    .rx_valid(mesh0_rx_valid),
    .rx_vc(mesh0_rx_vc),
    .rx_flit(mesh0_rx_flit),
    .rx_credit(mesh0_rx_credit)
  );

  l2c_link_agent #(.LINK(1)) u_link1 (
    .clk(clk_l2),
    .rst_n(rst_l2_n),
    .tx_valid(mesh1_tx_valid),
    .tx_vc(mesh1_tx_vc),
    .tx_flit(mesh1_tx_flit),
    .tx_credit(mesh1_tx_credit),
    .rx_valid(mesh1_rx_valid),
    .rx_vc(mesh1_rx_vc),
    .rx_flit(mesh1_rx_flit),
    .rx_credit(mesh1_rx_credit)
  );

  // register bus
  l2c_ahb_master u_ahb (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  assign ahb_hready = ahb_hreadyout;

  // Count cycles, run the home and police the reset rules
  int l2_reset_edges;
  int released_at;
  int first_ready_cycle[PORTS];
  bit ready_rule_broken;

  // Advance the cycle count between edges so that every process at an edge sees one value
  always @(negedge clk_l2) begin
    if (!sb.done) begin
      sb.cycle++;
      sb.home.tick(sb.cycle);

      // send an INVAL of each line whose WBACK has just left
      while (sb.home.wback_lines.size() > 0) void'(sb.add(HOME_PORT, OP_INVAL, 0, sb.home.wback_lines.pop_front()));
    end
  end

  always @(posedge clk_l2) begin
    if (!sb.done) begin
      l2_reset_edges = rst_l2_n ? 0 : l2_reset_edges + 1;

      if ((core_req_ready != 0 || hdir_req_ready) && (l2_reset_edges > RESET_GRACE || (rst_l2_n && !sb.synced))) begin
        if (!ready_rule_broken) sb.fail("a request port is ready in reset, in the walk or before both SYNC packets arrived");
        ready_rule_broken = 1;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (rst_l2_n && (port == HOME_PORT ? hdir_req_ready : core_req_ready[port]) && first_ready_cycle[port] < 0) begin
          first_ready_cycle[port] = sb.cycle;
        end
      end

      if (sb.cycle > WATCHDOG_CYCLES) begin
        sb.fail("watchdog: the run went on too long");
        stop();
      end
    end
  end

  // Print the verdict and stop
  function automatic void stop();
    sb.done = 1;
    $display("activity: %0d accepted, %0d hits, %0d misses, %0d migrations, %0d evictions (%0d clean), %0d write-backs, %0d DATA (%0d marked), %0d error responses",
             sb.accepted_count, sb.model.hits, sb.model.misses, sb.model.migrations, sb.model.evictions,
             sb.model.clean_victims, sb.model.write_backs, sb.data_packets, sb.model.marked_data, sb.model.errors);
    $display("home: %0d INVAL hits, %0d answered from a fill entry (%0d after the FILL arrived), %0d waited for a victim entry, %0d recalls, %0d FREQs held for a WB, %0d INVALs ended by SYNC",
             sb.model.inval_hits, sb.model.inval_fill_answers, sb.model.inval_late_fills, sb.inval_waited_for_victim,
             sb.model.recalls, sb.home.held_for_write_back, sb.home.ended_invals);
    if (sb.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", sb.failures);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_l2);
  endtask

  // Register access

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    int waits;
    bit aborted;
    u_ahb.transfer(write, address, size, write_data, read_data, error, waits, aborted);
    if (aborted) sb.fail($sformatf("AHB transfer at 0x%03h cut short by a reset", address));
    if (!error && waits == 0) sb.fail($sformatf("AHB transfer at 0x%03h had no wait state", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(0, address, 3'd2, '0, value, error);
    if (error) sb.fail($sformatf("AHB read of 0x%03h got ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb_access(1, address, 3'd2, value, ignored, error);
    if (error) sb.fail($sformatf("AHB write of 0x%03h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) sb.fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    ahb_access(write, address, size, 32'h0, value, error);
    if (!error) sb.fail($sformatf("%s was not answered with ERROR", what));
  endtask

  task automatic set_migrate(bit enabled);
    reg_write(REG_CTRL, {31'd0, enabled});
    sb.model.migrate_enabled = enabled;
    reg_expect(REG_CTRL, {31'd0, enabled}, "CTRL after a write");
  endtask

  // Read every counter and compare it with the model
  task automatic check_counters();
    string names[COUNTERS] = '{"CE_COUNT", "UE_COUNT", "TAG_COUNT", "DROP_COUNT", "ERR_COUNT"};
    logic [31:0] value;
    string problem;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      reg_read(REG_CE_COUNT + 12'(4 * counter), value);
      problem = sb.model.check_count(counter, longint'(value));
      if (problem != "") sb.fail($sformatf("%s: %s", names[counter], problem));
    end
  endtask

  // Traffic

  int lines_all[$];
  int lines_order[$];
  int lines_hot[$];
  int hot_percent;
  int own_percent;
  int depth;
  bit traffic_on[PORTS];

  function automatic int pick_line(bit sweep);
    if (lines_hot.size() > 0 && $urandom_range(99) < hot_percent) return lines_hot[$urandom_range(lines_hot.size() - 1)];
    if (sweep && lines_order.size() > 0) return lines_order.pop_front();
    return lines_all[$urandom_range(lines_all.size() - 1)];
  endfunction

  function automatic l2c_request request(int port, int op, int line);
    int core = port == HOME_PORT ? 0 : 8 * port + $urandom_range(7);
    return sb.add(port, op, core, line);
  endfunction

  // Build a working set of whole sets, with tags over the whole 25-bit range
  function automatic void working_set(int first_set, int sets, int lines_per_set, int hot);
    int base = $urandom_range(32'h01FF_FFFF);
    lines_all.delete();
    lines_hot.delete();
    lines_order.delete();
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int index = 0; index < lines_per_set; index++) lines_all.push_back(make_line(base + 977 * index + set, set));
    end
    for (int index = 0; index < hot; index++) lines_hot.push_back(lines_all[$urandom_range(lines_all.size() - 1)]);
  endfunction

  always @(posedge clk_l2) begin
    if (!sb.done && rst_l2_n) begin
      for (int port = 0; port < PORTS; port++) begin
        while (traffic_on[port] && sb.queue[port].size() < depth && sb.free_tags.size() > 64) begin
          if (port == HOME_PORT) begin
            void'(request(port, OP_INVAL, pick_line(0)));
          end else begin
            void'(request(port, $urandom_range(99) < own_percent ? OP_READ_OWN : OP_READ, pick_line(1)));
          end
        end
      end
    end
  end

  function automatic void traffic(bit on, bit home_too);
    for (int port = 0; port < 4; port++) traffic_on[port] = on;
    traffic_on[HOME_PORT] = on && home_too;
  endfunction

  // Wait until every request is answered and both links are quiet
  task automatic drain(int limit);
    int start = sb.cycle;
    string problem;
    forever begin
      cycles(1);
      problem = u_link0.idle_problem();
      if (problem == "") problem = u_link1.idle_problem();
      if (sb.idle() && problem == "" && sb.model.idle_problem() == "") break;
      if (sb.cycle - start > limit) begin
        sb.fail($sformatf("traffic did not drain in %0d cycles: %0d requests open%s", limit, sb.by_tag.size(),
                          problem == "" ? "" : {", ", problem}));
        problem = sb.model.idle_problem();
        if (problem != "") sb.fail(problem);
        foreach (sb.by_tag[tag]) begin
          sb.fail($sformatf("open: port %0d op %0d line %h tag %0d, responded %0d", sb.by_tag[tag].port,
                            sb.by_tag[tag].op, sb.by_tag[tag].line, tag, sb.by_tag[tag].responded));
          break;
        end
        stop();
      end
    end
  endtask

  // Send one request and wait for it to finish
  task automatic single(int port, int op, int line, int limit = 2000);
    l2c_request item = request(port, op, line);
    int start = sb.cycle;
    while (item.accepted_at < 0 || sb.by_tag.exists(item.tag)) begin
      cycles(1);
      if (sb.cycle - start > limit) begin
        sb.fail($sformatf("request for line %h on port %0d not finished in %0d cycles", line, port, limit));
        stop();
      end
    end
  endtask

  // Send one request, and give the bank time to report its fill so that the next miss may go there too
  task automatic settled(int port, int op, int line);
    single(port, op, line);
    cycles(40);
  endtask

  // Miss from a port into an idle cluster, where the port's south bank has
  // every buffer free and must take the fill
  task automatic idle_miss(int port, int op, int line);
    drain(3000);
    cycles(30);
    single(port, op, line);
    if (sb.model.lines[line].bank != near_column(port)) begin
      sb.fail($sformatf("miss of line %h from port %0d in an idle cluster went to bank %0d, expected bank %0d", line, port,
                        sb.model.lines[line].bank, near_column(port)));
    end
  endtask

  // Fill every way of one set in a port's south bank, with lines from base upwards
  task automatic fill_set(int port, int op, int base, int set);
    int bank = near_column(port);
    for (int index = 0; index < 3 * WAYS; index++) begin
      if (lines_held(bank, set) >= WAYS) return;
      settled(port, op, make_line(base + index, set));
    end
    sb.fail($sformatf("set %0d of bank %0d could not be filled from port %0d", set, bank, port));
  endtask

  task automatic wait_response(l2c_request item, int limit = 2000);
    int start = sb.cycle;
    while (!item.responded) begin
      cycles(1);
      if (sb.cycle - start > limit) begin
        sb.fail($sformatf("no response for line %h on port %0d in %0d cycles", item.line, item.port, limit));
        stop();
      end
    end
  endtask

  // Wait until a request has been answered and its DATA has left
  task automatic wait_done(l2c_request item, int limit = 2000);
    int start = sb.cycle;
    while (item.accepted_at < 0 || sb.by_tag.exists(item.tag)) begin
      cycles(1);
      if (sb.cycle - start > limit) begin
        sb.fail($sformatf("request for line %h on port %0d not finished in %0d cycles", item.line, item.port, limit));
        stop();
      end
    end
  endtask

  // Wait until no more than some requests are open and link 0 has all its credits back
  task automatic settle_link0(int open);
    int start = sb.cycle;
    while (sb.by_tag.size() > open || u_link0.used[1] != 0) begin
      cycles(1);
      if (sb.cycle - start > 2000) begin
        sb.fail($sformatf("link 0 did not settle: %0d requests open, %0d credits out", sb.by_tag.size(), u_link0.used[1]));
        stop();
      end
    end
  endtask

  // Hold link 0's DATA credits, then read lines of one bank from even cores.
  // The first DATA takes four of the router's five credits, the second waits
  // in the mesh stop and the next two in the tile's read stages, so a fifth
  // packet of the bank waits in the tile's queue before its row is read.
  task automatic stall_bank(int port, int lines[$]);
    sb.hold_credit[0][1] = 1;
    foreach (lines[index]) begin
      l2c_request item = sb.add(port, OP_READ, 8 * port + 2 * (index % 4), lines[index]);
      wait_response(item);
      cycles(12);
    end
  endtask

  // Give a request time to be answered where a stall may rightly hold it
  task automatic wait_answer(l2c_request item, int limit);
    int start = sb.cycle;
    while (!item.responded && sb.cycle - start < limit) cycles(1);
  endtask

  task automatic wait_synced(int limit);
    int start = sb.cycle;
    while (!(sb.synced && core_req_ready == 4'hF && hdir_req_ready)) begin
      cycles(1);
      if (sb.cycle - start > limit) begin
        sb.fail($sformatf("request ports not ready %0d cycles after the reset (SYNC from the cluster %0d, SYNC arrivals %0d)",
                          limit, sb.sync_sent, sb.sync_arrivals));
        stop();
      end
    end
  endtask

  // The SYNC may leave only after the 64-cycle tag walk
  function automatic void check_walk();
    if (sb.sync_sent_at - released_at <= 64) begin
      sb.fail($sformatf("SYNC left %0d cycles after the reset was released, before the walk could end", sb.sync_sent_at - released_at));
    end
  endfunction

  // Reset both domains and wait for the SYNC exchange
  task automatic start_cluster();
    rst_l2_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    #0.3;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    rst_fab_n = 1'b1;
    rst_l2_n = 1'b1;
    released_at = sb.cycle;
    sb.reset_l2();
    wait_synced(3000);
    check_walk();
    sb.note("cluster out of reset and synchronized");
  endtask

  task automatic end_run();
    traffic(0, 0);
    drain(30000);
    check_counters();
    stop();
  endtask

  // Fill a line from a port, holding its FILL until the injection is armed
  task automatic fill_with_injection(int port, int line, int kind, output int bank);
    l2c_request item;
    logic [31:0] value;
    int start = sb.cycle;
    sb.home.hold_line = line;
    item = request(port, OP_READ, line);
    while (!item.responded) begin
      cycles(1);
      if (sb.cycle - start > 2000) begin
        sb.fail("no response to the request for an injected line");
        stop();
      end
    end
    bank = sb.model.fills.exists(line) ? sb.model.fills[line].bank : 0;
    reg_write(REG_INJECT, {23'd0, 1'b0, 2'd0, 2'(kind), 1'b0, 3'(bank)});
    reg_read(REG_INJECT, value);
    if (value[8] != 1'b1 || value[5:4] != 2'(kind) || value[2:0] != 3'(bank)) begin
      sb.fail($sformatf("INJECT reads 0x%08h after arming kind %0d in bank %0d", value, kind, bank));
    end
    sb.model.arm(bank, kind);
    sb.home.hold_line = -1;
    start = sb.cycle;
    while (sb.by_tag.exists(item.tag)) begin
      cycles(1);
      if (sb.cycle - start > 2000) begin
        sb.fail("the injected line never reached its requester");
        stop();
      end
    end
    cycles(20);
    reg_read(REG_INJECT, value);
    if (value[8] != 1'b0) sb.fail("INJECT.ARMED still set after the bank installed a line");
  endtask

  // Tests

  // Count the lines of a set that the model holds in one bank
  function automatic int lines_held(int bank, int set);
    int found[$];
    int held = 0;
    sb.model.lines_in_set(set, found);
    foreach (found[index]) if (sb.model.lines[found[index]].bank == bank) held++;
    return held;
  endfunction

  // With six transit entries live, a miss and then a miss with a dirty
  // victim need three entries between them, so at most one can go.
  task automatic entry_margin();
    l2c_request first;
    l2c_request second;
    l2c_request waiting[$];
    int evictions_before;

    // Fill set 60 of both banks of column 0 with dirty lines. A fill held
    // on its way into bank 0 sends the misses of port 0 to bank 4.
    fill_set(0, OP_READ_OWN, 32'h1F_0000, 60);
    sb.home.hold_line = make_line(32'h1F_0040, 61);
    first = request(0, OP_READ, sb.home.hold_line);
    wait_response(first);
    for (int index = 0; index < 3 * WAYS && lines_held(4, 60) < WAYS; index++) single(0, OP_READ_OWN, make_line(32'h1F_0080 + index, 60));
    sb.home.hold_line = -1;
    if (lines_held(0, 60) < WAYS || lines_held(4, 60) < WAYS) sb.fail("set 60 of banks 0 and 4 could not be filled");
    drain(2000);
    cycles(40);

    // hold the home's answers while ports 1 to 3 take six entries in their own columns
    sb.home.hold_all = 1;
    for (int index = 0; index < 6; index++) waiting.push_back(request(1 + index % 3, OP_READ, make_line(32'h1E_0000 + index, 40 + index)));
    foreach (waiting[index]) wait_response(waiting[index]);

    // a miss into an empty set, then one whose victim is dirty
    evictions_before = sb.model.evictions;
    first = request(1, OP_READ, make_line(32'h1E_0010, 47));
    while (first.accepted_at < 0) cycles(1);
    cycles(2);
    second = request(0, OP_READ_OWN, make_line(32'h1F_0100, 60));
    cycles(200);
    if (first.responded && second.responded) sb.fail("two misses needing three transit entries were granted with six entries live");
    sb.note($sformatf("workload: with six entries live, %0s", first.responded ? "the miss went and the one with a dirty victim waited" :
                      second.responded ? "the miss with a dirty victim went and the other waited" : "both misses waited"));
    sb.home.hold_all = 0;
    drain(5000);
    sb.note($sformatf("workload: %0d dirty victims written back in the entry test", sb.model.evictions - evictions_before));
  endtask

  task automatic test_workload();
    int lines_per_set = 72;
    int run_cycles = 60000;
    longint loaded;
    longint flits;
    start_cluster();
    entry_margin();
    working_set(0, SETS, lines_per_set, 320);
    lines_order = lines_all;
    lines_order.shuffle();
    hot_percent = 50;
    own_percent = 40;
    depth = 3;
    sb.home.latency = 1;
    sb.note($sformatf("workload: %0d lines over %0d sets, cache holds %0d", lines_all.size(), SETS, BANKS * SETS * WAYS));
    sb.measure = 1;
    traffic(1, 1);
    for (int step = 0; step < 6; step++) begin
      cycles(run_cycles / 6);
      sb.note($sformatf("workload: %0d answered, %0d hits, %0d misses, %0d migrations, %0d evictions",
                        sb.grant_count, sb.model.hits, sb.model.misses, sb.model.migrations, sb.model.evictions));
    end
    sb.measure = 0;
    traffic(0, 0);
    drain(30000);

    loaded = sb.rx_loaded[0] + sb.rx_loaded[1];
    flits = sb.rx_flits[0] + sb.rx_flits[1];
    if (sb.grant_count < 2 || flits == 0) begin
      sb.fail("workload produced no traffic to measure");
    end else begin
      $display("FIGURE slot_cycles %0.4f", real'(sb.grant_last - sb.grant_first) / real'(sb.grant_count - 1));
      $display("FIGURE line_cycles %0d", sb.line_span_max);
      $display("FIGURE flit_cycles %0.4f", real'(loaded) / real'(flits));
      sb.note($sformatf("workload: %0d fill flits in %0d loaded link cycles, and %0d cycles waiting for a busy bank", flits, loaded,
                        sb.rx_waited[0] + sb.rx_waited[1]));
    end
    if (sb.model.misses == 0 || sb.model.hits == 0 || sb.model.migrations == 0 || sb.model.evictions == 0) begin
      sb.fail("workload did not reach hits, misses, migrations and dirty evictions");
    end
    slot_rate();
    end_run();
  endtask

  // Outbound link rate

  localparam real OUTBOUND_RATE_REQUIRED = 1.0;
  localparam int OUTBOUND_SETTLE = 40;
  localparam int OUTBOUND_WINDOW = 300;

  // Kept at module level, because the feeder runs in its own process
  int outbound_lines[$];
  int outbound_next;
  bit outbound_on;
  longint outbound_flits;
  longint outbound_heads;

  // Count the DATA flits that leave on link 0, virtual channel 1
  always @(posedge clk_l2) begin
    if (!sb.done && mesh0_tx_valid && mesh0_tx_vc) begin
      outbound_flits++;
      if (mesh0_tx_flit[139]) outbound_heads++;
    end
  end

  // Keep every core port three deep in hits for even cores, taking the banks in turn
  always @(posedge clk_l2) begin
    if (!sb.done && rst_l2_n && outbound_on) begin
      for (int port = 0; port < 4; port++) begin
        while (sb.queue[port].size() < depth && sb.free_tags.size() > 64) begin
          void'(sb.add(port, OP_READ, 8 * port + 2 * $urandom_range(3), outbound_lines[outbound_next]));
          outbound_next = (outbound_next + 1) % outbound_lines.size();
        end
      end
    end
  end

  // Count the DATA packets answered and not yet sent, and the banks that owe them
  function automatic int owed_data(output int banks);
    bit owing[BANKS];
    int packets = 0;
    banks = 0;
    foreach (sb.expected[tag]) begin
      int line = sb.expected[tag].line;
      packets++;
      if (sb.model.lines.exists(line)) owing[sb.model.lines[line].bank] = 1;
    end
    foreach (owing[bank]) banks += owing[bank];
    return packets;
  endfunction

  task automatic test_outbound();
    int by_bank[BANKS][$];
    int rounds = 0;
    int banks_with_lines = 0;
    int start;
    int quiet;
    int grants;
    longint flits_before;
    longint heads_before;
    longint flits;
    longint heads;
    int owed;
    int owing;
    int owed_least = 1 << 30;
    int owing_least = BANKS;
    real rate;
    start_cluster();
    set_migrate(0);

    // Spread lines over every bank with a sweep of read misses
    working_set(0, 16, 8, 0);
    lines_order = lines_all;
    lines_order.shuffle();
    own_percent = 0;
    hot_percent = 0;
    depth = 3;
    sb.home.latency = 30;
    sb.note($sformatf("outbound: warming %0d lines", lines_all.size()));
    traffic(1, 0);
    start = sb.cycle;
    while (lines_order.size() > 0 && sb.cycle - start < 20000) cycles(10);
    traffic(0, 0);
    drain(10000);

    // Interleave the lines by bank, so that consecutive hits go to different banks
    for (int bank = 0; bank < BANKS; bank++) begin
      int found[$];
      sb.model.lines_in_bank(bank, found);
      by_bank[bank] = found;
      if (found.size() > 0) banks_with_lines++;
      if (found.size() > rounds) rounds = found.size();
    end
    for (int index = 0; index < rounds; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (index < by_bank[bank].size()) outbound_lines.push_back(by_bank[bank][index]);
      end
    end
    sb.note($sformatf("outbound: lines per bank %0d %0d %0d %0d %0d %0d %0d %0d", by_bank[0].size(), by_bank[1].size(),
                      by_bank[2].size(), by_bank[3].size(), by_bank[4].size(), by_bank[5].size(), by_bank[6].size(),
                      by_bank[7].size()));
    if (banks_with_lines < BANKS) sb.fail($sformatf("outbound: only %0d banks hold a line after the warm-up", banks_with_lines));
    if (outbound_lines.size() == 0) begin
      sb.fail("outbound: no line to read");
      stop();
    end

    // Withhold link 0's DATA credits until the banks' full queues stop the hub
    sb.hold_credit[0][1] = 1;
    outbound_next = 0;
    outbound_on = 1;
    sb.measure = 1;
    start = sb.cycle;
    quiet = 0;
    grants = sb.grant_count;
    while (quiet < 120 && sb.cycle - start < 5000) begin
      cycles(1);
      quiet = sb.grant_count == grants ? quiet + 1 : 0;
      grants = sb.grant_count;
    end
    owed = owed_data(owing);
    sb.note($sformatf("outbound: %0d hits answered with the credits held, %0d DATA packets owed by %0d banks", sb.grant_count, owed,
                      owing));

    // Release the credits and let the link settle before the window opens
    sb.hold_credit[0][1] = 0;
    start = sb.cycle;
    flits_before = outbound_flits;
    while (outbound_flits == flits_before) begin
      cycles(1);
      if (sb.cycle - start > 200) begin
        sb.fail("outbound: no DATA flit left link 0 after its credits were released");
        stop();
      end
    end
    cycles(OUTBOUND_SETTLE);

    // Measure over the window while the banks still owe DATA
    flits_before = outbound_flits;
    heads_before = outbound_heads;
    for (int cycle = 0; cycle < OUTBOUND_WINDOW; cycle++) begin
      cycles(1);
      owed = owed_data(owing);
      if (owed < owed_least) owed_least = owed;
      if (owing < owing_least) owing_least = owing;
    end
    flits = outbound_flits - flits_before;
    heads = outbound_heads - heads_before;
    rate = real'(flits) / real'(OUTBOUND_WINDOW);
    outbound_on = 0;
    sb.measure = 0;
    sb.note($sformatf("outbound: %0d flits and %0d packet heads in %0d cycles, at least %0d DATA packets owed by at least %0d banks throughout",
                      flits, heads, OUTBOUND_WINDOW, owed_least, owing_least));
    $display("outbound_flit_rate %0.3f flits/cycle on link 0 vc 1 (required %0.1f)", rate, OUTBOUND_RATE_REQUIRED);

    // A window in which the banks ran dry measures the feed, not the link
    if (owed_least < BANKS || owing_least < BANKS / 2) begin
      sb.fail($sformatf("outbound: the link was not kept loaded (%0d packets owed by %0d banks at the least)", owed_least, owing_least));
    end else if (rate < OUTBOUND_RATE_REQUIRED) begin
      sb.fail($sformatf("outbound: link 0 moved %0.3f flits a cycle on virtual channel 1, below %0.1f", rate, OUTBOUND_RATE_REQUIRED));
    end
    end_run();
  endtask

  // Kept at module level, because a forked process sees no later change of a task's automatic variables
  int reset_transfers;
  bit ahb_running;
  bit ahb_stopped;

  task automatic test_reset_l2();
    int old_fills;
    int old_packets;
    int drops_before;
    int open_lines[$];
    reset_transfers = 0;
    start_cluster();
    reg_write(REG_INJECT, 32'h5);
    working_set(8, 6, 40, 60);
    hot_percent = 20;
    own_percent = 40;
    depth = 3;
    sb.home.latency = 60;
    traffic(1, 1);
    cycles(1500);

    // Look between edges, where every process of the last edge has run, for
    // packets half sent both ways, an INVAL that the cluster has taken and not
    // answered, and a packet that the home still owes and will deliver. A FREQ
    // that the home holds behind an INVAL does not count, because the home
    // drops it at the SYNC and the cluster never sees it.
    sb.note("reset_l2: waiting for packets in flight on both links");
    begin
      int start = sb.cycle;
      while (!(u_link0.open_vc >= 0 && u_link1.open_vc >= 0 &&
               ((u_link0.sending != null && u_link0.send_index > 0) || (u_link1.sending != null && u_link1.send_index > 0)) &&
               sb.home.owed_packets() > 0 && open_lines.size() > 0)) begin
        @(negedge clk_l2);
        sb.home.open_lines(open_lines);
        if (sb.cycle - start > 20000) begin
          sb.fail("no cycle with packets half sent on both links and a fill owed by the home");
          stop();
        end
      end
    end
    traffic(0, 0);

    // reset clk_l2 alone between two edges, after the state seen at this falling edge
    #0.1;
    old_fills = sb.home.waiting.size();
    old_packets = sb.home.owed_packets();
    drops_before = sb.drops_sent;
    rst_l2_n = 1'b0;
    sb.reset_l2();
    sb.note($sformatf("reset_l2: rst_l2_n low, %0d fills and WBACKs owed by the home, %0d old packets still to deliver",
                      old_fills, old_packets));
    for (int port = 0; port < 4; port++) void'(request(port, OP_READ_OWN, lines_all[port]));
    void'(request(HOME_PORT, OP_INVAL, lines_all[4]));

    // AHB must answer ERROR through the reset and the walk
    ahb_running = 1;
    ahb_stopped = 0;
    fork
      begin
        while (ahb_running) begin
          logic [31:0] value;
          bit error;
          int waits;
          bit aborted;
          u_ahb.transfer(0, REG_ID, 3'd2, '0, value, error, waits, aborted);
          if (!rst_l2_n || (sb.cycle - released_at <= 60 && released_at > 0)) begin
            if (!error) sb.fail("AHB transfer answered OKAY while clk_l2 was in reset or in its walk");
            reset_transfers++;
          end
        end
        ahb_stopped = 1;
      end
    join_none

    cycles(40);
    #0.3;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    sb.home.hold_sync = 1;
    rst_l2_n = 1'b1;
    released_at = sb.cycle;
    sb.reset_l2();
    sb.note("reset_l2: rst_l2_n released");

    // hold the home's SYNC answer, so that the ports must stay closed after the walk
    begin
      int start = sb.cycle;
      while (!sb.sync_sent) begin
        cycles(1);
        if (sb.cycle - start > 3000) begin
          sb.fail("the cluster sent no SYNC after the reset");
          stop();
        end
      end
    end
    ahb_running = 0;
    while (!ahb_stopped) cycles(1);
    cycles(100);
    reg_expect(REG_STATUS, 32'h0, "STATUS before the home's SYNC");
    sb.note($sformatf("reset_l2: SYNC from the cluster %0d cycles after release, the home answers it now", sb.sync_sent_at - released_at));
    u_link1.answer_held_sync();
    wait_synced(3000);
    check_walk();
    sb.note($sformatf("reset_l2: ports ready %0d cycles after release, %0d packets cut, %0d AHB transfers in reset, %0d old packets dropped",
                      sb.synced_at - released_at, sb.cut_packets, reset_transfers, sb.drops_sent));
    if (reset_transfers == 0) sb.fail("no AHB transfer was made during the reset");
    if (sb.cut_packets < 3) sb.fail("the reset did not cut packets on both links in both directions");
    if (old_packets == 0 || sb.drops_sent - drops_before != old_packets) begin
      sb.fail($sformatf("the home delivered %0d old packets after the reset, expected %0d", sb.drops_sent - drops_before, old_packets));
    end

    // the requests held at the ports go in the first ready cycle
    for (int port = 0; port < PORTS; port++) begin
      if (sb.first_accept[port] != first_ready_cycle[port]) begin
        sb.fail($sformatf("port %0d took its first request in cycle %0d, but was ready from cycle %0d", port,
                          sb.first_accept[port], first_ready_cycle[port]));
      end
    end
    drain(5000);

    reg_expect(REG_INJECT, 32'h0, "INJECT after the clk_l2 reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the SYNC exchange");
    check_counters();

    // The home ended the INVALs that the reset lost, so a miss on their lines is filled.
    if (sb.home.ended_invals == 0) sb.fail("the home ended no INVAL at the cluster's SYNC");
    foreach (open_lines[index]) single(index % 4, OP_READ, open_lines[index]);
    sb.note($sformatf("reset_l2: %0d INVALs ended by the SYNC, %0d FREQs dropped, %0d requests asked again, their lines read",
                      sb.home.ended_invals, sb.home.dropped_requests, sb.asked_again));
    traffic(1, 1);
    cycles(3000);
    stale_answers();
    end_run();
  endtask

  // results of the transfer that a clk_fab reset cuts short
  logic [31:0] cut_data;
  bit cut_error;
  int cut_waits;
  bit cut_aborted;

  // Cut a read of CTRL in its wait state with a clk_fab reset of six
  // cycles, and read INJECT as soon as the port may take a transfer. With offer set, a
  // write of 1 to CTRL is offered at every edge of the reset after the first.
  task automatic reset_fab_in_wait_state(bit offer);
    string bus = offer ? "writes offered" : "bus idle";
    logic [31:0] value;
    bit error;
    int waited = 0;
    int low_edges = 0;
    fork
      u_ahb.transfer(0, REG_CTRL, 3'd2, 32'h0, cut_data, cut_error, cut_waits, cut_aborted);
    join_none
    do begin
      @(negedge clk_fab);
      waited++;
    end while (!(u_ahb.data_phase && !ahb_hreadyout) && waited < 100);
    if (waited >= 100) sb.fail("no wait state in the AHB read of CTRL to cut short");

    // pull rst_fab_n low between two edges, and look just after each edge
    #0.7;
    rst_fab_n = 1'b0;
    sb.note($sformatf("reset_fab: rst_fab_n low in the wait state of a read of CTRL for six clk_fab cycles, %0s", bus));
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk_fab);
      #0.5;
      if (ahb_hreadyout !== 1'b1) begin
        if (low_edges == 0) begin
          sb.fail($sformatf("HREADYOUT in reset: ahb_hreadyout is %b after clk_fab edge %0d of the reset (%0s), expected 1 from edge 1",
                            ahb_hreadyout, edge_count, bus));
        end
        low_edges++;
      end
      if (offer && edge_count < 6) u_ahb.offer(1, REG_CTRL, 32'h1);
      else u_ahb.idle();
    end
    if (low_edges > 0) sb.note($sformatf("reset_fab: ahb_hreadyout low after %0d of the 6 edges in reset", low_edges));
    #0.6;
    rst_fab_n = 1'b1;

    // Read INJECT at the first edge at which the port may take a transfer,
    // the fourth after the release, because its value is not 0 and so a
    // dropped read shows in the data.
    repeat (3) @(posedge clk_fab);
    ahb_access(0, REG_INJECT, 3'd2, '0, value, error);
    if (error || value !== 32'h5) begin
      sb.fail($sformatf("first AHB access after the clk_fab reset: INJECT reads 0x%08h with error %0d, expected 0x00000005 OKAY (%0s)",
                        value, error, bus));
    end

    // read CTRL, after any write taken in the reset would have landed
    reg_read(REG_CTRL, value);
    if (value !== 32'h0) sb.fail($sformatf("no transfer in reset: CTRL reads 0x%08h after the clk_fab reset (%0s)", value, bus));
    sb.note($sformatf("reset_fab: INJECT read at the fourth clk_fab edge after the reset, %0s", bus));
  endtask

  task automatic test_reset_fab();
    logic [31:0] value;
    bit error;
    start_cluster();

    // leave configuration and a counter away from reset
    set_migrate(0);
    reg_write(REG_INJECT, 32'h5);
    single(0, 3, make_line(5, 5));
    reg_expect(REG_CTRL, 32'h0, "CTRL before the clk_fab reset");
    reg_expect(REG_INJECT, 32'h5, "INJECT with a bank and no kind");
    working_set(16, 8, 40, 80);
    hot_percent = 60;
    own_percent = 30;
    depth = 3;
    traffic(1, 1);
    cycles(400);

    // cut a read and then a write short in their wait states
    for (int round = 0; round < 2; round++) begin
      int waited = 0;
      fork
        u_ahb.transfer(round == 1, round == 0 ? REG_STATUS : REG_CE_COUNT + 12'h10, 3'd2, 32'h0, cut_data, cut_error,
                       cut_waits, cut_aborted);
      join_none
      do begin
        @(negedge clk_fab);
        waited++;
      end while (!(u_ahb.data_phase && !ahb_hreadyout) && waited < 100);
      if (waited >= 100) sb.fail("no AHB wait state to cut short");
      rst_fab_n = 1'b0;
      while (u_ahb.busy) @(posedge clk_fab);
      sb.note($sformatf("reset_fab: rst_fab_n low in a transfer (round %0d)", round));
      repeat (3) @(posedge clk_fab);
      #1.1;
      rst_fab_n = 1'b1;

      // the first edge at which the port may take a transfer
      repeat (3) @(posedge clk_fab);
      ahb_access(0, REG_INJECT, 3'd2, '0, value, error);
      if (error || value !== 32'h5) sb.fail($sformatf("first AHB read after the clk_fab reset: INJECT 0x%08h, error %0d", value, error));
      reg_expect(REG_CTRL, 32'h0, "CTRL after the clk_fab reset");
      if (round == 0) check_counters();

      // The cut write to ERR_COUNT may have completed on clk_l2.
      if (round == 1) sb.model.count_low[COUNT_ERR] = 0;
      cycles(300);
    end
    reset_fab_in_wait_state(0);
    cycles(300);
    reset_fab_in_wait_state(1);
    cycles(300);

    reg_expect(REG_ID, ID_VALUE, "ID after the clk_fab reset");
    end_run();
  endtask

  // Make bank 0 take a miss into its second fill buffer. The first fill is
  // installed while its DATA waits in the tile behind a stall on link 0, so
  // its buffer is still in use when the second miss reserves one. The
  // second line's FILL is held by the home, and link 0 stays stalled.
  task automatic second_buffer(int first, int second, int op, logic [3:0] poison, int ahead[$]);
    l2c_request item;
    drain(3000);
    cycles(30);

    // the first miss, with its FILL held until its FREQ has left
    sb.home.hold_line = first;
    item = sb.add(0, OP_READ, 2, first);
    wait_response(item);
    while (!sb.model.fills[first].requested) cycles(1);
    stall_bank(0, ahead);
    sb.home.hold_line = -1;
    while (!sb.model.fills[first].arrived) cycles(1);
    cycles(40);

    // the second miss
    sb.home.hold_line = second;
    sb.home.poison_line = poison != 0 ? second : -1;
    sb.home.poison_flits = poison;
    item = sb.add(0, op, 0, second);
    wait_response(item);
    if (sb.model.lines[second].bank != 0) sb.fail($sformatf("miss of line %h went to bank %0d while bank 0 had a fill buffer free",
                                                           second, sb.model.lines[second].bank));
  endtask

  // Poison FILLs that land in bank 0's second fill buffer
  task automatic poisoned_second_buffer();
    logic [3:0] masks[2] = '{4'b1010, 4'b0001};
    int ahead[$];
    for (int index = 0; index < 2; index++) begin
      ahead.push_back(make_line(32'h01E0_0200 + index, 12 + index));
      idle_miss(0, OP_READ, ahead[index]);
    end
    for (int round = 0; round < 2; round++) begin
      int line = make_line(32'h01E0_0300 + round, 16 + round);
      second_buffer(make_line(32'h01E0_0310 + round, 18 + round), line, round ? OP_READ_OWN : OP_READ, masks[round], ahead);

      // release both, then fill the line again
      sb.home.hold_line = -1;
      sb.hold_credit[0][1] = 0;
      drain(3000);
      idle_miss(0, OP_READ, line);
      single(0, OP_READ_OWN, line);
    end
    sb.note("ecc: poisoned FILLs into bank 0's second fill buffer installed invalid");
  endtask

  // Poison the FILLs of one bank on different flits. Each line is installed
  // invalid, so the next read misses and the line comes back clean through a
  // fill buffer that held poison before.
  task automatic poisoned_fills();
    logic [3:0] masks[8] = '{4'b0100, 4'b0001, 4'b1000, 4'b0010, 4'b0110, 4'b1111, 4'b1001, 4'b0100};
    int line;
    for (int round = 0; round < 8; round++) begin
      line = make_line(32'h01F0_0105 + round, 7 + round % 3);
      sb.home.poison_line = line;
      sb.home.poison_flits = masks[round];
      if (round >= 6) sb.hold_credit[0][1] = 1;
      void'(sb.add(1, round % 2 ? OP_READ_OWN : OP_READ, 8 + 2 * round, line));
      if (round >= 6) begin
        cycles(120);
        sb.hold_credit[0][1] = 0;
      end
      drain(2000);
      idle_miss(1, OP_READ, line);
      single(1, OP_READ_OWN, line);
    end
    sb.note("ecc: poisoned FILLs installed invalid, their lines refilled clean");
  endtask

  // Arm an injection and check that INJECT reads it back armed
  task automatic arm_injection(int bank, int kind);
    logic [31:0] value;
    reg_write(REG_INJECT, {23'd0, 1'b0, 2'd0, 2'(kind), 1'b0, 3'(bank)});
    sb.model.arm(bank, kind);
    reg_read(REG_INJECT, value);
    if (value[8] != 1'b1 || value[5:4] != 2'(kind) || value[2:0] != 3'(bank)) begin
      sb.fail($sformatf("INJECT reads 0x%08h after arming kind %0d in bank %0d", value, kind, bank));
    end
  endtask

  // Read INJECT.ARMED some cycles after an install
  task automatic expect_armed(bit armed, string install);
    logic [31:0] value;
    cycles(20);
    reg_read(REG_INJECT, value);
    if (value[8] != armed) begin
      sb.fail($sformatf("%s: INJECT reads 0x%08h after %s, expected ARMED %0d",
                        armed ? "INJECT stays armed" : "INJECT taken by the next install", value, install, armed));
    end
  endtask

  // Compare a response with the one that a rule asks for
  function automatic void expect_response(l2c_request item, bit hit, int bank, logic [31:0] sharers, bit write_back, string rule);
    if (item.error || item.hit != hit || item.bank != bank || item.sharers !== sharers || item.write_back != write_back) begin
      sb.fail($sformatf("%s: op %0d of line %h on port %0d answered hit %0d error %0d wb %0d bank %0d sharers %h, expected hit %0d wb %0d bank %0d sharers %h",
                        rule, item.op, item.line, item.port, item.hit, item.error, item.write_back, item.bank, item.sharers,
                        hit, write_back, bank, sharers));
    end
  endfunction

  // Request a line for a core and wait for its DATA, returning the DATA's poison
  task automatic read_line(int port, int op, int core, int line, output l2c_request item, output logic [3:0] poison);
    l2c_data_expect outcome;
    item = sb.add(port, op, core, line);
    wait_response(item);
    outcome = sb.expected.exists(item.tag) ? sb.expected[item.tag] : null;
    wait_done(item);
    poison = outcome == null ? 4'bxxxx : outcome.poison_seen;
  endtask

  // Compare the poison of a DATA packet with the one expected
  function automatic void expect_poison(logic [3:0] poison, logic [3:0] expected, string rule, string what);
    if (poison !== expected) sb.fail($sformatf("%s: %s has poison %b on flits 3 to 0, expected %b", rule, what, poison, expected));
  endfunction

  // Read UE_COUNT after an event and compare its rise with the reads that it saw
  task automatic expect_ue_rise(logic [31:0] uncorrectable_before, int rise, string what);
    logic [31:0] uncorrectable_after;
    cycles(40);
    reg_read(REG_UE_COUNT, uncorrectable_after);
    if (uncorrectable_after - uncorrectable_before != 32'(rise)) begin
      sb.fail($sformatf("poisoned arrival not counted: UE_COUNT rose by %0d over %s, expected %0d",
                        uncorrectable_after - uncorrectable_before, what, rise));
    end
  endtask

  // Check that a WB of the line left after a cycle, with these data flits poisoned
  function automatic void expect_write_back(int line, int since, logic [3:0] poison);
    l2c_line state = sb.model.lines[line];
    if (state.wb_seen_at < since) begin
      sb.fail($sformatf("write-back poison: no WB of line %h left the cluster", line));
    end else if (state.wb_poison !== poison) begin
      sb.fail($sformatf("write-back poison: WB of line %h has poison %b on data flits 4 to 1, expected %b", line, state.wb_poison, poison));
    end
  endfunction

  // Write back lines of bank 0 with a double-bit error in word 0, which
  // travels in WB flit 1, first for an INVAL and then for an eviction
  task automatic poisoned_write_backs();
    int line = make_line(32'h0133_0000, 36);
    int start;
    l2c_request item;
    logic [3:0] poison;
    drain(3000);
    cycles(30);
    arm_injection(0, INJECT_TWO_BITS);
    read_line(0, OP_READ_OWN, 2, line, item, poison);
    expect_response(item, 0, 0, 32'h0, 0, "miss into the south bank of an idle cluster");
    expect_armed(0, "a good FILL into bank 0");

    // the INVAL finds it dirty
    start = sb.cycle;
    item = sb.add(HOME_PORT, OP_INVAL, 0, line);
    wait_done(item);
    expect_response(item, 1, 0, 32'h4, 1, "write-back poison");
    drain(2000);
    expect_write_back(line, start, 4'b0001);
    check_counters();
    sb.note("ecc: WB of an INVAL checked for the poison of word 0");

    // evict the next one from set 37 of bank 0
    line = make_line(32'h0134_0000, 37);
    drain(3000);
    cycles(30);
    arm_injection(0, INJECT_TWO_BITS);
    read_line(0, OP_READ_OWN, 3, line, item, poison);
    expect_response(item, 0, 0, 32'h0, 0, "miss into the south bank of an idle cluster");
    expect_armed(0, "a good FILL into bank 0");
    start = sb.cycle;
    for (int index = 1; index < 3 * WAYS && sb.model.lines[line].wb_seen_at < start; index++) begin
      settled(0, OP_READ, make_line(32'h0134_0000 + index, 37));
    end
    drain(2000);
    expect_write_back(line, start, 4'b0001);
    check_counters();
    sb.note("ecc: WB of an eviction checked for the poison of word 0");
  endtask

  // Migrate a line with a double-bit error from bank 0 to bank 3, read it
  // there and invalidate it. With arm set, bank 3 has an injection armed
  // that the poisoned MIGRATE must leave for the next install.
  task automatic poisoned_migration(int set, int first_op, int second_op, bit arm);
    int line = make_line(32'h0135_0000 + set, set);
    bit dirty = first_op == OP_READ_OWN || second_op == OP_READ_OWN;
    logic [31:0] sharers = second_op == OP_READ_OWN ? 32'h200 : 32'h220;
    string rule = "poisoned install keeps the line";
    int start;
    logic [31:0] uncorrectable_before;
    l2c_request item;
    logic [3:0] poison;
    drain(3000);
    cycles(30);
    arm_injection(0, INJECT_TWO_BITS);

    // core 5 misses into bank 0 and takes its DATA from the fill buffer
    read_line(0, first_op, 5, line, item, poison);
    expect_response(item, 0, 0, 32'h0, 0, "miss into the south bank of an idle cluster");
    expect_poison(poison, 4'b0000, "DATA from the fill buffer", "DATA of the fill");
    expect_armed(0, "a good FILL into bank 0");

    // core 9 hits from port 3, and the line moves to bank 3
    if (arm) arm_injection(3, INJECT_ONE_BIT);
    reg_read(REG_UE_COUNT, uncorrectable_before);
    read_line(3, second_op, 9, line, item, poison);
    expect_response(item, 1, 3, 32'h20, 0, "migration to the south bank of the near column");
    expect_poison(poison, 4'b0001, rule, "DATA of the migrating read");
    expect_ue_rise(uncorrectable_before, 1, "the one read and the poisoned MIGRATE of a migration");
    if (arm) expect_armed(1, "a poisoned MIGRATE into bank 3");
    check_counters();

    // read it again in bank 3
    read_line(3, OP_READ, 9, line, item, poison);
    expect_response(item, 1, 3, sharers, 0, rule);
    expect_poison(poison, 4'b0001, rule, "DATA of the line in bank 3");
    check_counters();

    // the home invalidates it
    start = sb.cycle;
    item = sb.add(HOME_PORT, OP_INVAL, 0, line);
    wait_done(item);
    expect_response(item, 1, 3, sharers, dirty, rule);
    drain(2000);
    if (dirty) expect_write_back(line, start, 4'b0001);
    check_counters();

    // a good fill into bank 3 takes the injection, and its next read is corrected
    if (arm) begin
      line = make_line(32'h0135_0100 + set, set);
      read_line(3, OP_READ, 25, line, item, poison);
      expect_response(item, 0, 3, 32'h0, 0, "miss into the south bank of an idle cluster");
      expect_armed(0, "a good FILL into bank 3");
      read_line(3, OP_READ, 25, line, item, poison);
      check_counters();
    end
    sb.note($sformatf("ecc: poisoned migration after ops %0d and %0d, %0s", first_op, second_op,
                      dirty ? "invalidated dirty with a poisoned WB" : "invalidated clean"));
  endtask

  // Install poisoned FILLs, first one that is kept and written back, then
  // marked ones, with an injection armed in the fill bank each time
  task automatic poisoned_fill_installs();
    int line = make_line(32'h0136_0000, 40);
    string rule = "poisoned install keeps the line";
    int start;
    logic [31:0] uncorrectable_before;
    l2c_request item;
    l2c_request inval;
    logic [3:0] poison;

    // a FILL for ownership into bank 1, poisoned on flits 1 and 3
    drain(3000);
    cycles(30);
    arm_injection(1, INJECT_ONE_BIT);
    sb.home.poison_line = line;
    sb.home.poison_flits = 4'b1010;
    reg_read(REG_UE_COUNT, uncorrectable_before);
    read_line(1, OP_READ_OWN, 11, line, item, poison);
    expect_response(item, 0, 1, 32'h0, 0, "miss into the south bank of an idle cluster");
    expect_poison(poison, 4'b1010, "DATA from the fill buffer", "DATA of a poisoned fill");
    expect_ue_rise(uncorrectable_before, 0, "the arrival of a poisoned FILL");
    expect_armed(1, "a poisoned FILL into bank 1");
    check_counters();
    read_line(1, OP_READ, 12, line, item, poison);
    expect_response(item, 1, 1, 32'h800, 0, rule);
    expect_poison(poison, 4'b1010, rule, "DATA of a line installed from a poisoned FILL");
    check_counters();
    start = sb.cycle;
    item = sb.add(HOME_PORT, OP_INVAL, 0, line);
    wait_done(item);
    expect_response(item, 1, 1, 32'h1800, 1, rule);
    drain(2000);
    expect_write_back(line, start, 4'b1010);
    check_counters();

    // a good fill into bank 1 takes the injection
    line = make_line(32'h0136_0001, 40);
    read_line(1, OP_READ, 13, line, item, poison);
    expect_armed(0, "a good FILL into bank 1");
    read_line(1, OP_READ, 13, line, item, poison);
    check_counters();
    sb.note("ecc: poisoned FILL installed valid, read poisoned and written back");

    // marked FILLs into bank 0, poisoned and then clean
    for (int round = 0; round < 2; round++) begin
      line = make_line(32'h0137_0000 + round, 41 + round);
      drain(3000);
      cycles(30);
      arm_injection(0, INJECT_ONE_BIT);
      sb.home.hold_line = line;
      sb.home.poison_line = round == 0 ? line : -1;
      sb.home.poison_flits = 4'b0100;
      reg_read(REG_UE_COUNT, uncorrectable_before);
      item = sb.add(0, OP_READ, 2, line);
      wait_response(item);
      while (!sb.model.fills[line].requested) cycles(1);
      inval = sb.add(HOME_PORT, OP_INVAL, 0, line);
      wait_response(inval);
      expect_response(inval, 0, 0, 32'h4, 0, "INVAL against a pending fill");
      sb.home.hold_line = -1;
      wait_done(item);
      expect_ue_rise(uncorrectable_before, 0, round == 0 ? "the arrival of a marked poisoned FILL" : "the arrival of a marked FILL");
      expect_armed(1, round == 0 ? "a marked poisoned FILL into bank 0" : "a marked FILL into bank 0");

      // the line was installed invalid, so it misses and the refill takes the injection
      read_line(0, OP_READ, 3, line, item, poison);
      if (item.hit) sb.fail($sformatf("marked fill installed invalid: line %h hit in bank %0d after a marked FILL", line, item.bank));
      expect_armed(0, "a good FILL into bank 0");
      read_line(0, OP_READ, 3, line, item, poison);
      check_counters();
    end
    sb.note("ecc: marked FILLs installed invalid with INJECT left armed");
  endtask

  task automatic test_ecc();
    int bank;
    int line;
    int near_port;
    int far_port;
    int other;
    logic [31:0] value;
    start_cluster();
    sb.home.latency = 4;

    // one data bit
    line = make_line(101, 3);
    fill_with_injection(0, line, INJECT_ONE_BIT, bank);
    check_counters();
    single(column_of(bank), OP_READ, line);
    check_counters();
    sb.note($sformatf("ecc: one-bit error corrected in bank %0d", bank));

    // two data bits, read in place and then while it migrates
    line = make_line(102, 4);
    fill_with_injection(1, line, INJECT_TWO_BITS, bank);
    near_port = column_of(bank);
    far_port = (near_port + 2) % 4;
    single(near_port, OP_READ, line);
    check_counters();
    single(far_port, OP_READ, line);
    if (sb.model.lines[line].bank == bank) sb.fail("a far read of a line in an idle cluster did not migrate it");
    single(far_port, OP_READ, line);
    check_counters();
    sb.note($sformatf("ecc: two-bit error poisoned in bank %0d and kept poisoned by the migration", bank));

    // tag parity, found by a core read and by an INVAL
    line = make_line(103, 5);
    fill_with_injection(2, line, INJECT_PARITY, bank);
    other = make_line(203, 5);
    single(3, OP_READ, other);
    single(0, OP_READ, line);
    single(1, OP_READ, other);
    line = make_line(104, 6);
    fill_with_injection(3, line, INJECT_PARITY, bank);
    single(HOME_PORT, OP_INVAL, line);
    single(2, OP_READ, line);
    check_counters();
    sb.note("ecc: tag parity errors answered, scrubbed and refilled");

    poisoned_fills();
    poisoned_second_buffer();
    check_counters();

    // poison carried into write-backs and installs
    poisoned_write_backs();
    poisoned_migration(44, OP_READ, OP_READ, 1);
    poisoned_migration(45, OP_READ_OWN, OP_READ, 0);
    poisoned_migration(46, OP_READ, OP_READ_OWN, 0);
    poisoned_fill_installs();

    // operations that a port does not take
    single(0, OP_INVAL, make_line(106, 8));
    single(1, 3, make_line(107, 8));
    single(HOME_PORT, OP_READ, make_line(108, 8));
    single(HOME_PORT, OP_READ_OWN, make_line(109, 8));
    reg_read(REG_INJECT, value);
    if (value[8]) sb.fail("INJECT still armed at the end");
    end_run();
  endtask

`ifdef L2C_SRAM_BACKDOOR

  // Only the extra bench that defines L2C_SRAM_BACKDOOR binds the backdoor,
  // because the bench that sign-off runs on netlists must not reach inside dut.
  bind fakeram_256x128 l2c_sram_backdoor u_backdoor (.clk(clk));

  // Flip bits of resident lines in their data SRAM rows, one mask a line,
  // and keep the model's record of the flips
  task automatic flip_stored(int lines[BANKS], logic [511:0] mask);
    backdoor.delete();
    foreach (lines[bank]) begin
      l2c_line state = sb.model.lines[lines[bank]];
      logic [511:0] stored = line_data(state.line, state.version) ^ state.flipped;
      for (int slice = 0; slice < 4; slice++) begin
        if (mask[128*slice +: 128] != '0) backdoor.push_back('{stored[128*slice +: 128], mask[128*slice +: 128], 0});
      end
      state.flipped ^= mask;
    end
    backdoor_requests++;
    cycles(2);
    foreach (backdoor[entry]) begin
      if (backdoor[entry].rows == 0) sb.fail($sformatf("no data SRAM row holds slice %0h of a flipped line", backdoor[entry].find));
    end
    backdoor.delete();
  endtask

  // Read every line from the port of its bank's column, so that none
  // migrates, and wait for all the DATA
  task automatic read_all(int lines[BANKS], output l2c_data_expect outcomes[BANKS]);
    l2c_request items[BANKS];
    foreach (lines[bank]) items[bank] = request(column_of(bank), OP_READ, lines[bank]);
    foreach (items[bank]) begin
      wait_response(items[bank]);
      outcomes[bank] = sb.expected.exists(items[bank].tag) ? sb.expected[items[bank].tag] : null;
    end
    foreach (items[bank]) wait_done(items[bank]);
  endtask

  // Flip the same bits in every line, read them all, and restore the bits
  task automatic read_flipped(int lines[BANKS], logic [511:0] mask);
    l2c_data_expect outcomes[BANKS];
    flip_stored(lines, mask);
    read_all(lines, outcomes);
    flip_stored(lines, mask);
  endtask

  // Place a line in every bank. A FILL held on its way into the south bank
  // of a column sends the next miss of that column's port to the north bank.
  task automatic line_per_bank(output int lines[BANKS]);
    l2c_request held;
    for (int column = 0; column < BANKS / 2; column++) begin
      lines[column] = make_line(110 + column, 20 + column);
      lines[column + BANKS / 2] = make_line(120 + column, 24 + column);
      drain(3000);
      cycles(30);
      sb.home.hold_line = lines[column];
      held = request(column, OP_READ, lines[column]);
      wait_response(held);
      single(column, OP_READ, lines[column + BANKS / 2]);
      sb.home.hold_line = -1;
      wait_done(held);
    end
    foreach (lines[bank]) begin
      if (sb.model.lines[lines[bank]].bank != bank) begin
        sb.fail($sformatf("line %h went to bank %0d, expected bank %0d", lines[bank], sb.model.lines[lines[bank]].bank, bank));
        stop();
      end
    end
  endtask

  // Flip stored data bits through the SRAM backdoor, in one line of every
  // bank, and read the lines after each change
  task automatic stored_errors();
    int lines[BANKS];
    logic [511:0] mask;
    l2c_data_expect outcomes[BANKS];
    logic [31:0] corrected_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    int poisoned;
    line_per_bank(lines);

    // one bit in every word, at every position
    for (int position = 0; position < 64; position++) begin
      mask = '0;
      for (int word = 0; word < 8; word++) mask[64*word + position] = 1'b1;
      read_flipped(lines, mask);
    end
    check_counters();
    sb.note("ecc: a flipped bit corrected at every position of every word in every bank");

    // each word alone, with one bit and then two
    for (int word = 0; word < 8; word++) begin
      mask = '0;
      mask[64*word + (9 * word) % 64] = 1'b1;
      read_flipped(lines, mask);
      mask[64*word + (9 * word + 32) % 64] = 1'b1;
      read_flipped(lines, mask);
    end
    check_counters();
    sb.note("ecc: one and two flipped bits counted and poisoned in each word alone");

    // two bits in words 1 and 6, one bit in words 2 to 5
    mask = '0;
    mask[64*1 + 5] = 1'b1;
    mask[64*1 + 40] = 1'b1;
    mask[64*6 + 0] = 1'b1;
    mask[64*6 + 63] = 1'b1;
    for (int word = 2; word < 6; word++) mask[64*word + 11 * word] = 1'b1;
    read_flipped(lines, mask);
    check_counters();
    sb.note("ecc: corrected flits beside poisoned ones in one line");

    // Three bits are beyond SEC-DED. Each line read must count as corrected
    // or as uncorrectable but not both, and poison flit 0 exactly when it
    // counts as uncorrectable. Bits 0, 18 and 57 give a syndrome that names
    // no bit of the code, which the one-bit and two-bit cases never reach.
    mask = '0;
    mask[0] = 1'b1;
    mask[18] = 1'b1;
    mask[57] = 1'b1;
    reg_read(REG_CE_COUNT, corrected_before);
    reg_read(REG_UE_COUNT, uncorrectable_before);
    flip_stored(lines, mask);
    read_all(lines, outcomes);
    flip_stored(lines, mask);
    reg_read(REG_CE_COUNT, corrected);
    reg_read(REG_UE_COUNT, uncorrectable);
    corrected -= corrected_before;
    uncorrectable -= uncorrectable_before;
    poisoned = 0;
    foreach (outcomes[bank]) begin
      if (outcomes[bank] == null) sb.fail($sformatf("no DATA expected for the read of three flipped bits in bank %0d", bank));
      else poisoned += int'(outcomes[bank].poison_seen[0]);
    end
    if (corrected + uncorrectable != BANKS || uncorrectable != poisoned) begin
      sb.fail($sformatf("%0d reads of three flipped bits counted %0d corrected and %0d uncorrectable errors, with %0d poisoned",
                        BANKS, corrected, uncorrectable, poisoned));
    end
    check_counters();
    sb.note($sformatf("ecc: three flipped bits reported uncorrectable in %0d of %0d banks", uncorrectable, BANKS));
  endtask

  task automatic test_stored_errors();
    start_cluster();
    sb.home.latency = 4;
    stored_errors();
    end_run();
  endtask

`endif

  task automatic test_backpressure();
    int bank;
    int held[$];
    int count;
    start_cluster();
    working_set(20, 6, 48, 80);
    hot_percent = 50;
    own_percent = 30;
    depth = 4;
    foreach (sb.valid_percent[port]) begin
      sb.valid_percent[port] = 60;
      sb.rotate_percent[port] = 20;
    end
    traffic(1, 1);

    // random stalls on every link credit
    for (int stretch = 0; stretch < 40; stretch++) begin
      for (int link = 0; link < 2; link++) begin
        for (int vc = 0; vc < 2; vc++) sb.hold_credit[link][vc] = $urandom_range(2) == 0;
      end
      cycles($urandom_range(40, 200));
    end
    sb.hold_credit = '{'{0, 0}, '{0, 0}};
    traffic(0, 0);
    drain(20000);
    sb.note("backpressure: random port and credit stalls done");

    // one bank takes every hit while the response credits are withheld
    set_migrate(0);
    for (int candidate = 0; candidate < BANKS; candidate++) begin
      int found[$];
      sb.model.lines_in_bank(candidate, found);
      if (found.size() > held.size()) begin
        held = found;
        bank = candidate;
      end
    end
    if (held.size() < 8) sb.fail("too few lines in one bank for the hold test");
    foreach (sb.valid_percent[port]) begin
      sb.valid_percent[port] = 100;
      sb.rotate_percent[port] = 0;
    end
    lines_all = held;
    lines_hot.delete();
    own_percent = 0;
    traffic(1, 0);
    sb.measure = 1;
    for (int round = 0; round < 3; round++) begin
      count = sb.grant_count;
      cycles(150);
      if (sb.grant_count == count) sb.fail("no slot granted while the links were free");
      sb.hold_credit = '{'{0, 1}, '{0, 1}};
      cycles(200);
      count = sb.grant_count;
      cycles(400);
      if (sb.grant_count != count) sb.fail($sformatf("%0d slots granted while bank %0d could not stream", sb.grant_count - count, bank));
      sb.hold_credit = '{'{0, 0}, '{0, 0}};
      sb.note($sformatf("backpressure: bank %0d held for 600 cycles, %0d lines in it", bank, held.size()));
    end
    sb.measure = 0;
    link_credits();
    end_run();
  endtask

  // Fill one set with dirty lines, then stall the home's request channel
  task automatic dirty_set(int set, int lines_per_set, int stall);
    int lines[$];
    int held[$];
    int base = $urandom_range(32'h01FF_FFFF);
    for (int index = 0; index < lines_per_set; index++) lines.push_back(make_line(base + 131 * index, set));

    // make every way dirty
    for (int index = 0; index < 72; index++) begin
      void'(request(index % 4, OP_READ_OWN, lines[index]));
      if (index % 8 == 7) cycles(30);
    end
    drain(20000);
    sb.note($sformatf("set %0d full of dirty lines, %0d evictions so far", set, sb.model.evictions));

    // withhold the request channel and push more fills into the set
    sb.hold_credit[1][0] = 1;
    for (int index = 72; index < lines_per_set; index++) void'(request(index % 2, OP_READ_OWN, lines[index]));
    cycles(120);

    // re-read and invalidate every line still held, on ports that the fills leave free
    sb.model.lines_in_set(set, held);
    foreach (held[index]) begin
      void'(request(HOME_PORT, OP_INVAL, held[index]));
      void'(request(2 + index % 2, OP_READ, held[index]));
    end
    cycles(stall);
    sb.hold_credit[1][0] = 0;
    drain(20000);
  endtask

  // Read a clean line into bank 0, then miss in its set from the same port until it is evicted
  task automatic clean_victim(int set);
    int line = make_line(32'h0A_0000, set);
    int start = sb.cycle;
    l2c_request first = request(0, OP_READ, line);
    while (sb.by_tag.exists(first.tag) || first.accepted_at < 0) cycles(1);
    for (int index = 1; index < 3 * WAYS && sb.model.lines[line].wb_seen_at < start; index++) begin
      settled(0, OP_READ, make_line(32'h0A_0000 + index, set));
    end
    if (sb.model.lines[line].wb_seen_at < start) sb.fail($sformatf("clean line %h with sharer core %0d was never written back", line, first.core));
    else sb.note($sformatf("dirty_evict: clean line %h left bank %0d as a WB naming core %0d", line, sb.model.lines[line].bank, first.core));
    drain(2000);
  endtask

  // Send an INVAL of each evicted line right behind its WBACK
  task automatic inval_behind_wback(int set);
    int waited = sb.inval_waited_for_victim;
    sb.home.inval_behind_wback = 1;
    for (int index = 0; index < WAYS + 6; index++) settled(0, OP_READ_OWN, make_line(32'h0B_0000 + index, set));
    drain(4000);
    sb.home.inval_behind_wback = 0;
    sb.note($sformatf("dirty_evict: %0d INVALs sent behind a WBACK waited for the victim entry", sb.inval_waited_for_victim - waited));
    if (sb.inval_waited_for_victim == waited) sb.fail("no INVAL sent behind a WBACK met the victim entry");
  endtask

  // Keep an INVAL's write-back in the cluster while a miss on its line asks the home from another bank
  task automatic write_back_overtaken(int set);
    int held = sb.home.held_for_write_back;
    for (int round = 0; round < 3; round++) begin
      int line = make_line(32'h0C_0000 + round, set + round);
      l2c_request inval;
      l2c_request read;
      single(0, OP_READ_OWN, line);

      // use up a credit of link 1's request channel, so that a five-flit WB can't start
      sb.hold_credit[1][0] = 1;
      single(3, OP_READ, make_line(32'h0C_0100 + round, set + round + 8), 400);
      inval = request(HOME_PORT, OP_INVAL, line);
      wait_response(inval);
      read = request(1 + round, OP_READ, line);
      wait_response(read);
      cycles(60);
      sb.hold_credit[1][0] = 0;
      drain(3000);
    end
    sb.note($sformatf("dirty_evict: %0d of 3 FREQs reached the home ahead of the WB and were held", sb.home.held_for_write_back - held));
  endtask

  // Evict dirty lines with high tag bits from one bank while the home holds
  // each WBACK. A read and an INVAL of the victim must wait for the WBACK,
  // and each miss must still find a victim buffer free in the south bank.
  task automatic held_victims(int port, int set, int first_tag, int rounds);
    int lines[$];
    int victim;
    int start;
    l2c_request read;
    l2c_request inval;
    for (int index = 0; index < WAYS + rounds; index++) lines.push_back(make_line(first_tag - 977 * index, set));

    // fill the set with dirty lines
    for (int index = 0; index < WAYS; index++) idle_miss(port, OP_READ_OWN, lines[index]);

    for (int round = 0; round < rounds; round++) begin
      sb.home.hold_wback = 1;
      idle_miss(port, OP_READ_OWN, lines[WAYS + round]);

      // wait for the victim's write-back
      victim = -1;
      start = sb.cycle;
      while (victim < 0) begin
        foreach (lines[index]) begin
          if (sb.model.lines.exists(lines[index]) && sb.model.lines[lines[index]].evicting) victim = lines[index];
        end
        if (victim >= 0) break;
        if (sb.cycle - start > 400) begin
          sb.fail($sformatf("no dirty victim left set %0d of bank %0d", set, near_column(port)));
          stop();
        end
        cycles(1);
      end

      read = request((port + 1) % 4, OP_READ, victim);
      inval = request(HOME_PORT, OP_INVAL, victim);
      cycles(150);
      if (read.responded || inval.responded) sb.fail($sformatf("line %h was searched while its WBACK was held", victim));
      sb.home.hold_wback = 0;
      drain(3000);

      // a second WBACK for the freed victim entry must be dropped
      cycles(30);
      bogus(round % 2, KIND_WBACK, 1, sb.home.head_field(sb.victim_bank, sb.victim_index, sb.victim_epoch));
      drain(3000);
    end
    sb.note($sformatf("dirty_evict: %0d victims from set %0d held for their WBACK, first tag %h", rounds, set, first_tag));
  endtask

  task automatic test_dirty_evict();
    start_cluster();
    sb.home.latency = 8;
    clean_victim(50);
    held_victims(2, 56, 32'h01FF_FFFF, 5);
    held_victims(3, 57, $urandom_range(32'h01FF_FFFF), 3);
    inval_behind_wback(51);
    write_back_overtaken(52);
    dirty_set(9, 88, 600);
    dirty_set(41, 88, 900);
    sb.note($sformatf("dirty_evict: %0d evictions, %0d re-reads waited for a write-back, %0d INVALs waited for a victim entry",
                      sb.model.evictions, sb.waited_for_write_back, sb.inval_waited_for_victim));
    if (sb.model.evictions == 0) sb.fail("no dirty eviction happened");
    if (sb.waited_for_write_back == 0) sb.fail("no re-read met a write-back in flight");
    end_run();
  endtask

  // Keep the DATA of an installed fill in bank 0's second buffer waiting
  // while its transit entry is freed and taken twice more, the second time
  // by a miss into bank 0 that an INVAL then marks. The MARK names the
  // index and epoch of the waiting fill, whose DATA must still leave
  // unmarked.
  task automatic mark_after_reuse();
    int ahead[$];
    int first = make_line(32'h01D0_0100, 24);
    int second = make_line(32'h01D0_0101, 25);
    int elsewhere = make_line(32'h01D0_0102, 26);
    int third = make_line(32'h01D0_0103, 27);
    l2c_request other;
    l2c_request inval;
    for (int index = 0; index < 2; index++) begin
      ahead.push_back(make_line(32'h01D0_0000 + index, 28 + index));
      idle_miss(0, OP_READ, ahead[index]);
    end
    second_buffer(first, second, OP_READ, 4'b0000, ahead);

    // let the first fill's DATA and the second FREQ leave, then stall link 0 again
    sb.hold_credit[0][1] = 0;
    while (!sb.model.fills[second].requested) cycles(1);
    settle_link0(1);
    stall_bank(0, ahead);
    sb.home.hold_line = -1;
    while (!sb.model.fills[second].arrived) cycles(1);
    cycles(40);

    // a miss into bank 2 takes the freed entry, DATA on link 1
    other = sb.add(2, OP_READ, 17, elsewhere);
    wait_done(other);
    cycles(40);

    // a miss into bank 0, marked by an INVAL while its FILL is held
    sb.home.hold_line = third;
    other = sb.add(0, OP_READ, 2, third);
    wait_response(other);
    inval = sb.add(HOME_PORT, OP_INVAL, 0, third);
    wait_response(inval);
    cycles(20);
    sb.hold_credit[0][1] = 0;
    sb.home.hold_line = -1;
    drain(3000);
    if (sb.model.fills.exists(third) && sb.model.fills.exists(second)) begin
      sb.note($sformatf("inval_race: MARK with index %0d epoch %0d while the fill of index %0d epoch %0d waited to leave",
                        sb.model.fills[third].index, sb.model.fills[third].epoch, sb.model.fills[second].index,
                        sb.model.fills[second].epoch));
    end
    single(1, OP_READ, third);
    single(0, OP_READ, second);
  endtask

  // Repeat the reuse case behind four stalled reads, so that the waiting
  // DATA of the second buffer still sits in the tile when the MARK comes.
  // Two reads fill the mesh stop's eight buffers now that the tile holds
  // eight credits, and the case above lets that DATA out too early.
  task automatic mark_behind_full_stop();
    int ahead[$];
    int first = make_line(32'h01D1_0100, 48);
    int second = make_line(32'h01D1_0101, 49);
    int elsewhere = make_line(32'h01D1_0102, 50);
    int third = make_line(32'h01D1_0103, 51);
    int marked_before;
    l2c_request other;
    l2c_request inval;
    for (int index = 0; index < 4; index++) begin
      ahead.push_back(make_line(32'h01D1_0000 + index, 52 + index));
      idle_miss(0, OP_READ, ahead[index]);
    end
    second_buffer(first, second, OP_READ, 4'b0000, ahead);

    // release the first DATA and the second FREQ, then stall link 0 again
    sb.hold_credit[0][1] = 0;
    while (!sb.model.fills[second].requested) cycles(1);
    settle_link0(1);
    stall_bank(0, ahead);
    sb.home.hold_line = -1;
    while (!sb.model.fills[second].arrived) cycles(1);
    cycles(40);

    // reuse the entry through bank 2, then mark a held miss into bank 0
    other = sb.add(2, OP_READ, 17, elsewhere);
    wait_done(other);
    cycles(40);
    sb.home.hold_line = third;
    other = sb.add(0, OP_READ, 2, third);
    wait_response(other);
    inval = sb.add(HOME_PORT, OP_INVAL, 0, third);
    wait_response(inval);
    cycles(20);

    // let everything go, then check that only the held miss was marked
    if (sb.model.fills[second].data_left_at >= 0) sb.fail("retired fill: the waiting DATA reached its core before the MARK");
    marked_before = sb.model.marked_data;
    sb.hold_credit[0][1] = 0;
    sb.home.hold_line = -1;
    drain(3000);
    if (sb.model.marked_data - marked_before != 1) begin
      sb.fail($sformatf("retired fill: %0d DATA marked after a MARK of index %0d epoch %0d, expected only the held miss's",
                        sb.model.marked_data - marked_before, sb.model.fills[third].index, sb.model.fills[third].epoch));
    end

    // the FREQ of the held miss leaves behind the stall, so its index is known only now
    if (sb.model.fills[third].index != sb.model.fills[second].index || sb.model.fills[third].epoch != sb.model.fills[second].epoch) begin
      sb.fail($sformatf("retired fill: MARK named index %0d epoch %0d, not the waiting fill's index %0d epoch %0d",
                        sb.model.fills[third].index, sb.model.fills[third].epoch, sb.model.fills[second].index,
                        sb.model.fills[second].epoch));
    end
    sb.note($sformatf("inval_race: MARK of index %0d epoch %0d while the second buffer's DATA of the same index waited",
                      sb.model.fills[third].index, sb.model.fills[third].epoch));
    single(1, OP_READ, third);
    single(0, OP_READ, second);
  endtask

  task automatic test_inval_race();
    int line;
    int bank;
    int far_port;
    l2c_request fill;
    l2c_request inval;
    int start;
    start_cluster();
    sb.home.latency = 4;

    // INVAL against a pending fill. The FILL is let go from six cycles
    // before the INVAL is taken to thirteen after, and in the last two
    // rounds well after the answer.
    for (int round = 0; round < 22; round++) begin
      int offset = round < 20 ? round - 6 : 40;
      line = make_line(300 + round, 10 + round % 8);
      sb.home.hold_line = line;
      fill = request(0, round % 2 ? OP_READ_OWN : OP_READ, line);
      wait_response(fill);
      while (!sb.model.fills[line].requested) cycles(1);
      cycles(sb.home.latency + 1);
      if (offset < 0) begin
        sb.home.hold_line = -1;
        cycles(-offset);
      end
      inval = request(HOME_PORT, OP_INVAL, line);
      start = sb.cycle;
      while (inval.accepted_at < 0) cycles(1);
      if (offset >= 0) begin
        while (sb.cycle < inval.accepted_at + offset && !inval.responded) cycles(1);
        sb.home.hold_line = -1;
      end
      while (!inval.responded) begin
        cycles(1);
        if (sb.cycle - start > 100) begin
          sb.fail("INVAL against a pending fill was not answered at once");
          stop();
        end
      end
      drain(2000);

      // the line is gone, so the next read misses
      single(1, OP_READ, line);
    end
    sb.note($sformatf("inval_race: %0d INVALs answered from a fill entry, %0d of them after the FILL arrived, %0d DATA marked",
                      sb.model.inval_fill_answers, sb.model.inval_late_fills, sb.model.marked_data));
    if (sb.model.inval_late_fills == 0) sb.fail("no INVAL was answered from a fill entry after its FILL had arrived");
    if (sb.model.marked_data == 0) sb.fail("no DATA of a marked fill carried aux[0]");
    mark_after_reuse();
    mark_behind_full_stop();

    // INVAL against a migration
    for (int round = 0; round < 6; round++) begin
      line = make_line(400 + round, 20 + round);
      single(round % 4, round % 2 ? OP_READ_OWN : OP_READ, line);
      bank = sb.model.lines[line].bank;
      far_port = (column_of(bank) + 2) % 4;
      void'(request(far_port, OP_READ, line));
      cycles(round);
      void'(request(HOME_PORT, OP_INVAL, line));
      drain(2000);
      single(far_port, OP_READ, line);
    end
    sb.note($sformatf("inval_race: INVAL against migrations done, %0d migrations", sb.model.migrations));

    // INVAL against evictions in flight, and of dirty lines
    dirty_set(33, 84, 500);
    sb.note($sformatf("inval_race: %0d INVALs waited for a victim entry, %0d hit", sb.inval_waited_for_victim, sb.model.inval_hits));
    if (sb.inval_waited_for_victim == 0) sb.fail("no INVAL met an eviction in flight");
    line = make_line(500, 40);
    single(0, OP_READ_OWN, line);
    single(HOME_PORT, OP_INVAL, line);
    single(1, OP_READ, line);
    end_run();
  endtask

  // Miss on a line from port 0, then ask for it from port 1 at each offset
  // over two slots, so that the second request also reaches port 1's empty
  // queue in the cycle before the grant that follows the first one. It must
  // wait for the first one's fill and then hit.
  task automatic consecutive_requests();
    for (int offset = 0; offset < 12; offset++) begin
      int line = make_line(32'h0180_0000 + offset, 40 + offset);
      l2c_request first;
      l2c_request second;
      drain(3000);
      cycles(20);
      first = sb.add(0, OP_READ, 1, line);
      while (first.accepted_at < 0) cycles(1);
      cycles(offset);
      second = sb.add(1, OP_READ, 9, line);
      wait_done(second);
    end
    sb.note($sformatf("same_set: second requests for a line at every offset of the first one's slot done, %0d hits", sb.model.hits));
  endtask

  task automatic test_same_set();
    int line;
    start_cluster();
    consecutive_requests();
    working_set(12, 2, 70, 24);
    hot_percent = 40;
    own_percent = 25;
    depth = 3;
    traffic(1, 1);
    for (int round = 0; round < 60; round++) begin
      cycles(150);

      // one line from every port at once, then one set from every port
      line = lines_hot[$urandom_range(lines_hot.size() - 1)];
      for (int port = 0; port < 4; port++) void'(request(port, OP_READ, line));
      for (int port = 0; port < 4; port++) void'(request(port, OP_READ, lines_all[$urandom_range(69)]));
    end
    sb.note($sformatf("same_set: %0d hits and %0d misses in two sets", sb.model.hits, sb.model.misses));
    end_run();
  endtask

  // Migrate a line out of a full set, and let a miss in that set reach the
  // same bank two slots later while another fill arrives there.
  task automatic migrate_then_miss();
    for (int round = 0; round < 6; round++) begin
      int source = round % 4;
      int far_port = (source + 2) % 4;
      int set = 20 + round;
      int base = 32'h3A_0000 + 64 * round;
      int line = -1;
      int found[$];
      cycles(40);
      fill_set(source, OP_READ, base, set);
      sb.model.lines_in_set(set, found);
      foreach (found[index]) if (sb.model.lines[found[index]].bank == source) line = found[index];

      // a fill into another set of the bank, then the migration and the miss together
      void'(request(source, OP_READ, make_line(base + 32, set + 8)));
      cycles(sb.home.latency + round);
      void'(request(far_port, OP_READ, line));
      void'(request(source, OP_READ, make_line(base + 33, set)));
      drain(3000);

      // every line of the set must be where the model has it
      for (int index = 0; index < 2 * WAYS; index++) single(source, OP_READ, make_line(base + index, set));
      single(source, OP_READ, make_line(base + 33, set));
    end
    sb.note($sformatf("migrate: migrations out of full sets with a miss behind, %0d migrations, %0d evictions",
                      sb.model.migrations, sb.model.evictions));
  endtask

  // Leave a way invalid while a queued DATA or MIGRATE packet has still to
  // read it, then migrate a line of the same set into the bank. The install
  // must not take that way, because it needs no write-back and would land
  // before the read.
  task automatic pinned_ways();
    for (int round = 0; round < 16; round++) begin
      int port = round % 4;
      int bank = near_column(port);
      int far_port = (port + 2) % 4;
      int set = 48 + round;
      int base = 32'h01C0_0000 + 64 * round;
      int ahead = 1 + round * 3 % 5;
      int mover = make_line(base + 50, set);
      int found[$];
      int held[$];
      l2c_request item;
      cycles(40);
      fill_set(port, OP_READ, base, set);
      sb.model.lines_in_set(set, found);
      foreach (found[index]) if (sb.model.lines[found[index]].bank == bank) held.push_back(found[index]);
      held.shuffle();
      idle_miss((port + 1) % 4, OP_READ, mover);
      drain(3000);
      cycles(30);

      // Use up link 0's credits, the bank's buffer in the mesh stop and the
      // tile's read-ahead with DATA packets, so that the next packet waits in
      // the queue before its read.
      sb.hold_credit[0][1] = 1;
      for (int index = 1; index <= ahead; index++) begin
        item = sb.add(port, OP_READ, 8 * port + 2 * (index % 3), held[index]);
        wait_answer(item, 300);
      end

      // invalidate a line behind its own DATA, or migrate it out behind its DATA
      if (round / 4 % 2 == 0) begin
        item = sb.add(port, OP_READ, 8 * port + 6, held[0]);
        wait_answer(item, 300);
        item = request(HOME_PORT, OP_INVAL, held[0]);
      end else begin
        item = sb.add(far_port, OP_READ, 8 * far_port, held[0]);
      end
      wait_answer(item, 300);
      cycles(20);

      // migrate the mover in, with its DATA on link 1
      item = sb.add(port, OP_READ, 8 * port + 1, mover);
      wait_answer(item, 300);
      cycles(100);
      sb.hold_credit[0][1] = 0;
      drain(3000);

      // every line must read back
      foreach (held[index]) single(port, OP_READ, held[index]);
      single(port, OP_READ, mover);
    end
    sb.note($sformatf("migrate: installs beside ways with queued reads done, %0d migrations", sb.model.migrations));
  endtask

  // Migrate a line out of bank 0 while its MIGRATE packet waits in the
  // tile's queue, then migrate a line of the same set into bank 0. The
  // line that left sat alone in way 0, so the install must not take that
  // invalid way before the waiting packet has read it.
  task automatic queued_migrate(int pad);
    int leaving = make_line(32'h0170_0000, 20);
    int arriving = make_line(32'h0170_0001, 20);
    int ahead[$];
    l2c_request item;
    idle_miss(0, OP_READ, leaving);
    idle_miss(1, OP_READ, arriving);
    for (int index = 0; index < 4; index++) begin
      ahead.push_back(make_line(32'h0170_0010 + index, 21 + index));
      idle_miss(0, OP_READ, ahead[index]);
    end
    for (int index = 0; index < pad; index++) single(0, OP_READ, ahead[0]);
    drain(3000);
    cycles(30);
    stall_bank(0, ahead);

    // out to bank 2 with its DATA on link 0, then in from bank 1 with its DATA on link 1
    item = sb.add(2, OP_READ, 16, leaving);
    wait_response(item);
    cycles(12);
    item = sb.add(0, OP_READ, 1, arriving);
    wait_response(item);
    cycles(100);
    sb.hold_credit[0][1] = 0;
    drain(3000);
    if (sb.model.lines[arriving].bank != 0) sb.fail($sformatf("line %h did not migrate into bank 0", arriving));
    single(2, OP_READ, leaving);
    single(0, OP_READ, arriving);
  endtask

  // Invalidate a line of bank 6 while its DATA waits in the tile's queue,
  // then migrate a line of the same set into bank 6. Bank 2 is kept waiting
  // for a FILL, so that the misses and the migration of port 2 go to bank 6.
  task automatic queued_data(int pad, int depth = 4);
    int held = make_line(32'h0171_0000, 30);
    int arriving = make_line(32'h0171_0001, 30);
    int blockers[2] = '{make_line(32'h0171_0002, 31), make_line(32'h0171_0003, 31)};
    int ahead[$];
    l2c_request item;
    idle_miss(0, OP_READ, arriving);
    sb.home.hold_line = blockers[0];
    item = sb.add(2, OP_READ, 17, blockers[0]);
    wait_response(item);
    item = sb.add(2, OP_READ, 19, held);
    wait_done(item);
    for (int index = 0; index < depth; index++) begin
      ahead.push_back(make_line(32'h0171_0010 + index, 32 + index));
      item = sb.add(2, OP_READ, 19, ahead[index]);
      wait_done(item);
    end
    sb.home.hold_line = -1;
    drain(3000);
    if (sb.model.lines[held].bank != 6) sb.fail($sformatf("miss of line %h from port 2 went to bank %0d while bank 2 was busy",
                                                         held, sb.model.lines[held].bank));
    for (int index = 0; index < pad; index++) single(2, OP_READ, ahead[0]);
    drain(3000);
    cycles(30);
    sb.home.hold_line = blockers[1];
    item = sb.add(2, OP_READ, 17, blockers[1]);
    wait_response(item);
    stall_bank(2, ahead);

    // a read whose DATA waits, the INVAL behind it, then the migration in with its DATA on link 1
    item = sb.add(2, OP_READ, 16, held);
    wait_response(item);
    item = sb.add(HOME_PORT, OP_INVAL, 0, held);
    wait_response(item);
    item = sb.add(2, OP_READ, 21, arriving);
    wait_response(item);
    cycles(100);
    sb.hold_credit[0][1] = 0;
    sb.home.hold_line = -1;
    drain(3000);
    if (sb.model.lines[arriving].bank != 6) sb.fail($sformatf("line %h did not migrate into bank 6", arriving));
    single(2, OP_READ, arriving);
    single(1, OP_READ, held);
  endtask

  // Repeat both from a reset with 0 to 7 extra reads first, so that the
  // waiting packet is stored in each entry of the tile's queue in turn
  task automatic queued_reads();
    for (int pad = 0; pad < 8; pad++) begin
      drain(3000);
      start_cluster();
      sb.home.latency = 4;
      queued_migrate(pad);
      queued_data(pad);
    end
    sb.note("migrate: installs beside packets waiting in every queue entry of banks 0 and 6 done");
  endtask

  // Stall six reads of a bank on link 0. That is one more packet than the
  // router's credits, the mesh stop's eight flits and the tile's read stages
  // take, so the bank's next packet waits in the tile's queue before its read.
  task automatic rows_behind_deep_stall();
    int set = 44;
    int base = 32'h0174_0000;
    int mover = make_line(base + 40, set);
    int ahead[$];
    int failures_before;
    l2c_request item;

    // migrate into bank 6 beside an invalidated line whose DATA waits, in each queue entry
    for (int pad = 0; pad < 8; pad++) begin
      drain(3000);
      start_cluster();
      sb.home.latency = 4;
      failures_before = sb.failures;
      queued_data(pad, 6);
      if (sb.failures != failures_before) begin
        sb.fail($sformatf("victim choice: a migration into bank 6 took the way of a line whose DATA waited in the queue (pad %0d)", pad));
      end
    end

    // fill a set of bank 2 whose lines all have a sharer
    drain(3000);
    start_cluster();
    sb.home.latency = 4;
    fill_set(2, OP_READ, base, set);
    idle_miss(0, OP_READ, mover);
    for (int index = 0; index < 6; index++) begin
      ahead.push_back(make_line(base + 16 + index, 1 + index));
      idle_miss(2, OP_READ, ahead[index]);
    end
    drain(3000);
    cycles(30);

    // migrate into that set while the victim's WB waits behind the stalled reads
    stall_bank(2, ahead);
    failures_before = sb.failures;
    item = sb.add(2, OP_READ, 17, mover);
    wait_response(item);
    cycles(100);
    sb.hold_credit[0][1] = 0;
    drain(3000);
    if (sb.model.lines[mover].bank != 2) sb.fail($sformatf("line %h did not migrate into bank 2", mover));
    single(2, OP_READ, mover);
    cycles(100);
    if (sb.failures != failures_before) begin
      sb.fail($sformatf("row rewrite: the install of line %h into bank 2 ran before the victim's queued WB read its row", mover));
    end
    sb.note("migrate: installs behind six stalled reads of banks 2 and 6 done");
  endtask

  // Return one packet's worth of credits on a link's DATA channel, then
  // hold them again. A router with fewer flits to free returns what it has.
  task automatic release_packet(int link);
    int pulses = 0;
    sb.hold_credit[link][1] = 0;
    for (int waited = 0; waited < 40 && pulses < 4; waited++) begin
      @(negedge clk_l2);
      if (link == 0 ? mesh0_tx_credit[1] : mesh1_tx_credit[1]) pulses++;
    end
    sb.hold_credit[link][1] = 1;
  endtask

  // Wait a while for a response, and report whether it came
  task automatic answered(l2c_request item, int limit, output bit seen);
    for (int waited = 0; waited < limit && !item.responded; waited++) cycles(1);
    seen = item.responded;
  endtask

  // Tell whether a fill's FREQ has reached the home
  function automatic bit freq_left(int line);
    return sb.model.fills.exists(line) && sb.model.fills[line].requested;
  endfunction

  // Wait for a fill's FREQ to reach the home, or for its FILL to arrive
  task automatic wait_fill(int line, bit arrival, string what);
    int start = sb.cycle;
    while (!(arrival ? sb.model.fills[line].arrived : sb.model.fills[line].requested)) begin
      cycles(1);
      if (sb.cycle - start > 2000) begin
        sb.fail($sformatf("migrate: %s of line %h not seen in 2000 cycles", what, line));
        stop();
      end
    end
  endtask

  // Use up both fill buffers of a port's south bank with installed lines
  // whose DATA can't leave the tile, and free their transit entries. All of
  // the bank's DATA goes to cores on one link, whose DATA credits stay held.
  // The bank's packets leave in order, so the second FREQ must be queued
  // ahead of the first fill's DATA, which a full queue keeps back while the
  // first fill is installed. The queued reads then leave one packet at a
  // time, each replaced by a read that stays stuck, so the stuck reads fill
  // the bank's buffer in the mesh stop whatever its depth.
  task automatic fill_both_buffers(int port, int link, int resident[2], int first, int second);
    l2c_request item;
    l2c_request held;
    l2c_request waiting;
    l2c_request next_miss;
    l2c_request probe;
    int bank = near_column(port);
    int core = 8 * port + link;
    int stuck = 0;
    bit seen;

    // take the first buffer, with its FILL held
    sb.hold_credit[link][1] = 1;
    sb.home.hold_line = first;
    item = sb.add(port, OP_READ, core, first);
    wait_response(item);
    if (sb.model.fills[first].bank != bank) begin
      sb.fail($sformatf("first miss of port %0d went to bank %0d, expected bank %0d", port, sb.model.fills[first].bank, bank));
    end
    wait_fill(first, 0, "FREQ of the first fill");

    // read resident lines until the bank holds
    held = null;
    for (int index = 0; index < 40 && held == null; index++) begin
      item = sb.add(port, OP_READ, core + 4 + 2 * (index % 2), resident[index % 2]);
      answered(item, 60, seen);
      if (!seen) held = item;
    end
    if (held == null) begin
      sb.fail($sformatf("migrate: bank %0d never held with its DATA stopped on link %0d", bank, link));
      stop();
    end
    sb.note($sformatf("migrate: bank %0d holds with its DATA stopped on link %0d", bank, link));

    // install the first fill while the queue is full
    sb.home.hold_line = -1;
    wait_fill(first, 1, "FILL of the first fill");
    cycles(40);

    // let the reads go one packet at a time until the second FREQ leaves
    next_miss = sb.add(port, OP_READ, core + 2, second);
    waiting = held;
    for (int step = 0; step < 80 && !freq_left(second); step++) begin
      release_packet(link);
      answered(waiting, 60, seen);
      if (seen && waiting == held) begin
        waiting = next_miss;
      end else if (seen && !freq_left(second)) begin
        waiting = sb.add(port, OP_READ, core + 4 + 2 * (step % 2), resident[step % 2]);
        stuck++;
      end
    end
    if (!next_miss.responded) begin
      sb.fail($sformatf("migrate: second miss of port %0d not answered while the reads ahead of it left", port));
      stop();
    end
    if (sb.model.fills[second].bank != bank) begin
      sb.fail($sformatf("second miss of port %0d went to bank %0d, expected bank %0d", port, sb.model.fills[second].bank, bank));
    end
    wait_fill(second, 0, "FREQ of the second fill");

    // end the hold, so that later slots are granted
    probe = null;
    for (int step = 0; step < 16; step++) begin
      if (!waiting.responded) begin
        answered(waiting, 60, seen);
        if (!seen) release_packet(link);
      end else begin
        if (probe == null) probe = sb.add(HOME_PORT, OP_INVAL, 0, make_line(32'h0165_0040, 40));
        answered(probe, 60, seen);
        if (seen) break;
        release_packet(link);
      end
    end
    if (probe == null || !probe.responded) begin
      sb.fail($sformatf("migrate: bank %0d still holds after the second FREQ left", bank));
      stop();
    end

    // install the second fill
    wait_fill(second, 1, "FILL of the second fill");
    cycles(40);
    sb.note($sformatf("migrate: bank %0d filled twice, with %0d reads queued behind the second FREQ", bank, stuck));
  endtask

  // Leave no bank both free and idle, then miss from port 3. Banks 0 and 1
  // have no fill buffer free, and banks 2 to 7 each wait for a FILL, so
  // the miss must go to port 3's south bank although bank 2 is lower.
  task automatic fill_into_waiting_bank();
    l2c_request item;
    int resident[2][2];
    int base = 32'h0165_0000;
    int line;

    // place two lines in each of banks 0 and 1
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 2; index++) begin
        resident[bank][index] = make_line(32'h0164_0000 + 4 * bank + index, 50 + 4 * bank + index);
        idle_miss(bank, OP_READ, resident[bank][index]);
      end
    end
    drain(3000);
    cycles(30);

    // use up every fill buffer of banks 0 and 1, with bank 0's DATA on link 0 and bank 1's on link 1
    for (int port = 0; port < 2; port++) begin
      fill_both_buffers(port, port, resident[port], make_line(base + 2 * port, 10 + 2 * port), make_line(base + 2 * port + 1, 11 + 2 * port));
    end
    sb.note("migrate: banks 0 and 1 hold two fills each whose DATA waits");

    // Hold every FILL while banks 2 to 7 take one miss each. Ports 0 and 1
    // find their south banks without a free fill buffer.
    sb.home.hold_all = 1;
    for (int index = 0; index < 6; index++) begin
      int port = (index + 2) % 4;
      int expected = index < 4 ? index + 2 : port + 4;
      line = make_line(base + 16 + index, 20 + index);
      item = sb.add(port, OP_READ, 8 * port + 1, line);
      wait_response(item);
      if (sb.model.fills[line].bank != expected) begin
        sb.fail($sformatf("miss of port %0d went to bank %0d, expected bank %0d", port, sb.model.fills[line].bank, expected));
      end
    end

    // miss from port 3 while every bank with both buffers free waits
    line = make_line(base + 32, 30);
    item = sb.add(3, OP_READ, 25, line);
    wait_response(item);
    if (sb.model.fills[line].bank != near_column(3)) begin
      sb.fail($sformatf("miss of port 3 with every free bank waiting went to bank %0d, expected bank %0d",
                        sb.model.fills[line].bank, near_column(3)));
    end
    sb.note($sformatf("migrate: miss of port 3 with every free bank waiting went to bank %0d", sb.model.fills[line].bank));

    // release the links and the home
    sb.home.hold_all = 0;
    sb.hold_credit = '{'{0, 0}, '{0, 0}};
    drain(5000);
  endtask

  task automatic test_migrate();
    int line;
    int bank;
    int far_port;
    int third_port;
    longint loaded;
    longint flits;
    start_cluster();
    sb.home.latency = 4;

    // a read from another port right behind the migration
    for (int round = 0; round < 24; round++) begin
      line = make_line(600 + round, round);
      single(round % 4, OP_READ, line);
      bank = sb.model.lines[line].bank;
      far_port = (column_of(bank) + 2) % 4;
      third_port = (far_port + 1 + round % 3) % 4;
      begin
        l2c_request far = request(far_port, round % 2 ? OP_READ_OWN : OP_READ, line);
        wait_response(far);
      end

      // An idle cluster has every buffer free, so the line must move to the south bank.
      if (sb.model.lines[line].bank != near_column(far_port)) begin
        sb.fail($sformatf("far read of line %h in an idle cluster left it in bank %0d, expected bank %0d", line,
                          sb.model.lines[line].bank, near_column(far_port)));
      end
      void'(request(third_port, OP_READ, line));
      drain(2000);
    end
    sb.note($sformatf("migrate: %0d migrations with a read behind each", sb.model.migrations));

    // Migrate from the neighbouring bank of the row into a full set, so
    // that the MIGRATE packet arrives a few cycles after the INSTALL.
    for (int destination = 0; destination < 4; destination++) begin
      int set = 40 + destination;
      int neighbour = destination == 3 ? 2 : destination + 1;
      int evictions_before;
      cycles(40);
      fill_set(destination, OP_READ, 32'h2A_0000 + 32 * destination, set);
      line = make_line(32'h2B_0000 + destination, set);
      single(neighbour, OP_READ, line);
      evictions_before = sb.model.evictions;
      single(destination, OP_READ, line);
      drain(2000);
      if (sb.model.lines[line].bank != destination) begin
        sb.fail($sformatf("line %h did not move from bank %0d into bank %0d", line, neighbour, destination));
      end
      if (sb.model.evictions == evictions_before) sb.fail($sformatf("the install into full set %0d of bank %0d evicted nothing", set, destination));

      // every line of the set that stayed must still hit
      single(destination, OP_READ, line);
      for (int index = 0; index < 2 * WAYS; index++) single(destination, OP_READ, make_line(32'h2A_0000 + 32 * destination + index, set));
    end
    sb.note($sformatf("migrate: installs into full sets from the neighbouring bank done, %0d evictions", sb.model.evictions));
    sb.home.latency = 2;
    migrate_then_miss();
    sb.home.latency = 4;
    pinned_ways();

    // migrations while both links deliver batched fills
    working_set(30, 10, 40, 120);
    hot_percent = 50;
    own_percent = 20;
    depth = 3;
    traffic(1, 0);
    sb.measure = 1;
    for (int round = 0; round < 40; round++) begin
      sb.home.hold_all = 1;
      cycles(60);
      sb.home.hold_all = 0;
      cycles(20);
    end
    sb.measure = 0;
    traffic(0, 0);
    drain(20000);
    loaded = sb.rx_loaded[0] + sb.rx_loaded[1];
    flits = sb.rx_flits[0] + sb.rx_flits[1];
    sb.note($sformatf("migrate: %0d flits in %0d loaded link cycles, %0d cycles waiting for a busy bank, %0d migrations", flits, loaded,
                      sb.rx_waited[0] + sb.rx_waited[1], sb.model.migrations));
    if (flits == 0 || loaded > flits) sb.fail($sformatf("fill flits did not move one a cycle (%0d in %0d cycles)", flits, loaded));
    if (sb.model.migrations < 24) sb.fail("too few migrations");
    queued_reads();
    rows_behind_deep_stall();
    drain(3000);
    start_cluster();
    sb.home.latency = 4;
    fill_into_waiting_bank();
    end_run();
  endtask

  // Queue a packet that the cluster must drop and count
  function automatic void bogus(int link, int kind, int size, logic [9:0] field);
    l2c_packet packet = new;
    packet.vc = 1;
    packet.bogus = 1;
    for (int index = 0; index < size; index++) begin
      packet.flits.push_back(make_flit(kind, index == 0, index == size - 1, index == 0 ? field : 10'h0, 128'(index)));
    end
    sb.home.out[link].push(packet);
  endfunction

  // Send a WBACK of every index and epoch to every bank of an idle cluster,
  // where no victim entry is live, so each one is dropped and counted
  task automatic stray_wbacks();
    int drops_before = sb.drops_sent;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 2 * ENTRIES; index++) begin
        bogus(index % 2, KIND_WBACK, 1, sb.home.head_field(bank, index % ENTRIES, index / ENTRIES));
      end
      drain(2000);
    end
    sb.note($sformatf("ahb: %0d stray WBACKs dropped in an idle cluster", sb.drops_sent - drops_before));
  endtask

  // Send FILLs that match no live entry of their bank, first while the bank
  // waits for a FILL and then while the line waits for credits to leave as
  // DATA. Every one is dropped whole and leaves the bank as it was.
  task automatic stray_fills();
    int drops_before = sb.drops_sent;
    for (int round = 0; round < 8; round++) begin
      int port = round % 4;
      int core = 8 * port + 2 * (round / 4);
      int line = make_line(32'h0150_0000 + 64 * round, 30 + round);
      int earlier[2];
      l2c_fill fill;
      l2c_request item;
      l2c_request hits[2];
      for (int index = 0; index < 2; index++) begin
        earlier[index] = make_line(32'h0150_0000 + 64 * round + index + 1, 30 + round);
        idle_miss(port, OP_READ, earlier[index]);
      end
      drain(3000);
      cycles(30);

      // hold the FILL of a miss, and send one with the wrong epoch ahead of it
      sb.home.hold_line = line;
      item = sb.add(port, OP_READ, core, line);
      wait_response(item);
      while (!sb.model.fills[line].requested) cycles(1);
      fill = sb.model.fills[line];
      bogus(round % 2, KIND_FILL, 4, sb.home.head_field(fill.bank, fill.index, 1 - fill.epoch));

      // use up link 0's credits and the bank's buffer in the mesh stop with two hits
      sb.hold_credit[0][1] = 1;
      foreach (earlier[index]) hits[index] = sb.add(port, OP_READ, core, earlier[index]);
      foreach (hits[index]) wait_answer(hits[index], 300);
      cycles(20 + 3 * (round % 4));
      sb.home.hold_line = -1;
      while (!sb.model.fills[line].arrived) cycles(1);

      // one with another index and one with the wrong epoch while the line waits
      bogus(1 - round % 2, KIND_FILL, 4, sb.home.head_field(fill.bank, (fill.index + 1 + round % 7) % ENTRIES, fill.epoch));
      bogus(round % 2, KIND_FILL, 4, sb.home.head_field(fill.bank, fill.index, 1 - fill.epoch));
      cycles(80);
      sb.hold_credit[0][1] = 0;
      drain(3000);

      // a copy of the FILL after its entry was freed
      cycles(30);
      bogus(round % 2, KIND_FILL, 4, sb.home.head_field(fill.bank, fill.index, fill.epoch));
      drain(3000);

      // read every line back from the bank
      single(port, OP_READ, line);
      foreach (earlier[index]) single(port, OP_READ, earlier[index]);
    end
    sb.note($sformatf("ahb: %0d stray FILLs dropped around live fills", sb.drops_sent - drops_before));
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int line;
    int bank;
    int far_port;
    int migrations_before;
    start_cluster();

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    for (int counter = 0; counter < COUNTERS; counter++) reg_expect(REG_CE_COUNT + 12'(4 * counter), 32'h0, "counter");
    reg_expect(REG_INJECT, 32'h0, "INJECT");
    sb.note("ahb: reset values read");

    // read-only registers keep their values
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    set_migrate(0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0");

    // make the error and drop counters count, then clear them
    single(0, 3, make_line(7, 1));
    single(2, OP_INVAL, make_line(8, 1));
    // Send packets that match no transit entry, or have a kind that the
    // cluster does not take, on both links at once so that drops coincide.
    bogus(0, KIND_FILL, 4, 10'h02D);
    bogus(1, KIND_DATA, 1, 10'h010);
    cycles(40);
    bogus(0, KIND_WBACK, 1, 10'h03B);
    bogus(1, KIND_FREQ, 1, 10'h050);
    drain(2000);
    stray_wbacks();
    stray_fills();
    check_counters();
    reg_write(REG_CE_COUNT + 12'h10, 32'h0);
    reg_write(REG_CE_COUNT + 12'h0C, 32'h1234_5678);
    sb.model.clear_count(COUNT_ERR);
    sb.model.clear_count(COUNT_DROP);
    check_counters();
    sb.note("ahb: counters counted and cleared");

    // unmapped addresses and other sizes
    expect_error(0, 12'h00C, 3'd2, "read of 0x00C");
    expect_error(0, 12'h024, 3'd2, "read of 0x024");
    expect_error(0, 12'h034, 3'd2, "read of 0x034");
    expect_error(1, 12'h040, 3'd2, "write of 0x040");
    expect_error(0, 12'hFFC, 3'd2, "read of 0xFFC");
    expect_error(0, 12'h006, 3'd2, "read of 0x006");
    expect_error(0, REG_CTRL, 3'd0, "byte read of CTRL");
    expect_error(1, REG_CTRL, 3'd1, "halfword write of CTRL");
    expect_error(0, REG_ID, 3'd3, "doubleword read of ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL after refused writes");
    sb.note("ahb: refused transfers answered ERROR");

    // no migration while CTRL.MIGRATE is off, then migration again
    for (int round = 0; round < 8; round++) begin
      if (round == 4) set_migrate(1);
      line = make_line(700 + round, 50 + round);
      single(round % 4, OP_READ, line);
      bank = sb.model.lines[line].bank;
      far_port = (column_of(bank) + 2) % 4;
      migrations_before = sb.model.migrations;
      single(far_port, OP_READ, line);
      if (round >= 4 && sb.model.migrations == migrations_before) sb.fail("a far read with CTRL.MIGRATE on did not migrate in an idle cluster");
    end
    sb.note("ahb: CTRL.MIGRATE off and on");
    end_run();
  endtask

  // Slot rate of one bank and of one column

  localparam real SLOT_CYCLES_REQUIRED = 6.0;
  localparam int SLOT_READS = 300;
  localparam int SLOT_BUFFERS = 32;

  function automatic bit all_finished(l2c_request items[$]);
    foreach (items[index]) begin
      if (items[index].accepted_at < 0 || sb.by_tag.exists(items[index].tag)) return 0;
    end
    return 1;
  endfunction

  // Put lines into bank 5 by misses from port 1. A FILL held on its way
  // into bank 1 keeps that bank out of the fill bank choice meanwhile.
  task automatic north_lines(int lines[$]);
    l2c_request held;
    sb.home.hold_line = make_line(32'h0157_0000, 63);
    held = request(1, OP_READ, sb.home.hold_line);
    wait_response(held);
    foreach (lines[index]) settled(1, OP_READ, lines[index]);
    sb.home.hold_line = -1;
    wait_done(held);
  endtask

  // Read the lines from the four core ports in turn with every port's queue
  // full, and give the mean cycles between grants
  task automatic slot_reads(int lines[$], string figure);
    int issued[4] = '{0, 0, 0, 0};
    int hits_before = sb.model.hits;
    int start = sb.cycle;
    l2c_request items[$];
    real mean;

    // keep every queue full until each port has had its share
    sb.grant_count = 0;
    sb.line_span_max = 0;
    sb.measure = 1;
    while (items.size() < SLOT_READS || !all_finished(items)) begin
      for (int port = 0; port < 4; port++) begin
        while (issued[port] < SLOT_READS / 4 && sb.queue[port].size() < 4) begin
          int order = 4 * issued[port] + port;
          items.push_back(sb.add(port, OP_READ, 8 * port + order % 8, lines[order % lines.size()]));
          issued[port]++;
        end
      end
      cycles(1);
      if (sb.cycle - start > 20 * SLOT_READS) begin
        sb.fail($sformatf("slot rate: %0d reads for %s not finished in %0d cycles", SLOT_READS, figure, 20 * SLOT_READS));
        stop();
      end
    end
    sb.measure = 0;

    // report the figure and hold it to the slot rate
    if (sb.model.hits - hits_before != SLOT_READS || sb.grant_count != SLOT_READS) begin
      sb.fail($sformatf("slot rate: %0d of %0d reads for %s hit, %0d answers counted", sb.model.hits - hits_before, SLOT_READS, figure,
                        sb.grant_count));
    end
    mean = real'(sb.grant_last - sb.grant_first) / real'(sb.grant_count - 1);
    $display("FIGURE %s %0.4f", figure, mean);
    if (mean > SLOT_CYCLES_REQUIRED) begin
      sb.fail($sformatf("slot rate: %s %0.4f, above %0.1f cycles between grants with every slot a hit", figure, mean, SLOT_CYCLES_REQUIRED));
    end
    if (sb.line_span_max > 4) sb.fail($sformatf("line cycles: a DATA line took %0d cycles on its link in the %s run", sb.line_span_max, figure));
    sb.note($sformatf("slot rate: %s %0.4f over %0d hits, longest DATA %0d cycles", figure, mean, sb.grant_count, sb.line_span_max));
  endtask

  // Restart with routers of 32 buffers a virtual channel, then stream hits
  // from bank 5 alone and from both banks of column 1
  task automatic slot_rate();
    int north[$];
    int south[$];
    int column[$];
    u_link0.buffers = SLOT_BUFFERS;
    u_link1.buffers = SLOT_BUFFERS;
    start_cluster();
    set_migrate(0);
    sb.home.latency = 4;

    // place eight lines in bank 5 and four in bank 1, each in its own set
    for (int index = 0; index < 8; index++) north.push_back(make_line(32'h0156_0000 + index, index));
    for (int index = 0; index < 4; index++) south.push_back(make_line(32'h0156_0100 + index, 8 + index));
    north_lines(north);
    foreach (south[index]) idle_miss(1, OP_READ, south[index]);
    foreach (north[index]) begin
      if (sb.model.lines[north[index]].bank != 5) begin
        sb.fail($sformatf("slot rate: line %h went to bank %0d, expected bank 5", north[index], sb.model.lines[north[index]].bank));
        stop();
      end
    end
    drain(3000);
    sb.note("slot rate: eight lines in bank 5 and four in bank 1");

    slot_reads(north, "bank_slot_cycles");
    drain(3000);

    // alternate the banks of column 1
    for (int index = 0; index < 4; index++) begin
      column.push_back(south[index]);
      column.push_back(north[index]);
    end
    slot_reads(column, "column_slot_cycles");
    drain(3000);
  endtask

  task automatic test_slot_rate();
    slot_rate();
    end_run();
  endtask

  // Routers of 63 buffers and more

  // Wait until every request is answered and both links are quiet, and
  // report a hang without stopping, because the next round resets
  task automatic credit_settle(int count, string what, output bit quiet);
    int start = sb.cycle;
    string problem;
    quiet = 0;
    while (!quiet) begin
      cycles(1);
      problem = u_link0.idle_problem();
      if (problem == "") problem = u_link1.idle_problem();
      if (problem == "") problem = sb.model.idle_problem();
      quiet = sb.idle() && problem == "";
      if (!quiet && sb.cycle - start > 3000) begin
        sb.fail($sformatf("link credits: with %0d router buffers a virtual channel, %s hung: %0d requests open after 3000 cycles%s", count,
                          what, sb.by_tag.size() + sb.queue[0].size() + sb.queue[1].size() + sb.queue[2].size() + sb.queue[3].size() +
                          sb.queue[HOME_PORT].size(), problem == "" ? "" : {", ", problem}));
        return;
      end
    end
  endtask

  // Count the DATA packets for a link that were answered before a cycle and have not left
  function automatic int data_waiting(int link, int answered_by);
    int waiting = 0;
    foreach (sb.expected[tag]) begin
      if (sb.expected[tag].core % 2 == link && sb.expected[tag].version_known && sb.by_tag.exists(tag) &&
          sb.by_tag[tag].accepted_at < answered_by) begin
        waiting++;
      end
    end
    return waiting;
  endfunction

  // Reset clk_l2 alone with the routers advertising count buffers, then
  // misses, hits, invalidations and credit stalls
  task automatic credit_round(int count);
    int lines[$];
    int start;
    int waiting;
    int held;
    bit quiet;
    u_link0.buffers = count;
    u_link1.buffers = count;
    u_link0.most_used = 0;
    u_link1.most_used = 0;

    // reset clk_l2 alone for five cycles
    @(negedge clk_l2);
    #0.1;
    rst_l2_n = 1'b0;
    sb.reset_l2();
    cycles(5);
    #0.3;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    rst_l2_n = 1'b1;
    released_at = sb.cycle;
    sb.reset_l2();
    sb.note($sformatf("link credits: rst_l2_n released, routers advertise %0d buffers a virtual channel", count));

    // wait for the SYNC exchange
    start = sb.cycle;
    while (!(sb.synced && core_req_ready == 4'hF && hdir_req_ready)) begin
      cycles(1);
      if (sb.cycle - start > 3000) begin
        sb.fail($sformatf("link credits: with %0d router buffers a virtual channel, request ports not ready 3000 cycles after rst_l2_n (SYNC from the cluster %0d, answers %0d)",
                          count, sb.sync_sent, sb.sync_arrivals));
        return;
      end
    end

    // misses, then hits that migrate, from every port in turn
    for (int index = 0; index < 16; index++) lines.push_back(make_line(32'h0166_0000 + 16 * count + index, 32 + index));
    foreach (lines[index]) void'(request(index % 4, index % 3 == 0 ? OP_READ_OWN : OP_READ, lines[index]));
    credit_settle(count, "misses", quiet);
    if (!quiet) return;
    foreach (lines[index]) void'(request((index + 2) % 4, OP_READ, lines[index]));
    credit_settle(count, "hits", quiet);
    if (!quiet) return;

    // write back the dirty lines
    foreach (lines[index]) if (index % 3 == 0) void'(request(HOME_PORT, OP_INVAL, lines[index]));
    credit_settle(count, "invalidations", quiet);
    if (!quiet) return;

    // hold both links' DATA credits while the ports ask for the lines again
    sb.hold_credit = '{'{0, 1}, '{0, 1}};
    for (int round = 0; round < 4; round++) foreach (lines[index]) void'(request((index + round) % 4, OP_READ, lines[index]));
    cycles(300);
    sb.hold_credit = '{'{0, 0}, '{0, 0}};
    credit_settle(count, "reads after a credit stall", quiet);
    if (!quiet) return;
    sb.note($sformatf("link credits: %0d buffers, at most %0d and %0d flits held in the routers of links 0 and 1", count,
                      u_link0.most_used, u_link1.most_used));

    // Withhold link 0's DATA credits while even cores read every line. A
    // credit lost at the top of the count never comes back, so DATA that
    // still waits at the end must find 60 flits sent, fifteen lines in 63 credits.
    u_link0.most_used = 0;
    sb.hold_credit[0][1] = 1;
    for (int round = 0; round < 3; round++) begin
      foreach (lines[index]) void'(sb.add(index % 4, OP_READ, 8 * (index % 4) + 2 * round, lines[index]));
    end
    cycles(300);
    waiting = data_waiting(0, sb.cycle - 100);
    held = u_link0.most_used;
    sb.hold_credit[0][1] = 0;
    if (waiting > 0 && held < 60) begin
      sb.fail($sformatf("link credits: with %0d router buffers link 0 took %0d flits while its DATA credits were held and %0d DATA packets waited, expected 60",
                        count, held, waiting));
    end
    credit_settle(count, "reads after a stall of link 0", quiet);
    if (!quiet) return;
    sb.note($sformatf("link credits: %0d buffers, %0d flits held on link 0 alone with %0d DATA packets waiting", count, held, waiting));
  endtask

  task automatic link_credits();
    int counts[4] = '{63, 64, 65, 200};
    traffic(0, 0);
    drain(20000);
    foreach (counts[index]) credit_round(counts[index]);
  endtask

  task automatic test_link_credits();
    start_cluster();
    link_credits();
    end_run();
  endtask

  // SYNC answers of an exchange that a clk_l2 reset cut

  bit open_reported;

  // Queue a home SYNC answer that is still in the mesh, ahead of every packet
  // on its link. The cluster must drop it, so it counts as a drop.
  function automatic l2c_packet stale_sync(int link, logic [3:0] number);
    l2c_packet packet = new;
    packet.vc = 1;
    packet.link = link;
    packet.bogus = 1;
    packet.first_cycle = -1;
    packet.flits.push_back(make_flit(KIND_SYNC, 1, 1, '0, 128'(number)));
    sb.home.out[link].entries.push_front(packet);
    return packet;
  endfunction

  // Queue a READ on every core port and an INVAL at the front of the home port
  function automatic void first_requests(output l2c_request inval);
    open_reported = 0;
    for (int port = 0; port < 4; port++) void'(request(port, OP_READ, lines_all[$urandom_range(lines_all.size() - 1)]));
    inval = request(HOME_PORT, OP_INVAL, lines_all[$urandom_range(lines_all.size() - 1)]);
    repeat (sb.queue[HOME_PORT].size() - 1) sb.queue[HOME_PORT].rotate();
  endfunction

  // Reset clk_l2 alone for five cycles, then queue the first requests
  task automatic short_reset(output l2c_request inval);
    traffic(0, 0);
    @(negedge clk_l2);
    #0.1;
    rst_l2_n = 1'b0;
    sb.reset_l2();
    cycles(5);
    #0.3;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    rst_l2_n = 1'b1;
    released_at = sb.cycle;
    sb.reset_l2();
    first_requests(inval);
  endtask

  // Reset both domains together: rst_fab_n falls, rst_l2_n falls one to five
  // clk_l2 cycles later and stays low for 12 to 20 cycles, and rst_l2_n rises
  // before rst_fab_n. Then queue the first requests.
  task automatic both_reset(output l2c_request inval);
    int lead = $urandom_range(5, 1);
    int low = $urandom_range(20, 12);
    traffic(0, 0);
    @(negedge clk_l2);
    #0.1;
    rst_fab_n = 1'b0;
    cycles(lead);
    #0.1;
    rst_l2_n = 1'b0;
    sb.reset_l2();
    cycles(low);
    #0.3;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    rst_l2_n = 1'b1;
    released_at = sb.cycle;
    sb.reset_l2();
    repeat (2) @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b1;
    sb.note($sformatf("SYNC exchange: rst_fab_n low, rst_l2_n low %0d cycles later for %0d cycles, rst_fab_n released after rst_l2_n",
                      lead, low));
    first_requests(inval);
  endtask

  // Report a port that is ready before both answers to the cluster's SYNC have arrived
  function automatic void check_closed(string phase);
    if (open_reported || sb.synced || (core_req_ready == 0 && !hdir_req_ready)) return;
    open_reported = 1;
    sb.fail($sformatf("SYNC exchange (%s): request port ready %0d cycles after rst_l2_n rose, before both answers to the cluster's SYNC arrived (the cluster's SYNC %s)",
                      phase, sb.cycle - released_at,
                      sb.sync_sent ? $sformatf("left %0d cycles after the release", sb.sync_sent_at - released_at) : "had not left"));
  endfunction

  task automatic await_answers(string phase);
    int start = sb.cycle;
    while (!(sb.synced && core_req_ready == 4'hF && hdir_req_ready)) begin
      cycles(1);
      check_closed(phase);
      if (sb.cycle - start > 3000) begin
        sb.fail($sformatf("SYNC exchange (%s): request ports not ready 3000 cycles after the release (SYNC from the cluster %0d, answers %0d)",
                          phase, sb.sync_sent, sb.sync_arrivals));
        stop();
      end
    end
  endtask

  // Check the first access of every port, the INVAL taken with it, the
  // exchange number, and that each stale answer arrived in time to matter
  task automatic check_exchange(string phase, l2c_request inval, logic [3:0] cut_number, l2c_packet stale[2], int stale_before);
    cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      if (sb.first_accept[port] != first_ready_cycle[port]) begin
        sb.fail($sformatf("SYNC exchange (%s): port %0d took its first request in cycle %0d, but was ready from cycle %0d", phase, port,
                          sb.first_accept[port], first_ready_cycle[port]));
      end
    end
    if (u_link1.exchange_number != cut_number + 4'd1) begin
      sb.fail($sformatf("SYNC exchange (%s): the cluster's SYNC after the clk_l2 reset carries number %0d, the exchange that the reset cut carried %0d",
                        phase, u_link1.exchange_number, cut_number));
    end
    foreach (stale[link]) begin
      if (stale[link].first_cycle < 0 || stale[link].first_cycle > stale_before) begin
        sb.fail($sformatf("SYNC exchange (%s): the stale answer on link %0d reached the cluster in cycle %0d, expected by cycle %0d", phase, link,
                          stale[link].first_cycle, stale_before));
      end
    end

    // The home ends at the cluster's SYNC every INVAL taken before it, so such an INVAL would be answered twice.
    wait_response(inval);
    if (inval.accepted_at <= sb.sync_sent_at) begin
      sb.fail($sformatf("SYNC exchange (%s): INVAL of line %h taken in cycle %0d, before the cluster's SYNC reached the home in cycle %0d, is ended by the home and answered by the cluster",
                        phase, inval.line, inval.accepted_at, sb.sync_sent_at));
    end
    sb.note($sformatf("SYNC exchange (%s): number %0d after %0d, SYNC left %0d cycles after the release, ports ready after %0d, INVAL taken in cycle %0d",
                      phase, u_link1.exchange_number, cut_number, sb.sync_sent_at - released_at, sb.synced_at - released_at,
                      inval.accepted_at));
  endtask

  task automatic stale_answers();
    logic [3:0] cut_number;
    l2c_request inval;
    l2c_packet stale[2];
    sb.home.latency = 8;

    // Answers of the cut exchange arrive once the walk has ended, while
    // link 1's router still keeps its buffers and the new SYNC can't leave.
    traffic(1, 1);
    cycles(800);
    cut_number = u_link1.exchange_number;
    u_link1.advertise_after = 300;
    short_reset(inval);
    foreach (stale[link]) stale[link] = stale_sync(link, cut_number);
    await_answers("answers of the cut exchange before the new SYNC");
    u_link1.advertise_after = 0;
    check_exchange("answers of the cut exchange before the new SYNC", inval, cut_number, stale, sb.sync_sent_at);
    drain(5000);
    check_counters();

    // A stale answer just after the new SYNC has left, with the home's own
    // answers held; then the same after both resets together cut the
    // exchange that follows a reset of both, as the first one after power-on
    for (int both = 0; both < 2; both++) begin
      string phase = both ? "stale answer after a reset of both domains" : "stale answer after the new SYNC";
      if (both) start_cluster();
      traffic(1, 1);
      cycles(800);
      cut_number = u_link1.exchange_number;
      sb.home.hold_sync = 1;
      if (both) both_reset(inval);
      else short_reset(inval);
      stale_after_sync(phase, inval, cut_number);
    end
  endtask

  // Wait for the cluster's new SYNC, queue an answer of the cut exchange on
  // each link, then let the home answer the new SYNC
  task automatic stale_after_sync(string phase, l2c_request inval, logic [3:0] cut_number);
    l2c_packet stale[2];
    int start = sb.cycle;
    while (!sb.sync_sent) begin
      cycles(1);
      check_closed(phase);
      if (sb.cycle - start > 3000) begin
        sb.fail($sformatf("SYNC exchange (%s): the cluster sent no SYNC after the reset", phase));
        stop();
      end
    end
    foreach (stale[link]) stale[link] = stale_sync(link, cut_number);
    repeat (60) begin
      cycles(1);
      check_closed(phase);
    end
    u_link1.answer_held_sync();
    await_answers(phase);
    check_exchange(phase, inval, cut_number, stale, sb.sync_sent_at + 20);
    drain(5000);
    check_counters();
  endtask

  task automatic test_stale_sync();
    start_cluster();
    working_set(8, 6, 40, 60);
    hot_percent = 20;
    own_percent = 40;
    depth = 3;
    stale_answers();
    end_run();
  endtask

  // Pick the run

  function automatic string test_name();
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    return test;
  endfunction

  // Set up the run inside the block of its test, because initial blocks start in no fixed order
  function automatic bit chosen(string name);
    int seed = 1;
    if (test_name() != name) return 0;
    sb = new;
    l2_reset_edges = 0;
    ready_rule_broken = 0;
    foreach (first_ready_cycle[port]) first_ready_cycle[port] = -1;
    foreach (traffic_on[port]) traffic_on[port] = 0;
    depth = 2;
    hot_percent = 0;
    own_percent = 0;
    sb.trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[0] test %s, clk_l2 period %0.3f ns", name, period_ns);
    return 1;
  endfunction

  // Start each test from its own block. Verilator inlines every task into its caller, and one block that called
  // every test became a single C++ function that took half an hour to compile.
  initial if (chosen("workload")) test_workload();
  initial if (chosen("outbound")) test_outbound();
  initial if (chosen("reset_l2")) test_reset_l2();
  initial if (chosen("reset_fab")) test_reset_fab();
  initial if (chosen("ecc")) test_ecc();
  initial if (chosen("backpressure")) test_backpressure();
  initial if (chosen("dirty_evict")) test_dirty_evict();
  initial if (chosen("inval_race")) test_inval_race();
  initial if (chosen("same_set")) test_same_set();
  initial if (chosen("migrate")) test_migrate();
  initial if (chosen("ahb")) test_ahb();
  initial if (chosen("slot_rate")) test_slot_rate();
  initial if (chosen("link_credits")) test_link_credits();
  initial if (chosen("stale_sync")) test_stale_sync();
`ifdef L2C_SRAM_BACKDOOR
  initial if (chosen("stored_errors")) test_stored_errors();
`endif

  // Fail a name that no block above starts
  function automatic bit known(string test);
`ifdef L2C_SRAM_BACKDOOR
    if (test == "stored_errors") return 1;
`endif
    return test inside {"workload", "outbound", "reset_l2", "reset_fab", "ecc", "backpressure", "dirty_evict",
                        "inval_race", "same_set", "migrate", "ahb", "slot_rate", "link_credits", "stale_sync"};
  endfunction

  initial if (!known(test_name()) && chosen(test_name())) begin
    sb.fail($sformatf("unknown test %s", test_name()));
    stop();
  end

endmodule
