// fakeram7_64x256 simulation model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [63:0][255:0] mem;
  logic               control_unknown;

  // The reduction of an address or enable bit that is X or Z is itself X.
  assign control_unknown = (^{addr_in, we_in}) === 1'bx;

  // Write array
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (control_unknown || ce_in !== 1'b1) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // Read port, old data on every enabled edge
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !control_unknown) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
