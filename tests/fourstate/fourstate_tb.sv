// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  // Clocks, resets and inputs
  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
  reg [3:0] bufret_valid;
  reg [7:0] bufret_tag [0:3];
  reg [3:0] bufret_error;
  reg [255:0] bufret_data [0:3];
  reg [15:0] link_rsp_next;
  reg wrprog_valid;
  reg [23:0] wrprog_data;
  reg [3:0] tx_ready;
  reg [3:0] desc_valid;
  reg [45:0] desc_data [0:3];
  reg ahb_hsel;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [11:0] ahb_haddr;
  reg [31:0] ahb_hwdata;
  reg scan_en;
  reg [15:0] scan_in;

  // Outputs
  wire bufreq_valid;
  wire [15:0] bufreq_cell;
  wire [7:0] bufreq_tag;
  wire link_req_valid;
  wire [15:0] link_req_cell;
  wire [3:0] tx_valid;
  wire [255:0] tx_data [0:3];
  wire [3:0] tx_start;
  wire [3:0] tx_end;
  wire [4:0] tx_empty [0:3];
  wire [3:0] tx_error;
  wire [14:0] tx_meta [0:3];
  wire [3:0] desc_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  integer cycle;
  integer errors;
  integer checks;
  reg checking;
  reg traffic;
  integer ends [0:3];
  integer sent [0:3];
  reg [15:0] return_tag [0:15];
  reg [15:0] return_cell [0:15];
  reg return_valid [0:15];
  reg [15:0] link_cell [0:7];
  reg link_valid [0:7];
  integer p;
  integer c;
  integer i;

  initial begin
    clk = 1'b0;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Packets per port: 100 bytes in one cell, then 300 bytes in three linked cells
  function [45:0] descriptor(input integer port, input integer index);
    begin
      if (index == 0) descriptor = {15'h0101 + port[14:0], 1'b0, 14'd100, 16'h1000 + 16'h0100 * port[15:0]};
      else descriptor = {15'h0202 + port[14:0], 1'b0, 14'd300, 16'h2000 + 16'h0100 * port[15:0]};
    end
  endfunction

  // Report any unknown control output
  // An XOR reduction is unknown when any bit is X or Z. Icarus gives wrong $isunknown results for some concatenations.
  task check_outputs;
    begin
      checks = checks + 1;
      if ((^{bufreq_valid, bufreq_tag, link_req_valid, tx_valid, tx_start, tx_end, tx_error, desc_ready,
             ahb_hreadyout, ahb_hresp, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR cycle %0d: unknown control output: bufreq_valid %b bufreq_tag %b link_req_valid %b tx_valid %b tx_start %b tx_end %b tx_error %b desc_ready %b hreadyout %b hresp %b scan_out %b",
                   cycle, bufreq_valid, bufreq_tag, link_req_valid, tx_valid, tx_start, tx_end, tx_error, desc_ready,
                   ahb_hreadyout, ahb_hresp, scan_out);
      end
      for (p = 0; p < 4; p = p + 1) begin
        if ((^{tx_empty[p], tx_meta[p]}) === 1'bx) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("ERROR cycle %0d: unknown tx%0d_empty %b or tx%0d_meta %b", cycle, p, tx_empty[p], p, tx_meta[p]);
        end
      end
    end
  endtask

  // Neighbours: buffer returns whole cells 6 cycles after the request, link port answers 4 cycles later
  always @(negedge clk) begin
    if (checking) check_outputs;
    for (c = 0; c < 4; c = c + 1) begin
      bufret_valid[c] = 1'b0;
      bufret_error[c] = 1'b0;
      bufret_tag[c] = 8'd0;
      bufret_data[c] = 256'd0;
    end
    if (return_valid[cycle % 16]) begin
      for (c = 0; c < 4; c = c + 1) begin
        bufret_valid[c] = 1'b1;
        bufret_tag[c] = return_tag[cycle % 16][7:0];
        bufret_data[c] = {16{return_cell[cycle % 16]}} ^ c;
      end
      return_valid[cycle % 16] = 1'b0;
    end
    if (rst_n === 1'b1 && bufreq_valid === 1'b1) begin
      return_valid[(cycle + 6) % 16] = 1'b1;
      return_tag[(cycle + 6) % 16] = {8'd0, bufreq_tag};
      return_cell[(cycle + 6) % 16] = bufreq_cell;
    end
    link_rsp_next = link_valid[cycle % 8] ? link_cell[cycle % 8] + 16'd1 : 16'd0;
    link_valid[cycle % 8] = 1'b0;
    if (rst_n === 1'b1 && link_req_valid === 1'b1) begin
      link_valid[(cycle + 4) % 8] = 1'b1;
      link_cell[(cycle + 4) % 8] = link_req_cell;
    end
    for (p = 0; p < 4; p = p + 1) begin
      if (tx_valid[p] === 1'b1 && tx_ready[p] === 1'b1 && tx_end[p] === 1'b1) ends[p] = ends[p] + 1;
      if (desc_valid[p] === 1'b1 && desc_ready[p] === 1'b1) sent[p] = sent[p] + 1;
      desc_valid[p] = traffic && sent[p] < 2;
      desc_data[p] = descriptor(p, sent[p]);
    end
  end

  // AHB: write and read back the weights
  task ahb_access(input reg write, input [11:0] addr, input [31:0] data);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      ahb_haddr = addr;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    checking = 1'b0;
    traffic = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    tx_ready = 4'b0000;
    link_rsp_next = 16'd0;
    wrprog_valid = 1'b0;
    wrprog_data = 24'd0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'd0;
    ahb_hwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    for (i = 0; i < 16; i = i + 1) return_valid[i] = 1'b0;
    for (i = 0; i < 8; i = i + 1) link_valid[i] = 1'b0;
    for (p = 0; p < 4; p = p + 1) begin
      ends[p] = 0;
      sent[p] = 0;
      desc_valid[p] = 1'b0;
      desc_data[p] = 46'd0;
    end

    // Run a few cycles with no reset, then assert both
    $display("fourstate: %0d cycles without reset", 5);
    repeat (5) @(posedge clk);
    #0.3 rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    repeat (6) @(posedge clk);
    #0.1;
    $display("fourstate: both resets asserted, checking control outputs from cycle %0d", cycle);
    checking = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    repeat (80) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    tx_ready = 4'b1111;
    traffic = 1'b1;
    $display("fourstate: resets released at cycle %0d, traffic on every port", cycle);
    ahb_access(1'b1, 12'h004, 32'h0000_2121);
    ahb_access(1'b0, 12'h004, 32'h0);
    repeat (200) @(posedge clk);
    $display("fourstate: %0d cycles checked, packets done %0d %0d %0d %0d", checks, ends[0], ends[1], ends[2], ends[3]);
    for (p = 0; p < 4; p = p + 1)
      if (ends[p] != 2) begin
        errors = errors + 1;
        $display("ERROR port %0d sent %0d packets, expected 2", p, ends[p]);
      end
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
