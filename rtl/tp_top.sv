// ============================================================================
// tp_top.sv  Tier partitioner top level
// ============================================================================

module tp_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic [111:0] rec_in_p0,
  input  logic [111:0] rec_in_p1,
  input  logic [111:0] rec_in_p2,
  input  logic [111:0] rec_in_p3,
  output logic [121:0] rec_out_p0,
  output logic [121:0] rec_out_p1,
  output logic [121:0] rec_out_p2,
  output logic [121:0] rec_out_p3,

  output logic         quota_valid,
  output logic [31:0]  quota_data,
  input  logic         quota_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                   clk_rst_n;
  logic                   pclk_rst_n;
  logic                   clk_ready;

  logic [3:0][111:0]      rec_in;
  logic [3:0][111:0]      west;
  logic [3:0][111:0]      slice_in;
  logic [3:0][121:0]      slice_out;
  logic [3:0][121:0]      east;
  logic [3:0][121:0]      rec_out;

  logic [7:0][8:0]        event_lane;
  logic [3:0]             stat_drop;
  logic [3:0][1:0]        stat_bind_err;

  logic [2:0]             cfg_sample_shift;
  logic [31:0]            cfg_epoch_cycles;
  logic [4:0]             cfg_decay_shift;
  logic [7:0]             cfg_read_weight;
  logic [7:0]             cfg_write_weight;
  logic [8:0]             cfg_total_ways;
  logic [23:0]            cfg_pages_per_way;

  logic                   reg_req;
  logic [11:0]            reg_addr;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  logic                   alloc_quota_valid;
  logic [31:0]            alloc_quota_data;
  logic                   quota_credit;

  logic                   request;
  logic [15:0]            request_addr;
  logic [31:0]            request_wdata;
  logic                   request_write;
  logic                   clk_ack;
  logic [31:0]            clk_rdata;
  logic                   clk_error;

  logic                   access_write;
  logic [15:0]            access_addr;
  logic [31:0]            access_wdata;
  logic                   decode_local;
  logic                   decode_alloc;
  logic [11:0]            decode_reg_addr;
  logic [31:0]            local_rdata;

  logic                   unused_scan;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  tp_sync2 u_clk_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_rst_n)
  );

  tp_sync2 u_pclk_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (pclk_rst_n)
  );

  // ==========================================================================
  // Record stations
  // ==========================================================================

  assign rec_in     = {rec_in_p3, rec_in_p2, rec_in_p1, rec_in_p0};
  assign rec_out_p0 = rec_out[0];
  assign rec_out_p1 = rec_out[1];
  assign rec_out_p2 = rec_out[2];
  assign rec_out_p3 = rec_out[3];

  for (genvar p = 0; p < 4; p++) begin : g_port
    tp_top_station #(.LANE_WIDTH(56)) u_west (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .scan_en (scan_en),
      .d       (rec_in[p]),
      .q       (west[p])
    );

    tp_top_station #(.LANE_WIDTH(56)) u_middle_in (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .scan_en (scan_en),
      .d       (west[p]),
      .q       (slice_in[p])
    );

    tp_top_station #(.LANE_WIDTH(61)) u_middle_out (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .scan_en (scan_en),
      .d       (slice_out[p]),
      .q       (east[p])
    );

    tp_top_station #(.LANE_WIDTH(61)) u_east (
      .clk     (clk),
      .rst_n   (clk_rst_n),
      .scan_en (scan_en),
      .d       (east[p]),
      .q       (rec_out[p])
    );
  end

  // ==========================================================================
  // Tag slices
  // ==========================================================================

  tp_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_port         (2'd0),
    .cfg_sample_shift (cfg_sample_shift),
    .rec_in           (slice_in[0]),
    .rec_out          (slice_out[0]),
    .evt_lane0        (event_lane[0]),
    .evt_lane1        (event_lane[1]),
    .stat_drop        (stat_drop[0]),
    .stat_bind_err    (stat_bind_err[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  tp_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_port         (2'd1),
    .cfg_sample_shift (cfg_sample_shift),
    .rec_in           (slice_in[1]),
    .rec_out          (slice_out[1]),
    .evt_lane0        (event_lane[2]),
    .evt_lane1        (event_lane[3]),
    .stat_drop        (stat_drop[1]),
    .stat_bind_err    (stat_bind_err[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  tp_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_port         (2'd2),
    .cfg_sample_shift (cfg_sample_shift),
    .rec_in           (slice_in[2]),
    .rec_out          (slice_out[2]),
    .evt_lane0        (event_lane[4]),
    .evt_lane1        (event_lane[5]),
    .stat_drop        (stat_drop[2]),
    .stat_bind_err    (stat_bind_err[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  tp_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_port         (2'd3),
    .cfg_sample_shift (cfg_sample_shift),
    .rec_in           (slice_in[3]),
    .rec_out          (slice_out[3]),
    .evt_lane0        (event_lane[6]),
    .evt_lane1        (event_lane[7]),
    .stat_drop        (stat_drop[3]),
    .stat_bind_err    (stat_bind_err[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  tp_alloc u_alloc (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .evt_0             (event_lane[0]),
    .evt_1             (event_lane[1]),
    .evt_2             (event_lane[2]),
    .evt_3             (event_lane[3]),
    .evt_4             (event_lane[4]),
    .evt_5             (event_lane[5]),
    .evt_6             (event_lane[6]),
    .evt_7             (event_lane[7]),
    .cfg_epoch_cycles  (cfg_epoch_cycles),
    .cfg_decay_shift   (cfg_decay_shift),
    .cfg_read_weight   (cfg_read_weight),
    .cfg_write_weight  (cfg_write_weight),
    .cfg_total_ways    (cfg_total_ways),
    .cfg_pages_per_way (cfg_pages_per_way),
    .reg_req           (reg_req),
    .reg_addr          (reg_addr),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .quota_valid       (alloc_quota_valid),
    .quota_data        (alloc_quota_data),
    .quota_credit      (quota_credit),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  // ==========================================================================
  // Quota station
  // ==========================================================================

  tp_top_quota u_quota (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .push_valid  (alloc_quota_valid),
    .push_data   (alloc_quota_data),
    .credit      (quota_credit),
    .quota_valid (quota_valid),
    .quota_data  (quota_data),
    .quota_ready (quota_ready)
  );

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  // Ready flag
  // A register of its own, so that the pclk synchronizer sees one flop and not
  // the reset's buffer tree. It is low while the clk domain is in reset and
  // rises at edge R+2.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
    end
  end

  tp_top_apb_pclk u_apb_pclk (
    .pclk          (pclk),
    .rst_n         (pclk_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_ready     (clk_ready),
    .clk_ack       (clk_ack),
    .clk_rdata     (clk_rdata),
    .clk_error     (clk_error),
    .request       (request),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write)
  );

  tp_top_apb_clk u_apb_clk (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .request         (request),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .ack             (clk_ack),
    .rdata           (clk_rdata),
    .error           (clk_error),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .decode_local    (decode_local),
    .decode_alloc    (decode_alloc),
    .decode_reg_addr (decode_reg_addr),
    .local_rdata     (local_rdata),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  tp_top_regs u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .ways              (5'(tp_pkg::WAYS)),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .decode_local      (decode_local),
    .decode_alloc      (decode_alloc),
    .decode_reg_addr   (decode_reg_addr),
    .local_rdata       (local_rdata),
    .stat_drop         (stat_drop),
    .stat_bind_err     (stat_bind_err),
    .cfg_sample_shift  (cfg_sample_shift),
    .cfg_epoch_cycles  (cfg_epoch_cycles),
    .cfg_decay_shift   (cfg_decay_shift),
    .cfg_read_weight   (cfg_read_weight),
    .cfg_write_weight  (cfg_write_weight),
    .cfg_total_ways    (cfg_total_ways),
    .cfg_pages_per_way (cfg_pages_per_way)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Chains 10 (clk) and 11 (pclk) are stitched after placement.
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;
  assign unused_scan  = ^scan_in[11:10];

endmodule
