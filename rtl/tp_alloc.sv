// ============================================================================
// tp_alloc.sv  Allocator partition
// ============================================================================

module tp_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  evt_0,
  input  logic [8:0]  evt_1,
  input  logic [8:0]  evt_2,
  input  logic [8:0]  evt_3,
  input  logic [8:0]  evt_4,
  input  logic [8:0]  evt_5,
  input  logic [8:0]  evt_6,
  input  logic [8:0]  evt_7,
  input  logic [31:0] cfg_epoch_cycles,
  input  logic [4:0]  cfg_decay_shift,
  input  logic [7:0]  cfg_read_weight,
  input  logic [7:0]  cfg_write_weight,
  input  logic [8:0]  cfg_total_ways,
  input  logic [23:0] cfg_pages_per_way,
  input  logic        reg_req,
  input  logic [11:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        quota_valid,
  output logic [31:0] quota_data,
  input  logic        quota_credit,
  input  logic        scan_en,
  // Scan inputs and test_mode are used only once chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int WAYS = tp_pkg::WAYS;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic            rst_n_q;
  logic [7:0][8:0] event_q;
  logic [31:0]     epoch_cycles_q;
  logic            reg_req_q;
  logic [11:0]     reg_addr_q;
  logic            quota_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      event_q        <= '0;
      reg_req_q      <= 1'b0;
      quota_credit_q <= 1'b0;
    end else begin
      event_q        <= {evt_7, evt_6, evt_5, evt_4, evt_3, evt_2, evt_1, evt_0};
      reg_req_q      <= reg_req;
      quota_credit_q <= quota_credit;
    end
  end

  always_ff @(posedge clk) begin
    epoch_cycles_q <= cfg_epoch_cycles;
    reg_addr_q     <= reg_addr;
  end

  // ==========================================================================
  // Clear sweep and start of the epoch timer
  // ==========================================================================

  // The boundary reset is released after edge R+2, so the first edge out of
  // reset is R+3 and wake_count is i+1 after edge R+3+i. It stops at 262,
  // reached at edge R+264, and the timer runs only from then on, so it is
  // zero at R+264 and one at R+265.
  localparam logic [8:0] WAKE_END = 9'd262;

  logic [8:0] wake_count;
  logic       counter_clear;
  logic       curve_clear;
  logic       clear_done;
  logic       timer_run;

  assign counter_clear = wake_count < 9'd128;
  assign curve_clear   = wake_count < 9'd256;
  assign clear_done    = wake_count > 9'd256;
  assign timer_run     = wake_count == WAKE_END;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wake_count <= '0;
    end else if (!timer_run) begin
      wake_count <= wake_count + 9'd1;
    end
  end

  // ==========================================================================
  // Epoch timer and ticks
  // ==========================================================================

  logic [31:0] epoch_limit;
  logic [31:0] timer;
  logic        timer_full;
  logic        tick;

  // Ticking at E-1 is the same as reaching E at the next count. A length of
  // zero ticks at every edge, as a length of one does.
  always_ff @(posedge clk) begin
    if (epoch_cycles_q == '0) begin
      epoch_limit <= '0;
    end else begin
      epoch_limit <= epoch_cycles_q - 32'd1;
    end
  end

  assign timer_full = timer >= epoch_limit;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      timer <= '0;
      tick  <= 1'b0;
    end else begin
      tick <= timer_run && timer_full;
      if (!timer_run || timer_full) begin
        timer <= '0;
      end else begin
        timer <= timer + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Epoch control
  // ==========================================================================

  // A tick raised at edge T is decided at T+1 and its scan starts at T+2.
  // The epoch runs from that decision until the credit count is back to four
  // after its last quota word (edge X), and a tick decided in that time is
  // held and counted. A held tick is decided at X+1, so its scan starts at
  // X+2.
  logic        epoch_busy;
  logic        tick_held;
  logic        ending;
  logic        start;
  logic        overrun;
  logic [31:0] overrun_count;
  logic [31:0] epoch_count;
  logic        scan_opening;

  assign start   = (tick && (!epoch_busy || ending)) || (tick_held && ending);
  assign overrun = tick && epoch_busy && (!ending || tick_held);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      epoch_busy <= 1'b0;
      tick_held  <= 1'b0;
    end else begin
      if (start) begin
        epoch_busy <= 1'b1;
      end else if (ending) begin
        epoch_busy <= 1'b0;
      end
      if (start) begin
        tick_held <= 1'b0;
      end else if (overrun) begin
        tick_held <= 1'b1;
      end
    end
  end

  logic count_clock;

  tp_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (!rst_n_q || overrun || scan_opening),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n_q) begin
      overrun_count <= '0;
      epoch_count   <= '0;
    end else begin
      if (overrun && overrun_count != '1) begin
        overrun_count <= overrun_count + 32'd1;
      end
      if (scan_opening && epoch_count != '1) begin
        epoch_count <= epoch_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Scan schedule
  // ==========================================================================

  // Scan start S is the edge after the start decision. Device g = 4s+d at
  // position p takes lanes 2s and 2s+1 at edge S+17g+(16-p), which is the
  // order of these counters from slice 0, device 0 and position 16.
  logic       scan_active;
  logic [1:0] scan_slice;
  logic [1:0] scan_device;
  logic [4:0] scan_position;
  logic       scan_last;
  logic       scan_drain;
  logic       engine_start;
  logic       curve_busy;

  assign scan_last = scan_slice == 2'd3 && scan_device == 2'd3 && scan_position == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      scan_active   <= 1'b0;
      scan_opening  <= 1'b0;
      scan_slice    <= 2'd0;
      scan_device   <= 2'd0;
      scan_position <= 5'd16;
    end else begin
      scan_opening <= start;
      if (start) begin
        scan_active <= 1'b1;
      end else if (scan_active && scan_last) begin
        scan_active <= 1'b0;
      end
      if (scan_active) begin
        if (scan_position == 5'd0) begin
          scan_position <= 5'd16;
          scan_device   <= scan_device + 2'd1;
          if (scan_device == 2'd3) begin
            scan_slice <= scan_slice + 2'd1;
          end
        end else begin
          scan_position <= scan_position - 5'd1;
        end
      end
    end
  end

  // Scan operation whose counts leave the lanes in this cycle
  logic       scan_issued;
  logic [3:0] scan_issued_device;
  logic [4:0] scan_issued_position;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      scan_issued <= 1'b0;
    end else begin
      scan_issued <= scan_active;
    end
  end

  always_ff @(posedge clk) begin
    scan_issued_device   <= {scan_slice, scan_device};
    scan_issued_position <= scan_position;
  end

  // The engine starts once the last curve word is written
  assign engine_start = scan_drain && !scan_active && !curve_busy;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      scan_drain <= 1'b0;
    end else if (start) begin
      scan_drain <= 1'b1;
    end else if (engine_start) begin
      scan_drain <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration latched at the scan start
  // ==========================================================================

  logic        latch_clock;
  logic [4:0]  decay_shift;
  logic [7:0]  read_weight;
  logic [7:0]  write_weight;
  logic [8:0]  total_ways;
  logic [23:0] pages_per_way;

  tp_clock_gate u_latch_gate (
    .clk       (clk),
    .enable    (scan_opening),
    .scan_en   (scan_en),
    .gated_clk (latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    decay_shift   <= cfg_decay_shift;
    read_weight   <= cfg_read_weight;
    write_weight  <= cfg_write_weight;
    total_ways    <= cfg_total_ways;
    pages_per_way <= cfg_pages_per_way;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_FLIGHT,
    REG_RELEASE
  } reg_state_t;

  localparam logic [5:0] READ_PATIENCE = 6'd32;

  reg_state_t       reg_state;
  logic [2:0]       read_lane;
  logic [6:0]       read_word;
  logic             read_half;
  logic [5:0]       read_wait;
  logic             read_issue;
  logic [7:0]       lane_read;
  logic [7:0]       lane_scan;
  logic [7:0]       lane_event;
  logic [7:0]       lane_forward;
  logic [7:0][63:0] lane_count;
  logic [7:0][31:0] lost_count;
  logic [31:0]      local_value;
  logic [63:0]      read_count;
  logic [63:0]      decayed_even;
  logic [63:0]      decayed_odd;
  logic [63:0]      incremented_even;
  logic [63:0]      incremented_odd;

  // A counter read takes its lane when the scan leaves it and no event
  // arrives, or after 32 cycles of waiting whatever arrives
  assign read_issue = reg_state == REG_WAIT && reg_req_q && clear_done && !lane_scan[read_lane]
                    && (!lane_event[read_lane] || read_wait == READ_PATIENCE);

  always_comb begin
    lane_read            = '0;
    lane_read[read_lane] = read_issue;
  end

  always_comb begin
    if (!reg_addr_q[3]) begin
      local_value = lost_count[reg_addr_q[2:0]];
    end else begin
      case (reg_addr_q[2:0])
        3'd0:    local_value = overrun_count;
        3'd1:    local_value = epoch_count;
        3'd2:    local_value = {30'd0, epoch_busy, clear_done};
        default: local_value = '0;
      endcase
    end
  end

  // The lane's count leaves its macro and forwarding mux in the cycle after
  // the port edge and goes straight to the read data register. A read right
  // after a scan of its word takes the decayed count instead.
  always_comb begin
    if (lane_forward[read_lane] && read_lane[0]) begin
      read_count = decayed_odd;
    end else if (lane_forward[read_lane]) begin
      read_count = decayed_even;
    end else begin
      read_count = lane_count[read_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reg_state <= REG_IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_req_q && reg_addr_q[11]) begin
            reg_state <= REG_WAIT;
          end else if (reg_req_q) begin
            reg_ack   <= 1'b1;
            reg_rdata <= local_value;
            reg_state <= REG_RELEASE;
          end
        end

        REG_WAIT: begin
          if (!reg_req_q) begin
            reg_state <= REG_IDLE;
          end else if (read_issue) begin
            reg_state <= REG_FLIGHT;
          end
        end

        REG_FLIGHT: begin
          reg_ack   <= 1'b1;
          reg_rdata <= read_half ? read_count[63:32] : read_count[31:0];
          reg_state <= REG_RELEASE;
        end

        REG_RELEASE: begin
          if (!reg_req_q) begin
            reg_state <= REG_IDLE;
          end
        end

        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_state == REG_IDLE) begin
      read_lane <= reg_addr_q[10:8];
      read_word <= reg_addr_q[7:1];
      read_half <= reg_addr_q[0];
      read_wait <= '0;
    end else if (clear_done && read_wait != READ_PATIENCE) begin
      read_wait <= read_wait + 6'd1;
    end
  end

  // ==========================================================================
  // Counter lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [63:0] scan_decayed;
    logic [63:0] scan_incremented;

    assign lane_scan[lane]  = scan_active && scan_slice == 2'(lane / 2);
    assign lane_event[lane] = event_q[lane][8];
    assign scan_decayed     = (lane % 2 == 1) ? decayed_odd : decayed_even;
    assign scan_incremented = (lane % 2 == 1) ? incremented_odd : incremented_even;

    tp_alloc_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .scan_en          (scan_en),
      .event_record     (event_q[lane]),
      .scan_op          (lane_scan[lane]),
      .scan_address     ({scan_device, scan_position}),
      .read_op          (lane_read[lane]),
      .read_address     (read_word),
      .clear_enable     (counter_clear),
      .clear_address    (wake_count[6:0]),
      .scan_decayed     (scan_decayed),
      .scan_incremented (scan_incremented),
      .count            (lane_count[lane]),
      .forward_scan     (lane_forward[lane]),
      .lost_count       (lost_count[lane])
    );
  end

  // ==========================================================================
  // Miss curves
  // ==========================================================================

  logic        store_valid;
  logic [7:0]  store_address;
  logic [63:0] store_data;

  tp_alloc_curve #(
    .WAYS (WAYS)
  ) u_curve_points (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .scan_valid       (scan_issued),
    .scan_device      (scan_issued_device),
    .scan_position    (scan_issued_position),
    .count            (lane_count),
    .decay_shift      (decay_shift),
    .decayed_even     (decayed_even),
    .decayed_odd      (decayed_odd),
    .incremented_even (incremented_even),
    .incremented_odd  (incremented_odd),
    .read_weight      (read_weight),
    .write_weight     (write_weight),
    .write_valid      (store_valid),
    .write_address    (store_address),
    .write_data       (store_data),
    .busy             (curve_busy)
  );

  // ==========================================================================
  // Curve memory
  // ==========================================================================

  logic        engine_read;
  logic        engine_write;
  logic [7:0]  engine_address;
  logic [63:0] engine_write_data;
  logic        curve_enable;
  logic        curve_write;
  logic [7:0]  curve_address;
  logic [63:0] curve_write_data;
  logic [63:0] curve_read_data;
  logic        curve_access;
  logic        curve_port_clock;

  assign curve_access = curve_clear || store_valid || engine_read || engine_write;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      curve_enable <= 1'b0;
      curve_write  <= 1'b0;
    end else begin
      curve_enable <= curve_access;
      curve_write  <= curve_clear || store_valid || engine_write;
    end
  end

  // Address and data load only for an access at the next edge, as the
  // macro's enable does
  tp_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (curve_access),
    .scan_en   (scan_en),
    .gated_clk (curve_port_clock)
  );

  always_ff @(posedge curve_port_clock) begin
    if (curve_clear) begin
      curve_address    <= wake_count[7:0];
      curve_write_data <= '0;
    end else if (store_valid) begin
      curve_address    <= store_address;
      curve_write_data <= store_data;
    end else begin
      curve_address    <= engine_address;
      curve_write_data <= engine_write_data;
    end
  end

  tp_ram_256x64 u_curve (
    .clk          (clk),
    .enable       (curve_enable),
    .write_enable (curve_write),
    .address      (curve_address),
    .write_data   (curve_write_data),
    .read_data    (curve_read_data)
  );

  // ==========================================================================
  // Hulls, allocation and quotas
  // ==========================================================================

  tp_alloc_engine #(
    .WAYS (WAYS)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .start             (engine_start),
    .total_ways        (total_ways),
    .pages_per_way     (pages_per_way),
    .memory_read       (engine_read),
    .memory_write      (engine_write),
    .memory_address    (engine_address),
    .memory_write_data (engine_write_data),
    .memory_data       (curve_read_data),
    .quota_credit      (quota_credit_q),
    .quota_valid       (quota_valid),
    .quota_data        (quota_data),
    .ending            (ending)
  );

endmodule
