// Return input registers

module egr_ret_in (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0]        alloc_valid,
  input  logic [3:0][5:0]   alloc_seq,
  input  logic [3:0][1:0]   alloc_last_word,
  input  logic [3:0]        bufret_valid,
  input  logic [3:0][7:0]   bufret_tag,
  input  logic [3:0]        bufret_error,
  input  logic [3:0][255:0] bufret_data,
  output logic [3:0][3:0]   return_valid,
  output logic [3:0][3:0]   return_write,
  output logic [3:0][5:0]   return_seq,
  output logic [3:0]        return_error,
  output logic [3:0][255:0] return_data
);

  // Keep the last word of every allocated cell
  // The walker writes it at allocation, at least three cycles before a beat of the cell can be on the pins.
  logic [3:0][63:0] last_high;
  logic [3:0][63:0] last_low;

  for (genvar p = 0; p < 4; p++) begin : g_table
    always_ff @(posedge clk) begin
      if (alloc_valid[p]) begin
        last_high[p][alloc_seq[p]] <= alloc_last_word[p][1];
        last_low[p][alloc_seq[p]] <= alloc_last_word[p][0];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic         channel_clk;
    logic [3:0]   port_high;
    logic [3:0]   port_low;
    logic [1:0]   cell_last_word;
    logic         cell_word;
    logic [3:0]   port_valid;
    logic [3:0]   port_write;
    logic [5:0]   seq;
    logic         error;
    logic [255:0] data;

    // Look up whether the beat is a word of its cell
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign port_high[p] = last_high[p][bufret_tag[c][5:0]];
      assign port_low[p] = last_low[p][bufret_tag[c][5:0]];
    end

    assign cell_last_word = {port_high[bufret_tag[c][7:6]], port_low[bufret_tag[c][7:6]]};

    if (c == 0) begin : g_first
      assign cell_word = 1'b1;
    end else begin : g_later
      assign cell_word = cell_last_word >= 2'(c);
    end

    // Decode port, and the macro write of a beat within its cell
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_valid <= '0;
        port_write <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          port_valid[p] <= bufret_valid[c] && (bufret_tag[c][7:6] == 2'(p));
          port_write[p] <= bufret_valid[c] && (bufret_tag[c][7:6] == 2'(p)) && cell_word;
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
    assign return_write[c] = port_write;
    assign return_seq[c] = seq;
    assign return_error[c] = error;
    assign return_data[c] = data;
  end

endmodule
