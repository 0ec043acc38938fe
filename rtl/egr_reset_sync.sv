// Core reset synchronizer

module egr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // Pass rst_n through two flops
  // Assertion is synchronous too, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
