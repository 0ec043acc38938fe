// Return input registers

module egr_ret_in (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0]        bufret_valid,
  input  logic [3:0][7:0]   bufret_tag,
  input  logic [3:0]        bufret_error,
  input  logic [3:0][255:0] bufret_data,
  output logic [3:0][3:0]   return_valid,
  output logic [3:0][5:0]   return_seq,
  output logic [3:0]        return_error,
  output logic [3:0][255:0] return_data
);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic         channel_clk;
    logic [3:0]   port_valid;
    logic [5:0]   seq;
    logic         error;
    logic [255:0] data;

    // Decode port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_valid <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          port_valid[p] <= bufret_valid[c] && (bufret_tag[c][7:6] == 2'(p));
        end
      end
    end

    // Gate beat payload
    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (bufret_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      seq <= bufret_tag[c][5:0];
      error <= bufret_error[c];
      data <= bufret_data[c];
    end

    assign return_valid[c] = port_valid;
    assign return_seq[c] = seq;
    assign return_error[c] = error;
    assign return_data[c] = data;
  end

endmodule
