// ============================================================================
// ICGx1_ASAP7_75t_R.v  Behavioural stand-in for the kit clock gate
// ============================================================================

// The kit's own model of this cell is built on a UDP latch defined in another
// of its files, so RTL simulation uses this equivalent instead. It is not the
// kit cell and is never read by synthesis.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
