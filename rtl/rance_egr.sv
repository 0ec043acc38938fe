// Rance-EGR egress read and reorder engine

module rance_egr #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  output logic         bufreq_valid,
  output logic [15:0]  bufreq_cell,
  output logic [7:0]   bufreq_tag,
  input  logic         bufret0_valid,
  input  logic [7:0]   bufret0_tag,
  input  logic         bufret0_error,
  input  logic [255:0] bufret0_data,
  input  logic         bufret1_valid,
  input  logic [7:0]   bufret1_tag,
  input  logic         bufret1_error,
  input  logic [255:0] bufret1_data,
  input  logic         bufret2_valid,
  input  logic [7:0]   bufret2_tag,
  input  logic         bufret2_error,
  input  logic [255:0] bufret2_data,
  input  logic         bufret3_valid,
  input  logic [7:0]   bufret3_tag,
  input  logic         bufret3_error,
  input  logic [255:0] bufret3_data,
  output logic         link_req_valid,
  output logic [15:0]  link_req_cell,
  input  logic [15:0]  link_rsp_next,
  input  logic         wrprog_valid,
  input  logic [23:0]  wrprog_data,
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic [255:0] tx0_data,
  output logic         tx0_start,
  output logic         tx0_end,
  output logic [4:0]   tx0_empty,
  output logic         tx0_error,
  output logic [14:0]  tx0_meta,
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [255:0] tx1_data,
  output logic         tx1_start,
  output logic         tx1_end,
  output logic [4:0]   tx1_empty,
  output logic         tx1_error,
  output logic [14:0]  tx1_meta,
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [255:0] tx2_data,
  output logic         tx2_start,
  output logic         tx2_end,
  output logic [4:0]   tx2_empty,
  output logic         tx2_error,
  output logic [14:0]  tx2_meta,
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic [255:0] tx3_data,
  output logic         tx3_start,
  output logic         tx3_end,
  output logic [4:0]   tx3_empty,
  output logic         tx3_error,
  output logic [14:0]  tx3_meta,
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [45:0]  desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [45:0]  desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [45:0]  desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [45:0]  desc3_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  // Scan chains are stitched in the layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Core reset and configuration
  logic                 reset_n;
  logic                 cfg_valid;
  logic [3:0]           port_enable;
  logic [3:0][7:0]      port_weight;

  // Between issue and return paths
  logic [3:0]           alloc_valid;
  logic [3:0][5:0]      alloc_seq;
  logic [3:0][24:0]     alloc_entry;
  logic [3:0][6:0]      retire_head;

  // Counter events
  logic [3:0]           issue_port;
  logic [3:0]           pkt_done;
  logic [3:0]           pkt_error;
  logic [3:0][2:0]      drop_beats;

  // Configuration registers and counter copies on hclk
  logic [3:0]       reg_port_enable;
  logic [3:0][7:0]  reg_port_weight;
  logic [3:0][31:0] reg_packet_count;
  logic [3:0][31:0] reg_cell_count;
  logic [3:0][15:0] reg_drop_count;
  logic [3:0][15:0] reg_error_count;

  // Core reset
  egr_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // AHB-Lite registers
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

  // Configuration into the core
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

  // Port counters and their snapshot to hclk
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

  // Issue path signals
  logic [3:0]                           head_valid;
  logic [3:0][45:0]                     head_data;
  logic [3:0]                           head_take;
  logic                                 progress_valid;
  logic [1:0]                           progress_port;
  logic [21:0]                          progress_count;
  logic [7:0]                           link_want;
  logic [7:0]                           link_chain;
  logic [7:0][15:0]                     link_cell;
  logic [7:0]                           link_grant;
  logic [7:0]                           link_resp;
  logic [15:0]                          link_next;
  logic [3:0]                           push_valid;
  logic [3:0][15:0]                     push_cell;
  logic [3:0][5:0]                      push_seq;
  logic [3:0]                           prefetch_full;
  logic [3:0][PREFETCH_DEPTH-1:0]       entry_valid;
  logic [3:0][PREFETCH_DEPTH-1:0][15:0] entry_cell;
  logic [3:0][PREFETCH_DEPTH-1:0][5:0]  entry_seq;
  logic [3:0][PREFETCH_DEPTH-1:0][7:0]  entry_bank;
  logic [3:0][PREFETCH_DEPTH-1:0]       entry_shift;
  logic [3:0]                           desc_valid;
  logic [3:0]                           desc_ready;
  logic [3:0][45:0]                     desc_data;

  // Descriptor buses
  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  // Descriptor queue, walker and candidates per port
  for (genvar p = 0; p < 4; p++) begin : g_issue
    egr_desc_fifo u_desc_fifo (
      .clk        (clk),
      .reset_n    (reset_n),
      .desc_valid (desc_valid[p]),
      .desc_ready (desc_ready[p]),
      .desc_data  (desc_data[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_take  (head_take[p])
    );

    egr_walker #(.PORT(2'(p))) u_walker (
      .clk            (clk),
      .reset_n        (reset_n),
      .cfg_valid      (cfg_valid),
      .port_enable    (port_enable[p]),
      .head_valid     (head_valid[p]),
      .head_data      (head_data[p]),
      .head_take      (head_take[p]),
      .progress_valid (progress_valid),
      .progress_port  (progress_port),
      .progress_count (progress_count),
      .link_want      (link_want[2*p+1:2*p]),
      .link_chain     (link_chain[2*p+1:2*p]),
      .link_cell      (link_cell[2*p+1:2*p]),
      .link_grant     (link_grant[2*p+1:2*p]),
      .link_resp      (link_resp[2*p+1:2*p]),
      .link_next      (link_next),
      .push_valid     (push_valid[p]),
      .push_cell      (push_cell[p]),
      .push_seq       (push_seq[p]),
      .prefetch_full  (prefetch_full[p]),
      .retire_head    (retire_head[p]),
      .alloc_valid    (alloc_valid[p]),
      .alloc_seq      (alloc_seq[p]),
      .alloc_entry    (alloc_entry[p])
    );

    egr_prefetch #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_prefetch (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .push_valid  (push_valid[p]),
      .push_cell   (push_cell[p]),
      .push_seq    (push_seq[p]),
      .full        (prefetch_full[p]),
      .shift       (entry_shift[p]),
      .entry_valid (entry_valid[p]),
      .entry_cell  (entry_cell[p]),
      .entry_seq   (entry_seq[p]),
      .entry_bank  (entry_bank[p])
    );
  end

  // Shared link-read port and write progress
  egr_link_port u_link_port (
    .clk            (clk),
    .reset_n        (reset_n),
    .link_want      (link_want),
    .link_chain     (link_chain),
    .link_cell      (link_cell),
    .link_grant     (link_grant),
    .link_resp      (link_resp),
    .link_next      (link_next),
    .link_req_valid (link_req_valid),
    .link_req_cell  (link_req_cell),
    .link_rsp_next  (link_rsp_next),
    .wrprog_valid   (wrprog_valid),
    .wrprog_data    (wrprog_data),
    .progress_valid (progress_valid),
    .progress_port  (progress_port),
    .progress_count (progress_count)
  );

  // Issue arbiter
  egr_issue_arb #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_issue_arb (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_weight  (port_weight),
    .entry_valid  (entry_valid),
    .entry_cell   (entry_cell),
    .entry_seq    (entry_seq),
    .entry_bank   (entry_bank),
    .shift        (entry_shift),
    .bufreq_valid (bufreq_valid),
    .bufreq_cell  (bufreq_cell),
    .bufreq_tag   (bufreq_tag),
    .issue_port   (issue_port)
  );

  // Return path signals
  logic [3:0][3:0]   return_valid;
  logic [3:0][5:0]   return_seq;
  logic [3:0]        return_error;
  logic [3:0][255:0] return_data;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][255:0] tx_data;
  logic [3:0]        tx_start;
  logic [3:0]        tx_end;
  logic [3:0][4:0]   tx_empty;
  logic [3:0]        tx_error;
  logic [3:0][14:0]  tx_meta;

  // Return input registers
  egr_ret_in u_ret_in (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bufret_valid ({bufret3_valid, bufret2_valid, bufret1_valid, bufret0_valid}),
    .bufret_tag   ({bufret3_tag, bufret2_tag, bufret1_tag, bufret0_tag}),
    .bufret_error ({bufret3_error, bufret2_error, bufret1_error, bufret0_error}),
    .bufret_data  ({bufret3_data, bufret2_data, bufret1_data, bufret0_data}),
    .return_valid (return_valid),
    .return_seq   (return_seq),
    .return_error (return_error),
    .return_data  (return_data)
  );

  // Ring and retire per port
  for (genvar p = 0; p < 4; p++) begin : g_return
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
  end

  // Port buses
  assign tx_ready = {tx3_ready, tx2_ready, tx1_ready, tx0_ready};
  assign tx0_valid = tx_valid[0];
  assign tx0_data = tx_data[0];
  assign tx0_start = tx_start[0];
  assign tx0_end = tx_end[0];
  assign tx0_empty = tx_empty[0];
  assign tx0_error = tx_error[0];
  assign tx0_meta = tx_meta[0];
  assign tx1_valid = tx_valid[1];
  assign tx1_data = tx_data[1];
  assign tx1_start = tx_start[1];
  assign tx1_end = tx_end[1];
  assign tx1_empty = tx_empty[1];
  assign tx1_error = tx_error[1];
  assign tx1_meta = tx_meta[1];
  assign tx2_valid = tx_valid[2];
  assign tx2_data = tx_data[2];
  assign tx2_start = tx_start[2];
  assign tx2_end = tx_end[2];
  assign tx2_empty = tx_empty[2];
  assign tx2_error = tx_error[2];
  assign tx2_meta = tx_meta[2];
  assign tx3_valid = tx_valid[3];
  assign tx3_data = tx_data[3];
  assign tx3_start = tx_start[3];
  assign tx3_end = tx_end[3];
  assign tx3_empty = tx_empty[3];
  assign tx3_error = tx_error[3];
  assign tx3_meta = tx_meta[3];

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
