// ============================================================================
// tmu_slice.sv
// One slice: tables, descriptors and counts
// ============================================================================

module tmu_slice
  import tmu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    lk_valid,
  input  logic [LK_W-1:0]         lk_data,
  output logic                    lk_credit,
  input  logic                    svc_valid,
  input  logic [SVC_W-1:0]        svc_data,
  output logic                    svc_credit,

  output logic                    out_valid,
  output logic [OUT_W-1:0]        out_data,
  input  logic                    out_ready,
  output logic                    rsp_valid,
  output logic [RSP_W-1:0]        rsp_data,

  output logic                    sweep_done,
  output logic [7:0]              err_count,
  output logic [7:0]              err_desc
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // S0: queues and slot choice
  // --------------------------------------------------------------------------
  logic             start_lookup;
  logic             start_service;
  logic [LK_W-1:0]  lookup_head;
  logic [SVC_W-1:0] service_head;
  logic             out_pop;

  tmu_slice_queues u_queues (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_data       (lk_data),
    .lk_credit     (lk_credit),
    .svc_valid     (svc_valid),
    .svc_data      (svc_data),
    .svc_credit    (svc_credit),
    .sweep_done    (sweep_done),
    .out_pop       (out_pop),
    .start_lookup  (start_lookup),
    .start_service (start_service),
    .lookup_head   (lookup_head),
    .service_head  (service_head)
  );

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic       sweep_issue;
  logic [7:0] sweep_index;
  logic       sweep_last;

  tmu_slice_sweep u_sweep (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .last_written (sweep_last),
    .sweep_issue  (sweep_issue),
    .sweep_index  (sweep_index),
    .sweep_done   (sweep_done)
  );

  // --------------------------------------------------------------------------
  // S1 and S2: way lookup
  // --------------------------------------------------------------------------
  logic        s2_valid;
  logic        s2_lookup;
  logic        s2_retire;
  logic        s2_sweep;
  logic [3:0]  s2_op;
  logic [31:0] s2_tag;
  logic        s2_is_put;
  logic        s2_kind_bad;
  logic [23:0] s2_pkey;
  logic [31:0] s2_end_low;
  logic        s2_end_over;
  logic        s2_hit;
  logic [7:0]  s2_desc;
  logic [63:0] s2_result_data;

  tmu_slice_lookup u_lookup (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start_lookup   (start_lookup),
    .start_service  (start_service),
    .lookup_head    (lookup_head),
    .service_head   (service_head),
    .sweep_issue    (sweep_issue),
    .sweep_index    (sweep_index),
    .s2_valid       (s2_valid),
    .s2_lookup      (s2_lookup),
    .s2_retire      (s2_retire),
    .s2_sweep       (s2_sweep),
    .s2_op          (s2_op),
    .s2_tag         (s2_tag),
    .s2_is_put      (s2_is_put),
    .s2_kind_bad    (s2_kind_bad),
    .s2_pkey        (s2_pkey),
    .s2_end_low     (s2_end_low),
    .s2_end_over    (s2_end_over),
    .s2_hit         (s2_hit),
    .s2_desc        (s2_desc),
    .s2_result_data (s2_result_data)
  );

  // --------------------------------------------------------------------------
  // S3 and S4: descriptor
  // --------------------------------------------------------------------------
  logic        s4_valid;
  logic        s4_lookup;
  logic        s4_retire;
  logic        s4_sweep;
  logic [3:0]  s4_op;
  logic [31:0] s4_tag;
  logic        s4_is_put;
  logic [7:0]  s4_index;
  logic        s4_count_read;
  logic [3:0]  s4_status;
  logic        s4_ok;
  logic        s4_writes;
  logic [3:0]  s4_attr;
  logic [31:0] s4_base_high;
  logic        s4_carry;
  logic [63:0] s4_result_data;

  tmu_slice_descriptor u_descriptor (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_lookup      (s2_lookup),
    .s2_retire      (s2_retire),
    .s2_sweep       (s2_sweep),
    .s2_op          (s2_op),
    .s2_tag         (s2_tag),
    .s2_is_put      (s2_is_put),
    .s2_kind_bad    (s2_kind_bad),
    .s2_pkey        (s2_pkey),
    .s2_end_low     (s2_end_low),
    .s2_end_over    (s2_end_over),
    .s2_hit         (s2_hit),
    .s2_desc        (s2_desc),
    .s2_result_data (s2_result_data),
    .s4_valid       (s4_valid),
    .s4_lookup      (s4_lookup),
    .s4_retire      (s4_retire),
    .s4_sweep       (s4_sweep),
    .s4_op          (s4_op),
    .s4_tag         (s4_tag),
    .s4_is_put      (s4_is_put),
    .s4_index       (s4_index),
    .s4_count_read  (s4_count_read),
    .s4_status      (s4_status),
    .s4_ok          (s4_ok),
    .s4_writes      (s4_writes),
    .s4_attr        (s4_attr),
    .s4_base_high   (s4_base_high),
    .s4_carry       (s4_carry),
    .s4_result_data (s4_result_data)
  );

  // --------------------------------------------------------------------------
  // S5 and S6: counts, results and replies
  // --------------------------------------------------------------------------
  logic             result_push;
  logic [OUT_W-1:0] result_data;
  logic             reply_valid;
  logic [RSP_W-1:0] reply_data;

  tmu_slice_count u_count (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .s4_valid       (s4_valid),
    .s4_lookup      (s4_lookup),
    .s4_retire      (s4_retire),
    .s4_sweep       (s4_sweep),
    .s4_op          (s4_op),
    .s4_tag         (s4_tag),
    .s4_is_put      (s4_is_put),
    .s4_index       (s4_index),
    .s4_count_read  (s4_count_read),
    .s4_status      (s4_status),
    .s4_ok          (s4_ok),
    .s4_writes      (s4_writes),
    .s4_attr        (s4_attr),
    .s4_base_high   (s4_base_high),
    .s4_carry       (s4_carry),
    .s4_result_data (s4_result_data),
    .result_push    (result_push),
    .result_data    (result_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .sweep_last     (sweep_last),
    .err_count      (err_count),
    .err_desc       (err_desc)
  );

  tmu_slice_reply u_reply (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  // --------------------------------------------------------------------------
  // S7: output FIFO
  // --------------------------------------------------------------------------
  tmu_slice_output u_output (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .out_pop   (out_pop)
  );

endmodule
