// Cluster reference model

package l2c_ref_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int TAGS = 1024;

  // operations
  localparam int OP_READ = 0;
  localparam int OP_READ_OWN = 1;
  localparam int OP_INVAL = 2;

  // packet kinds
  localparam int KIND_DATA = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_MIGRATE = 2;
  localparam int KIND_WB = 3;
  localparam int KIND_FREQ = 4;
  localparam int KIND_WBACK = 5;
  localparam int KIND_SYNC = 6;

  // injection kinds
  localparam int INJECT_NONE = 0;
  localparam int INJECT_ONE_BIT = 1;
  localparam int INJECT_TWO_BITS = 2;
  localparam int INJECT_PARITY = 3;

  // counters in register order
  localparam int COUNT_CE = 0;
  localparam int COUNT_UE = 1;
  localparam int COUNT_TAG = 2;
  localparam int COUNT_DROP = 3;
  localparam int COUNT_ERR = 4;
  localparam int COUNTERS = 5;

  // Allow this many cycles between a fill's DATA leaving the cluster and the
  // bank's report that frees the transit entry. An INVAL in that window may
  // still be answered from the entry.
  localparam int REPORT_WINDOW = 160;

  // expected aux[0] of a DATA head
  localparam int MARK_CLEAR = 0;
  localparam int MARK_SET = 1;
  localparam int MARK_EITHER = 2;

  // address fields
  function automatic int set_of(int line);
    return line % SETS;
  endfunction

  function automatic int column_of(int bank);
    return bank % (BANKS / 2);
  endfunction

  function automatic int near_column(int port);
    return (port * BANKS / 2) / 4;
  endfunction

  function automatic int make_line(int tag, int set);
    return ((tag & 32'h01FF_FFFF) << 6) | (set % SETS);
  endfunction

  // Mix line address, version and word index so that every word of every
  // version differs, and a stale or duplicated copy shows up as wrong data.
  function automatic logic [63:0] line_word(int line, int version, int word);
    logic [63:0] mixed;
    mixed = {1'b0, line[30:0], version[23:0], word[7:0]};
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed = mixed ^ (mixed >> 32);
    mixed = mixed * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 29);
    return mixed;
  endfunction

  function automatic logic [511:0] line_data(int line, int version);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = line_word(line, version, word);
    end
    return data;
  endfunction

  // State of one line
  class l2c_line;
    int line;
    bit present;
    int bank;
    logic [31:0] sharers;
    bit dirty;
    int version;
    int corrupt;

    // data bits that the bench has flipped in the line's SRAM row
    logic [511:0] flipped = '0;

    // flits written uncorrectable by the install of a poisoned packet
    logic [3:0] bad_flits = '0;

    // poison of the data flits of the last WB seen
    logic [3:0] wb_poison;

    // eviction whose WB has left and whose WBACK has not yet arrived
    bit evicting;
    int wb_seen_at = -1000000;
    int wback_seen_at = -1000000;

    // write-backs of invalidated dirty copies that must still come
    int inval_banks[$];
    int inval_versions[$];
    logic [31:0] inval_sharers[$];
    int inval_corrupt[$];
    logic [3:0] inval_poison[$];

    function new(int line);
      this.line = line;
    endfunction
  endclass

  // Expected DATA packet
  class l2c_data_expect;
    int core;
    int tag;
    int line;
    int version;
    bit version_known;
    bit from_fill;
    logic [3:0] poison;
    int mark = MARK_CLEAR;

    // Flits with a word of more flipped bits than SEC-DED covers. Their
    // poison is not predicted and their data is not checked.
    logic [3:0] unknown = '0;
    logic [3:0] poison_seen;

    // the L1 keeps the line unless it is marked or recalled first
    bit keep = 1;
  endclass

  // Fill entry of a miss, kept until its report window has passed
  class l2c_fill;
    int line;
    int bank;
    bit own;
    int core;
    int tag;
    bit requested;
    int index;
    int epoch;
    bit marked;
    int marked_at = -1;
    bit arrived;
    bit installed_valid;
    int data_left_at = -1;
    l2c_data_expect data;
  endclass

  class l2c_ref;
    l2c_line lines[int];
    l2c_fill fills[int];
    int budget[BANKS][SETS];
    bit parity_bad[BANKS][SETS];
    bit migrate_enabled = 1;
    int armed_bank = -1;
    int armed_kind = INJECT_NONE;
    longint count_low[COUNTERS];
    longint count_high[COUNTERS];

    // L1 copies of each line, and the copies that write-backs told the home of
    logic [31:0] l1_copies[int];
    logic [31:0] home_known[int];

    // activity
    int hits;
    int misses;
    int migrations;
    int evictions;
    int clean_victims;
    int write_backs;
    int inval_hits;
    int inval_fill_answers;
    int inval_late_fills;
    int marked_data;
    int recalls;
    int errors;

    function l2c_line get(int line);
      if (!lines.exists(line)) lines[line] = new(line);
      return lines[line];
    endfunction

    // Clear every bit of cluster state, as rst_l2_n does
    function void reset();
      lines.delete();
      fills.delete();
      foreach (budget[bank, set]) begin
        budget[bank][set] = 0;
        parity_bad[bank][set] = 0;
      end
      migrate_enabled = 1;
      armed_bank = -1;
      armed_kind = INJECT_NONE;
      foreach (count_low[index]) begin
        count_low[index] = 0;
        count_high[index] = 0;
      end

      // The cores drop every line that they took from the cluster.
      l1_copies.delete();
      home_known.delete();
    endfunction

    function new();
      reset();
    endfunction

    function void count(int counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
    endfunction

    function void clear_count(int counter);
      count_low[counter] = 0;
      count_high[counter] = 0;
    endfunction

    // Compare a counter read over AHB with the predicted range, then follow the value read
    function string check_count(int counter, longint value);
      string problem = "";
      if (value < count_low[counter] || value > count_high[counter]) begin
        problem = $sformatf("reads %0d, expected %0d to %0d", value, count_low[counter], count_high[counter]);
      end
      count_low[counter] = value;
      count_high[counter] = value;
      return problem;
    endfunction

    function void arm(int bank, int kind);
      armed_bank = bank;
      armed_kind = kind;
    endfunction

    // Apply an armed injection to a line that the bank has just installed
    function void installed(l2c_line state, int bank);
      if (armed_kind == INJECT_NONE || armed_bank != bank) return;
      state.corrupt = armed_kind;
      if (armed_kind == INJECT_PARITY) parity_bad[bank][set_of(state.line)] = 1;
      armed_kind = INJECT_NONE;
      armed_bank = -1;
    endfunction

    // Flits of a line that read back uncorrectable, from an injection or a poisoned install
    function logic [3:0] stored_poison(l2c_line state);
      logic [3:0] poison = state.bad_flits;
      if (state.corrupt == INJECT_TWO_BITS) poison[0] = 1'b1;
      return poison;
    endfunction

    // Expect a read of a row with flipped bits. One bit in a word is
    // corrected, two poison the word's flit, and each counter adds one for
    // the whole line. Three or more may end either way.
    function void flipped_read(l2c_line state, l2c_data_expect expect_data);
      bit one_bit = 0;
      bit two_bits = 0;
      bit more_bits = 0;
      for (int word = 0; word < 8; word++) begin
        case ($countones(state.flipped[64*word +: 64]))
          0: ;
          1: one_bit = 1;
          2: begin
            two_bits = 1;
            expect_data.poison[word / 2] = 1;
          end
          default: begin
            more_bits = 1;
            expect_data.unknown[word / 2] = 1;
          end
        endcase
      end
      if (one_bit || more_bits) count(COUNT_CE, int'(one_bit), 1);
      if (two_bits || more_bits) count(COUNT_UE, int'(two_bits), 1);
    endfunction

    // Take one displacement from a bank and set, or report a lost line
    function string displace(l2c_line state, string what);
      int set = set_of(state.line);
      if (budget[state.bank][set] == 0) begin
        return $sformatf("line %h %s, but no fill or install went into bank %0d set %0d since it arrived",
                         state.line, what, state.bank, set);
      end
      budget[state.bank][set]--;
      state.present = 0;
      return "";
    endfunction

    // Forget fill entries whose report window has passed
    function void expire(int now);
      foreach (fills[line]) begin
        if (fills[line].data_left_at >= 0 && now - fills[line].data_left_at > REPORT_WINDOW) fills.delete(line);
      end
    endfunction

    // L1 copies, taken or still on their way, that a request answered now would find
    function logic [31:0] holders(int line, l2c_data_expect pending[int]);
      logic [31:0] found = l1_copies.exists(line) ? l1_copies[line] : 32'd0;
      foreach (pending[tag]) begin
        if (pending[tag].line == line && pending[tag].keep) found[pending[tag].core] = 1'b1;
      end
      return found;
    endfunction

    // Drop the named L1 copies of a line, including DATA still on its way
    function void recall(int line, logic [31:0] cores, l2c_data_expect pending[int]);
      if (l1_copies.exists(line)) l1_copies[line] &= ~cores;
      foreach (pending[tag]) begin
        if (pending[tag].line == line && cores[pending[tag].core]) pending[tag].keep = 0;
      end
      if (cores != 0) recalls++;
    endfunction

    // An L1 takes DATA and keeps it unless the head is marked
    function void data_taken(l2c_data_expect data, bit mark);
      if (mark) marked_data++;
      if (!data.keep || mark) return;
      if (!l1_copies.exists(data.line)) l1_copies[data.line] = '0;
      l1_copies[data.line][data.core] = 1'b1;
    endfunction

    // Search of a set with a failed parity: error response, then the scrub
    function bit parity_error(int set);
      bit found = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (parity_bad[bank][set]) found = 1;
      end
      return found;
    endfunction

    // A scrubbed line is lost with its sharers, so its L1 copies are dropped as well.
    function void scrub(int set);
      foreach (lines[line]) begin
        l2c_line state = lines[line];
        if (state.present && set_of(line) == set && parity_bad[state.bank][set] && state.corrupt == INJECT_PARITY) begin
          state.present = 0;
          state.corrupt = INJECT_NONE;
          l1_copies.delete(line);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) parity_bad[bank][set] = 0;
      count(COUNT_TAG, 1, 1);
    endfunction

    // Response on a core port; expect_data is set when DATA must follow
    function string core_response(int port, int core, int op, int line, bit hit, bit error, int bank,
                                  logic [31:0] sharers, int tag, int now, l2c_data_expect pending[int],
                                  ref l2c_data_expect expect_data);
      l2c_line state;
      int set = set_of(line);
      string problem;
      expect_data = null;
      expire(now);

      // reject operations that a core port does not take
      if (op != OP_READ && op != OP_READ_OWN) begin
        if (!error || hit || bank != 0 || sharers != 0) return "a core port must answer this operation with a bare error response";
        count(COUNT_ERR, 1, 1);
        errors++;
        return "";
      end

      // Answer a failed tag parity with an error. Without one, drop the
      // expectation and follow the response, so that one fault does not cascade.
      if (parity_error(set)) begin
        if (!error) begin
          problem = $sformatf("set %0d holds a way with failed parity, so the search must give an error response", set);
          for (int other = 0; other < BANKS; other++) parity_bad[other][set] = 0;
        end else begin
          if (hit || bank != 0 || sharers != 0) return "an error response must have hit, bank and sharers at 0";
          scrub(set);
          count(COUNT_ERR, 1, 1);
          errors++;
          return "";
        end
      end
      if (error) return "error response with no error to report";

      state = get(line);
      if (fills.exists(line) && !fills[line].arrived) return $sformatf("line %h was granted while its fill was still on the way", line);
      if (state.evicting) return $sformatf("line %h was granted while its write-back waited for WBACK", line);

      // Every valid line has a sharer, so it can leave a bank only by a write-back.
      if (state.present && !hit && problem == "") begin
        return $sformatf("line %h missed, but bank %0d held it and wrote back no copy", line, state.bank);
      end
      if (!state.present && hit) begin
        if (problem == "") problem = $sformatf("hit on line %h, which no bank holds", line);
        state.present = 1;
        state.bank = bank;
        state.sharers = sharers;
      end

      expect_data = new;
      expect_data.core = core;
      expect_data.tag = tag;
      expect_data.line = line;
      expect_data.poison = '0;

      // A wrong sharer vector or bank is reported, and the line then follows
      // the response so that one fault does not cascade.
      if (hit) begin
        expect_data.version = state.version;
        expect_data.version_known = 1;
        // A migration reads the line once for its DATA and MIGRATE, and the
        // arrival of a poisoned MIGRATE is not counted.
        expect_data.poison = stored_poison(state);
        if (state.corrupt == INJECT_ONE_BIT) count(COUNT_CE, 1, 1);
        if (expect_data.poison != 0) count(COUNT_UE, 1, 1);
        flipped_read(state, expect_data);

        if (sharers !== state.sharers && problem == "") problem = $sformatf("line %h sharers %h, expected %h", line, sharers, state.sharers);

        // check the migration rule
        if (bank != state.bank && problem == "") begin
          if (!migrate_enabled) begin
            problem = $sformatf("line %h moved from bank %0d to %0d with CTRL.MIGRATE off", line, state.bank, bank);
          end else if (column_of(state.bank) == near_column(port)) begin
            problem = $sformatf("line %h moved out of bank %0d, which is in port %0d's near column", line, state.bank, port);
          end else if (column_of(bank) != near_column(port)) begin
            problem = $sformatf("line %h moved to bank %0d, outside port %0d's near column", line, bank, port);
          end
        end

        // apply the operation, and recall the other copies that a READ_OWN names
        if (op == OP_READ) begin
          state.sharers = state.sharers | (32'd1 << core);
        end else begin
          recall(line, sharers & ~(32'd1 << core), pending);
          state.sharers = 32'd1 << core;
          state.dirty = 1;
        end
        hits++;

        // A granted request for the line means that its fill entry is free.
        if (fills.exists(line)) fills.delete(line);

        // Move the line. The MIGRATE carries the poison of the read, and a
        // poisoned install keeps the line but leaves INJECT armed.
        if (bank != state.bank) begin
          migrations++;
          budget[bank][set]++;
          state.bank = bank;
          state.flipped = '0;
          state.corrupt = INJECT_NONE;
          state.bad_flits = expect_data.poison;
          if (expect_data.poison == 0) installed(state, bank);
        end
        return problem;
      end

      // a miss: the fill bank reserves room and asks the home
      if (sharers != 0 && problem == "") problem = "a miss must carry a zero sharer vector";
      misses++;
      budget[bank][set]++;
      state.present = 1;
      state.bank = bank;
      state.sharers = 32'd1 << core;
      state.dirty = op == OP_READ_OWN;
      state.corrupt = INJECT_NONE;
      state.flipped = '0;
      state.bad_flits = '0;
      fills[line] = new;
      fills[line].line = line;
      fills[line].bank = bank;
      fills[line].own = op == OP_READ_OWN;
      fills[line].core = core;
      fills[line].tag = tag;
      fills[line].data = expect_data;
      expect_data.version_known = 0;
      expect_data.from_fill = 1;
      return problem;
    endfunction

    // Response on the home port
    function string home_response(int op, int line, bit hit, bit error, bit write_back, int bank,
                                  logic [31:0] sharers, int now, l2c_data_expect pending[int]);
      l2c_line state;
      l2c_fill fill;
      int set = set_of(line);
      logic [31:0] copies;
      logic [31:0] known;

      if (op != OP_INVAL) begin
        if (!error || hit || write_back || bank != 0 || sharers != 0) return "the home port must answer this operation with a bare error response";
        count(COUNT_ERR, 1, 1);
        errors++;
        return "";
      end
      expire(now);
      if (parity_error(set)) begin
        if (!error) begin
          for (int other = 0; other < BANKS; other++) parity_bad[other][set] = 0;
          void'(home_response(op, line, hit, error, write_back, bank, sharers, now, pending));
          return $sformatf("set %0d holds a way with failed parity, so the INVAL must get an error response", set);
        end
        if (hit || write_back || bank != 0 || sharers != 0) return "an error response must have hit, wb, bank and sharers at 0";
        scrub(set);
        count(COUNT_ERR, 1, 1);
        errors++;
        return "";
      end
      if (error) return "error response to an INVAL with no error to report";

      state = get(line);

      // Every L1 copy must be named in the answer or known to the home from a write-back.
      copies = holders(line, pending);
      known = sharers | (home_known.exists(line) ? home_known[line] : 32'd0);
      recall(line, copies | known, pending);
      home_known.delete(line);
      if ((copies & ~known) != 0) begin
        return $sformatf("INVAL of line %h answered sharers %h, but cores %h hold it and no write-back named them",
                         line, sharers, copies & ~known);
      end

      // a victim entry holds the INVAL until the WBACK is taken
      if (state.evicting) return $sformatf("INVAL of line %h answered while its eviction still waited for the home's WBACK", line);

      // answer from a fill entry, unless the line was installed before the search
      if (fills.exists(line)) begin
        fill = fills[line];

        // A fill that arrived marked may have freed its entry already.
        if (!hit && fill.arrived && !state.present && sharers == 0) begin
          fills.delete(line);
        end else if (!hit) begin
          if (write_back || bank != 0 || sharers !== (32'd1 << fill.core)) begin
            return $sformatf("INVAL of line %h against the fill of core %0d answered wb %0d bank %0d sharers %h, expected a miss with sharers %h",
                             line, fill.core, write_back, bank, sharers, 32'd1 << fill.core);
          end
          inval_fill_answers++;
          if (fill.arrived) inval_late_fills++;
          fill.marked = 1;
          fill.marked_at = now;
          if (fill.arrived && fill.data_left_at < 0) fill.data.mark = MARK_EITHER;
          state.present = 0;
          return "";
        end else begin
          if (!fill.arrived || !fill.installed_valid) return $sformatf("INVAL hit on line %h before its fill was installed", line);
          fills.delete(line);
        end
      end

      if (!hit) begin
        if (state.present) return $sformatf("INVAL missed line %h, but bank %0d held it and wrote back no copy", line, state.bank);
        if (write_back || bank != 0 || sharers != 0) return $sformatf("INVAL miss of line %h must have wb, bank and sharers at 0", line);
        return "";
      end

      if (!state.present) return $sformatf("INVAL hit on line %h, which no bank holds", line);
      if (bank != state.bank) return $sformatf("INVAL of line %h named bank %0d, expected %0d", line, bank, state.bank);
      if (sharers !== state.sharers) return $sformatf("INVAL of line %h sharers %h, expected %h", line, sharers, state.sharers);
      if (write_back != state.dirty) return $sformatf("INVAL of line %h wb %0d, expected %0d", line, write_back, state.dirty);
      inval_hits++;
      state.present = 0;
      if (state.dirty) begin
        state.inval_banks.push_back(state.bank);
        state.inval_versions.push_back(state.version);
        state.inval_sharers.push_back(state.sharers);
        state.inval_corrupt.push_back(state.corrupt);
        state.inval_poison.push_back(stored_poison(state));
      end
      return "";
    endfunction

    // FREQ leaving for the home
    function string fill_request(int line, int bank, bit own, int index, int epoch);
      l2c_line state = get(line);
      if (state.evicting) return $sformatf("FREQ of line %h came before its eviction was done", line);
      if (!fills.exists(line) || fills[line].arrived) return $sformatf("FREQ of line %h from bank %0d with no miss to answer", line, bank);
      if (fills[line].requested) return $sformatf("second FREQ of line %h", line);
      if (fills[line].bank != bank) return $sformatf("FREQ of line %h from bank %0d, the miss named bank %0d", line, bank, fills[line].bank);
      if (fills[line].own != own) return $sformatf("FREQ of line %h has ownership %0d, expected %0d", line, own, fills[line].own);
      fills[line].requested = 1;
      fills[line].index = index;
      fills[line].epoch = epoch;
      return "";
    endfunction

    // The whole FILL is in the cluster, and its first flit came at first_at.
    // A marked fill is installed invalid. A poisoned one is installed valid
    // with its poisoned flits stored uncorrectable, and its arrival is not
    // counted. Neither takes an armed injection.
    function void fill_arrived(int line, int version, logic [3:0] poison, int first_at);
      l2c_line state = get(line);
      l2c_fill fill = fills[line];
      fill.arrived = 1;
      state.version = version;
      fill.data.version = version;
      fill.data.version_known = 1;
      if (fill.marked) fill.data.mark = first_at > fill.marked_at ? MARK_SET : MARK_EITHER;
      if (fill.marked) begin
        state.present = 0;
        return;
      end
      fill.installed_valid = 1;
      state.bad_flits = poison;
      if (poison == 0) installed(state, fill.bank);
    endfunction

    // DATA of a fill has left, so the bank's report follows within the window
    // Stamp only the fill that the DATA belongs to, because under back-pressure
    // the DATA of a freed fill can leave after the next miss of its line.
    function void fill_forwarded(l2c_data_expect data, int now);
      if (fills.exists(data.line) && fills[data.line].data == data) fills[data.line].data_left_at = now;
    endfunction

    // Compare the data flits of a WB with the line, skipping the flits that must be poisoned
    function string write_back_data(int line, int version, logic [3:0] expected, logic [3:0] poison, logic [511:0] data);
      logic [511:0] stored = line_data(line, version);
      if (poison != expected) begin
        return $sformatf("write-back poison: WB of line %h has poison %b on data flits 4 to 1, expected %b", line, poison, expected);
      end
      for (int flit = 0; flit < 4; flit++) begin
        if (!expected[flit] && data[128*flit +: 128] !== stored[128*flit +: 128]) return $sformatf("WB of line %h carries wrong data", line);
      end
      return "";
    endfunction

    // WB leaving for the home; poison holds data flits 4 to 1
    function string write_back_seen(int line, int bank, bit wanted, bit dirty, logic [31:0] sharers,
                                    logic [511:0] data, logic [3:0] poison, int now);
      l2c_line state = get(line);
      string problem;
      state.wb_seen_at = now;
      state.wb_poison = poison;
      if (!home_known.exists(line)) home_known[line] = '0;
      home_known[line] |= sharers;

      // the write-back of an invalidation, in any order against other packets
      if (!wanted) begin
        foreach (state.inval_banks[index]) begin
          if (state.inval_banks[index] == bank) begin
            if (!dirty) return $sformatf("WB of invalidated dirty line %h has the dirty bit clear", line);
            if (sharers !== state.inval_sharers[index]) return $sformatf("WB of invalidated line %h carries sharers %h, expected %h",
                                                                         line, sharers, state.inval_sharers[index]);
            problem = write_back_data(line, state.inval_versions[index], state.inval_poison[index], poison, data);
            if (state.inval_corrupt[index] == INJECT_ONE_BIT) count(COUNT_CE, 1, 1);
            if (state.inval_poison[index] != 0) count(COUNT_UE, 1, 1);
            state.inval_banks.delete(index);
            state.inval_versions.delete(index);
            state.inval_sharers.delete(index);
            state.inval_corrupt.delete(index);
            state.inval_poison.delete(index);
            write_backs++;
            return problem;
          end
        end
        return $sformatf("WB of line %h from bank %0d for an invalidation that did not hit it dirty there", line, bank);
      end

      // an eviction, which every valid victim makes
      if (!state.present || state.bank != bank || (fills.exists(line) && !fills[line].installed_valid)) begin
        return $sformatf("eviction of line %h from bank %0d, which does not hold it", line, bank);
      end
      if (dirty != state.dirty) return $sformatf("WB of line %h has dirty bit %0d, expected %0d", line, dirty, state.dirty);
      if (sharers !== state.sharers) return $sformatf("WB of line %h carries sharers %h, expected %h", line, sharers, state.sharers);
      problem = displace(state, "was evicted");
      if (problem != "") return problem;

      // Check the data last, so that a wrong poison bit does not leave the eviction unrecorded.
      problem = write_back_data(line, state.version, stored_poison(state), poison, data);
      if (state.corrupt == INJECT_ONE_BIT) count(COUNT_CE, 1, 1);
      if (stored_poison(state) != 0) count(COUNT_UE, 1, 1);
      state.corrupt = INJECT_NONE;
      state.bad_flits = '0;
      state.evicting = 1;
      evictions++;
      if (!dirty) clean_victims++;
      write_backs++;
      return problem;
    endfunction

    function void wback_arrived(int line, int now);
      l2c_line state = get(line);
      state.evicting = 0;
      state.wback_seen_at = now;
    endfunction

    // Nothing may be owed once traffic has stopped
    function string idle_problem();
      foreach (fills[line]) begin
        if (!fills[line].arrived) return $sformatf("fill of line %h never completed", line);
      end
      foreach (lines[line]) begin
        if (lines[line].inval_banks.size() != 0) return $sformatf("write-back of line %h never left the cluster", line);
        if (lines[line].evicting) return $sformatf("WBACK of line %h never arrived", line);
      end
      return "";
    endfunction

    // Lines that the model holds in one set of any bank
    function void lines_in_set(int set, ref int found[$]);
      found.delete();
      foreach (lines[line]) begin
        if (lines[line].present && set_of(line) == set && !(fills.exists(line) && !fills[line].arrived)) found.push_back(line);
      end
    endfunction

    // Lines that the model holds in one bank
    function void lines_in_bank(int bank, ref int found[$]);
      found.delete();
      foreach (lines[line]) begin
        if (lines[line].present && lines[line].bank == bank && !(fills.exists(line) && !fills[line].arrived)) found.push_back(line);
      end
    endfunction
  endclass

endpackage
