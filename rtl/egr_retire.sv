// In-order retire of one port

module egr_retire #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [3:0][3:0]   return_valid,
  input  logic [3:0][5:0]   return_seq,
  input  logic [3:0]        return_error,
  input  logic [3:0][255:0] return_data,
  input  logic              alloc_valid,
  output logic [3:0]        ring_read,
  output logic [3:0][5:0]   ring_read_address,
  input  logic [3:0][255:0] ring_read_data,
  output logic              table_read,
  output logic [5:0]        table_read_address,
  input  logic [24:0]       table_read_data,
  output logic [6:0]        retire_head,
  output logic [2:0]        drop_beats,
  output logic              pkt_done,
  output logic              pkt_error,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [255:0]      tx_data,
  output logic              tx_start,
  output logic              tx_end,
  output logic [4:0]        tx_empty,
  output logic              tx_error,
  output logic [14:0]       tx_meta
);

  // Slot counters
  logic [6:0]        tail;
  logic [6:0]        head;
  logic [6:0]        cursor;
  logic [6:0]        cursor_next;
  logic [6:0]        cursor_after;
  logic              cursor_allocated;
  logic              next_allocated;
  logic [1:0]        word;
  logic [6:0]        table_pointer;

  // Slot state
  logic [63:0]       allocated;
  logic [3:0][63:0]  arrived;
  logic [3:0][63:0]  beat_error;

  // Cell table queue, entry of cell s at index s mod 4
  logic [3:0][24:0]  entry;
  logic [3:0]        entry_valid;
  logic              table_pending;
  logic [1:0]        table_pending_index;

  // Word positions
  logic [3:0]        position_valid;
  logic [3:0]        position_ahead;
  logic [3:0]        position_error;
  logic [3:0][255:0] position_data;

  // Output stage
  logic              accumulated_error;
  logic              out_valid;
  logic [255:0]      out_data;
  logic [278:256]    out_fields;
  logic              skid_valid;
  logic [278:0]      skid_word;

  // Look up the cursor cell and the one after it
  logic [1:0]  next_index;
  logic [24:0] head_entry;
  logic        head_valid;
  logic [1:0]  head_last_word;
  logic        next_valid;
  logic [1:0]  next_last_word;

  assign next_index = cursor[1:0] + 2'd1;
  assign head_entry = entry[cursor[1:0]];
  assign head_valid = entry_valid[cursor[1:0]];
  assign head_last_word = head_entry[3:2];
  assign next_valid = entry_valid[next_index];
  assign next_last_word = 2'(entry[next_index] >> 2);

  // Send the word at the cursor
  logic         send;
  logic         cell_done;
  logic         start_word;
  logic         end_word;
  logic         word_error;
  logic [278:0] send_word;

  assign send = position_valid[word] && !position_ahead[word] && head_valid && !skid_valid;
  assign cell_done = send && (word == head_last_word);
  assign start_word = head_entry[0] && (word == 2'd0);
  assign end_word = head_entry[1] && (word == head_last_word);
  assign word_error = position_error[word] || head_entry[24];

  assign send_word[255:0] = position_data[word];
  assign send_word[256] = start_word;
  assign send_word[257] = end_word;
  assign send_word[262:258] = end_word ? head_entry[8:4] : 5'd0;
  assign send_word[263] = end_word && (accumulated_error || word_error);
  assign send_word[278:264] = start_word ? head_entry[23:9] : 15'd0;

  // Advance cursor and accumulate packet error
  // The two cells after the cursor are kept as registers, so that the ring read and the position loads need no adder.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor <= 7'd0;
      cursor_next <= 7'd1;
      cursor_after <= 7'd2;
      word <= '0;
      accumulated_error <= 1'b0;
    end else if (send) begin
      if (cell_done) begin
        cursor <= cursor_next;
        cursor_next <= cursor_after;
        cursor_after <= cursor_after + 7'd1;
        word <= '0;
      end else begin
        word <= word + 2'd1;
      end
      accumulated_error <= !end_word && (accumulated_error || word_error);
    end
  end

  // Register the allocation of the cursor cell and the one after it
  logic [6:0] tail_update;
  logic [6:0] cursor_update;
  logic [6:0] cursor_next_update;

  assign tail_update = tail + 7'(alloc_valid);
  assign cursor_update = cell_done ? cursor_next : cursor;
  assign cursor_next_update = cell_done ? cursor_after : cursor_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_allocated <= 1'b0;
      next_allocated <= 1'b0;
    end else begin
      cursor_allocated <= cursor_update != tail_update;
      next_allocated <= (cursor_update != tail_update) && (cursor_next_update != tail_update);
    end
  end

  // Look up the slot state of the three cells from the cursor on
  logic [2:0] slot_allocated;
  logic [2:0] slot_freed;
  logic       free_head;

  assign slot_allocated[0] = allocated[cursor[5:0]];
  assign slot_allocated[1] = allocated[cursor_next[5:0]];
  assign slot_allocated[2] = allocated[cursor_after[5:0]];
  assign slot_freed[0] = free_head && (head[5:0] == cursor[5:0]);
  assign slot_freed[1] = free_head && (head[5:0] == cursor_next[5:0]);
  assign slot_freed[2] = free_head && (head[5:0] == cursor_after[5:0]);

  // Decode word positions
  logic [3:0] word_select;
  logic [3:0] from_word;
  logic [3:0] within_head;
  logic [3:0] within_next;

  assign word_select = 4'b0001 << word;
  assign from_word = 4'b1111 << word;
  assign within_head = ~(4'b1110 << head_last_word);
  assign within_next = ~(4'b1110 << next_last_word);

  // Word position b holds beat b of the cursor cell or of the cell after it.
  // A position past the last word of the cursor cell already waits for the next cell, so a short cell leaves no gap.
  for (genvar b = 0; b < 4; b++) begin : g_position
    logic         beat_valid;
    logic [63:0]  beat_arrived;
    logic [63:0]  beat_error_bits;
    logic [2:0]   slot_match;
    logic [2:0]   slot_arrived;
    logic [2:0]   slot_error;
    logic         current_arrived;
    logic         current_error;
    logic         next_arrived;
    logic         next_error;
    logic         want_current;
    logic         target_wanted;
    logic         target_allocated;
    logic [5:0]   target_seq;
    logic         target_match;
    logic         target_arrived;
    logic         target_error;
    logic         valid;
    logic         pending;
    logic         ahead;
    logic         error;
    logic [255:0] data;
    logic         stale;
    logic         occupied;
    logic         keep;
    logic         load_allowed;
    logic         bypass;
    logic         read;
    logic         enable;
    logic         position_clk;

    assign beat_valid = return_valid[b][PORT];
    assign beat_arrived = arrived[b];
    assign beat_error_bits = beat_error[b];

    // Update the arrival and error bits of the cursor cell and the one after it
    // These registers follow the arrival bits one to one, which takes the slot lookup off the ring read path.
    for (genvar k = 0; k < 3; k++) begin : g_slot
      logic [5:0] slot;
      logic       hit;

      assign slot = (k == 0) ? cursor[5:0] : (k == 1) ? cursor_next[5:0] : cursor_after[5:0];
      assign slot_match[k] = return_seq[b] == slot;
      assign hit = beat_valid && slot_match[k] && slot_allocated[k];
      assign slot_arrived[k] = (beat_arrived[slot] || hit) && !slot_freed[k];
      assign slot_error[k] = hit ? return_error[b] : beat_error_bits[slot];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        current_arrived <= 1'b0;
        next_arrived <= 1'b0;
      end else begin
        current_arrived <= cell_done ? slot_arrived[1] : slot_arrived[0];
        next_arrived <= cell_done ? slot_arrived[2] : slot_arrived[1];
      end
    end

    always_ff @(posedge clk) begin
      current_error <= cell_done ? slot_error[1] : slot_error[0];
      next_error <= cell_done ? slot_error[2] : slot_error[1];
    end

    // Choose the cell to wait for
    assign want_current = from_word[b] && (!head_valid || within_head[b]);
    assign target_wanted = want_current || !next_valid || within_next[b];
    assign target_allocated = want_current ? cursor_allocated : next_allocated;
    assign target_seq = want_current ? cursor[5:0] : cursor_next[5:0];
    assign target_match = want_current ? slot_match[0] : slot_match[1];
    assign target_arrived = want_current ? current_arrived : next_arrived;
    assign target_error = want_current ? current_error : next_error;

    // Free a position that holds a beat past the end of its cell
    assign stale = ahead ? (next_valid && !within_next[b]) : (head_valid && !within_head[b]);

    // Load from the broadcast, else read the ring
    // A ring read waits while the same macro takes a beat of this port, because the write wins.
    assign occupied = valid || pending;
    assign keep = occupied && !(send && word_select[b]) && !stale && !(cell_done && !ahead);
    assign load_allowed = !occupied && target_allocated && target_wanted && !(cell_done && want_current);
    assign bypass = load_allowed && beat_valid && target_match;
    assign read = load_allowed && target_arrived && !beat_valid;
    assign enable = (pending && keep) || bypass;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
        pending <= 1'b0;
        ahead <= 1'b0;
      end else begin
        valid <= keep || bypass;
        pending <= read;
        if (keep) begin
          ahead <= ahead && !cell_done;
        end else begin
          ahead <= !want_current && !cell_done;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        error <= target_error;
      end else if (bypass) begin
        error <= return_error[b];
      end
    end

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    // Capture ring read data in the cycle after the read
    always_ff @(posedge position_clk) begin
      data <= pending ? ring_read_data[b] : return_data[b];
    end

    assign position_valid[b] = valid;
    assign position_ahead[b] = ahead;
    assign position_error[b] = error;
    assign position_data[b] = data;
    assign ring_read[b] = read;
    assign ring_read_address[b] = target_seq;
  end

  // Read cell table entries ahead of the cursor
  logic [6:0] table_ahead;

  assign table_ahead = table_pointer - cursor;
  assign table_read = (table_pointer != tail) && (table_ahead < 7'd4);
  assign table_read_address = table_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_pointer <= '0;
      table_pending <= 1'b0;
    end else begin
      table_pointer <= table_pointer + 7'(table_read);
      table_pending <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    table_pending_index <= table_pointer[1:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        load;
    logic        valid;
    logic [24:0] fields;

    assign load = table_pending && (table_pending_index == 2'(i));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else if (load) begin
        valid <= 1'b1;
      end else if (cell_done && (cursor[1:0] == 2'(i))) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        fields <= table_read_data;
      end
    end

    assign entry_valid[i] = valid;
    assign entry[i] = fields;
  end

  // Allocate and free slots
  logic [63:0] free_mask;
  logic [63:0] alloc_mask;

  assign free_head = (head != cursor) && arrived[0][head[5:0]] && arrived[1][head[5:0]] && arrived[2][head[5:0]] && arrived[3][head[5:0]];
  assign free_mask = free_head ? (64'd1 << head[5:0]) : 64'd0;
  assign alloc_mask = alloc_valid ? (64'd1 << tail[5:0]) : 64'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
      allocated <= '0;
    end else begin
      tail <= tail_update;
      head <= head + 7'(free_head);
      allocated <= (allocated | alloc_mask) & ~free_mask;
    end
  end

  assign retire_head = head;

  // Record arrivals of allocated slots and count the rest as dropped
  // The drop check uses a local copy of the beat tags and the window, one cycle late, because the broadcast comes from far away.
  logic [3:0]      late_valid;
  logic [3:0][5:0] late_seq;
  logic [5:0]      late_head;
  logic [6:0]      late_count;
  logic [3:0]      dropped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_valid <= '0;
      late_count <= '0;
    end else begin
      late_valid <= {return_valid[3][PORT], return_valid[2][PORT], return_valid[1][PORT], return_valid[0][PORT]};
      late_count <= tail - head;
    end
  end

  always_ff @(posedge clk) begin
    late_seq <= return_seq;
    late_head <= head[5:0];
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        beat_valid;
    logic [63:0] arrive;
    logic [63:0] arrived_bits;
    logic [63:0] error_bits;

    assign beat_valid = return_valid[c][PORT];
    assign arrive = beat_valid ? (allocated & (64'd1 << return_seq[c])) : 64'd0;
    assign dropped[c] = late_valid[c] && ({1'b0, late_seq[c] - late_head} >= late_count);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arrived_bits <= '0;
      end else begin
        arrived_bits <= (arrived_bits | arrive) & ~free_mask;
      end
    end

    // Keep the error flag of each beat until the slot is loaded again
    always_ff @(posedge clk) begin
      error_bits <= (error_bits & ~arrive) | (arrive & {64{return_error[c]}});
    end

    assign arrived[c] = arrived_bits;
    assign beat_error[c] = error_bits;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_beats <= '0;
    end else begin
      drop_beats <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

  // Output stage, two entries so that tx_ready only feeds registers
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign out_load = (!out_valid || tx_ready) && (skid_valid || send);
  assign skid_load = out_valid && !tx_ready && send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      pkt_done <= 1'b0;
      pkt_error <= 1'b0;
    end else begin
      if (!out_valid || tx_ready) begin
        out_valid <= skid_valid || send;
        skid_valid <= 1'b0;
      end else if (send) begin
        skid_valid <= 1'b1;
      end
      pkt_done <= out_valid && tx_ready && tx_end;
      pkt_error <= out_valid && tx_ready && tx_end && tx_error;
    end
  end

  egr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  egr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Load output data and fields
  // Only the fields are reset, which keeps the reset off the 256 data bits.
  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_word[255:0] : send_word[255:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_fields <= '0;
    end else if (out_load) begin
      out_fields <= skid_valid ? skid_word[278:256] : send_word[278:256];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= send_word;
  end

  assign tx_valid = out_valid;
  assign tx_data = out_data;
  assign tx_start = out_fields[256];
  assign tx_end = out_fields[257];
  assign tx_empty = out_fields[262:258];
  assign tx_error = out_fields[263];
  assign tx_meta = out_fields[278:264];

endmodule
