// Ring macros of one port

module egr_ring #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0][3:0]   return_valid,
  input  logic [3:0][5:0]   return_seq,
  input  logic [3:0][255:0] return_data,
  input  logic [3:0]        ring_read,
  input  logic [3:0][5:0]   ring_read_address,
  output logic [3:0][255:0] ring_read_data,
  input  logic [3:0]        ring_loaded,
  output logic [3:0]        ring_held,
  output logic [3:0][5:0]   ring_held_address,
  output logic [1:0]        ring_moved,
  input  logic              alloc_valid,
  input  logic [5:0]        alloc_seq,
  input  logic [24:0]       alloc_entry,
  input  logic              table_read,
  input  logic [5:0]        table_read_address,
  output logic [24:0]       table_read_data
);

  // Mark the slots of two-word cells
  logic [63:0] two_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      two_word <= '0;
    end else if (alloc_valid) begin
      two_word[alloc_seq] <= alloc_entry[3:2] == 2'd1;
    end
  end

  // Write beat b of every cell into macro b at its slot
  // Each beat of the port lands in a held register beside its macro and is written from there in the first cycle
  // without a read. A read then waits only while a new beat must displace the held one, while it wants the held
  // beat itself or while a moved word takes the macro, and the broadcast reaches no macro pin. A beat that a word
  // entry takes from the broadcast is never read from the ring, so it is not held. A beat that retire drops is
  // written too, which keeps the slot check off this path. An unallocated slot holds no live data.
  logic [3:0]        held;
  logic [3:0][5:0]   held_address;
  logic [3:0][255:0] held_data;
  logic [1:0]        move;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic         arrive;
    logic         two_word_beat;
    logic         kept;
    logic         write;
    logic         hold;
    logic [5:0]   address;
    logic [255:0] data;
    logic         move_in;
    logic         move_out;
    logic [5:0]   write_address;
    logic [255:0] write_data;
    logic         held_clk;

    assign arrive = return_valid[b][PORT];
    assign write = held[b] && !move_out && !ring_read[b];

    // Look up the two-word bit as an AND with a one-hot, far smaller than a 64-way multiplexer
    assign two_word_beat = |(two_word & (64'd1 << return_seq[b]));

    // Move words 0 and 1 of every other two-word cell to macros 2 and 3
    // A two-word cell leaves macros 2 and 3 of its slot unused, so its words can be written and read there while
    // macros 0 and 1 serve the next cell. A move takes the macro ahead of its reads but waits while that macro
    // holds a beat of its own, and a held beat that must leave before then is written to its own macro. Beats 2
    // and 3 of a two-word cell are not written, since they would overwrite a moved word.
    if (b < 2) begin : g_word
      logic turn;
      logic moving;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          turn <= 1'b0;
        end else if (kept && two_word_beat) begin
          turn <= !turn;
        end
      end

      always_ff @(posedge clk) begin
        if (arrive) begin
          moving <= two_word_beat && turn;
        end
      end

      assign kept = arrive && !ring_loaded[b];
      assign move[b] = held[b] && moving && !held[b + 2];
      assign move_out = move[b];
      assign move_in = 1'b0;
      assign write_address = held_address[b];
      assign write_data = ~held_data[b];
    end else begin : g_target
      assign kept = arrive && !ring_loaded[b] && !two_word_beat;
      assign move_out = 1'b0;
      assign move_in = move[b - 2];
      assign write_address = move_in ? held_address[b - 2] : held_address[b];
      assign write_data = held[b] ? ~held_data[b] : ~held_data[b - 2];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold <= 1'b0;
      end else begin
        hold <= kept || (hold && !write && !move_out);
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        address <= return_seq[b];
      end
    end

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    // Keep the held beat inverted
    // The flops then take the inverted output of the return input register and drive the macro pins without an
    // inverter on each of the 256 bits.
    always_ff @(posedge held_clk) begin
      data <= ~return_data[b];
    end

    egr_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (write || move_in || ring_read[b]),
      .write      (write || move_in),
      .address    ((write || move_in) ? write_address : ring_read_address[b]),
      .write_data (write_data),
      .read_data  (ring_read_data[b])
    );

    assign held[b] = hold;
    assign held_address[b] = address;
    assign held_data[b] = data;
  end

  assign ring_held = held;
  assign ring_held_address = held_address;
  assign ring_moved = move;

  // Cell table
  logic [63:0] table_data;

  egr_rf_64x64 u_table (
    .clk           (clk),
    .write_enable  (alloc_valid),
    .write_address (alloc_seq),
    .write_data    ({39'd0, alloc_entry}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (table_read),
    .read_address  (table_read_address),
    .read_data     (table_data)
  );

  assign table_read_data = table_data[24:0];

  // The valid bits of other ports and the upper entry bits, which are written as 0, are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{return_valid, table_data[63:25]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
