// ============================================================================
// tp_top_quota.sv  Quota output FIFO with credit return
// ============================================================================

module tp_top_quota (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  output logic        credit,
  output logic        quota_valid,
  output logic [31:0] quota_data,
  input  logic        quota_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][31:0] entry_data;
  logic                   pop;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][31:0] shifted_data;
  logic [DEPTH-1:0]       write_slot;

  // Entry 0 is the head and drives the port directly
  assign quota_valid = entry_valid[0];
  assign quota_data  = entry_data[0];

  // The pop takes quota_ready straight from the port, so a word leaves at
  // exactly the edge where the consumer sees valid and ready.
  assign pop = entry_valid[0] & quota_ready;

  // Advance on pop
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = pop ? entry_valid[i+1] : entry_valid[i];
      shifted_data[i]  = pop ? entry_data[i+1] : entry_data[i];
    end
    shifted_valid[DEPTH-1] = pop ? 1'b0 : entry_valid[DEPTH-1];
    shifted_data[DEPTH-1]  = entry_data[DEPTH-1];
  end

  // First free entry after the advance
  always_comb begin
    write_slot[0] = push_valid & ~shifted_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      write_slot[i] = push_valid & shifted_valid[i-1] & ~shifted_valid[i];
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= shifted_valid[i] | write_slot[i];
        entry_data[i]  <= write_slot[i] ? push_data : shifted_data[i];
      end
    end
  end

  // Credit return, one per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
