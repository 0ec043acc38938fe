// Rance-EGR bench runs

  // Rates this far below the figures expected mean a lost arbiter or walker path, not a missed target
  task automatic report_issue_rate(string figure, int floor_pct);
    real rate;
    rate = real'(measure_issues) / real'(measure_to - measure_from);
    $display("[%0d] issue rate %0.4f over cycles %0d..%0d, reads by port %0d %0d %0d %0d", cyc, rate, measure_from,
             measure_to, measure_port[0], measure_port[1], measure_port[2], measure_port[3]);
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate * 100.0 < real'(floor_pct)) fail($sformatf("issue rate %0.4f below %0d%%", rate, floor_pct));
  endtask

  // Uniform random bank workload
  task automatic test_workload();
    int base;
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_min[p] = 1;
      gen_len_max[p] = 1024;
    end
    bring_up();
    base = cyc;
    measure(base + 1000, base + 4000);
    while (cyc < base + 4000) begin
      wait_cycles(500);
      sample_counters();
      $display("[%0d] workload: %0d packets done", cyc, packets_done);
    end
    report_issue_rate("issue_rate", 80);
    drain(3000);
    check_counters();
  endtask

  // Maximum-length packets on every port
  task automatic test_max_length();
    int base;
    bring_up();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 9; i++) queue_packet(p, 16383, 0);
    base = cyc;
    measure(base + 800, base + 3800);
    while (cyc < base + 3800) begin
      wait_cycles(600);
      $display("[%0d] max_length: %0d packets done", cyc, packets_done);
    end
    report_issue_rate("issue_rate_max_length", 60);
    drain(3000);
    check_counters();
  endtask

  // Hold the reads of a set of packets, then return them in stream order at chosen cycles
  task automatic hold_packets(int p, int count_cells, int limit);
    int start;
    start = cyc;
    while (held[p].size() < count_cells) begin
      wait_cycles(1);
      if (cyc - start > limit) begin
        fail($sformatf("bench: only %0d of %0d reads of port %0d arrived", held[p].size(), count_cells, p));
        return;
      end
    end
    held[p].sort() with (item.position);
  endtask

  function automatic int held_latest(int p);
    int latest;
    latest = 0;
    foreach (held[p][i]) if (held[p][i].cycle > latest) latest = held[p][i].cycle;
    return latest;
  endfunction

  // Whole cells of one port on consecutive cycles, the first one next in order
  task automatic whole_cells_in_a_row(string label, int p, int count, int length);
    int first;
    int cells;
    latency_case_start();
    hold_returns[p] = 1;
    cells = 0;
    for (int i = 0; i < count; i++) begin
      queue_packet(p, length, 0);
      cells += cells_of(length);
    end
    hold_packets(p, cells, 400);
    first = held_latest(p) + 2;
    if (first <= cyc) first = cyc + 1;
    for (int i = 0; i < held[p].size(); i++) release_held(p, i, first + i, first + i, first + i, first + i);
    held[p].delete();
    hold_returns[p] = 0;
    wait_port_idle(p, 600);
    latency_case_report(label);
  endtask

  // Same-port beats on channel 0 in consecutive cycles
  task automatic channel_run(string label, int p, int count, int length);
    int first;
    latency_case_start();
    hold_returns[p] = 1;
    for (int i = 0; i < count; i++) queue_packet(p, length, 0);
    hold_packets(p, count, 400);
    first = held_latest(p) + 2;
    if (first <= cyc) first = cyc + 1;
    for (int i = 0; i < held[p].size(); i++) begin
      if (length > 96) release_held(p, i, first + 12 + i, first + i, first + i, first + i);
      else release_held(p, i, first + i, first + 20 + i, first + 20 + i, first + 20 + i);
    end
    held[p].delete();
    hold_returns[p] = 0;
    wait_port_idle(p, 600);
    latency_case_report(label);
  endtask

  // Beats 0 to split of each cell arrive with the remaining beats of the cell before, so every batch is next in
  // order, and word positions 0 to split hold the next cell while the cursor cell finishes. The batches are
  // 8 cycles apart, after the four words of the last batch have left.
  task automatic staggered_cells(string label, int p, int split);
    int first;
    latency_case_start();
    hold_returns[p] = 1;
    queue_packet(p, 512, 0);
    hold_packets(p, 4, 400);
    first = held_latest(p) + 2;
    if (first <= cyc) first = cyc + 1;
    for (int i = 0; i < held[p].size(); i++) begin
      int target [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) target[c] = first + 8 * ((c <= split) ? i : i + 1);
      release_held(p, i, target[0], target[1], target[2], target[3]);
    end
    held[p].delete();
    hold_returns[p] = 0;
    wait_port_idle(p, 600);
    latency_case_report(label);
  endtask

  // A full cell, a short cell of the given words and a full cell, the last two already in the ring. Positions past
  // the short cell's end must read the next cell from the ring while the short cell is sent, because beats of
  // later cells then keep their channels busy for the first three cycles of the next cell and block any later read.
  task automatic ring_read_ahead(int p, int words);
    int first;
    int late;
    int target [CHANNELS];
    int lengths [6];
    lengths = '{128, 32 * words, 128, 128, 128, 128};
    hold_returns[p] = 1;
    foreach (lengths[i]) queue_packet(p, lengths[i], 0);
    hold_packets(p, 6, 400);
    first = held_latest(p) + 2;
    if (first <= cyc) first = cyc + 1;

    // Place the short and the next cell in the ring while the cursor waits for the first cell
    release_held(p, 2, first, first, first, first);
    release_held(p, 1, first + 1, first + 1, first + 1, first + 1);
    release_held(p, 0, first + 8, first + 8, first + 8, first + 8);

    // Send beats of later cells on the channels past the short cell's end, from its last word on
    // release_held moves a beat whose slot is taken, which would leave the read unblocked, so the slots are checked.
    late = first + 8 + 5 + words;
    for (int i = 3; i < 6; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        target[c] = (c >= words) ? late + i - 3 : first + 20 + i;
        if (c >= words && !slot_free(c, target[c])) fail($sformatf("bench: return slot of channel %0d in cycle %0d taken", c, target[c]));
      end
      release_held(p, i, target[0], target[1], target[2], target[3]);
    end
    held[p].delete();
    hold_returns[p] = 0;

    // Check that the three packets leave without a gap
    end_cycles[p].delete();
    end_record[p] = 1;
    wait_port_idle(p, 600);
    end_record[p] = 0;
    if (end_cycles[p].size() != 6) begin
      fail($sformatf("bench: %0d of 6 packets of port %0d recorded", end_cycles[p].size(), p));
      return;
    end
    $display("[%0d] port %0d, %0d-word cell between full cells read ahead: end words %0d cycles apart, then %0d", cyc, p,
             words, end_cycles[p][1] - end_cycles[p][0], end_cycles[p][2] - end_cycles[p][1]);
    if (end_cycles[p][1] - end_cycles[p][0] != words || end_cycles[p][2] - end_cycles[p][1] != 4)
      fail($sformatf("port %0d left a gap after a %0d-word cell with the next cell in the ring: end words %0d and %0d cycles apart, expected %0d and 4",
                     p, words, end_cycles[p][1] - end_cycles[p][0], end_cycles[p][2] - end_cycles[p][1], words));
  endtask

  // End cells of 1 to 3 words with error flags on unused beats, alone or with one on a sent beat
  task automatic end_cell_errors(int p);
    string order_name [3];
    order_name = '{"unused beats first", "all beats together", "unused beats after the end word"};
    for (int words = 1; words <= 3; words++)
      for (int cells = 1; cells <= 2; cells++)
        for (int sent_error = 0; sent_error < 2; sent_error++)
          for (int order = 0; order < 3; order++) begin
            egr_packet pkt;
            int last;
            int first;
            int used_at;
            int unused_at;
            int target [CHANNELS];
            hold_returns[p] = 1;
            pkt = new_packet(p, 128 * (cells - 1) + 32 * (words - 1) + rng.range(1, 32), 0, -1);
            last = pkt.cells - 1;
            for (int k = 0; k < pkt.cells; k++) pkt.beat_error[k] = 4'b0000;
            for (int j = words; j < 4; j++) pkt.beat_error[last][j] = 1'b1;
            if (sent_error) pkt.beat_error[last][rng.range(0, words - 1)] = 1'b1;
            for (int k = 0; k < pkt.cells; k++) store.store_cell(pkt, k);

            // Check the model's rule before the block's
            if (pkt.cell_words[last] != words || pkt.end_error() != sent_error)
              fail($sformatf("reference model: %s end cell of %0d words, beat errors %b, packet error %0d", pkt.name(),
                             pkt.cell_words[last], pkt.beat_error[last], pkt.end_error()));

            hold_packets(p, pkt.cells, 400);
            first = held_latest(p) + 2;
            if (first <= cyc) first = cyc + 1;
            used_at = first + 6;
            unused_at = (order == 0) ? first + 2 : (order == 1) ? used_at : used_at + 30;
            for (int i = 0; i < held[p].size(); i++) begin
              for (int c = 0; c < CHANNELS; c++) target[c] = (i < last) ? first : (c < words) ? used_at : unused_at;
              release_held(p, i, target[0], target[1], target[2], target[3]);
            end
            held[p].delete();
            hold_returns[p] = 0;
            if (order == 2) begin
              while (cyc < unused_at) wait_cycles(1);
              if (!pkt.complete) fail($sformatf("bench: end word of %s still waiting when its unused beats returned", pkt.name()));
            end
            wait_port_idle(p, 600);
            $display("[%0d] end cell of %0d words in a %0d-cell packet, beat errors %b, %s: tx_error %0d expected", cyc,
                     words, cells, pkt.beat_error[last], order_name[order], sent_error);
          end
  endtask

  // Directed return orders for the latency bound and the slot free rule
  task automatic test_latency();
    for (int p = 0; p < PORTS; p++) begin
      delay_min[p] = 2;
      delay_max[p] = 8;
    end
    bring_up();
    wait_cycles(100);

    whole_cells_in_a_row("idle port, single beat", 0, 1, 32);
    whole_cells_in_a_row("idle port, one whole cell", 1, 1, 128);
    whole_cells_in_a_row("whole cell followed by 2 same-port cells", 2, 3, 128);
    whole_cells_in_a_row("whole cell followed by 4 same-port cells", 3, 5, 128);
    whole_cells_in_a_row("five-cell packet, cells in consecutive cycles", 0, 1, 640);
    whole_cells_in_a_row("eight 64-byte cells in consecutive cycles", 1, 8, 64);
    channel_run("run of same-port beats on channel 0, one-word cells", 2, 8, 32);
    channel_run("run of same-port beats on channel 0, whole cells", 3, 8, 128);
    for (int split = 0; split < 3; split++)
      for (int p = 0; p < PORTS; p++)
        staggered_cells($sformatf("port %0d, next cell's beats 0 to %0d with the cell before", p, split), p, split);
    for (int words = 2; words <= 3; words++)
      for (int p = 0; p < PORTS; p++) ring_read_ahead(p, words);

    // Stream one port from idle while the others are held by tx_ready
    $display("[%0d] port 0 streams 128-byte packets, ports 1 to 3 stalled", cyc);
    for (int p = 1; p < PORTS; p++) begin
      ready_pct[p] = 0;
      auto_gen[p] = 1;
      gen_len_min[p] = 128;
      gen_len_max[p] = 512;
      delay_max[p] = R_MAX;
    end
    wait_cycles(300);
    latency_case_start();
    auto_gen[0] = 1;
    gen_len_min[0] = 128;
    gen_len_max[0] = 128;
    delay_max[0] = 10;
    whole_pct[0] = 50;
    desc_gap_pct[0] = 80;
    wait_cycles(1000);
    latency_case_report("streaming port beside three stalled ports");
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 0;
      ready_pct[p] = 100;
      whole_pct[p] = 0;
      desc_gap_pct[p] = 0;
    end
    drain(3000);

    // Short end cells whose unused beats come back long after the end word
    $display("[%0d] short end cells with late unused beats", cyc);
    latency_case_start();
    delay_min[2] = 2;
    delay_max[2] = 8;
    late_unused_min[2] = 40;
    for (int i = 0; i < 16; i++) begin
      egr_packet pkt;
      int last;
      pkt = new_packet(2, 128 * rng.range(0, 2) + rng.range(1, 96), 0, -1);
      last = pkt.cells - 1;
      for (int k = 0; k < pkt.cells; k++) begin
        for (int j = 0; j < pkt.cell_words[k]; j++) pkt.beat_error[k][j] = 1'b0;
        for (int j = pkt.cell_words[k]; j < 4; j++) pkt.beat_error[k][j] = (i == 0) || rng.chance(30);
        store.store_cell(pkt, k);
      end
    end
    wait_port_idle(2, 1000);
    late_unused_min[2] = 0;
    delay_max[2] = R_MAX;
    wait_cycles(100);
    for (int i = 0; i < 16; i++) queue_packet(2, 512, 0);
    wait_port_idle(2, 1500);
    latency_case_report("short end cells, then 64 cells after an idle gap");

    // Error flags on beats past the end word
    $display("[%0d] error flags on unused and sent beats of end cells", cyc);
    end_cell_errors(1);
    drain(2000);

    // Port 0 alone at constant return delays of 2 and 30 cycles, every packet class at its issue rate and 200G
    // test=port_rate measures these cases too, but it fails on varying delays, so a word late at a constant
    // delay would not change its verdict. The entries of positions 2 and 3 show here: one that is loaded a
    // cycle after its word leaves costs three-word cells a cycle each.
    $display("[%0d] port 0 alone at constant returns of 2 and 30 cycles", cyc);
    fork
      port_rate_monitor();
    join_none
    port_rate_classes("2", 2, 2);
    port_rate_classes("30", 30, 30);

    drain(2000);
    check_counters();
  endtask

  // Cut-through with slow writers, truncated packets and length 0
  task automatic test_cut_through();
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 1;
    gen_ct_pct[0] = 100;
    gen_len_max[0] = 1200;
    writer_gap_max[0] = 6;
    gen_ct_pct[1] = 100;
    gen_len_min[1] = 100;
    gen_len_max[1] = 700;
    writer_gap_max[1] = 24;
    gen_ct_pct[2] = 50;
    gen_len_max[2] = 900;
    writer_gap_max[2] = 10;
    gen_ct_pct[3] = 60;
    gen_len_max[3] = 800;
    writer_gap_max[3] = 16;
    writer_hold_pct = 30;
    writer_repeat_pct = 10;
    gen_trunc_pct = 10;
    gen_zero_pct = 2;
    bring_up();

    // Directed packets: truncated with padding cells, length 0, stored long after the descriptor
    begin
      egr_packet pkt;
      pkt = new_packet(1, 700, 1, 2);
      pkt = new_packet(0, 0, 1, -1);
      pkt = new_packet(2, 0, 0, -1);
      pkt = new_packet(3, 0, 0, -1);
    end
    wait_cycles(800);
    $display("[%0d] cut_through: writer of port 0 paused for 250 cycles", cyc);
    writer_wait[0] = 250;
    wait_cycles(800);
    begin
      egr_packet pkt;
      pkt = new_packet(2, 1500, 1, 5);
      pkt = new_packet(0, 129, 1, 1);
    end
    wait_cycles(900);
    $display("[%0d] cut_through: %0d packets done", cyc, packets_done);
    drain(4000);

    // Ports become ready one cycle apart, so the order shows where the round-robin resumes
    link_burst(1, '{2, 3, 1, 0}, '{2, 2, 3, 3, 0, 0, 1, 1});
    link_burst(3, '{1, 0, 3, 2}, '{1, 1, 3, 3, 0, 0, 2, 2});
    drain(1000);
    check_counters();
  endtask

  // Two-cell cut-through packets on both contexts of every port wait for their count words, which come one
  // port per cycle in the given order. Each context then wants one link read, and the link port must serve
  // them round-robin, starting after the port of the last link read.
  task automatic link_burst(int last_port, int order [PORTS], int expected [8]);
    int start;
    string seen;
    string wanted;
    for (int p = 0; p < PORTS; p++) writer_gap_max[p] = 0;
    link_record_port.delete();
    link_record = 1;
    queue_packet(last_port, 200, 0);
    wait_port_idle(last_port, 400);
    writer_hold_all = 1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 2; i++) queue_packet(p, 200, 1);
    start = cyc;
    while (!(writer_queue[0].size() == 0 && writer_queue[1].size() == 0 && writer_queue[2].size() == 0 &&
             writer_queue[3].size() == 0 && desc_queue[0].size() == 0 && desc_queue[1].size() == 0 &&
             desc_queue[2].size() == 0 && desc_queue[3].size() == 0)) begin
      wait_cycles(1);
      if (cyc - start > 400) begin
        fail("bench: link burst packets not accepted and stored within 400 cycles");
        break;
      end
    end
    wait_cycles(40);
    if (link_record_port.size() != 1 || link_record_port[0] != last_port)
      fail($sformatf("link burst: %0d link reads before the count words, expected one of port %0d",
                     link_record_port.size(), last_port));
    link_record_port.delete();
    for (int i = 0; i < PORTS; i++) writer_script.push_back(order[i]);
    start = cyc;
    while (link_record_port.size() < 8 && cyc - start < 200) wait_cycles(1);
    link_record = 0;
    writer_hold_all = 0;
    seen = "";
    wanted = "";
    foreach (link_record_port[i]) seen = {seen, $sformatf(" %0d", link_record_port[i])};
    for (int i = 0; i < 8; i++) wanted = {wanted, $sformatf(" %0d", expected[i])};
    $display("[%0d] link burst after port %0d, count words for ports %0d %0d %0d %0d: link reads by port%s", cyc,
             last_port, order[0], order[1], order[2], order[3], seen);
    if (seen != wanted) fail($sformatf("link burst: link reads by port%s, expected%s", seen, wanted));
  endtask

  // Random tx_ready and gaps between descriptors
  task automatic test_backpressure();
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 700;
      gen_ct_pct[p] = 20;
      writer_gap_max[p] = 8;
      desc_gap_pct[p] = 40;
      ready_pct[p] = 20 + 20 * p;
      ready_hold_max[p] = 1 + 5 * p;
    end
    bring_up();
    for (int i = 0; i < 5; i++) begin
      wait_cycles(500);
      sample_counters();
      $display("[%0d] backpressure: %0d packets done", cyc, packets_done);
    end
    $display("[%0d] every port stalled for 300 cycles", cyc);
    for (int p = 0; p < PORTS; p++) ready_pct[p] = 0;
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 100;
      desc_gap_pct[p] = 0;
    end
    drain(4000);
    check_counters();
  endtask

  // Share limits of the specification, for ports in proportion to their weights and for a set with a port held
  // to half. A weight bit stuck at 0 or 1 moves some share of the register run's sets by 0.068 or more.
  localparam real SHARE_TOLERANCE = 0.01;
  localparam real HELD_TOLERANCE = 0.025;
  localparam int WAIT_ROUNDS = 8;
  localparam int WAIT_SLACK = 16;

  // Weighted shares with every port offering single-word cells in its own two banks, each beat returned 2 to
  // longest_delay cycles after its request. The window holds whole pairs of credit rounds.
  task automatic share_test(logic [31:0] weights, bit write, string label, int longest_delay = 3);
    int total;
    int round;
    int window;
    int wait_limit;
    int held;
    real tolerance;
    real weight [PORTS];
    real expect_share [PORTS];
    int last_read [PORTS];
    int longest_wait [PORTS];
    if (write) set_weight(weights);
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      int w;
      w = int'(weights[8*p +: 8]);
      weight[p] = (w == 0) ? 1.0 : real'(w);
      total += (w == 0) ? 1 : w;
    end
    window = 2 * total * ((900 + 2 * total - 1) / (2 * total));
    held = share_expectation(weight, expect_share);

    // Count a round as in the specification, with a port held to half counting as the others together
    round = (held < 0) ? total : 2 * (total - int'(weight[held]));
    wait_limit = WAIT_ROUNDS * round + WAIT_SLACK;
    tolerance = (held < 0) ? SHARE_TOLERANCE : HELD_TOLERANCE;
    for (int p = 0; p < PORTS; p++) begin
      gen_bank[p] = 2 * p;
      gen_len_min[p] = 1;
      gen_len_max[p] = 32;
      gen_ct_pct[p] = 0;
      delay_min[p] = 2;
      delay_max[p] = longest_delay;
      auto_gen[p] = 1;
    end
    gen_depth = 4;
    wait_cycles(300);

    // Count the reads of each port and the cycles without a read of it between two of its reads
    measure(cyc, cyc + window);
    for (int p = 0; p < PORTS; p++) begin
      last_read[p] = cyc;
      longest_wait[p] = 0;
    end
    for (int t = 0; t < window; t++) begin
      wait_cycles(1);
      if (bufreq_valid === 1'b1) begin
        int p;
        p = int'(bufreq_tag[7:6]);
        if (cyc - last_read[p] - 1 > longest_wait[p]) longest_wait[p] = cyc - last_read[p] - 1;
        last_read[p] = cyc;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (cyc - last_read[p] > longest_wait[p]) longest_wait[p] = cyc - last_read[p];

    // Check against the shares and the longest wait of the specification
    total = measure_issues;
    for (int p = 0; p < PORTS; p++) begin
      real seen;
      seen = real'(measure_port[p]) / real'(total);
      $display("[%0d] %s, returns 2 to %0d: port %0d share %0.3f, expected %0.3f, longest wait %0d", cyc, label,
               longest_delay, p, seen, expect_share[p], longest_wait[p]);
      if (seen < expect_share[p] - tolerance || seen > expect_share[p] + tolerance)
        fail($sformatf("%s, returns 2 to %0d: port %0d share %0.3f, expected %0.3f within %0.3f", label,
                       longest_delay, p, seen, expect_share[p], tolerance));
      if (longest_wait[p] > wait_limit)
        fail($sformatf("%s, returns 2 to %0d: port %0d waited %0d cycles, limit %0d", label, longest_delay, p,
                       longest_wait[p], wait_limit));
    end
    $display("[%0d] %s, returns 2 to %0d: %0d reads in %0d cycles", cyc, label, longest_delay, total, window);
    drain(2000);
    for (int p = 0; p < PORTS; p++) begin
      gen_bank[p] = -1;
      delay_max[p] = R_MAX;
    end
    gen_depth = 3;
  endtask

  // Expected shares of the weighted round-robin for backlogged ports, returning the port held to half or -1
  function automatic int share_expectation(real weight [PORTS], output real share [PORTS]);
    real total;
    real effective [PORTS];
    total = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      effective[p] = (weight[p] == 0.0) ? 1.0 : weight[p];
      total += effective[p];
    end
    // Shares follow the weights, but a port whose weight is at least that of the others together is held to half
    for (int p = 0; p < PORTS; p++) begin
      if (effective[p] >= total - effective[p]) begin
        for (int q = 0; q < PORTS; q++)
          share[q] = (q == p) ? 0.5 : 0.5 * effective[q] / (total - effective[p]);
        return p;
      end
    end
    for (int p = 0; p < PORTS; p++) share[p] = effective[p] / total;
    return -1;
  endfunction

  // Sixteen hclk cycles, the limit of the configuration rules, in whole clk cycles
  function automatic int config_limit_cycles();
    return int'($floor(16.0 * 4.0 / clk_period));
  endfunction

  // Cycle of the first link or buffer read of a packet, -1 before it
  function automatic int first_read(egr_packet pkt);
    int first;
    first = pkt.read_cycle[0];
    if (pkt.cells > 1 && pkt.link_read_cycle[0] >= 0 && (first < 0 || pkt.link_read_cycle[0] < first))
      first = pkt.link_read_cycle[0];
    return first;
  endfunction

  // PORT_ENABLE written with port 3 cleared 10 to 80 cycles into a core reset of 300 cycles
  // Every port is offered a packet from the first cycle after the reset. Port 3 must start none, and every other
  // port must start its packet within 16 hclk cycles of the end of the reset.
  task automatic enable_written_in_reset();
    egr_packet first [PORTS];
    int id;
    int write_at;
    $display("[%0d] PORT_ENABLE written inside a core reset of 300 cycles", cyc);
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 600;
      gen_ct_pct[p] = 0;
    end
    wait_cycles(300);
    core_reset_assert();
    auto_gen[3] = 0;
    port_must_idle[3] = 1;
    for (int p = 0; p < PORTS; p++) first[p] = new_packet(p, rng.range(1, 400), 0, -1);
    write_at = rst_fall_cycle + rng.range(10, 70);
    while (cyc < write_at) wait_cycles(1);
    id = ahb_push_write(ADDR_ENABLE, 32'h0000_0007);
    ahb_wait(id);
    $display("[%0d] PORT_ENABLE = 0x7 in force in the registers %0d cycles into the core reset", cyc, cyc - rst_fall_cycle);
    core_reset_release(300);
    wait_core_run();
    wait_cycles(config_limit_cycles() + 100);
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    for (int p = 0; p < 3; p++) begin
      int start;
      start = first_read(first[p]);
      $display("[%0d] port %0d started its first packet %0d cycles after the core reset", cyc, p, start - run_start_cycle);
      if (start < 0 || start - run_start_cycle > config_limit_cycles())
        fail($sformatf("port %0d started its first packet %0d cycles after the core reset, limit %0d", p,
                       start < 0 ? -1 : start - run_start_cycle, config_limit_cycles()));
    end
    for (int p = 0; p < 3; p++) wait_port_idle(p, 2000);
    port_must_idle[3] = 0;
    set_enable(4'hF);
    drain(2000);
  endtask

  // PORT_ENABLE written with port 1 cleared 0 to 2 hclk cycles before rst_n falls, with port 1 offered a packet
  // from the first cycle after the reset
  // The reset meets the transfer that carries the write at a different offset each time. A write that lands on the
  // load of the held copy is the hard case, and only a reset within about one hclk cycle of it catches the stale copy
  // before the core acknowledges it, so two runs in three use the shortest delay.
  task automatic enable_written_before_reset();
    $display("[%0d] PORT_ENABLE written just before core resets", cyc);
    for (int i = 0; i < 18; i++) begin
      egr_packet pkt;
      for (int p = 0; p < PORTS; p++) begin
        auto_gen[p] = 1;
        gen_len_max[p] = 600;
        gen_ct_pct[p] = 0;
      end
      wait_cycles(rng.range(10, 40));
      ahb_write(ADDR_ENABLE, 32'h0000_000D);
      repeat ((i % 3 == 2) ? 1 : 0) @(posedge hclk);
      wait_cycles(rng.range(0, 1));
      core_reset_assert();
      auto_gen[1] = 0;
      port_must_idle[1] = 1;
      pkt = new_packet(1, rng.range(1, 400), 0, -1);
      core_reset_release(CORE_RESET_CYCLES);
      wait_core_run();
      wait_cycles(config_limit_cycles() + 40);
      port_must_idle[1] = 0;
      set_enable(4'hF);
    end
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    drain(3000);
  endtask

  // Core reset alone: programmed configuration, reads in flight, half-stored cut-through packet
  task automatic test_core_reset();
    egr_packet pkt;
    bring_up();

    // Weights in force again after a core reset
    set_weight(32'h0102_0201);
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 600;
      gen_ct_pct[p] = 20;
      writer_gap_max[p] = 4;
      delay_min[p] = 30;
    end
    wait_cycles(300);
    $display("[%0d] core reset with %0d packets done, reads in flight", cyc, packets_done);
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    core_reset_assert();
    for (int p = 0; p < PORTS; p++) begin
      delay_min[p] = 2;
      queue_packet(p, rng.range(1, 500), 0);
    end
    // A one-cell cut-through packet whose only count word comes in the first allowed cycle
    pkt = new_packet(0, 100, 1, -1);
    core_reset_release(CORE_RESET_CYCLES);
    wait_core_run();
    drain(2000);
    share_test(32'h0102_0201, 0, "weights 1,2,2,1 after core reset");

    // Enables in force again after a core reset
    set_enable(4'b1011);
    port_must_idle[2] = 1;
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 600;
      delay_min[p] = 40;
    end
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    core_reset_assert();
    for (int p = 0; p < PORTS; p++) queue_packet(p, rng.range(1, 500), rng.chance(30));
    core_reset_release(CORE_RESET_CYCLES);
    wait_core_run();
    for (int p = 0; p < PORTS; p++) begin
      delay_min[p] = 2;
      auto_gen[p] = (p != 2);
    end
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    for (int p = 0; p < PORTS; p++) if (p != 2) wait_port_idle(p, 2000);
    if (model.port[2].packets.size() == 0) fail("bench: port 2 had no packet waiting while disabled");
    port_must_idle[2] = 0;
    set_enable(4'b1111);
    drain(2000);

    // Core reset while a cut-through packet is half stored
    writer_gap_max[1] = 12;
    pkt = new_packet(1, 1280, 1, -1);
    auto_gen[0] = 1;
    auto_gen[3] = 1;
    while (pkt.stored < 5) wait_cycles(1);
    $display("[%0d] core reset with cut-through packet %0d stored to cell %0d", cyc, pkt.id, pkt.stored);
    auto_gen[0] = 0;
    auto_gen[3] = 0;
    core_reset_assert();
    writer_gap_max[1] = 3;
    pkt = new_packet(1, 200, 1, -1);
    pkt = new_packet(1, 600, 1, -1);
    queue_packet(0, 100, 0);
    core_reset_release(CORE_RESET_CYCLES);
    wait_core_run();
    drain(2000);

    // Core reset while the scheduler holds the descriptor of a stored cut-through packet
    for (int variant = 0; variant < 2; variant++) begin
      egr_packet stored_packet;
      egr_packet later [2];
      desc_hold[2] = 1;
      writer_gap_max[2] = 2;
      stored_packet = new_packet(2, (variant == 0) ? 100 : 700, 1, -1);
      auto_gen[0] = 1;
      auto_gen[3] = 1;
      while (!(stored_packet.stored == stored_packet.cells && writer_sent[2] == writer_count[2])) wait_cycles(1);

      // Start a packet that the reset discards half stored
      writer_gap_max[2] = 12;
      pkt = new_packet(2, 1000, 1, -1);
      while (pkt.stored < 2) wait_cycles(1);
      $display("[%0d] core reset with cut-through packet %0d stored whole and its descriptor held, packet %0d stored to cell %0d",
               cyc, stored_packet.id, pkt.id, pkt.stored);
      auto_gen[0] = 0;
      auto_gen[3] = 0;
      foreach (desc_queue[2][i])
        if (desc_queue[2][i] == stored_packet) begin
          desc_queue[2].delete(i);
          break;
        end
      core_reset_assert();
      desc_hold[2] = 0;
      core_reset_release(CORE_RESET_CYCLES);
      wait_core_run();

      // Send it as stored, then two cut-through packets behind a slow writer
      stored_packet.cut_through = 0;
      desc_queue[2].push_back(stored_packet);
      writer_gap_max[2] = 16;
      later[0] = new_packet(2, 400, 1, -1);
      later[1] = new_packet(2, 300, 1, -1);
      queue_packet(0, 200, 0);
      drain(3000);
      if (!stored_packet.complete || !later[0].complete || !later[1].complete)
        fail($sformatf("after the core reset packets %0d %0d %0d sent %0d %0d %0d", stored_packet.id, later[0].id,
                       later[1].id, stored_packet.complete, later[0].complete, later[1].complete));
    end
    writer_gap_max[2] = 4;

    // Core reset at an edge that transfers a descriptor on every port
    // desc_ready is registered behind the reset synchronizer, so descriptors offered through the fall of rst_n
    // are taken up to the edge at which the reset acts. The reset must discard every one of them.
    $display("[%0d] core reset while descriptors are taken on every port", cyc);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++) queue_packet(p, rng.range(1, 600), rng.chance(30));
    desc_through_reset = 1;
    core_reset_assert();
    desc_through_reset = 0;
    for (int p = 0; p < PORTS; p++)
      if (last_accept_cycle[p] != reset_enter_cycle - 1)
        fail($sformatf("bench: port %0d took its last descriptor in cycle %0d, not at the reset edge (cycle %0d)", p,
                       last_accept_cycle[p], reset_enter_cycle - 1));
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++) queue_packet(p, rng.range(1, 600), rng.chance(30));
    core_reset_release(CORE_RESET_CYCLES);
    wait_core_run();
    drain(2000);

    // Walkers wait for the first configuration transfer after a core reset
    $display("[%0d] core reset released while the fabric stays in reset", cyc);
    for (int p = 0; p < PORTS; p++) port_must_idle[p] = 1;
    fabric_reset_assert();
    core_reset_assert();
    for (int p = 0; p < PORTS; p++) queue_packet(p, rng.range(1, 400), 0);
    pkt = new_packet(3, 300, 1, -1);
    core_reset_release(CORE_RESET_CYCLES);
    wait_core_run();
    wait_cycles(250);
    for (int p = 0; p < PORTS; p++) port_must_idle[p] = 0;
    fabric_reset_release(1);
    drain(2000);

    // Writes that meet a core reset are in force after it
    enable_written_in_reset();
    enable_written_before_reset();
    check_counters();
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    int id;
    int id_last;
    bring_up();
    set_weight(32'h0102_0201);
    set_enable(4'b0111);
    port_must_idle[3] = 1;
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 600;
      gen_ct_pct[p] = 20;
      writer_gap_max[p] = 4;
    end
    wait_cycles(400);
    auto_gen[3] = 0;
    if (model.counter_value(0, PKT_COUNT) == 0) fail("bench: no packet done before the fabric reset");

    // A write during the reset is ignored, accesses follow from the first cycle after it
    $display("[%0d] fabric reset in mid-traffic", cyc);
    ahb_poke_in_reset = 1;
    fabric_reset_assert();
    id = ahb_push_write(ADDR_WEIGHT, 32'h0201_0102);
    id = ahb_push_read(12'h100, CHECK_ZERO);
    id = ahb_push_read(ADDR_WEIGHT, CHECK_VALUE);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    fabric_reset_release(2);
    ahb_poke_in_reset = 0;
    port_must_idle[3] = 0;
    ahb_wait(id);
    wait_port_idle(3, 2000);
    $display("[%0d] port 3 drained with the reset configuration", cyc);

    // Write of PORT_ENABLE in the first cycle, read back directly behind it
    fabric_reset_assert();
    id = ahb_push_write(ADDR_ENABLE, 32'h0000_000E);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    id = ahb_push_read(12'h114, CHECK_ZERO);
    fabric_reset_release(3);
    ahb_wait(id);
    wait_cycles(CONFIG_WAIT + 300);
    port_must_idle[0] = 1;
    wait_cycles(300);
    port_must_idle[0] = 0;
    set_enable(4'b1111);

    // Fabric reset with transfers in flight
    sample_counters();
    wait_cycles(2);
    fabric_reset(3);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    ahb_wait(id);
    wait_cycles(300);
    drain(3000);
    check_counters();
  endtask

  // Both resets from a random state, each reset alone at every offset of a configuration transfer
  task automatic test_reset_sweep();
    $display("[%0d] random start: inputs toggle with both resets high", cyc);
    wait_cycles(60);
    scramble = 0;
    fork
      core_reset_assert();
      fabric_reset_assert();
    join
    fork
      fabric_reset_release(3);
      core_reset_release(CORE_RESET_CYCLES + 8);
    join
    wait_core_run();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++) queue_packet(p, rng.range(0, 600), 0);
    drain(1500);

    // Core reset alone at each cycle offset after the previous release
    set_enable(4'b1101);
    port_must_idle[1] = 1;
    for (int k = 0; k < 40; k++) begin
      for (int p = 0; p < PORTS; p++) queue_packet(p, rng.range(1, 256), rng.chance(20));
      while (cyc < run_start_cycle + k) wait_cycles(1);
      core_reset(CORE_RESET_CYCLES);
    end
    $display("[%0d] core reset sweep done", cyc);
    for (int p = 0; p < PORTS; p++) queue_packet(p, rng.range(1, 600), 0);
    for (int p = 0; p < PORTS; p++) if (p != 1) wait_port_idle(p, 1500);
    port_must_idle[1] = 0;
    set_enable(4'b1111);
    drain(1500);

    // Fabric reset alone at each hclk offset after a configuration write
    for (int j = 0; j < 12; j++) begin
      queue_packet(2, rng.range(1, 300), 0);
      ahb_write(ADDR_ENABLE, 32'h0000_000B);
      repeat (j) @(posedge hclk);
      fabric_reset(2);
      ahb_check(ADDR_ENABLE);
      wait_port_idle(2, 1000);
    end
    $display("[%0d] fabric reset sweep done", cyc);

    // Both resets together in mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_max[p] = 600;
      gen_ct_pct[p] = 20;
    end
    wait_cycles(300);
    fork
      core_reset_assert();
      fabric_reset_assert();
    join
    fork
      fabric_reset_release(2);
      core_reset_release(CORE_RESET_CYCLES);
    join
    wait_core_run();
    wait_cycles(400);
    drain(2000);
    check_counters();
  endtask

  // Read every counter in mid-traffic
  // A read must count every event seen at the pins 16 hclk cycles before its address phase and none after it,
  // so its value is one of the counts of that window. The address phase ended one hclk cycle before ahb_wait returns.
  task automatic check_counter_age();
    for (int p = 0; p < PORTS; p++)
      for (int kind = 0; kind < 4; kind++) begin
        int id;
        int address_cycle;
        id = ahb_push_read(12'h100 + 12'(16 * p + 4 * kind), CHECK_VALUE);
        ahb_wait(id);
        address_cycle = cyc - 4;
        if (!model.counter_in_window(address_cycle, p, kind, ahb_result[id], config_limit_cycles()))
          fail($sformatf("AHB counter of port %0d kind %0d read 0x%08h, not a count of the %0d cycles before its address phase",
                         p, kind, ahb_result[id], config_limit_cycles()));
      end
    $display("[%0d] registers: counters read against the counts of the last 16 hclk cycles", cyc);
  endtask

  // Packets of port p that start after cycle from, given the packets accepted and not done then
  // Packets accepted after from and already done are found from the packet counter.
  function automatic int late_starts(int p, int from, egr_packet waiting [$], int done_before);
    int count;
    int done_since;
    count = 0;
    done_since = int'(model.counter_value(p, PKT_COUNT)) - done_before;
    foreach (waiting[i]) begin
      if (first_read(waiting[i]) >= from) count++;
      if (waiting[i].complete) done_since--;
    end
    foreach (model.port[p].packets[i]) begin
      egr_packet pkt;
      pkt = model.port[p].packets[i];
      if (pkt.accept_cycle >= from && first_read(pkt) >= 0) count++;
    end
    return count + done_since;
  endfunction

  // Register map, access errors, counters, shares, port disable
  task automatic test_registers();
    int id;
    logic [11:0] unmapped [$];
    logic [11:0] mapped [$];
    unmapped = '{12'h008, 12'h00C, 12'h010, 12'h040, 12'h080, 12'h0FC, 12'h140, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    bring_up();

    // Reset values
    ahb_check(ADDR_ENABLE);
    ahb_check(ADDR_WEIGHT);
    check_counters();
    foreach (unmapped[i]) id = ahb_push_read(unmapped[i], CHECK_VALUE);
    ahb_wait(id);

    // Read and write, reserved bits read 0
    ahb_write(ADDR_ENABLE, 32'hFFFF_FFF0);
    ahb_check(ADDR_ENABLE);
    ahb_write(ADDR_ENABLE, 32'h5A5A_5A5F);
    ahb_check(ADDR_ENABLE);
    ahb_write(ADDR_WEIGHT, 32'hFFFF_FFFF);
    ahb_check(ADDR_WEIGHT);
    ahb_write(ADDR_WEIGHT, 32'h1234_5678);
    ahb_check(ADDR_WEIGHT);

    // Back-to-back write and read of one register
    id = ahb_push_write(ADDR_WEIGHT, 32'h0000_8421);
    id = ahb_push_read(ADDR_WEIGHT, CHECK_VALUE);
    id = ahb_push_write(ADDR_ENABLE, 32'h0000_0003);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    ahb_wait(id);

    // Writes to read-only and unmapped words are ignored
    for (int a = 12'h100; a <= 12'h13C; a += 4) id = ahb_push_write(12'(a), 32'hFFFF_FFFF);
    foreach (unmapped[i]) id = ahb_push_write(unmapped[i], 32'hFFFF_FFFF);
    ahb_wait(id);
    ahb_check(ADDR_ENABLE);
    ahb_check(ADDR_WEIGHT);
    check_counters();

    // Sizes other than a word and unaligned addresses get ERROR and write nothing
    $display("[%0d] registers: ERROR responses", cyc);
    id = ahb_push(1, ADDR_ENABLE, 32'h0, 3'd0, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_WEIGHT, 32'h0, 3'd1, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_ENABLE, 32'h0, 3'd3, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(1, 12'h001, 32'h0, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(1, 12'h006, 32'h0, 3'd2, 2'b11, 1, 0, CHECK_VALUE);
    id = ahb_push(1, 12'h007, 32'h0, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(0, 12'h100, 32'h0, 3'd0, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(0, 12'h106, 32'h0, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(0, ADDR_ENABLE, 32'h0, 3'd1, 2'b11, 1, 0, CHECK_VALUE);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    id = ahb_push_read(ADDR_WEIGHT, CHECK_VALUE);
    ahb_wait(id);

    // SEQ is taken like NONSEQ, IDLE and BUSY are not taken, other slaves' transfers are ignored
    $display("[%0d] registers: transfer kinds and other slaves", cyc);
    id = ahb_push(1, ADDR_WEIGHT, 32'h0000_2222, 3'd2, 2'b11, 1, 0, CHECK_VALUE);
    id = ahb_push(0, ADDR_WEIGHT, 32'h0, 3'd2, 2'b11, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_WEIGHT, 32'h0000_3333, 3'd2, 2'b01, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_WEIGHT, 32'h0000_4444, 3'd2, 2'b00, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_WEIGHT, 32'h0000_5555, 3'd2, 2'b10, 0, 2, CHECK_VALUE);
    id = ahb_push(0, ADDR_WEIGHT, 32'h0, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(1, ADDR_ENABLE, 32'h0000_0000, 3'd2, 2'b10, 0, 3, CHECK_VALUE);
    id = ahb_push(1, ADDR_ENABLE, 32'h0000_0000, 3'd0, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push(0, ADDR_ENABLE, 32'h0, 3'd2, 2'b10, 0, 1, CHECK_VALUE);
    id = ahb_push(1, ADDR_ENABLE, 32'h0000_0005, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
    id = ahb_push_read(ADDR_ENABLE, CHECK_VALUE);
    id = ahb_push_read(ADDR_WEIGHT, CHECK_VALUE);
    ahb_wait(id);
    ahb_write(ADDR_WEIGHT, 32'h0101_0101);
    set_enable(4'hF);

    // Counters against the scoreboard, drops on idle ports
    $display("[%0d] registers: counters", cyc);
    gen_zero_pct = 5;
    beat_error_pct = 3;
    for (int p = 0; p < 3; p++) begin
      auto_gen[p] = 1;
      gen_len_min[p] = 0;
      gen_len_max[p] = 600;
      gen_ct_pct[p] = 20;
      writer_gap_max[p] = 4;
    end
    drop_port_queue.push_back(3);
    drop_mask_queue.push_back(4'hF);
    drop_port_queue.push_back(3);
    drop_mask_queue.push_back(4'h1);
    drop_port_queue.push_back(3);
    drop_mask_queue.push_back(4'h6);
    wait_cycles(400);
    sample_counters();
    drop_port_queue.push_back(3);
    drop_mask_queue.push_back(4'hF);
    wait_cycles(100);
    check_counter_age();
    wait_cycles(300);
    auto_gen[2] = 0;
    wait_port_idle(2, 1500);
    wait_cycles(20);
    drop_port_queue.push_back(2);
    drop_mask_queue.push_back(4'hA);
    drop_port_queue.push_back(3);
    drop_mask_queue.push_back(4'h5);
    wait_cycles(200);
    drain(2000);

    // Drop a beat on every channel in one cycle, on each port
    for (int p = 0; p < PORTS; p++) begin
      drop_port_queue.push_back(p);
      drop_mask_queue.push_back(4'hF);
    end
    wait_cycles(100);
    drain(2000);
    check_counters();
    gen_zero_pct = 0;
    beat_error_pct = 1;

    // Address decode: words one address bit away from a register read 0
    mapped = '{ADDR_ENABLE, ADDR_WEIGHT};
    for (int a = 12'h100; a <= 12'h13C; a += 4) mapped.push_back(12'(a));
    foreach (mapped[i])
      for (int b = 2; b < 12; b++) begin
        logic [11:0] near;
        near = mapped[i] ^ (12'd1 << b);
        if (!mapped_address(near)) id = ahb_push_read(near, CHECK_VALUE);
      end
    ahb_wait(id);
    $display("[%0d] registers: address decode checked", cyc);

    // Weighted shares
    share_test(32'h0102_0201, 1, "weights 1,2,2,1");
    share_test(32'h0002_0200, 1, "weights 0,2,2,0");
    share_test(32'h0201_0102, 1, "weights 2,1,1,2");
    share_test(32'h1020_2010, 1, "weights 16,32,32,16");
    share_test(32'h0102_0304, 1, "weights 4,3,2,1");
    share_test(32'h0705_0301, 1, "weights 1,3,5,7");

    // Equal weights with two bits set, so each weight bit of each port is seen both set and clear
    share_test(32'h0303_0303, 1, "weights 3,3,3,3");
    share_test(32'h0C0C_0C0C, 1, "weights 12,12,12,12");
    share_test(32'h3030_3030, 1, "weights 48,48,48,48");
    share_test(32'hC0C0_C0C0, 1, "weights 192,192,192,192");

    // One weight of 2 among weights of 1
    share_test(32'h0101_0102, 1, "weights 2,1,1,1");
    share_test(32'h0201_0101, 1, "weights 1,1,1,2");

    // One small weight against equal large ones, and two large weights with two small ones
    share_test(32'h0A0A_0A01, 1, "weights 1,10,10,10");
    share_test(32'h0101_FFFF, 1, "weights 255,255,1,1");

    // One weight above the other three together, so the heavy port is held to every other read
    share_test(32'h0101_0701, 1, "weights 1,7,1,1");
    share_test(32'h0101_0107, 1, "weights 7,1,1,1");

    // Returns spread over the whole delay range of the buffer
    share_test(32'h0A0A_0A01, 1, "weights 1,10,10,10", R_MAX);
    share_test(32'h0808_0801, 1, "weights 1,8,8,8", R_MAX);
    share_test(32'hFFFF_FF01, 1, "weights 1,255,255,255", R_MAX);
    share_test(32'h0101_FFFF, 1, "weights 255,255,1,1", R_MAX);
    share_test(32'h0102_0304, 1, "weights 4,3,2,1", R_MAX);
    share_test(32'h0101_0107, 1, "weights 7,1,1,1", R_MAX);
    set_weight(32'h0101_0101);

    // Port disable at a packet boundary, then the descriptor FIFO fills
    $display("[%0d] registers: port 1 disabled in mid-traffic", cyc);
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_min[p] = (p == 1) ? 300 : 1;
      gen_len_max[p] = (p == 1) ? 600 : 300;
      gen_ct_pct[p] = 0;
    end
    gen_depth = 2;
    wait_cycles(300);
    ahb_write(ADDR_ENABLE, 32'h0000_000D);

    // Count the packets that port 1 starts once the write is in force, at most the two its walker holds
    begin
      egr_packet waiting [$];
      int in_force;
      int done_before;
      int late;
      wait_cycles(config_limit_cycles());
      in_force = cyc;
      done_before = int'(model.counter_value(1, PKT_COUNT));
      waiting = model.port[1].packets;
      wait_cycles(CONFIG_WAIT + 300 - config_limit_cycles());
      late = late_starts(1, in_force, waiting, done_before);
      $display("[%0d] registers: port 1 started %0d packets after the disable was in force", cyc, late);
      if (late > 2) fail($sformatf("port 1 started %0d packets after the disable was in force, at most 2 allowed", late));
    end
    port_must_idle[1] = 1;
    begin
      egr_port_model pm;
      pm = model.port[1];
      foreach (pm.slots[i])
        if (pm.slots[i].issued && !pm.slots[i].pkt.complete)
          fail($sformatf("port 1 stopped inside %s", pm.slots[i].pkt.name()));
      if (pm.packets.size() != 0 && pm.slots.size() != 0 && pm.slots[0].pkt == pm.packets[0] && pm.slots[0].k == 0 &&
          pm.slots[0].first_word != pm.words_done)
        fail("port 1 stopped away from a packet boundary");
    end
    begin
      int low;
      int start;
      low = 0;
      start = cyc;
      while (low < 50 && cyc - start < 600) begin
        wait_cycles(1);
        low = (desc_ready[1] === 1'b0) ? low + 1 : 0;
      end
      $display("[%0d] registers: port 1 holds %0d descriptors while disabled", cyc, model.port[1].packets.size());
      if (low < 50) fail("desc1_ready stayed high with port 1 disabled");
      if (model.port[1].packets.size() < 33 || model.port[1].packets.size() > 40)
        fail($sformatf("port 1 accepted %0d descriptors while disabled, expected 33 to 40", model.port[1].packets.size()));
    end
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    port_must_idle[1] = 0;
    set_enable(4'hF);
    drain(3000);
    check_counters();
  endtask

  function automatic void randomize_knobs();
    for (int p = 0; p < PORTS; p++) begin
      int size_class;
      delay_min[p] = rng.range(2, 20);
      delay_max[p] = rng.range(delay_min[p], R_MAX);
      whole_pct[p] = rng.range(0, 40);
      late_unused_min[p] = rng.chance(20) ? rng.range(10, 50) : 0;
      ready_pct[p] = rng.range(40, 100);
      ready_hold_max[p] = rng.range(1, 12);
      desc_gap_pct[p] = rng.range(0, 50);
      size_class = rng.range(0, 2);
      gen_len_min[p] = (size_class == 2) ? 500 : 1;
      gen_len_max[p] = (size_class == 0) ? 128 : (size_class == 1) ? 1024 : 3000;
      gen_ct_pct[p] = rng.range(0, 60);
      writer_gap_max[p] = rng.range(0, 16);
      auto_gen[p] = rng.chance(90);
    end
    gen_zero_pct = rng.range(0, 4);
    gen_max_pct = rng.chance(30) ? 1 : 0;
    gen_trunc_pct = rng.range(0, 20);
    writer_hold_pct = rng.range(0, 40);
    writer_repeat_pct = rng.range(0, 10);
    beat_error_pct = rng.range(0, 3);
  endfunction

  // Everything random together
  task automatic test_random();
    int id;
    bring_up();
    for (int phase = 0; phase < 8; phase++) begin
      randomize_knobs();
      $display("[%0d] random phase %0d, %0d packets done", cyc, phase, packets_done);
      for (int step = 0; step < 4; step++) begin
        wait_cycles(150);
        sample_counters();
        if (rng.chance(40)) id = ahb_push_write(ADDR_WEIGHT, 32'(rng.bits(32)));
        if (rng.chance(30)) begin
          drop_port_queue.push_back(rng.range(0, PORTS - 1));
          drop_mask_queue.push_back(4'(rng.range(1, 15)));
        end
        if (phase == 2 && step == 1) id = ahb_push_write(ADDR_ENABLE, {28'd0, 4'(rng.range(0, 15))});
        if (phase == 2 && step == 3) id = ahb_push_write(ADDR_ENABLE, 32'h0000_000F);
        if (phase == 3 && step == 2) begin
          $display("[%0d] random: core reset", cyc);
          core_reset(CORE_RESET_CYCLES + rng.range(0, 20));
        end
        if (phase == 5 && step == 1) begin
          $display("[%0d] random: fabric reset", cyc);
          fabric_reset(rng.range(2, 4));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 100;
      desc_gap_pct[p] = 0;
    end
    ahb_write(ADDR_ENABLE, 32'h0000_000F);
    wait_config();
    drain(8000);
    check_counters();
  endtask

  // Cells handed to the next packet at their data read, so a late link read returns a foreign link
  task automatic test_link_reuse();
    int pause_lengths [2];
    pause_lengths = '{200, 1000};
    store.lifo = 1;
    bring_up();

    // Two-cell packets on every port, so all eight contexts want the link port
    $display("[%0d] link_reuse: two-cell stored packets on every port", cyc);
    for (int p = 0; p < PORTS; p++) begin
      auto_gen[p] = 1;
      gen_len_min[p] = 129;
      gen_len_max[p] = 256;
      delay_max[p] = 16;
    end
    wait_cycles(1200);

    // One-cell packets beside long ones
    $display("[%0d] link_reuse: one-cell and long stored packets, %0d cells reused so far", cyc, store.reused);
    for (int p = 0; p < PORTS; p++) begin
      gen_len_min[p] = (p < 2) ? 1 : 600;
      gen_len_max[p] = (p < 2) ? 128 : 3000;
      delay_max[p] = R_MAX;
    end
    wait_cycles(1200);

    // Cut-through packets of every size behind slow writers
    $display("[%0d] link_reuse: cut-through and stored packets, %0d cells reused so far", cyc, store.reused);
    for (int p = 0; p < PORTS; p++) begin
      gen_len_min[p] = 1;
      gen_len_max[p] = (p == 0) ? 256 : 1500;
      gen_ct_pct[p] = 40 + 15 * p;
      writer_gap_max[p] = 4 + 6 * p;
    end
    writer_hold_pct = 20;
    wait_cycles(1500);
    drain(4000);
    writer_hold_pct = 0;

    // The write side pauses after every cell of one packet while the other ports keep the link port busy
    foreach (pause_lengths[i]) begin
      egr_packet pkt;
      int lead;
      for (int p = 0; p < PORTS; p++) begin
        auto_gen[p] = (p != 1);
        gen_len_min[p] = 129;
        gen_len_max[p] = 400;
        gen_ct_pct[p] = 0;
        writer_gap_max[p] = 0;
      end
      pkt = new_packet(1, pause_lengths[i], 1, -1);
      for (int k = 1; k < pkt.cells; k++) begin
        while (pkt.stored < k) wait_cycles(1);
        writer_wait[1] = 120;
      end
      wait_port_idle(1, 4000);
      lead = 1 << 30;
      for (int k = 0; k < pkt.cells - 1; k++)
        if (pkt.read_cycle[k] - pkt.link_read_cycle[k] < lead) lead = pkt.read_cycle[k] - pkt.link_read_cycle[k];
      $display("[%0d] link_reuse: %s stored one cell per 120 cycles, link reads lead data reads by at least %0d cycles", cyc,
               pkt.name(), lead);
    end
    drain(3000);

    $display("[%0d] link_reuse: %0d cells reused, %0d data reads of cells with a link, link read ahead by at least %0d cycles",
             cyc, store.reused, model.link_lead_count, model.link_lead_min);
    if (store.reused < 1000) fail($sformatf("bench: only %0d cells reused", store.reused));
    check_counters();
  endtask

  // Port 0 alone at each return delay, one packet class at a time
  // A case runs between two end words, the first of one of the 16 packets after the first PORT_RATE_WARM cells, so
  // that start-up is left out, and the last at least PORT_RATE_SPAN cells later. Of these pairs the one is taken
  // whose lags (cycles from the read of the packet's last cell to its end word) differ least, the last lag never
  // below the first. Reorder delay at the two ends then never raises the figure.
  localparam int PORT_RATE_WARM = 96;
  localparam int PORT_RATE_SPAN = 320;

  bit port_rate_watch;
  int port_rate_read [$];
  int port_rate_end [$];
  int port_rate_words [$];
  int port_rate_length [$];

  // Record the reads and the packets of port 0 from the pins
  task automatic port_rate_monitor();
    int words;
    words = 0;
    forever begin
      @(negedge clk);
      #0.1;
      if (!port_rate_watch) begin
        words = 0;
        continue;
      end
      if (bufreq_valid === 1'b1 && bufreq_tag[7:6] == 2'd0) port_rate_read.push_back(cyc);
      if (tx_valid[0] === 1'b1 && tx_ready[0] === 1'b1) begin
        words++;
        if (tx_end[0] === 1'b1) begin
          port_rate_end.push_back(cyc);
          port_rate_words.push_back(words);
          port_rate_length.push_back(32 * words - int'(tx_empty[0]));
          words = 0;
        end
      end
    end
  endtask

  task automatic port_rate_case(string label, int length_min, int length_max, int delay_low, int delay_high,
                                real issue_words, bit line_check);
    int cells [$];
    int total;
    int start;
    int first;
    int last;
    int words;
    int cycles;
    real line_ns;
    real rate;
    gen_len_min[0] = length_min;
    gen_len_max[0] = length_max;
    gen_bank[0] = (length_max <= 128) ? 0 : -1;
    delay_min[0] = delay_low;
    delay_max[0] = delay_high;
    port_rate_read.delete();
    port_rate_end.delete();
    port_rate_words.delete();
    port_rate_length.delete();
    port_rate_watch = 1;
    auto_gen[0] = 1;

    // Run until enough cells have been sent past the warm-up
    start = cyc;
    total = 0;
    while (total < PORT_RATE_WARM + PORT_RATE_SPAN + PORT_RATE_SPAN / 2 && cyc - start < 6000) begin
      wait_cycles(1);
      while (cells.size() < port_rate_words.size()) begin
        total += (port_rate_words[cells.size()] + 3) / 4;
        cells.push_back(total);
      end
    end
    auto_gen[0] = 0;
    wait_port_idle(0, 2000);
    port_rate_watch = 0;

    // Choose the first and last packet of the window
    first = -1;
    last = -1;
    foreach (cells[k]) if (first < 0 && cells[k] >= PORT_RATE_WARM) first = k;
    if (first >= 0) begin
      int start_from;
      int best_gap;
      start_from = first;
      best_gap = -1;
      for (int i = start_from; i < start_from + 16 && i < cells.size(); i++) begin
        int first_lag;
        first_lag = port_rate_end[i] - port_rate_read[cells[i] - 1];
        for (int k = i + 1; k < cells.size(); k++) begin
          int gap;
          gap = port_rate_end[k] - port_rate_read[cells[k] - 1] - first_lag;
          if (cells[k] - cells[i] >= PORT_RATE_SPAN && gap >= 0 && (best_gap < 0 || gap < best_gap)) begin
            first = i;
            last = k;
            best_gap = gap;
          end
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("port_rate %s: only %0d packets sent", label, cells.size()));
      return;
    end

    // Fall back to the plain span when the lag never comes back, and fail the case
    if (last < 0) begin
      fail($sformatf("port_rate %s: no packet after the span left as late as the first", label));
      for (int k = first + 1; k < cells.size() && last < 0; k++)
        if (cells[k] - cells[first] >= PORT_RATE_SPAN) last = k;
      if (last < 0) return;
    end

    // Compare with the issue rate and with 200G
    words = 0;
    line_ns = 0.0;
    for (int k = first + 1; k <= last; k++) begin
      words += port_rate_words[k];
      line_ns += real'(port_rate_length[k] + 20) * 8.0 / 200.0;
    end
    cycles = port_rate_end[last] - port_rate_end[first];
    rate = real'(words) / real'(cycles);
    $display("[%0d] port_rate %s: %0d words of %0d packets in %0d cycles (%0.1f ns), %0.4f words per cycle, issue rate %0.2f, 200G needs %0.1f ns",
             cyc, label, words, last - first, cycles, real'(cycles) * clk_period, rate, issue_words, line_ns);
    $display("FIGURE port_rate_%s %0.4f", label, rate);
    if (rate < issue_words)
      fail($sformatf("port 0 below its issue rate with %s: %0.4f words per cycle, expected %0.2f", label, rate, issue_words));
    if (line_check && real'(cycles) * clk_period > line_ns)
      fail($sformatf("port 0 below 200G with %s: %0.1f ns for packets that need %0.1f ns", label, real'(cycles) * clk_period,
                     line_ns));
  endtask

  // Four ports backlogged with one-cell packets of four words on random banks
  // Reads and words are counted over FOUR_PORT_SPAN cycles after FOUR_PORT_WARM, by which time the 64-cell windows
  // have filled if the words leave too slowly. A read lost to busy banks is never made up, so up to
  // FOUR_PORT_LOST_READS of them pass. A port that sends no word is at fault when the beat of its next word has
  // been on the return pins for FOUR_PORT_AGE cycles, one more than the seven-cycle bound allows. A younger beat
  // belongs to a read that waited for its bank, and its gap is counted as late.
  localparam int FOUR_PORT_WARM = 40000;
  localparam int FOUR_PORT_SPAN = 20000;
  localparam int FOUR_PORT_LOST_READS = 2;
  localparam int FOUR_PORT_AGE = 8;

  int four_port_words;
  int four_port_late;
  int four_port_gaps;

  // Count the words and the gaps of all ports in the measured cycles
  task automatic four_port_monitor();
    forever begin
      @(negedge clk);
      #0.1;
      if (cyc >= measure_from && cyc < measure_to) begin
        for (int p = 0; p < PORTS; p++) begin
          if (tx_valid[p] === 1'b1 && tx_ready[p] === 1'b1) begin
            four_port_words++;
          end else if (model.next_word_age(cyc, p) >= FOUR_PORT_AGE) begin
            four_port_gaps++;
            if (four_port_gaps <= 10) $display("[%0d] four ports: port %0d sends no word, its next beat returned %0d cycles ago", cyc,
                                               p, model.next_word_age(cyc, p));
          end else begin
            four_port_late++;
          end
        end
      end
    end
  endtask

  task automatic four_port_case(int length_min, int length_max);
    int base;
    real reads;
    real words;
    for (int p = 0; p < PORTS; p++) begin
      gen_len_min[p] = length_min;
      gen_len_max[p] = length_max;
      gen_bank[p] = -1;
      delay_min[p] = 2;
      delay_max[p] = R_MAX;
      auto_gen[p] = 1;
    end
    base = cyc;
    four_port_words = 0;
    four_port_late = 0;
    four_port_gaps = 0;
    measure(base + FOUR_PORT_WARM, base + FOUR_PORT_WARM + FOUR_PORT_SPAN);
    fork
      four_port_monitor();
    join_none
    while (cyc < base + FOUR_PORT_WARM + FOUR_PORT_SPAN) begin
      wait_cycles(10000);
      $display("[%0d] four ports: %0d packets done", cyc, packets_done);
    end
    reads = real'(measure_issues) / real'(FOUR_PORT_SPAN);
    words = real'(four_port_words) / real'(FOUR_PORT_SPAN);
    $display("[%0d] four ports, %0d to %0d bytes: %0d reads and %0d words in %0d cycles, %0.4f reads and %0.4f words per cycle, reads by port %0d %0d %0d %0d, %0d gaps after late beats, %0d with the next word in the block",
             cyc, length_min, length_max, measure_issues, four_port_words, FOUR_PORT_SPAN, reads, words, measure_port[0],
             measure_port[1], measure_port[2], measure_port[3], four_port_late, four_port_gaps);
    $display("FIGURE four_port_reads %0.4f", reads);
    $display("FIGURE four_port_words %0.4f", words);
    if (measure_issues < FOUR_PORT_SPAN - FOUR_PORT_LOST_READS)
      fail($sformatf("four ports below one read per cycle: %0d reads in %0d cycles", measure_issues, FOUR_PORT_SPAN));
    if (four_port_gaps != 0)
      fail($sformatf("four ports below four words per cycle: %0d gaps with the next word in the block", four_port_gaps));
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
  endtask

  // Every packet class of port_rate_case at one range of return delays
  task automatic port_rate_classes(string delay_label, int delay_low, int delay_high);
    port_rate_case({"1to32_", delay_label}, 1, 32, delay_low, delay_high, 0.5, 0);
    port_rate_case({"33to64_", delay_label}, 33, 64, delay_low, delay_high, 1.0, 1);
    port_rate_case({"65to96_", delay_label}, 65, 96, delay_low, delay_high, 1.0, 1);
    port_rate_case({"97to128_", delay_label}, 97, 128, delay_low, delay_high, 1.0, 1);
    port_rate_case({"65_", delay_label}, 65, 65, delay_low, delay_high, 1.0, 1);
    port_rate_case({"129to192_", delay_label}, 129, 192, delay_low, delay_high, 1.0, 1);
  endtask

  task automatic test_port_rate();
    int delay_low [3];
    int delay_high [3];
    string delay_label [3];
    delay_low = '{2, 2, 30};
    delay_high = '{64, 2, 30};
    delay_label = '{"2to64", "2", "30"};
    bring_up();
    fork
      port_rate_monitor();
    join_none
    foreach (delay_low[i]) port_rate_classes(delay_label[i], delay_low[i], delay_high[i]);
    four_port_case(97, 128);
    drain(3000);
    check_counters();
  endtask
