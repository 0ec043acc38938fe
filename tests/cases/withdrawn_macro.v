// Withdrawn ring shape

module withdrawn_macro (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wd,
  output [255:0] rd
);

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );

endmodule
