// ============================================================================
// tp_alloc_engine.sv  Curve hulls, way allocation and quota words
// ============================================================================

module tp_alloc_engine #(
  parameter int WAYS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  total_ways,
  input  logic [23:0] pages_per_way,
  output logic        memory_read,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_data,
  input  logic        quota_credit,
  output logic        quota_valid,
  output logic [31:0] quota_data,
  output logic        ending
);

  localparam logic [4:0] WAYS_LIMIT = 5'(WAYS);

  // The state of device g lives in curve word 16g+9, which holds no points:
  // {hull[16:0], segment end[4:0], ways[4:0], span[4:0], drop[31:0]}
  localparam logic [3:0] STATE_WORD = 4'd9;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_HULL_START,
    STATE_HULL_WAIT,
    STATE_HULL_LOAD,
    STATE_HULL_STEP,
    STATE_HULL_MULTIPLY,
    STATE_HULL_COMPARE,
    STATE_HULL_POP,
    STATE_HULL_DONE,
    STATE_SEGMENT_START,
    STATE_SEGMENT_END,
    STATE_SEGMENT_LOAD,
    STATE_SEGMENT_NEXT,
    STATE_SEGMENT_DROP,
    STATE_SEGMENT_STORE,
    STATE_SEARCH,
    STATE_GRANT,
    STATE_QUOTA_READ,
    STATE_QUOTA_WAIT,
    STATE_QUOTA_LOAD,
    STATE_QUOTA_MULTIPLY,
    STATE_QUOTA_SEND,
    STATE_QUOTA_DRAIN
  } state_t;

  state_t     state;
  logic [3:0] device;

  // --------------------------------------------------------------------------
  // Curve memory reads
  // --------------------------------------------------------------------------

  // A word requested in one cycle is on the macro output two cycles later,
  // after the port register and the macro. The output arrives late in the
  // cycle, so it is only loaded into registers and never used in arithmetic.
  logic [4:0]  read_point;
  logic        half_issued;
  logic        half_returned;
  logic [31:0] memory_word_half;

  assign memory_word_half = half_returned ? memory_data[63:32] : memory_data[31:0];

  always_ff @(posedge clk) begin
    half_issued   <= read_point[0];
    half_returned <= half_issued;
  end

  // --------------------------------------------------------------------------
  // Hull stack as a vertex mask
  // --------------------------------------------------------------------------

  logic [16:0] mask;
  logic [4:0]  point_a;
  logic [4:0]  point_b;
  logic [4:0]  point_c;
  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;
  logic        has_a;
  logic [4:0]  below_a;

  // Highest vertex below a
  always_comb begin
    below_a = 5'd0;
    for (int k = 0; k < 17; k++) begin
      if (mask[k] && 5'(k) < point_a) begin
        below_a = 5'(k);
      end
    end
  end

  // The cross product (b-a) x (c-a) is formed from drops below a, which are
  // never negative because the points never rise. It is at most zero, and b
  // is popped, when drop_ab * span_ac <= drop_ac * span_ab.
  logic        terms_clock;
  logic [31:0] drop_ab;
  logic [31:0] drop_ac;
  logic [4:0]  span_ab;
  logic [4:0]  span_ac;

  tp_clock_gate u_terms_gate (
    .clk       (clk),
    .enable    (state == STATE_HULL_STEP),
    .scan_en   (scan_en),
    .gated_clk (terms_clock)
  );

  always_ff @(posedge terms_clock) begin
    drop_ab <= value_a - value_b;
    drop_ac <= value_a - value_c;
    span_ab <= point_b - point_a;
    span_ac <= point_c - point_a;
  end

  // --------------------------------------------------------------------------
  // Segment of a device
  // --------------------------------------------------------------------------

  logic [4:0]  segment_start;
  logic [4:0]  segment_next;
  logic [4:0]  segment_ways;
  logic [31:0] segment_value;
  logic [31:0] segment_end_value;
  logic [31:0] segment_drop;
  logic [4:0]  above_start;
  logic        return_to_hull;

  // Lowest vertex above the segment start
  always_comb begin
    above_start = 5'd16;
    for (int k = 16; k >= 0; k--) begin
      if (mask[k] && 5'(k) > segment_start) begin
        above_start = 5'(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search for the steepest segment, one device every other cycle
  // --------------------------------------------------------------------------

  // Device i is read at step 2i, loaded at step 2i+2, multiplied with the
  // best so far at step 2i+3 and compared at step 2i+4.
  logic [5:0]  step;
  logic        loading;
  logic        multiplying;
  logic        comparing;
  logic        loaded_clock;
  logic [63:0] loaded_word;
  logic [3:0]  loaded_index;
  logic [63:0] best_word;
  logic [3:0]  best_index;
  logic        best_valid;
  logic        loaded_open;
  logic        better;
  logic [8:0]  remaining;

  assign loading      = state == STATE_SEARCH && !step[0] && step >= 6'd2 && step <= 6'd32;
  assign multiplying  = state == STATE_SEARCH && step[0] && step >= 6'd3;
  assign comparing    = state == STATE_SEARCH && !step[0] && step >= 6'd4;
  assign loaded_index = 4'(step[5:1] - 5'd2);

  tp_clock_gate u_loaded_gate (
    .clk       (clk),
    .enable    (loading),
    .scan_en   (scan_en),
    .gated_clk (loaded_clock)
  );

  always_ff @(posedge loaded_clock) begin
    loaded_word <= memory_data;
  end

  // Cross multiplication, shared by the hull and the search
  logic [31:0] factor_first;
  logic [4:0]  scale_first;
  logic [31:0] factor_second;
  logic [4:0]  scale_second;

  always_comb begin
    if (state == STATE_HULL_MULTIPLY) begin
      factor_first  = drop_ab;
      scale_first   = span_ac;
      factor_second = drop_ac;
      scale_second  = span_ab;
    end else begin
      factor_first  = loaded_word[31:0];
      scale_first   = best_word[36:32];
      factor_second = best_word[31:0];
      scale_second  = loaded_word[36:32];
    end
  end

  // The products are formed as partial products of the low three and high
  // two bits of each span, and the comparison adds the four partial
  // products at once and takes the sign of second minus first.
  logic        product_clock;
  logic [34:0] first_low;
  logic [33:0] first_high;
  logic [34:0] second_low;
  logic [33:0] second_high;
  logic        first_greater;

  // Only the sign of the difference is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pop;

  tp_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (state == STATE_HULL_MULTIPLY || multiplying),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    first_low   <= factor_first * scale_first[2:0];
    first_high  <= factor_first * scale_first[4:3];
    second_low  <= factor_second * scale_second[2:0];
    second_high <= factor_second * scale_second[4:3];
  end

  assign difference    = {4'd0, second_low} + {2'd0, second_high, 3'd0} - {4'd0, first_low} - {2'd0, first_high, 3'd0};
  assign first_greater = difference[38];
  assign pop           = !first_greater;
  assign loaded_open   = loaded_word[41:37] < WAYS_LIMIT;
  assign better        = comparing && loaded_open && (!best_valid || first_greater);

  // The gate opens for every comparison, and a plain enable takes the
  // winner, because the comparison itself is too late for a gate
  logic best_clock;

  tp_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (comparing),
    .scan_en   (scan_en),
    .gated_clk (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (better) begin
      best_word  <= loaded_word;
      best_index <= loaded_index;
    end
  end

  // Ways for the winner, up to its segment end, WAYS and the ways left
  logic [4:0] best_ways;
  logic [4:0] best_end;
  logic [4:0] room;
  logic [4:0] give;
  logic [4:0] grant_ways;
  logic       spent;
  logic       segment_done;

  assign best_ways = best_word[41:37];
  assign best_end  = best_word[46:42];

  always_comb begin
    if (best_end < WAYS_LIMIT) begin
      room = best_end - best_ways;
    end else begin
      room = WAYS_LIMIT - best_ways;
    end
    if ({4'd0, room} < remaining) begin
      give = room;
    end else begin
      give = remaining[4:0];
    end
  end

  assign grant_ways   = best_ways + give;
  assign spent        = remaining == {4'd0, give};
  assign segment_done = grant_ways == best_end && grant_ways < WAYS_LIMIT;

  // --------------------------------------------------------------------------
  // Quota words
  // --------------------------------------------------------------------------

  // Pages are ways times pages per way, from partial products of the low
  // three and high two bits of the ways. The high product is at most twice
  // the pages per way, because ways never exceed 16.
  logic [3:0]  quota_index;
  logic [4:0]  quota_ways;
  logic [26:0] pages_low;
  logic [24:0] pages_high;
  logic [27:0] pages;
  logic [2:0]  credits;
  logic        send;

  assign pages = {1'b0, pages_low} + {pages_high, 3'd0};

  logic pages_clock;

  tp_clock_gate u_pages_gate (
    .clk       (clk),
    .enable    (state == STATE_QUOTA_MULTIPLY),
    .scan_en   (scan_en),
    .gated_clk (pages_clock)
  );

  always_ff @(posedge pages_clock) begin
    pages_low  <= pages_per_way * quota_ways[2:0];
    pages_high <= 25'(pages_per_way * quota_ways[4:3]);
  end

  assign send   = state == STATE_QUOTA_SEND && credits != 3'd0;
  assign ending = state == STATE_QUOTA_DRAIN && credits == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 3'd4;
      quota_valid <= 1'b0;
      quota_data  <= '0;
    end else begin
      credits     <= credits - {2'd0, send} + {2'd0, quota_credit};
      quota_valid <= send;
      if (send) begin
        quota_data <= {quota_index, pages};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory requests
  // --------------------------------------------------------------------------

  logic       read_state;
  logic [3:0] read_device;

  always_comb begin
    memory_read = 1'b0;
    read_point  = 5'd0;
    read_state  = 1'b0;
    read_device = device;
    case (state)
      STATE_HULL_START: begin
        memory_read = 1'b1;
      end
      STATE_HULL_WAIT: begin
        memory_read = 1'b1;
        read_point  = 5'd2;
      end
      STATE_HULL_STEP: begin
        memory_read = has_a && point_c != 5'd16;
        read_point  = point_c + 5'd1;
      end
      STATE_HULL_MULTIPLY: begin
        memory_read = 1'b1;
        read_point  = below_a;
      end
      STATE_SEGMENT_START: begin
        memory_read = 1'b1;
        read_point  = segment_start;
      end
      STATE_SEGMENT_END: begin
        memory_read = 1'b1;
        read_point  = segment_next;
      end
      STATE_SEARCH: begin
        memory_read = !step[0] && step < 6'd32;
        read_state  = 1'b1;
        read_device = step[4:1];
      end
      STATE_QUOTA_READ: begin
        memory_read = 1'b1;
        read_state  = 1'b1;
        read_device = quota_index;
      end
      default: begin
      end
    endcase
  end

  // Segment words after a hull or an advance, winner's ways after a grant
  logic [4:0] segment_span;

  assign segment_span = segment_next - segment_start;
  assign memory_write = state == STATE_SEGMENT_STORE || (state == STATE_GRANT && best_valid);

  always_comb begin
    if (state == STATE_GRANT) begin
      memory_address    = {best_index, STATE_WORD};
      memory_write_data = {best_word[63:42], grant_ways, best_word[36:0]};
    end else if (memory_write) begin
      memory_address    = {device, STATE_WORD};
      memory_write_data = {mask, segment_next, segment_ways, segment_span, segment_drop};
    end else begin
      memory_address    = read_state ? {read_device, STATE_WORD} : {read_device, read_point[4:1]};
      memory_write_data = {mask, segment_next, segment_ways, segment_span, segment_drop};
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      best_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_HULL_START;
          end
        end

        // Points 0 and 1 share a word, and point 2 is requested next
        STATE_HULL_START: begin
          state <= STATE_HULL_WAIT;
        end

        STATE_HULL_WAIT: begin
          state <= STATE_HULL_LOAD;
        end

        STATE_HULL_LOAD: begin
          state <= STATE_HULL_STEP;
        end

        STATE_HULL_STEP: begin
          if (has_a) begin
            state <= STATE_HULL_MULTIPLY;
          end else if (point_c == 5'd16) begin
            state <= STATE_HULL_DONE;
          end
        end

        STATE_HULL_MULTIPLY: begin
          state <= STATE_HULL_COMPARE;
        end

        // A pop down to vertex 0 pushes c at once
        STATE_HULL_COMPARE: begin
          if (pop && point_a != 5'd0) begin
            state <= STATE_HULL_POP;
          end else if (point_c == 5'd16) begin
            state <= STATE_HULL_DONE;
          end else begin
            state <= STATE_HULL_STEP;
          end
        end

        STATE_HULL_POP: begin
          state <= STATE_HULL_STEP;
        end

        STATE_HULL_DONE: begin
          state <= STATE_SEGMENT_START;
        end

        STATE_SEGMENT_START: begin
          state <= STATE_SEGMENT_END;
        end

        STATE_SEGMENT_END: begin
          state <= STATE_SEGMENT_LOAD;
        end

        STATE_SEGMENT_LOAD: begin
          state <= STATE_SEGMENT_NEXT;
        end

        STATE_SEGMENT_NEXT: begin
          state <= STATE_SEGMENT_DROP;
        end

        STATE_SEGMENT_DROP: begin
          state <= STATE_SEGMENT_STORE;
        end

        STATE_SEGMENT_STORE: begin
          if (return_to_hull && device != 4'd15) begin
            state <= STATE_HULL_START;
          end else begin
            state      <= STATE_SEARCH;
            best_valid <= 1'b0;
          end
        end

        STATE_SEARCH: begin
          if (better) begin
            best_valid <= 1'b1;
          end
          if (step == 6'd34) begin
            state <= STATE_GRANT;
          end
        end

        STATE_GRANT: begin
          best_valid <= 1'b0;
          if (!best_valid || spent) begin
            state <= STATE_QUOTA_READ;
          end else if (segment_done) begin
            state <= STATE_SEGMENT_START;
          end else begin
            state <= STATE_SEARCH;
          end
        end

        STATE_QUOTA_READ: begin
          state <= STATE_QUOTA_WAIT;
        end

        STATE_QUOTA_WAIT: begin
          state <= STATE_QUOTA_LOAD;
        end

        STATE_QUOTA_LOAD: begin
          state <= STATE_QUOTA_MULTIPLY;
        end

        STATE_QUOTA_MULTIPLY: begin
          state <= STATE_QUOTA_SEND;
        end

        STATE_QUOTA_SEND: begin
          if (send && quota_index == 4'd15) begin
            state <= STATE_QUOTA_DRAIN;
          end else if (send) begin
            state <= STATE_QUOTA_READ;
          end
        end

        STATE_QUOTA_DRAIN: begin
          if (credits == 3'd4) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Hull, segment and grant registers
  // --------------------------------------------------------------------------

  // Between epochs these registers hold. The gate opens at the start, so
  // that the idle state's values are loaded at that edge.
  logic hull_clock;

  tp_clock_gate u_hull_gate (
    .clk       (clk),
    .enable    (state != STATE_IDLE || start),
    .scan_en   (scan_en),
    .gated_clk (hull_clock)
  );

  always_ff @(posedge hull_clock) begin
    case (state)
      STATE_IDLE: begin
        device         <= 4'd0;
        return_to_hull <= 1'b1;
        quota_index    <= 4'd0;
      end

      STATE_HULL_START: begin
        mask    <= 17'd1;
        has_a   <= 1'b0;
        point_b <= 5'd0;
        point_c <= 5'd1;
      end

      STATE_HULL_LOAD: begin
        value_b <= memory_data[31:0];
        value_c <= memory_data[63:32];
      end

      // Push c onto a stack of one vertex. Point 2, requested at the start,
      // arrives now.
      STATE_HULL_STEP: begin
        if (!has_a) begin
          point_a       <= point_b;
          value_a       <= value_b;
          has_a         <= 1'b1;
          point_b       <= point_c;
          value_b       <= value_c;
          mask[point_c] <= 1'b1;
          point_c       <= point_c + 5'd1;
          value_c       <= memory_word_half;
        end
      end

      // The point after c, requested with the terms, arrives now and is
      // kept if c is pushed
      STATE_HULL_COMPARE: begin
        if (pop && point_a != 5'd0) begin
          mask[point_b] <= 1'b0;
          point_b       <= point_a;
          value_b       <= value_a;
          point_a       <= below_a;
        end else if (pop) begin
          mask[point_b] <= 1'b0;
          point_b       <= point_c;
          value_b       <= value_c;
          mask[point_c] <= 1'b1;
          point_c       <= point_c + 5'd1;
          value_c       <= memory_word_half;
        end else begin
          point_a       <= point_b;
          value_a       <= value_b;
          point_b       <= point_c;
          value_b       <= value_c;
          mask[point_c] <= 1'b1;
          point_c       <= point_c + 5'd1;
          value_c       <= memory_word_half;
        end
      end

      // The point below the old a, requested with the products, arrives now
      STATE_HULL_POP: begin
        value_a <= memory_word_half;
      end

      STATE_HULL_DONE: begin
        segment_start <= 5'd0;
        segment_ways  <= 5'd0;
      end

      STATE_SEGMENT_START: begin
        segment_next <= above_start;
      end

      STATE_SEGMENT_LOAD: begin
        segment_value <= memory_word_half;
      end

      STATE_SEGMENT_NEXT: begin
        segment_end_value <= memory_word_half;
      end

      STATE_SEGMENT_DROP: begin
        segment_drop <= segment_value - segment_end_value;
      end

      STATE_SEGMENT_STORE: begin
        step <= 6'd0;
        if (return_to_hull) begin
          device <= device + 4'd1;
        end
        if (device == 4'd15) begin
          return_to_hull <= 1'b0;
        end
        if (return_to_hull && device == 4'd15) begin
          remaining <= total_ways;
        end
      end

      STATE_SEARCH: begin
        step <= step + 6'd1;
      end

      STATE_GRANT: begin
        step          <= 6'd0;
        remaining     <= remaining - {4'd0, give};
        device        <= best_index;
        mask          <= best_word[63:47];
        segment_start <= grant_ways;
        segment_ways  <= grant_ways;
      end

      STATE_QUOTA_LOAD: begin
        quota_ways <= memory_data[41:37];
      end

      STATE_QUOTA_SEND: begin
        if (send) begin
          quota_index <= quota_index + 4'd1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
