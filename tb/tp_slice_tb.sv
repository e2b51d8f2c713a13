// ============================================================================
// tp_slice_tb.sv  Tag slice testbench for resets in traffic
// ============================================================================

module tp_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case file formats, as written by tests/gen_cases.py
  // ==========================================================================

  localparam logic [7:0] CODE_IDLE = 8'h80;
  localparam logic [7:0] CODE_SKIP = 8'hC0;

  localparam int PLAN_WAYS        = 0;
  localparam int PLAN_PORT        = 1;
  localparam int PLAN_LINES       = 2;
  localparam int PLAN_WATCHDOG_US = 3;
  localparam int PLAN_WORDS       = 8;

  localparam int MAX_LINES = 4096;

  // A record sampled at rec_in at edge m leaves rec_out, stat_drop,
  // stat_bind_err and its event after edge m+5 (stages S1 to S6)
  localparam int LATENCY = 5;

  localparam logic [4:0] CLASS_MISS    = 5'd16;
  localparam logic [4:0] CLASS_DROPPED = 5'd30;

  localparam int MAX_FAILURES = 40;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic [1:0]   cfg_port         = 2'd0;
  logic [2:0]   cfg_sample_shift = 3'd0;
  logic [111:0] rec_in           = '0;
  logic [121:0] rec_out;
  logic [8:0]   evt_lane0;
  logic [8:0]   evt_lane1;
  logic         stat_drop;
  logic [1:0]   stat_bind_err;
  logic [1:0]   scan_out;

  tp_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_port         (cfg_port),
    .cfg_sample_shift (cfg_sample_shift),
    .rec_in           (rec_in),
    .rec_out          (rec_out),
    .evt_lane0        (evt_lane0),
    .evt_lane1        (evt_lane1),
    .stat_drop        (stat_drop),
    .stat_bind_err    (stat_bind_err),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name     = "slice_resets";
  int    failures      = 0;
  int    ways          = 16;
  int    line_count    = 0;
  real   clk_period_ns = 1.0;
  bit    plan_loaded   = 1'b0;

  logic [31:0]  plan     [0:PLAN_WORDS-1];
  logic [115:0] stimulus [0:MAX_LINES-1];
  logic [15:0]  codes    [0:MAX_LINES-1];

  longint checked_records = 0;
  longint checked_events  = 0;
  longint checked_idle    = 0;
  longint checked_drops   = 0;
  longint checked_errors  = 0;
  int     resets_in_traffic = 0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (t=%0t ns)", test_name, message, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("%s: all checks passed at %0t ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : watchdog
    wait (plan_loaded);
    #(real'(plan[PLAN_WATCHDOG_US]) * 1000.0);
    fail($sformatf("watchdog expired after %0d us", plan[PLAN_WATCHDOG_US]));
    finish_run();
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  task automatic apply(input int line);
    if (line < line_count) begin
      cfg_sample_shift = stimulus[line][115:113];
      rst_n            = stimulus[line][112];
      rec_in           = stimulus[line][111:0];
    end else begin
      rst_n  = 1'b1;
      rec_in = '0;
    end
  endtask

  function automatic bit is_served(logic [7:0] code);
    return code[7:5] == 3'd0 && (int'(code[4:0]) < ways || code[4:0] == CLASS_MISS);
  endfunction

  // The outputs after edge out_edge belong to the records of line
  // out_edge-LATENCY. A lost or valid-low record must leave no trace on any
  // output: valid low, no event, no drop and no binding error.
  task automatic check_edge(input int out_edge);
    int          line;
    logic [8:0]  lane_event;
    logic [60:0] lane_out;
    logic [55:0] sent;
    logic [7:0]  code;
    logic [8:0]  expected;
    logic [1:0]  bind_expected;
    logic        drop_expected;

    line = out_edge - LATENCY;
    if (line < 0 || line >= line_count)
      return;

    bind_expected = 2'b00;
    drop_expected = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      code       = codes[line][8 * lane +: 8];
      sent       = stimulus[line][56 * lane +: 56];
      lane_out   = rec_out[61 * lane +: 61];
      lane_event = lane == 0 ? evt_lane0 : evt_lane1;
      if (code == CODE_SKIP)
        continue;

      if (code == CODE_IDLE) begin
        checked_idle++;
        if (lane_out[55])
          fail($sformatf("line %0d lane %0d: expected valid low, got %016h", line, lane, lane_out));
        if (lane_event[8])
          fail($sformatf("line %0d lane %0d: event %03h from a record that was lost or invalid", line, lane,
                         lane_event));
        continue;
      end

      checked_records++;
      bind_expected[lane] = sent[53:52] != cfg_port;
      if (lane == 1 && code[4:0] == CLASS_DROPPED)
        drop_expected = 1'b1;
      if (lane_out[55:0] != sent)
        fail($sformatf("line %0d lane %0d: expected record %014h, got %016h", line, lane, sent, lane_out));
      else if (lane_out[60:56] != code[4:0])
        fail($sformatf("line %0d lane %0d: expected class %0d, got %0d", line, lane, code, lane_out[60:56]));

      if (is_served(code)) begin
        checked_events++;
        expected = {1'b1, sent[54], sent[51:50], code[4:0]};
        if (lane_event != expected)
          fail($sformatf("line %0d lane %0d: expected event %03h, got %03h", line, lane, expected, lane_event));
      end else if (lane_event[8]) begin
        fail($sformatf("line %0d lane %0d: event %03h from a record of class %0d", line, lane, lane_event,
                       code));
      end
    end

    checked_drops  += drop_expected;
    checked_errors += bind_expected[0] + bind_expected[1];
    if (stat_drop != drop_expected)
      fail($sformatf("line %0d: stat_drop is %b, expected %b", line, stat_drop, drop_expected));
    if (stat_bind_err != bind_expected)
      fail($sformatf("line %0d: stat_bind_err is %b, expected %b", line, stat_bind_err, bind_expected));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic load_case();
    string folder;
    string prefix;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    prefix = {folder, "/", test_name};
    for (int index = 0; index < PLAN_WORDS; index++)
      plan[index] = '0;
    $readmemh({prefix, "_plan.hex"}, plan);
    ways       = int'(plan[PLAN_WAYS]);
    line_count = int'(plan[PLAN_LINES]);
    if (ways < 12 || ways > 16 || line_count < 1 || line_count > MAX_LINES) begin
      $display("BENCH FAIL %s: no usable plan in %s_plan.hex", test_name, prefix);
      $finish;
    end
    $readmemh({prefix, "_stimulus.hex"}, stimulus, 0, line_count - 1);
    $readmemh({prefix, "_classes.hex"}, codes, 0, line_count - 1);
  endtask

  initial begin : main
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("test=%s", test_name));
    load_case();
    cfg_port    = plan[PLAN_PORT][1:0];
    plan_loaded = 1'b1;

    apply(0);
    for (int out_edge = 0; out_edge < line_count + LATENCY; out_edge++) begin
      @(posedge clk);
      @(negedge clk);
      if (out_edge > 0 && out_edge < line_count && !stimulus[out_edge][112] && stimulus[out_edge - 1][112])
        resets_in_traffic++;
      check_edge(out_edge);
      apply(out_edge + 1);
    end

    if (checked_events == 0 || checked_drops == 0 || checked_errors == 0 || resets_in_traffic == 0)
      fail($sformatf("the case checks too little: %0d events, %0d drops, %0d binding errors, %0d resets",
                     checked_events, checked_drops, checked_errors, resets_in_traffic));
    $display("%s: %0d records, %0d events, %0d drops, %0d binding errors and %0d idle lanes checked, %0d resets",
             test_name, checked_records, checked_events, checked_drops, checked_errors, checked_idle,
             resets_in_traffic);
    finish_run();
  end

endmodule
