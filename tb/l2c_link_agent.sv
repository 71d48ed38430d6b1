// Neighbouring mesh router

module l2c_link_agent #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic         tx_vc,
  input  logic [143:0] tx_flit,
  output logic [1:0]   tx_credit,
  output logic         rx_valid,
  output logic         rx_vc,
  output logic [143:0] rx_flit,
  input  logic [1:0]   rx_credit
);

  import l2c_ref_pkg::*;
  import l2c_tb_pkg::*;

  logic [1:0] release_sync;
  int reset_edges;
  int since_release;
  bit advertise;
  int used[2];
  int owed[2];
  int credits[2];
  int returned[2];
  l2c_queue #(l2c_sent) unreturned[2];
  l2c_sent last_returned[2];
  int packet_number;
  int open_vc;
  int buffers;
  int advertise_after;
  int pulses[2];
  int taken[2];
  int most_used;
  l2c_packet building[2];
  l2c_packet sending;
  int send_index;

  // SYNC exchange number of the cluster's last SYNC, and the answers that carry it
  logic [3:0] exchange_number;
  l2c_packet numbered[$];

  initial begin
    release_sync = '0;
    reset_edges = 0;
    since_release = 0;
    tx_credit = '0;
    rx_valid = 1'b0;
    rx_vc = 1'b0;
    rx_flit = '0;
    open_vc = -1;
    exchange_number = '0;
    foreach (unreturned[vc]) unreturned[vc] = new;

    // Keep five buffers, the least that the integration rules allow, unless
    // a trial of the outbound rate asks for another depth.
    buffers = LINK_BUFFERS;
    void'($value$plusargs("router_buffers=%d", buffers));
    advertise_after = 0;
    most_used = 0;
  end

  // Deliver a packet that the cluster has ended, or close a cut one with a poisoned tail
  task automatic deliver(int vc, bit truncated);
    l2c_packet packet = building[vc];
    logic [143:0] tail;
    building[vc] = null;
    if (open_vc == vc) open_vc = -1;
    if (packet == null) return;
    if (truncated) begin
      tail = packet.flits[0];
      tail[143] = 1'b1;
      tail[139] = 1'b0;
      tail[138] = 1'b1;
      packet.flits.push_back(tail);
      sb.cut_packets++;
    end
    packet.last_cycle = sb.cycle;
    if (!truncated && packet.kind() == KIND_DATA) begin
      if (packet.last_cycle - packet.first_cycle + 1 > sb.line_span_max) begin
        sb.line_span_max = packet.last_cycle - packet.first_cycle + 1;
      end
    end
    if (!truncated && packet.kind() == KIND_SYNC) begin
      exchange_number = packet.flits[0][3:0];
      if (packet.flits[0][127:4] != 0) begin
        sb.fail($sformatf("SYNC exchange: the cluster's SYNC has payload %h, only bits [3:0] may be set", packet.flits[0][127:0]));
      end
    end
    sb.from_cluster(packet, truncated);
    if (!truncated && packet.kind() == KIND_SYNC) number_answers();
  endtask

  // Copy the exchange number into the home's SYNC answers that have none yet
  function automatic void number_answers();
    l2c_packet queued[$];
    for (int link = 0; link < 2; link++) begin
      foreach (sb.home.out[link].entries[index]) begin
        l2c_packet packet = sb.home.out[link].entries[index];
        bit known = 0;
        if (packet.kind() != KIND_SYNC || packet.bogus) continue;
        foreach (numbered[seen]) if (numbered[seen] == packet) known = 1;
        if (!known) packet.flits[0][3:0] = exchange_number;
        queued.push_back(packet);
      end
    end
    numbered = queued;
  endfunction

  // Let the home answer a SYNC that it was told to hold, numbered at once so
  // that neither router can take the answer before it carries the number
  function automatic void answer_held_sync();
    sb.home.hold_sync = 0;
    if (sb.home.sync_owed) sb.home.send_sync();
    number_answers();
  endfunction

  // The cluster may hold this link back while the bank of the flit at the
  // head of its buffer takes another packet, because a tile has one receive
  // port. That flit is the oldest one not returned, or the last one returned
  // when the cluster moves it on to a staging register before its bank is free.
  function automatic bit waits_for_bank(int vc);
    l2c_sent head;
    if (credits[vc] > 0 || unreturned[vc].size() == 0) return 0;
    head = unreturned[vc].front();
    if (sb.bank_contended(head.bank, head.packet, head.cycle - FEED_WINDOW)) return 1;
    head = last_returned[vc];
    return head != null && sb.bank_contended(head.bank, head.packet, head.cycle - FEED_WINDOW);
  endfunction

  always @(posedge clk) begin
    tx_credit <= '0;
    rx_valid <= 1'b0;
    rx_vc <= 1'b0;
    rx_flit <= '0;
    release_sync <= rst_n ? {release_sync[0], 1'b1} : 2'b00;

    if (sb != null && !sb.done) begin
      reset_edges = rst_n ? 0 : reset_edges + 1;
      since_release = rst_n ? since_release + 1 : 0;

      // nothing may be advertised in reset or in the walk
      if (rx_credit != 0 && (reset_edges > RESET_GRACE || (rst_n && since_release <= 64))) begin
        sb.fail($sformatf("link %0d credit pulse %0d edges after the reset was released", LINK, since_release));
      end

      if (!rst_n || !release_sync[1]) begin
        // End a partly taken packet with a poisoned tail and drop the rest of
        // a partly given one, as the integration rule asks of a router.
        for (int vc = 0; vc < 2; vc++) deliver(vc, 1);
        if (sending != null && send_index > 0) sb.cut_packets++;
        sending = null;
        used = '{buffers, buffers};
        owed = '{0, 0};
        pulses = '{0, 0};
        taken = '{0, 0};
        credits = '{0, 0};
        returned = '{0, 0};
        foreach (unreturned[vc]) unreturned[vc] = new;
        last_returned = '{null, null};
        advertise = 1;
      end else begin
        // advertise the router's buffers
        if (advertise && since_release >= advertise_after) begin
          used = '{buffers, buffers};
          owed = '{buffers, buffers};
          advertise = 0;
        end

        // take flits from the cluster
        if (open_vc >= 0 && !(tx_valid && int'(tx_vc) == open_vc)) begin
          sb.fail($sformatf("link %0d: packet on virtual channel %0d not sent in consecutive cycles", LINK, open_vc));
          building[open_vc] = null;
          open_vc = -1;
        end
        if (tx_valid) begin
          int vc;
          int held;
          l2c_packet packet;
          vc = int'(tx_vc);
          if (used[vc] >= buffers) sb.fail($sformatf("link %0d: flit on virtual channel %0d without a credit", LINK, vc));
          used[vc]++;
          owed[vc]++;

          // The first pulses advertise the buffers, and each later one frees a buffer that a flit held.
          taken[vc]++;
          held = taken[vc] - (pulses[vc] > buffers ? pulses[vc] - buffers : 0);
          if (held > most_used) most_used = held;
          if (held > 63) begin
            sb.fail($sformatf("link credits: link %0d holds %0d flits in the router's buffers on virtual channel %0d, more than 63", LINK, held, vc));
          end
          if (tx_flit[139]) begin
            if (building[vc] != null) sb.fail($sformatf("link %0d: head flit inside a packet", LINK));
            building[vc] = new;
            building[vc].link = LINK;
            building[vc].vc = vc;
            building[vc].first_cycle = sb.cycle;
          end
          if (building[vc] == null) begin
            sb.fail($sformatf("link %0d: flit outside a packet", LINK));
          end else begin
            packet = building[vc];
            packet.flits.push_back(tx_flit);
            open_vc = vc;
            if (tx_flit[138]) deliver(vc, 0);
          end
        end

        // return the buffers
        for (int vc = 0; vc < 2; vc++) begin
          if (owed[vc] > 0 && !sb.hold_credit[LINK][vc]) begin
            tx_credit[vc] <= 1'b1;
            owed[vc]--;
            used[vc]--;
            pulses[vc]++;
          end
        end

        // count the cluster's receive buffers
        for (int vc = 0; vc < 2; vc++) begin
          if (rx_credit[vc]) begin
            credits[vc]++;

            // Credits after the first five return flits in the order sent.
            returned[vc]++;
            if (returned[vc] > LINK_BUFFERS && unreturned[vc].size() > 0) last_returned[vc] = unreturned[vc].pop();
            if (credits[vc] > LINK_BUFFERS) sb.fail($sformatf("link %0d: more than five credits on virtual channel %0d", LINK, vc));
          end
        end

        // send to the cluster
        if (LINK == 1) number_answers();
        if (sending == null && sb.home.out[LINK].size() > 0) begin
          sending = sb.home.out[LINK].pop();
          send_index = 0;
        end
        if (sending != null) begin
          if (sb.measure && waits_for_bank(sending.vc)) sb.rx_waited[LINK]++;
          else if (sb.measure) sb.rx_loaded[LINK]++;
          if (credits[sending.vc] > 0) begin
            l2c_sent record;
            if (send_index == 0) begin
              sending.first_cycle = sb.cycle;
              packet_number = ++sb.packets_in;
            end
            record = new;
            record.bank = int'(sending.flits[0][134:132]);
            record.packet = packet_number;
            record.cycle = sb.cycle;
            unreturned[sending.vc].push(record);
            sb.feed(packet_number, record.bank, sb.cycle);
            rx_valid <= 1'b1;
            rx_vc <= 1'(sending.vc);
            rx_flit <= sending.flits[send_index];
            credits[sending.vc]--;
            send_index++;
            if (sb.measure) sb.rx_flits[LINK]++;
            if (send_index == sending.flits.size()) begin
              sb.to_cluster(sending);
              sending = null;
            end
          end
        end
      end
    end
  end

  // Buffers still lent to the cluster, and credits still held from it
  function automatic string idle_problem();
    if (sending != null || open_vc >= 0) return $sformatf("link %0d still carries a packet", LINK);
    if (used[0] != 0 || used[1] != 0) return $sformatf("link %0d: credits %0d and %0d not returned to the cluster", LINK, used[0], used[1]);
    if (credits[0] != LINK_BUFFERS || credits[1] != LINK_BUFFERS) begin
      return $sformatf("link %0d holds %0d and %0d of the cluster's five credits", LINK, credits[0], credits[1]);
    end
    return "";
  endfunction

endmodule
