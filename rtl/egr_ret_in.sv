// Return input registers

module egr_ret_in (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0]        alloc_valid,
  input  logic [3:0][5:0]   alloc_seq,
  input  logic [3:0]        alloc_short,
  input  logic [3:0]        bufret_valid,
  input  logic [3:0][7:0]   bufret_tag,
  input  logic [3:0]        bufret_error,
  input  logic [3:0][255:0] bufret_data,
  output logic [3:0][3:0]   return_valid,
  output logic [3:0][3:0]   return_write,
  output logic [3:0][5:0]   return_seq,
  output logic [3:0][5:0]   return_address,
  output logic [3:0]        return_spread,
  output logic [3:0]        return_error,
  output logic [3:0][255:0] return_data
);

  // Mark every allocated cell of two words
  // The walker writes the mark at allocation, at least three cycles before a beat of the cell can be on the pins.
  logic [3:0][63:0] short_cell;

  for (genvar p = 0; p < 4; p++) begin : g_table
    always_ff @(posedge clk) begin
      if (alloc_valid[p]) begin
        short_cell[p][alloc_seq[p]] <= alloc_short[p];
      end
    end
  end

  // Look up the cell of each beat
  logic [3:0] beat_short;

  for (genvar c = 0; c < 4; c++) begin : g_lookup
    logic [3:0] port_short;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign port_short[p] = short_cell[p][bufret_tag[c][5:0]];
    end

    assign beat_short[c] = port_short[bufret_tag[c][7:6]];
  end

  // Send words 0 and 1 of two-word cells to macros 2 and 3 of their slot in turn
  // Each channel sends these beats of a port to the spare macro and to their own macro alternately, so that neither
  // macro takes two of them in a row. A spare channel that carries another beat to be written is not taken. Beats 2
  // and 3 of a two-word cell are past its end and are not written, so they never overwrite a word moved there.
  logic [1:0][3:0] spare_turn;
  logic            lane_open_2;
  logic            lane_open_3;
  logic [1:0]      spread;

  assign lane_open_2 = !(bufret_valid[2] && !beat_short[2]);
  assign lane_open_3 = !(bufret_valid[3] && !beat_short[3]);
  assign spread[0] = bufret_valid[0] && beat_short[0] && spare_turn[0][bufret_tag[0][7:6]] && lane_open_2;
  assign spread[1] = bufret_valid[1] && beat_short[1] && spare_turn[1][bufret_tag[1][7:6]] && lane_open_3;

  for (genvar c = 0; c < 2; c++) begin : g_turn
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        spare_turn[c] <= '1;
      end else if (bufret_valid[c] && beat_short[c]) begin
        spare_turn[c][bufret_tag[c][7:6]] <= !spread[c];
      end
    end
  end

  // Select the beat that each channel writes into its macros
  logic [3:0]        lane_load;
  logic [3:0]        lane_write;
  logic [3:0][7:0]   lane_tag;
  logic [3:0][255:0] lane_data;

  assign lane_load[0] = bufret_valid[0];
  assign lane_load[1] = bufret_valid[1];
  assign lane_load[2] = bufret_valid[2] || spread[0];
  assign lane_load[3] = bufret_valid[3] || spread[1];
  assign lane_write[0] = bufret_valid[0] && !spread[0];
  assign lane_write[1] = bufret_valid[1] && !spread[1];
  assign lane_write[2] = !lane_open_2 || spread[0];
  assign lane_write[3] = !lane_open_3 || spread[1];
  assign lane_tag[0] = bufret_tag[0];
  assign lane_tag[1] = bufret_tag[1];
  assign lane_tag[2] = spread[0] ? bufret_tag[0] : bufret_tag[2];
  assign lane_tag[3] = spread[1] ? bufret_tag[1] : bufret_tag[3];
  assign lane_data[0] = bufret_data[0];
  assign lane_data[1] = bufret_data[1];
  assign lane_data[2] = ({256{spread[0]}} & bufret_data[0]) | ({256{!spread[0]}} & bufret_data[2]);
  assign lane_data[3] = ({256{spread[1]}} & bufret_data[1]) | ({256{!spread[1]}} & bufret_data[3]);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic         channel_clk;
    logic [3:0]   port_valid;
    logic [3:0]   port_write;
    logic [5:0]   seq;
    logic [5:0]   address;
    logic         moved;
    logic         error;
    logic [255:0] data;

    // Decode port, and the macro write of the channel
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_valid <= '0;
        port_write <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          port_valid[p] <= bufret_valid[c] && (bufret_tag[c][7:6] == 2'(p));
          port_write[p] <= lane_write[c] && (lane_tag[c][7:6] == 2'(p));
        end
      end
    end

    // Gate beat payload
    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      seq <= bufret_tag[c][5:0];
      error <= bufret_error[c];
      data <= lane_data[c];
    end

    if (c < 2) begin : g_own
      assign address = seq;
    end else begin : g_shared
      always_ff @(posedge channel_clk) begin
        address <= lane_tag[c][5:0];
      end
    end

    if (c < 2) begin : g_spread
      always_ff @(posedge channel_clk) begin
        moved <= spread[c];
      end
    end else begin : g_home
      assign moved = 1'b0;
    end

    assign return_valid[c] = port_valid;
    assign return_write[c] = port_write;
    assign return_seq[c] = seq;
    assign return_address[c] = address;
    assign return_spread[c] = moved;
    assign return_error[c] = error;
    assign return_data[c] = data;
  end

endmodule
