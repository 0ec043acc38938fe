// Cell candidates of one port

module egr_prefetch #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,
  input  logic                                push_valid,
  input  logic [15:0]                         push_cell,
  input  logic [5:0]                          push_seq,
  output logic                                full,
  input  logic [PREFETCH_DEPTH-1:0]           shift,
  output logic [PREFETCH_DEPTH-1:0]           entry_valid,
  output logic [PREFETCH_DEPTH-1:0][15:0]     entry_cell,
  output logic [PREFETCH_DEPTH-1:0][5:0]      entry_seq,
  output logic [PREFETCH_DEPTH-1:0][7:0]      entry_bank
);

  logic                            remove;
  logic [PREFETCH_DEPTH-1:0]       upper_valid;
  logic [PREFETCH_DEPTH-1:0]       lower_valid;
  logic [PREFETCH_DEPTH-1:0]       append;
  logic [PREFETCH_DEPTH-1:0]       valid_next;
  logic [7:0]                      push_bank;
  logic                            entry_clock;

  // Entries stay packed from index 0, the oldest. An entry at or above the removed one takes its upper neighbour.
  assign remove = shift[PREFETCH_DEPTH-1];
  assign full = entry_valid[PREFETCH_DEPTH-1];
  assign push_bank = 8'd1 << push_cell[2:0];

  // Place a new candidate behind the youngest entry
  always_comb begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (i == PREFETCH_DEPTH - 1) begin
        upper_valid[i] = 1'b0;
      end else begin
        upper_valid[i] = entry_valid[i + 1];
      end
      if (i == 0) begin
        lower_valid[i] = 1'b1;
      end else begin
        lower_valid[i] = entry_valid[i - 1];
      end
      if (remove) begin
        append[i] = push_valid & entry_valid[i] & ~upper_valid[i];
      end else begin
        append[i] = push_valid & ~entry_valid[i] & lower_valid[i];
      end
      if (shift[i]) begin
        valid_next[i] = upper_valid[i] | append[i];
      end else begin
        valid_next[i] = entry_valid[i] | append[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Clock the entries only when they move
  egr_clock_gate u_gate (
    .clk         (clk),
    .enable      (push_valid | remove),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (append[i]) begin
        entry_cell[i] <= push_cell;
        entry_seq[i] <= push_seq;
        entry_bank[i] <= push_bank;
      end else if (shift[i] && (i < PREFETCH_DEPTH - 1)) begin
        entry_cell[i] <= entry_cell[i + 1];
        entry_seq[i] <= entry_seq[i + 1];
        entry_bank[i] <= entry_bank[i + 1];
      end
    end
  end

endmodule
