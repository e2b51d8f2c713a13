// ============================================================================
// tp_top_apb_pclk.sv  APB bridge, pclk side
// ============================================================================

module tp_top_apb_pclk (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_ready,
  input  logic        clk_ack,
  input  logic [31:0] clk_rdata,
  input  logic        clk_error,
  output logic        request,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write
);

  logic ready;
  logic ack;
  logic start;

  // Crossings from clk
  // Neither synchronizer is cleared by presetn, because both follow clk state
  // that presetn leaves alone. A cleared ready flag would fail the first access
  // after presetn.
  tp_sync2 u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_ready),
    .q     (ready)
  );

  tp_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_ack),
    .q     (ack)
  );

  // An access waits here, without a request, until the previous acknowledge
  // has been seen low.
  assign start = apb_psel & apb_penable & !request & !apb_pready;

  // Held access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request_addr  <= '0;
      request_wdata <= '0;
      request_write <= 1'b0;
    end else if (start) begin
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // Request and completion
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start) begin
        if (!ready) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (!ack) begin
          request <= 1'b1;
        end
      end else if (request) begin
        if (!ready) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (ack) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= clk_error;
          apb_prdata  <= clk_rdata;
        end
      end
    end
  end

endmodule
