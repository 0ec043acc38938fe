// Rance-EGR top-level testbench

`timescale 1ns/1ps

module rance_egr_tb;
  import egr_ref_model_pkg::*;

  localparam int RING = 128;
  localparam int R_MAX = 64;
  localparam int CORE_RESET_CYCLES = 72;
  localparam int CONFIG_WAIT = 150;
  localparam logic [11:0] ADDR_ENABLE = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT = 12'h004;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  real clk_period;
  realtime clk_high;
  realtime clk_low;

  // Buffer request and return
  wire bufreq_valid;
  wire [15:0] bufreq_cell;
  wire [7:0] bufreq_tag;
  logic bufret_valid [CHANNELS];
  logic [7:0] bufret_tag [CHANNELS];
  logic bufret_error [CHANNELS];
  logic [255:0] bufret_data [CHANNELS];

  // Link read and write progress
  wire link_req_valid;
  wire [15:0] link_req_cell;
  logic [15:0] link_rsp_next;
  logic wrprog_valid;
  logic [23:0] wrprog_data;

  // Port buses and descriptors
  wire tx_valid [PORTS];
  logic tx_ready [PORTS];
  wire [255:0] tx_data [PORTS];
  wire tx_start [PORTS];
  wire tx_end [PORTS];
  wire [4:0] tx_empty [PORTS];
  wire tx_error [PORTS];
  wire [14:0] tx_meta [PORTS];
  logic desc_valid [PORTS];
  wire desc_ready [PORTS];
  logic [45:0] desc_data [PORTS];

  // AHB-Lite and scan
  logic ahb_hsel;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [11:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rance_egr dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .bufreq_valid(bufreq_valid),
    .bufreq_cell(bufreq_cell),
    .bufreq_tag(bufreq_tag),
    .bufret0_valid(bufret_valid[0]),
    .bufret0_tag(bufret_tag[0]),
    .bufret0_error(bufret_error[0]),
    .bufret0_data(bufret_data[0]),
    .bufret1_valid(bufret_valid[1]),
    .bufret1_tag(bufret_tag[1]),
    .bufret1_error(bufret_error[1]),
    .bufret1_data(bufret_data[1]),
    .bufret2_valid(bufret_valid[2]),
    .bufret2_tag(bufret_tag[2]),
    .bufret2_error(bufret_error[2]),
    .bufret2_data(bufret_data[2]),
    .bufret3_valid(bufret_valid[3]),
    .bufret3_tag(bufret_tag[3]),
    .bufret3_error(bufret_error[3]),
    .bufret3_data(bufret_data[3]),
    .link_req_valid(link_req_valid),
    .link_req_cell(link_req_cell),
    .link_rsp_next(link_rsp_next),
    .wrprog_valid(wrprog_valid),
    .wrprog_data(wrprog_data),
    .tx0_valid(tx_valid[0]),
    .tx0_ready(tx_ready[0]),
    .tx0_data(tx_data[0]),
    .tx0_start(tx_start[0]),
    .tx0_end(tx_end[0]),
    .tx0_empty(tx_empty[0]),
    .tx0_error(tx_error[0]),
    .tx0_meta(tx_meta[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_ready(tx_ready[1]),
    .tx1_data(tx_data[1]),
    .tx1_start(tx_start[1]),
    .tx1_end(tx_end[1]),
    .tx1_empty(tx_empty[1]),
    .tx1_error(tx_error[1]),
    .tx1_meta(tx_meta[1]),
    .tx2_valid(tx_valid[2]),
    .tx2_ready(tx_ready[2]),
    .tx2_data(tx_data[2]),
    .tx2_start(tx_start[2]),
    .tx2_end(tx_end[2]),
    .tx2_empty(tx_empty[2]),
    .tx2_error(tx_error[2]),
    .tx2_meta(tx_meta[2]),
    .tx3_valid(tx_valid[3]),
    .tx3_ready(tx_ready[3]),
    .tx3_data(tx_data[3]),
    .tx3_start(tx_start[3]),
    .tx3_end(tx_end[3]),
    .tx3_empty(tx_empty[3]),
    .tx3_error(tx_error[3]),
    .tx3_meta(tx_meta[3]),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_ready(desc_ready[2]),
    .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_ready(desc_ready[3]),
    .desc3_data(desc_data[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench objects
  egr_rng rng;
  egr_buffer_store store;
  egr_ref_model model;
  string test_name;
  int seed;
  int cyc;
  int hcyc;
  int packet_id;
  int packets_done;
  int port_packets[PORTS];

  // Core reset tracking
  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_RUN} core_state_e;
  core_state_e core_state;
  logic rst_n_seen;
  int rst_fall_cycle;
  int reset_enter_cycle;
  int run_enter_cycle;
  int run_start_cycle;
  bit core_quiet;
  bit scramble;
  real reset_offset;

  // Return, ready and descriptor knobs
  int delay_min [PORTS];
  int delay_max [PORTS];
  int whole_pct [PORTS];
  int late_unused_min [PORTS];
  bit hold_returns [PORTS];
  int ready_pct [PORTS];
  int ready_hold_max [PORTS];
  int ready_hold [PORTS];
  bit ready_now [PORTS];
  int desc_gap_pct [PORTS];
  bit port_must_idle [PORTS];

  // Packet generation knobs
  bit auto_gen [PORTS];
  int gen_len_min [PORTS];
  int gen_len_max [PORTS];
  int gen_ct_pct [PORTS];
  int gen_bank [PORTS];
  int gen_zero_pct;
  int gen_max_pct;
  int gen_trunc_pct;
  int gen_depth;
  int beat_error_pct;

  // Write side
  egr_packet writer_queue [PORTS][$];
  egr_packet writer_pending_packet [PORTS][$];
  int writer_pending_k [PORTS][$];
  int writer_count [PORTS];
  int writer_sent [PORTS];
  int writer_wait [PORTS];
  int writer_gap_max [PORTS];
  int writer_hold_pct;
  int writer_repeat_pct;
  int writer_last_port;
  bit writer_hold_all;
  int writer_script [$];

  // Descriptor drivers
  egr_packet desc_queue [PORTS][$];
  bit desc_up [PORTS];
  bit desc_hold [PORTS];
  bit desc_through_reset;
  int last_accept_cycle [PORTS];

  // Buffer model schedule, one entry per channel and cycle
  bit sched_valid [CHANNELS][RING];
  int sched_cycle [CHANNELS][RING];
  logic [7:0] sched_tag [CHANNELS][RING];
  logic [255:0] sched_data [CHANNELS][RING];
  bit sched_error [CHANNELS][RING];
  int sched_position [CHANNELS][RING];
  int sched_kind [CHANNELS][RING];
  int stale_beats;
  localparam int BEAT_REAL = 0;
  localparam int BEAT_UNKNOWN = 1;
  localparam int BEAT_STALE = 2;
  localparam int BEAT_DROP = 3;

  // Requests held back for directed return orders
  typedef struct packed {
    int cycle;
    logic [15:0] pointer;
    logic [7:0] tag;
    int position;
    logic [1023:0] data;
    logic [3:0] error;
  } held_t;
  held_t held [PORTS][$];

  // Link memory port
  bit link_pending [8];
  int link_pending_cycle [8];
  logic [15:0] link_pending_value [8];
  bit link_record;
  int link_record_port [$];

  // Spurious beats for DROP_COUNT
  int drop_port_queue [$];
  logic [3:0] drop_mask_queue [$];

  // Port bus history
  bit tx_prev_valid [PORTS];
  bit tx_prev_taken [PORTS];
  egr_word_t tx_prev_word [PORTS];
  bit end_record [PORTS];
  int end_cycles [PORTS][$];

  // Measurement windows
  int measure_from;
  int measure_to;
  int measure_issues;
  int measure_port [PORTS];

  // AHB master
  typedef struct {
    int id;
    bit sel;
    bit [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_wait;
    bit expect_error;
    int check;
  } ahb_op_t;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_EXACT = 2;
  localparam int CHECK_ZERO = 3;
  typedef enum int {FAB_UNKNOWN, FAB_RESET, FAB_RUN} fab_state_e;
  fab_state_e fab_state;
  int fab_acted_from;
  bit fab_assert_request;
  bit fab_release_request;
  bit ahb_poke_in_reset;
  ahb_op_t ahb_queue [$];
  ahb_op_t ahb_address;
  bit ahb_address_valid;
  ahb_op_t ahb_data;
  bit ahb_data_valid;
  int ahb_data_cycles;
  bit ahb_ready_last;
  int ahb_next_id;
  int ahb_completed;
  logic [31:0] ahb_result [int];
  logic [3:0] reg_enable;
  logic [31:0] reg_weight;
  int counter_zero_until;
  int ahb_reads;

  // Clocks
  initial begin
    string text;
    clk_period = 0.943;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    clk = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge hclk) hcyc <= hcyc + 1;

  // Error limit
  always @(posedge clk) begin
    if (model != null && model.errors > model.error_limit) begin
      $display("ERROR more than %0d errors, stopping", model.error_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string message);
    model.fail(cyc, message);
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Set every knob to the plain workload
  function automatic void default_knobs();
    for (int p = 0; p < PORTS; p++) begin
      delay_min[p] = 2;
      delay_max[p] = R_MAX;
      whole_pct[p] = 0;
      late_unused_min[p] = 0;
      hold_returns[p] = 0;
      ready_pct[p] = 100;
      ready_hold_max[p] = 1;
      ready_hold[p] = 0;
      ready_now[p] = 1;
      desc_gap_pct[p] = 0;
      port_must_idle[p] = 0;
      auto_gen[p] = 0;
      gen_len_min[p] = 1;
      gen_len_max[p] = 1024;
      gen_ct_pct[p] = 0;
      gen_bank[p] = -1;
      writer_gap_max[p] = 0;
    end
    gen_zero_pct = 0;
    gen_max_pct = 0;
    gen_trunc_pct = 0;
    gen_depth = 3;
    beat_error_pct = 1;
    writer_hold_pct = 0;
    writer_repeat_pct = 0;
  endfunction

  // Packets

  function automatic egr_packet new_packet(int p, int length, bit cut_through, int truncate_from);
    egr_packet pkt;
    pkt = new(packet_id, packet_id + 1, p, length, cut_through, 15'(rng.bits(15)));
    packet_id++;
    if (!store.assign_cells(pkt, gen_bank[p] < 0 ? -1 : gen_bank[p], port_packets[p])) begin
      fail("bench: cell pool exhausted");
      return pkt;
    end
    port_packets[p]++;
    for (int k = 0; k < pkt.cells; k++) begin
      if (cut_through && truncate_from >= 0 && k >= truncate_from) pkt.beat_error[k] = 4'hF;
      else for (int j = 0; j < 4; j++) pkt.beat_error[k][j] = rng.chance(beat_error_pct);
    end
    if (cut_through) begin
      store.scramble_links(pkt);
      writer_queue[p].push_back(pkt);
    end else begin
      store.store_packet(pkt);
    end
    desc_queue[p].push_back(pkt);
    return pkt;
  endfunction

  function automatic void queue_packet(int p, int length, bit cut_through);
    egr_packet pkt;
    pkt = new_packet(p, length, cut_through, -1);
  endfunction

  function automatic void auto_packet(int p);
    int length;
    bit ct;
    int truncate_from;
    egr_packet pkt;
    if (rng.chance(gen_zero_pct)) length = 0;
    else if (rng.chance(gen_max_pct)) length = 16383;
    else length = rng.range(gen_len_min[p], gen_len_max[p]);
    ct = rng.chance(gen_ct_pct[p]);
    truncate_from = -1;
    if (ct && cells_of(length) > 1 && rng.chance(gen_trunc_pct)) truncate_from = rng.range(1, cells_of(length) - 1);
    pkt = new_packet(p, length, ct, truncate_from);
  endfunction

  function automatic void packet_done(egr_packet pkt);
    store.release_packet(pkt);
    packets_done++;
  endfunction

  // Buffer model

  function automatic bit slot_free(int c, int target);
    return !sched_valid[c][target % RING];
  endfunction

  function automatic void place_beat(int c, int target, logic [7:0] tag, logic [255:0] data, bit error, int position, int kind);
    int i;
    i = target % RING;
    sched_valid[c][i] = 1;
    sched_cycle[c][i] = target;
    sched_tag[c][i] = tag;
    sched_data[c][i] = data;
    sched_error[c][i] = error;
    sched_position[c][i] = position;
    sched_kind[c][i] = kind;
  endfunction

  // First free cycle for channel c within the return window, scanning from the wanted delay
  function automatic int free_target(int c, int t, int delay);
    for (int tries = 0; tries < R_MAX - 1; tries++) begin
      int d;
      d = 2 + (delay - 2 + tries) % (R_MAX - 1);
      if (slot_free(c, t + d)) return t + d;
    end
    return -1;
  endfunction

  function automatic void schedule_read(int t, logic [7:0] tag, logic [1023:0] data, logic [3:0] error, int position, int kind, int words);
    int p;
    int common;
    p = int'(tag[7:6]);
    common = -1;
    if (kind != BEAT_STALE && rng.chance(whole_pct[p])) begin
      int wanted;
      wanted = rng.range(delay_min[p], delay_max[p]);
      for (int d = wanted; d <= R_MAX && common < 0; d++)
        if (slot_free(0, t + d) && slot_free(1, t + d) && slot_free(2, t + d) && slot_free(3, t + d)) common = t + d;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int target;
      if (common >= 0) target = common;
      else if (late_unused_min[p] > 0 && c >= words) target = free_target(c, t, rng.range(late_unused_min[p], R_MAX));
      else target = free_target(c, t, rng.range(delay_min[p], delay_max[p]));
      if (target < 0) begin
        fail("bench: no free return slot within R");
        continue;
      end
      place_beat(c, target, tag, data[256*c +: 256], error[c], position, kind);
    end
  endfunction

  function automatic void buffer_request(int t, logic [15:0] pointer, logic [7:0] tag, int position);
    int p;
    int words;
    logic [1023:0] data;
    logic [3:0] error;
    held_t entry;
    p = int'(tag[7:6]);
    for (int c = 0; c < CHANNELS; c++) begin
      data[256*c +: 256] = beat_data(int'(pointer), c, store.epoch[int'(pointer)]);
      error[c] = store.error[int'(pointer)][c];
    end
    words = 4;
    if (position >= 0) begin
      egr_cell_slot slot;
      slot = model.port[p].slots[position - model.port[p].slot_base];
      words = slot.pkt.cell_words[slot.k];
    end
    if (hold_returns[p]) begin
      entry.cycle = t;
      entry.pointer = pointer;
      entry.tag = tag;
      entry.position = position;
      entry.data = data;
      entry.error = error;
      held[p].push_back(entry);
      return;
    end
    schedule_read(t, tag, data, error, position, position >= 0 ? BEAT_REAL : BEAT_UNKNOWN, words);
  endfunction

  // Release one held read with its beats at the given cycles
  function automatic void release_held(int p, int index, int target0, int target1, int target2, int target3);
    held_t entry;
    int target [CHANNELS];
    entry = held[p][index];
    target[0] = target0;
    target[1] = target1;
    target[2] = target2;
    target[3] = target3;
    for (int c = 0; c < CHANNELS; c++) begin
      if (target[c] < entry.cycle + 2 || target[c] > entry.cycle + R_MAX) begin
        fail($sformatf("bench: directed return of port %0d at cycle %0d outside 2..%0d of request cycle %0d", p, target[c],
                       R_MAX, entry.cycle));
        target[c] = entry.cycle + R_MAX;
      end
      if (!slot_free(c, target[c])) target[c] = free_target(c, entry.cycle, target[c] - entry.cycle);
      place_beat(c, target[c], entry.tag, entry.data[256*c +: 256], entry.error[c], entry.position,
                 entry.position >= 0 ? BEAT_REAL : BEAT_UNKNOWN);
    end
  endfunction

  // Held reads still return when the core resets, each beat within R of its request
  function automatic void flush_held(int t, int p);
    foreach (held[p][i]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int target;
        target = -1;
        for (int d = (t + 1 > held[p][i].cycle + 2 ? t + 1 : held[p][i].cycle + 2); d <= held[p][i].cycle + R_MAX && target < 0; d++)
          if (slot_free(c, d)) target = d;
        if (target < 0) fail("bench: held read kept past R");
        else place_beat(c, target, held[p][i].tag, held[p][i].data[256*c +: 256], held[p][i].error[c], -1, BEAT_STALE);
      end
    end
    held[p].delete();
  endfunction

  // Returns on the bufret pins in cycle t
  function automatic void drive_returns(int t, bit running);
    logic [3:0] used;
    used = 4'b0000;
    if (running && !core_quiet) begin
      for (int i = 0; i < drop_port_queue.size(); i++) begin
        int p;
        logic [3:0] mask;
        p = drop_port_queue[i];
        mask = drop_mask_queue[i];
        if ((mask & used) != 0) continue;
        if (!model.port_idle(p) || desc_queue[p].size() != 0 || held[p].size() != 0) continue;
        if (t - model.port[p].last_activity < 8) continue;
        if (!(slot_free(0, t) || !mask[0]) || !(slot_free(1, t) || !mask[1]) || !(slot_free(2, t) || !mask[2]) ||
            !(slot_free(3, t) || !mask[3]))
          continue;
        begin
          logic [7:0] tag;
          tag = {2'(p), 6'(rng.bits(6))};
          for (int c = 0; c < CHANNELS; c++)
            if (mask[c]) place_beat(c, t, tag, rng.wide(), rng.chance(50), -1, BEAT_DROP);
          model.drop(t, p, popcount4(mask));
          used = used | mask;
          drop_port_queue.delete(i);
          drop_mask_queue.delete(i);
          i--;
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int i;
      i = t % RING;
      if (sched_valid[c][i]) begin
        if (sched_cycle[c][i] != t) fail("bench: return schedule out of step");
        bufret_valid[c] = 1'b1;
        bufret_tag[c] = sched_tag[c][i];
        bufret_data[c] = sched_data[c][i];
        bufret_error[c] = sched_error[c][i];
        case (sched_kind[c][i])
          BEAT_REAL: begin
            if (running) model.beat(t, int'(sched_tag[c][i][7:6]), sched_position[c][i], c);
          end
          BEAT_STALE: begin
            stale_beats--;
            if (running) fail("bench: a read from before the core reset returned after it");
          end
          default: ;
        endcase
        sched_valid[c][i] = 0;
      end else begin
        bufret_valid[c] = 1'b0;
        bufret_tag[c] = 8'(rng.bits(8));
        bufret_data[c] = rng.wide();
        bufret_error[c] = rng.chance(50);
      end
    end
  endfunction

  function automatic void drive_link(int t);
    int i;
    i = t % 8;
    if (link_pending[i] && link_pending_cycle[i] == t) link_rsp_next = link_pending_value[i];
    else link_rsp_next = 16'(rng.bits(16));
    link_pending[i] = 0;
  endfunction

  // Write side: cut-through packets of one port, one at a time, in descriptor order
  function automatic void write_side(int t);
    int chosen;
    for (int p = 0; p < PORTS; p++) begin
      if (writer_queue[p].size() == 0) continue;
      if (writer_wait[p] > 0) begin
        writer_wait[p]--;
        continue;
      end
      begin
        egr_packet pkt;
        int k;
        pkt = writer_queue[p][0];
        k = pkt.stored;
        store.store_cell(pkt, k);
        pkt.stored++;
        writer_count[p] = (writer_count[p] + 1) & COUNT_MASK;
        writer_pending_packet[p].push_back(pkt);
        writer_pending_k[p].push_back(k);
        if (pkt.stored == pkt.cells) void'(writer_queue[p].pop_front());
        writer_wait[p] = rng.range(0, writer_gap_max[p]);
      end
    end
    // Send count words in a scripted port order, or round-robin unless held
    chosen = -1;
    if (writer_script.size() != 0) begin
      if (writer_sent[writer_script[0]] != writer_count[writer_script[0]]) chosen = writer_script.pop_front();
    end else if (!writer_hold_all) begin
      for (int i = 1; i <= PORTS && chosen < 0; i++) begin
        int p;
        p = (writer_last_port + i) % PORTS;
        if (writer_sent[p] != writer_count[p] && !rng.chance(writer_hold_pct)) chosen = p;
      end
    end
    if (chosen >= 0) begin
      wrprog_valid = 1'b1;
      wrprog_data = {2'(chosen), 22'(writer_count[chosen])};
      writer_sent[chosen] = writer_count[chosen];
      writer_last_port = chosen;
      while (writer_pending_packet[chosen].size() != 0) begin
        model.counted(t, writer_pending_packet[chosen].pop_front(), writer_pending_k[chosen].pop_front());
      end
    end else if (!writer_hold_all && rng.chance(writer_repeat_pct)) begin
      int p;
      p = rng.range(0, PORTS - 1);
      wrprog_valid = 1'b1;
      wrprog_data = {2'(p), 22'(writer_sent[p])};
    end else begin
      wrprog_valid = 1'b0;
      wrprog_data = 24'(rng.bits(24));
    end
  endfunction

  // Descriptor drivers: once raised, valid stays up until the transfer
  function automatic void drive_descriptors(int t);
    for (int p = 0; p < PORTS; p++) begin
      if (!desc_up[p] && !desc_hold[p] && desc_queue[p].size() != 0 && !rng.chance(desc_gap_pct[p])) desc_up[p] = 1;
      if (desc_up[p]) begin
        desc_valid[p] = 1'b1;
        desc_data[p] = desc_queue[p][0].descriptor();
        if (desc_ready[p] === 1'b1) begin
          model.accept(t, desc_queue[p].pop_front());
          last_accept_cycle[p] = t;
          desc_up[p] = 0;
        end
      end else begin
        desc_valid[p] = 1'b0;
        desc_data[p] = 46'(rng.bits(46));
      end
    end
  endfunction

  function automatic bit next_ready(int p);
    if (ready_hold[p] > 0) ready_hold[p]--;
    else begin
      ready_now[p] = rng.chance(ready_pct[p]);
      ready_hold[p] = rng.range(0, ready_hold_max[p] - 1);
    end
    return ready_now[p];
  endfunction

  // Field rules of the port bus that hold in every cycle
  function automatic void check_fields(int p);
    if (tx_end[p] !== 1'b1 && (tx_empty[p] !== 5'd0 || tx_error[p] !== 1'b0))
      fail($sformatf("port %0d empty %0d error %0d without end", p, tx_empty[p], tx_error[p]));
    if (tx_start[p] !== 1'b1 && tx_meta[p] !== 15'd0)
      fail($sformatf("port %0d meta 0x%04h without start", p, tx_meta[p]));
  endfunction

  function automatic void port_bus(int t, int p);
    egr_word_t seen;
    bit ready;
    bit taken;
    seen = {tx_data[p], tx_start[p], tx_end[p], tx_empty[p], tx_error[p], tx_meta[p]};
    ready = next_ready(p);
    tx_ready[p] = ready;
    model.ready(t, p, ready);
    check_fields(p);
    taken = 0;
    if (tx_valid[p] === 1'b1) begin
      if (port_must_idle[p]) fail($sformatf("port %0d sent a word while disabled", p));
      if (tx_prev_valid[p] && !tx_prev_taken[p] && seen !== tx_prev_word[p])
        fail($sformatf("port %0d word changed before its transfer", p));
      model.check_word(t, p, seen);
      if (ready) begin
        egr_packet done;
        taken = 1;
        done = model.transfer(t, p);
        if (done != null) begin
          if (end_record[p]) end_cycles[p].push_back(t);
          packet_done(done);
        end
      end
    end else begin
      if (tx_valid[p] !== 1'b0) fail($sformatf("port %0d tx_valid unknown", p));
      if (tx_prev_valid[p] && !tx_prev_taken[p]) fail($sformatf("port %0d tx_valid dropped before the transfer", p));
    end
    tx_prev_valid[p] = (tx_valid[p] === 1'b1);
    tx_prev_taken[p] = taken;
    tx_prev_word[p] = seen;
  endfunction

  function automatic void issue_port(int t);
    int position;
    int p;
    if (bufreq_valid !== 1'b1) begin
      if (bufreq_valid !== 1'b0) fail("bufreq_valid unknown");
      return;
    end
    p = int'(bufreq_tag[7:6]);
    if (port_must_idle[p]) fail($sformatf("port %0d issued cell 0x%04h while disabled", p, bufreq_cell));
    position = model.check_issue(t, bufreq_cell, bufreq_tag);
    if (t >= measure_from && t < measure_to) begin
      measure_issues++;
      measure_port[p]++;
    end
    buffer_request(t, bufreq_cell, bufreq_tag, position);
  endfunction

  function automatic void link_port(int t);
    egr_packet owner;
    int i;
    if (link_req_valid !== 1'b1) begin
      if (link_req_valid !== 1'b0) fail("link_req_valid unknown");
      return;
    end
    owner = store.owner[int'(link_req_cell)];
    if (owner != null && port_must_idle[owner.port]) fail($sformatf("port %0d read a link while disabled", owner.port));
    if (link_record) link_record_port.push_back(owner == null ? -1 : owner.port);
    model.check_link(t, link_req_cell);
    i = (t + 4) % 8;
    link_pending[i] = 1;
    link_pending_cycle[i] = t + 4;
    link_pending_value[i] = 16'(store.link[int'(link_req_cell)]);
  endfunction

  // Core reset entry: everything accepted is abandoned, reads in flight return into the reset
  function automatic void enter_core_reset(int t);
    egr_packet abandoned [$];
    model.reset(t, abandoned);
    foreach (abandoned[i]) store.release_packet(abandoned[i]);
    for (int p = 0; p < PORTS; p++) begin
      foreach (desc_queue[p][i]) store.release_packet(desc_queue[p][i]);
      foreach (writer_queue[p][i]) store.release_packet(writer_queue[p][i]);
      desc_queue[p].delete();
      writer_queue[p].delete();
      writer_pending_packet[p].delete();
      writer_pending_k[p].delete();
      writer_count[p] = 0;
      writer_sent[p] = 0;
      writer_wait[p] = 0;
      desc_up[p] = 0;
      tx_prev_valid[p] = 0;
      tx_prev_taken[p] = 0;
      flush_held(t, p);
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < RING; i++)
        if (sched_valid[c][i] && sched_kind[c][i] != BEAT_STALE) begin
          if (sched_kind[c][i] == BEAT_DROP) continue;
          sched_kind[c][i] = BEAT_STALE;
        end
    stale_beats = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < RING; i++)
        if (sched_valid[c][i] && sched_kind[c][i] == BEAT_STALE) stale_beats++;
    drop_port_queue.delete();
    drop_mask_queue.delete();
    core_state = CORE_RESET;
    $display("[%0d] core reset in effect, %0d beats still to return", t, stale_beats);
  endfunction

  function automatic void enter_core_run(int t);
    core_state = CORE_RUN;
    core_quiet = 0;
    run_start_cycle = t;
    $display("[%0d] core reset released, first allowed cycle", t);
  endfunction

  function automatic void track_core_reset(int t);
    if (rst_n !== rst_n_seen) begin
      rst_n_seen = rst_n;
      if (rst_n === 1'b0) begin
        rst_fall_cycle = t;
        reset_enter_cycle = t + 3;
        run_enter_cycle = -1;
        core_quiet = 1;
      end else begin
        run_enter_cycle = t + 3;
      end
    end
    if (t == reset_enter_cycle) enter_core_reset(t);
    if (core_state == CORE_RESET && t == run_enter_cycle) enter_core_run(t);
  endfunction

  function automatic void drive_idle_inputs();
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = 46'(rng.bits(46));
      tx_ready[p] = rng.chance(50);
    end
    wrprog_valid = 1'b0;
    wrprog_data = 24'(rng.bits(24));
  endfunction

  function automatic void drive_scramble();
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = rng.chance(50);
      desc_data[p] = 46'(rng.bits(46));
      tx_ready[p] = rng.chance(50);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      bufret_valid[c] = rng.chance(50);
      bufret_tag[c] = 8'(rng.bits(8));
      bufret_data[c] = rng.wide();
      bufret_error[c] = rng.chance(50);
    end
    wrprog_valid = rng.chance(50);
    wrprog_data = 24'(rng.bits(24));
    link_rsp_next = 16'(rng.bits(16));
    scan_in = 16'(rng.bits(16));
  endfunction

  // Outputs that must be low while the core is in reset
  function automatic void reset_outputs(int t);
    if (bufreq_valid !== 1'b0) fail("bufreq_valid not 0 in core reset");
    if (link_req_valid !== 1'b0) fail("link_req_valid not 0 in core reset");
    for (int p = 0; p < PORTS; p++) begin
      if (tx_valid[p] !== 1'b0) fail($sformatf("tx%0d_valid not 0 in core reset", p));
      if (desc_ready[p] !== 1'b0) fail($sformatf("desc%0d_ready not 0 in core reset", p));
      check_fields(p);
    end
  endfunction

  function automatic void core_cycle();
    int t;
    if (model == null) return;
    t = cyc;
    track_core_reset(t);
    scan_in = 16'(rng.bits(16));
    case (core_state)
      CORE_UNKNOWN: begin
        if (scramble) drive_scramble();
        else begin
          drive_idle_inputs();
          drive_returns(t, 0);
          drive_link(t);
        end
      end
      CORE_RESET: begin
        reset_outputs(t);
        drive_idle_inputs();
        if (run_enter_cycle >= 0 && t > run_enter_cycle - 2 && stale_beats > 0) begin
          for (int c = 0; c < CHANNELS; c++)
            if (sched_valid[c][t % RING]) fail("bench: core reset shorter than the return time of reads in flight");
        end
        drive_returns(t, 0);
        drive_link(t);
      end
      default: begin
        for (int p = 0; p < PORTS; p++) port_bus(t, p);
        issue_port(t);
        link_port(t);
        if (!core_quiet) begin
          for (int p = 0; p < PORTS; p++) if (auto_gen[p] && desc_queue[p].size() < gen_depth) auto_packet(p);
          drive_descriptors(t);
          write_side(t);
        end else if (desc_through_reset) begin
          // Keep offering descriptors until the reset acts
          drive_descriptors(t);
          wrprog_valid = 1'b0;
        end else begin
          for (int p = 0; p < PORTS; p++) begin
            desc_valid[p] = 1'b0;
            desc_up[p] = 0;
          end
          wrprog_valid = 1'b0;
        end
        drive_returns(t, 1);
        drive_link(t);
        model.end_cycle(t);
        if (t == run_start_cycle)
          $display("[%0d] first allowed cycle: descriptors valid %b%b%b%b, write progress word %0s", t, desc_valid[3],
                   desc_valid[2], desc_valid[1], desc_valid[0], wrprog_valid ? $sformatf("0x%06h", wrprog_data) : "none");
      end
    endcase
    model.record_history(t);
  endfunction

  always @(negedge clk) core_cycle();

  // AHB master and register model

  function automatic bit counter_address(logic [11:0] addr);
    return addr >= 12'h100 && addr <= 12'h13C && addr[1:0] == 2'b00;
  endfunction

  function automatic bit mapped_address(logic [11:0] addr);
    return addr == ADDR_ENABLE || addr == ADDR_WEIGHT || counter_address(addr);
  endfunction

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, bit [1:0] trans,
                                  bit sel, int other_wait, int check);
    ahb_op_t op;
    op.id = ahb_next_id;
    ahb_next_id++;
    op.sel = sel;
    op.trans = trans;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.other_wait = other_wait;
    op.expect_error = sel && trans[1] && (size != 3'd2 || addr[1:0] != 2'b00);
    op.check = check;
    ahb_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int ahb_push_read(logic [11:0] addr, int check);
    return ahb_push(0, addr, 32'(rng.bits(32)), 3'd2, 2'b10, 1, 0, check);
  endfunction

  function automatic int ahb_push_write(logic [11:0] addr, logic [31:0] data);
    return ahb_push(1, addr, data, 3'd2, 2'b10, 1, 0, CHECK_VALUE);
  endfunction

  function automatic void ahb_complete(ahb_op_t op, logic [31:0] rdata);
    ahb_result[op.id] = rdata;
    ahb_completed = op.id;
    if (!op.sel || !op.trans[1] || op.expect_error) return;
    if (op.write) begin
      if (op.addr == ADDR_ENABLE) reg_enable = op.wdata[3:0];
      if (op.addr == ADDR_WEIGHT) reg_weight = op.wdata;
      return;
    end
    ahb_reads++;
    if (op.check == CHECK_NONE) return;
    if (op.check == CHECK_ZERO) begin
      if (rdata !== 32'd0) fail($sformatf("AHB read of 0x%03h gave 0x%08h, expected 0 before the first snapshot", op.addr, rdata));
      return;
    end
    if (counter_address(op.addr)) begin
      int p;
      int kind;
      int unsigned wanted;
      p = int'(op.addr[5:4]);
      kind = int'(op.addr[3:2]);
      wanted = model.counter_value(p, kind);
      if (op.check == CHECK_EXACT) begin
        if (rdata !== wanted)
          fail($sformatf("AHB counter 0x%03h (port %0d kind %0d) read 0x%08h, expected 0x%08h", op.addr, p, kind, rdata, wanted));
      end else if (!(model.counter_in_window(cyc, p, kind, rdata, 400) || (rdata == 0 && cyc < counter_zero_until))) begin
        fail($sformatf("AHB counter 0x%03h (port %0d kind %0d) read 0x%08h, no such value in the last 400 cycles (now 0x%08h)",
                       op.addr, p, kind, rdata, wanted));
      end
      if ((kind == DROP_COUNT || kind == ERROR_COUNT) && rdata[31:16] !== 16'd0)
        fail($sformatf("AHB counter 0x%03h upper bits set: 0x%08h", op.addr, rdata));
      return;
    end
    begin
      logic [31:0] wanted;
      if (op.addr == ADDR_ENABLE) wanted = {28'd0, reg_enable};
      else if (op.addr == ADDR_WEIGHT) wanted = reg_weight;
      else wanted = 32'd0;
      if (rdata !== wanted) fail($sformatf("AHB read of 0x%03h gave 0x%08h, expected 0x%08h", op.addr, rdata, wanted));
    end
  endfunction

  function automatic void ahb_abandon();
    if (ahb_data_valid) ahb_completed = ahb_data.id;
    if (ahb_address_valid) ahb_completed = ahb_address.id;
    ahb_data_valid = 0;
    ahb_address_valid = 0;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = rng.chance(50);
    ahb_htrans = rng.chance(50) ? 2'b00 : 2'b01;
    ahb_hwrite = rng.chance(50);
    ahb_hsize = 3'(rng.bits(3));
    ahb_haddr = 12'(rng.bits(12));
    ahb_hwdata = 32'(rng.bits(32));
  endfunction

  function automatic void ahb_cycle();
    logic s_ready;
    logic s_resp;
    logic [31:0] s_rdata;
    bit ready_now_bus;
    int h;
    if (model == null) return;
    h = hcyc;
    s_ready = ahb_hreadyout;
    s_resp = ahb_hresp;
    s_rdata = ahb_hrdata;

    // Apply fabric reset requests
    if (fab_assert_request) begin
      fab_assert_request = 0;
      hresetn = 1'b0;
      fab_state = FAB_RESET;
      fab_acted_from = h + 1;
      reg_enable = 4'hF;
      reg_weight = 32'h0101_0101;
      ahb_abandon();
    end
    if (fab_state != FAB_RUN && fab_release_request) begin
      fab_release_request = 0;
      hresetn = 1'b1;
      fab_state = FAB_RUN;
      ahb_ready_last = 1;
      ahb_address_valid = 0;
      counter_zero_until = cyc + 400;
      $display("[%0d] fabric reset released", cyc);
    end else if (fab_state != FAB_RUN) begin
      if (fab_state == FAB_RESET && h >= fab_acted_from && (s_ready !== 1'b1 || s_resp !== 1'b0))
        fail($sformatf("AHB hreadyout %b hresp %b in fabric reset", s_ready, s_resp));
      if (scramble) begin
        ahb_drive_idle();
        ahb_hsel = rng.chance(50);
        ahb_htrans = 2'(rng.bits(2));
        ahb_hready = rng.chance(80) ? s_ready : rng.chance(50);
      end else if (ahb_poke_in_reset) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_haddr = rng.chance(50) ? ADDR_ENABLE : ADDR_WEIGHT;
        ahb_hwdata = 32'd0;
        ahb_hready = 1'b1;
      end else begin
        ahb_drive_idle();
        ahb_hready = 1'b1;
      end
      return;
    end

    // Data phase
    if (ahb_ready_last) begin
      ahb_data = ahb_address;
      ahb_data_valid = ahb_address_valid;
      ahb_data_cycles = 0;
    end else begin
      ahb_data_cycles++;
    end
    ready_now_bus = 1;
    if (ahb_data_valid && ahb_data.sel && ahb_data.trans[1]) begin
      if (ahb_data.expect_error && ahb_data_cycles == 0) begin
        if (s_ready !== 1'b0 || s_resp !== 1'b1)
          fail($sformatf("AHB 0x%03h size %0d: first ERROR cycle shows hreadyout %b hresp %b", ahb_data.addr, ahb_data.size,
                         s_ready, s_resp));
      end else if (ahb_data.expect_error) begin
        if (s_ready !== 1'b1 || s_resp !== 1'b1)
          fail($sformatf("AHB 0x%03h size %0d: second ERROR cycle shows hreadyout %b hresp %b", ahb_data.addr, ahb_data.size,
                         s_ready, s_resp));
      end else if (s_ready !== 1'b1 || s_resp !== 1'b0) begin
        fail($sformatf("AHB 0x%03h: expected OKAY with no wait state, hreadyout %b hresp %b", ahb_data.addr, s_ready, s_resp));
      end
      ready_now_bus = (s_ready === 1'b1) || ahb_data_cycles > 3;
      if (ready_now_bus) ahb_complete(ahb_data, s_rdata);
    end else begin
      if (s_ready !== 1'b1 || s_resp !== 1'b0)
        fail($sformatf("AHB slave not addressed shows hreadyout %b hresp %b", s_ready, s_resp));
      if (ahb_data_valid && !ahb_data.sel && ahb_data.trans[1]) ready_now_bus = ahb_data_cycles >= ahb_data.other_wait;
      if (ahb_data_valid && ready_now_bus) ahb_complete(ahb_data, s_rdata);
    end

    // Address phase
    if (ahb_ready_last) begin
      if (ahb_queue.size() != 0) begin
        ahb_address = ahb_queue.pop_front();
        ahb_address_valid = 1;
      end else begin
        ahb_address_valid = 0;
      end
    end
    if (ahb_address_valid) begin
      ahb_hsel = ahb_address.sel;
      ahb_htrans = ahb_address.trans;
      ahb_hwrite = ahb_address.write;
      ahb_hsize = ahb_address.size;
      ahb_haddr = ahb_address.addr;
    end else begin
      ahb_drive_idle();
    end
    ahb_hwdata = (ahb_data_valid && ahb_data.write) ? ahb_data.wdata : 32'(rng.bits(32));
    ahb_hready = ready_now_bus;
    ahb_ready_last = ready_now_bus;
  endfunction

  always @(negedge hclk) ahb_cycle();

  // Test helpers

  // Return just after an edge, once cyc names the cycle that has started
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  task automatic ahb_wait(int id);
    while (ahb_completed < id) @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    int id;
    id = ahb_push_write(addr, data);
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = ahb_push_read(addr, CHECK_VALUE);
    ahb_wait(id);
    data = ahb_result[id];
  endtask

  task automatic ahb_check(logic [11:0] addr);
    logic [31:0] data;
    ahb_read(addr, data);
  endtask

  task automatic wait_config();
    wait_cycles(CONFIG_WAIT);
  endtask

  task automatic set_enable(logic [3:0] value);
    ahb_write(ADDR_ENABLE, {28'd0, value});
    wait_config();
  endtask

  task automatic set_weight(logic [31:0] value);
    ahb_write(ADDR_WEIGHT, value);
    wait_config();
  endtask

  // Reset pins are moved away from the clk edges
  task automatic core_reset_assert();
    reset_offset = 0.15 + 0.25 * real'(rng.range(0, 100)) / 100.0;
    @(posedge clk);
    #(clk_period * reset_offset);
    rst_n = 1'b0;
    while (core_state != CORE_RESET) @(posedge clk);
  endtask

  task automatic core_reset_release(int length);
    forever begin
      @(posedge clk);
      #(clk_period * reset_offset);
      if (cyc >= rst_fall_cycle + length) break;
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_core_run();
    while (core_state != CORE_RUN) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    core_reset_release(length);
    wait_core_run();
  endtask

  // hresetn moves on the hclk falling edge, so edges sample it cleanly
  task automatic fabric_reset_assert();
    @(posedge hclk);
    fab_assert_request = 1;
    @(negedge hclk);
    #0.5;
  endtask

  // Release after length rising edges have sampled hresetn low
  task automatic fabric_reset_release(int length);
    repeat (length) @(posedge hclk);
    fab_release_request = 1;
    @(negedge hclk);
    #0.5;
  endtask

  task automatic fabric_reset(int length);
    fabric_reset_assert();
    fabric_reset_release(length);
  endtask

  task automatic bring_up();
    $display("[%0d] bring-up: both resets from time 0", cyc);
    fabric_reset_release(3);
    core_reset_release(80);
    wait_core_run();
  endtask

  function automatic bit everything_idle();
    if (!model.all_idle() || stale_beats != 0 || drop_port_queue.size() != 0) return 0;
    for (int p = 0; p < PORTS; p++)
      if (desc_queue[p].size() != 0 || writer_queue[p].size() != 0 || held[p].size() != 0) return 0;
    return 1;
  endfunction

  task automatic drain(int limit);
    int start;
    start = cyc;
    for (int p = 0; p < PORTS; p++) auto_gen[p] = 0;
    while (!everything_idle()) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        for (int p = 0; p < PORTS; p++)
          $display("    %s, %0d descriptors not accepted, %0d cut-through packets unstored, %0d held", model.port_state(p),
                   desc_queue[p].size(), writer_queue[p].size(), held[p].size());
        return;
      end
    end
    $display("[%0d] drained after %0d cycles, %0d packets done", cyc, cyc - start, packets_done);
  endtask

  task automatic wait_port_idle(int p, int limit);
    int start;
    start = cyc;
    while (!(model.port_idle(p) && desc_queue[p].size() == 0 && writer_queue[p].size() == 0)) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("port %0d did not drain within %0d cycles: %s", p, limit, model.port_state(p)));
        return;
      end
    end
  endtask

  // Counters against the scoreboard once traffic is quiet
  task automatic check_counters();
    int id;
    wait_cycles(CONFIG_WAIT);
    for (int p = 0; p < PORTS; p++)
      for (int kind = 0; kind < 4; kind++) id = ahb_push_read(12'h100 + 12'(16 * p + 4 * kind), CHECK_EXACT);
    ahb_wait(id);
    $display("[%0d] counters checked: %0d/%0d/%0d/%0d %0d/%0d/%0d/%0d %0d/%0d/%0d/%0d %0d/%0d/%0d/%0d (packets/cells/drops/errors)",
             cyc, model.counter_value(0, 0), model.counter_value(0, 1), model.counter_value(0, 2), model.counter_value(0, 3),
             model.counter_value(1, 0), model.counter_value(1, 1), model.counter_value(1, 2), model.counter_value(1, 3),
             model.counter_value(2, 0), model.counter_value(2, 1), model.counter_value(2, 2), model.counter_value(2, 3),
             model.counter_value(3, 0), model.counter_value(3, 1), model.counter_value(3, 2), model.counter_value(3, 3));
  endtask

  // Counter reads in mid-traffic, each against the values of the last cycles
  function automatic void sample_counters();
    int id;
    for (int p = 0; p < PORTS; p++)
      for (int kind = 0; kind < 4; kind++) id = ahb_push_read(12'h100 + 12'(16 * p + 4 * kind), CHECK_VALUE);
  endfunction

  function automatic void measure(int from, int to);
    measure_from = from;
    measure_to = to;
    measure_issues = 0;
    for (int p = 0; p < PORTS; p++) measure_port[p] = 0;
  endfunction

  function automatic void latency_case_start();
    model.latency_case_max = 0;
    model.latency_case_count = 0;
  endfunction

  function automatic void latency_case_report(string label);
    $display("[%0d] %s: largest latency %0d over %0d next-in-order beats", cyc, label, model.latency_case_max,
             model.latency_case_count);
  endfunction

  task automatic finish_bench();
    int id;
    id = ahb_next_id;
    $display("[%0d] next-in-order beats measured: %0d, largest latency %0d (port %0d, beat cycle %0d)", cyc,
             model.latency_count, model.latency_max, model.latency_worst_port, model.latency_worst_cycle);
    $display("[%0d] packets %0d, AHB reads %0d", cyc, packets_done, ahb_reads);
    if (model.latency_count > 0) $display("FIGURE return_latency %0d", model.latency_max);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "rance_egr_tests.svh"

  // Start-up
  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed));
    store = new(rng);
    model = new(store);
    cyc = 0;
    hcyc = 0;
    packet_id = 0;
    packets_done = 0;
    for (int p = 0; p < PORTS; p++) port_packets[p] = 0;
    core_state = CORE_UNKNOWN;
    scramble = (test_name == "reset_sweep");
    rst_n = scramble ? 1'b1 : 1'b0;
    hresetn = scramble ? 1'b1 : 1'b0;
    rst_n_seen = rst_n;
    rst_fall_cycle = 0;
    reset_enter_cycle = scramble ? -1 : 3;
    run_enter_cycle = -1;
    run_start_cycle = 0;
    core_quiet = 1;
    reset_offset = 0.25;
    fab_state = scramble ? FAB_UNKNOWN : FAB_RESET;
    fab_acted_from = 1;
    fab_assert_request = 0;
    fab_release_request = 0;
    ahb_poke_in_reset = 0;
    ahb_address_valid = 0;
    ahb_data_valid = 0;
    ahb_ready_last = 1;
    ahb_next_id = 1;
    ahb_completed = 0;
    ahb_reads = 0;
    reg_enable = 4'hF;
    reg_weight = 32'h0101_0101;
    counter_zero_until = 0;
    stale_beats = 0;
    writer_last_port = 0;
    writer_hold_all = 0;
    link_record = 0;
    desc_through_reset = 0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    link_rsp_next = 16'd0;
    wrprog_valid = 1'b0;
    wrprog_data = 24'd0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'd0;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      bufret_valid[c] = 1'b0;
      bufret_tag[c] = 8'd0;
      bufret_error[c] = 1'b0;
      bufret_data[c] = 256'd0;
      for (int i = 0; i < RING; i++) sched_valid[c][i] = 0;
    end
    for (int i = 0; i < 8; i++) link_pending[i] = 0;
    for (int p = 0; p < PORTS; p++) begin
      tx_ready[p] = 1'b0;
      desc_valid[p] = 1'b0;
      desc_data[p] = 46'd0;
      desc_up[p] = 0;
      desc_hold[p] = 0;
      end_record[p] = 0;
      writer_count[p] = 0;
      writer_sent[p] = 0;
      writer_wait[p] = 0;
      tx_prev_valid[p] = 0;
      tx_prev_taken[p] = 0;
      last_accept_cycle[p] = -1;
    end
    default_knobs();
    measure(-1, -1);
    watchdog_cycles = (test_name == "port_rate") ? 130000 : 60000;
    $display("test %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    fork
      begin
        #(clk_period * watchdog_cycles);
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "max_length": test_max_length();
      "latency": test_latency();
      "cut_through": test_cut_through();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "random": test_random();
      "link_reuse": test_link_reuse();
      "port_rate": test_port_rate();
      default: begin
        $display("ERROR unknown test %s", test_name);
        model.errors++;
      end
    endcase
    finish_bench();
  end

endmodule
