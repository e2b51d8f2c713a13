// ============================================================================
// tp_alloc_curve.sv  Scan decay, histogram and miss curve points
// ============================================================================

module tp_alloc_curve #(
  parameter int WAYS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_valid,
  input  logic [3:0]       scan_device,
  input  logic [4:0]       scan_position,
  input  logic [7:0][63:0] count,
  input  logic [4:0]       decay_shift,
  output logic [63:0]      decayed_even,
  output logic [63:0]      decayed_odd,
  output logic [63:0]      incremented_even,
  output logic [63:0]      incremented_odd,
  input  logic [7:0]       read_weight,
  input  logic [7:0]       write_weight,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic             busy
);

  localparam logic [4:0] LAST_POINT = 5'(WAYS);
  localparam logic [3:0] FILL_FIRST = 4'(WAYS / 2 + 1);

  // --------------------------------------------------------------------------
  // Stage tags
  // --------------------------------------------------------------------------

  logic [5:0]      stage_valid;
  logic [5:0][3:0] stage_device;
  logic [5:0][4:0] stage_position;
  logic [5:0]      stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], scan_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_device   <= {stage_device[4:0], scan_device};
    stage_position <= {stage_position[4:0], scan_position};
  end

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage_gate
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = scan_valid;
    end else begin : g_later
      assign stage_enable = stage_valid[stage-1];
    end

    tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Counts of the slice's two lanes, as read, and their decay
  // --------------------------------------------------------------------------

  // The decay c - ceil(c / 2^s) is split over the two cycles between the
  // port edge and the write. The quotient q and the flag r of any bit
  // shifted out are registered with the count c, and the result is one
  // two-input adder, c + ~q + 1 - r, with the carry entered through an
  // extra low bit. The count plus one serves an event that follows the scan
  // of its word. It adds two more to the same sum instead of using an
  // incrementer behind the macro, and stays below 2^32 because the decay
  // takes at least one from a nonzero count.
  logic [31:0]      fraction_mask;
  logic [3:0][31:0] decay_input;
  logic [3:0][31:0] held;
  logic [3:0][31:0] quotient;
  logic [3:0]       fraction;
  logic [3:0][31:0] decay_output;
  logic [3:0][31:0] decay_plus;

  assign fraction_mask = ~({32{1'b1}} << decay_shift);
  assign decay_input   = {count[{scan_device[3:2], 1'b1}], count[{scan_device[3:2], 1'b0}]};

  // Halves in order: even lane reads and writes, odd lane reads and writes
  for (genvar half = 0; half < 4; half++) begin : g_decay
    // The carry bit below each sum is unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] sum;
    logic [32:0] sum_plus;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge stage_clock[0]) begin
      held[half]     <= decay_input[half];
      quotient[half] <= decay_input[half] >> decay_shift;
      fraction[half] <= |(decay_input[half] & fraction_mask);
    end

    assign sum                = {held[half], 1'b1} + {~quotient[half], !fraction[half]};
    assign sum_plus           = {held[half], 1'b1} + {~quotient[half], !fraction[half]} + 33'd2;
    assign decay_output[half] = sum[32:1];
    assign decay_plus[half]   = sum_plus[32:1];
  end

  assign decayed_even     = {decay_output[1], decay_output[0]};
  assign decayed_odd      = {decay_output[3], decay_output[2]};
  assign incremented_even = {decay_plus[1], decay_plus[0]};
  assign incremented_odd  = {decay_plus[3], decay_plus[2]};

  // --------------------------------------------------------------------------
  // Sum of the two lanes
  // --------------------------------------------------------------------------

  // Copy the weights beside the products. The latched weights sit by their
  // pins, and each bit drives a whole product.
  logic [32:0] read_sum;
  logic [32:0] write_sum;
  logic [7:0]  read_scale;
  logic [7:0]  write_scale;

  always_ff @(posedge stage_clock[1]) begin
    read_sum    <= {1'b0, held[0]} + {1'b0, held[2]};
    write_sum   <= {1'b0, held[1]} + {1'b0, held[3]};
    read_scale  <= read_weight;
    write_scale <= write_weight;
  end

  // --------------------------------------------------------------------------
  // Weight products, four bits of weight at a time
  // --------------------------------------------------------------------------

  logic [36:0] read_low;
  logic [36:0] read_high;
  logic [36:0] write_low;
  logic [36:0] write_high;

  always_ff @(posedge stage_clock[2]) begin
    read_low   <= read_sum * read_scale[3:0];
    read_high  <= read_sum * read_scale[7:4];
    write_low  <= write_sum * write_scale[3:0];
    write_high <= write_sum * write_scale[7:4];
  end

  logic [40:0] read_cost;
  logic [40:0] write_cost;

  always_ff @(posedge stage_clock[3]) begin
    read_cost  <= {4'd0, read_low} + {read_high, 4'd0};
    write_cost <= {4'd0, write_low} + {write_high, 4'd0};
  end

  logic [41:0] histogram;

  always_ff @(posedge stage_clock[4]) begin
    histogram <= {1'b0, read_cost} + {1'b0, write_cost};
  end

  // --------------------------------------------------------------------------
  // Suffix sum, position 16 first
  // --------------------------------------------------------------------------

  logic [46:0] miss;
  logic [46:0] miss_base;

  assign miss_base = (stage_position[4] == 5'd16) ? 47'd0 : miss;

  always_ff @(posedge stage_clock[5]) begin
    miss <= miss_base + {5'd0, histogram};
  end

  // --------------------------------------------------------------------------
  // Points and curve words
  // --------------------------------------------------------------------------

  logic        point_valid;
  logic [3:0]  point_device;
  logic [4:0]  point_position;
  logic [31:0] point;

  assign point_valid    = stage_valid[5];
  assign point_device   = stage_device[5];
  assign point_position = stage_position[5];
  assign point          = (miss[46:32] != '0) ? 32'hFFFF_FFFF : miss[31:0];

  // Words wholly above WAYS wait for point WAYS and are written in the free
  // slots of odd positions, because their points repeat that value.
  logic        even_write;
  logic        fill_write;
  logic        fill_active;
  logic [3:0]  fill_index;
  logic [31:0] fill_value;
  logic [31:0] odd_point;
  logic [31:0] upper_half;

  assign even_write = point_valid && !point_position[0] && point_position <= LAST_POINT;
  assign fill_write = point_valid && point_position[0] && fill_active;

  always_comb begin
    if (point_position == 5'd16) begin
      upper_half = 32'd0;
    end else if (point_position == LAST_POINT) begin
      upper_half = point;
    end else begin
      upper_half = odd_point;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      fill_active <= 1'b0;
    end else begin
      write_valid <= even_write || fill_write;
      if (point_valid && point_position == LAST_POINT) begin
        fill_active <= WAYS < 16;
      end else if (fill_write) begin
        fill_active <= fill_index != 4'd8;
      end
    end
  end

  // Every load below that a later write uses comes with a point
  logic point_clock;

  tp_clock_gate u_point_gate (
    .clk       (clk),
    .enable    (point_valid),
    .scan_en   (scan_en),
    .gated_clk (point_clock)
  );

  always_ff @(posedge point_clock) begin
    if (point_valid && point_position[0]) begin
      odd_point <= point;
    end
    if (point_valid && point_position == LAST_POINT) begin
      fill_value <= point;
      fill_index <= FILL_FIRST;
    end else if (fill_write) begin
      fill_index <= fill_index + 4'd1;
    end
    if (even_write) begin
      write_address <= {point_device, point_position[4:1]};
      write_data    <= {upper_half, point};
    end else begin
      write_address <= {point_device, fill_index};
      write_data    <= {(fill_index == 4'd8) ? 32'd0 : fill_value, fill_value};
    end
  end

  assign busy = scan_valid || (stage_valid != '0) || write_valid || fill_active;

endmodule
