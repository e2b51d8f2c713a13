// ============================================================================
// tp_slice_bank.sv  Tag bank lookup and order update
// ============================================================================

module tp_slice_bank #(
  parameter int WAYS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_enable,
  input  logic [6:0]  sweep_row,
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_row,
  input  logic [11:0] lookup_tag,
  output logic [4:0]  position
);

  localparam int         SET_BITS = 16 * WAYS;
  localparam logic [3:0] OLDEST   = 4'(WAYS - 1);

  // --------------------------------------------------------------------------
  // S3 lookup and forward selects
  // --------------------------------------------------------------------------

  logic        s3_valid;
  logic [6:0]  s3_row;
  logic [11:0] s3_tag;
  logic        take_loop;
  logic        take_previous;
  logic        take_macro;

  logic        wb_valid;
  logic [6:0]  wb_row;

  logic        match_loop;
  logic        match_previous;

  logic        forward_loop;
  logic        forward_previous;

  assign match_loop       = s3_valid && lookup_row == s3_row;
  assign match_previous   = wb_valid && lookup_row == wb_row;
  assign forward_loop     = lookup_valid && match_loop;
  assign forward_previous = lookup_valid && !match_loop && match_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      take_loop     <= 1'b0;
      take_previous <= 1'b0;
      take_macro    <= 1'b0;
    end else begin
      s3_valid      <= lookup_valid;
      take_loop     <= forward_loop;
      take_previous <= forward_previous;
      take_macro    <= lookup_valid && !match_loop && !match_previous;
    end
  end

  always_ff @(posedge clk) begin
    s3_row <= lookup_row;
    s3_tag <= lookup_tag;
  end

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------

  // Ways from WAYS to 15 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]        read_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0]        write_set;
  logic                write_enable;
  logic [6:0]          write_row;
  logic [SET_BITS-1:0] wb_set;

  assign write_enable = wb_valid || sweep_enable;
  assign write_row    = sweep_enable ? sweep_row : wb_row;

  // Sweep pattern is applied after the write-back register, off the loop
  for (genvar way = 0; way < 16; way++) begin : g_write_way
    if (way < WAYS) begin : g_used
      localparam logic [15:0] EMPTY = {12'hFFF, 4'(way)};
      assign write_set[16*way +: 16] = sweep_enable ? EMPTY : wb_set[16*way +: 16];
    end else begin : g_unused
      assign write_set[16*way +: 16] = 16'h0000;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam bit READ = 4 * macro < WAYS;
    tp_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (lookup_valid && READ),
      .read_address  (lookup_row),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_set[64*macro +: 64]),
      .read_data     (read_set[64*macro +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // S4 forwarding, compare and order update
  // --------------------------------------------------------------------------

  // Selects are one-hot and registered, so only this AND-OR mux is in the loop
  logic [SET_BITS-1:0] loop_set;
  logic [SET_BITS-1:0] previous_set;
  logic [SET_BITS-1:0] current_set;

  assign current_set = ({SET_BITS{take_loop}}     & loop_set)
                     | ({SET_BITS{take_previous}} & previous_set)
                     | ({SET_BITS{take_macro}}    & read_set[SET_BITS-1:0]);

  // Compare and increment are spelled out as gates, so that synthesis builds
  // no carry chain in the loop and cannot move the increment behind the
  // aging select.
  function automatic logic less(input logic [3:0] left, input logic [3:0] right);
    less = (!left[3] && right[3])
      || (left[3] == right[3] && !left[2] && right[2])
      || (left[3:2] == right[3:2] && !left[1] && right[1])
      || (left[3:1] == right[3:1] && !left[0] && right[0]);
  endfunction

  function automatic logic [3:0] increment(input logic [3:0] value);
    increment = {value[3] ^ (value[2] && value[1] && value[0]),
                 value[2] ^ (value[1] && value[0]),
                 value[1] ^ value[0],
                 !value[0]};
  endfunction

  logic [3:0]          recency     [WAYS];
  logic [3:0]          incremented [WAYS];
  logic [11:0]         tag         [WAYS];
  logic [WAYS-1:0]     match;
  logic [WAYS-1:0]     oldest;
  logic                hit;
  logic [3:0]          hit_recency;
  logic [SET_BITS-1:0] updated_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign recency[way]     = current_set[16*way +: 4];
    assign tag[way]         = current_set[16*way+4 +: 12];
    assign match[way]       = tag[way] == s3_tag;
    assign oldest[way]      = recency[way] == OLDEST;
    assign incremented[way] = increment(recency[way]);
  end

  assign hit = |match;

  always_comb begin
    hit_recency = 4'd0;
    for (int way = 0; way < WAYS; way++) begin
      hit_recency = hit_recency | ({4{match[way]}} & recency[way]);
    end
  end

  // The chosen way always ends with the lookup's tag, because on a hit the
  // tags are equal, so the tag mux does not wait for the hit decision.
  for (genvar way = 0; way < WAYS; way++) begin : g_update
    logic chosen;
    logic aging;

    assign chosen = match[way] || (!hit && oldest[way]);
    assign aging  = !hit || less(recency[way], hit_recency);

    assign updated_set[16*way +: 16] = chosen ? {s3_tag, 4'd0}
                                     : aging  ? {tag[way], incremented[way]}
                                     :          {tag[way], recency[way]};
  end

  // --------------------------------------------------------------------------
  // S5 write-back registers
  // --------------------------------------------------------------------------

  logic wb_clk;
  logic loop_clk;
  logic previous_clk;

  tp_clock_gate u_gate_wb (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  // The forwarding copies load only at the edge that selects them for the
  // next lookup, since current_set masks them in every other cycle
  tp_clock_gate u_gate_loop (
    .clk       (clk),
    .enable    (forward_loop),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  tp_clock_gate u_gate_previous (
    .clk       (clk),
    .enable    (forward_previous),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_set <= updated_set;
  end

  // The forwarding mux has its own copy, away from the write pins' load. Its
  // own clock gate also keeps synthesis from merging the two copies.
  always_ff @(posedge loop_clk) begin
    loop_set <= updated_set;
  end

  always_ff @(posedge previous_clk) begin
    previous_set <= wb_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_row   <= s3_row;
    position <= hit ? {1'b0, hit_recency} : 5'd16;
  end

endmodule
