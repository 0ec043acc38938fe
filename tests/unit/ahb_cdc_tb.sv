// AHB registers and crossings unit test

`timescale 1ns/100fs

module ahb_cdc_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SLOW_CLK_PERIOD = 5.3;
  localparam int CORE_RESET_CYCLES = 72;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam logic [35:0] CONFIG_RESET = 36'h01010101f;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } transfer_t;

  // Clocks of unrelated periods
  // The core clock can be slowed below hclk to prove that the handshakes do not rely on the ratio.
  logic clk;
  logic hclk;
  logic slow_core = 1'b0;
  real  core_period = CLK_PERIOD;

  initial begin
    clk = 1'b0;
    forever begin
      if (slow_core) begin
        #(SLOW_CLK_PERIOD / 2.0);
      end else begin
        #(CLK_PERIOD / 2.0);
      end
      clk = ~clk;
    end
  end

  // Stop hclk low after its next falling edge while hclk_stop is 1
  // It restarts with a rising edge as hclk_stop falls, at any phase, but never less than half a period after its fall.
  logic hclk_stop = 1'b0;

  initial begin
    hclk = 1'b0;
    #1.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      wait (!hclk_stop);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // Design under test, wired as in the top level
  logic             rst_n;
  logic             hresetn;
  logic             scan_en;
  logic             ahb_hsel;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [11:0]      ahb_haddr;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             other_wait;
  logic             reset_n;
  logic             cfg_valid;
  logic [3:0]       port_enable;
  logic [3:0][7:0]  port_weight;
  logic [3:0]       issue_port;
  logic [3:0]       pkt_done;
  logic [3:0]       pkt_error;
  logic [3:0][2:0]  drop_beats;
  logic [3:0]       reg_port_enable;
  logic [3:0][7:0]  reg_port_weight;
  logic [3:0][31:0] reg_packet_count;
  logic [3:0][31:0] reg_cell_count;
  logic [3:0][15:0] reg_drop_count;
  logic [3:0][15:0] reg_error_count;

  assign ahb_hready = ahb_hreadyout & !other_wait;

  egr_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  egr_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .reg_port_enable  (reg_port_enable),
    .reg_port_weight  (reg_port_weight),
    .reg_packet_count (reg_packet_count),
    .reg_cell_count   (reg_cell_count),
    .reg_drop_count   (reg_drop_count),
    .reg_error_count  (reg_error_count)
  );

  egr_cfg_sync u_cfg_sync (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .reg_port_enable (reg_port_enable),
    .reg_port_weight (reg_port_weight),
    .clk             (clk),
    .reset_n         (reset_n),
    .cfg_valid       (cfg_valid),
    .port_enable     (port_enable),
    .port_weight     (port_weight)
  );

  egr_count_sync u_count_sync (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .issue_port       (issue_port),
    .pkt_done         (pkt_done),
    .pkt_error        (pkt_error),
    .drop_beats       (drop_beats),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .reg_packet_count (reg_packet_count),
    .reg_cell_count   (reg_cell_count),
    .reg_drop_count   (reg_drop_count),
    .reg_error_count  (reg_error_count)
  );

  // Failure count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Sample the resets as the flops see them
  logic hresetn_at_edge;
  logic reset_n_at_edge;

  always @(posedge hclk) begin
    hresetn_at_edge <= hresetn;
  end

  always @(posedge clk) begin
    reset_n_at_edge <= reset_n;
  end

  // Drive core events and keep the counter model
  // Events set at a falling edge are counted at the next rising edge, so the model applies them
  // at the falling edge after it, with the reset that edge saw.
  int              traffic = 0;
  int              inject_port = -1;
  real             inject_time = 0.0;
  logic [3:0][31:0] model_packet;
  logic [3:0][31:0] model_cell;
  logic [3:0][15:0] model_drop;
  logic [3:0][15:0] model_error;
  logic [383:0]     count_history [512];
  int               history_index = 0;

  initial begin
    model_packet = '0;
    model_cell = '0;
    model_drop = '0;
    model_error = '0;
    issue_port = '0;
    pkt_done = '0;
    pkt_error = '0;
    drop_beats = '0;
  end

  always @(negedge clk) begin
    if (!reset_n_at_edge) begin
      model_packet = '0;
      model_cell = '0;
      model_drop = '0;
      model_error = '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        model_packet[p] = model_packet[p] + {31'd0, pkt_done[p]};
        model_cell[p] = model_cell[p] + {31'd0, issue_port[p]};
        model_drop[p] = model_drop[p] + {13'd0, drop_beats[p]};
        model_error[p] = model_error[p] + {15'd0, pkt_done[p] & pkt_error[p]};
      end
    end
    count_history[9'(history_index)] = {model_packet, model_cell, model_drop, model_error};
    history_index++;

    issue_port = '0;
    pkt_done = '0;
    pkt_error = '0;
    drop_beats = '0;
    if (traffic == 1) begin
      if ($urandom_range(0, 3) != 0) begin
        issue_port[$urandom_range(0, 3)] = 1'b1;
      end
      pkt_done = 4'($urandom_range(0, 15) & $urandom_range(0, 15));
      pkt_error = 4'($urandom_range(0, 15));
      for (int p = 0; p < 4; p++) begin
        if ($urandom_range(0, 7) == 0) begin
          drop_beats[p] = 3'($urandom_range(1, 4));
        end
      end
    end else if (inject_port >= 0) begin
      pkt_done[inject_port] = 1'b1;
      inject_time = $realtime;
      inject_port = -1;
    end else if (traffic == 2) begin
      for (int p = 0; p < 4; p++) begin
        drop_beats[p] = 3'd4;
      end
    end
  end

  // Check every new counter copy against the model history
  logic [383:0] copy_last = '0;
  int           copy_updates = 0;

  function automatic logic [383:0] copy_vector();
    return {reg_packet_count, reg_cell_count, reg_drop_count, reg_error_count};
  endfunction

  always @(negedge hclk) begin
    logic [383:0] copy_now;
    logic         found;
    copy_now = copy_vector();
    if (!hresetn_at_edge) begin
      if (copy_now != '0) begin
        fail("counter copy not cleared by hresetn");
      end
    end else if (copy_now != copy_last) begin
      found = 1'b0;
      for (int age = 0; age < 512 && age < history_index; age++) begin
        if (count_history[9'(history_index - 1 - age)] == copy_now) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail("counter copy matches no recent counter state");
      end
      copy_updates++;
    end
    copy_last = copy_now;
  end

  // Check the age of the counter copy in every hclk cycle
  // A read returns the copy at its address phase, so a copy at most 16 hclk cycles old counts every event
  // 16 hclk cycles before the read and none after it. The check rests for 16 hclk cycles after a reset or a
  // stop of either clock, and while the core clock is slowed, because the history is kept in clk cycles.
  localparam int AGE_LIMIT = int'(16.0 * HCLK_PERIOD / CLK_PERIOD);
  real age_check_from = 0.0;
  int  age_max = 0;

  always @(negedge clk) begin
    if (!reset_n_at_edge || slow_core || hclk_stop) begin
      age_check_from = $realtime + 16.0 * HCLK_PERIOD;
    end
  end

  always @(negedge hclk) begin
    logic [383:0] copy_now;
    int           age;
    copy_now = copy_vector();
    if (!hresetn_at_edge) begin
      age_check_from = $realtime + 16.0 * HCLK_PERIOD;
    end else if ($realtime >= age_check_from) begin
      age = -1;
      for (int back = 0; back <= AGE_LIMIT && back < history_index; back++) begin
        if (count_history[9'(history_index - 1 - back)] == copy_now) begin
          age = back;
          break;
        end
      end
      if (age < 0) begin
        fail($sformatf("counter copy more than %0d clk cycles (16 hclk cycles) old", AGE_LIMIT));
      end else if (age > age_max) begin
        age_max = age;
      end
    end
  end

  // Check every new core configuration against recent register values
  logic [35:0] register_history [64];
  int          register_index = 0;
  logic [35:0] core_last = CONFIG_RESET;
  int          core_updates = 0;

  always @(negedge hclk) begin
    register_history[6'(register_index)] = {reg_port_weight, reg_port_enable};
    register_index++;
  end

  always @(negedge clk) begin
    logic [35:0] core_now;
    logic        found;
    core_now = {port_weight, port_enable};
    if (!reset_n_at_edge) begin
      if (core_now != CONFIG_RESET || cfg_valid) begin
        fail("core configuration not reset");
      end
    end else if (core_now != core_last) begin
      found = 1'b0;
      for (int age = 0; age < 64 && age < register_index; age++) begin
        if (register_history[6'(register_index - 1 - age)] == core_now) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("core configuration %09h was never in the registers", core_now));
      end
      if (!cfg_valid) begin
        fail("core configuration changed without cfg_valid");
      end
      core_updates++;
    end
    core_last = core_now;
  end

  // Check the first configuration that the core takes after a core reset
  // It must be the registers as they stood in some hclk cycle after the end of the reset, so every write made
  // before the end is in it. A write made after the end may come with the next transfer.
  logic taken_since_reset = 1'b1;
  int   taken_after_reset = 0;
  int   reset_end_index = 0;

  always @(negedge clk) begin
    logic found;
    if (!reset_n_at_edge) begin
      taken_since_reset = 1'b0;
      reset_end_index = register_index;
    end else if (cfg_valid && !taken_since_reset) begin
      taken_since_reset = 1'b1;
      taken_after_reset++;
      found = 1'b0;
      for (int index = reset_end_index; index < register_index; index++) begin
        if (register_index - index <= 64 && register_history[6'(index)] == {port_weight, port_enable}) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("core took configuration %09h after a core reset, not in the registers since the reset ended",
                       {port_weight, port_enable}));
      end
    end
  end

  // Check held data against its handshake
  // Held data may move only while its own handshake is idle, and never in the cycle before
  // the other domain captures it.
  real held_change_time = 0.0;
  real snapshot_change_time = 0.0;
  real capture_time = -100.0;
  real copy_time = -100.0;
  real copy_gap_min = 1.0e9;

  // Note when each held register last moved
  real          clk_edge_time = 0.0;
  real          hclk_edge_time = 0.0;
  logic [35:0]  held_seen = '0;
  logic [383:0] snapshot_seen = '0;
  logic         request_seen = 1'b0;
  logic         acknowledge_seen = 1'b0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edge_time = $realtime;
  end

  always @(negedge hclk) begin
    if (u_cfg_sync.held != held_seen) begin
      held_change_time = hclk_edge_time;
      if (request_seen) begin
        fail("held configuration moved while the request was up");
      end
      if (capture_time >= held_change_time && capture_time - held_change_time < core_period) begin
        fail("core captured the held configuration just after it moved");
      end
    end
    held_seen = u_cfg_sync.held;
    request_seen = u_cfg_sync.request;
  end

  always @(negedge clk) begin
    logic [383:0] snapshot_now;
    snapshot_now = {u_count_sync.snapshot_packet_count, u_count_sync.snapshot_cell_count,
                    u_count_sync.snapshot_drop_count, u_count_sync.snapshot_error_count};
    if (snapshot_now != snapshot_seen) begin
      snapshot_change_time = clk_edge_time;
      if (acknowledge_seen) begin
        fail("snapshot moved while the acknowledge was up");
      end
      if (copy_time >= snapshot_change_time && copy_time - snapshot_change_time < HCLK_PERIOD) begin
        fail("hclk copied the snapshot just after it moved");
      end
      if (copy_time >= snapshot_change_time && copy_time - snapshot_change_time < copy_gap_min) begin
        copy_gap_min = copy_time - snapshot_change_time;
      end
    end
    snapshot_seen = snapshot_now;
    acknowledge_seen = u_count_sync.acknowledge;
  end

  always @(posedge clk) begin
    if (reset_n && u_cfg_sync.capture) begin
      capture_time = $realtime;
      if ($realtime - held_change_time < core_period) begin
        fail("core captured the held configuration while it moved");
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn && u_count_sync.copy) begin
      copy_time = $realtime;
      if ($realtime - snapshot_change_time < HCLK_PERIOD) begin
        fail("hclk copied the snapshot while it moved");
      end
      if ($realtime - snapshot_change_time < copy_gap_min) begin
        copy_gap_min = $realtime - snapshot_change_time;
      end
    end
  end

  // Check the response sequence of the slave
  logic hreadyout_last = 1'b1;

  always @(negedge hclk) begin
    if (!hresetn_at_edge) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0) begin
        fail("slave outputs not idle in reset");
      end
    end else begin
      if (!ahb_hreadyout && !ahb_hresp) begin
        fail("wait state without ERROR");
      end
      if (!hreadyout_last && !(ahb_hreadyout && ahb_hresp)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (hreadyout_last && ahb_hreadyout && ahb_hresp) begin
        fail("ERROR response without its first cycle");
      end
    end
    hreadyout_last = ahb_hreadyout;
  end

  // Measure the end of a core reset to the first copy of a snapshot taken after it
  // Only resets with hclk running, hresetn high and the core clock at speed count.
  real  core_reset_end = 0.0;
  logic core_reset_copy_due = 1'b0;
  real  core_reset_copy_max = 0.0;
  real  snapshot_time = 0.0;

  always @(posedge clk) begin
    if (reset_n && u_count_sync.capture) begin
      snapshot_time = $realtime;
    end
  end

  always @(negedge clk) begin
    if (!reset_n_at_edge) begin
      core_reset_end = $realtime;
      core_reset_copy_due = 1'b1;
    end
    if (slow_core || hclk_stop) begin
      core_reset_copy_due = 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_copy_due = 1'b0;
    end else if (core_reset_copy_due && u_count_sync.copy && snapshot_time > core_reset_end) begin
      core_reset_copy_due = 1'b0;
      if ($realtime - core_reset_end > core_reset_copy_max) begin
        core_reset_copy_max = $realtime - core_reset_end;
      end
    end
  end

  // Measure the configuration handshake
  logic measure = 1'b0;
  real  request_rise_time = 0.0;
  real  request_fall_time = 0.0;
  real  acknowledge_rise_time = 0.0;
  real  acknowledge_fall_time = 0.0;
  real  round_trip_min = 1.0e9;
  real  round_trip_max = 0.0;
  real  to_core_min = 1.0e9;
  real  to_core_max = 0.0;
  real  to_fabric_min = 1.0e9;
  real  to_fabric_max = 0.0;
  real  release_min = 1.0e9;
  real  release_max = 0.0;
  real  restart_min = 1.0e9;
  real  restart_max = 0.0;

  always @(posedge u_cfg_sync.request) begin
    if (measure && request_rise_time > 0.0) begin
      round_trip_min = ($realtime - request_rise_time < round_trip_min) ? $realtime - request_rise_time : round_trip_min;
      round_trip_max = ($realtime - request_rise_time > round_trip_max) ? $realtime - request_rise_time : round_trip_max;
      restart_min = ($realtime - acknowledge_fall_time < restart_min) ? $realtime - acknowledge_fall_time : restart_min;
      restart_max = ($realtime - acknowledge_fall_time > restart_max) ? $realtime - acknowledge_fall_time : restart_max;
    end
    request_rise_time = $realtime;
  end

  always @(posedge u_cfg_sync.acknowledge) begin
    if (measure) begin
      to_core_min = ($realtime - request_rise_time < to_core_min) ? $realtime - request_rise_time : to_core_min;
      to_core_max = ($realtime - request_rise_time > to_core_max) ? $realtime - request_rise_time : to_core_max;
    end
    acknowledge_rise_time = $realtime;
  end

  always @(negedge u_cfg_sync.request) begin
    if (measure) begin
      to_fabric_min = ($realtime - acknowledge_rise_time < to_fabric_min) ? $realtime - acknowledge_rise_time : to_fabric_min;
      to_fabric_max = ($realtime - acknowledge_rise_time > to_fabric_max) ? $realtime - acknowledge_rise_time : to_fabric_max;
    end
    request_fall_time = $realtime;
  end

  always @(negedge u_cfg_sync.acknowledge) begin
    if (measure) begin
      release_min = ($realtime - request_fall_time < release_min) ? $realtime - request_fall_time : release_min;
      release_max = ($realtime - request_fall_time > release_max) ? $realtime - request_fall_time : release_max;
    end
    acknowledge_fall_time = $realtime;
  end

  // Bus master with a register shadow
  logic [3:0]  shadow_enable = 4'hf;
  logic [31:0] shadow_weight = 32'h01010101;
  logic [31:0] read_results [$];
  int          transfers_done = 0;
  int          errors_seen = 0;

  function automatic logic word_transfer(input transfer_t t);
    return (t.size == 3'b010) && (t.addr[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    logic [1:0] port;
    port = addr[5:4];
    if (addr[11:2] == 10'h000) begin
      return {28'd0, shadow_enable};
    end
    if (addr[11:2] == 10'h001) begin
      return shadow_weight;
    end
    if (addr[11:6] == 6'h04) begin
      case (addr[3:2])
        2'd0: return reg_packet_count[port];
        2'd1: return reg_cell_count[port];
        2'd2: return {16'd0, reg_drop_count[port]};
        default: return {16'd0, reg_error_count[port]};
      endcase
    end
    return '0;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
  endtask

  // Run queued transfers back to back from a falling hclk edge
  // One process serves every caller, which keeps the compiled bench small.
  transfer_t list_pending[$];
  logic      sequence_busy = 1'b0;

  initial begin
    int          next;
    int          waits;
    logic        in_data;
    transfer_t   data_phase;
    logic [31:0] expected;
    forever begin
      wait (sequence_busy);
      next = 0;
      waits = 0;
      in_data = 1'b0;
      data_phase = '0;
      expected = '0;
      read_results.delete();
      forever begin
        if (next < list_pending.size()) begin
          ahb_hsel = list_pending[next].sel;
          ahb_htrans = list_pending[next].trans;
          ahb_hwrite = list_pending[next].write;
          ahb_hsize = list_pending[next].size;
          ahb_haddr = list_pending[next].addr;
        end else begin
          drive_idle();
        end
        ahb_hwdata = (in_data && data_phase.write) ? data_phase.wdata : 32'h0;

        if (ahb_hready) begin
          if (in_data) begin
            if (ahb_hresp != !word_transfer(data_phase)) begin
              fail($sformatf("response %0d for size %0d address %03h", ahb_hresp, data_phase.size, data_phase.addr));
            end
            if (waits != (word_transfer(data_phase) ? 0 : 1)) begin
              fail($sformatf("%0d wait states for address %03h", waits, data_phase.addr));
            end
            if (!data_phase.write && word_transfer(data_phase)) begin
              if (ahb_hrdata != expected) begin
                fail($sformatf("read %03h gave %08h, expected %08h", data_phase.addr, ahb_hrdata, expected));
              end
              read_results.push_back(ahb_hrdata);
            end
            if (ahb_hresp) begin
              errors_seen++;
            end
            transfers_done++;
          end
          in_data = 1'b0;
          waits = 0;
          if (next < list_pending.size()) begin
            if (list_pending[next].sel && list_pending[next].trans[1]) begin
              in_data = 1'b1;
              data_phase = list_pending[next];
              expected = expected_read(data_phase.addr);
              if (data_phase.write && word_transfer(data_phase)) begin
                if (data_phase.addr[11:2] == 10'h000) begin
                  shadow_enable = data_phase.wdata[3:0];
                end
                if (data_phase.addr[11:2] == 10'h001) begin
                  shadow_weight = data_phase.wdata;
                end
              end
            end
            next++;
          end
        end else begin
          waits++;
        end

        if (next >= list_pending.size() && !in_data) begin
          break;
        end
        @(negedge hclk);
      end
      sequence_busy = 1'b0;
    end
  end

  task automatic ahb_sequence(input transfer_t list[$]);
    list_pending = list;
    sequence_busy = 1'b1;
    wait (!sequence_busy);
  endtask

  function automatic transfer_t make_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    transfer_t t;
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.write = write;
    t.size = 3'b010;
    t.addr = addr;
    t.wdata = wdata;
    return t;
  endfunction

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    transfer_t list[$];
    list.push_back(make_transfer(1'b0, addr, 32'h0));
    @(negedge hclk);
    ahb_sequence(list);
    rdata = read_results[0];
  endtask

  function automatic transfer_t random_transfer();
    transfer_t t;
    int        pick;
    t.sel = ($urandom_range(0, 15) != 0);
    pick = $urandom_range(0, 9);
    t.trans = (pick < 6) ? 2'b10 : (pick < 8) ? 2'b11 : (pick < 9) ? 2'b00 : 2'b01;
    t.write = 1'($urandom_range(0, 1));
    t.size = ($urandom_range(0, 5) == 0) ? 3'($urandom_range(0, 7)) : 3'b010;
    pick = $urandom_range(0, 9);
    case (pick)
      0, 1, 2: t.addr = 12'h000;
      3, 4: t.addr = 12'h004;
      5: t.addr = 12'($urandom_range(0, 4095)) & 12'hffc;
      6: t.addr = ($urandom_range(0, 1) == 1) ? 12'h140 : 12'h008;
      default: t.addr = 12'h100 + 12'($urandom_range(0, 15) * 4);
    endcase
    if ($urandom_range(0, 7) == 0) begin
      t.addr[1:0] = 2'($urandom_range(0, 3));
    end
    t.wdata = $urandom();
    return t;
  endfunction

  // Wait until the core copy shows the shadow registers
  real config_latency_min = 1.0e9;
  real config_latency_max = 0.0;

  task automatic wait_core_config(input real start, input real limit, input string what);
    while (!(cfg_valid && {port_weight, port_enable} == {shadow_weight, shadow_enable})) begin
      @(negedge clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: core configuration %09h, registers %09h after %0.1f ns", what, {port_weight, port_enable}, {shadow_weight, shadow_enable}, $realtime - start));
        break;
      end
    end
  endtask

  // Program a random configuration and wait for the core
  task automatic program_config(input logic measure_latency);
    transfer_t list[$];
    real       start;
    logic [3:0]  enable;
    logic [31:0] weight;
    do begin
      enable = 4'($urandom_range(0, 15));
      weight = $urandom();
    end while ({weight, enable} == {shadow_weight, shadow_enable} || {weight, enable} == CONFIG_RESET);
    list.push_back(make_transfer(1'b1, 12'h000, {28'($urandom()), enable}));
    list.push_back(make_transfer(1'b1, 12'h004, weight));
    @(negedge hclk);
    ahb_sequence(list);
    @(posedge hclk);
    start = $realtime;
    wait_core_config(start, slow_core ? 200.0 : 16.0 * HCLK_PERIOD, "program");
    if (measure_latency) begin
      config_latency_min = ($realtime - start < config_latency_min) ? $realtime - start : config_latency_min;
      config_latency_max = ($realtime - start > config_latency_max) ? $realtime - start : config_latency_max;
    end
  endtask

  // Stop events, let the snapshot settle and compare every counter
  task automatic check_counters_exact(input string what);
    transfer_t list[$];
    int        saved;
    saved = traffic;
    traffic = 0;
    repeat (slow_core ? 40 : 16) @(negedge hclk);
    for (int address = 'h100; address < 'h140; address += 4) begin
      list.push_back(make_transfer(1'b0, 12'(address), 32'h0));
    end
    @(negedge hclk);
    ahb_sequence(list);
    if (copy_vector() != {model_packet, model_cell, model_drop, model_error}) begin
      fail($sformatf("%s: counter copy differs from the model", what));
    end
    for (int index = 0; index < 16; index++) begin
      logic [1:0] port;
      port = 2'(index / 4);
      case (index % 4)
        0: if (read_results[index] != model_packet[port]) fail($sformatf("%s: PKT_COUNT_%0d", what, port));
        1: if (read_results[index] != model_cell[port]) fail($sformatf("%s: CELL_COUNT_%0d", what, port));
        2: if (read_results[index] != {16'd0, model_drop[port]}) fail($sformatf("%s: DROP_COUNT_%0d", what, port));
        default: if (read_results[index] != {16'd0, model_error[port]}) fail($sformatf("%s: ERROR_COUNT_%0d", what, port));
      endcase
    end
    traffic = saved;
  endtask

  // Assert hresetn and reset the shadow
  task automatic fabric_reset_start();
    hresetn = 1'b0;
    shadow_enable = 4'hf;
    shadow_weight = 32'h01010101;
  endtask

  // Apply rst_n between clock edges and check the two-edge delay
  task automatic core_reset(input int cycles);
    repeat ($urandom_range(1, 45)) #(CLK_PERIOD / 100.0);
    rst_n = 1'b0;
    @(posedge clk);
    #0.01;
    if (!reset_n) begin
      fail("core reset asserted on the first edge");
    end
    @(posedge clk);
    #0.01;
    if (reset_n) begin
      fail("core reset not asserted on the second edge");
    end
    repeat (cycles - 1) @(negedge clk);
    repeat ($urandom_range(1, 45)) #(CLK_PERIOD / 100.0);
    rst_n = 1'b1;
    @(posedge clk);
    #0.01;
    if (reset_n) begin
      fail("core reset released on the first edge");
    end
    @(posedge clk);
    #0.01;
    if (!reset_n) begin
      fail("core reset not released on the second edge");
    end
  endtask

  // Watchdog
  initial begin
    #3ms;
    $display("ahb_cdc_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Test sequence
  logic [31:0] value;
  transfer_t   list[$];
  real         start;
  real         count_latency_min = 1.0e9;
  real         count_latency_max = 0.0;
  real         reset_latency_min = 1.0e9;
  real         reset_latency_max = 0.0;
  int          phase_errors;

  task automatic phase_done(input string name);
    $display("ahb_cdc_tb: %-34s %s (%0d errors so far)", name, (errors == phase_errors) ? "ok" : "FAILED", errors);
    phase_errors = errors;
  endtask

  initial begin
    phase_errors = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    other_wait = 1'b0;
    ahb_hwdata = '0;
    drive_idle();
    $display("ahb_cdc_tb: clk %0.3f ns, hclk %0.3f ns", CLK_PERIOD, HCLK_PERIOD);

    // Release both resets
    repeat (CORE_RESET_CYCLES + 2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (30) @(negedge hclk);
    if (!cfg_valid || {port_weight, port_enable} != CONFIG_RESET) begin
      fail("no configuration after power-up reset");
    end
    phase_done("power-up reset");

    // Read reset values and write registers
    list.delete();
    list.push_back(make_transfer(1'b0, 12'h000, 0));
    list.push_back(make_transfer(1'b0, 12'h004, 0));
    list.push_back(make_transfer(1'b1, 12'h000, 32'hfffffff5));
    list.push_back(make_transfer(1'b0, 12'h000, 0));
    list.push_back(make_transfer(1'b1, 12'h004, 32'h89ab4321));
    list.push_back(make_transfer(1'b0, 12'h004, 0));
    list.push_back(make_transfer(1'b1, 12'h100, 32'h12345678));
    list.push_back(make_transfer(1'b1, 12'h008, 32'h12345678));
    list.push_back(make_transfer(1'b0, 12'h008, 0));
    list.push_back(make_transfer(1'b0, 12'h0fc, 0));
    list.push_back(make_transfer(1'b0, 12'h140, 0));
    list.push_back(make_transfer(1'b0, 12'hffc, 0));
    list.push_back(make_transfer(1'b0, 12'h100, 0));
    list.push_back(make_transfer(1'b0, 12'h13c, 0));
    @(negedge hclk);
    ahb_sequence(list);
    if (read_results[0] != 32'h0000000f || read_results[1] != 32'h01010101) begin
      fail("register reset values");
    end
    if (read_results[2] != 32'h00000005 || read_results[3] != 32'h89ab4321) begin
      fail("register read after write");
    end
    if (reg_port_enable != 4'h5 || reg_port_weight != 32'h89ab4321) begin
      fail("register contents after write");
    end
    phase_done("register read and write");

    // Give ERROR for every size but a word and for unaligned addresses
    list.delete();
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int write = 0; write < 2; write++) begin
          transfer_t t;
          t = make_transfer(1'(write), 12'h000 + 12'(offset), 32'h0000000a);
          t.size = 3'(size);
          list.push_back(t);
          t = make_transfer(1'(write), 12'h004 + 12'(offset), 32'h0000bbbb);
          t.size = 3'(size);
          list.push_back(t);
        end
      end
    end
    list.push_back(make_transfer(1'b0, 12'h000, 0));
    list.push_back(make_transfer(1'b0, 12'h004, 0));
    @(negedge hclk);
    ahb_sequence(list);
    if (reg_port_enable != 4'ha || reg_port_weight != 32'h0000bbbb) begin
      fail("aligned word writes among ERROR transfers");
    end

    // Leave transfers alone when not selected, idle, busy or held by another slave
    begin
      transfer_t t;
      for (int kind = 0; kind < 4; kind++) begin
        t = make_transfer(1'b1, 12'h001, 32'h3);
        t.size = 3'b000;
        if (kind == 0) t.sel = 1'b0;
        if (kind == 1) t.trans = 2'b00;
        if (kind == 2) t.trans = 2'b01;
        @(negedge hclk);
        other_wait = (kind == 3);
        ahb_hsel = t.sel;
        ahb_htrans = t.trans;
        ahb_hwrite = t.write;
        ahb_hsize = t.size;
        ahb_haddr = t.addr;
        @(negedge hclk);
        other_wait = 1'b0;
        drive_idle();
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("transfer of kind %0d was accepted", kind));
        end
      end
    end
    phase_done("ERROR responses");

    // Mix random transfers
    for (int round = 0; round < 60; round++) begin
      list.delete();
      for (int index = 0; index < 50; index++) begin
        list.push_back(random_transfer());
      end
      @(negedge hclk);
      ahb_sequence(list);
      @(negedge hclk);
      if (reg_port_enable != shadow_enable || reg_port_weight != shadow_weight) begin
        fail("registers differ from the shadow");
      end
    end
    $display("ahb_cdc_tb: %0d transfers, %0d with ERROR", transfers_done, errors_seen);
    phase_done("random transfers");

    // Carry configuration to the core
    measure = 1'b1;
    for (int round = 0; round < 60; round++) begin
      program_config(1'b1);
      repeat ($urandom_range(0, 9)) @(negedge hclk);
    end
    measure = 1'b0;
    phase_done("configuration to the core");

    // Carry counters to hclk
    traffic = 1;
    for (int round = 0; round < 40; round++) begin
      list.delete();
      for (int index = 0; index < 20; index++) begin
        list.push_back(make_transfer(1'b0, 12'h100 + 12'($urandom_range(0, 15) * 4), 0));
      end
      @(negedge hclk);
      ahb_sequence(list);
    end
    check_counters_exact("counters");
    traffic = 0;
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(20, 40)) @(negedge clk);
      repeat ($urandom_range(1, 99)) #(CLK_PERIOD / 100.0);
      inject_port = round % 4;
      while (inject_port >= 0) begin
        @(negedge clk);
      end
      @(negedge clk);
      while (reg_packet_count[round % 4] != model_packet[round % 4]) begin
        @(negedge hclk);
      end
      count_latency_min = ($realtime - inject_time < count_latency_min) ? $realtime - inject_time : count_latency_min;
      count_latency_max = ($realtime - inject_time > count_latency_max) ? $realtime - inject_time : count_latency_max;
    end
    traffic = 2;
    repeat (17000) @(negedge clk);
    check_counters_exact("drop counter wrap");
    phase_done("counters to hclk");

    // Repeat both crossings with the core clock slower than hclk
    slow_core = 1'b1;
    core_period = SLOW_CLK_PERIOD;
    traffic = 1;
    for (int round = 0; round < 30; round++) begin
      program_config(1'b0);
      list.delete();
      for (int index = 0; index < 10; index++) begin
        list.push_back(make_transfer(1'b0, 12'h100 + 12'($urandom_range(0, 15) * 4), 0));
      end
      @(negedge hclk);
      ahb_sequence(list);
    end
    check_counters_exact("slow core clock");
    slow_core = 1'b0;
    core_period = CLK_PERIOD;
    repeat (4) @(negedge clk);
    phase_done("slow core clock");

    // Reset hclk alone at every cycle of a transfer
    traffic = 1;
    for (int reference = 0; reference < 2; reference++) begin
      for (int offset = 0; offset < 12; offset++) begin
        program_config(1'b0);
        if (reference == 0) begin
          @(posedge u_cfg_sync.request);
        end else begin
          @(posedge u_count_sync.request);
        end
        @(negedge hclk);
        repeat (offset) @(negedge hclk);
        fabric_reset_start();
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        list.delete();
        if (offset % 2 == 0) begin
          list.push_back(make_transfer(1'b0, 12'h000, 0));
          list.push_back(make_transfer(1'b0, 12'h004, 0));
          ahb_sequence(list);
          if (read_results[0] != 32'hf || read_results[1] != 32'h01010101) begin
            fail("registers not reset by hresetn");
          end
          start = $realtime;
          wait_core_config(start, 80.0, "fabric reset");
        end else begin
          list.push_back(make_transfer(1'b1, 12'h004, 32'h00002222 + 32'(offset)));
          list.push_back(make_transfer(1'b0, 12'h004, 0));
          ahb_sequence(list);
          if (read_results[0] != 32'h00002222 + 32'(offset)) begin
            fail("write in the first cycle after hresetn");
          end
          start = $realtime;
          wait_core_config(start, 80.0, "fabric reset");
        end
        if (!cfg_valid) begin
          fail("cfg_valid lost on hresetn");
        end
        if (offset % 4 == 3) begin
          check_counters_exact("fabric reset");
        end
      end
    end
    phase_done("hresetn at every transfer offset");

    // Reset the core alone at every cycle of a transfer
    for (int reference = 0; reference < 2; reference++) begin
      for (int offset = 0; offset < 40; offset++) begin
        program_config(1'b0);
        if (reference == 0) begin
          @(posedge u_cfg_sync.request);
        end else begin
          @(posedge u_count_sync.request);
        end
        repeat (offset) @(negedge clk);
        core_reset(CORE_RESET_CYCLES);
        start = $realtime;
        wait_core_config(start, 16.0 * HCLK_PERIOD, "core reset");
        reset_latency_min = ($realtime - start < reset_latency_min) ? $realtime - start : reset_latency_min;
        reset_latency_max = ($realtime - start > reset_latency_max) ? $realtime - start : reset_latency_max;
        if (offset % 8 == 7) begin
          check_counters_exact("core reset");
        end
      end
    end
    phase_done("rst_n at every transfer offset");

    // Reset both domains together
    for (int round = 0; round < 12; round++) begin
      program_config(1'b0);
      repeat ($urandom_range(0, 40)) @(negedge clk);
      fork
        core_reset(CORE_RESET_CYCLES + $urandom_range(0, 20));
        begin
          @(negedge hclk);
          repeat ($urandom_range(0, 3)) @(negedge hclk);
          fabric_reset_start();
          repeat (FABRIC_RESET_CYCLES + $urandom_range(0, 25)) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      start = $realtime;
      wait_core_config(start, 80.0, "both resets");
      if (round % 3 == 2) begin
        check_counters_exact("both resets");
      end
    end
    phase_done("both resets together");

    // Write PORT_ENABLE and WEIGHT inside a core reset of 300 cycles, or as it ends
    traffic = 1;
    for (int round = 0; round < 12; round++) begin
      logic [3:0]  enable;
      logic [31:0] weight;
      int          write_at;
      program_config(1'b0);
      enable = shadow_enable ^ 4'(1 << (round % 4));
      weight = $urandom();
      write_at = (round < 8) ? $urandom_range(10, 80) : $urandom_range(290, 306);
      fork
        core_reset(300);
        begin
          @(negedge reset_n);
          repeat (write_at - 2) @(negedge clk);
          list.delete();
          list.push_back(make_transfer(1'b1, 12'h000, {28'd0, enable}));
          list.push_back(make_transfer(1'b1, 12'h004, weight));
          @(negedge hclk);
          ahb_sequence(list);
          @(posedge hclk);
        end
      join
      start = $realtime;
      wait_core_config(start, 16.0 * HCLK_PERIOD, "write inside a core reset");
    end
    phase_done("write inside a core reset");

    // Write PORT_ENABLE 0 to 2 hclk cycles before rst_n falls, at every offset of a transfer
    for (int offset = 0; offset < 6; offset++) begin
      for (int delay = 0; delay < 3; delay++) begin
        logic [3:0] enable;
        program_config(1'b0);
        enable = shadow_enable ^ 4'(1 << ((offset + delay) % 4));
        @(posedge u_cfg_sync.request);
        @(negedge hclk);
        repeat (offset) @(negedge hclk);
        list.delete();
        list.push_back(make_transfer(1'b1, 12'h000, {28'd0, enable}));
        ahb_sequence(list);
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        core_reset(CORE_RESET_CYCLES);
        start = $realtime;
        wait_core_config(start, 16.0 * HCLK_PERIOD, "write before a core reset");
      end
    end
    phase_done("write just before a core reset");

    // Stop hclk, at every offset of a transfer, with a write just made
    // The core keeps its configuration and the counter copy stays, and a core reset while hclk is stopped must
    // leave the core waiting for hclk, because the held copy may predate the write.
    for (int offset = 0; offset < 6; offset++) begin
      for (int reset = 0; reset < 2; reset++) begin
        logic [35:0]  core_before;
        logic [383:0] copy_before;
        program_config(1'b0);
        @(posedge u_cfg_sync.request);
        @(negedge hclk);
        repeat (offset) @(negedge hclk);
        list.delete();
        list.push_back(make_transfer(1'b1, 12'h004, $urandom()));
        ahb_sequence(list);
        @(posedge hclk);
        hclk_stop = 1'b1;
        repeat (8) @(negedge clk);
        core_before = {port_weight, port_enable};
        copy_before = copy_vector();
        if (reset == 1) begin
          core_reset(CORE_RESET_CYCLES);
        end
        repeat (150) @(negedge clk);
        if (reset == 0 && {port_weight, port_enable} != core_before) begin
          fail("core configuration moved while hclk was stopped");
        end
        if (reset == 1 && cfg_valid) begin
          fail("core took a configuration after a core reset while hclk was stopped");
        end
        if (copy_vector() != copy_before) begin
          fail("counter copy moved while hclk was stopped");
        end
        hclk_stop = 1'b0;
        @(posedge hclk);
        start = $realtime;
        wait_core_config(start, 16.0 * HCLK_PERIOD, "hclk restarted");
      end
    end
    phase_done("hclk stopped");

    // Stop hclk once its first synchronizer flop has caught a snapshot acknowledge that a core reset cuts short
    // The core clock runs slow, so the one-cycle acknowledge is longer than an hclk cycle and its first hclk edge
    // always catches it. The reset takes effect one clk cycle after the capture. hclk restarts 0 to 24 ns after the
    // reset ends, which puts its first possible copy on every edge around a capture made three clk cycles after the
    // reset, and the copy checks above must find every copy clear of a capture.
    slow_core = 1'b1;
    core_period = SLOW_CLK_PERIOD;
    traffic = 1;
    for (int restart = 0; restart < 49; restart++) begin
      @(posedge u_count_sync.request);
      fork
        begin
          @(posedge u_count_sync.u_request_sync.stage1);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          @(posedge u_count_sync.acknowledge);
          #0.01;
          if (reset_n) begin
            fail("core reset did not follow the capture by one cycle");
          end
          @(posedge hclk);
          hclk_stop = 1'b1;
          #0.01;
          if (!u_count_sync.u_acknowledge_sync.stage1 || u_count_sync.u_acknowledge_sync.stage2) begin
            fail("hclk did not stop with the snapshot acknowledge in its first synchronizer flop alone");
          end
          @(posedge reset_n);
          repeat (restart) #0.5;
          hclk_stop = 1'b0;
        end
      join
      repeat (40) @(negedge hclk);
    end
    check_counters_exact("acknowledge cut by a core reset");
    slow_core = 1'b0;
    core_period = CLK_PERIOD;
    repeat (4) @(negedge clk);
    phase_done("acknowledge cut by a core reset");

    // Reset hclk inside an AHB transfer
    traffic = 0;
    for (int offset = 0; offset < 3; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = (kind == 0) ? 3'b000 : 3'b010;
        ahb_haddr = 12'h000;
        @(negedge hclk);
        drive_idle();
        ahb_hwdata = 32'h3;
        repeat (offset) @(negedge hclk);
        fabric_reset_start();
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_read(12'h000, value);
        if (value != 32'hf) begin
          fail("write survived hresetn");
        end
      end
    end

    // Offer transfers while hresetn is low
    @(negedge hclk);
    fabric_reset_start();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b000;
    ahb_haddr = 12'h000;
    ahb_hwdata = 32'h0;
    repeat (3) @(negedge hclk);
    ahb_hsize = 3'b010;
    repeat (3) @(negedge hclk);
    drive_idle();
    hresetn = 1'b1;
    ahb_read(12'h000, value);
    if (value != 32'hf) begin
      fail("transfer accepted during hresetn");
    end
    phase_done("hresetn inside AHB transfers");

    // Report
    check_counters_exact("final");
    $display("ahb_cdc_tb: %0d core configuration updates, %0d counter copy updates, %0d first configurations after a core reset",
             core_updates, copy_updates, taken_after_reset);
    $display("ahb_cdc_tb: oldest counter copy       %0d clk = %4.1f hclk", age_max, real'(age_max) * CLK_PERIOD / HCLK_PERIOD);
    $display("ahb_cdc_tb: capture to next copy      %5.2f ns = %4.1f hclk at least", copy_gap_min, copy_gap_min / HCLK_PERIOD);
    $display("ahb_cdc_tb: core reset end to counters %5.2f ns = %4.1f hclk at most", core_reset_copy_max, core_reset_copy_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: request to acknowledge    %5.2f .. %5.2f ns = %4.1f .. %4.1f clk", to_core_min, to_core_max, to_core_min / CLK_PERIOD, to_core_max / CLK_PERIOD);
    $display("ahb_cdc_tb: acknowledge to release    %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", to_fabric_min, to_fabric_max, to_fabric_min / HCLK_PERIOD, to_fabric_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: release to acknowledge low %5.2f .. %5.2f ns = %4.1f .. %4.1f clk", release_min, release_max, release_min / CLK_PERIOD, release_max / CLK_PERIOD);
    $display("ahb_cdc_tb: acknowledge low to request %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", restart_min, restart_max, restart_min / HCLK_PERIOD, restart_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: handshake round trip      %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", round_trip_min, round_trip_max, round_trip_min / HCLK_PERIOD, round_trip_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: write to core copy        %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", config_latency_min, config_latency_max, config_latency_min / HCLK_PERIOD, config_latency_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: core reset end to copy    %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", reset_latency_min, reset_latency_max, reset_latency_min / HCLK_PERIOD, reset_latency_max / HCLK_PERIOD);
    $display("ahb_cdc_tb: event to counter copy     %5.2f .. %5.2f ns = %4.1f .. %4.1f hclk", count_latency_min, count_latency_max, count_latency_min / HCLK_PERIOD, count_latency_max / HCLK_PERIOD);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("ahb_cdc_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
