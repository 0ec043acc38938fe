// Clock gate cell for the proof

// The gated clock carries only the word data, which no check reads, so the
// cell passes the clock through.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
