// Descriptor FIFO of one port

module egr_desc_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [45:0] desc_data,
  output logic        head_valid,
  output logic [45:0] head_data,
  input  logic        head_take
);

  logic        transfer;
  logic        in_valid;
  logic [45:0] in_data;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  stored;
  logic [5:0]  stored_next;
  logic        read_enable;
  logic        read_pending;
  logic [45:0] read_data;

  assign transfer = desc_valid & desc_ready;

  // Register the descriptor pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // Load the data register in every cycle
  // The macro takes it only with in_valid, so no enable is needed, and
  // desc_valid then drives one register in place of all 47.
  always_ff @(posedge clk) begin
    in_data <= desc_data;
  end

  // Read the next entry when the head register will be free
  assign read_enable = (stored != 6'd0) & ~read_pending & (~head_valid | head_take);

  egr_rf_32x46 u_store (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_pointer),
    .write_data    (in_data),
    .write_mask    ({46{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // Count entries held in the macro
  assign stored_next = stored + {5'd0, in_valid} - {5'd0, read_enable};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 5'd1;
      end
      stored <= stored_next;
      read_pending <= read_enable;
    end
  end

  // Offer ready while the macro has room for the input register too
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else if (transfer) begin
      desc_ready <= stored_next < 6'd31;
    end else begin
      desc_ready <= stored_next < 6'd32;
    end
  end

  // Load the head from the macro read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_take) | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_data <= read_data;
    end
  end

endmodule
