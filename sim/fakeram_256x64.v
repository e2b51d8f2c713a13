// ============================================================================
// fakeram_256x64.v  Simulation model of the single-port 256x64 macro
// ============================================================================

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] mem [0:255];

  integer word;

  // The output is X after a write, because the macro's views do not define
  // it. It holds its value while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
