// Buffer read arbiter

module egr_issue_arb #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [3:0][7:0]                      port_weight,
  input  logic [3:0][PREFETCH_DEPTH-1:0]       entry_valid,
  input  logic [3:0][PREFETCH_DEPTH-1:0][15:0] entry_cell,
  input  logic [3:0][PREFETCH_DEPTH-1:0][5:0]  entry_seq,
  input  logic [3:0][PREFETCH_DEPTH-1:0][7:0]  entry_bank,
  output logic [3:0][PREFETCH_DEPTH-1:0]       shift,
  output logic                                 bufreq_valid,
  output logic [15:0]                          bufreq_cell,
  output logic [7:0]                           bufreq_tag,
  output logic [3:0]                           issue_port
);

  // Bank and port history
  logic [7:0]      busy;
  logic [7:0]      recent;
  logic [7:0]      previous;
  logic [1:0]      last_port;

  // Credit per port, and credit > 0 held in a flop of its own for the choice
  logic [3:0][7:0] credit;
  logic [3:0]      has_credit;

  // Heavy ports, and heavy with credit held in a flop of its own for the choice
  logic [3:0]      heavy;
  logic [3:0]      heavy_next;
  logic [3:0]      favoured;

  // Oldest eligible candidate of each port
  logic [3:0]       contend;
  logic [3:0][15:0] oldest_cell;
  logic [3:0][5:0]  oldest_seq;
  logic [3:0][7:0]  oldest_bank;

  // Port choice
  logic [3:0][1:0] position;
  logic [3:0][3:0] beaten_by;
  logic [3:0]      win;
  logic            chosen;
  logic [7:0]      chosen_bank;
  logic [15:0]     chosen_cell;
  logic [5:0]      chosen_seq;
  logic [1:0]      chosen_port;

  // Refill
  logic [3:0][7:0] weight;
  logic [3:0][7:0] weight_in_force;
  logic            weight_changed;
  logic [9:0]      active_total;
  logic [3:0]      active;
  logic [3:0]      keeps_credit;
  logic            refill;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [PREFETCH_DEPTH-1:0] eligible;
    logic [PREFETCH_DEPTH-1:0] older_eligible;
    logic [PREFETCH_DEPTH-1:0] oldest;
    logic [15:0]               cell_sum;
    logic [5:0]                seq_sum;
    logic [7:0]                bank_sum;
    logic [7:0]                spent;
    logic [7:0]                credit_next;
    logic                      positive_next;

    // Find the oldest candidate whose bank is free
    for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_entry
      assign eligible[i] = entry_valid[p][i] & ~issue_port[p] & ((entry_bank[p][i] & busy) == 8'd0);
      if (i == 0) begin : g_oldest
        assign older_eligible[i] = 1'b0;
      end else begin : g_younger
        assign older_eligible[i] = |eligible[i-1:0];
      end
    end

    assign oldest = eligible & ~older_eligible;
    assign contend[p] = |eligible;

    always_comb begin
      cell_sum = 16'd0;
      seq_sum = 6'd0;
      bank_sum = 8'd0;
      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
        cell_sum = cell_sum | (entry_cell[p][i] & {16{oldest[i]}});
        seq_sum = seq_sum | (entry_seq[p][i] & {6{oldest[i]}});
        bank_sum = bank_sum | (entry_bank[p][i] & {8{oldest[i]}});
      end
    end

    assign oldest_cell[p] = cell_sum;
    assign oldest_seq[p] = seq_sum;
    assign oldest_bank[p] = bank_sum;

    // Remove the issued candidate, moving the younger ones down
    assign shift[p] = {PREFETCH_DEPTH{win[p]}} & (older_eligible | eligible);

    // Rank the ports from registers, heavy with credit first, then by credit, then from the port after the last read.
    // Taking the largest credit first spends every credit of a round while no port holds more than the others
    // together plus one, so no port is left alone with credit at the end of a round.
    assign position[p] = 2'(p) - last_port - 2'd1;

    for (genvar q = 0; q < 4; q++) begin : g_rival
      if (q == p) begin : g_self
        assign beaten_by[p][q] = 1'b0;
      end else begin : g_other
        assign beaten_by[p][q] = (favoured[q] != favoured[p]) ? favoured[q] : (credit[q] != credit[p]) ? (credit[q] > credit[p]) : (position[q] < position[p]);
      end
    end

    // Choose the port that no other contender beats
    assign win[p] = contend[p] & ((contend & beaten_by[p]) == 4'd0);

    // Spend a credit only when the winner has one
    assign weight[p] = (port_weight[p] == 8'd0) ? 8'd1 : port_weight[p];
    assign spent = (win[p] & has_credit[p]) ? credit[p] - 8'd1 : credit[p];
    assign active[p] = |entry_valid[p];
    assign keeps_credit[p] = has_credit[p] & ~(win[p] & (credit[p] == 8'd1));

    // Set every credit to its weight on a refill
    assign credit_next = refill ? weight[p] : spent;
    assign positive_next = refill | keeps_credit[p];

    // Mark a port heavy in every cycle when its weight is at least the sum of the other active ports, so a port
    // whose backlog starts after the others' is held to half from its first candidate on
    assign heavy_next[p] = active[p] & ({1'b0, weight[p], 1'b0} >= active_total);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[p] <= 8'd0;
        has_credit[p] <= 1'b0;
        heavy[p] <= 1'b0;
        favoured[p] <= 1'b0;
      end else begin
        credit[p] <= credit_next;
        has_credit[p] <= positive_next;
        heavy[p] <= heavy_next[p];
        favoured[p] <= positive_next & heavy_next[p];
      end
    end
  end

  // Add up the weights of the ports holding candidates
  always_comb begin
    active_total = 10'd0;
    for (int p = 0; p < 4; p++) begin
      active_total = active_total + (active[p] ? {2'd0, weight[p]} : 10'd0);
    end
  end

  assign chosen = |contend;

  // Refill once no active port other than a heavy one keeps credit, or when a weight has changed.
  // A heavy port can take only every other read, so letting it hold the round open would hand the reads between
  // its own to ports without credit.
  assign weight_changed = weight != weight_in_force;
  assign refill = ((active & ~heavy & keeps_credit) == 4'd0) | weight_changed;

  // Keep the weights of the last refill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_in_force <= {4{8'd1}};
    end else if (refill) begin
      weight_in_force <= weight;
    end
  end

  // Select the winner's candidate
  always_comb begin
    chosen_bank = 8'd0;
    chosen_cell = 16'd0;
    chosen_seq = 6'd0;
    chosen_port = 2'd0;
    for (int p = 0; p < 4; p++) begin
      chosen_bank = chosen_bank | (oldest_bank[p] & {8{win[p]}});
      chosen_cell = chosen_cell | (oldest_cell[p] & {16{win[p]}});
      chosen_seq = chosen_seq | (oldest_seq[p] & {6{win[p]}});
      chosen_port = chosen_port | (2'(p) & {2{win[p]}});
    end
  end

  // Hold a bank busy for the three cycles after its read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 8'd0;
      recent <= 8'd0;
      previous <= 8'd0;
    end else begin
      busy <= chosen_bank | recent | previous;
      recent <= chosen_bank;
      previous <= recent;
    end
  end

  // Register the read request and the port of the last read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bufreq_valid <= 1'b0;
      issue_port <= 4'd0;
      last_port <= 2'd3;
    end else begin
      bufreq_valid <= chosen;
      issue_port <= win;
      if (chosen) begin
        last_port <= chosen_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bufreq_cell <= '0;
      bufreq_tag <= '0;
    end else if (chosen) begin
      bufreq_cell <= chosen_cell;
      bufreq_tag <= {chosen_port, chosen_seq};
    end
  end

endmodule
