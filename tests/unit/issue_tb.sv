// Issue arbiter unit test

`timescale 1ns/1ps

module issue_tb #(
  parameter int DEPTH = 4,
  parameter int WAIT_ROUNDS = 8,
  parameter int WAIT_SLACK = 16,
  parameter int DEBT_ROUNDS = 4
);

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Units under test
  logic                        reset_n;
  logic [3:0][7:0]             port_weight;
  logic [3:0]                  push_want;
  logic [3:0]                  push_valid;
  logic [3:0][15:0]            push_cell;
  logic [3:0][5:0]             push_seq;
  logic [3:0]                  full;
  logic [3:0][DEPTH-1:0]       shift;
  logic [3:0][DEPTH-1:0]       entry_valid;
  logic [3:0][DEPTH-1:0][15:0] entry_cell;
  logic [3:0][DEPTH-1:0][5:0]  entry_seq;
  logic [3:0][DEPTH-1:0][7:0]  entry_bank;
  logic                        bufreq_valid;
  logic [15:0]                 bufreq_cell;
  logic [7:0]                  bufreq_tag;
  logic [3:0]                  issue_port;

  assign push_valid = push_want & ~full;

  for (genvar p = 0; p < 4; p++) begin : g_port
    egr_prefetch #(
      .PREFETCH_DEPTH (DEPTH)
    ) u_prefetch (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (1'b0),
      .push_valid  (push_valid[p]),
      .push_cell   (push_cell[p]),
      .push_seq    (push_seq[p]),
      .full        (full[p]),
      .shift       (shift[p]),
      .entry_valid (entry_valid[p]),
      .entry_cell  (entry_cell[p]),
      .entry_seq   (entry_seq[p]),
      .entry_bank  (entry_bank[p])
    );
  end

  egr_issue_arb #(
    .PREFETCH_DEPTH (DEPTH)
  ) u_arb (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_weight  (port_weight),
    .entry_valid  (entry_valid),
    .entry_cell   (entry_cell),
    .entry_seq    (entry_seq),
    .entry_bank   (entry_bank),
    .shift        (shift),
    .bufreq_valid (bufreq_valid),
    .bufreq_cell  (bufreq_cell),
    .bufreq_tag   (bufreq_tag),
    .issue_port   (issue_port)
  );

  // Reference of the candidates and of the arbiter
  logic [15:0] model_cell [4][$];
  logic [5:0]  model_seq [4][$];
  int          credit [4];
  int          weight_in_force [4] = '{1, 1, 1, 1};
  bit          heavy [4];
  int          last_port = 3;
  logic [7:0]  bank_history [3];
  int          port_history = -1;
  bit          expect_valid = 1'b0;
  logic [15:0] expect_cell;
  logic [7:0]  expect_tag;
  int          expect_port;
  bit          expect_charged;
  longint      bank_last_read [8];
  int          previous_port = -1;

  // Traffic and statistics
  longint cycle = 0;
  int     errors = 0;
  int     push_percent [4] = '{100, 100, 100, 100};
  int     bank_span = 8;
  bit     own_banks = 1'b0;
  int     next_seq [4];
  longint issued [4];
  longint charged [4];
  longint last_read [4];
  int     longest_wait [4];
  longint issued_total = 0;
  longint charged_total = 0;
  longint window_cycles = 0;
  int     deep_picks = 0;
  int     lowest_credit = 0;
  bit     counting = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Choose as the arbiter must, then update the reference credits and candidates
  function automatic void choose();
    bit  eligible;
    bit  contend [4];
    bit  active [4];
    int  oldest [4];
    int  winner;
    int  favoured;
    int  rank;
    int  best_favoured;
    int  best_credit;
    int  best_rank;
    int  weight;
    int  total;
    bit  refill;
    logic [7:0] busy;
    logic [7:0] bank;

    busy = bank_history[0] | bank_history[1] | bank_history[2];
    for (int p = 0; p < 4; p++) begin
      contend[p] = 1'b0;
      active[p] = model_cell[p].size() > 0;
      oldest[p] = -1;
      for (int i = 0; i < model_cell[p].size(); i++) begin
        bank = 8'd1 << model_cell[p][i][2:0];
        eligible = (p != port_history) && ((bank & busy) == 8'd0);
        if (eligible && !contend[p]) begin
          contend[p] = 1'b1;
          oldest[p] = i;
        end
      end
    end

    // Take a heavy port with credit first, then the largest credit, then the first port after the last read
    winner = -1;
    best_favoured = -1;
    best_credit = 0;
    best_rank = 100;
    for (int p = 0; p < 4; p++) begin
      if (contend[p]) begin
        favoured = (heavy[p] && credit[p] > 0) ? 1 : 0;
        rank = (p - last_port + 3) % 4;
        if (favoured > best_favoured || (favoured == best_favoured && (credit[p] > best_credit || (credit[p] == best_credit && rank < best_rank)))) begin
          best_favoured = favoured;
          best_credit = credit[p];
          best_rank = rank;
          winner = p;
        end
      end
    end

    expect_valid = (winner >= 0);
    expect_charged = 1'b0;
    if (winner >= 0) begin
      // Charge the read only to a port with credit
      expect_charged = credit[winner] > 0;
      if (expect_charged) begin
        credit[winner]--;
      end
      last_port = winner;
      expect_cell = model_cell[winner][oldest[winner]];
      expect_tag = {2'(winner), model_seq[winner][oldest[winner]]};
      expect_port = winner;
      if (oldest[winner] > 0) begin
        deep_picks++;
      end
      model_cell[winner].delete(oldest[winner]);
      model_seq[winner].delete(oldest[winner]);
    end

    // Refill when no port holding a candidate, other than a heavy one, keeps credit or when a weight has changed
    refill = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (active[p] && !heavy[p] && credit[p] > 0) begin
        refill = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      weight = (port_weight[p] == 8'd0) ? 1 : int'(port_weight[p]);
      if (weight != weight_in_force[p]) begin
        refill = 1'b1;
      end
    end
    if (refill) begin
      for (int p = 0; p < 4; p++) begin
        weight = (port_weight[p] == 8'd0) ? 1 : int'(port_weight[p]);
        credit[p] = weight;
        weight_in_force[p] = weight;
      end
    end

    // Mark the ports whose weight is at least that of the other ports holding candidates, in every cycle
    total = 0;
    for (int p = 0; p < 4; p++) begin
      weight = (port_weight[p] == 8'd0) ? 1 : int'(port_weight[p]);
      total += active[p] ? weight : 0;
    end
    for (int p = 0; p < 4; p++) begin
      weight = (port_weight[p] == 8'd0) ? 1 : int'(port_weight[p]);
      heavy[p] = active[p] && 2 * weight >= total;
    end
    for (int p = 0; p < 4; p++) begin
      if (credit[p] < 0 || credit[p] > 255) begin
        fail($sformatf("reference credit of port %0d out of range: %0d", p, credit[p]));
      end
      if (counting && credit[p] < lowest_credit) begin
        lowest_credit = credit[p];
      end
    end
  endfunction

  always @(posedge clk) begin
    int          port;
    logic [15:0] pointer;

    cycle++;
    if (reset_n) begin
      // Compare the request pins with the reference choice of the cycle before
      if (bufreq_valid !== expect_valid) begin
        fail($sformatf("bufreq_valid %0d, expected %0d", bufreq_valid, expect_valid));
      end else if (bufreq_valid && (bufreq_cell !== expect_cell || bufreq_tag !== expect_tag || issue_port !== (4'd1 << expect_port))) begin
        fail($sformatf("issued cell %h tag %h port %b, expected cell %h tag %h port %0d", bufreq_cell, bufreq_tag, issue_port, expect_cell, expect_tag, expect_port));
      end
      if (!bufreq_valid && issue_port !== 4'd0) begin
        fail("issue_port set without a read");
      end

      // Check bank spacing and port alternation on the pins alone
      if (bufreq_valid) begin
        port = int'(bufreq_tag[7:6]);
        if (cycle - bank_last_read[bufreq_cell[2:0]] < 4) begin
          fail($sformatf("bank %0d read again after %0d cycles", bufreq_cell[2:0], cycle - bank_last_read[bufreq_cell[2:0]]));
        end
        bank_last_read[bufreq_cell[2:0]] = cycle;
        if (port == previous_port) begin
          fail($sformatf("port %0d chosen in two cycles running", port));
        end
        previous_port = port;
        if (counting) begin
          issued[port]++;
          issued_total++;
          if (expect_charged) begin
            charged[port]++;
            charged_total++;
          end
          if (int'(cycle - last_read[port]) - 1 > longest_wait[port]) begin
            longest_wait[port] = int'(cycle - last_read[port]) - 1;
          end
        end
        last_read[port] = cycle;
      end else begin
        previous_port = -1;
      end
      if (counting) begin
        window_cycles++;
      end

      // Check the candidates against the reference
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (i < model_cell[p].size()) begin
            pointer = model_cell[p][i];
            if (entry_valid[p][i] !== 1'b1 || entry_cell[p][i] !== pointer || entry_seq[p][i] !== model_seq[p][i] || entry_bank[p][i] !== (8'd1 << pointer[2:0])) begin
              fail($sformatf("port %0d candidate %0d holds cell %h seq %0d, expected %h seq %0d", p, i, entry_cell[p][i], entry_seq[p][i], pointer, model_seq[p][i]));
            end
          end else if (entry_valid[p][i] !== 1'b0) begin
            fail($sformatf("port %0d candidate %0d valid beyond the reference", p, i));
          end
        end
      end

      // Update the history with the read on the pins, then choose for the next cycle
      bank_history[2] = bank_history[1];
      bank_history[1] = bank_history[0];
      bank_history[0] = bufreq_valid ? (8'd1 << bufreq_cell[2:0]) : 8'd0;
      port_history = bufreq_valid ? int'(bufreq_tag[7:6]) : -1;
      choose();

      // Follow the pushes of this cycle
      for (int p = 0; p < 4; p++) begin
        if (push_valid[p]) begin
          model_cell[p].push_back(push_cell[p]);
          model_seq[p].push_back(push_seq[p]);
          next_seq[p]++;
        end
      end
    end

    // Offer new candidates
    for (int p = 0; p < 4; p++) begin
      push_want[p] <= ($urandom_range(0, 99) < push_percent[p]);
      push_cell[p] <= {13'($urandom), own_banks ? 3'(2 * p + next_seq[p] % 2) : 3'($urandom_range(0, bank_span - 1))};
      push_seq[p] <= 6'(next_seq[p]);
    end
  end

  // Shares of the backlogged ports in proportion to their weights, a port owed half or more being held to half,
  // which is returned. The round is the reads of one credit round, with the held port counted as the others together.
  function automatic int weight_shares(input logic [3:0][7:0] weights, input logic [3:0] backlogged, output real shares [4],
                                       output int round);
    int weight [4];
    int total;
    int held;

    total = 0;
    held = -1;
    for (int p = 0; p < 4; p++) begin
      weight[p] = !backlogged[p] ? 0 : (weights[p] == 8'd0) ? 1 : int'(weights[p]);
      total += weight[p];
    end
    round = total;
    for (int p = 0; p < 4; p++) begin
      shares[p] = real'(weight[p]) / real'(total);
    end
    for (int p = 0; p < 4; p++) begin
      if (2 * weight[p] >= total) begin
        held = p;
        round = 2 * (total - weight[p]);
        for (int q = 0; q < 4; q++) begin
          shares[q] = (q == p) ? 0.5 : 0.5 * real'(weight[q]) / real'(total - weight[p]);
        end
      end
    end
    return held;
  endfunction

  // Measure the shares, the lowest credit and the longest wait of the backlogged ports over a window.
  // A wait is the number of cycles without a read of the port between two of its reads.
  task automatic measure(input string name, input logic [3:0][7:0] weights, input int cycles,
                         input logic [3:0] backlogged = 4'b1111, input int settle = 2000);
    real share;
    real expected [4];
    real tolerance;
    int  held;
    int  round;
    int  wait_limit;
    int  debt_limit;
    bit  pass;
    string verdict;

    // Shares count the reads charged to credit, since a read that no port with credit can take goes free to a port
    // without credit on top of its share. Allow 0.01 (200 reads of 20000) for the credit carried across the window
    // edges, a few tens of reads. A port held to half also misses its turn when every candidate waits for a busy
    // bank, so it falls short of half by about 0.01 at depth 4 and 0.05 at depth 2, and the others gain that together.
    held = weight_shares(weights, backlogged, expected, round);
    if (held < 0) begin
      tolerance = 0.01;
    end else if (DEPTH >= 4) begin
      tolerance = 0.025;
    end else begin
      tolerance = 0.07;
    end

    // Allow a backlogged port WAIT_ROUNDS credit rounds between reads, for the reads lost to busy banks, and no credit
    // more than DEBT_ROUNDS rounds below zero
    wait_limit = WAIT_ROUNDS * round + WAIT_SLACK;
    debt_limit = -DEBT_ROUNDS * round;

    port_weight = weights;
    for (int p = 0; p < 4; p++) begin
      push_percent[p] = backlogged[p] ? 100 : 0;
    end
    repeat (settle) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      issued[p] = 0;
      charged[p] = 0;
      longest_wait[p] = 0;
      last_read[p] = cycle;
    end
    issued_total = 0;
    charged_total = 0;
    window_cycles = 0;
    lowest_credit = 0;
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    counting = 1'b0;

    // Count the wait still open at the end of the window, so a port starved throughout is seen
    for (int p = 0; p < 4; p++) begin
      if (int'(cycle - last_read[p]) > longest_wait[p]) begin
        longest_wait[p] = int'(cycle - last_read[p]);
      end
    end
    $display("  %s: issue rate %0.3f, %0d reads without credit, lowest credit %0d (limit %0d), tolerance %0.3f, wait limit %0d",
             name, real'(issued_total) / real'(window_cycles), issued_total - charged_total, lowest_credit, debt_limit,
             tolerance, wait_limit);
    if (lowest_credit < debt_limit) begin
      fail($sformatf("%s: credit fell to %0d, limit %0d", name, lowest_credit, debt_limit));
    end
    for (int p = 0; p < 4; p++) begin
      if (!backlogged[p]) begin
        continue;
      end
      share = real'(charged[p]) / real'(charged_total);
      pass = share >= expected[p] - tolerance && share <= expected[p] + tolerance && longest_wait[p] <= wait_limit;
      verdict = pass ? "" : ", FAIL";
      $display("    port %0d share %0.4f (of all reads %0.4f), expected %0.4f, longest wait %0d%s", p, share,
               real'(issued[p]) / real'(issued_total), expected[p], longest_wait[p], verdict);
      if (share < expected[p] - tolerance || share > expected[p] + tolerance) begin
        fail($sformatf("%s: port %0d share %0.4f against %0.4f", name, p, share, expected[p]));
      end
      if (longest_wait[p] > wait_limit) begin
        fail($sformatf("%s: port %0d waited %0d cycles, limit %0d", name, p, longest_wait[p], wait_limit));
      end
    end
  endtask

  // Let every port drain, then start ports 1 to 3 and, delay cycles later, port 0, and measure from port 0's start
  task automatic late_start(input string name, input logic [3:0][7:0] weights, input int delay, input int cycles);
    bit busy_port;

    push_percent = '{0, 0, 0, 0};
    do begin
      @(posedge clk);
      busy_port = 1'b0;
      for (int p = 0; p < 4; p++) begin
        busy_port |= model_cell[p].size() > 0;
      end
    end while (busy_port);
    port_weight = weights;
    repeat (20) @(posedge clk);
    push_percent = '{0, 100, 100, 100};
    repeat (delay) @(posedge clk);
    measure(name, weights, cycles, 4'b1111, 0);
  endtask

  task automatic report();
    if (errors == 0) begin
      $display("issue_tb: %0d cycles", cycle);
      $display("UNIT PASS");
    end else begin
      $display("issue_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  endtask

  initial begin
    reset_n = 1'b0;
    port_weight = {4{8'd1}};
    push_want = 4'd0;
    push_percent = '{100, 100, 100, 100};
    push_cell = '0;
    push_seq = '0;
    for (int p = 0; p < 4; p++) begin
      next_seq[p] = 0;
      credit[p] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      bank_last_read[b] = -100;
    end
    for (int h = 0; h < 3; h++) begin
      bank_history[h] = 8'd0;
    end
    $display("issue_tb: depth %0d, reset", DEPTH);
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // Run two dominant weights against two small ones alone when asked
    if ($test$plusargs("dominant")) begin
      $display("issue_tb: two dominant weights against two small ones");
      measure("weights 28 28 1 1", {8'd1, 8'd1, 8'd28, 8'd28}, 20000);
    end else begin
      $display("issue_tb: backlogged ports, weighted shares");
      measure("weights 1 1 1 1", {8'd1, 8'd1, 8'd1, 8'd1}, 20000);
      measure("weights 4 3 2 1", {8'd1, 8'd2, 8'd3, 8'd4}, 20000);
      measure("weights 2 1 1 1", {8'd1, 8'd1, 8'd1, 8'd2}, 20000);
      measure("weights 0 2 1 0", {8'd0, 8'd1, 8'd2, 8'd0}, 20000);
      measure("weights 15 1 7 3", {8'd3, 8'd7, 8'd1, 8'd15}, 20000);
      measure("weights 1 2 3 4", {8'd4, 8'd3, 8'd2, 8'd1}, 20000);
      measure("weights 3 3 1 1", {8'd1, 8'd1, 8'd3, 8'd3}, 20000);
      measure("weights 0 0 0 0", {8'd0, 8'd0, 8'd0, 8'd0}, 20000);
      measure("weights 7 1 1 1", {8'd1, 8'd1, 8'd1, 8'd7}, 20000);
      measure("weights 1 7 1 1", {8'd1, 8'd1, 8'd7, 8'd1}, 20000);
      measure("weights 255 1 1 1", {8'd1, 8'd1, 8'd1, 8'd255}, 20000);
      measure("weights 1 1 1 7", {8'd7, 8'd1, 8'd1, 8'd1}, 20000);

      $display("issue_tb: weights written while the ports stay backlogged");
      measure("weights 1 1 1 7 changed to 7 1 1 1", {8'd1, 8'd1, 8'd1, 8'd7}, 20000, 4'b1111, 0);
      measure("weights 7 1 1 1 changed to 1 2 3 4", {8'd4, 8'd3, 8'd2, 8'd1}, 20000, 4'b1111, 0);

      // Count from 300 cycles after each write, once the written weights are in force
      measure("weights 1 255 255 255", {8'd255, 8'd255, 8'd255, 8'd1}, 10000);
      measure("weights 1 255 255 255 changed to 1 1 1 1", {8'd1, 8'd1, 8'd1, 8'd1}, 10000, 4'b1111, 300);
      measure("weights 255 255 1 1", {8'd1, 8'd1, 8'd255, 8'd255}, 10000);
      measure("weights 255 255 1 1 changed to 1 1 1 1", {8'd1, 8'd1, 8'd1, 8'd1}, 10000, 4'b1111, 300);

      $display("issue_tb: two ports backlogged");
      measure("ports 0 and 1, weights 7 1", {8'd1, 8'd1, 8'd1, 8'd7}, 20000, 4'b0011);

      $display("issue_tb: two banks of its own per port");
      own_banks = 1'b1;
      measure("own banks, weights 1 10 10 10", {8'd10, 8'd10, 8'd10, 8'd1}, 20000);
      measure("own banks, weights 255 255 1 1", {8'd1, 8'd1, 8'd255, 8'd255}, 20000);
      own_banks = 1'b0;

      $display("issue_tb: one small weight against equal large ones");
      measure("weights 1 10 10 10", {8'd10, 8'd10, 8'd10, 8'd1}, 20000);
      measure("weights 1 8 8 8", {8'd8, 8'd8, 8'd8, 8'd1}, 20000);
      measure("weights 1 255 255 255", {8'd255, 8'd255, 8'd255, 8'd1}, 20000);

      $display("issue_tb: a port of weight at least the others' together whose backlog starts after theirs");
      late_start("weights 255 1 1 1, port 0 from 100 cycles after the others", {8'd1, 8'd1, 8'd1, 8'd255}, 100, 4000);
      late_start("weights 255 1 1 1, port 0 from 2 cycles after the others", {8'd1, 8'd1, 8'd1, 8'd255}, 2, 4000);
      late_start("weights 255 0 0 0, port 0 from 2 cycles after the others", {8'd0, 8'd0, 8'd0, 8'd255}, 2, 4000);

      $display("issue_tb: sparse traffic on two banks");
      port_weight = {8'd2, 8'd1, 8'd3, 8'd1};
      push_percent = '{15, 15, 15, 15};
      bank_span = 2;
      repeat (20000) @(posedge clk);
      $display("  %0d reads took a candidate behind an older one", deep_picks);
      if (deep_picks == 0) begin
        fail("oldest eligible candidate never behind a blocked one");
      end

      $display("issue_tb: one port alone");
      push_percent = '{0, 0, 0, 0};
      repeat (50) @(posedge clk);
      push_percent = '{0, 0, 100, 0};
      bank_span = 8;
      for (int p = 0; p < 4; p++) begin
        issued[p] = 0;
      end
      issued_total = 0;
      window_cycles = 0;
      counting = 1'b1;
      repeat (2000) @(posedge clk);
      counting = 1'b0;
      $display("  port 2 alone: issue rate %0.3f", real'(issued_total) / real'(window_cycles));
      if (issued[2] * 100 < window_cycles * 49) begin
        fail("a single port does not reach every other cycle");
      end

      $display("issue_tb: one bank");
      bank_span = 1;
      push_percent = '{100, 100, 100, 100};
      issued_total = 0;
      window_cycles = 0;
      counting = 1'b1;
      repeat (2000) @(posedge clk);
      counting = 1'b0;
      $display("  one bank: issue rate %0.3f", real'(issued_total) / real'(window_cycles));
      if (issued_total * 100 < window_cycles * 24) begin
        fail("one bank does not reach one read per four cycles");
      end
      bank_span = 8;
      repeat (2000) @(posedge clk);
    end
    report();
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("issue_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
