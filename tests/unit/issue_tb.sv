// Issue arbiter unit test

`timescale 1ns/1ps

module issue_tb #(
  parameter int DEPTH = 4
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
  int          last_port = 0;
  int          earlier_port = 0;
  logic [7:0]  bank_history [3];
  int          port_history = -1;
  bit          expect_valid = 1'b0;
  logic [15:0] expect_cell;
  logic [7:0]  expect_tag;
  int          expect_port;
  longint      bank_last_read [8];
  int          previous_port = -1;

  // Traffic and statistics
  longint cycle = 0;
  int     errors = 0;
  int     push_percent [4] = '{100, 100, 100, 100};
  int     bank_span = 8;
  int     next_seq [4];
  longint issued [4];
  longint issued_total = 0;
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
    int  rank;
    int  best_rank;
    int  weight;
    bit  any_credit;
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

    any_credit = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (contend[p] && credit[p] > 0) begin
        any_credit = 1'b1;
      end
    end

    // Take the first contender in cyclic order from the port of the read before the last one
    winner = -1;
    best_rank = 100;
    for (int p = 0; p < 4; p++) begin
      if (contend[p] && (credit[p] > 0 || !any_credit)) begin
        rank = (p - earlier_port + 4) % 4;
        if (rank < best_rank) begin
          best_rank = rank;
          winner = p;
        end
      end
    end

    expect_valid = (winner >= 0);
    if (winner >= 0) begin
      credit[winner]--;
      earlier_port = last_port;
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

    // Refill when no port holding a candidate keeps credit or when a credit falls to the floor
    refill = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (active[p] && credit[p] > 0) begin
        refill = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (credit[p] == -256) begin
        refill = 1'b1;
      end
    end
    if (refill) begin
      for (int p = 0; p < 4; p++) begin
        weight = (port_weight[p] == 8'd0) ? 1 : int'(port_weight[p]);
        credit[p] = (credit[p] > 0) ? weight : credit[p] + weight;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (credit[p] < -255 || credit[p] > 255) begin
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
        end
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
      push_cell[p] <= {13'($urandom), 3'($urandom_range(0, bank_span - 1))};
      push_seq[p] <= 6'(next_seq[p]);
    end
  end

  // Shares in proportion to the weights, a port owed more than half being held to half, which is returned
  function automatic int weight_shares(input logic [3:0][7:0] weights, output real shares [4]);
    int weight [4];
    int total;
    int held;

    total = 0;
    held = -1;
    for (int p = 0; p < 4; p++) begin
      weight[p] = (weights[p] == 8'd0) ? 1 : int'(weights[p]);
      total += weight[p];
    end
    for (int p = 0; p < 4; p++) begin
      shares[p] = real'(weight[p]) / real'(total);
    end
    for (int p = 0; p < 4; p++) begin
      if (2 * weight[p] > total) begin
        held = p;
        for (int q = 0; q < 4; q++) begin
          shares[q] = (q == p) ? 0.5 : 0.5 * real'(weight[q]) / real'(total - weight[p]);
        end
      end
    end
    return held;
  endfunction

  // Measure the shares of the ports over a window
  task automatic measure(input string name, input logic [3:0][7:0] weights, input int cycles);
    real share;
    real expected [4];
    real tolerance;
    int  held;

    // Allow 0.01 (200 reads of 20000) for the credit carried across the window edges, a few tens of reads. A port
    // held to half also misses turns when both its candidates wait for busy banks, one turn in five at depth 2.
    held = weight_shares(weights, expected);
    if (held < 0) begin
      tolerance = 0.01;
    end else if (DEPTH >= 4) begin
      tolerance = 0.025;
    end else begin
      tolerance = 0.12;
    end

    port_weight = weights;
    repeat (2000) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      issued[p] = 0;
    end
    issued_total = 0;
    window_cycles = 0;
    lowest_credit = 0;
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    counting = 1'b0;
    $display("  %s: issue rate %0.3f, lowest credit %0d, tolerance %0.3f", name, real'(issued_total) / real'(window_cycles),
             lowest_credit, tolerance);
    for (int p = 0; p < 4; p++) begin
      share = real'(issued[p]) / real'(issued_total);
      $display("    port %0d share %0.4f, weight ratio %0.4f", p, share, expected[p]);
      if (share < expected[p] - tolerance || share > expected[p] + tolerance) begin
        fail($sformatf("%s: port %0d share %0.4f against %0.4f", name, p, share, expected[p]));
      end
    end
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

    $display("issue_tb: backlogged ports, weighted shares");
    measure("weights 1 1 1 1", {8'd1, 8'd1, 8'd1, 8'd1}, 20000);
    measure("weights 4 3 2 1", {8'd1, 8'd2, 8'd3, 8'd4}, 20000);
    measure("weights 2 1 1 1", {8'd1, 8'd1, 8'd1, 8'd2}, 20000);
    measure("weights 0 2 1 0", {8'd0, 8'd1, 8'd2, 8'd0}, 20000);
    measure("weights 15 1 7 3", {8'd3, 8'd7, 8'd1, 8'd15}, 20000);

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

    if (errors == 0) begin
      $display("issue_tb: %0d cycles", cycle);
      $display("UNIT PASS");
    end else begin
      $display("issue_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("issue_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
