// ============================================================================
// tp_top_regs.sv  Register block, configuration and slice counts
// ============================================================================

module tp_top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      ways,
  input  logic            access_write,
  input  logic [15:0]     access_addr,
  input  logic [31:0]     access_wdata,
  output logic            decode_local,
  output logic            decode_alloc,
  output logic [11:0]     decode_reg_addr,
  output logic [31:0]     local_rdata,
  input  logic [3:0]      stat_drop,
  input  logic [3:0][1:0] stat_bind_err,
  output logic [2:0]      cfg_sample_shift,
  output logic [31:0]     cfg_epoch_cycles,
  output logic [4:0]      cfg_decay_shift,
  output logic [7:0]      cfg_read_weight,
  output logic [7:0]      cfg_write_weight,
  output logic [8:0]      cfg_total_ways,
  output logic [23:0]     cfg_pages_per_way
);

  logic [3:0]       drop_q;
  logic [3:0][1:0]  bind_err_q;
  logic [3:0][31:0] drop_count;
  logic [3:0][31:0] bind_err_count;

  // Address decode and read data
  always_comb begin
    decode_local    = 1'b0;
    decode_alloc    = 1'b0;
    decode_reg_addr = '0;
    local_rdata     = '0;

    if ((access_addr[15:13] == 3'b001) & (access_addr[1:0] == 2'b00)) begin
      decode_alloc    = 1'b1;
      decode_reg_addr = {1'b1, access_addr[12:2]};
    end else begin
      case (access_addr)
        16'h0000: begin
          decode_local = 1'b1;
          local_rdata  = {16'h5450, 11'd0, ways};
        end
        16'h0004: begin
          decode_alloc    = 1'b1;
          decode_reg_addr = 12'd10;
        end
        16'h0010: begin
          decode_local = 1'b1;
          local_rdata  = {29'd0, cfg_sample_shift};
        end
        16'h0014: begin
          decode_local = 1'b1;
          local_rdata  = cfg_epoch_cycles;
        end
        16'h0018: begin
          decode_local = 1'b1;
          local_rdata  = {27'd0, cfg_decay_shift};
        end
        16'h001C: begin
          decode_local = 1'b1;
          local_rdata  = {24'd0, cfg_read_weight};
        end
        16'h0020: begin
          decode_local = 1'b1;
          local_rdata  = {24'd0, cfg_write_weight};
        end
        16'h0024: begin
          decode_local = 1'b1;
          local_rdata  = {23'd0, cfg_total_ways};
        end
        16'h0028: begin
          decode_local = 1'b1;
          local_rdata  = {8'd0, cfg_pages_per_way};
        end
        16'h0030: begin
          decode_alloc    = 1'b1;
          decode_reg_addr = 12'd9;
        end
        16'h0034: begin
          decode_alloc    = 1'b1;
          decode_reg_addr = 12'd8;
        end
        16'h0040, 16'h0044, 16'h0048, 16'h004C: begin
          decode_local = 1'b1;
          local_rdata  = drop_count[access_addr[3:2]];
        end
        16'h0050, 16'h0054, 16'h0058, 16'h005C: begin
          decode_local = 1'b1;
          local_rdata  = bind_err_count[access_addr[3:2]];
        end
        16'h0060, 16'h0064, 16'h0068, 16'h006C,
        16'h0070, 16'h0074, 16'h0078, 16'h007C: begin
          decode_alloc    = 1'b1;
          decode_reg_addr = {9'd0, access_addr[4:2]};
        end
        default: ;
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sample_shift  <= 3'd0;
      cfg_epoch_cycles  <= 32'd100000;
      cfg_decay_shift   <= 5'd1;
      cfg_read_weight   <= 8'd1;
      cfg_write_weight  <= 8'd1;
      cfg_total_ways    <= 9'd128;
      cfg_pages_per_way <= 24'd4096;
    end else if (access_write) begin
      case (access_addr)
        16'h0010: cfg_sample_shift  <= access_wdata[2:0];
        16'h0014: cfg_epoch_cycles  <= access_wdata;
        16'h0018: cfg_decay_shift   <= access_wdata[4:0];
        16'h001C: cfg_read_weight   <= access_wdata[7:0];
        16'h0020: cfg_write_weight  <= access_wdata[7:0];
        16'h0024: cfg_total_ways    <= access_wdata[8:0];
        16'h0028: cfg_pages_per_way <= access_wdata[23:0];
        default:  ;
      endcase
    end
  end

  // Slice pulses, registered once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q     <= '0;
      bind_err_q <= '0;
    end else begin
      drop_q     <= stat_drop;
      bind_err_q <= stat_bind_err;
    end
  end

  // Saturating counts
  for (genvar s = 0; s < 4; s++) begin : g_count
    logic [32:0] drop_sum;
    logic [32:0] bind_err_sum;

    assign drop_sum     = {1'b0, drop_count[s]} + {32'd0, drop_q[s]};
    assign bind_err_sum = {1'b0, bind_err_count[s]} + {32'd0, bind_err_q[s][0]} + {32'd0, bind_err_q[s][1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[s]     <= '0;
        bind_err_count[s] <= '0;
      end else begin
        drop_count[s]     <= drop_sum[32] ? '1 : drop_sum[31:0];
        bind_err_count[s] <= bind_err_sum[32] ? '1 : bind_err_sum[31:0];
      end
    end
  end

endmodule
