// ============================================================================
// tp_top_apb_clk.sv  APB bridge, clk side
// ============================================================================

module tp_top_apb_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        decode_local,
  input  logic        decode_alloc,
  input  logic [11:0] decode_reg_addr,
  input  logic [31:0] local_rdata,
  output logic        reg_req,
  output logic [11:0] reg_addr,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ALLOC,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic        write;
  logic [3:0]  drain_count;
  logic        take;

  // Request crossing from pclk
  // Not cleared by rst_n, so that a request still held from before the reset
  // cannot pass for the low level that arms the bridge.
  tp_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign take         = (state == STATE_IDLE) & (drain_count == '0) & armed & request_sync;
  assign access_write = (state == STATE_DECODE) & write;

  // Arming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Held access, taken from pclk once the request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_addr  <= '0;
      access_wdata <= '0;
      write        <= 1'b0;
    end else if (take) begin
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      write        <= request_write;
    end
  end

  // Access and acknowledge
  // A cancelled allocator read can still be answered a few cycles after
  // reg_req falls, so the idle state counts out that answer before it takes
  // the next access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      ack         <= 1'b0;
      reg_req     <= 1'b0;
      reg_addr    <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
          end else if (take) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (decode_alloc & !write) begin
            reg_req  <= 1'b1;
            reg_addr <= decode_reg_addr;
            state    <= STATE_ALLOC;
          end else begin
            ack   <= 1'b1;
            state <= STATE_DONE;
          end
        end

        STATE_ALLOC: begin
          if (!request_sync) begin
            reg_req     <= 1'b0;
            drain_count <= '1;
            state       <= STATE_IDLE;
          end else if (reg_ack) begin
            reg_req <= 1'b0;
            ack     <= 1'b1;
            state   <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!request_sync) begin
            ack   <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held read data and error
  // Not cleared by rst_n. An acknowledge raised just before a reset is still
  // crossing to pclk after the reset has cleared it, and pclk can take it as an
  // answer, so the data it answers for must stay as it was.
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE && !(decode_alloc & !write)) begin
      error <= !(decode_local | decode_alloc);
      rdata <= (decode_local & !write) ? local_rdata : '0;
    end else if (state == STATE_ALLOC && request_sync && reg_ack) begin
      error <= 1'b0;
      rdata <= reg_rdata;
    end
  end

endmodule
