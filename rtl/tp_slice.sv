// ============================================================================
// tp_slice.sv  Tag slice of one port
// ============================================================================

module tp_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_port,
  input  logic [2:0]   cfg_sample_shift,
  input  logic [111:0] rec_in,
  output logic [121:0] rec_out,
  output logic [8:0]   evt_lane0,
  output logic [8:0]   evt_lane1,
  output logic         stat_drop,
  output logic [1:0]   stat_bind_err,
  input  logic         scan_en,
  // Scan inputs and test_mode are used only once chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int WAYS = tp_pkg::WAYS;

  localparam logic [4:0] CLASS_DROPPED = 5'd30;
  localparam logic [4:0] CLASS_NONE    = 5'd31;

  assign scan_out = 2'b00;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic       reset_n;
  logic [1:0] port;
  logic [2:0] sample_shift;

  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    port         <= cfg_port;
    sample_shift <= cfg_sample_shift;
  end

  // ==========================================================================
  // Sweep and lookup start
  // ==========================================================================

  // reset_n rises at edge R+2, so init_count is c after edge R+2+c. Rows 0
  // to 127 are written at edges R+3 to R+130. lookup_enable is set at edge
  // R+138 (init_count 135 before it). A record taken at the top at edge n
  // gets its lookup decision at its S2 edge n+3, which sees lookup_enable
  // exactly when n >= R+136.
  logic [7:0] init_count;
  logic       lookup_enable;
  logic       sweep_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count    <= 8'd0;
      lookup_enable <= 1'b0;
    end else if (!lookup_enable) begin
      init_count    <= init_count + 8'd1;
      lookup_enable <= init_count == 8'd135;
    end
  end

  assign sweep_enable = !init_count[7];

  // ==========================================================================
  // S1 input register and S2 hash, sample select and binding check
  // ==========================================================================

  logic [1:0]  s1_valid;
  logic [54:0] s1_payload [2];

  logic [1:0]  s2_valid;
  logic [54:0] s2_payload [2];
  logic [1:0]  s2_lookup;
  logic [1:0]  s2_bind_error;
  logic [1:0]  s2_bank;
  logic [4:0]  s2_set [2];
  logic [11:0] s2_tag [2];

  logic [7:0]  sample_mask;

  assign sample_mask = ~(8'hFF << sample_shift);

  for (genvar lane = 0; lane < 2; lane++) begin : g_front
    logic [5:0]  hash;
    logic [11:0] tag;
    logic [7:0]  select;
    logic [3:0]  device;
    logic        bound;
    logic        sampled;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s1_valid[lane] <= 1'b0;
      end else begin
        s1_valid[lane] <= rec_in[56*lane+55];
      end
    end

    always_ff @(posedge clk) begin
      s1_payload[lane] <= rec_in[56*lane +: 55];
    end

    tp_slice_hash u_hash (
      .page   (s1_payload[lane][49:6]),
      .hash   (hash),
      .tag    (tag),
      .select (select)
    );

    assign device  = s1_payload[lane][53:50];
    assign bound   = device[3:2] == port;
    assign sampled = (select & sample_mask) == 8'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s2_valid[lane]      <= 1'b0;
        s2_lookup[lane]     <= 1'b0;
        s2_bind_error[lane] <= 1'b0;
      end else begin
        s2_valid[lane]      <= s1_valid[lane];
        s2_lookup[lane]     <= s1_valid[lane] && bound && sampled && lookup_enable;
        s2_bind_error[lane] <= s1_valid[lane] && !bound;
      end
    end

    always_ff @(posedge clk) begin
      s2_payload[lane] <= s1_payload[lane];
      s2_bank[lane]    <= hash[0];
      s2_set[lane]     <= hash[5:1];
      s2_tag[lane]     <= tag;
    end
  end

  // ==========================================================================
  // S3 bank arbitration
  // ==========================================================================

  // Lane 1 is dropped only when both lanes carry a lookup for one bank
  logic [1:0] served;
  logic       dropped;

  assign dropped   = s2_lookup[0] && s2_lookup[1] && s2_bank[0] == s2_bank[1];
  assign served[0] = s2_lookup[0];
  assign served[1] = s2_lookup[1] && !dropped;

  logic [4:0] bank_position [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        from_lane0;
    logic        from_lane1;
    logic        lookup_valid;
    logic [6:0]  lookup_row;
    logic [11:0] lookup_tag;

    assign from_lane0   = served[0] && s2_bank[0] == 1'(bank);
    assign from_lane1   = served[1] && s2_bank[1] == 1'(bank);
    assign lookup_valid = from_lane0 || from_lane1;
    // The row's device bits come from the record itself, which is held
    // once, so synthesis has no duplicate register to merge
    assign lookup_row   = from_lane0 ? {s2_payload[0][51:50], s2_set[0]}
                                     : {s2_payload[1][51:50], s2_set[1]};
    assign lookup_tag   = from_lane0 ? s2_tag[0] : s2_tag[1];

    tp_slice_bank #(
      .WAYS (WAYS)
    ) u_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .sweep_enable (sweep_enable),
      .sweep_row    (init_count[6:0]),
      .lookup_valid (lookup_valid),
      .lookup_row   (lookup_row),
      .lookup_tag   (lookup_tag),
      .position     (bank_position[bank])
    );
  end

  // ==========================================================================
  // Record stations S3 to S6
  // ==========================================================================

  logic [1:0]  s3_valid;
  logic [2:0]  s3_route [2];
  logic [1:0]  s3_served;
  logic        s3_dropped;
  logic [1:0]  s3_bind_error;
  logic [1:0]  s3_bank;

  logic [1:0]  s4_valid;
  logic [2:0]  s4_route [2];
  logic [1:0]  s4_served;
  logic        s4_dropped;
  logic [1:0]  s4_bind_error;
  logic [1:0]  s4_bank;

  logic [1:0]  s5_valid;
  logic [8:0]  s5_event [2];
  logic        s5_dropped;
  logic [1:0]  s5_bind_error;

  logic [1:0]  s6_valid;
  logic [8:0]  s6_event [2];
  logic        s6_dropped;
  logic [1:0]  s6_bind_error;

  // Payload delay line
  // From S3 to S5 the payload waits in one of three slots, written in turn,
  // and S6 takes the slot that is written again at the same edge. Each slot
  // is clocked once in three cycles, where three stages were clocked in
  // every cycle.
  logic [2:0] slot;
  logic [2:0] slot_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= 3'b001;
    end else begin
      slot <= {slot[1:0], slot[2]};
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_slot_gate
    tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot[index]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[index])
    );
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_back
    logic [4:0] lane_class;
    logic [8:0] lane_event;
    // The class registers are the lane's own, not elements of a module-wide
    // array, so that each keeps its lane's name through synthesis
    logic [4:0] s5_class;
    logic [4:0] s6_class;

    assign lane_class = s4_served[lane]           ? bank_position[s4_bank[lane]]
                      : (lane == 1 && s4_dropped) ? CLASS_DROPPED
                      :                             CLASS_NONE;

    assign lane_event = {1'b1, s4_route[lane], lane_class};

    logic [54:0] held [3];
    logic [54:0] s6_payload;

    for (genvar index = 0; index < 3; index++) begin : g_slot
      logic [54:0] slot_data;

      always_ff @(posedge slot_clk[index]) begin
        slot_data <= s2_payload[lane];
      end

      assign held[index] = slot_data;
    end

    always_ff @(posedge clk) begin
      s6_payload <= ({55{slot[0]}} & held[0]) | ({55{slot[1]}} & held[1])
                  | ({55{slot[2]}} & held[2]);
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s3_valid[lane]      <= 1'b0;
        s3_served[lane]     <= 1'b0;
        s3_bind_error[lane] <= 1'b0;
        s4_valid[lane]      <= 1'b0;
        s4_served[lane]     <= 1'b0;
        s4_bind_error[lane] <= 1'b0;
        s5_valid[lane]      <= 1'b0;
        s5_event[lane]      <= 9'd0;
        s5_bind_error[lane] <= 1'b0;
        s6_valid[lane]      <= 1'b0;
        s6_event[lane]      <= 9'd0;
        s6_bind_error[lane] <= 1'b0;
      end else begin
        s3_valid[lane]      <= s2_valid[lane];
        s3_served[lane]     <= served[lane];
        s3_bind_error[lane] <= s2_bind_error[lane];
        s4_valid[lane]      <= s3_valid[lane];
        s4_served[lane]     <= s3_served[lane];
        s4_bind_error[lane] <= s3_bind_error[lane];
        s5_valid[lane]      <= s4_valid[lane];
        s5_event[lane]      <= s4_served[lane] ? lane_event : 9'd0;
        s5_bind_error[lane] <= s4_bind_error[lane];
        s6_valid[lane]      <= s5_valid[lane];
        s6_event[lane]      <= s5_event[lane];
        s6_bind_error[lane] <= s5_bind_error[lane];
      end
    end

    always_ff @(posedge clk) begin
      s3_route[lane] <= {s2_payload[lane][54], s2_payload[lane][51:50]};
      s3_bank[lane]  <= s2_bank[lane];
      s4_route[lane] <= s3_route[lane];
      s4_bank[lane]  <= s3_bank[lane];
      s5_class       <= lane_class;
      s6_class       <= s5_class;
    end

    assign rec_out[61*lane +: 61] = {s6_class, s6_valid[lane], s6_payload};
  end

  // ==========================================================================
  // Events and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_dropped <= 1'b0;
      s4_dropped <= 1'b0;
      s5_dropped <= 1'b0;
      s6_dropped <= 1'b0;
    end else begin
      s3_dropped <= dropped;
      s4_dropped <= s3_dropped;
      s5_dropped <= s4_dropped;
      s6_dropped <= s5_dropped;
    end
  end

  assign evt_lane0     = s6_event[0];
  assign evt_lane1     = s6_event[1];
  assign stat_drop     = s6_dropped;
  assign stat_bind_err = s6_bind_error;

endmodule
