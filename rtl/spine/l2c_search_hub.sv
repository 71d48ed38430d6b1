// Search hub

module l2c_search_hub
  import l2c_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int COLUMNS = BANKS / 2,
  localparam int PORTS = 5,
  localparam int HOME = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                synced,
  input  logic                                migrate_enable,
  output logic                                walk_done,

  // request port registers
  input  logic [PORTS-1:0]                    req_valid_q,
  input  logic [PORTS-1:0][REQ_BITS-1:0]      req_data_q,
  input  logic [PORTS-1:0]                    req_ready,
  output logic [PORTS-1:0]                    ready_next,

  // response port registers
  output logic [PORTS-1:0]                    rsp_valid_next,
  output logic                                rsp_hit_next,
  output logic                                rsp_error_next,
  output logic                                rsp_wb_next,
  output logic [2:0]                          rsp_bank_next,
  output logic [SHARER_BITS-1:0]              rsp_sharers_next,
  output logic [RTAG_BITS-1:0]                rsp_tag_next,

  // broadcast launch register
  output logic                                bcast_slot,
  output logic                                bcast_valid,
  output logic [1:0]                          bcast_op,
  output logic [LINE_BITS-1:0]                bcast_line,
  output logic [CORE_BITS-1:0]                bcast_core,
  output logic [RTAG_BITS-1:0]                bcast_tag,
  output logic [BANKS-1:0][2:0]               bcast_cmd,
  output logic [INDEX_BITS-1:0]               bcast_cmd_index,
  output logic                                bcast_cmd_epoch,
  output logic [INDEX_BITS-1:0]               bcast_cmd_vindex,
  output logic                                bcast_cmd_vepoch,
  output logic [2:0]                          bcast_cmd_bank,
  output logic                                bcast_cmd_dirty,
  output logic [SHARER_BITS-1:0]              bcast_cmd_sharers,

  // acknowledges from the tiles
  input  logic [BANKS-1:0]                    ack_valid,
  input  logic [BANKS-1:0]                    ack_hit,
  input  logic [BANKS-1:0]                    ack_dirty,
  input  logic [BANKS-1:0][SHARER_BITS-1:0]   ack_sharers,
  input  logic [BANKS-1:0]                    ack_error,
  input  logic [BANKS-1:0]                    ack_hold,
  input  logic [BANKS-1:0]                    ack_fill_free,
  input  logic [BANKS-1:0]                    ack_victim_free,
  input  logic [BANKS-1:0]                    ack_victim_dirty,
  input  logic [BANKS-1:0][TAG_BITS-1:0]      ack_victim_tag,
  input  logic [BANKS-1:0]                    ack_done_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0]    ack_done_index,

  output logic                                error_event
);

  // reset walk and slot phase
  logic [5:0] walk_count;
  logic [2:0] phase;
  logic       slot_edge;

  // request queues
  logic [PORTS-1:0]                   ready_seen;
  logic [PORTS-1:0]                   accept;
  logic [PORTS-1:0]                   pop;
  logic [PORTS-1:0][REQ_BITS-1:0]     queue_head;
  logic [PORTS-1:0][2:0]              queue_count;
  logic [PORTS-1:0]                   next_valid;
  logic [PORTS-1:0][REQ_BITS-1:0]     next_request;
  logic [PORTS-1:0][LINE_BITS-1:0]    next_line;
  logic [PORTS-1:0][SET_BITS-1:0]     next_set;
  logic [PORTS-1:0]                   eligible;
  logic [PORTS-1:0]                   head_match_any;
  logic [PORTS-1:0]                   head_match_wait;

  // slot in flight
  logic                               slot_granted;
  logic [PORTS-1:0]                   slot_port;

  // acknowledge capture
  logic [BANKS-1:0]                   cap_valid;
  logic [BANKS-1:0]                   cap_hit;
  logic [BANKS-1:0]                   cap_dirty;
  logic [BANKS-1:0][SHARER_BITS-1:0]  cap_sharers;
  logic [BANKS-1:0]                   cap_error;
  logic [BANKS-1:0]                   cap_hold;
  logic [BANKS-1:0]                   cap_fill_free;
  logic [BANKS-1:0]                   cap_victim_free;
  logic [BANKS-1:0]                   cap_victim_dirty;
  logic [BANKS-1:0][TAG_BITS-1:0]     cap_victim_tag;
  logic [BANKS-1:0]                   cap_done_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]   cap_done_index;

  // transit table
  logic [ENTRIES-1:0]                 entry_free;
  logic [ENTRIES-1:0]                 entry_free_after_done;
  logic [ENTRIES-1:0]                 entry_epoch;
  logic [ENTRIES-1:0][2:0]            entry_bank;
  logic [ENTRIES-1:0][CORE_BITS-1:0]  entry_core;
  logic [BANKS-1:0]                   bank_busy;
  logic [ENTRIES-1:0]                 slot_match_fill;
  logic [ENTRIES-1:0]                 primary_select;
  logic [ENTRIES-1:0]                 victim_select;

  // combine
  logic                               searched;
  logic [BANKS-1:0]                   hit;
  logic                               any_hit;
  logic                               any_error;
  logic                               any_hold;
  logic                               error_response;
  logic [2:0]                         hit_bank;
  logic [SHARER_BITS-1:0]             hit_sharers;
  logic                               hit_dirty;
  logic                               from_home;
  logic [BANKS-1:0]                   near_south;
  logic [BANKS-1:0]                   near_north;
  logic [BANKS-1:0]                   both_free;
  logic [BANKS-1:0]                   idle_free;
  logic [BANKS-1:0]                   idle_near;
  logic [BANKS-1:0]                   free_near;
  logic [BANKS-1:0]                   destination;
  logic [BANKS-1:0]                   fill_bank;
  logic [BANKS-1:0]                   reserve_bank;
  logic [2:0]                         destination_index;
  logic [2:0]                         fill_index;
  logic [2:0]                         reserve_index;
  logic                               migrate;
  logic                               core_hit;
  logic                               core_miss;
  logic                               inval_hit;
  logic                               inval_mark;
  logic                               allocate;
  logic                               allocate_victim;
  logic [TAG_BITS-1:0]                victim_tag;
  logic [ENTRIES-1:0]                 first_free;
  logic [ENTRIES-1:0]                 second_free;
  logic [INDEX_BITS-1:0]              first_index;
  logic [INDEX_BITS-1:0]              second_index;
  logic [INDEX_BITS-1:0]              mark_index;
  logic                               mark_epoch;
  logic [2:0]                         mark_bank;
  logic [CORE_BITS-1:0]               mark_core;
  logic [SHARER_BITS-1:0]             mark_sharers;
  logic [SHARER_BITS-1:0]             core_bit;
  logic [BANKS-1:0][2:0]              command;

  // grant
  logic                               free_two;
  logic                               free_three;
  logic                               free_four;
  logic                               transit_ok;
  logic                               banks_ok;
  logic [PORTS-1:0]                   can_go;
  logic [PORTS-1:0]                   after_last;
  logic [PORTS-1:0]                   upper;
  logic [PORTS-1:0]                   grant;
  logic [PORTS-1:0]                   round_robin;
  logic [REQ_BITS-1:0]                robin_request;
  logic                               robin_op_ok;
  logic [REQ_BITS-1:0]                granted_request;
  logic [PORTS-1:0]                   port_op_ok;
  logic                               granted_op_ok;

  // Count the tag walk in step with the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_count <= walk_count + 1'b1;
      walk_done <= walk_count == 6'(WALK_CYCLES - 1);
    end
  end

  // Step the six-cycle slot once the walk has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'(SLOT_CYCLES - 1);
    end else if (walk_done) begin
      phase <= (phase == 3'(SLOT_CYCLES - 1)) ? '0 : phase + 1'b1;
    end
  end

  assign slot_edge = walk_done && phase == 3'(SLOT_CYCLES - 1);

  // Take a request when valid met ready at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= req_ready;
    end
  end

  assign accept = req_valid_q & ready_seen;
  assign pop = slot_edge ? grant : '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    l2c_fifo #(
      .WIDTH(REQ_BITS),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(accept[port]),
      .push_data(req_data_q[port]),
      .pop(pop[port]),
      .head(queue_head[port]),
      .count(queue_count[port]),
      .peek_offset('0),
      .peek()
    );

    // Hold ready low while three more requests could still land
    assign ready_next[port] = synced && (queue_count[port] + 3'(accept[port])) <= 3'd2;

    // Look at the request that will head the queue next cycle
    assign next_valid[port] = queue_count[port] != '0 || accept[port];
    assign next_request[port] = (queue_count[port] != '0) ? queue_head[port] : req_data_q[port];
    assign next_line[port] = next_request[port][LINE_BITS-1:0];
    assign next_set[port] = next_request[port][SET_BITS-1:0];

    // Check the operation against the port
    if (port == HOME) begin : g_home_op
      assign port_op_ok[port] = queue_head[port][REQ_BITS-1:REQ_OP_LSB] == OP_INVAL;
    end else begin : g_core_op
      assign port_op_ok[port] = queue_head[port][REQ_BITS-1:REQ_OP_LSB] == OP_READ
        || queue_head[port][REQ_BITS-1:REQ_OP_LSB] == OP_READ_OWN;
    end
  end

  // Register which ports may go at the next slot edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        eligible[port] <= next_valid[port]
          && !(slot_granted && next_set[port] == bcast_line[SET_BITS-1:0])
          && !((port == HOME) ? head_match_wait[port] : head_match_any[port]);
      end
    end
  end

  // Capture the acknowledges with nothing in front of the flops, because
  // the wires from the far tiles take the whole cycle
  always_ff @(posedge clk) begin
    cap_valid <= ack_valid;
    cap_hit <= ack_hit;
    cap_dirty <= ack_dirty;
    cap_sharers <= ack_sharers;
    cap_error <= ack_error;
    cap_hold <= ack_hold;
    cap_fill_free <= ack_fill_free;
    cap_victim_free <= ack_victim_free;
    cap_victim_dirty <= ack_victim_dirty;
    cap_victim_tag <= ack_victim_tag;
    cap_done_valid <= ack_done_valid;
    cap_done_index <= ack_done_index;
  end

  l2c_transit_table #(
    .BANKS(BANKS),
    .PORTS(PORTS)
  ) u_transit_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_line(bcast_line),
    .slot_core(bcast_core),
    .head_line(next_line),
    .head_match_any(head_match_any),
    .head_match_wait(head_match_wait),
    .slot_match_fill(slot_match_fill),
    .free(entry_free),
    .free_after_done(entry_free_after_done),
    .epoch(entry_epoch),
    .bank(entry_bank),
    .core(entry_core),
    .bank_busy(bank_busy),
    .primary_select(primary_select),
    .primary_migration(migrate),
    .primary_bank(reserve_index),
    .primary_source(hit_bank),
    .victim_select(victim_select),
    .victim_line({victim_tag, bcast_line[SET_BITS-1:0]}),
    .done_apply(slot_edge),
    .done_valid(cap_valid & cap_done_valid),
    .done_index(cap_done_index)
  );

  // Gather the search result
  always_comb begin
    searched = bcast_valid;
    hit = searched ? (cap_valid & cap_hit) : '0;
    any_hit = |hit;
    any_error = searched && |(cap_valid & cap_error);
    any_hold = |(cap_valid & cap_hold);
    error_response = slot_granted && (!bcast_valid || any_error);
    from_home = slot_port[HOME];
    hit_bank = '0;
    hit_sharers = '0;
    hit_dirty = 1'b0;
    for (int unit = 0; unit < BANKS; unit++) begin
      if (hit[unit]) begin
        hit_bank = hit_bank | 3'(unit);
        hit_sharers = hit_sharers | cap_sharers[unit];
        hit_dirty = hit_dirty | cap_dirty[unit];
      end
    end
  end

  // Find the near column of the requesting core
  always_comb begin
    near_south = '0;
    near_north = '0;
    for (int port = 0; port < HOME; port++) begin
      if (slot_port[port]) begin
        near_south[(port * COLUMNS) / 4] = 1'b1;
        near_north[(port * COLUMNS) / 4 + COLUMNS] = 1'b1;
      end
    end
  end

  // Choose the migration destination and the fill bank, keeping both away
  // from banks that still wait for an incoming packet. The link receive
  // buffers just cover their credit loop, so a packet that has to wait for
  // its tile costs the link a cycle.
  always_comb begin
    both_free = cap_valid & cap_fill_free & cap_victim_free;
    idle_free = both_free & ~bank_busy;
    idle_near = (near_south | near_north) & idle_free;
    free_near = (near_south | near_north) & both_free;
    destination = idle_near & (~idle_near + 1'b1);
    if (destination != '0) begin
      fill_bank = destination;
    end else if (idle_free != '0) begin
      fill_bank = idle_free & (~idle_free + 1'b1);
    end else if (free_near != '0) begin
      fill_bank = free_near & (~free_near + 1'b1);
    end else begin
      fill_bank = both_free & (~both_free + 1'b1);
    end
    destination_index = '0;
    fill_index = '0;
    for (int unit = 0; unit < BANKS; unit++) begin
      if (destination[unit]) begin
        destination_index = destination_index | 3'(unit);
      end
      if (fill_bank[unit]) begin
        fill_index = fill_index | 3'(unit);
      end
    end
  end

  // Decide the outcome of the slot
  always_comb begin
    core_hit = searched && !any_error && !from_home && any_hit;
    core_miss = searched && !any_error && !from_home && !any_hit;
    migrate = core_hit && migrate_enable && destination != '0 && (hit & (near_south | near_north)) == '0;
    inval_hit = searched && !any_error && from_home && any_hit;
    inval_mark = searched && !any_error && from_home && !any_hit && slot_match_fill != '0;
    allocate = migrate || core_miss;
    reserve_bank = migrate ? destination : fill_bank;
    reserve_index = migrate ? destination_index : fill_index;
    allocate_victim = allocate && (reserve_bank & cap_victim_dirty) != '0;
    victim_tag = '0;
    for (int unit = 0; unit < BANKS; unit++) begin
      if (reserve_bank[unit]) begin
        victim_tag = victim_tag | cap_victim_tag[unit];
      end
    end
  end

  // Pick the two lowest free entries
  always_comb begin
    first_free = entry_free & (~entry_free + 1'b1);
    second_free = (entry_free & ~first_free) & (~(entry_free & ~first_free) + 1'b1);
    first_index = '0;
    second_index = '0;
    mark_index = '0;
    mark_epoch = 1'b0;
    mark_bank = '0;
    mark_core = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (first_free[entry]) begin
        first_index = first_index | INDEX_BITS'(entry);
      end
      if (second_free[entry]) begin
        second_index = second_index | INDEX_BITS'(entry);
      end
      if (slot_match_fill[entry]) begin
        mark_index = mark_index | INDEX_BITS'(entry);
        mark_epoch = mark_epoch | entry_epoch[entry];
        mark_bank = mark_bank | entry_bank[entry];
        mark_core = mark_core | entry_core[entry];
      end
    end
  end

  assign primary_select = (slot_edge && allocate) ? first_free : '0;
  assign victim_select = (slot_edge && allocate_victim) ? second_free : '0;

  // Build each bank's command
  always_comb begin
    for (int unit = 0; unit < BANKS; unit++) begin
      command[unit] = CMD_NONE;
      if (any_error && cap_valid[unit] && cap_error[unit]) begin
        command[unit] = CMD_SCRUB;
      end else if (migrate && hit[unit]) begin
        command[unit] = CMD_MIGRATE;
      end else if (migrate && destination[unit]) begin
        command[unit] = CMD_INSTALL;
      end else if (core_hit && hit[unit]) begin
        command[unit] = CMD_STREAM;
      end else if (core_miss && fill_bank[unit]) begin
        command[unit] = CMD_FILL;
      end else if (inval_hit && hit[unit]) begin
        command[unit] = CMD_INVAL;
      end else if (inval_mark && unit == int'(mark_bank)) begin
        command[unit] = CMD_MARK;
      end
    end
  end

  // Set the sharer vector that an installed copy takes
  always_comb begin
    core_bit = '0;
    core_bit[bcast_core] = 1'b1;
  end

  // Name the fill's requester when an INVAL marks its entry
  always_comb begin
    mark_sharers = '0;
    mark_sharers[mark_core] = 1'b1;
  end

  // Drive the response registers of the slot's port
  assign rsp_valid_next = (slot_edge && slot_granted) ? slot_port : '0;
  assign rsp_error_next = error_response;
  assign rsp_hit_next = !error_response && any_hit;
  assign rsp_sharers_next = (!error_response && any_hit) ? hit_sharers : (inval_mark ? mark_sharers : '0);
  assign rsp_wb_next = !error_response && from_home && hit_dirty;
  assign rsp_tag_next = bcast_tag;

  always_comb begin
    rsp_bank_next = '0;
    if (!error_response) begin
      if (!from_home) begin
        if (migrate) begin
          rsp_bank_next = destination_index;
        end else if (any_hit) begin
          rsp_bank_next = hit_bank;
        end else begin
          rsp_bank_next = fill_index;
        end
      end else if (any_hit) begin
        rsp_bank_next = hit_bank;
      end
    end
  end

  // Count free entries after this slot's completions and allocation
  always_comb begin
    int free_count;
    free_count = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + int'(entry_free_after_done[entry]);
    end
    free_two = free_count >= 2;
    free_three = free_count >= 3;
    free_four = free_count >= 4;
    if (allocate_victim) begin
      transit_ok = free_four;
    end else if (allocate) begin
      transit_ok = free_three;
    end else begin
      transit_ok = free_two;
    end
    banks_ok = (both_free & (both_free - 1'b1)) != '0;
  end

  // Grant round robin over the ports that can go, and settle the transit
  // check last because it waits for the combine
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (port == HOME) begin
        can_go[port] = eligible[port] && !any_hold;
      end else begin
        can_go[port] = eligible[port] && !any_hold && banks_ok;
      end
    end
    upper = can_go & after_last;
    if (upper != '0) begin
      round_robin = upper & (~upper + 1'b1);
    end else begin
      round_robin = can_go & (~can_go + 1'b1);
    end
    robin_request = '0;
    robin_op_ok = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (round_robin[port]) begin
        robin_request = robin_request | queue_head[port];
        robin_op_ok = robin_op_ok | port_op_ok[port];
      end
    end
    if (transit_ok) begin
      grant = round_robin;
      granted_request = robin_request;
      granted_op_ok = robin_op_ok;
    end else begin
      grant = '0;
      grant[HOME] = can_go[HOME];
      granted_request = queue_head[HOME];
      granted_op_ok = port_op_ok[HOME];
    end
  end

  // Remember the ports after the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (slot_edge && grant != '0) begin
      for (int port = 0; port < PORTS; port++) begin
        after_last[port] <= 1'b0;
        for (int lower = 0; lower < PORTS; lower++) begin
          if (lower < port && grant[lower]) begin
            after_last[port] <= 1'b1;
          end
        end
      end
    end
  end

  // Launch the broadcast and hold the slot's control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_slot <= 1'b0;
      bcast_valid <= 1'b0;
      bcast_cmd <= '0;
      slot_granted <= 1'b0;
      slot_port <= '0;
      error_event <= 1'b0;
    end else begin
      bcast_slot <= slot_edge;
      error_event <= slot_edge && error_response;
      if (slot_edge) begin
        bcast_valid <= grant != '0 && granted_op_ok;
        bcast_cmd <= command;
        slot_granted <= grant != '0;
        slot_port <= grant;
      end
    end
  end

  // Hold the slot's request and command payload on a gated clock
  logic launch_clk;

  l2c_clock_gate u_launch_gate (
    .clk(clk),
    .enable(slot_edge),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    bcast_op <= granted_request[REQ_BITS-1:REQ_OP_LSB];
    bcast_core <= granted_request[REQ_OP_LSB-1:REQ_CORE_LSB];
    bcast_tag <= granted_request[REQ_CORE_LSB-1:REQ_TAG_LSB];
    bcast_line <= granted_request[LINE_BITS-1:0];
    bcast_cmd_index <= allocate ? first_index : mark_index;
    bcast_cmd_epoch <= allocate ? !entry_epoch[first_index] : mark_epoch;
    bcast_cmd_vindex <= second_index;
    bcast_cmd_vepoch <= !entry_epoch[second_index];
    bcast_cmd_bank <= destination_index;
    bcast_cmd_dirty <= bcast_op == OP_READ_OWN || hit_dirty;
    bcast_cmd_sharers <= (bcast_op == OP_READ_OWN) ? core_bit : (hit_sharers | core_bit);
  end

endmodule
