// Spine smoke test

`timescale 1ps / 1ps

module spine_smoke_tb;

  import l2c_pkg::*;

  localparam int BANKS = 8;

  logic           clk_l2 = 1'b0;
  logic           clk_fab = 1'b0;
  logic           rst_l2_n = 1'b0;
  logic           rst_fab_n = 1'b0;
  logic [35:0]    scan_out;
  logic [3:0]     core_req_valid = '0;
  logic [3:0]     core_req_ready;
  logic [191:0]   core_req_data = '0;
  logic [3:0]     core_rsp_valid;
  logic [3:0]     core_rsp_hit;
  logic [3:0]     core_rsp_error;
  logic [11:0]    core_rsp_bank;
  logic [127:0]   core_rsp_sharers;
  logic [39:0]    core_rsp_tag;
  logic           hdir_req_valid = 1'b0;
  logic           hdir_req_ready;
  logic [47:0]    hdir_req_data = '0;
  logic           hdir_rsp_valid;
  logic           hdir_rsp_hit;
  logic           hdir_rsp_error;
  logic           hdir_rsp_wb;
  logic [2:0]     hdir_rsp_bank;
  logic [31:0]    hdir_rsp_sharers;
  logic [9:0]     hdir_rsp_tag;
  logic [1:0]     tx_valid;
  logic [1:0]     tx_vc;
  logic [1:0][143:0] tx_flit;
  logic [1:0][1:0] tx_credit = '0;
  logic [1:0]     rx_valid = '0;
  logic [1:0]     rx_vc = '0;
  logic [1:0][143:0] rx_flit = '0;
  logic [1:0][1:0] rx_credit;
  logic           ahb_hsel = 1'b0;
  logic [11:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready;
  logic           hready_hold = 1'b0;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;

  int errors = 0;
  int forked_done;

  assign ahb_hready = ahb_hreadyout && !hready_hold;

  always #588 clk_l2 = !clk_l2;
  always #2500 clk_fab = !clk_fab;

  l2c_cluster #(.BANKS(BANKS)) dut (
    .clk_l2(clk_l2),
    .rst_l2_n(rst_l2_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_data(core_req_data),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_hit(core_rsp_hit),
    .core_rsp_error(core_rsp_error),
    .core_rsp_bank(core_rsp_bank),
    .core_rsp_sharers(core_rsp_sharers),
    .core_rsp_tag(core_rsp_tag),
    .hdir_req_valid(hdir_req_valid),
    .hdir_req_ready(hdir_req_ready),
    .hdir_req_data(hdir_req_data),
    .hdir_rsp_valid(hdir_rsp_valid),
    .hdir_rsp_hit(hdir_rsp_hit),
    .hdir_rsp_error(hdir_rsp_error),
    .hdir_rsp_wb(hdir_rsp_wb),
    .hdir_rsp_bank(hdir_rsp_bank),
    .hdir_rsp_sharers(hdir_rsp_sharers),
    .hdir_rsp_tag(hdir_rsp_tag),
    .mesh0_tx_valid(tx_valid[0]),
    .mesh0_tx_vc(tx_vc[0]),
    .mesh0_tx_flit(tx_flit[0]),
    .mesh0_tx_credit(tx_credit[0]),
    .mesh0_rx_valid(rx_valid[0]),
    .mesh0_rx_vc(rx_vc[0]),
    .mesh0_rx_flit(rx_flit[0]),
    .mesh0_rx_credit(rx_credit[0]),
    .mesh1_tx_valid(tx_valid[1]),
    .mesh1_tx_vc(tx_vc[1]),
    .mesh1_tx_flit(tx_flit[1]),
    .mesh1_tx_credit(tx_credit[1]),
    .mesh1_rx_valid(rx_valid[1]),
    .mesh1_rx_vc(rx_vc[1]),
    .mesh1_rx_flit(rx_flit[1]),
    .mesh1_rx_credit(rx_credit[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("[%0t] ok    %s", $time, what);
    end else begin
      $display("[%0t] FAIL  %s", $time, what);
      errors++;
    end
  endtask

  // Neighbour routers: count the cluster's credits and log its flits
  int rx_credits [2][2];
  int sent_flits [2];
  logic [143:0] sent_log [2][$];
  logic sent_vc_log [2][$];
  bit home_sync_seen = 1'b0;
  logic [3:0] exchange_number = '0;
  bit sync_payload_clean = 1'b1;

  always @(negedge clk_l2) begin
    for (int link = 0; link < 2; link++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (rx_credit[link][channel]) begin
          rx_credits[link][channel]++;
        end
      end
      if (tx_valid[link]) begin
        sent_flits[link]++;
        sent_log[link].push_back(tx_flit[link]);
        sent_vc_log[link].push_back(tx_vc[link]);
        if (tx_flit[link][142:140] == KIND_SYNC && link == 1) begin
          home_sync_seen = 1'b1;
          exchange_number = tx_flit[link][3:0];
          sync_payload_clean = tx_flit[link][127:4] == '0;
        end
      end
    end
  end

  // Return one credit for every flit taken, three cycles later
  logic [1:0][1:0] credit_pipe [3];

  always @(posedge clk_l2) begin
    logic [1:0][1:0] fresh;
    for (int link = 0; link < 2; link++) begin
      fresh[link] = '0;
      if (tx_valid[link]) begin
        fresh[link][tx_vc[link]] = 1'b1;
      end
    end
    if (!rst_l2_n) begin
      fresh = '0;
    end
    credit_pipe[2] <= rst_l2_n ? credit_pipe[1] : '0;
    credit_pipe[1] <= rst_l2_n ? credit_pipe[0] : '0;
    credit_pipe[0] <= fresh;
  end

  logic [1:0][1:0] advertise = '0;
  assign tx_credit = credit_pipe[2] | advertise;

  // Send one flit into the cluster at the next edge
  task automatic receive_flit(input int link, input bit channel, input logic [143:0] flit);
    @(negedge clk_l2);
    rx_valid[link] = 1'b1;
    rx_vc[link] = channel;
    rx_flit[link] = flit;
    @(negedge clk_l2);
    rx_valid[link] = 1'b0;
  endtask

  // Responses seen at the core and home ports
  typedef struct packed {
    logic       hit;
    logic       error;
    logic [2:0] bank;
    logic [31:0] sharers;
    logic [9:0] tag;
  } response_t;

  response_t core_responses [4][$];
  response_t home_responses [$];
  logic home_wb [$];

  int cycle = 0;
  int response_total = 0;
  int first_response = 0;
  int last_response = 0;

  always @(negedge clk_l2) begin
    cycle++;
    for (int port = 0; port < 4; port++) begin
      if (core_rsp_valid[port]) begin
        if (core_rsp_hit[port] && core_rsp_tag[10*port+:10] < 10'd6) begin
          if (response_total == 0) begin
            first_response = cycle;
          end
          last_response = cycle;
          response_total++;
        end
        core_responses[port].push_back({core_rsp_hit[port], core_rsp_error[port], core_rsp_bank[3*port+:3],
          core_rsp_sharers[32*port+:32], core_rsp_tag[10*port+:10]});
      end
    end
    if (hdir_rsp_valid) begin
      home_responses.push_back({hdir_rsp_hit, hdir_rsp_error, hdir_rsp_bank, hdir_rsp_sharers, hdir_rsp_tag});
      home_wb.push_back(hdir_rsp_wb);
    end
  end

  // Note the victim entries still live when an INVAL is launched
  int inval_launches = 0;
  logic [7:0] victims_at_inval = '0;

  always @(negedge clk_l2) begin
    if (dut.u_search_hub.bcast_slot && dut.u_search_hub.bcast_valid && dut.u_search_hub.bcast_op == OP_INVAL) begin
      inval_launches++;
      victims_at_inval = dut.u_search_hub.u_transit_table.live & dut.u_search_hub.u_transit_table.victim;
    end
  end

  // Drive one request through a core port's valid/ready handshake
  task automatic core_request(input int port, input logic [1:0] op, input logic [4:0] core,
                              input logic [9:0] tag, input logic [30:0] line);
    @(negedge clk_l2);
    core_req_valid[port] = 1'b1;
    core_req_data[48*port+:48] = {op, core, tag, line};
    while (!core_req_ready[port]) begin
      @(negedge clk_l2);
    end
    @(negedge clk_l2);
    core_req_valid[port] = 1'b0;
  endtask

  // Keep valid high and present the next request after each transfer
  task automatic core_burst(input int port, input int count, input logic [9:0] tag, input logic [30:0] line);
    int sent;
    sent = 0;
    @(negedge clk_l2);
    core_req_valid[port] = 1'b1;
    core_req_data[48*port+:48] = {OP_READ, 5'd4, tag, line};
    while (sent < count) begin
      if (core_req_ready[port]) begin
        sent++;
      end
      @(negedge clk_l2);
      if (sent == count) begin
        core_req_valid[port] = 1'b0;
      end else begin
        core_req_data[48*port+:48] = {OP_READ, 5'd4, tag + 10'(sent), line + 31'(sent)};
      end
    end
  endtask

  task automatic home_request(input logic [1:0] op, input logic [9:0] tag, input logic [30:0] line);
    @(negedge clk_l2);
    hdir_req_valid = 1'b1;
    hdir_req_data = {op, 5'd0, tag, line};
    while (!hdir_req_ready) begin
      @(negedge clk_l2);
    end
    @(negedge clk_l2);
    hdir_req_valid = 1'b0;
  endtask

  task automatic wait_response(input int port, output response_t response);
    int waited;
    waited = 0;
    while (core_responses[port].size() == 0 && waited < 200) begin
      @(negedge clk_l2);
      waited++;
    end
    if (core_responses[port].size() == 0) begin
      response = '0;
      check(1'b0, $sformatf("response on core port %0d", port));
    end else begin
      response = core_responses[port].pop_front();
    end
  endtask

  // Run one AHB-Lite transfer from this falling edge, with hready looped
  // back from hreadyout. Outputs are sampled on falling edges, where the
  // slave's rising-edge registers have settled.
  int ahb_waits;
  bit ahb_okay_waits;
  bit ahb_error_first;

  task automatic ahb_transfer_now(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  input logic [31:0] write_data, output logic [31:0] read_data,
                                  output logic response);
    int cycles;
    ahb_waits = 0;
    ahb_okay_waits = 1'b1;
    ahb_error_first = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = ~write_data;
    cycles = 0;
    while (!ahb_hready && cycles < 400 && rst_fab_n) begin
      @(negedge clk_fab);
      cycles++;
    end
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (!ahb_hreadyout && ahb_waits < 400 && rst_fab_n) begin
      ahb_error_first = ahb_hresp;
      if (ahb_hresp) begin
        ahb_okay_waits = 1'b0;
      end
      @(negedge clk_fab);
      ahb_waits++;
    end
    if (!rst_fab_n) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else if (cycles >= 400 || ahb_waits >= 400) begin
      check(1'b0, $sformatf("AHB transfer at 0x%03x ends", address));
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic response);
    @(negedge clk_fab);
    ahb_transfer_now(write, address, size, write_data, read_data, response);
  endtask

  // Run a write in its own process, so that a reset can cut it short
  bit          background_go = 1'b0;
  bit          background_done = 1'b0;
  logic [11:0] background_address;
  logic [31:0] background_data;
  logic        background_fault;
  bit          background_first;

  initial begin
    logic [31:0] unused;
    forever begin
      while (!background_go) @(negedge clk_fab);
      background_go = 1'b0;
      ahb_transfer(1'b1, background_address, 3'd2, background_data, unused, background_fault);
      background_first = ahb_error_first;
      background_done = 1'b1;
    end
  end

  task automatic ahb_background_write(input logic [11:0] address, input logic [31:0] data);
    background_address = address;
    background_data = data;
    background_done = 1'b0;
    background_go = 1'b1;
  endtask

  // Expect the two-cycle ERROR for a refused transfer
  task automatic ahb_refused(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic        fault;
    ahb_transfer(write, address, size, 32'h0, data, fault);
    check(fault && ahb_error_first, $sformatf("%s answers the two-cycle ERROR", what));
  endtask

  // Expect a zero-wait OKAY on every edge for a few cycles
  task automatic ahb_expect_idle(input int count, input string what);
    bit quiet;
    quiet = 1'b1;
    repeat (count) begin
      @(negedge clk_fab);
      if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        quiet = 1'b0;
      end
    end
    check(quiet, what);
  endtask

  // Count clk_fab edges since rst_fab_n rose, and note hreadyout low after
  // the first edge of a clk_fab reset until the first access that follows
  int  fab_release_edges = 0;
  bit  fab_reset_watch = 1'b0;
  int  fab_reset_low = 0;

  always @(posedge clk_fab) begin
    fab_release_edges = rst_fab_n ? fab_release_edges + 1 : 0;
    if (!rst_fab_n) begin
      fab_reset_watch = 1'b1;
    end
  end

  always @(negedge clk_fab) begin
    if (fab_reset_watch && ahb_hreadyout !== 1'b1) begin
      fab_reset_low++;
    end
  end

  // Keep the bus idle until the falling edge before the fourth clk_fab edge
  // after rst_fab_n rises, the first address phase that the port takes
  // whether or not the release met the synchronizer's setup
  task automatic ahb_wait_fab_release();
    while (!rst_fab_n || fab_release_edges < 3) begin
      @(negedge clk_fab);
    end
    $display("[%0t] first access after rst_fab_n, address phase at clk_fab edge %0d", $time, fab_release_edges + 1);
    check(fab_reset_low == 0, $sformatf("HREADYOUT high from the first clk_fab edge of the reset to the first access (%0d cycles low)",
      fab_reset_low));
    fab_reset_watch = 1'b0;
    fab_reset_low = 0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    ahb_transfer(1'b0, address, 3'd2, '0, data, response);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic response);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, 3'd2, data, unused, response);
  endtask

  function automatic int count_kind(input int link, input logic [2:0] kind);
    int found;
    found = 0;
    foreach (sent_log[link][index]) begin
      if (sent_log[link][index][139] && sent_log[link][index][142:140] == kind) begin
        found++;
      end
    end
    return found;
  endfunction

  // Check that every packet on a link went out in consecutive cycles
  int gaps = 0;
  logic [1:0] in_packet = '0;

  always @(negedge clk_l2) begin
    for (int link = 0; link < 2; link++) begin
      if (in_packet[link] && !tx_valid[link]) begin
        gaps++;
      end
      if (tx_valid[link]) begin
        in_packet[link] = !tx_flit[link][138];
      end
    end
  end

  // Advertise the neighbours' buffers and answer the cluster's SYNC
  task automatic link_bring_up(input bit verbose);
    logic [3:0] previous_number;
    previous_number = exchange_number;
    home_sync_seen = 1'b0;
    for (int link = 0; link < 2; link++) begin
      rx_credits[link][0] = 0;
      rx_credits[link][1] = 0;
    end
    for (int step = 0; step < 5; step++) begin
      @(negedge clk_l2);
      advertise = '1;
      @(negedge clk_l2);
      advertise = '0;
    end
    $display("spine smoke: SYNC exchange");
    for (int step = 0; step < 200 && !home_sync_seen; step++) begin
      @(negedge clk_l2);
    end
    check(home_sync_seen, "SYNC sent to the home on link 1");
    check(sync_payload_clean, "SYNC payload holds only the exchange number");
    if (verbose) begin
      check(sent_vc_log[1].size() == 1 && sent_vc_log[1][0] == VC_REQUEST, "SYNC on virtual channel 0");
    end else begin
      check(exchange_number == previous_number + 4'd1,
        $sformatf("exchange number advanced from %0d to %0d", previous_number, exchange_number));
    end
    repeat (10) @(negedge clk_l2);
    check(rx_credits[0][0] == 5 && rx_credits[0][1] == 5 && rx_credits[1][0] == 5 && rx_credits[1][1] == 5,
      $sformatf("five receive credits advertised per link and channel (%0d %0d %0d %0d)",
      rx_credits[0][0], rx_credits[0][1], rx_credits[1][0], rx_credits[1][1]));
    check(core_req_ready == '0, "core ports not ready before the home's SYNC");

    // Echo the exchange number in both answers
    receive_flit(0, VC_RESPONSE, {1'b0, KIND_SYNC, 1'b1, 1'b1, 6'd0, 4'd0, 124'd0, exchange_number});
    repeat (5) @(negedge clk_l2);
    check(core_req_ready == '0, "core ports not ready after one SYNC");
    receive_flit(1, VC_RESPONSE, {1'b0, KIND_SYNC, 1'b1, 1'b1, 6'd0, 4'd0, 124'd0, exchange_number});
    repeat (5) @(negedge clk_l2);
    check(core_req_ready == 4'hf && hdir_req_ready, "request ports ready after both SYNCs");
    check(rx_credits[0][1] == 6 && rx_credits[1][1] == 6, "SYNC buffers returned as credits");
  endtask

  initial begin
    response_t    response;
    realtime      response_time;
    logic [31:0]  data;
    logic         fault;
    logic [31:0]  kept_count;

    $display("spine smoke: reset");
    repeat (8) @(posedge clk_l2);
    rst_l2_n = 1'b1;
    rst_fab_n = 1'b1;

    // Register access during the walk, at the first edge allowed after rst_fab_n
    $display("spine smoke: AHB during the walk");
    ahb_wait_fab_release();
    ahb_transfer_now(1'b0, 12'h000, 3'd2, '0, data, fault);
    check(fault == 1'b1 && ahb_error_first && ahb_waits >= 1,
      $sformatf("ID read during the walk answers the two-cycle ERROR after %0d wait states", ahb_waits));
    check(core_req_ready == '0 && hdir_req_ready == 1'b0, "request ports not ready during the walk");

    link_bring_up(1'b1);

    // Reset values
    $display("spine smoke: AHB reset values");
    ahb_read(12'h000, data, fault);
    check(!fault && data == 32'h4C32_0108, $sformatf("ID reads 0x%08x after the walk", data));
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "CTRL reads its reset value 1");
    for (int offset = 'h10; offset <= 'h20; offset += 4) begin
      ahb_read(12'(offset), data, fault);
      check(!fault && data == 32'h0, $sformatf("counter at 0x%03x reads 0 after reset", offset));
    end
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h0, "INJECT reads 0 after reset");

    // Registers across the handshake
    $display("spine smoke: registers");
    ahb_read(12'h000, data, fault);
    check(!fault && data == 32'h4C32_0108, $sformatf("ID reads 0x%08x", data));
    ahb_read(12'h008, data, fault);
    check(!fault && data == 32'h1, "STATUS.SYNCED set");
    ahb_write(12'h004, 32'h0, fault);
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h0, "CTRL written and read back");
    ahb_write(12'h004, 32'h1, fault);
    ahb_read(12'h00C, data, fault);
    check(fault, "unmapped offset answers ERROR");
    ahb_transfer(1'b0, 12'h000, 3'd0, '0, data, fault);
    check(fault, "byte transfer answers ERROR");

    // AHB-Lite transfer rules
    $display("spine smoke: AHB-Lite protocol");
    ahb_expect_idle(4, "HREADYOUT high and HRESP low with no slave selected");
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b00;
    ahb_expect_idle(3, "IDLE transfers get a zero-wait OKAY");
    ahb_htrans = 2'b01;
    ahb_expect_idle(3, "BUSY transfers get a zero-wait OKAY");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h0;
    ahb_expect_idle(3, "NONSEQ without HSEL gets a zero-wait OKAY");
    ahb_hsel = 1'b1;
    hready_hold = 1'b1;
    repeat (3) @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hready_hold = 1'b0;
    ahb_expect_idle(3, "address phase with HREADY low is not taken");
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "CTRL unchanged by the writes that were not taken");

    ahb_read(12'h000, data, fault);
    check(!fault && ahb_okay_waits && ahb_waits >= 1 && data == 32'h4C32_0108,
      $sformatf("read ends OKAY after %0d wait states with HRESP low", ahb_waits));
    ahb_write(12'h004, 32'h0, fault);
    check(!fault && ahb_okay_waits && ahb_waits >= 1, "write ends OKAY after wait states");
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h0, "write data taken from HWDATA in the data phase");

    // Pipeline a read behind a write, with its address phase in the write's last cycle
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h004;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hwdata = 32'h1;
    ahb_hwrite = 1'b0;
    check(ahb_hreadyout == 1'b0, "HREADYOUT low in the first data-phase cycle");
    while (!ahb_hreadyout) @(negedge clk_fab);
    check(ahb_hresp == 1'b0, "pipelined write ends OKAY");
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(ahb_hreadyout == 1'b0, "pipelined read gets a wait state");
    while (!ahb_hreadyout) @(negedge clk_fab);
    check(ahb_hresp == 1'b0 && ahb_hrdata == 32'h1, $sformatf("pipelined read sees the write, 0x%08x", ahb_hrdata));

    // Refused addresses and sizes
    ahb_refused(1'b0, 12'h00C, 3'd2, "read of 0x00C");
    ahb_refused(1'b0, 12'h024, 3'd2, "read of 0x024");
    ahb_refused(1'b0, 12'h034, 3'd2, "read of 0x034");
    ahb_refused(1'b1, 12'h040, 3'd2, "write of 0x040");
    ahb_refused(1'b1, 12'h404, 3'd2, "write of 0x404");
    ahb_refused(1'b0, 12'hFFC, 3'd2, "read of 0xFFC");
    ahb_refused(1'b0, 12'h006, 3'd2, "read of the unaligned 0x006");
    ahb_refused(1'b1, 12'h005, 3'd2, "write of the unaligned 0x005");
    ahb_refused(1'b0, 12'h004, 3'd0, "byte read of CTRL");
    ahb_refused(1'b1, 12'h004, 3'd1, "halfword write of CTRL");
    ahb_refused(1'b1, 12'h004, 3'd3, "doubleword write of CTRL");
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "CTRL unchanged by refused writes");

    // Read-only registers ignore writes
    ahb_write(12'h000, 32'h0, fault);
    ahb_read(12'h000, data, fault);
    check(!fault && data == 32'h4C32_0108, "ID ignores a write");
    ahb_write(12'h008, 32'h0, fault);
    ahb_read(12'h008, data, fault);
    check(!fault && data == 32'h1, "STATUS ignores a write");

    // INJECT arms, keeps its fields and disarms
    ahb_write(12'h030, 32'h16, fault);
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h116, $sformatf("INJECT armed for bank 6, kind 1, reads 0x%03x", data));
    @(negedge clk_l2);
    dut.g_tile[4].u_tile.inject_done = 1'b1;
    @(negedge clk_l2);
    dut.g_tile[4].u_tile.inject_done = 1'b0;
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h116, "INJECT stays armed when another bank reports");
    @(negedge clk_l2);
    dut.g_tile[6].u_tile.inject_done = 1'b1;
    @(negedge clk_l2);
    dut.g_tile[6].u_tile.inject_done = 1'b0;
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h016, $sformatf("bank 6 report clears ARMED and keeps BANK and KIND, 0x%03x", data));
    ahb_write(12'h030, 32'h27, fault);
    ahb_write(12'h030, 32'hFFFF_FF03, fault);
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h003, $sformatf("write with KIND 0 disarms and keeps BANK, 0x%03x", data));

    // Hit in the near column streams the line
    $display("spine smoke: hit");
    dut.g_tile[0].u_tile.owned = 1'b1;
    dut.g_tile[0].u_tile.owned_line = 31'h0000_1040;
    dut.g_tile[0].u_tile.owned_sharers = 32'h0000_0010;
    core_request(0, OP_READ, 5'd2, 10'h011, 31'h0000_1040);
    wait_response(0, response);
    check(response.hit && !response.error && response.bank == 3'd0 && response.sharers == 32'h10
      && response.tag == 10'h011, "hit response names bank 0 with the old sharers");
    repeat (30) @(negedge clk_l2);
    check(dut.g_tile[0].u_tile.commands[CMD_STREAM] == 1, "bank 0 got STREAM with the next broadcast");
    check(count_kind(0, KIND_DATA) == 1, "DATA packet left on link 0 for node 2");

    // Miss reserves the near column's south bank
    $display("spine smoke: miss");
    core_request(1, OP_READ_OWN, 5'd5, 10'h022, 31'h0000_2081);
    wait_response(1, response);
    check(!response.hit && !response.error && response.bank == 3'd1 && response.sharers == '0,
      "miss response names fill bank 1");
    repeat (30) @(negedge clk_l2);
    check(dut.g_tile[1].u_tile.commands[CMD_FILL] == 1, "bank 1 got FILL");
    check(count_kind(1, KIND_FREQ) == 1, "FREQ left on link 1 for the home");
    foreach (sent_log[1][index]) begin
      if (sent_log[1][index][142:140] == KIND_FREQ) begin
        check(sent_log[1][index][34:32] == 3'd1 && sent_log[1][index][30:0] == 31'h0000_2081,
          "mesh stop named bank 1 in the FREQ header");
      end
    end

    // Fill from the home reaches bank 1 and completes the entry
    $display("spine smoke: fill");
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(0, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd1} : 6'd0, (beat == 0) ? {dut.g_tile[1].u_tile.fill_epoch, dut.g_tile[1].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    repeat (40) @(negedge clk_l2);
    check(dut.g_tile[1].u_tile.received == 4, "bank 1 received the four FILL flits");
    check(rx_credits[0][1] == 10, "FILL buffers returned as credits");
    check(dut.u_search_hub.u_transit_table.live == '0, "transit entry freed by the completion");

    // Far hit migrates into the requester's near column
    $display("spine smoke: migration");
    dut.g_tile[4].u_tile.owned = 1'b1;
    dut.g_tile[4].u_tile.owned_line = 31'h0000_30C2;
    dut.g_tile[4].u_tile.owned_sharers = 32'h0000_0001;
    core_request(3, OP_READ, 5'd7, 10'h033, 31'h0000_30C2);
    wait_response(3, response);
    check(response.hit && response.bank == 3'd3 && response.sharers == 32'h1, "migration response names bank 3");
    repeat (40) @(negedge clk_l2);
    check(dut.g_tile[4].u_tile.commands[CMD_MIGRATE] == 1, "source bank 4 got MIGRATE");
    check(dut.g_tile[3].u_tile.commands[CMD_INSTALL] == 1, "destination bank 3 got INSTALL");
    check(dut.g_tile[3].u_tile.installed_sharers == 32'h81, "INSTALL carries the new sharer vector");
    check(dut.g_tile[3].u_tile.received == 4, "MIGRATE packet took the local turn to bank 3");
    check(count_kind(1, KIND_DATA) == 1, "DATA packet left on link 1 for node 7");
    check(dut.u_search_hub.u_transit_table.live == '0, "migration entry freed after both completions");

    // Parity error gives an error response and a scrub
    $display("spine smoke: tag parity error");
    dut.g_tile[6].u_tile.parity_error = 1'b1;
    core_request(2, OP_READ, 5'd9, 10'h044, 31'h0000_4103);
    wait_response(2, response);
    check(response.error && !response.hit && response.bank == '0, "error response");
    repeat (20) @(negedge clk_l2);
    check(dut.g_tile[6].u_tile.commands[CMD_SCRUB] == 1, "bank 6 got SCRUB");
    check(dut.u_search_hub.u_transit_table.live == '0, "no transit entry for an error");

    // Wrong operation on a core port
    core_request(2, OP_INVAL, 5'd9, 10'h045, 31'h0000_4104);
    wait_response(2, response);
    check(response.error && response.tag == 10'h045, "INVAL on a core port answers error");

    // Home invalidation of a dirty line
    $display("spine smoke: home invalidation");
    dut.g_tile[2].u_tile.owned = 1'b1;
    dut.g_tile[2].u_tile.owned_dirty = 1'b1;
    dut.g_tile[2].u_tile.owned_line = 31'h0000_5144;
    dut.g_tile[2].u_tile.owned_sharers = 32'h0000_0300;
    home_request(OP_INVAL, 10'h055, 31'h0000_5144);
    for (int step = 0; step < 100 && home_responses.size() == 0; step++) begin
      @(negedge clk_l2);
    end
    check(home_responses.size() == 1 && home_responses[0].hit && home_responses[0].bank == 3'd2
      && home_responses[0].sharers == 32'h300 && home_wb[0], "INVAL hit answered with wb");
    repeat (20) @(negedge clk_l2);
    check(dut.g_tile[2].u_tile.commands[CMD_INVAL] == 1, "bank 2 got INVAL");

    // Unexpected kind is dropped and counted
    $display("spine smoke: drop");
    receive_flit(1, VC_RESPONSE, {1'b0, KIND_DATA, 1'b1, 1'b1, 6'd0, 4'd0, 128'd0});
    repeat (20) @(negedge clk_l2);
    ahb_read(12'h01C, data, fault);
    check(!fault && data == 32'd1, $sformatf("DROP_COUNT reads %0d", data));
    ahb_read(12'h020, data, fault);
    check(!fault && data == 32'd2, $sformatf("ERR_COUNT reads %0d", data));
    ahb_write(12'h020, 32'h0, fault);
    ahb_read(12'h020, data, fault);
    check(!fault && data == 32'd0, "ERR_COUNT cleared by a write");

    // Counters stop at their largest value
    @(negedge clk_l2);
    dut.u_register_block.u_register_file.u_drop_count.count = 32'hFFFF_FFFE;
    for (int packet = 0; packet < 2; packet++) begin
      receive_flit(1, VC_RESPONSE, {1'b0, KIND_DATA, 1'b1, 1'b1, 6'd0, 4'd0, 128'd0});
      repeat (20) @(negedge clk_l2);
    end
    ahb_read(12'h01C, data, fault);
    check(!fault && data == 32'hFFFF_FFFF, $sformatf("DROP_COUNT stops at 0x%08x", data));
    ahb_write(12'h01C, 32'h1234_5678, fault);
    ahb_read(12'h01C, data, fault);
    check(!fault && data == 32'd0, "DROP_COUNT cleared by a write of any value");

    // Slot rate with every port loaded, all hits in bank 0 without migration
    $display("spine smoke: slot rate");
    ahb_write(12'h004, 32'h0, fault);
    dut.g_tile[0].u_tile.owned_line = 31'h0100_0000;
    dut.g_tile[0].u_tile.owned_mask = 31'h7F00_0000;
    for (int port = 0; port < 4; port++) begin
      core_responses[port].delete();
    end
    fork
      for (int index = 0; index < 6; index++) core_request(0, OP_READ, 5'd0, 10'(index), 31'h0100_0000 + 31'(index));
      for (int index = 0; index < 6; index++) core_request(1, OP_READ, 5'd1, 10'(index), 31'h0100_0010 + 31'(index));
      for (int index = 0; index < 6; index++) core_request(2, OP_READ, 5'd2, 10'(index), 31'h0100_0020 + 31'(index));
      for (int index = 0; index < 6; index++) core_request(3, OP_READ, 5'd3, 10'(index), 31'h0100_0030 + 31'(index));
    join
    for (int step = 0; step < 300 && response_total < 24; step++) begin
      @(negedge clk_l2);
    end
    check(response_total == 24, "24 hit responses");
    check(last_response - first_response == 23 * 6,
      $sformatf("slot_cycles %0.2f", real'(last_response - first_response) / 23.0));
    repeat (200) @(negedge clk_l2);
    check(count_kind(0, KIND_DATA) + count_kind(1, KIND_DATA) == 26, "every hit streamed a DATA packet");
    check(gaps == 0, "every packet left in consecutive cycles");

    // Home invalidation meets a pending fill
    $display("spine smoke: invalidation against a pending fill");
    for (int port = 0; port < 4; port++) begin
      core_responses[port].delete();
    end
    core_request(1, OP_READ, 5'd3, 10'h066, 31'h0000_6185);
    wait_response(1, response);
    check(!response.hit && response.bank == 3'd1, "miss reserves bank 1");
    home_responses.delete();
    home_wb.delete();
    home_request(OP_INVAL, 10'h067, 31'h0000_6185);
    for (int step = 0; step < 100 && home_responses.size() == 0; step++) begin
      @(negedge clk_l2);
    end
    check(home_responses.size() == 1 && !home_responses[0].hit && !home_responses[0].error
      && !home_wb[0] && home_responses[0].sharers == 32'h8, "INVAL against the fill answered miss naming core 3");
    repeat (20) @(negedge clk_l2);
    check(dut.g_tile[1].u_tile.commands[CMD_MARK] == 1, "fill bank got MARK");
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(0, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd1} : 6'd0, (beat == 0) ? {dut.g_tile[1].u_tile.fill_epoch, dut.g_tile[1].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    repeat (40) @(negedge clk_l2);
    check(dut.u_search_hub.u_transit_table.live == '0, "marked fill entry freed");

    // FILL lands between the INVAL's search and its combine
    $display("spine smoke: fill arriving under an invalidation");
    core_request(1, OP_READ, 5'd3, 10'h068, 31'h0000_6286);
    wait_response(1, response);
    check(!response.hit && response.bank == 3'd1, "second miss reserves bank 1");
    home_responses.delete();
    home_wb.delete();

    // Send the INVAL at slot phase 0 and start the FILL four cycles later, so
    // that its tail reaches bank 1 two cycles after the INVAL's lookup and
    // just before the combine. Sending it 3 to 5 cycles early lands in that window.
    while (dut.u_search_hub.phase != 3'd0) begin
      @(negedge clk_l2);
    end
    fork
      home_request(OP_INVAL, 10'h069, 31'h0000_6286);
      begin
        repeat (4) @(negedge clk_l2);
        for (int beat = 0; beat < 4; beat++) begin
          rx_valid[0] = 1'b1;
          rx_vc[0] = VC_RESPONSE;
          rx_flit[0] = {1'b0, KIND_FILL, beat == 0, beat == 3, (beat == 0) ? {3'd0, 3'd1} : 6'd0,
            (beat == 0) ? {dut.g_tile[1].u_tile.fill_epoch, dut.g_tile[1].u_tile.fill_index} : 4'd0, 128'(beat)};
          @(negedge clk_l2);
        end
        rx_valid[0] = 1'b0;
      end
    join
    for (int step = 0; step < 100 && home_responses.size() == 0; step++) begin
      @(negedge clk_l2);
    end
    response_time = $realtime;
    check(dut.g_tile[1].u_tile.search_time < dut.g_tile[1].u_tile.fill_time
      && dut.g_tile[1].u_tile.fill_time < response_time, "FILL reached bank 1 between the INVAL's search and its response");
    check(home_responses.size() == 1 && !home_responses[0].hit && !home_responses[0].error && !home_wb[0]
      && home_responses[0].sharers == 32'h8 && home_responses[0].bank == 3'd0,
      "INVAL answered miss naming the fill's requester, core 3");
    repeat (20) @(negedge clk_l2);
    check(dut.g_tile[1].u_tile.commands[CMD_MARK] == 2 && dut.g_tile[1].u_tile.marked_index == dut.g_tile[1].u_tile.fill_index
      && dut.g_tile[1].u_tile.marked_epoch == dut.g_tile[1].u_tile.fill_epoch, "MARK names the fill entry");
    check(dut.u_search_hub.u_transit_table.live == '0, "fill entry freed by its completion");
    core_request(1, OP_READ, 5'd3, 10'h06A, 31'h0000_6286);
    wait_response(1, response);
    check(!response.hit && response.bank == 3'd1, "next read of the line misses");
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(0, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd1} : 6'd0, (beat == 0) ? {dut.g_tile[1].u_tile.fill_epoch, dut.g_tile[1].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    repeat (40) @(negedge clk_l2);
    check(dut.u_search_hub.u_transit_table.live == '0, "transit table empty after the refill");

    // Dirty victim in the north bank when the south bank is full
    $display("spine smoke: dirty victim");
    dut.g_tile[1].u_tile.buffers_free = 1'b0;
    dut.g_tile[5].u_tile.victim_dirty = 1'b1;
    core_request(1, OP_READ, 5'd3, 10'h070, 31'h0000_7186);
    wait_response(1, response);
    check(!response.hit && response.bank == 3'd5, "fill goes to the north bank of the near column");
    repeat (2) @(negedge clk_l2);
    check(dut.u_search_hub.u_transit_table.live == 8'b0000_0011, "fill and victim entries allocated");
    dut.g_tile[1].u_tile.buffers_free = 1'b1;
    dut.g_tile[5].u_tile.victim_dirty = 1'b0;

    // Port 0 follows the home port in round-robin order after port 1's grant,
    // so the INVAL below searches ahead of this request
    core_responses[0].delete();
    core_request(0, OP_READ, 5'd4, 10'h072, {25'h12345, 6'h06});
    repeat (30) @(negedge clk_l2);
    check(core_responses[0].size() == 0, "core request for the victim line waits for the write-back");

    // The home sends its INVAL of the victim line one cycle after the WBACK
    $display("spine smoke: invalidation against an eviction in flight");
    home_responses.delete();
    home_wb.delete();
    inval_launches = 0;
    fork
      receive_flit(1, VC_RESPONSE, {1'b0, KIND_WBACK, 1'b1, 1'b1, {3'd0, 3'd5},
        {1'b1, dut.g_tile[5].u_tile.victim_index}, 128'd0});
      begin
        @(negedge clk_l2);
        home_request(OP_INVAL, 10'h071, {25'h12345, 6'h06});
      end
    join
    for (int step = 0; step < 100 && home_responses.size() == 0; step++) begin
      @(negedge clk_l2);
    end
    check(inval_launches == 1 && victims_at_inval == '0, "INVAL searched only after the WBACK freed the victim entry");
    check(home_responses.size() == 1 && !home_responses[0].hit && !home_responses[0].error && !home_wb[0]
      && home_responses[0].bank == 3'd0 && home_responses[0].sharers == '0,
      "INVAL of the victim line answered miss without wb");
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(0, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd5} : 6'd0, (beat == 0) ? {dut.g_tile[5].u_tile.fill_epoch, dut.g_tile[5].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    for (int step = 0; step < 100 && core_responses[0].size() == 0; step++) begin
      @(negedge clk_l2);
    end
    check(core_responses[0].size() == 1, "core request for the victim line goes once the WBACK completed");
    core_responses[0].delete();
    repeat (30) @(negedge clk_l2);
    check($countones(dut.u_search_hub.u_transit_table.live) == 1, "only the new fill entry left");
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(0, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd0} : 6'd0, (beat == 0) ? {dut.g_tile[0].u_tile.fill_epoch, dut.g_tile[0].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    repeat (40) @(negedge clk_l2);
    check(dut.u_search_hub.u_transit_table.live == '0, "transit table empty again");

    // Hold stops the slots and the queue fills to four
    $display("spine smoke: hold and back-pressure");
    dut.g_tile[7].u_tile.hold = 1'b1;
    repeat (12) @(negedge clk_l2);
    core_responses[2].delete();
    forked_done = 0;
    fork
      begin
        core_burst(2, 6, 10'h100, 31'h0100_0080);
        forked_done++;
      end
    join_none
    repeat (40) @(negedge clk_l2);
    check(core_responses[2].size() == 0, "no grant while a bank holds");
    check(dut.u_search_hub.queue_count[2] == 3'd4 && !core_req_ready[2],
      $sformatf("queue full at four and ready low (%0d, %b)", dut.u_search_hub.queue_count[2], core_req_ready[2]));
    dut.g_tile[7].u_tile.hold = 1'b0;
    while (forked_done < 1) @(negedge clk_l2);
    for (int step = 0; step < 200 && core_responses[2].size() < 6; step++) begin
      @(negedge clk_l2);
    end
    check(core_responses[2].size() == 6, "all six requests answered after the hold");
    for (int index = 0; index < 6 && core_responses[2].size() == 6; index++) begin
      check(core_responses[2][index].tag == 10'h100 + 10'(index), $sformatf("response %0d in order", index));
    end

    // Transit table full: seven misses outstanding, the eighth waits
    $display("spine smoke: transit table full");
    core_responses[0].delete();
    for (int index = 0; index < 8; index++) begin
      core_request(0, OP_READ, 5'd0, 10'h200 + 10'(index), 31'h0200_0000 + 31'(index * 3));
    end
    repeat (100) @(negedge clk_l2);
    check(core_responses[0].size() == 7, $sformatf("seven misses answered (%0d)", core_responses[0].size()));
    for (int beat = 0; beat < 4; beat++) begin
      receive_flit(1, VC_RESPONSE, {1'b0, KIND_FILL, beat == 0, beat == 3,
        (beat == 0) ? {3'd0, 3'd0} : 6'd0, (beat == 0) ? {dut.g_tile[0].u_tile.fill_epoch, dut.g_tile[0].u_tile.fill_index} : 4'd0,
        128'(beat)});
    end
    repeat (60) @(negedge clk_l2);
    check(core_responses[0].size() == 8, "eighth miss answered once a fill completed");

    // clk_fab reset alone keeps the configuration
    $display("spine smoke: clk_fab reset");
    ahb_write(12'h030, 32'h35, fault);
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h135, $sformatf("INJECT armed, reads 0x%03x", data));
    check(dut.cfg_inject[5] == 2'd3 && dut.cfg_inject[4] == 2'd0, "armed kind driven to bank 5 only");
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h0, "CTRL reads 0 before the clk_fab reset");
    receive_flit(1, VC_RESPONSE, {1'b0, KIND_DATA, 1'b1, 1'b1, 6'd0, 4'd0, 128'd0});
    repeat (20) @(negedge clk_l2);
    ahb_read(12'h01C, kept_count, fault);
    check(!fault && kept_count != 0, $sformatf("DROP_COUNT reads %0d before the clk_fab reset", kept_count));

    // Cut a CTRL write short after clk_l2 has made it
    ahb_background_write(12'h004, 32'h1);
    while (!dut.u_register_block.request) @(negedge clk_l2);
    while (!dut.u_register_block.acknowledge) @(negedge clk_l2);
    @(negedge clk_fab);
    check(ahb_hreadyout == 1'b0, "CTRL write still in its wait states on clk_fab");
    rst_fab_n = 1'b0;
    repeat (3) @(negedge clk_fab);
    check(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b0, "HREADYOUT high and HRESP low during the clk_fab reset");
    rst_fab_n = 1'b1;
    ahb_wait_fab_release();
    ahb_transfer_now(1'b0, 12'h030, 3'd2, '0, data, fault);
    check(!fault && ahb_okay_waits && ahb_waits >= 1 && data == 32'h135,
      $sformatf("first allowed access after the clk_fab reset sees INJECT kept after %0d wait states, 0x%03x", ahb_waits, data));
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "CTRL write made on clk_l2 before the clk_fab reset stays");
    ahb_read(12'h01C, data, fault);
    check(!fault && data == kept_count, "DROP_COUNT kept across the clk_fab reset");

    // Cut a CTRL write short while its request crosses, then use the handshake again
    ahb_background_write(12'h004, 32'h0);
    while (!dut.u_register_block.request) @(negedge clk_l2);
    rst_fab_n = 1'b0;
    repeat (4) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    ahb_wait_fab_release();
    ahb_transfer_now(1'b0, 12'h004, 3'd2, '0, data, fault);
    check(!fault && (data == 32'h0 || data == 32'h1), $sformatf("CTRL reads 0x%08x after a write cut in its crossing", data));
    ahb_write(12'h004, 32'h1, fault);
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "handshake works after the cut");

    // clk_l2 reset alone in mid-traffic, with a CTRL write waiting for clk_l2
    $display("spine smoke: clk_l2 reset in mid-traffic");
    forked_done = 0;
    fork
      begin
        core_request(0, OP_READ, 5'd0, 10'h3f0, 31'h0100_0040);
        forked_done++;
      end
      begin
        core_request(1, OP_READ, 5'd1, 10'h3f1, 31'h0100_0041);
        forked_done++;
      end
    join_none
    repeat (4) @(negedge clk_l2);
    ahb_background_write(12'h004, 32'h0);
    while (!dut.u_register_block.request) @(negedge clk_l2);
    rst_l2_n = 1'b0;
    while (!background_done) @(negedge clk_fab);
    check(background_fault && background_first, "write pending when clk_l2 resets ends with the two-cycle ERROR");
    ahb_read(12'h000, data, fault);
    check(fault && ahb_error_first && !rst_l2_n, "read while rst_l2_n is low answers the two-cycle ERROR");
    @(negedge clk_fab);
    rst_l2_n = 1'b1;
    ahb_transfer_now(1'b1, 12'h004, 3'd2, 32'h0, data, fault);
    check(fault, "CTRL write in the first cycle after the clk_l2 reset answers ERROR during the walk");
    ahb_read(12'h000, data, fault);
    check(fault, "next access in the walk answers ERROR");
    check(core_req_ready == '0, "core ports not ready during the walk");
    link_bring_up(1'b0);
    ahb_read(12'h030, data, fault);
    check(!fault && data == 32'h0, "INJECT back to its reset value");
    ahb_read(12'h004, data, fault);
    check(!fault && data == 32'h1, "CTRL back to its reset value, the write in the walk refused");
    ahb_read(12'h020, data, fault);
    check(!fault && data == 32'h0, "ERR_COUNT back to zero");
    while (forked_done < 2) @(negedge clk_l2);
    core_responses[0].delete();
    core_responses[1].delete();
    core_request(0, OP_READ, 5'd0, 10'h3f2, 31'h0100_0042);
    core_request(1, OP_READ, 5'd1, 10'h3f3, 31'h0100_0043);
    repeat (30) @(negedge clk_l2);
    check(core_responses[0].size() == 1 && core_responses[1].size() == 1, "requests after the reset answered");

    if (errors == 0) begin
      $display("spine smoke: PASS");
      $finish;
    end else begin
      $display("spine smoke: FAIL with %0d errors", errors);
      $fatal(1, "spine smoke failed");
    end
  end

  initial begin
    #20ms;
    $fatal(1, "spine smoke: time-out");
  end

endmodule

// Bank tile model for the spine smoke test

module l2c_tile (
  input  logic         clk_l2,
  input  logic         rst_l2_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bcast_slot,
  input  logic         bcast_valid,
  input  logic [1:0]   bcast_op,
  input  logic [30:0]  bcast_line,
  input  logic [4:0]   bcast_core,
  input  logic [9:0]   bcast_tag,
  input  logic [2:0]   bcast_cmd,
  input  logic [2:0]   bcast_cmd_index,
  input  logic         bcast_cmd_epoch,
  input  logic [2:0]   bcast_cmd_vindex,
  input  logic         bcast_cmd_vepoch,
  input  logic [2:0]   bcast_cmd_bank,
  input  logic         bcast_cmd_dirty,
  input  logic [31:0]  bcast_cmd_sharers,
  output logic         ack_valid,
  output logic         ack_hit,
  output logic         ack_dirty,
  output logic [31:0]  ack_sharers,
  output logic         ack_error,
  output logic         ack_hold,
  output logic         ack_fill_free,
  output logic         ack_victim_free,
  output logic         ack_victim_dirty,
  output logic [24:0]  ack_victim_tag,
  output logic         ack_done_valid,
  output logic [2:0]   ack_done_index,
  output logic         flit_tx_valid,
  output logic         flit_tx_vc,
  output logic [143:0] flit_tx_flit,
  input  logic         flit_tx_credit,
  input  logic         flit_rx_valid,
  input  logic         flit_rx_vc,
  input  logic [143:0] flit_rx_flit,
  output logic         flit_rx_credit,
  input  logic [1:0]   cfg_inject,
  output logic         evt_inject,
  output logic         evt_ce,
  output logic         evt_ue,
  output logic         evt_tag,
  output logic         evt_drop
);

  import l2c_pkg::*;

  // controls set by the testbench
  logic        owned = 1'b0;
  logic        owned_dirty = 1'b0;
  logic [30:0] owned_line = '0;
  logic [30:0] owned_mask = '1;
  logic [31:0] owned_sharers = '0;
  logic        parity_error = 1'b0;
  logic        hold = 1'b0;
  logic        buffers_free = 1'b1;
  logic        victim_dirty = 1'b0;
  logic [2:0]  victim_index = '0;

  // observations read by the testbench
  int          commands [8];
  int          received = 0;
  logic [2:0]  fill_index = '0;
  logic        fill_epoch = 1'b0;
  logic [31:0] installed_sharers = '0;
  logic [2:0]  marked_index = '0;
  logic        marked_epoch = 1'b0;
  realtime     search_time = 0;
  realtime     fill_time = 0;

  logic        stage1_slot;
  logic        stage1_valid;
  logic [30:0] stage1_line;
  logic        stage2_slot;
  logic        stage2_valid;
  logic [30:0] stage2_line;
  logic [30:0] previous_line;
  logic [4:0]  previous_core;
  logic [9:0]  previous_tag;
  logic [2:0]  install_index;
  logic [2:0]  done_queue [$];
  logic [144:0] transmit_queue [$];
  int          packet_lengths [$];
  int          credits;
  int          remaining;

  logic        inject_done = 1'b0;

  assign scan_out = '0;
  assign evt_inject = inject_done;
  assign evt_ce = 1'b0;
  assign evt_ue = 1'b0;
  assign evt_tag = 1'b0;
  assign evt_drop = 1'b0;

  function automatic bit owns(input logic [30:0] line);
    return owned && ((line ^ owned_line) & owned_mask) == '0;
  endfunction

  task automatic queue_data(input logic [4:0] core, input logic [9:0] tag);
    transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_DATA, 1'b1, 1'b0, 1'b0, core, 4'd0, 128'd0});
    transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_DATA, 1'b0, 1'b0, tag, 128'd1});
    transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_DATA, 1'b0, 1'b0, 10'd0, 128'd2});
    transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_DATA, 1'b0, 1'b1, 10'd0, 128'd3});
    packet_lengths.push_back(4);
  endtask

  // Search pipeline: input register, lookup, acknowledge
  always @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      stage1_slot <= 1'b0;
      stage2_slot <= 1'b0;
      ack_valid <= 1'b0;
      ack_hit <= 1'b0;
      ack_dirty <= 1'b0;
      ack_sharers <= '0;
      ack_error <= 1'b0;
      ack_hold <= 1'b0;
      ack_fill_free <= 1'b0;
      ack_victim_free <= 1'b0;
      ack_victim_dirty <= 1'b0;
      ack_victim_tag <= '0;
      ack_done_valid <= 1'b0;
      ack_done_index <= '0;
    end else begin
      stage1_slot <= bcast_slot;
      stage1_valid <= bcast_valid;
      stage1_line <= bcast_line;
      stage2_slot <= stage1_slot;
      stage2_valid <= stage1_valid;
      stage2_line <= stage1_line;
      ack_valid <= stage2_slot;
      ack_hit <= stage2_slot && stage2_valid && owns(stage2_line) && !parity_error;
      ack_dirty <= owned_dirty;
      ack_sharers <= owned_sharers;
      ack_error <= stage2_slot && stage2_valid && parity_error;
      ack_hold <= stage2_slot && hold;
      ack_fill_free <= buffers_free;
      ack_victim_free <= buffers_free;
      ack_victim_dirty <= victim_dirty;
      ack_victim_tag <= 25'h12345;
      ack_done_valid <= stage2_slot && done_queue.size() != 0;
      if (stage2_slot && stage2_valid) begin
        search_time = $realtime;
      end
      if (stage2_slot && done_queue.size() != 0) begin
        ack_done_index <= done_queue.pop_front();
      end
    end
  end

  // Act on the command for the previous slot
  always @(posedge clk_l2) begin
    if (rst_l2_n && bcast_slot) begin
      commands[bcast_cmd]++;
      case (bcast_cmd)
        CMD_STREAM: begin
          queue_data(previous_core, previous_tag);
        end
        CMD_MIGRATE: begin
          queue_data(previous_core, previous_tag);
          transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_MIGRATE, 1'b1, 1'b0, 3'd0, bcast_cmd_bank,
            bcast_cmd_epoch, bcast_cmd_index, 128'd0});
          transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_MIGRATE, 1'b0, 1'b0, 10'd0, 128'd1});
          transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_MIGRATE, 1'b0, 1'b0, 10'd0, 128'd2});
          transmit_queue.push_back({VC_RESPONSE, 1'b0, KIND_MIGRATE, 1'b0, 1'b1, 10'd0, 128'd3});
          packet_lengths.push_back(4);
          owned <= 1'b0;
          done_queue.push_back(bcast_cmd_index);
        end
        CMD_INSTALL: begin
          install_index <= bcast_cmd_index;
          installed_sharers <= bcast_cmd_sharers;
        end
        CMD_FILL: begin
          victim_index <= bcast_cmd_vindex;
          fill_index <= bcast_cmd_index;
          fill_epoch <= bcast_cmd_epoch;
          transmit_queue.push_back({VC_REQUEST, 1'b0, KIND_FREQ, 1'b1, 1'b1, NODE_HOME, 4'd0,
            87'd0, 1'b0, bcast_cmd_epoch, bcast_cmd_index, 1'b0, 3'd0, 1'b0, previous_line});
          packet_lengths.push_back(1);
        end
        CMD_INVAL: begin
          owned <= 1'b0;
        end
        CMD_MARK: begin
          marked_index <= bcast_cmd_index;
          marked_epoch <= bcast_cmd_epoch;
        end
        CMD_SCRUB: begin
          parity_error <= 1'b0;
        end
        default: begin
        end
      endcase
      previous_line <= bcast_line;
      previous_core <= bcast_core;
      previous_tag <= bcast_tag;
    end
  end

  // Send whole packets in consecutive cycles once the credits cover them
  always @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      credits = TILE_TX_CREDITS;
      remaining = 0;
      flit_tx_valid <= 1'b0;
    end else begin
      if (flit_tx_credit) begin
        credits++;
      end
      if (remaining == 0 && packet_lengths.size() != 0 && credits >= packet_lengths[0]) begin
        remaining = packet_lengths.pop_front();
      end
      if (remaining != 0) begin
        logic [144:0] entry;
        entry = transmit_queue.pop_front();
        flit_tx_valid <= 1'b1;
        flit_tx_vc <= entry[144];
        flit_tx_flit <= entry[143:0];
        credits--;
        remaining--;
      end else begin
        flit_tx_valid <= 1'b0;
      end
    end
  end

  // Take incoming flits and free each buffer at once
  always @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      flit_rx_credit <= 1'b0;
    end else begin
      flit_rx_credit <= flit_rx_valid;
      if (flit_rx_valid) begin
        received++;
        if (flit_rx_flit[FLIT_TAIL]) begin
          if (flit_rx_flit[142:140] == KIND_FILL) begin
            done_queue.push_back(fill_index);
            fill_time = $realtime;
          end
          if (flit_rx_flit[142:140] == KIND_MIGRATE) begin
            done_queue.push_back(install_index);
          end
          if (flit_rx_flit[142:140] == KIND_WBACK) begin
            done_queue.push_back(victim_index);
          end
        end
      end
    end
  end

endmodule
