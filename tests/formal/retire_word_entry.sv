// Word entry load check of the retire unit

module retire_word_entry (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   scan_en,
  input logic [3:0][3:0][3:0]   return_valid,
  input logic [3:0][3:0][5:0]   return_seq,
  input logic [3:0][3:0]        return_error,
  input logic [3:0][3:0][255:0] return_data,
  input logic [3:0]             alloc_valid,
  input logic [3:0][3:0][255:0] ring_read_data,
  input logic [3:0][24:0]       table_read_data,
  input logic [3:0]             tx_ready
);

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Scan enable is 0 in functional operation
  always_comb begin
    assume (!scan_en);
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    egr_retire #(.PORT(p)) u_retire (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .return_valid       (return_valid[p]),
      .return_seq         (return_seq[p]),
      .return_error       (return_error[p]),
      .return_data        (return_data[p]),
      .alloc_valid        (alloc_valid[p]),
      .ring_read          (),
      .ring_read_address  (),
      .ring_read_data     (ring_read_data[p]),
      .table_read         (),
      .table_read_address (),
      .table_read_data    (table_read_data[p]),
      .retire_head        (),
      .drop_beats         (),
      .pkt_done           (),
      .pkt_error          (),
      .tx_valid           (),
      .tx_ready           (tx_ready[p]),
      .tx_data            (),
      .tx_start           (),
      .tx_end             (),
      .tx_empty           (),
      .tx_error           (),
      .tx_meta            ()
    );

    // Check every entry of every word position
    // An entry whose gate is open is not valid, or it is the entry whose word
    // the output stage takes in that cycle, so no other word is lost.
    for (genvar b = 0; b < 4; b++) begin : g_position
      for (genvar e = 0; e < ((b < 2) ? 2 : 1); e++) begin : g_entry
        logic enable;
        logic valid;
        logic selected;

        assign enable = u_retire.g_position[b].g_entry[e].enable;
        assign valid = u_retire.g_position[b].g_entry[e].valid;
        if (b < 2) begin : g_pair
          assign selected = (e == 1) == u_retire.g_position[b].entry_ready[1];
        end else begin : g_single
          assign selected = 1'b1;
        end

        always_comb begin
          if (started && reset_n) begin
            assert (!(enable && valid) || (u_retire.send && u_retire.word_select[b] && selected));
          end
        end
      end
    end
  end

endmodule
