// Two-flop synchronizer

module egr_sync #(
  parameter int WIDTH       = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Shift through both stages
  // Stage1 can go metastable, so it feeds stage2 and nothing else.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1 <= {WIDTH{RESET_VALUE}};
      stage2 <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
