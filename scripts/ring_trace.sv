// Ring conflict trace of port 0

`define RING_TRACE_RETIRE return_path_tb.g_port[0].u_retire

module ring_trace;
  int lost_late;
  int lost_blocked;
  int lost_pending;
  int lost_other;
  int lost_table;
  int lost_position [4];
  int waits [4];
  int reads [4];
  int beats [4];
  int cycles;
  int traced_phase;
  int arrival [64][4];
  bit [3:0] wanted;
  bit [3:0] blocked;
  bit [3:0] blocked_1;
  bit [3:0] blocked_2;
  bit [3:0] reading;

  // Sample the position state before each edge
  always @(posedge return_path_tb.clk) begin
    if (return_path_tb.phase != traced_phase) begin
      if (traced_phase >= return_path_tb.RATE_FIRST && cycles > 0) begin
        $display("TRACE phase %0d, %0d cycles, lost %0d: late %0d, blocked %0d, pending %0d, other %0d, no table entry %0d; lost by position %0d %0d %0d %0d; reads that waited %0d %0d %0d %0d; reads %0d %0d %0d %0d; beats %0d %0d %0d %0d",
          traced_phase, cycles, lost_late + lost_blocked + lost_pending + lost_other + lost_table,
          lost_late, lost_blocked, lost_pending, lost_other, lost_table,
          lost_position[0], lost_position[1], lost_position[2], lost_position[3],
          waits[0], waits[1], waits[2], waits[3], reads[0], reads[1], reads[2], reads[3],
          beats[0], beats[1], beats[2], beats[3]);
      end
      traced_phase = return_path_tb.phase;
      {lost_late, lost_blocked, lost_pending, lost_other, lost_table, cycles} = '0;
      lost_position = '{default: 0};
      waits = '{default: 0};
      reads = '{default: 0};
      beats = '{default: 0};
    end

    // Note the arrival of each beat of port 0
    for (int c = 0; c < 4; c++) begin
      if (return_path_tb.bufret_valid[c] && return_path_tb.bufret_tag[c][7:6] == 2'd0) begin
        arrival[return_path_tb.bufret_tag[c][5:0]][c] = return_path_tb.cycle;
      end
    end

    // Note the reads that want a macro and those that wait for a write
    wanted[0] = `RING_TRACE_RETIRE.g_position[0].load_allowed && `RING_TRACE_RETIRE.g_position[0].target_arrived;
    wanted[1] = `RING_TRACE_RETIRE.g_position[1].load_allowed && `RING_TRACE_RETIRE.g_position[1].target_arrived;
    wanted[2] = `RING_TRACE_RETIRE.g_position[2].load_allowed && `RING_TRACE_RETIRE.g_position[2].target_arrived;
    wanted[3] = `RING_TRACE_RETIRE.g_position[3].load_allowed && `RING_TRACE_RETIRE.g_position[3].target_arrived;
    reading[0] = `RING_TRACE_RETIRE.g_position[0].read || `RING_TRACE_RETIRE.g_position[0].g_entry[0].pending || `RING_TRACE_RETIRE.g_position[0].g_entry[1].pending;
    reading[1] = `RING_TRACE_RETIRE.g_position[1].read || `RING_TRACE_RETIRE.g_position[1].g_entry[0].pending || `RING_TRACE_RETIRE.g_position[1].g_entry[1].pending;
    reading[2] = `RING_TRACE_RETIRE.g_position[2].read || `RING_TRACE_RETIRE.g_position[2].g_entry[0].pending;
    reading[3] = `RING_TRACE_RETIRE.g_position[3].read || `RING_TRACE_RETIRE.g_position[3].g_entry[0].pending;
    blocked_2 = blocked_1;
    blocked_1 = blocked;
    blocked = wanted & ~{`RING_TRACE_RETIRE.g_position[3].read, `RING_TRACE_RETIRE.g_position[2].read,
                         `RING_TRACE_RETIRE.g_position[1].read, `RING_TRACE_RETIRE.g_position[0].read};

    // Classify a lost cycle by the word at the cursor
    // Late: its beat reached the pins less than four cycles before. Blocked: a read of its position waited for a
    // write in the last three cycles. Pending: the read is made and its data not yet captured.
    if (return_path_tb.phase >= return_path_tb.RATE_FIRST && return_path_tb.reset_n &&
        return_path_tb.sent_count[0] < return_path_tb.word_count[0]) begin
      int word;
      int number;
      int index;
      cycles++;
      for (int b = 0; b < 4; b++) begin
        reads[b] += int'(`RING_TRACE_RETIRE.ring_read[b]);
        beats[b] += int'(return_path_tb.return_valid[b][0]);
        waits[b] += int'(blocked[b]);
      end
      word = return_path_tb.sent_count[0];
      number = return_path_tb.word_cell[0][word];
      index = word - return_path_tb.cell_base[0][number];
      if (!`RING_TRACE_RETIRE.send && !`RING_TRACE_RETIRE.skid_valid) begin
        lost_position[index]++;
        if (!`RING_TRACE_RETIRE.head_valid) lost_table++;
        else if (!return_path_tb.cell_arrived[0][number][index] || arrival[number % 64][index] >= return_path_tb.cycle - 3) lost_late++;
        else if (blocked[index] || blocked_1[index] || blocked_2[index]) lost_blocked++;
        else if (reading[index]) lost_pending++;
        else lost_other++;
      end
    end
  end
endmodule
