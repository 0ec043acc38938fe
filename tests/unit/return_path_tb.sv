// Return path unit testbench

`timescale 1ns/1ps

module return_path_tb;

  localparam int MAX_CELLS = 2048;
  localparam int MAX_WORDS = 4 * MAX_CELLS;
  localparam int TIMEOUT = 20000;

  logic clk;
  logic reset_n;
  logic scan_en;

  // Return pins
  logic [3:0]        bufret_valid;
  logic [3:0][7:0]   bufret_tag;
  logic [3:0]        bufret_error;
  logic [3:0][255:0] bufret_data;

  // Broadcast
  logic [3:0][3:0]   return_valid;
  logic [3:0][5:0]   return_seq;
  logic [3:0]        return_error;
  logic [3:0][255:0] return_data;

  // Allocation and retire
  logic [3:0]        alloc_valid;
  logic [3:0][5:0]   alloc_seq;
  logic [3:0][24:0]  alloc_entry;
  logic [3:0][6:0]   retire_head;
  logic [3:0][2:0]   drop_beats;
  logic [3:0]        pkt_done;
  logic [3:0]        pkt_error;

  // Port buses
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][255:0] tx_data;
  logic [3:0]        tx_start;
  logic [3:0]        tx_end;
  logic [3:0][4:0]   tx_empty;
  logic [3:0]        tx_error;
  logic [3:0][14:0]  tx_meta;

  // Observed retire state
  logic [3:0][6:0]      retire_cursor;
  logic [3:0][1:0]      retire_word;
  logic [3:0][1:0]      joint_load;
  logic [3:0][1:0][1:0] joint_target;
  logic [3:0][1:0][1:0] joint_held;
  logic [3:0][1:0]      second_occupied;
  logic [3:0][1:0][1:0] second_held;

  egr_ret_in u_ret_in (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bufret_valid (bufret_valid),
    .bufret_tag   (bufret_tag),
    .bufret_error (bufret_error),
    .bufret_data  (bufret_data),
    .return_valid (return_valid),
    .return_seq   (return_seq),
    .return_error (return_error),
    .return_data  (return_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]        ring_read;
    logic [3:0][5:0]   ring_read_address;
    logic [3:0][255:0] ring_read_data;
    logic              table_read;
    logic [5:0]        table_read_address;
    logic [24:0]       table_read_data;

    egr_ring #(.PORT(p)) u_ring (
      .clk                (clk),
      .return_valid       (return_valid),
      .return_seq         (return_seq),
      .return_data        (return_data),
      .ring_read          (ring_read),
      .ring_read_address  (ring_read_address),
      .ring_read_data     (ring_read_data),
      .alloc_valid        (alloc_valid[p]),
      .alloc_seq          (alloc_seq[p]),
      .alloc_entry        (alloc_entry[p]),
      .table_read         (table_read),
      .table_read_address (table_read_address),
      .table_read_data    (table_read_data)
    );

    egr_retire #(.PORT(p)) u_retire (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .return_valid       (return_valid),
      .return_seq         (return_seq),
      .return_error       (return_error),
      .return_data        (return_data),
      .alloc_valid        (alloc_valid[p]),
      .ring_read          (ring_read),
      .ring_read_address  (ring_read_address),
      .ring_read_data     (ring_read_data),
      .table_read         (table_read),
      .table_read_address (table_read_address),
      .table_read_data    (table_read_data),
      .retire_head        (retire_head[p]),
      .drop_beats         (drop_beats[p]),
      .pkt_done           (pkt_done[p]),
      .pkt_error          (pkt_error[p]),
      .tx_valid           (tx_valid[p]),
      .tx_ready           (tx_ready[p]),
      .tx_data            (tx_data[p]),
      .tx_start           (tx_start[p]),
      .tx_end             (tx_end[p]),
      .tx_empty           (tx_empty[p]),
      .tx_error           (tx_error[p]),
      .tx_meta            (tx_meta[p])
    );

    // Reach into the retire unit by its internal names
    // A rename there breaks the build of this bench rather than the checks.
    assign retire_cursor[p] = u_retire.cursor;
    assign retire_word[p] = u_retire.word;

    // Flag a read capture kept in one entry while the other loads from the broadcast
    for (genvar b = 0; b < 2; b++) begin : g_watch
      logic [1:0]      capture;
      logic [1:0][1:0] held;

      for (genvar e = 0; e < 2; e++) begin : g_capture
        assign capture[e] = u_retire.g_position[b].g_entry[e].pending && u_retire.g_position[b].g_entry[e].keep;
        assign held[e] = u_retire.g_position[b].g_entry[e].held;
      end

      assign joint_load[p][b] = u_retire.g_position[b].bypass && (u_retire.g_position[b].load_index ? capture[0] : capture[1]);
      assign joint_target[p][b] = u_retire.g_position[b].target;
      assign joint_held[p][b] = u_retire.g_position[b].load_index ? held[0] : held[1];
    end

    for (genvar e = 0; e < 2; e++) begin : g_second
      assign second_occupied[p][e] = u_retire.g_position[1].occupied[e];
      assign second_held[p][e] = u_retire.g_position[1].g_entry[e].held;
    end
  end

  // Cells of the current phase, numbered per port from reset
  int          cell_count [4];
  int          cell_words [4][MAX_CELLS];
  bit          cell_first [4][MAX_CELLS];
  bit          cell_last [4][MAX_CELLS];
  bit [4:0]    cell_empty [4][MAX_CELLS];
  bit [14:0]   cell_meta [4][MAX_CELLS];
  bit          cell_bad [4][MAX_CELLS];
  int          cell_base [4][MAX_CELLS];
  int          cell_packet [4][MAX_CELLS];
  bit [3:0]    cell_beat_error [4][MAX_CELLS];
  bit [3:0]    cell_arrived [4][MAX_CELLS];
  int          cell_alloc_cycle [4][MAX_CELLS];
  int          cell_pins_cycle [4][MAX_CELLS];
  int          cell_sent_cycle [4][MAX_CELLS];
  bit          cell_late [4][MAX_CELLS];

  // Words of the current phase
  int          word_count [4];
  int          word_cell [4][MAX_WORDS];
  int          word_in_order [4][MAX_WORDS];
  int          word_ahead [4][MAX_WORDS];
  int          word_latency [4][MAX_WORDS];
  int          word_pins_cycle [4][MAX_WORDS];

  // Progress per port
  int          allocated_count [4];
  int          issued_count [4];
  int          sent_count [4];
  int          freed_count [4];
  int          packet_count [4];
  int          error_packet_count [4];
  int          done_seen [4];
  int          error_seen [4];
  int          drops_sent [4];
  int          drops_seen [4];
  int          last_ready_low [4];
  int          last_free_cycle [4];
  logic [6:0]  head_seen [4];

  // Beats waiting for their channel
  int          queue_due [4][$];
  int          queue_port [4][$];
  int          queue_cell [4][$];

  // Controls of the current phase
  bit [3:0]    alloc_enable;
  bit          issue_enable;
  int          delay_min;
  int          delay_max;
  int          ready_percent [4];
  int          stale_percent;
  int          whole_percent;
  int          issue_percent;
  bit          issue_rotate;
  bit          return_bounded;
  bit          channel_taken [4][int];
  int          error_percent;
  int          phase;
  int          phase_time;
  int          phase_length;
  bit          reset_request;
  int          issue_cycles;
  int          issue_total;
  bit          issued_now;
  int          last_issue_port;

  // Results
  int          cycle;
  int          failures;
  int          max_latency;
  int          in_order_beats;
  int          total_words;

  // Streams of back-to-back packets on port 0, from the ring and from the broadcast
  localparam int STREAM_LENGTHS = 20;
  localparam int STREAM_FIRST = 8;
  localparam int STREAM_HOLD = 100;
  int          stream_length [STREAM_LENGTHS] = '{1, 32, 33, 64, 65, 96, 97, 128, 129, 144,
                                                  160, 161, 176, 192, 193, 224, 256, 257, 1500, 9000};
  int          stream_start;
  int          rate_from;
  int          rate_first;
  int          rate_last;
  int          rate_words;
  int          rate_cells;
  int          stream_reads;
  int          stream_misses;

  // Port 0 alone with one read per two cycles, one packet class and return delay per phase
  localparam int RATE_FIRST = STREAM_FIRST + 2 * STREAM_LENGTHS;
  localparam int RATE_CLASSES = 6;
  localparam int RATE_DELAYS = 4;
  localparam int RATE_CELLS = 480;
  localparam int RATE_WARM = 96;
  localparam int RATE_SPAN = 320;
  int          rate_class_min [RATE_CLASSES] = '{1, 33, 65, 97, 65, 129};
  int          rate_class_max [RATE_CLASSES] = '{32, 64, 96, 128, 65, 192};
  int          rate_delay_min [RATE_DELAYS] = '{2, 2, 2, 30};
  int          rate_delay_max [RATE_DELAYS] = '{64, 6, 2, 30};
  localparam int RATE_CONSTANT_FIRST = RATE_FIRST + 2 * RATE_CLASSES;  // from here on the delays are constant
  int          cell_issue_cycle [4][MAX_CELLS];
  int          cell_length [4][MAX_CELLS];
  int          rate_misses;

  // Four ports backlogged with four-word cells and one read per cycle, one return delay per phase
  localparam int FULL_FIRST = RATE_FIRST + RATE_CLASSES * RATE_DELAYS;
  localparam int FULL_DELAYS = 4;
  localparam int FULL_CELLS = 2000;
  localparam int FULL_WARM = 2000;
  localparam int FULL_SPAN = 4000;
  localparam int FULL_AGE = 8;
  int          full_delay_min [FULL_DELAYS] = '{2, 2, 2, 30};
  int          full_delay_max [FULL_DELAYS] = '{64, 6, 2, 30};
  int          full_cycles;
  int          full_reads;
  int          full_words;
  int          full_late;
  int          full_gaps;
  int          full_misses;

  // Four-port cases run alone with +full, review cases alone with +review, and the lone-port cases at constant
  // return delays alone with +constant
  // The edge cases return single-word cells to port 0, cell 1 next in order and cells 2 and 3 at offsets from it.
  // The reach cases hold port 1 on its four-word cell 0 before a one-word cell 1 and return beat 1 of cell 3 meanwhile.
  localparam int REVIEW_FIRST = FULL_FIRST + FULL_DELAYS;
  localparam int EDGE_NEXT = 5;
  localparam int EDGE_AFTER = 3;
  localparam int REACH_FIRST = REVIEW_FIRST + EDGE_NEXT * EDGE_AFTER;
  localparam int REACH_CASES = 8;
  localparam int PHASES = REACH_FIRST + REACH_CASES;
  int          edge_next_offset [EDGE_NEXT] = '{-6, -1, 1, 2, 3};
  int          edge_after_offset [EDGE_AFTER] = '{1, 2, 3};
  int          reach_arrival [REACH_CASES] = '{23, 24, 25, 27, 30, 35, 36, 37};
  int          joint_loads;
  int          joint_in_order;
  int          edge_loads;
  int          edge_in_order;
  int          joint_first [$];
  int          joint_second [$];
  int          reach_broadcasts;
  int          reach_phase_broadcasts;

  // Free-running clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  function automatic bit [31:0] mix(input bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [255:0] beat_data(input int port, input int number, input int beat);
    bit [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = mix(32'(phase * 1000003 + port * 7000003 + number * 131 + beat * 17 + i));
    end
    return data;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Append one packet of length bytes to port
  task automatic add_packet(input int port, input int length, input bit [14:0] meta);
    int cells;
    int words;
    int first_cell;
    cells = (length == 0) ? 1 : (length + 127) / 128;
    words = (length == 0) ? 1 : (length + 31) / 32;
    first_cell = cell_count[port];
    for (int k = 0; k < cells; k++) begin
      int n;
      n = cell_count[port];
      cell_words[port][n] = (k == cells - 1) ? words - 4 * (cells - 1) : 4;
      cell_first[port][n] = k == 0;
      cell_last[port][n] = k == cells - 1;
      cell_empty[port][n] = (k == cells - 1 && length > 0) ? 5'((32 - length % 32) % 32) : 5'd0;
      cell_meta[port][n] = (k == 0) ? meta : 15'd0;
      cell_bad[port][n] = length == 0;
      cell_base[port][n] = word_count[port];
      cell_packet[port][n] = first_cell;
      cell_arrived[port][n] = 4'd0;
      cell_alloc_cycle[port][n] = -1;
      cell_pins_cycle[port][n] = -1;
      cell_sent_cycle[port][n] = -1;
      cell_late[port][n] = 1'b0;
      cell_length[port][n] = length;
      for (int b = 0; b < 4; b++) begin
        cell_beat_error[port][n][b] = ($urandom_range(99) < error_percent);
      end
      for (int j = 0; j < cell_words[port][n]; j++) begin
        word_cell[port][word_count[port]] = n;
        word_in_order[port][word_count[port]] = -1;
        word_latency[port][word_count[port]] = -1;
        word_pins_cycle[port][word_count[port]] = -1;
        word_count[port]++;
      end
      cell_count[port]++;
    end
  endtask

  // Move a beat to the first cycle from its due cycle on in which its channel is free, within the return window
  // With one read per cycle every channel is full, and a queue on the channel would stretch the delays past the window.
  task automatic free_due(input int beat, inout int due);
    int first;
    int span;
    first = cycle + 1 + delay_min;
    span = delay_max - delay_min + 1;
    for (int i = 0; i < span; i++) begin
      int target;
      target = first + (due - first + i) % span;
      if (!channel_taken[beat].exists(target)) begin
        channel_taken[beat][target] = 1'b1;
        due = target;
        return;
      end
    end
    fail($sformatf("no free cycle on channel %0d within the return window", beat));
  endtask

  task automatic schedule(input int port, input int number, input int beat, input int due);
    queue_due[beat].push_back(due);
    queue_port[beat].push_back(port);
    queue_cell[beat].push_back(number);
    if (issued_count[port] <= number) begin
      issued_count[port] = number + 1;
    end
  endtask

  function automatic bit packet_error(input int port, input int number);
    bit error;
    error = cell_bad[port][number];
    for (int m = cell_packet[port][number]; m <= number; m++) begin
      for (int j = 0; j < cell_words[port][m]; j++) begin
        error = error | cell_beat_error[port][m][j];
      end
    end
    return error;
  endfunction

  // Check every transfer on the port buses
  logic [3:0]        hold_valid;
  logic [3:0][255:0] hold_data;
  logic [3:0][22:0]  hold_fields;

  task automatic check_transfers();
    for (int p = 0; p < 4; p++) begin
      if (hold_valid[p]) begin
        if (!tx_valid[p] || tx_data[p] != hold_data[p] || {tx_start[p], tx_end[p], tx_empty[p], tx_error[p], tx_meta[p]} != hold_fields[p]) begin
          fail($sformatf("port %0d dropped or changed a word before its transfer", p));
        end
      end
      hold_valid[p] = tx_valid[p] && !tx_ready[p];
      hold_data[p] = tx_data[p];
      hold_fields[p] = {tx_start[p], tx_end[p], tx_empty[p], tx_error[p], tx_meta[p]};
      if (!tx_ready[p]) begin
        last_ready_low[p] = cycle;
      end
      if (tx_valid[p] && tx_ready[p]) begin
        int k;
        int n;
        int j;
        bit start;
        bit last;
        k = sent_count[p];
        if (k >= word_count[p]) begin
          fail($sformatf("port %0d sent an unexpected word", p));
          continue;
        end
        n = word_cell[p][k];
        j = k - cell_base[p][n];
        start = cell_first[p][n] && j == 0;
        last = cell_last[p][n] && j == cell_words[p][n] - 1;
        if (tx_data[p] != beat_data(p, n, j)) begin
          fail($sformatf("port %0d word %0d (cell %0d beat %0d) data mismatch", p, k, n, j));
        end
        if (tx_start[p] != start || tx_end[p] != last) begin
          fail($sformatf("port %0d word %0d start/end %0b%0b expected %0b%0b", p, k, tx_start[p], tx_end[p], start, last));
        end
        if (tx_empty[p] != (last ? cell_empty[p][n] : 5'd0)) begin
          fail($sformatf("port %0d word %0d empty %0d", p, k, tx_empty[p]));
        end
        if (tx_meta[p] != (start ? cell_meta[p][n] : 15'd0)) begin
          fail($sformatf("port %0d word %0d meta %0h", p, k, tx_meta[p]));
        end
        if (tx_error[p] != (last ? packet_error(p, n) : 1'b0)) begin
          fail($sformatf("port %0d word %0d error %0b", p, k, tx_error[p]));
        end
        if (j == cell_words[p][n] - 1) begin
          cell_sent_cycle[p][n] = cycle;
        end
        if (last) begin
          packet_count[p]++;
          error_packet_count[p] += int'(tx_error[p]);
        end
        if (word_in_order[p][k] >= 0 && last_ready_low[p] < word_in_order[p][k]) begin
          int latency;
          latency = cycle - word_in_order[p][k];
          word_latency[p][k] = latency;
          in_order_beats++;
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency > 3 + word_ahead[p][k] || latency > 7) begin
            fail($sformatf("port %0d word %0d latency %0d with %0d earlier words on the pins", p, k, latency, word_ahead[p][k]));
          end
          if (word_ahead[p][k] == 0 && latency != 3) begin
            fail($sformatf("port %0d word %0d single beat latency %0d", p, k, latency));
          end
        end
        if (p == 0 && rate_from >= 0 && k >= rate_from) begin
          if (rate_words == 0) begin
            rate_first = cycle;
          end
          rate_last = cycle;
          rate_words++;
          rate_cells += int'(j == 0);
        end
        sent_count[p]++;
        total_words++;
      end
    end
  endtask

  // Drive the return channels
  task automatic drive_returns();
    int pins_port [4];
    int pins_word [4];
    bit stale_allowed;
    stale_allowed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      stale_allowed = stale_allowed || issued_count[p] < cell_count[p];
    end
    for (int c = 0; c < 4; c++) begin
      int best;
      best = -1;
      pins_port[c] = -1;
      pins_word[c] = -1;
      bufret_valid[c] = 1'b0;
      bufret_tag[c] = 'x;
      bufret_error[c] = 1'bx;
      bufret_data[c] = 'x;
      for (int i = 0; i < queue_due[c].size(); i++) begin
        if (queue_due[c][i] <= cycle && (best < 0 || queue_due[c][i] < queue_due[c][best])) begin
          best = i;
        end
      end
      if (best >= 0) begin
        int p;
        int n;
        p = queue_port[c][best];
        n = queue_cell[c][best];
        queue_due[c].delete(best);
        queue_port[c].delete(best);
        queue_cell[c].delete(best);
        bufret_valid[c] = 1'b1;
        bufret_tag[c] = {2'(p), 6'(n % 64)};
        bufret_error[c] = cell_beat_error[p][n][c];
        bufret_data[c] = beat_data(p, n, c);
        cell_arrived[p][n][c] = 1'b1;
        cell_pins_cycle[p][n] = cycle;
        pins_port[c] = p;
        if (c < cell_words[p][n]) begin
          pins_word[c] = cell_base[p][n] + c;
          word_pins_cycle[p][pins_word[c]] = cycle;
        end
      end else if (stale_allowed && $urandom_range(99) < stale_percent) begin
        int p;
        logic [6:0] open;
        p = $urandom_range(3);
        open = 7'(allocated_count[p]) - retire_head[p];
        if (open < 7'd50) begin
          bufret_valid[c] = 1'b1;
          bufret_tag[c] = {2'(p), 6'(allocated_count[p] + 10 + $urandom_range(3))};
          bufret_error[c] = 1'($urandom_range(1));
          bufret_data[c] = {8{$urandom}};
          drops_sent[p]++;
        end
      end
    end

    // Mark beats that are next in order
    for (int c = 0; c < 4; c++) begin
      if (pins_word[c] >= 0) begin
        int p;
        int k;
        bit in_order;
        p = pins_port[c];
        k = pins_word[c];
        in_order = 1'b1;
        for (int j = sent_count[p]; j < k; j++) begin
          bit on_pins;
          on_pins = 1'b0;
          for (int d = 0; d < 4; d++) begin
            if (pins_port[d] == p && pins_word[d] == j) begin
              on_pins = 1'b1;
            end
          end
          in_order = in_order && on_pins;
        end
        if (in_order) begin
          word_in_order[p][k] = cycle;
          word_ahead[p][k] = k - sent_count[p];
        end
      end
    end
  endtask

  // Allocate cells in order while the window has room
  task automatic drive_alloc();
    for (int p = 0; p < 4; p++) begin
      int n;
      logic [6:0] open;
      n = allocated_count[p];
      open = 7'(n) - retire_head[p];
      alloc_valid[p] = 1'b0;
      alloc_seq[p] = 'x;
      alloc_entry[p] = 'x;
      if (alloc_enable[p] && n < cell_count[p] && open < 7'd64) begin
        alloc_valid[p] = 1'b1;
        alloc_seq[p] = 6'(n % 64);
        alloc_entry[p] = {cell_bad[p][n], cell_meta[p][n], cell_empty[p][n], 2'(cell_words[p][n] - 1), cell_last[p][n], cell_first[p][n]};
        cell_alloc_cycle[p][n] = cycle;
        allocated_count[p]++;
      end
    end
  endtask

  // Issue one allocated cell per cycle, never the same port twice in a row
  // The search starts at a random port, or after the last port in turn, as the arbiter does with equal weights.
  task automatic drive_issue();
    int start;
    issued_now = 1'b0;
    if (!issue_enable || $urandom_range(99) >= issue_percent) begin
      last_issue_port = -1;
      return;
    end
    if (issue_rotate && last_issue_port >= 0) begin
      start = (last_issue_port + 1) % 4;
    end else begin
      start = $urandom_range(3);
    end
    for (int i = 0; i < 4; i++) begin
      int p;
      int n;
      p = (start + i) % 4;
      n = issued_count[p];
      if (p != last_issue_port && n < allocated_count[p] && cell_alloc_cycle[p][n] < cycle) begin
        int delay;
        bit whole;
        whole = $urandom_range(99) < whole_percent;
        delay = $urandom_range(delay_max, delay_min);
        for (int b = 0; b < 4; b++) begin
          int due;
          due = cycle + 1 + (whole ? delay : $urandom_range(delay_max, delay_min));
          if (return_bounded) begin
            free_due(b, due);
          end
          schedule(p, n, b, due);
        end
        cell_issue_cycle[p][n] = cycle;
        last_issue_port = p;
        issued_now = 1'b1;
        return;
      end
    end
    last_issue_port = -1;
  endtask

  // Follow retire_head and check every freed slot
  // A freed cell may still have up to two words in the output stage.
  // A head cell must be freed within three cycles of its last beat on the pins and one cycle of its last word on the port bus.
  // retire_head is a registered copy of the head, so it shows each free one cycle later.
  task automatic check_free();
    for (int p = 0; p < 4; p++) begin
      logic [6:0] advance;
      advance = retire_head[p] - head_seen[p];
      if (advance > 7'd1) begin
        fail($sformatf("port %0d freed %0d slots in one cycle", p, advance));
      end
      if (advance == 7'd1) begin
        int n;
        n = freed_count[p];
        if (n >= allocated_count[p]) begin
          fail($sformatf("port %0d freed an unallocated slot", p));
        end else if (cell_arrived[p][n] != 4'hf) begin
          fail($sformatf("port %0d freed cell %0d before all beats arrived", p, n));
        end else if (sent_count[p] + 2 < cell_base[p][n] + cell_words[p][n]) begin
          fail($sformatf("port %0d freed cell %0d before its words left", p, n));
        end
        freed_count[p]++;
        last_free_cycle[p] = cycle;
      end else if (freed_count[p] < allocated_count[p]) begin
        int n;
        int due;
        n = freed_count[p];
        due = cell_pins_cycle[p][n] + 4;
        due = cell_sent_cycle[p][n] + 2 > due ? cell_sent_cycle[p][n] + 2 : due;
        due = last_free_cycle[p] + 1 > due ? last_free_cycle[p] + 1 : due;
        if (cell_arrived[p][n] == 4'hf && cell_sent_cycle[p][n] >= 0 && cycle >= due && !cell_late[p][n]) begin
          cell_late[p][n] = 1'b1;
          fail($sformatf("port %0d cell %0d not freed by cycle %0d", p, n, due));
        end
      end
      head_seen[p] = retire_head[p];
      done_seen[p] += int'(pkt_done[p]);
      error_seen[p] += int'(pkt_error[p]);
      drops_seen[p] += int'(drop_beats[p]);
    end
  endtask

  // Whole cells of 128 bytes on one port
  task automatic add_cells(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      add_packet(port, 128, 15'(100 + i));
    end
    alloc_enable[port] = 1'b1;
  endtask

  // Return cells first .. first + count - 1 whole, one cell per cycle
  task automatic return_cells(input int port, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 4; b++) begin
        schedule(port, first + i, b, cycle + 1 + i);
      end
    end
  endtask

  task automatic expect_latency(input int port, input int number, input int beat, input int latency);
    int k;
    k = cell_base[port][number] + beat;
    if (word_latency[port][k] != latency) begin
      fail($sformatf("port %0d cell %0d beat %0d latency %0d, expected %0d", port, number, beat, word_latency[port][k], latency));
    end
  endtask

  task automatic expect_whole_cell(input int port, input int number);
    for (int b = 0; b < 4; b++) begin
      expect_latency(port, number, b, 3 + b);
    end
  endtask

  task automatic add_random_packets(input int count, input int short_percent, input int longest);
    for (int p = 0; p < 4; p++) begin
      while (cell_count[p] < count) begin
        int length;
        if ($urandom_range(99) < short_percent) begin
          length = $urandom_range(20) == 0 ? 0 : $urandom_range(128, 1);
        end else begin
          length = $urandom_range(longest, 1);
        end
        add_packet(p, length, 15'($urandom));
      end
    end
  endtask

  function automatic bit stream_from_ring();
    return (phase - STREAM_FIRST) % 2 == 0;
  endfunction

  function automatic int stream_bytes();
    return stream_length[(phase - STREAM_FIRST) / 2];
  endfunction

  // Back-to-back packets of one length on port 0, beats returned as soon as their cells are allocated
  // From the ring, beat 0 of the first cell is held back until the window is full, so the stream then runs from the macros.
  // From the broadcast, cell n is put on the pins word by word from word max(first word of n, 2n) on, the issue spacing of one port.
  task automatic stream_event();
    if (phase_time == 0) begin
      int cells;
      int packets;
      cells = (stream_bytes() + 127) / 128;
      packets = 64 / cells < 3 ? 3 : 64 / cells;
      for (int i = 0; i < packets; i++) begin
        add_packet(0, stream_bytes(), 15'(i));
        if (i == 0) begin
          rate_from = word_count[0];
        end
      end
      alloc_enable[0] = 1'b1;
      stream_start = cycle + 3;
    end
    while (issued_count[0] < allocated_count[0]) begin
      int n;
      n = issued_count[0];
      for (int b = 0; b < 4; b++) begin
        int due;
        if (stream_from_ring()) begin
          due = (n == 0 && b == 0) ? stream_start + STREAM_HOLD : cycle + 1;
        end else begin
          due = stream_start + (cell_base[0][n] > 2 * n ? cell_base[0][n] : 2 * n) + b;
        end
        schedule(0, n, b, due > cycle ? due : cycle + 1);
      end
    end
    phase_length = STREAM_HOLD + 10;
  endtask

  // Check the rate of a stream from the first word of its second packet to its last word
  // Packets from 97 bytes on must leave one word per cycle. Shorter ones need one cell per two cycles, or one word per cycle where that is less.
  // A stream from the broadcast must take every beat from the bypass and none from the ring.
  task automatic check_stream();
    int span;
    bit enough;
    string source;
    source = stream_from_ring() ? "ring" : "broadcast";
    span = rate_last - rate_first + 1;
    enough = rate_words > 0 && (rate_words >= span || (stream_bytes() < 97 && 2 * rate_cells >= span));
    $display("  stream %0d bytes from the %s: %0d words and %0d cells in %0d cycles, %.3f words per cycle, %.3f cells per cycle, %0d ring reads",
      stream_bytes(), source, rate_words, rate_cells, span,
      real'(rate_words) / real'(span), real'(rate_cells) / real'(span), stream_reads);
    if (!enough) begin
      stream_misses++;
      fail($sformatf("stream of %0d-byte packets from the %s below rate", stream_bytes(), source));
    end
    if (!stream_from_ring() && stream_reads != 0) begin
      fail($sformatf("stream of %0d-byte packets from the broadcast made %0d ring reads", stream_bytes(), stream_reads));
    end
  endtask

  function automatic int rate_class();
    return (phase - RATE_FIRST) % RATE_CLASSES;
  endfunction

  function automatic int rate_delay();
    return (phase - RATE_FIRST) / RATE_CLASSES;
  endfunction

  // Fill port 0 with packets of the phase's class and let the issue run at its full rate
  task automatic rate_event();
    if (phase_time == 0) begin
      while (cell_count[0] < RATE_CELLS) begin
        add_packet(0, $urandom_range(rate_class_max[rate_class()], rate_class_min[rate_class()]), 15'($urandom));
      end
      delay_min = rate_delay_min[rate_delay()];
      delay_max = rate_delay_max[rate_delay()];
      alloc_enable[0] = 1'b1;
      issue_enable = 1'b1;
    end
    phase_length = 10;
  endtask

  // Measure the port between the end cells of two packets
  // The first is one of the 16 cells after the first RATE_WARM, which leaves start-up out, and the last at least
  // RATE_SPAN cells later. Of these pairs the one is taken whose lags (cycles from the read of the cell to its last
  // word) differ least, the last never below the first, so that reorder delay at the two ends never raises the
  // figure.
  task automatic check_rate();
    int first;
    int last;
    int first_lag;
    int best_gap;
    int words;
    int cycles;
    real line_ns;
    real rate;
    real issue_words;
    string label;
    label = $sformatf("%0d to %0d bytes, returns after %0d to %0d cycles", rate_class_min[rate_class()],
                      rate_class_max[rate_class()], delay_min, delay_max);
    first = -1;
    last = -1;
    best_gap = -1;
    for (int i = RATE_WARM; i < RATE_WARM + 16; i++) begin
      if (cell_last[0][i]) begin
        first_lag = cell_sent_cycle[0][i] - cell_issue_cycle[0][i];
        for (int n = i + RATE_SPAN; n < cell_count[0]; n++) begin
          int gap;
          gap = cell_sent_cycle[0][n] - cell_issue_cycle[0][n] - first_lag;
          if (cell_last[0][n] && gap >= 0 && (best_gap < 0 || gap < best_gap)) begin
            first = i;
            last = n;
            best_gap = gap;
          end
        end
      end
    end
    if (last < 0) begin
      rate_misses++;
      fail($sformatf("rate of %s: no packet after the span left as late as the first, plain span used", label));
      first = RATE_WARM;
      while (first < cell_count[0] && !cell_last[0][first]) begin
        first++;
      end
      for (int n = first + RATE_SPAN; n < cell_count[0] && last < 0; n++) begin
        if (cell_last[0][n]) begin
          last = n;
        end
      end
      if (last < 0) begin
        return;
      end
    end

    // Compare with the issue rate and with 200G
    words = cell_base[0][last] + cell_words[0][last] - cell_base[0][first] - cell_words[0][first];
    cycles = cell_sent_cycle[0][last] - cell_sent_cycle[0][first];
    line_ns = 0.0;
    for (int n = first + 1; n <= last; n++) begin
      if (cell_last[0][n]) begin
        line_ns += real'(cell_length[0][n] + 20) * 8.0 / 200.0;
      end
    end
    rate = real'(words) / real'(cycles);
    issue_words = rate_class_max[rate_class()] <= 32 ? 0.5 : 1.0;
    $display("  port 0, %s: %0d words in %0d cycles, %.4f words per cycle against %.1f, %.1f ns at 0.943 ns against %.1f ns at 200G",
      label, words, cycles, rate, issue_words, real'(cycles) * 0.943, line_ns);
    if (rate < issue_words || (rate_class_min[rate_class()] > 32 && real'(cycles) * 0.943 > line_ns)) begin
      rate_misses++;
      fail($sformatf("port 0 below its issue rate or 200G with %s", label));
    end
  endtask

  // Fill all four ports with one-cell packets of four words and issue one cell per cycle
  // Reads and words are counted over a span after the warm-up, in which the windows fill if the words leave too slowly.
  // A port that sends no word is at fault when the beat of its next word reached the pins FULL_AGE cycles before,
  // one more than the seven-cycle bound allows, and its gap is counted as late otherwise.
  task automatic full_event();
    if (phase_time == 0) begin
      for (int p = 0; p < 4; p++) begin
        while (cell_count[p] < FULL_CELLS) begin
          add_packet(p, $urandom_range(128, 97), 15'($urandom));
        end
      end
      delay_min = full_delay_min[phase - FULL_FIRST];
      delay_max = full_delay_max[phase - FULL_FIRST];
      alloc_enable = '1;
      issue_enable = 1'b1;
      issue_rotate = 1'b1;
      return_bounded = 1'b1;
    end
    if (phase_time >= FULL_WARM && phase_time < FULL_WARM + FULL_SPAN) begin
      full_cycles++;
      full_reads += int'(issued_now);
      for (int p = 0; p < 4; p++) begin
        int next;
        next = sent_count[p];
        if (tx_valid[p] && tx_ready[p]) begin
          full_words++;
        end else if (next < word_count[p] && word_pins_cycle[p][next] >= 0 && cycle - word_pins_cycle[p][next] >= FULL_AGE) begin
          full_gaps++;
        end else begin
          full_late++;
        end
      end
    end
    phase_length = 10;
  endtask

  // Check one read and four words in every cycle of the span
  task automatic check_full();
    string label;
    label = $sformatf("four ports, four-word cells, returns after %0d to %0d cycles", delay_min, delay_max);
    $display("  %s: %0d reads and %0d words in %0d cycles, %.4f reads and %.4f words per cycle, %0d gaps after late beats, %0d with the next word in the block",
      label, full_reads, full_words, full_cycles, real'(full_reads) / real'(full_cycles), real'(full_words) / real'(full_cycles),
      full_late, full_gaps);
    if (full_cycles != FULL_SPAN || full_reads != full_cycles || full_gaps != 0) begin
      full_misses++;
      fail($sformatf("%s below one read and four words per cycle", label));
    end
  endtask

  function automatic bit edge_case();
    return phase >= REVIEW_FIRST && phase < REACH_FIRST;
  endfunction

  function automatic bit reach_case();
    return phase >= REACH_FIRST;
  endfunction

  // Count the edges at which a position keeps a read capture in one entry and loads the other from the broadcast
  // In the edge cases the two cells are noted for the order check.
  task automatic watch_loads();
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        if (joint_load[p][b]) begin
          int n;
          int m;
          int k;
          bit in_order;
          n = freed_count[p] + int'(7'(retire_cursor[p] + 7'(joint_target[p][b]) - 7'(freed_count[p])));
          m = freed_count[p] + int'(7'(retire_cursor[p] + 7'(joint_held[p][b]) - 7'(freed_count[p])));
          k = cell_base[p][n] + b;
          in_order = b < cell_words[p][n] && word_in_order[p][k] >= 0;
          joint_loads++;
          joint_in_order += int'(in_order);
          if (edge_case() && p == 0 && b == 0) begin
            edge_loads++;
            edge_in_order += int'(in_order);
            joint_first.push_back(m);
            joint_second.push_back(n);
          end
        end
      end
    end
  endtask

  // Hold position 1 of port 1 to one entry while the cursor stays on cell 0 past its word 1
  // The free entry's search then reaches cell 3 at distance 3, which must load nothing before the cursor moves.
  task automatic watch_reach();
    if (reach_case() && retire_cursor[1] == 7'd0 && retire_word[1] >= 2'd2) begin
      if (second_occupied[1][0] && second_occupied[1][1]) begin
        fail("port 1 position 1 loaded a second entry while the cursor stayed on cell 0");
      end
      for (int e = 0; e < 2; e++) begin
        if (second_occupied[1][e] && second_held[1][e] == 2'd2 && !second_occupied[1][1 - e] && return_valid[1][1] && return_seq[1] == 6'd3) begin
          reach_broadcasts++;
          reach_phase_broadcasts++;
        end
      end
    end
  endtask

  // Return cell 1 to port 0 at phase time 20, after cell 0, with cells 2 and 3 at the offsets of the phase
  task automatic edge_event();
    int next;
    int after;
    next = 20 + edge_next_offset[(phase - REVIEW_FIRST) / EDGE_AFTER];
    after = 20 + edge_after_offset[(phase - REVIEW_FIRST) % EDGE_AFTER];
    case (phase_time)
      0: begin
        for (int i = 0; i < 6; i++) begin
          add_packet(0, 32, 15'(i));
        end
        alloc_enable[0] = 1'b1;
      end
      10: begin
        for (int b = 0; b < 4; b++) begin
          schedule(0, 0, b, cycle + 2);
          schedule(0, 1, b, cycle + (b == 0 ? 10 : 2));
          schedule(0, 2, b, cycle + (b == 0 ? next - 10 : 3));
          schedule(0, 3, b, cycle + (b == 0 ? after - 10 : 4));
          schedule(0, 4, b, cycle + 5);
          schedule(0, 5, b, cycle + 6);
        end
      end
      60: expect_latency(0, 1, 0, 3);
      default: ;
    endcase
    phase_length = 70;
  endtask

  // Hold port 1 on cell 0 until its beat 3 at phase time 36, and allocate cells 2 and 3 after cell 0 has arrived
  task automatic reach_event();
    case (phase_time)
      0: begin
        add_packet(1, 128, 15'h11);
        add_packet(1, 32, 15'h12);
        alloc_enable[1] = 1'b1;
      end
      10: begin
        for (int b = 0; b < 4; b++) begin
          schedule(1, 0, b, cycle + (b == 3 ? 26 : 10));
          schedule(1, 1, b, cycle + 5);
        end
      end
      21: begin
        add_packet(1, 128, 15'h13);
        add_packet(1, 128, 15'h14);
      end
      22: begin
        for (int b = 0; b < 4; b++) begin
          schedule(1, 2, b, cycle + 1);
          schedule(1, 3, b, cycle + (b == 1 ? reach_arrival[phase - REACH_FIRST] - 22 : 2));
        end
      end
      default: ;
    endcase
    phase_length = 70;
  endtask

  // Check that a word loaded from the broadcast at a capture leaves in the cycle after the captured word
  task automatic check_edge();
    $display("  cell 1 next in order, latency %0d", word_latency[0][cell_base[0][1]]);
    while (joint_first.size() > 0) begin
      int m;
      int n;
      m = joint_first.pop_front();
      n = joint_second.pop_front();
      $display("  cell %0d captured from the ring and cell %0d loaded from the broadcast at one edge, sent in cycles %0d and %0d",
        m, n, cell_sent_cycle[0][m], cell_sent_cycle[0][n]);
      if (cell_sent_cycle[0][n] != cell_sent_cycle[0][m] + 1) begin
        fail($sformatf("port 0 cell %0d loaded at the capture of cell %0d did not follow it", n, m));
      end
    end
  endtask

  // Directed steps of each phase by cycle within the phase
  task automatic phase_event();
    case (phase)
      1: begin
        case (phase_time)
          0: begin
            add_cells(0, 1);
            add_cells(1, 6);
            add_packet(2, 96, 15'h1234);
            alloc_enable[2] = 1'b1;
          end
          10: return_cells(0, 0, 1);
          20: begin
            for (int n = 0; n < 6; n++) begin
              for (int b = 1; b < 4; b++) begin
                schedule(1, n, b, cycle + 1 + n);
              end
              schedule(1, n, 0, cycle + 20 + n);
            end
          end
          30: begin
            schedule(2, 0, 1, cycle + 1);
            schedule(2, 0, 3, cycle + 1);
          end
          40: schedule(2, 0, 0, cycle + 1);
          50: schedule(2, 0, 2, cycle + 1);
          70: begin
            expect_whole_cell(0, 0);
            expect_latency(1, 0, 0, 3);
            expect_latency(2, 0, 0, 3);
            expect_latency(2, 0, 2, 3);
          end
          default: ;
        endcase
        phase_length = 80;
      end
      2: begin
        case (phase_time)
          0: add_cells(0, 3);
          10: return_cells(0, 0, 3);
          50: begin
            expect_whole_cell(0, 0);
            add_cells(0, 5);
          end
          60: return_cells(0, 3, 5);
          110: begin
            expect_whole_cell(0, 3);
            add_cells(3, 5);
            add_random_packets(40, 0, 512);
            alloc_enable = '1;
            ready_percent[1] = 0;
          end
          120: begin
            return_cells(3, 0, 5);
            issue_enable = 1'b1;
          end
          170: begin
            expect_whole_cell(3, 0);
            ready_percent[1] = 100;
          end
          default: ;
        endcase
        phase_length = 180;
      end
      3: begin
        case (phase_time)
          0: begin
            for (int i = 0; i < 8; i++) begin
              add_packet(1, 33 + 8 * i, 15'(i));
            end
            cell_beat_error[1][2][3] = 1'b1;
            cell_beat_error[1][5][2] = 1'b1;
            cell_beat_error[1][7][3] = 1'b1;
            alloc_enable[1] = 1'b1;
          end
          10: begin
            for (int n = 0; n < 8; n++) begin
              for (int b = 0; b < 4; b++) begin
                schedule(1, n, b, cycle + (b < cell_words[1][n] ? 1 + n : 60 + n));
              end
            end
          end
          60: begin
            if (sent_count[1] != cell_base[1][7] + cell_words[1][7]) begin
              fail("short cells held by their unused beats");
            end
            if (retire_head[1] != 7'd0) begin
              fail("a short cell was freed before its unused beats arrived");
            end
          end
          180: begin
            for (int i = 0; i < 16; i++) begin
              add_packet(1, 512, 15'(200 + i));
            end
            issue_enable = 1'b1;
          end
          default: ;
        endcase
        phase_length = 200;
      end
      4: begin
        case (phase_time)
          0: begin
            error_percent = 3;
            add_random_packets(700, 20, 3000);
            ready_percent = '{60, 70, 80, 90};
            alloc_enable = '1;
            issue_enable = 1'b1;
            stale_percent = 3;
          end
          1000: ready_percent[1] = 0;
          1500: begin
            ready_percent = '{100, 100, 100, 100};
            stale_percent = 0;
          end
          default: ;
        endcase
        phase_length = 1600;
      end
      5: begin
        if (phase_time == 0) begin
          error_percent = 2;
          add_random_packets(500, 25, 1024);
          delay_max = 12;
          whole_percent = 50;
          issue_percent = 40;
          stale_percent = 5;
          alloc_enable = '1;
          issue_enable = 1'b1;
        end
        phase_length = 10;
      end
      6: begin
        case (phase_time)
          0: begin
            for (int p = 0; p < 4; p++) begin
              for (int i = 0; i < 150; i++) begin
                add_packet(p, p == 0 ? 128 : $urandom_range(512, 1), 15'(i));
              end
            end
            ready_percent = '{100, 0, 0, 0};
            alloc_enable = '1;
            issue_enable = 1'b1;
          end
          1000: ready_percent = '{100, 100, 100, 100};
          default: ;
        endcase
        phase_length = 1010;
      end
      7: begin
        if (phase_time == 0) begin
          add_random_packets(800, 0, 1024);
          alloc_enable = '1;
          issue_enable = 1'b1;
          stale_percent = 5;
        end
        if (phase_time >= 500) begin
          bit backlogged;
          backlogged = 1'b1;
          for (int p = 0; p < 4; p++) begin
            backlogged = backlogged && cell_count[p] - allocated_count[p] > 8;
          end
          if (backlogged) begin
            issue_cycles++;
            issue_total += int'(issued_now);
          end
        end
        phase_length = 10;
      end
      default: begin
        if (reach_case()) begin
          reach_event();
        end else if (edge_case()) begin
          edge_event();
        end else if (phase >= FULL_FIRST) begin
          full_event();
        end else if (phase >= RATE_FIRST) begin
          rate_event();
        end else begin
          stream_event();
        end
      end
    endcase
  endtask

  // Drive and check the pins at every falling edge
  always @(negedge clk) begin
    cycle++;
    reset_n = !reset_request;
    if (reset_request) begin
      bufret_valid = '0;
      alloc_valid = '0;
      tx_ready = '1;
      hold_valid = '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tx_ready[p] = ($urandom_range(99) < ready_percent[p]);
      end
      check_free();
      check_transfers();
      stream_reads += $countones(g_port[0].ring_read);
      watch_loads();
      watch_reach();
      drive_returns();
      drive_alloc();
      drive_issue();
      phase_event();
      phase_time++;
    end
  end

  function automatic bit phase_busy();
    bit busy;
    busy = phase_time < phase_length;
    for (int p = 0; p < 4; p++) begin
      busy = busy || sent_count[p] < word_count[p] || freed_count[p] < cell_count[p] || queue_due[p].size() > 0;
    end
    return busy;
  endfunction

  // Clear the testbench state and hold the core in reset
  task automatic clear_phase(input int number);
    phase = number;
    phase_time = 0;
    phase_length = 1;
    reset_request = 1'b1;
    alloc_enable = '0;
    issue_enable = 1'b0;
    stale_percent = 0;
    whole_percent = 0;
    issue_percent = 100;
    issue_rotate = 1'b0;
    return_bounded = 1'b0;
    error_percent = 0;
    delay_min = 2;
    delay_max = 64;
    last_issue_port = -1;
    rate_from = -1;
    rate_words = 0;
    rate_cells = 0;
    full_cycles = 0;
    full_reads = 0;
    full_words = 0;
    full_late = 0;
    full_gaps = 0;
    stream_reads = 0;
    joint_first.delete();
    joint_second.delete();
    reach_phase_broadcasts = 0;
    ready_percent = '{100, 100, 100, 100};
    for (int p = 0; p < 4; p++) begin
      cell_count[p] = 0;
      word_count[p] = 0;
      allocated_count[p] = 0;
      issued_count[p] = 0;
      sent_count[p] = 0;
      freed_count[p] = 0;
      packet_count[p] = 0;
      error_packet_count[p] = 0;
      done_seen[p] = 0;
      error_seen[p] = 0;
      drops_sent[p] = 0;
      drops_seen[p] = 0;
      last_ready_low[p] = -1;
      last_free_cycle[p] = -1;
      head_seen[p] = '0;
      queue_due[p].delete();
      queue_port[p].delete();
      queue_cell[p].delete();
      channel_taken[p].delete();
    end
  endtask

  // Check the totals of a drained phase
  task automatic check_phase();
    for (int p = 0; p < 4; p++) begin
      if (sent_count[p] != word_count[p]) begin
        fail($sformatf("port %0d sent %0d of %0d words", p, sent_count[p], word_count[p]));
      end
      if (freed_count[p] != cell_count[p] || retire_head[p] != 7'(cell_count[p])) begin
        fail($sformatf("port %0d freed %0d of %0d cells, head %0d", p, freed_count[p], cell_count[p], retire_head[p]));
      end
      if (drops_seen[p] != drops_sent[p]) begin
        fail($sformatf("port %0d counted %0d drops, %0d sent", p, drops_seen[p], drops_sent[p]));
      end
      if (done_seen[p] != packet_count[p] || error_seen[p] != error_packet_count[p]) begin
        fail($sformatf("port %0d pkt_done %0d/%0d pkt_error %0d/%0d", p, done_seen[p], packet_count[p], error_seen[p], error_packet_count[p]));
      end
    end
    $display("  %0d cycles, words %0d %0d %0d %0d, drops %0d %0d %0d %0d, largest in-order latency so far %0d, errors %0d",
      phase_time, sent_count[0], sent_count[1], sent_count[2], sent_count[3],
      drops_seen[0], drops_seen[1], drops_seen[2], drops_seen[3], max_latency, failures);
  endtask

  initial begin
    int seed;
    bit review;
    bit full;
    bit constant;
    int first_phase;
    int last_phase;
    string names [PHASES];
    names[1] = "idle port, whole cell and single beats";
    names[2] = "whole cell followed by 2 and by 4 same-port cells";
    names[3] = "short end cells with late unused beats, then 64 more cells";
    names[4] = "random traffic, stale beats, random tx_ready";
    names[5] = "light random traffic, tx_ready high, short return delays, half of the cells whole";
    names[6] = "port 0 streaming 128-byte packets, ports 1 to 3 stalled";
    names[7] = "all ports backlogged, tx_ready high";
    for (int i = 0; i < STREAM_LENGTHS; i++) begin
      names[STREAM_FIRST + 2 * i] = $sformatf("back-to-back %0d-byte packets on port 0 from the ring", stream_length[i]);
      names[STREAM_FIRST + 2 * i + 1] = $sformatf("back-to-back %0d-byte packets on port 0 from the broadcast", stream_length[i]);
    end
    for (int i = 0; i < RATE_CLASSES * RATE_DELAYS; i++) begin
      names[RATE_FIRST + i] = $sformatf("port 0 alone, packets of %0d to %0d bytes, returns after %0d to %0d cycles",
        rate_class_min[i % RATE_CLASSES], rate_class_max[i % RATE_CLASSES], rate_delay_min[i / RATE_CLASSES],
        rate_delay_max[i / RATE_CLASSES]);
    end
    for (int i = 0; i < FULL_DELAYS; i++) begin
      names[FULL_FIRST + i] = $sformatf("four ports backlogged with 97- to 128-byte packets, returns after %0d to %0d cycles",
        full_delay_min[i], full_delay_max[i]);
    end
    for (int i = 0; i < EDGE_NEXT * EDGE_AFTER; i++) begin
      names[REVIEW_FIRST + i] = $sformatf("single-word cells on port 0, cell 1 at 20, cell 2 at %0d, cell 3 at %0d",
        20 + edge_next_offset[i / EDGE_AFTER], 20 + edge_after_offset[i % EDGE_AFTER]);
    end
    for (int i = 0; i < REACH_CASES; i++) begin
      names[REACH_FIRST + i] = $sformatf("port 1 held on cell 0 until 36, beat 1 of cell 3 at %0d", reach_arrival[i]);
    end
    scan_en = 1'b0;
    hold_valid = '0;
    clear_phase(0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    review = $test$plusargs("review");
    full = $test$plusargs("full");
    constant = $test$plusargs("constant");
    first_phase = review ? REVIEW_FIRST : (full ? FULL_FIRST : (constant ? RATE_CONSTANT_FIRST : 1));
    last_phase = review ? PHASES : (full ? REVIEW_FIRST : FULL_FIRST);
    $display("return path unit test, seed %0d%s", seed, review ? ", review cases" :
      (full ? ", four-port cases" : (constant ? ", lone-port cases at constant return delays" : "")));
    if (constant) begin
      for (int i = (RATE_CONSTANT_FIRST - RATE_FIRST) / RATE_CLASSES; i < RATE_DELAYS; i++) begin
        if (rate_delay_min[i] != rate_delay_max[i]) begin
          fail($sformatf("lone-port delay range %0d to %0d selected as constant", rate_delay_min[i], rate_delay_max[i]));
        end
      end
    end

    for (int number = first_phase; number < last_phase; number++) begin
      int waited;
      $display("phase %0d: %s", number, names[number]);
      clear_phase(number);
      repeat (4) @(posedge clk);
      reset_request = 1'b0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (phase_busy() && waited < TIMEOUT);
      repeat (4) @(posedge clk);
      check_phase();
      if (edge_case()) begin
        check_edge();
      end else if (reach_case()) begin
        $display("  beat 1 of cell 3 on the broadcast during a search at distance 3 in %0d cycles, cell 0 left in cycle %0d, cell 3 in cycle %0d",
          reach_phase_broadcasts, cell_sent_cycle[1][0], cell_sent_cycle[1][3]);
      end else if (number >= FULL_FIRST && number < REVIEW_FIRST) begin
        check_full();
      end else if (number >= RATE_FIRST && number < REVIEW_FIRST) begin
        check_rate();
      end else if (number >= STREAM_FIRST && number < RATE_FIRST) begin
        check_stream();
      end
    end

    if (review) begin
      $display("edge cases: %0d loads from the broadcast at a capture on port 0 position 0, %0d of a next-in-order beat",
        edge_loads, edge_in_order);
      $display("reach cases: %0d beats 1 of cell 3 on the broadcast while position 1 searched at distance 3", reach_broadcasts);
      if (edge_loads == 0) begin
        fail("no edge case loaded from the broadcast at a capture");
      end
      if (reach_broadcasts == 0) begin
        fail("no reach case broadcast beat 1 of cell 3 during a search at distance 3");
      end
    end else if (full) begin
      $display("four-port cases below one read and four words per cycle %0d of %0d", full_misses, FULL_DELAYS);
    end else if (constant) begin
      $display("lone-port cases at constant return delays below rate %0d of %0d", rate_misses, FULL_FIRST - RATE_CONSTANT_FIRST);
    end else begin
      $display("issue rate with all ports backlogged %0d/%0d cycles", issue_total, issue_cycles);
      $display("streams below rate %0d of %0d", stream_misses, 2 * STREAM_LENGTHS);
      $display("lone-port cases below rate %0d of %0d", rate_misses, RATE_CLASSES * RATE_DELAYS);
    end
    $display("loads from the broadcast at a capture %0d, %0d of a next-in-order beat", joint_loads, joint_in_order);
    $display("FIGURE return_latency %0d (%0d next-in-order beats measured, %0d words checked)", max_latency, in_order_beats, total_words);
    if (failures == 0 && in_order_beats > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
