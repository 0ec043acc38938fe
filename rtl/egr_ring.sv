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
  input  logic              alloc_valid,
  input  logic [5:0]        alloc_seq,
  input  logic [24:0]       alloc_entry,
  input  logic              table_read,
  input  logic [5:0]        table_read_address,
  output logic [24:0]       table_read_data
);

  // Write beat b of every cell into macro b at its slot
  // Each beat of the port lands in a held register beside its macro and is written from there in the first cycle
  // without a read. A read then waits only while a new beat must displace the held one or while it wants the held
  // beat itself, and the broadcast reaches no macro pin. A beat that a word entry takes from the broadcast is
  // never read from the ring, so it is not held. A beat that retire drops is written too, which keeps the slot
  // check off this path. An unallocated slot holds no live data.
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic         arrive;
    logic         write;
    logic         held;
    logic [5:0]   held_address;
    logic [255:0] held_data;
    logic         held_clk;

    assign arrive = return_valid[b][PORT];
    assign write = held && !ring_read[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= 1'b0;
      end else begin
        held <= (arrive && !ring_loaded[b]) || (held && !write);
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        held_address <= return_seq[b];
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
      held_data <= ~return_data[b];
    end

    egr_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (write || ring_read[b]),
      .write      (write),
      .address    (write ? held_address : ring_read_address[b]),
      .write_data (~held_data),
      .read_data  (ring_read_data[b])
    );

    assign ring_held[b] = held;
    assign ring_held_address[b] = held_address;
  end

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
