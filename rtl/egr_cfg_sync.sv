// Configuration handshake into the core

module egr_cfg_sync (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic [3:0]      reg_port_enable,
  input  logic [3:0][7:0] reg_port_weight,
  input  logic            clk,
  input  logic            reset_n,
  output logic            cfg_valid,
  output logic [3:0]      port_enable,
  output logic [3:0][7:0] port_weight
);

  logic        request;
  logic        acknowledge_synced;
  logic [35:0] held;
  logic        request_synced;
  logic        acknowledge;
  logic        capture;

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

  // Load the held copy as the request rises
  // The held copy has no reset, so a reset never changes it under a core capture.
  always_ff @(posedge hclk) begin
    if (hresetn && !request && !acknowledge_synced) begin
      held <= {reg_port_weight, reg_port_enable};
    end
  end

  // Bring the request to clk
  // The core reset sets the request and acknowledge to 1, the state after a capture, so the core takes nothing
  // until the hclk side has lowered its request and loaded the registers again after the reset. A held copy from
  // before the reset would miss a write made during it.
  egr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Acknowledge and capture on the rising request
  assign capture = request_synced & !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Update the core copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      port_enable <= 4'hf;
      port_weight <= 32'h01010101;
    end else if (capture) begin
      cfg_valid <= 1'b1;
      port_enable <= held[3:0];
      port_weight <= held[35:4];
    end
  end

endmodule
