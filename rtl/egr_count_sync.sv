// Port counters and their snapshot to hclk

module egr_count_sync (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       issue_port,
  input  logic [3:0]       pkt_done,
  input  logic [3:0]       pkt_error,
  input  logic [3:0][2:0]  drop_beats,
  input  logic             hclk,
  input  logic             hresetn,
  output logic [3:0][31:0] reg_packet_count,
  output logic [3:0][31:0] reg_cell_count,
  output logic [3:0][15:0] reg_drop_count,
  output logic [3:0][15:0] reg_error_count
);

  logic [3:0][31:0] packet_count;
  logic [3:0][31:0] cell_count;
  logic [3:0][15:0] drop_count;
  logic [3:0][15:0] error_count;
  logic [3:0][31:0] snapshot_packet_count;
  logic [3:0][31:0] snapshot_cell_count;
  logic [3:0][15:0] snapshot_drop_count;
  logic [3:0][15:0] snapshot_error_count;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             capture;
  logic             snapshot_clock;
  logic             copy;
  logic             copy_enable;
  logic             copy_clock;

  // Register the count events beside the counters
  // The events come from the far ends of the block, and a clock gate's
  // enable is timed against the gate's own early clock, so the gates take
  // them from local flops. The counts follow one cycle later.
  logic [3:0]      packet_event;
  logic [3:0]      cell_event;
  logic [3:0]      error_event;
  logic [3:0][2:0] drop_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_event <= '0;
      cell_event <= '0;
      error_event <= '0;
      drop_event <= '0;
    end else begin
      packet_event <= pkt_done;
      cell_event <= issue_port;
      error_event <= pkt_done & pkt_error;
      drop_event <= drop_beats;
    end
  end

  // Count per port, each counter behind its own clock gate
  // The gates also open during reset, because the counters clear synchronously.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [31:0] packet_counter;
    logic [31:0] cell_counter;
    logic [15:0] drop_counter;
    logic [15:0] error_counter;
    logic        packet_clock;
    logic        cell_clock;
    logic        drop_clock;
    logic        error_clock;

    egr_clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (packet_event[p] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (packet_clock)
    );

    always_ff @(posedge packet_clock) begin
      if (!reset_n) begin
        packet_counter <= '0;
      end else begin
        packet_counter <= packet_counter + 32'd1;
      end
    end

    egr_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (cell_event[p] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (cell_clock)
    );

    always_ff @(posedge cell_clock) begin
      if (!reset_n) begin
        cell_counter <= '0;
      end else begin
        cell_counter <= cell_counter + 32'd1;
      end
    end

    egr_clock_gate u_drop_gate (
      .clk         (clk),
      .enable      ((drop_event[p] != 3'd0) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (drop_clock)
    );

    always_ff @(posedge drop_clock) begin
      if (!reset_n) begin
        drop_counter <= '0;
      end else begin
        drop_counter <= drop_counter + {13'd0, drop_event[p]};
      end
    end

    egr_clock_gate u_error_gate (
      .clk         (clk),
      .enable      (error_event[p] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (error_clock)
    );

    always_ff @(posedge error_clock) begin
      if (!reset_n) begin
        error_counter <= '0;
      end else begin
        error_counter <= error_counter + 16'd1;
      end
    end

    assign packet_count[p] = packet_counter;
    assign cell_count[p] = cell_counter;
    assign drop_count[p] = drop_counter;
    assign error_count[p] = error_counter;
  end

  // Bring the request to clk
  // The core reset sets the request and acknowledge to 1, the state after a capture, so the core takes nothing
  // until the hclk side has copied the snapshot and lowered its request. An acknowledge that the reset cut to one
  // cycle could otherwise open the copy gate while the core captures again.
  egr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Acknowledge and take the snapshot on the rising request
  assign capture = request_synced & !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_synced;
    end
  end

  egr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  // Hold the snapshot without reset
  // A core reset must not change it while hclk may still be copying it.
  always_ff @(posedge snapshot_clock) begin
    snapshot_packet_count <= packet_count;
    snapshot_cell_count <= cell_count;
    snapshot_drop_count <= drop_count;
    snapshot_error_count <= error_count;
  end

  // Bring the acknowledge to hclk
  // Reset it to 1 so that after hresetn the request waits for the true acknowledge to fall.
  egr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Raise the request while the acknowledge is low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_synced;
    end
  end

  // Copy the snapshot as the request falls
  assign copy = request & acknowledge_synced;
  assign copy_enable = copy | !hresetn;

  egr_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!hresetn) begin
      reg_packet_count <= '0;
      reg_cell_count <= '0;
      reg_drop_count <= '0;
      reg_error_count <= '0;
    end else begin
      reg_packet_count <= snapshot_packet_count;
      reg_cell_count <= snapshot_cell_count;
      reg_drop_count <= snapshot_drop_count;
      reg_error_count <= snapshot_error_count;
    end
  end

endmodule
