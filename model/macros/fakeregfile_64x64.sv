// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0][63:0] mem;
  logic              collision;

  // Write with bit mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ((^waddr_in) === 1'bx) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // The collision check assumes rclk and wclk are the same clock, as in every wrapper.
  assign collision = wen_in && (waddr_in == raddr_in);

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !collision && (^raddr_in) !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
