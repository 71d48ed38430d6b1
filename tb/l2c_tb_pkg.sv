// Bench packets, home directory and scoreboard

package l2c_tb_pkg;

  import l2c_ref_pkg::*;

  localparam int PORTS = 5;
  localparam int HOME_PORT = 4;
  localparam int LINK_BUFFERS = 5;
  localparam int NODE_HOME = 63;
  localparam int ENTRIES = 8;

  // A flit at the head of a link's receive buffer can wait for a packet
  // that reached its bank up to FEED_WINDOW cycles before the flit was sent,
  // until the tile's four buffers come back. A MIGRATE can reach its bank up
  // to MIGRATE_MARGIN cycles after its DATA has left the cluster, and counts
  // as open until then.
  localparam int FEED_WINDOW = 10;
  localparam int MIGRATE_MARGIN = 12;
  localparam int FEED_OPEN = 32'h7FFF_FFFF;

  // Give rst_l2_n this many edges to reach the port registers through the
  // synchronizer and the registered reset tree before a port must be closed.
  localparam int RESET_GRACE = 8;

  // Queue behind a method call, because Verilator loses a push_back on an
  // indexed array of queues inside a class method.
  class l2c_queue #(type ITEM = int);
    ITEM entries[$];

    function void push(ITEM item);
      entries.push_back(item);
    endfunction

    function ITEM pop();
      return entries.pop_front();
    endfunction

    function ITEM front();
      return entries[0];
    endfunction

    function int size();
      return entries.size();
    endfunction

    function void remove(ITEM item);
      foreach (entries[index]) begin
        if (entries[index] == item) begin
          entries.delete(index);
          return;
        end
      end
    endfunction

    function void rotate();
      entries.push_back(entries.pop_front());
    endfunction
  endclass

  // Packet on a mesh link
  class l2c_packet;
    int link;
    int vc;
    logic [143:0] flits[$];
    int first_cycle;
    int last_cycle;

    // what the home put in it
    int line;
    int version;
    int generation;
    bit bogus;

    function int kind();
      return int'(flits[0][142:140]);
    endfunction

    function bit poisoned();
      foreach (flits[index]) begin
        if (flits[index][143]) return 1;
      end
      return 0;
    endfunction

    // Poison bits of four flits from first on, the first in bit 0
    function logic [3:0] poison_of(int first);
      logic [3:0] poison = '0;
      for (int index = 0; index < 4; index++) begin
        if (first + index < flits.size()) poison[index] = flits[first + index][143];
      end
      return poison;
    endfunction
  endclass

  function automatic logic [143:0] make_flit(int kind, bit head, bit tail, logic [9:0] field, logic [127:0] payload);
    logic [143:0] flit;
    flit = '0;
    flit[142:140] = 3'(kind);
    flit[139] = head;
    flit[138] = tail;
    flit[137:128] = field;
    flit[127:0] = payload;
    return flit;
  endfunction

  // Flit handed to the cluster whose buffer has not come back
  class l2c_sent;
    int bank;
    int packet;
    int cycle;
  endclass

  // Request of a core or of the home
  class l2c_request;
    int port;
    int op;
    int core;
    int line;
    int tag;
    int accepted_at = -1;
    bit responded;

    // the response
    bit hit;
    bit error;
    bit write_back;
    int bank;
    logic [31:0] sharers;
  endclass

  // Home item waiting to be sent
  class l2c_home_item;
    int due;
    int kind;
    int line;
    int bank;
    int index;
    int epoch;
    int generation;
    bit rule_held;
  endclass

  // Home directory with its memory
  class l2c_home;
    int version[int];
    l2c_home_item waiting[$];
    l2c_queue #(l2c_packet) out[2];
    int latency = 4;
    bit hold_all;
    bit hold_wback;
    int hold_line = -1;
    bit hold_sync;
    bit sync_owed;
    int next_link;
    int poison_line = -1;
    logic [3:0] poison_flits;

    // INVALs that the cluster has taken and not answered, and write-backs
    // owed by INVALs answered with wb = 1, by line
    int open_invals[int];
    int owed_write_backs[int];
    int ended_invals;
    int dropped_requests;
    int held_for_write_back;

    // lines whose WBACK has just left, when an INVAL must follow each
    bit inval_behind_wback;
    int wback_lines[$];

    function new();
      foreach (out[link]) out[link] = new;
    endfunction

    function int choose_link();
      next_link = 1 - next_link;
      return next_link;
    endfunction

    function void request_fill(int now, int line, int bank, int index, int epoch, int generation);
      l2c_home_item item = new;
      item.due = now + latency;
      item.kind = KIND_FILL;
      item.line = line;
      item.bank = bank;
      item.index = index;
      item.epoch = epoch;
      item.generation = generation;
      item.rule_held = blocked(item);
      if (item.rule_held && owed_write_backs.exists(line) && owed_write_backs[line] > 0) held_for_write_back++;
      waiting.push_back(item);
    endfunction

    function void request_wback(int now, int line, int bank, int index, int epoch, int generation);
      l2c_home_item item = new;
      item.due = now + latency;
      item.kind = KIND_WBACK;
      item.line = line;
      item.bank = bank;
      item.index = index;
      item.epoch = epoch;
      item.generation = generation;
      waiting.push_back(item);
    endfunction

    function logic [9:0] head_field(int bank, int index, int epoch);
      logic [9:0] field;
      field = '0;
      field[6:4] = 3'(bank);
      field[3] = 1'(epoch);
      field[2:0] = 3'(index);
      return field;
    endfunction

    // Build the packet of an item; a fill takes the line's next version
    function void send(l2c_home_item item);
      l2c_packet packet = new;
      packet.vc = 1;
      packet.line = item.line;
      packet.generation = item.generation;
      if (item.kind == KIND_FILL) begin
        logic [511:0] data;
        if (!version.exists(item.line)) version[item.line] = 0;
        version[item.line]++;
        packet.version = version[item.line];
        data = line_data(item.line, packet.version);
        for (int index = 0; index < 4; index++) begin
          packet.flits.push_back(make_flit(KIND_FILL, index == 0, index == 3,
                                           index == 0 ? head_field(item.bank, item.index, item.epoch) : 10'd0,
                                           data[128*index +: 128]));
        end
        if (item.line == poison_line) begin
          foreach (packet.flits[index]) packet.flits[index][143] = poison_flits[index];
          poison_line = -1;
        end
      end else begin
        packet.flits.push_back(make_flit(KIND_WBACK, 1, 1, head_field(item.bank, item.index, item.epoch), '0));
        if (inval_behind_wback) wback_lines.push_back(item.line);
      end
      packet.link = choose_link();
      out[packet.link].push(packet);
    endfunction

    // Hold a FREQ that arrives while an INVAL of its line is open or its
    // write-back is owed, until neither is true
    function bit blocked(l2c_home_item item);
      if (item.kind != KIND_FILL) return 0;
      return (open_invals.exists(item.line) && open_invals[item.line] > 0) ||
             (owed_write_backs.exists(item.line) && owed_write_backs[item.line] > 0);
    endfunction

    function bit held(l2c_home_item item);
      if (item.rule_held && !blocked(item)) item.rule_held = 0;
      return hold_all || (item.kind == KIND_FILL && item.line == hold_line) || (item.kind == KIND_WBACK && hold_wback) ||
             item.rule_held;
    endfunction

    // A FREQ still held behind an INVAL or its write-back when the SYNC
    // arrives is dropped there, so nothing answers it
    function bit dropped_at_sync(l2c_home_item item);
      return item.rule_held && blocked(item);
    endfunction

    // Count the packets that the cluster will still be sent, queued ones included
    function int owed_packets();
      int owed = out[0].size() + out[1].size();
      foreach (waiting[index]) begin
        if (!dropped_at_sync(waiting[index])) owed++;
      end
      return owed;
    endfunction

    function void open_lines(ref int found[$]);
      found.delete();
      foreach (open_invals[line]) begin
        if (open_invals[line] > 0) found.push_back(line);
      end
    endfunction

    function void inval_taken(int line);
      if (!open_invals.exists(line)) open_invals[line] = 0;
      open_invals[line]++;
    endfunction

    function void inval_answered(int line, bit write_back);
      if (open_invals.exists(line) && open_invals[line] > 0) open_invals[line]--;
      if (write_back) begin
        if (!owed_write_backs.exists(line)) owed_write_backs[line] = 0;
        owed_write_backs[line]++;
      end
    endfunction

    function void write_back_arrived(int line);
      if (owed_write_backs.exists(line) && owed_write_backs[line] > 0) owed_write_backs[line]--;
    endfunction

    // Send what is due, in order per line
    function void tick(int now);
      if (sync_owed && !hold_sync) send_sync();
      for (int index = 0; index < waiting.size(); index++) begin
        if (waiting[index].due <= now && !held(waiting[index])) begin
          send(waiting[index]);
          waiting.delete(index);
          index--;
        end
      end
    endfunction

    // End the cluster's open INVALs and drop the FREQs held behind them, then
    // answer SYNC behind everything else owed to the cluster
    function void sync();
      foreach (open_invals[line]) ended_invals += open_invals[line];
      foreach (owed_write_backs[line]) ended_invals += owed_write_backs[line];
      foreach (waiting[index]) begin
        if (dropped_at_sync(waiting[index])) dropped_requests++;
        else send(waiting[index]);
      end
      open_invals.delete();
      owed_write_backs.delete();
      waiting.delete();
      sync_owed = 1;
      if (!hold_sync) send_sync();
    endfunction

    function void send_sync();
      l2c_packet packet;
      sync_owed = 0;
      for (int link = 0; link < 2; link++) begin
        packet = new;
        packet.vc = 1;
        packet.link = link;
        packet.flits.push_back(make_flit(KIND_SYNC, 1, 1, '0, '0));
        out[link].push(packet);
      end
    endfunction

    function bit idle();
      return waiting.size() == 0 && out[0].size() == 0 && out[1].size() == 0;
    endfunction
  endclass

  class l2c_scoreboard;
    l2c_ref model;
    l2c_home home;
    int cycle;
    int generation;
    int failures;
    int shown_failures = 20;
    bit done;
    bit trace;

    // requests
    l2c_queue #(l2c_request) queue[PORTS];
    l2c_request by_tag[int];
    l2c_data_expect expected[int];
    int free_tags[$];
    int accepted_count;
    int first_accept[PORTS];

    // line of each transit entry that is certainly live, else -1
    int entry_line[ENTRIES];
    int grid_origin;

    // victim entry of the last eviction
    int victim_bank;
    int victim_index;
    int victim_epoch;

    // port behaviour
    int valid_percent[PORTS];
    int rotate_percent[PORTS];
    bit hold_credit[2][2];

    // SYNC exchange
    bit sync_sent;
    int sync_sent_at;
    int sync_arrivals;
    bit synced;
    int synced_at;

    // figures
    bit measure;
    int grant_first;
    int grant_last;
    int grant_count;
    int line_span_max;
    longint rx_loaded[2];
    longint rx_flits[2];
    longint rx_waited[2];

    // packets that fed each bank lately, keyed by packet number for links
    // and by -1 - tag for migrations, with the last cycle each could hold it
    int feed_bank[int];
    int feed_until[int];
    int packets_in;
    int data_packets;
    int drops_sent;
    int cut_packets;
    int waited_for_write_back;

    int inval_waited_for_victim;
    int asked_again;

    function new();
      model = new;
      home = new;
      for (int tag = 0; tag < TAGS; tag++) free_tags.push_back(tag);
      foreach (queue[port]) queue[port] = new;
      foreach (valid_percent[port]) begin
        valid_percent[port] = 100;
        rotate_percent[port] = 0;
      end
      void'($value$plusargs("shown_failures=%d", shown_failures));
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= shown_failures) $display("[%0d] BENCH FAIL: %s", cycle, text);
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // Note that a packet feeds a bank until a cycle, and forget old ones
    function void feed(int packet, int bank, int last);
      int stale[$];
      feed_bank[packet] = bank;
      feed_until[packet] = last;
      foreach (feed_until[key]) begin
        if (feed_until[key] < cycle - 4 * FEED_WINDOW) stale.push_back(key);
      end
      foreach (stale[index]) begin
        feed_bank.delete(stale[index]);
        feed_until.delete(stale[index]);
      end
    endfunction

    // Check for another packet that fed a bank from a cycle on
    function bit bank_contended(int bank, int packet, int since);
      foreach (feed_bank[key]) begin
        if (key != packet && feed_bank[key] == bank && feed_until[key] >= since) return 1;
      end
      return 0;
    endfunction

    // Queue a request on a port; null when every tag is taken
    function l2c_request add(int port, int op, int core, int line);
      l2c_request request;
      if (free_tags.size() == 0) return null;
      request = new;
      request.port = port;
      request.op = op;
      request.core = core;
      request.line = line;
      request.tag = free_tags.pop_front();
      queue[port].push(request);
      return request;
    endfunction

    function void accepted(int port, l2c_request request);
      if (trace) note($sformatf("port %0d took op %0d core %0d line %h tag %0d", port, request.op, request.core, request.line, request.tag));
      request.accepted_at = cycle;
      if (first_accept[port] < 0) first_accept[port] = cycle;
      if (port == HOME_PORT && request.op == OP_INVAL) home.inval_taken(request.line);
      by_tag[request.tag] = request;
      accepted_count++;
    endfunction

    function void finish(l2c_request request);
      by_tag.delete(request.tag);
      expected.delete(request.tag);
      free_tags.push_back(request.tag);
    endfunction

    function void granted();
      if (!measure) return;
      if (grant_count == 0) grant_first = cycle;
      grant_last = cycle;
      grant_count++;
    endfunction

    function l2c_request responded(int port, int tag);
      l2c_request request;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("port %0d answered tag %0d, which no accepted request has", port, tag));
        return null;
      end
      request = by_tag[tag];
      if (request.port != port) begin
        fail($sformatf("tag %0d was accepted on port %0d and answered on port %0d", tag, request.port, port));
        return null;
      end
      if (request.responded) begin
        fail($sformatf("second response to tag %0d", tag));
        return null;
      end
      request.responded = 1;
      granted();

      // Check the slot timing: a grant two edges after the transfer at the
      // earliest, six edges to the response register, one more to the port.
      if (cycle - request.accepted_at < 9) fail($sformatf("tag %0d answered %0d cycles after it was taken", tag, cycle - request.accepted_at));
      if (grid_origin < 0) grid_origin = cycle;
      if ((cycle - grid_origin) % 6 != 0) fail($sformatf("response to tag %0d is off the six-cycle slot grid", tag));
      return request;
    endfunction

    function void keep_response(l2c_request request, bit hit, bit error, bit write_back, int bank, logic [31:0] sharers);
      request.hit = hit;
      request.error = error;
      request.write_back = write_back;
      request.bank = bank;
      request.sharers = sharers;
    endfunction

    function void core_response(int port, bit hit, bit error, int bank, logic [31:0] sharers, int tag);
      l2c_request request;
      l2c_data_expect expect_data;
      string problem;
      int migrations_before = model.migrations;
      if (trace) note($sformatf("port %0d response tag %0d hit %0d error %0d bank %0d sharers %h", port, tag, hit, error, bank, sharers));
      request = responded(port, tag);
      if (request == null) return;
      keep_response(request, hit, error, 0, bank, sharers);
      problem = model.core_response(port, request.core, request.op, request.line, hit, error, bank, sharers, tag, cycle,
                                    expected, expect_data);
      if (problem != "") fail($sformatf("port %0d tag %0d: %s", port, tag, problem));

      // hold the destination bank for the MIGRATE until its DATA has left
      if (model.migrations != migrations_before) feed(-1 - tag, bank, FEED_OPEN);
      if (!hit && model.lines.exists(request.line) && model.lines[request.line].wb_seen_at > request.accepted_at) begin
        waited_for_write_back++;
      end
      if (expect_data != null) begin
        expected[tag] = expect_data;
      end else begin
        finish(request);
      end
    endfunction

    function void home_response(bit hit, bit error, bit write_back, int bank, logic [31:0] sharers, int tag);
      l2c_request request;
      string problem;
      if (trace) note($sformatf("home response tag %0d hit %0d error %0d wb %0d bank %0d sharers %h", tag, hit, error, write_back, bank, sharers));
      request = responded(HOME_PORT, tag);
      if (request == null) return;
      keep_response(request, hit, error, write_back, bank, sharers);
      problem = model.home_response(request.op, request.line, hit, error, write_back, bank, sharers, cycle, expected);
      if (problem != "") fail($sformatf("home tag %0d: %s", tag, problem));
      if (request.op == OP_INVAL) home.inval_answered(request.line, write_back);

      // count INVALs taken while an eviction of their line was still in flight
      if (!error && model.lines.exists(request.line) && model.lines[request.line].wback_seen_at >= request.accepted_at - 4) begin
        inval_waited_for_victim++;
      end
      finish(request);
    endfunction

    // Check the framing of a packet from the cluster. The poison of WB flits
    // is checked against the line.
    function string framing(l2c_packet packet, int kind, int size, int vc);
      if (packet.flits.size() != size) return $sformatf("has %0d flits, expected %0d", packet.flits.size(), size);
      if (packet.vc != vc) return $sformatf("came on virtual channel %0d, expected %0d", packet.vc, vc);
      foreach (packet.flits[index]) begin
        if (int'(packet.flits[index][142:140]) != kind) return "changes kind inside the packet";
        if (packet.flits[index][139] != (index == 0)) return "has a wrong head bit";
        if (packet.flits[index][138] != (index == size - 1)) return "has a wrong tail bit";
        if (kind != KIND_DATA && kind != KIND_WB && packet.flits[index][143]) return "is poisoned";
      end
      return "";
    endfunction

    function void data_packet(l2c_packet packet);
      l2c_data_expect expect_data;
      l2c_request request;
      logic [511:0] data;
      int node = int'(packet.flits[0][137:132]);
      int tag = int'(packet.flits[1][137:128]);
      string problem = framing(packet, KIND_DATA, 4, 1);
      data_packets++;
      if (problem != "") begin
        fail($sformatf("DATA on link %0d %s", packet.link, problem));
        return;
      end
      if (packet.link != node % 2) fail($sformatf("DATA for node %0d left on link %0d", node, packet.link));
      if (packet.flits[2][137:128] != 0 || packet.flits[3][137:128] != 0) fail("DATA flits 2 and 3 must have bits 137:128 at 0");
      if (!expected.exists(tag)) begin
        fail($sformatf("DATA for node %0d tag %0d with no response that asks for it", node, tag));
        return;
      end
      expect_data = expected[tag];
      request = by_tag[tag];
      if (expect_data.from_fill) model.fill_forwarded(expect_data, cycle);
      if (feed_until.exists(-1 - tag) && feed_until[-1 - tag] == FEED_OPEN) feed_until[-1 - tag] = packet.last_cycle + MIGRATE_MARGIN;

      // aux[0] marks the line of a marked fill, and the rest of aux is 0
      if (packet.flits[0][131:129] != 0) fail($sformatf("DATA for tag %0d has aux %h, only aux[0] may be set", tag, packet.flits[0][131:128]));
      if (expect_data.mark != MARK_EITHER && packet.flits[0][128] != expect_data.mark[0]) begin
        fail($sformatf("DATA of line %h for tag %0d has aux[0] %0d, expected %0d", expect_data.line, tag, packet.flits[0][128],
                       expect_data.mark));
      end
      model.data_taken(expect_data, packet.flits[0][128]);
      if (expect_data.core != node) fail($sformatf("DATA for tag %0d went to node %0d, expected %0d", tag, node, expect_data.core));
      if (!expect_data.version_known) begin
        fail($sformatf("DATA for tag %0d left before its FILL arrived", tag));
        return;
      end
      data = line_data(expect_data.line, expect_data.version);
      for (int index = 0; index < 4; index++) begin
        expect_data.poison_seen[index] = packet.flits[index][143];
        if (expect_data.unknown[index]) continue;
        if (packet.flits[index][143] != expect_data.poison[index]) begin
          fail($sformatf("DATA of line %h flit %0d poison %0d, expected %0d", expect_data.line, index,
                         packet.flits[index][143], expect_data.poison[index]));
        end else if (!expect_data.poison[index] && packet.flits[index][127:0] !== data[128*index +: 128]) begin
          fail($sformatf("DATA of line %h flit %0d is wrong (version %0d expected)", expect_data.line, index, expect_data.version));
        end
      end
      finish(request);
    endfunction

    function void fill_request_packet(l2c_packet packet);
      logic [127:0] payload = packet.flits[0][127:0];
      int line = int'(payload[30:0]);
      int bank = int'(payload[34:32]);
      int index = int'(payload[38:36]);
      int epoch = int'(payload[39]);
      string problem = framing(packet, KIND_FREQ, 1, 0);
      if (problem != "") begin
        fail($sformatf("FREQ %s", problem));
        return;
      end
      if (payload[127:41] != 0 || payload[35] || payload[31]) fail("FREQ payload has bits set outside its fields");
      if (packet.flits[0][131:128] != {payload[39], payload[38:36]}) fail("FREQ aux does not match its transit index and epoch");
      problem = model.fill_request(line, bank, payload[40], index, epoch);
      if (problem != "") fail(problem);
      claim(index, line, "FREQ");
      home.request_fill(cycle, line, bank, index, epoch, generation);
    endfunction

    function void write_back_packet(l2c_packet packet);
      logic [127:0] payload = packet.flits[0][127:0];
      logic [511:0] data;
      int line = int'(payload[30:0]);
      int bank = int'(payload[34:32]);
      int index = int'(payload[38:36]);
      int epoch = int'(payload[39]);
      string problem = framing(packet, KIND_WB, 5, 0);
      if (problem != "") begin
        fail($sformatf("WB %s", problem));
        return;
      end
      if (payload[127:74] != 0 || payload[35] || payload[31]) fail("WB head has bits set outside its fields");
      if (packet.flits[0][143]) fail($sformatf("write-back poison: the head flit of the WB of line %h is poisoned", line));
      for (int flit = 0; flit < 4; flit++) data[128*flit +: 128] = packet.flits[flit + 1][127:0];
      problem = model.write_back_seen(line, bank, payload[40], payload[41], payload[73:42], data, packet.poison_of(1), cycle);
      if (problem != "") fail(problem);
      if (!payload[40]) home.write_back_arrived(line);
      if (payload[40]) begin
        if (packet.flits[0][131:128] != {payload[39], payload[38:36]}) fail("WB aux does not match its transit index and epoch");
        claim(index, line, "WB");
        victim_bank = bank;
        victim_index = index;
        victim_epoch = epoch;
        home.request_wback(cycle, line, bank, index, epoch, generation);
      end
    endfunction

    // An entry named by a FREQ or an eviction stays live until its FILL or WBACK arrives
    function void claim(int index, int line, string what);
      if (entry_line[index] >= 0) fail($sformatf("%s of line %h uses transit entry %0d, still live for line %h", what, line, index, entry_line[index]));
      entry_line[index] = line;
    endfunction

    // Packet that the neighbouring router took from the cluster
    function void from_cluster(l2c_packet packet, bit truncated);
      int kind = packet.kind();
      int node = int'(packet.flits[0][137:132]);
      if (trace) note($sformatf("link %0d out: kind %0d vc %0d flits %0d head %h%s", packet.link, kind, packet.vc,
                                packet.flits.size(), packet.flits[0], truncated ? " cut by reset" : ""));
      if (truncated) return;
      if (kind == KIND_DATA) begin
        data_packet(packet);
        return;
      end
      if (packet.link != 1 || node != NODE_HOME) begin
        fail($sformatf("packet of kind %0d to node %0d left on link %0d", kind, node, packet.link));
        return;
      end
      case (kind)
        KIND_FREQ: fill_request_packet(packet);
        KIND_WB: write_back_packet(packet);
        KIND_SYNC: begin
          string problem = framing(packet, KIND_SYNC, 1, 0);
          if (problem != "") fail($sformatf("SYNC %s", problem));
          if (sync_sent) fail("second SYNC from the cluster");
          sync_sent = 1;
          sync_sent_at = cycle;
          home.sync();
        end
        default: fail($sformatf("packet of kind %0d left the cluster", kind));
      endcase
    endfunction

    // Packet that the router has handed to the cluster in full
    function void to_cluster(l2c_packet packet);
      int kind = packet.kind();
      bit dropped = packet.bogus || packet.generation != generation || !synced;
      if (trace) note($sformatf("link %0d in: kind %0d line %h version %0d head %h", packet.link, kind, packet.line,
                                packet.version, packet.flits[0]));
      if (kind == KIND_SYNC && !packet.bogus) begin
        sync_arrivals++;
        if (sync_arrivals == 2) begin
          synced = 1;
          synced_at = cycle;
        end
        return;
      end
      if (dropped) begin
        model.count(COUNT_DROP, 1, 1);
        drops_sent++;
        return;
      end
      if (kind == KIND_FILL) begin
        if (!model.fills.exists(packet.line) || model.fills[packet.line].arrived) begin
          fail($sformatf("the home sent a FILL of line %h that the model does not await", packet.line));
          return;
        end
        if (packet.poisoned()) model.fills[packet.line].data.poison = packet.poison_of(0);
        model.fill_arrived(packet.line, packet.version, packet.poison_of(0), packet.first_cycle);
        entry_line[int'(packet.flits[0][130:128])] = -1;
      end else if (kind == KIND_WBACK) begin
        model.wback_arrived(packet.line, cycle);
        entry_line[int'(packet.flits[0][130:128])] = -1;
      end
    endfunction

    // Forget everything that a clk_l2 reset loses. The cores ask again for
    // what they had outstanding, under new tags, and the old tags go to the
    // back of the free list so that DATA of a dropped request is never taken.
    function void reset_l2();
      foreach (by_tag[tag]) begin
        l2c_request old = by_tag[tag];
        if (old.port != HOME_PORT && (old.op == OP_READ || old.op == OP_READ_OWN)) begin
          if (add(old.port, old.op, old.core, old.line) != null) asked_again++;
        end
        free_tags.push_back(tag);
      end
      by_tag.delete();
      expected.delete();
      model.reset();
      generation++;
      sync_sent = 0;
      sync_arrivals = 0;
      synced = 0;
      foreach (first_accept[port]) first_accept[port] = -1;
      foreach (entry_line[index]) entry_line[index] = -1;
      feed_bank.delete();
      feed_until.delete();
      grid_origin = -1;
    endfunction

    function bit idle();
      foreach (queue[port]) begin
        if (queue[port].size() != 0) return 0;
      end
      return by_tag.size() == 0 && home.idle();
    endfunction
  endclass

  l2c_scoreboard sb;

  // Flips for l2c_sram_backdoor, applied when backdoor_requests changes:
  // flip the bits of flip in every data SRAM row that holds find
  typedef struct {
    logic [127:0] find;
    logic [127:0] flip;
    int rows;
  } l2c_backdoor_flip;

  l2c_backdoor_flip backdoor[$];
  int backdoor_requests = 0;

endpackage
