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
  logic [63:0]       head_slot;
  logic              free_head;
  logic [6:0]        cursor;
  logic [6:0]        cursor_next;
  logic [6:0]        cursor_after;
  logic [6:0]        cursor_beyond;
  logic              cursor_allocated;
  logic              next_allocated;
  logic              after_allocated;
  logic              beyond_allocated;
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
  logic [3:0]        position_ready;
  logic [3:0]        position_error;
  logic [3:0][255:0] position_data;

  // Output stage
  logic              accumulated_error;
  logic              out_valid;
  logic [255:0]      out_data;
  logic [278:256]    out_fields;
  logic              skid_valid;
  logic [278:0]      skid_word;

  // Cell table view of the cursor cell and the two after it
  logic [24:0] head_entry;
  logic        head_valid;
  logic [1:0]  head_last_word;
  logic        next_valid;
  logic [1:0]  next_last_word;
  logic        after_valid;
  logic [1:0]  after_last_word;

  assign head_last_word = head_entry[3:2];

  // Send the word at the cursor
  logic         send;
  logic         cell_done;
  logic         start_word;
  logic         end_word;
  logic         word_error;
  logic [278:0] send_word;

  assign send = position_ready[word] && head_valid && !skid_valid;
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
  // The three cells after the cursor are kept as registers, so that the ring read and the position loads need no adder.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor <= 7'd0;
      cursor_next <= 7'd1;
      cursor_after <= 7'd2;
      cursor_beyond <= 7'd3;
      word <= '0;
      accumulated_error <= 1'b0;
    end else if (send) begin
      if (cell_done) begin
        cursor <= cursor_next;
        cursor_next <= cursor_after;
        cursor_after <= cursor_beyond;
        cursor_beyond <= cursor_beyond + 7'd1;
        word <= '0;
      end else begin
        word <= word + 2'd1;
      end
      accumulated_error <= !end_word && (accumulated_error || word_error);
    end
  end

  // Count the allocated cells from the cursor on
  // The allocation flags of the four cells from the cursor are chosen from thresholds of the count, so that alloc_valid and cell_done only drive the last mux.
  logic [6:0] tail_update;
  logic [6:0] cursor_room;
  logic [5:1] room_at_least;

  assign tail_update = tail + 7'(alloc_valid);

  for (genvar j = 1; j < 6; j++) begin : g_room
    assign room_at_least[j] = cursor_room >= 7'(j);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_room <= '0;
      cursor_allocated <= 1'b0;
      next_allocated <= 1'b0;
      after_allocated <= 1'b0;
      beyond_allocated <= 1'b0;
    end else if (alloc_valid && !cell_done) begin
      cursor_room <= cursor_room + 7'd1;
      cursor_allocated <= 1'b1;
      next_allocated <= room_at_least[1];
      after_allocated <= room_at_least[2];
      beyond_allocated <= room_at_least[3];
    end else if (cell_done && !alloc_valid) begin
      cursor_room <= cursor_room - 7'd1;
      cursor_allocated <= room_at_least[2];
      next_allocated <= room_at_least[3];
      after_allocated <= room_at_least[4];
      beyond_allocated <= room_at_least[5];
    end else begin
      cursor_allocated <= room_at_least[1];
      next_allocated <= room_at_least[2];
      after_allocated <= room_at_least[3];
      beyond_allocated <= room_at_least[4];
    end
  end

  // Look up the slot state of the four cells from the cursor on
  logic [3:0][5:0] slot_seq;
  logic [3:0]      slot_allocated;
  logic [3:0]      slot_freed;

  assign slot_seq = {cursor_beyond[5:0], cursor_after[5:0], cursor_next[5:0], cursor[5:0]};
  assign slot_allocated = {beyond_allocated, after_allocated, next_allocated, cursor_allocated};

  for (genvar k = 0; k < 4; k++) begin : g_freed
    assign slot_freed[k] = free_head && (head[5:0] == slot_seq[k]);
  end

  // Decode word positions
  logic [3:0] word_select;
  logic [3:0] from_word;
  logic [3:0] within_head;
  logic [3:0] within_next;
  logic [3:0] within_after;

  assign word_select = 4'b0001 << word;
  assign from_word = 4'b1111 << word;
  assign within_head = ~(4'b1110 << head_last_word);
  assign within_next = ~(4'b1110 << next_last_word);
  assign within_after = ~(4'b1110 << after_last_word);

  // Word position b queues beat b of the next cells that have a word b, in cell order.
  // Positions 0 and 1 keep two entries, because their words can leave in consecutive cycles of two cells, where a single register would wait for its own ring read.
  // An entry is held with its distance from the cursor cell, 0 to ENTRIES.
  for (genvar b = 0; b < 4; b++) begin : g_position
    localparam int ENTRIES = (b < 2) ? 2 : 1;
    localparam int CELLS = ENTRIES + 1;

    logic               beat_valid;
    logic [63:0]        beat_arrived;
    logic [63:0]        beat_error_bits;
    logic [CELLS:0]     slot_arrived;
    logic [CELLS:0]     slot_error;
    logic [3:0]         slot_match;
    logic [3:0]         cell_wanted;
    logic [3:0]         cell_stale;
    logic [3:0]         cell_allocated;
    logic [3:0]         cell_arrived;
    logic [3:0]         cell_error;
    logic [ENTRIES-1:0] occupied;
    logic [ENTRIES-1:0] leaving;
    logic [ENTRIES-1:0] staying;
    logic [ENTRIES-1:0] current;
    logic [ENTRIES-1:0] entry_ready;
    logic [ENTRIES-1:0][1:0]   distance;
    logic [ENTRIES-1:0]        error;
    logic [ENTRIES-1:0][255:0] data;
    logic               room;
    logic               load_index;
    logic [1:0]         first_distance;
    logic               first_open;
    logic [1:0]         target;
    logic               target_wanted;
    logic               target_allocated;
    logic               target_match;
    logic               target_arrived;
    logic               target_error;
    logic               load_allowed;
    logic               bypass;
    logic               read;

    assign beat_valid = return_valid[b][PORT];
    assign beat_arrived = arrived[b];
    assign beat_error_bits = beat_error[b];

    // Update the arrival and error bits of the cells the position can wait for
    // These registers follow the arrival bits one to one, which takes the slot lookup off the ring read path.
    for (genvar k = 0; k <= CELLS; k++) begin : g_slot
      logic [5:0] slot;
      logic       hit;

      assign slot = slot_seq[k];
      assign hit = beat_valid && slot_match[k] && slot_allocated[k];
      assign slot_arrived[k] = (beat_arrived[slot] || hit) && !slot_freed[k];
      assign slot_error[k] = hit ? return_error[b] : beat_error_bits[slot];
    end

    for (genvar k = 0; k < 4; k++) begin : g_match
      assign slot_match[k] = return_seq[b] == slot_seq[k];
    end

    // Mark the cells that have a word b and those that end before it
    assign cell_wanted[0] = from_word[b] && (!head_valid || within_head[b]);
    assign cell_wanted[1] = !next_valid || within_next[b];
    assign cell_wanted[2] = !after_valid || within_after[b];
    assign cell_wanted[3] = 1'b0;
    assign cell_stale[0] = head_valid && !within_head[b];
    assign cell_stale[1] = next_valid && !within_next[b];
    assign cell_stale[2] = after_valid && !within_after[b];
    assign cell_stale[3] = 1'b1;

    for (genvar d = 0; d < 4; d++) begin : g_cell
      if (d < CELLS) begin : g_reach
        logic arrived_flag;
        logic error_flag;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            arrived_flag <= 1'b0;
          end else begin
            arrived_flag <= cell_done ? slot_arrived[d + 1] : slot_arrived[d];
          end
        end

        always_ff @(posedge clk) begin
          error_flag <= cell_done ? slot_error[d + 1] : slot_error[d];
        end

        assign cell_allocated[d] = slot_allocated[d];
        assign cell_arrived[d] = arrived_flag;
        assign cell_error[d] = error_flag;
      end else begin : g_beyond
        assign cell_allocated[d] = 1'b0;
        assign cell_arrived[d] = 1'b0;
        assign cell_error[d] = 1'b0;
      end
    end

    // Choose the free entry and the cell it waits for
    // The search starts after the cell of an occupied entry and skips a cell known to end before word b.
    // An entry whose word is sent in this cycle takes its next load in the same cycle. Its ring read then
    // has a cycle to spare before the word is due, so a write to the macro in that cycle costs no gap.
    // With both entries occupied only the entry of the cursor cell can leave, so the entry and the search
    // start are chosen without the send, which reaches only the read enable.
    if (ENTRIES == 2) begin : g_pair
      assign room = !(staying[0] && staying[1]);
      assign load_index = occupied[0] && (!occupied[1] || current[1]);
      assign first_open = !(occupied[0] || occupied[1]);
      assign first_distance = (load_index ? distance[0] : distance[1]) + 2'd1;
    end else begin : g_single
      assign room = !staying[0];
      assign load_index = 1'b0;
      assign first_open = !occupied[0];
      assign first_distance = distance[0] + 2'd1;
    end

    always_comb begin
      if (first_open) begin
        if (cell_wanted[0]) begin
          target = 2'd0;
        end else if (cell_wanted[1] || CELLS == 2) begin
          target = 2'd1;
        end else begin
          target = 2'd2;
        end
      end else if (first_distance == 2'd1 && cell_wanted[1]) begin
        target = 2'd1;
      end else if (first_distance == 2'd3) begin
        target = 2'd3;
      end else begin
        target = 2'd2;
      end
    end

    assign target_wanted = cell_wanted[target];
    assign target_allocated = cell_allocated[target];
    assign target_match = slot_match[target];
    assign target_arrived = cell_arrived[target];
    assign target_error = cell_error[target];

    // Load from the broadcast, else read the ring
    // A ring read waits while the same macro takes a beat of this port, because the write wins.
    assign load_allowed = room && target_allocated && target_wanted && !(cell_done && target == 2'd0);
    assign bypass = load_allowed && beat_valid && target_match;
    assign read = load_allowed && target_arrived && !beat_valid;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic         valid;
      logic         pending;
      logic [1:0]   held;
      logic         stale;
      logic         keep;
      logic         load;
      logic         enable;
      logic         entry_clk;
      logic         flag;
      logic [255:0] word_data;

      // Free an entry that is sent, past the end of its cell, or left behind by the cursor
      assign stale = cell_stale[held];
      assign keep = (valid || pending) && !(send && word_select[b] && current[e]) && !stale && !(cell_done && current[e]);
      assign load = load_index == 1'(e);
      // Open the gate for every read capture, kept or not
      // A capture into an entry that is freed in the same cycle is never
      // read, and leaving keep out takes the retire state off the enable.
      assign enable = pending || (bypass && load);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
          pending <= 1'b0;
          held <= 2'd0;
        end else begin
          valid <= keep || (bypass && load);
          pending <= read && load;
          if (keep) begin
            held <= held - 2'(cell_done);
          end else begin
            held <= target - 2'(cell_done);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (read && load) begin
          flag <= target_error;
        end else if (bypass && load) begin
          flag <= return_error[b];
        end
      end

      egr_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Capture ring read data in the cycle after the read
      always_ff @(posedge entry_clk) begin
        word_data <= pending ? ring_read_data[b] : return_data[b];
      end

      assign occupied[e] = valid || pending;
      assign leaving[e] = valid && send && word_select[b] && current[e];
      assign staying[e] = occupied[e] && !leaving[e];
      assign current[e] = held == 2'd0;
      assign entry_ready[e] = valid && (held == 2'd0);
      assign distance[e] = held;
      assign error[e] = flag;
      assign data[e] = word_data;
    end

    // Present the entry of the cursor cell
    if (ENTRIES == 2) begin : g_second
      assign position_ready[b] = entry_ready[0] || entry_ready[1];
      assign position_error[b] = entry_ready[1] ? error[1] : error[0];
      assign position_data[b] = entry_ready[1] ? data[1] : data[0];
    end else begin : g_first
      assign position_ready[b] = entry_ready[0];
      assign position_error[b] = error[0];
      assign position_data[b] = data[0];
    end

    assign ring_read[b] = read;
    assign ring_read_address[b] = slot_seq[target];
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

  // Register the entries of the cursor cell and the two after it
  // The view is chosen a cycle ahead, including an entry loaded at this edge, which keeps the cursor index off the send and read paths.
  logic [3:0]        view_valid;
  logic [3:0][24:0]  view_fields;

  for (genvar d = 0; d < 4; d++) begin : g_view
    logic [1:0] index;
    logic       load;

    assign index = cursor[1:0] + 2'(d);
    assign load = table_pending && (table_pending_index == index);
    assign view_valid[d] = load || entry_valid[index];
    assign view_fields[d] = load ? table_read_data : entry[index];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      after_valid <= 1'b0;
    end else if (cell_done) begin
      head_valid <= view_valid[1];
      next_valid <= view_valid[2];
      after_valid <= view_valid[3];
    end else begin
      head_valid <= view_valid[0];
      next_valid <= view_valid[1];
      after_valid <= view_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (cell_done) begin
      head_entry <= view_fields[1];
      next_last_word <= view_fields[2][3:2];
      after_last_word <= view_fields[3][3:2];
    end else begin
      head_entry <= view_fields[0];
      next_last_word <= view_fields[1][3:2];
      after_last_word <= view_fields[2][3:2];
    end
  end

  // Decide a cycle ahead whether the next head slot can be freed
  // The head slot is kept one-hot and free_head is a register, so that the 64-bit free mask comes straight from flops.
  // Beat tags are compared with both candidates for the next head before free_head selects one.
  // left_count holds the cells sent but not yet freed, which replaces a compare of head and cursor.
  logic [6:0]  head_update;
  logic [6:0]  head_following;
  logic [63:0] head_slot_update;
  logic        head_allocated;
  logic [3:0]  head_beat;
  logic [6:0]  left_count;
  logic        head_left;
  logic [63:0] free_mask;
  logic [63:0] alloc_mask;

  assign head_following = head + 7'd1;
  assign head_update = free_head ? head_following : head;
  assign head_slot_update = free_head ? {head_slot[62:0], head_slot[63]} : head_slot;
  assign head_allocated = free_head ? (head_following != tail) : (head != tail);

  for (genvar c = 0; c < 4; c++) begin : g_head_beat
    logic at_head;
    logic at_following;

    assign at_head = return_seq[c] == head[5:0];
    assign at_following = return_seq[c] == head_following[5:0];
    assign head_beat[c] = |(arrived[c] & head_slot_update) || (return_valid[c][PORT] && (free_head ? at_following : at_head) && head_allocated);
  end

  always_comb begin
    if (cell_done && !free_head) begin
      head_left = 1'b1;
    end else if (free_head && !cell_done) begin
      head_left = left_count >= 7'd2;
    end else begin
      head_left = left_count != 7'd0;
    end
  end

  // Allocate and free slots
  assign free_mask = free_head ? head_slot : 64'd0;
  assign alloc_mask = alloc_valid ? (64'd1 << tail[5:0]) : 64'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
      head_slot <= 64'd1;
      left_count <= '0;
      free_head <= 1'b0;
      allocated <= '0;
    end else begin
      tail <= tail_update;
      head <= head_update;
      head_slot <= head_slot_update;
      if (cell_done && !free_head) begin
        left_count <= left_count + 7'd1;
      end else if (free_head && !cell_done) begin
        left_count <= left_count - 7'd1;
      end
      free_head <= (&head_beat) && head_left;
      allocated <= (allocated | alloc_mask) & ~free_mask;
    end
  end

  // Send the head to the walker from a copy of its own
  // The walker sits in the control column and the copy is placed there, one cycle behind. An older head only
  // makes the window look fuller, so it never lets a push pass the 64-cell limit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_head <= '0;
    end else begin
      retire_head <= head;
    end
  end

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
