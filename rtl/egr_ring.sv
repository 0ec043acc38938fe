// Ring macros of one port

module egr_ring #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic [3:0][3:0]   return_valid,
  input  logic [3:0][5:0]   return_seq,
  input  logic [3:0][255:0] return_data,
  input  logic [3:0]        ring_read,
  input  logic [3:0][5:0]   ring_read_address,
  output logic [3:0][255:0] ring_read_data,
  input  logic              alloc_valid,
  input  logic [5:0]        alloc_seq,
  input  logic [24:0]       alloc_entry,
  input  logic              table_read,
  input  logic [5:0]        table_read_address,
  output logic [24:0]       table_read_data
);

  // Write beat b of every cell into macro b at its slot
  // A beat that retire drops is written too, which keeps the slot check off the macro enable path. An unallocated slot holds no live data.
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic         write;
    logic [5:0]   address;

    assign write = return_valid[b][PORT];
    assign address = write ? return_seq[b] : ring_read_address[b];

    egr_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (write || ring_read[b]),
      .write      (write),
      .address    (address),
      .write_data (return_data[b]),
      .read_data  (ring_read_data[b])
    );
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
