// AHB-Lite register slave

module egr_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             ahb_hsel,
  // SEQ and NONSEQ are treated alike, so htrans[0] is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [11:0]      ahb_haddr,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic [3:0]       reg_port_enable,
  output logic [3:0][7:0]  reg_port_weight,
  input  logic [3:0][31:0] reg_packet_count,
  input  logic [3:0][31:0] reg_cell_count,
  input  logic [3:0][15:0] reg_drop_count,
  input  logic [3:0][15:0] reg_error_count
);

  logic        accept;
  logic        word_access;
  logic [9:0]  word_address;
  logic        count_select;
  logic [1:0]  count_port;
  logic [1:0]  count_kind;
  logic        write_enable_pending;
  logic        write_weight_pending;
  logic [3:0]  enable_current;
  logic [31:0] weight_current;
  logic [31:0] read_data;

  // Decode the address phase
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign word_address = ahb_haddr[11:2];
  assign count_select = ahb_haddr[11:6] == 6'h04;
  assign count_port = ahb_haddr[5:4];
  assign count_kind = ahb_haddr[3:2];

  // Forward a write in its data phase to a read right behind it
  assign enable_current = write_enable_pending ? ahb_hwdata[3:0] : reg_port_enable;
  assign weight_current = write_weight_pending ? ahb_hwdata : reg_port_weight;

  // Select read data
  always_comb begin
    read_data = '0;
    if (word_address == 10'h000) begin
      read_data[3:0] = enable_current;
    end else if (word_address == 10'h001) begin
      read_data = weight_current;
    end else if (count_select) begin
      case (count_kind)
        2'd0: read_data = reg_packet_count[count_port];
        2'd1: read_data = reg_cell_count[count_port];
        2'd2: read_data[15:0] = reg_drop_count[count_port];
        default: read_data[15:0] = reg_error_count[count_port];
      endcase
    end
  end

  // Register the response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= '0;
      if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (accept && !word_access) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        if (accept && !ahb_hwrite) begin
          ahb_hrdata <= read_data;
        end
      end
    end
  end

  // Note a write for its data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_enable_pending <= 1'b0;
      write_weight_pending <= 1'b0;
    end else begin
      write_enable_pending <= accept & word_access & ahb_hwrite & (word_address == 10'h000);
      write_weight_pending <= accept & word_access & ahb_hwrite & (word_address == 10'h001);
    end
  end

  // Write the configuration registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_port_enable <= 4'hf;
      reg_port_weight <= 32'h01010101;
    end else begin
      if (write_enable_pending) begin
        reg_port_enable <= ahb_hwdata[3:0];
      end
      if (write_weight_pending) begin
        reg_port_weight <= ahb_hwdata;
      end
    end
  end

endmodule
