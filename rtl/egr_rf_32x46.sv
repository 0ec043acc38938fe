// Descriptor FIFO macro

module egr_rf_32x46 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
