// ============================================================================
// tp_top_station.sv  Two-lane record register stage
// ============================================================================

module tp_top_station #(
  parameter int LANE_WIDTH = 56
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [2*LANE_WIDTH-1:0] d,
  output logic [2*LANE_WIDTH-1:0] q
);

  localparam int VALID_BIT = 55;
  localparam int UPPER     = LANE_WIDTH - VALID_BIT - 1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int BASE = lane * LANE_WIDTH;

    logic                 valid_q;
    logic                 data_clk;
    logic [VALID_BIT-1:0] lower_q;

    // Valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= d[BASE+VALID_BIT];
      end
    end

    assign q[BASE+VALID_BIT] = valid_q;

    // Data bits, clocked only for a valid record
    // They have no reset because the other bits of an invalid record are free.
    tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (d[BASE+VALID_BIT]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      lower_q <= d[BASE+VALID_BIT-1:BASE];
    end

    assign q[BASE+VALID_BIT-1:BASE] = lower_q;

    if (UPPER > 0) begin : g_upper
      logic [UPPER-1:0] upper_q;

      always_ff @(posedge data_clk) begin
        upper_q <= d[BASE+LANE_WIDTH-1:BASE+VALID_BIT+1];
      end

      assign q[BASE+LANE_WIDTH-1:BASE+VALID_BIT+1] = upper_q;
    end
  end

endmodule
