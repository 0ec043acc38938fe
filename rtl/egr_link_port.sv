// Link read port and write progress input

module egr_link_port (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      link_want,
  input  logic [7:0]      link_chain,
  input  logic [7:0][15:0] link_cell,
  output logic [7:0]      link_grant,
  output logic [7:0]      link_resp,
  output logic [15:0]     link_next,
  output logic            link_req_valid,
  output logic [15:0]     link_req_cell,
  input  logic [15:0]     link_rsp_next,
  input  logic            wrprog_valid,
  input  logic [23:0]     wrprog_data,
  output logic            progress_valid,
  output logic [1:0]      progress_port,
  output logic [21:0]     progress_count
);

  // Requests in flight
  logic [2:0]      request_context;
  logic [3:1]      stage_valid;
  logic [3:1][2:0] stage_context;
  logic [7:0]      arrival;

  // Round-robin state
  logic [7:1]      priority_mask;
  logic [7:0]      upper_want;
  logic [7:0]      upper_pick;
  logic [7:0]      lower_pick;
  logic            upper_seen;
  logic            lower_seen;
  logic            upper_any;
  logic            want_any;
  logic [7:0]      chain_grant;
  logic            chain;
  logic            grant_any;
  logic [2:0]      grant_context;
  logic [15:0]     grant_cell;
  logic [7:1]      mask_next;
  logic            mask_seen;

  // Chain a response straight into the request register
  assign chain_grant = arrival & link_chain;
  assign chain = |chain_grant;

  // Pick the first wanting context after the last grant
  assign upper_want = link_want & {priority_mask, 1'b0};
  assign upper_any = |upper_want;
  assign want_any = |link_want;

  always_comb begin
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      upper_pick[i] = upper_want[i] & ~upper_seen;
      lower_pick[i] = link_want[i] & ~lower_seen;
      upper_seen = upper_seen | upper_want[i];
      lower_seen = lower_seen | link_want[i];
    end
  end

  always_comb begin
    if (chain) begin
      link_grant = chain_grant;
    end else if (upper_any) begin
      link_grant = upper_pick;
    end else begin
      link_grant = lower_pick;
    end
  end

  assign grant_any = chain | want_any;

  // Select the granted cell and context
  always_comb begin
    grant_cell = 16'd0;
    grant_context = 3'd0;
    mask_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (link_grant[i]) begin
        grant_cell = grant_cell | link_cell[i];
        grant_context = grant_context | 3'(i);
      end
      if (i > 0) begin
        mask_next[i] = mask_seen;
      end
      mask_seen = mask_seen | link_grant[i];
    end
  end

  // Register the request pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_req_valid <= 1'b0;
      priority_mask <= 7'd0;
    end else begin
      link_req_valid <= grant_any;
      if (grant_any) begin
        priority_mask <= mask_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain) begin
      link_req_cell <= link_rsp_next;
      request_context <= grant_context;
    end else if (grant_any) begin
      link_req_cell <= grant_cell;
      request_context <= grant_context;
    end
  end

  // Carry the context id until its response arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 3'd0;
      arrival <= 8'd0;
      link_resp <= 8'd0;
    end else begin
      stage_valid[1] <= link_req_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      for (int i = 0; i < 8; i++) begin
        arrival[i] <= stage_valid[3] & (stage_context[3] == 3'(i));
      end
      link_resp <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    stage_context[1] <= request_context;
    stage_context[2] <= stage_context[1];
    stage_context[3] <= stage_context[2];
  end

  // Capture the response for its context
  always_ff @(posedge clk) begin
    if (|arrival) begin
      link_next <= link_rsp_next;
    end
  end

  // Register the write progress pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      progress_valid <= 1'b0;
    end else begin
      progress_valid <= wrprog_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wrprog_valid) begin
      progress_port <= wrprog_data[23:22];
      progress_count <= wrprog_data[21:0];
    end
  end

endmodule
