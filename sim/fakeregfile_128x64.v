// ============================================================================
// fakeregfile_128x64.v  Simulation model of the 1R1W 128x64 macro
// ============================================================================

module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:127];

  integer row;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (row = 0; row < 128; row = row + 1)
        mem[row] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // The write port's pins are sampled here as well, because both clocks are
  // the same net in this design. A read of the row written at the same edge
  // returns X so that no design can depend on either order.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in && wen_in !== 1'b0 && (waddr_in == raddr_in || ^waddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
