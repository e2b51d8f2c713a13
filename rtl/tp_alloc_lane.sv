// ============================================================================
// tp_alloc_lane.sv  Counter lane read-modify-write pipeline
// ============================================================================

module tp_alloc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  event_record,
  input  logic        scan_op,
  input  logic [6:0]  scan_address,
  input  logic        read_op,
  input  logic [6:0]  read_address,
  input  logic        clear_enable,
  input  logic [6:0]  clear_address,
  input  logic [63:0] scan_decayed,
  input  logic [63:0] scan_incremented,
  output logic [63:0] count,
  output logic        forward_scan,
  output logic [31:0] lost_count
);

  // --------------------------------------------------------------------------
  // Port priority
  // --------------------------------------------------------------------------

  logic       event_valid;
  logic       event_lost;
  logic       port_enable;
  logic [6:0] port_address;

  assign event_valid  = event_record[8];
  assign event_lost   = event_valid && (scan_op || read_op);
  assign port_enable  = scan_op || read_op || event_valid;
  assign port_address = scan_op ? scan_address : read_op ? read_address : event_record[6:0];

  // --------------------------------------------------------------------------
  // Operation stage and forward selects
  // --------------------------------------------------------------------------

  logic       op_valid;
  logic       op_scan;
  logic       op_read;
  logic       op_write;
  logic [6:0] op_address;
  logic       take_writeback;
  logic       take_older;

  logic       wb_valid;
  logic [6:0] wb_address;

  logic       op_modifies;

  assign op_modifies = op_valid && !op_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid       <= 1'b0;
      op_scan        <= 1'b0;
      op_read        <= 1'b0;
      take_writeback <= 1'b0;
      take_older     <= 1'b0;
    end else begin
      op_valid       <= port_enable;
      op_scan        <= scan_op;
      op_read        <= read_op;
      take_writeback <= op_modifies && port_address == op_address;
      take_older     <= wb_valid && port_address == wb_address;
    end
  end

  always_ff @(posedge clk) begin
    op_write   <= event_record[7];
    op_address <= port_address;
  end

  // --------------------------------------------------------------------------
  // Counter macro
  // --------------------------------------------------------------------------

  logic [63:0] read_data;
  logic [63:0] wb_data;
  logic        wb_scan;
  logic [63:0] write_value;

  tp_regfile_128x64 u_counter (
    .clk           (clk),
    .read_enable   (port_enable),
    .read_address  (port_address),
    .write_enable  (wb_valid),
    .write_address (wb_address),
    .write_data    (write_value),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Modify
  // --------------------------------------------------------------------------

  // A scan is decayed outside the lane, and its result reaches the write
  // port and the forwarding path from there in the cycle before its write.
  // An event right behind the scan of its word takes the decayed count plus
  // one from the same place, so no incrementer follows the decay.
  logic [63:0] older_data;
  logic [31:0] read_count;
  logic [31:0] write_count;

  assign write_value  = wb_scan ? scan_decayed : wb_data;
  assign forward_scan = take_writeback && wb_scan;

  // Newest write first. A scan never follows the scan of its own word, so
  // the count leaves the scan result out.
  assign count       = (take_writeback && !wb_scan) ? wb_data : take_older ? older_data : read_data;
  assign read_count  = count[31:0];
  assign write_count = count[63:32];

  // Saturating increments
  logic [31:0] read_increment;
  logic [31:0] write_increment;
  logic [63:0] incremented;

  assign read_increment  = (read_count == '1) ? read_count : read_count + 32'd1;
  assign write_increment = (write_count == '1) ? write_count : write_count + 32'd1;

  always_comb begin
    if (forward_scan && op_write) begin
      incremented = {scan_incremented[63:32], scan_decayed[31:0]};
    end else if (forward_scan) begin
      incremented = {scan_decayed[63:32], scan_incremented[31:0]};
    end else if (op_write) begin
      incremented = {write_increment, read_count};
    end else begin
      incremented = {write_count, read_increment};
    end
  end

  // --------------------------------------------------------------------------
  // Write-back and the one-cycle-older write
  // --------------------------------------------------------------------------

  logic wb_load;
  logic wb_event;
  logic wb_clock;
  logic older_clock;

  assign wb_load  = clear_enable || op_modifies;
  assign wb_event = clear_enable || (op_modifies && !op_scan);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_scan  <= 1'b0;
    end else begin
      wb_valid <= wb_load;
      wb_scan  <= op_scan;
    end
  end

  always_ff @(posedge clk) begin
    wb_address <= clear_enable ? clear_address : op_address;
  end

  tp_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_event),
    .scan_en   (scan_en),
    .gated_clk (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_data <= clear_enable ? 64'd0 : incremented;
  end

  tp_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (wb_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clock)
  );

  always_ff @(posedge older_clock) begin
    older_data <= write_value;
  end

  // --------------------------------------------------------------------------
  // Lost events
  // --------------------------------------------------------------------------

  // The gate opens only for a counted loss or a reset. The condition stays
  // in the count's logic too, where synthesis maps it as before.
  logic lost_clock;

  tp_clock_gate u_lost_gate (
    .clk       (clk),
    .enable    (!rst_n || (event_lost && lost_count != '1)),
    .scan_en   (scan_en),
    .gated_clk (lost_clock)
  );

  always_ff @(posedge lost_clock) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (event_lost && lost_count != '1) begin
      lost_count <= lost_count + 32'd1;
    end
  end

endmodule
