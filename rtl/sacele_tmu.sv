// ============================================================================
// sacele_tmu.sv
// Sacele-TMU top: dispatch, merge, serializer, register port
// ============================================================================

module sacele_tmu
  import tmu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_W-1:0]       hdr_data,

  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [HANDLE_W-1:0]    cpl_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_W-1:0]       res_data,

  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic [EVT_W-1:0]       evt_data,

  input  logic                   ahb_hsel,
  input  logic [AHB_ADDR_W-1:0]  ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic [7:0] core_region_reset_n;
  logic       core_reset_n;
  logic [3:0] core_port_reset_n;
  logic       fabric_reset_n;
  logic       fabric_port_reset_n;

  // Regions of the core reset, each with its own distribution register:
  // 0 the west strip (ingress) and the slice boundary registers, 1 to 4 the
  // slices, 5 the result merge, 6 the completion checks and service
  // arbiters, 7 the serializer, event queue and register unit.
  // Port copies: hdr_ready, cpl_ready, res_valid, evt_valid
  tmu_reset_sync #(
    .PORTS   (4),
    .REGIONS (8)
  ) u_core_reset (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_region_reset_n),
    .port_rst_n (core_port_reset_n)
  );

  assign core_reset_n = core_region_reset_n[0];

  tmu_reset_sync #(
    .PORTS (1)
  ) u_fabric_reset (
    .clk        (fabric_clk),
    .raw_rst_n  (fabric_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_reset_n),
    .port_rst_n (fabric_port_reset_n)
  );

  // --------------------------------------------------------------------------
  // Slice outputs, registered at the top side
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] lk_valid;
  logic [LK_W-1:0]   lk_data_north;
  logic [LK_W-1:0]   lk_data_south;
  logic [SLICES-1:0] lk_credit;
  logic [SLICES-1:0] svc_valid;
  logic [SVC_W-1:0]  svc_data [SLICES];
  logic [SLICES-1:0] svc_credit;
  logic [SLICES-1:0] out_valid;
  logic [OUT_W-1:0]  out_data [SLICES];
  logic [SLICES-1:0] out_ready;
  logic [SLICES-1:0] rsp_valid;
  logic [RSP_W-1:0]  rsp_data [SLICES];
  logic [SLICES-1:0] sweep_done;
  logic [7:0]        err_count [SLICES];
  logic [7:0]        err_desc [SLICES];

  logic [SLICES-1:0] reply_valid;
  logic [RSP_W-1:0]  reply_data [SLICES];
  logic [SLICES-1:0] swept;
  logic [7:0]        underflow_count [SLICES];
  logic [7:0]        underflow_desc [SLICES];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reply_valid <= '0;
      swept       <= '0;
    end else begin
      reply_valid <= rsp_valid;
      swept       <= sweep_done;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_boundary
    always_ff @(posedge core_clk) begin
      reply_data[s]      <= rsp_data[s];
      underflow_count[s] <= err_count[s];
      underflow_desc[s]  <= err_desc[s];
    end
  end

  // --------------------------------------------------------------------------
  // Replies sorted beside the slice pins
  // --------------------------------------------------------------------------
  // Probe answers go to the serializer and register replies to the register
  // unit, each from a register of its own at the pins, so that neither unit
  // selects among the four slices across the die in one cycle.
  logic [SLICES-1:0] probe_seen;
  logic [SLICES-1:0] probe_zero;
  logic [SLICES-1:0] pick_valid;
  logic [63:0]       pick_data [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_reply
    logic        is_probe;
    logic        pick_clk;
    logic [63:0] picked;

    assign pick_data[s] = picked;

    assign is_probe = reply_data[s][RSP_PROBE_BIT];

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        probe_seen[s] <= 1'b0;
        pick_valid[s] <= 1'b0;
      end else begin
        probe_seen[s] <= reply_valid[s] & is_probe;
        pick_valid[s] <= reply_valid[s] & !is_probe;
      end
    end

    always_ff @(posedge core_clk) begin
      probe_zero[s] <= (reply_data[s][RSP_DATA_LSB +: 16] == 16'd0);
    end

    tmu_clock_gate u_pick_gate (
      .clk       (core_clk),
      .enable    (reply_valid[s] & !is_probe),
      .scan_en   (scan_en),
      .gated_clk (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      picked <= reply_data[s][RSP_DATA_LSB +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------
  logic core_ready;
  logic enable;
  logic flags_swept;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= (&swept) & flags_swept;
    end
  end

  // --------------------------------------------------------------------------
  // Header path
  // --------------------------------------------------------------------------
  logic       retire_request;
  logic [1:0] retire_slice;
  logic [7:0] retire_desc;
  logic       retire_taken;
  logic       reservation_return;
  logic [1:0] retired_positions;

  tmu_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (core_port_reset_n[0]),
    .scan_en            (scan_en),
    .enable             (enable & core_ready),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_data           (hdr_data),
    .retire_request     (retire_request),
    .retire_slice       (retire_slice),
    .retire_desc        (retire_desc),
    .retire_taken       (retire_taken),
    .reservation_return (reservation_return),
    .retired_positions  (retired_positions),
    .lk_credit          (lk_credit),
    .lk_valid           (lk_valid),
    .lk_data_north      (lk_data_north),
    .lk_data_south      (lk_data_south)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  tmu_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (core_region_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .lk_valid   (lk_valid[0]),
    .lk_data    (lk_data_north),
    .lk_credit  (lk_credit[0]),
    .svc_valid  (svc_valid[0]),
    .svc_data   (svc_data[0]),
    .svc_credit (svc_credit[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_ready  (out_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .sweep_done (sweep_done[0]),
    .err_count  (err_count[0]),
    .err_desc   (err_desc[0])
  );

  tmu_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (core_region_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .lk_valid   (lk_valid[1]),
    .lk_data    (lk_data_south),
    .lk_credit  (lk_credit[1]),
    .svc_valid  (svc_valid[1]),
    .svc_data   (svc_data[1]),
    .svc_credit (svc_credit[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_ready  (out_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .sweep_done (sweep_done[1]),
    .err_count  (err_count[1]),
    .err_desc   (err_desc[1])
  );

  tmu_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (core_region_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .lk_valid   (lk_valid[2]),
    .lk_data    (lk_data_north),
    .lk_credit  (lk_credit[2]),
    .svc_valid  (svc_valid[2]),
    .svc_data   (svc_data[2]),
    .svc_credit (svc_credit[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_ready  (out_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .sweep_done (sweep_done[2]),
    .err_count  (err_count[2]),
    .err_desc   (err_desc[2])
  );

  tmu_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (core_region_reset_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .lk_valid   (lk_valid[3]),
    .lk_data    (lk_data_south),
    .lk_credit  (lk_credit[3]),
    .svc_valid  (svc_valid[3]),
    .svc_data   (svc_data[3]),
    .svc_credit (svc_credit[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_ready  (out_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .sweep_done (sweep_done[3]),
    .err_count  (err_count[3]),
    .err_desc   (err_desc[3])
  );

  // The flow stitches the top's own chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in     = scan_in[19:16];
  assign scan_out[19:16] = '0;

  // --------------------------------------------------------------------------
  // Result merge and tracker
  // --------------------------------------------------------------------------
  logic [11:0]      tail;
  logic             allocate;
  logic             marker_push;
  logic [1:0]       marker_slice;
  logic [7:0]       marker_desc;
  logic [11:0]      marker_position;
  logic             tracker_read_request;
  logic [10:0]      tracker_read_index;
  logic             tracker_data_valid;
  logic [TRK_W-1:0] tracker_data;

  tmu_merge u_merge (
    .clk                (core_clk),
    .rst_n              (core_region_reset_n[5]),
    .port_rst_n         (core_port_reset_n[2]),
    .scan_en            (scan_en),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_ready          (out_ready),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .tail               (tail),
    .allocate           (allocate),
    .reservation_return (reservation_return),
    .marker_push        (marker_push),
    .marker_slice       (marker_slice),
    .marker_desc        (marker_desc),
    .marker_position    (marker_position),
    .tracker_read_request (tracker_read_request),
    .tracker_read_index (tracker_read_index),
    .tracker_data_valid (tracker_data_valid),
    .tracker_data       (tracker_data)
  );

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------
  logic [11:0]       head;
  logic [11:0]       outstanding;
  logic              set_valid;
  logic [11:0]       set_position;
  logic [TRACKER_DEPTH/8-1:0] query_select;
  logic [7:0]        query_flags;
  logic              marker_reserve;
  logic              marker_slot_free;
  logic [SLICES-1:0] probe_valid;
  logic [7:0]        probe_desc;
  logic [SLICES-1:0] probe_grant;
  logic              event_valid;
  logic [31:0]       event_word;
  logic              event_ready;

  tmu_serializer u_serializer (
    .clk               (core_clk),
    .rst_n             (core_region_reset_n[7]),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .set_valid         (set_valid),
    .set_position      (set_position),
    .query_select      (query_select),
    .query_flags       (query_flags),
    .flags_swept       (flags_swept),
    .head              (head),
    .outstanding       (outstanding),
    .retired_positions (retired_positions),
    .marker_reserve    (marker_reserve),
    .marker_slot_free  (marker_slot_free),
    .marker_push       (marker_push),
    .marker_slice      (marker_slice),
    .marker_desc       (marker_desc),
    .marker_position   (marker_position),
    .probe_valid       (probe_valid),
    .probe_desc        (probe_desc),
    .probe_grant       (probe_grant),
    .probe_seen        (probe_seen),
    .probe_zero        (probe_zero),
    .err_count         (underflow_count),
    .err_desc          (underflow_desc),
    .event_valid       (event_valid),
    .event_word        (event_word),
    .event_ready       (event_ready)
  );

  // --------------------------------------------------------------------------
  // Completion path
  // --------------------------------------------------------------------------
  logic                inject_request;
  logic                inject_query;
  logic [HANDLE_W-1:0] inject_handle;
  logic                force_done;
  logic                force_accepted;
  logic                query_done;
  logic                query_flag;
  logic                query_in_range;
  logic [SLICES-1:0]   decrement_valid;
  logic [7:0]          decrement_desc;
  logic [SLICES-1:0]   decrement_grant;
  logic                rejected;
  logic                dropped;

  tmu_completion u_completion (
    .clk             (core_clk),
    .rst_n           (core_region_reset_n[6]),
    .port_rst_n      (core_port_reset_n[1]),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .enable          (enable),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .head            (head),
    .outstanding     (outstanding),
    .query_select    (query_select),
    .query_flags     (query_flags),
    .set_valid       (set_valid),
    .set_position    (set_position),
    .inject_request  (inject_request),
    .inject_query    (inject_query),
    .inject_handle   (inject_handle),
    .force_done      (force_done),
    .force_accepted  (force_accepted),
    .query_done      (query_done),
    .query_flag      (query_flag),
    .query_in_range  (query_in_range),
    .decrement_valid (decrement_valid),
    .decrement_desc  (decrement_desc),
    .decrement_grant (decrement_grant),
    .rejected        (rejected),
    .dropped         (dropped)
  );

  // --------------------------------------------------------------------------
  // Service channels
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] service_valid;
  logic [SVC_W-1:0]  service_op;
  logic [SLICES-1:0] service_grant;
  logic [SLICES-1:0] service_done;

  for (genvar s = 0; s < SLICES; s++) begin : g_service
    tmu_service_arb u_arb (
      .clk             (core_clk),
      .rst_n           (core_region_reset_n[6]),
      .scan_en         (scan_en),
      .probe_valid     (probe_valid[s]),
      .probe_desc      (probe_desc),
      .probe_grant     (probe_grant[s]),
      .register_valid  (service_valid[s]),
      .register_op     (service_op),
      .register_grant  (service_grant[s]),
      .decrement_valid (decrement_valid[s]),
      .decrement_desc  (decrement_desc),
      .decrement_grant (decrement_grant[s]),
      .svc_credit      (svc_credit[s]),
      .svc_valid       (svc_valid[s]),
      .svc_data        (svc_data[s]),
      .register_done   (service_done[s])
    );
  end

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------
  logic [31:0] events_sent;

  tmu_event_queue u_event_queue (
    .clk         (core_clk),
    .rst_n       (core_region_reset_n[7]),
    .port_rst_n  (core_port_reset_n[3]),
    .scan_en     (scan_en),
    .push_valid  (event_valid),
    .push_word   (event_word),
    .push_ready  (event_ready),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .events_sent (events_sent)
  );

  // --------------------------------------------------------------------------
  // Register unit
  // --------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_reply_valid;
  logic        access_reply_error;
  logic [31:0] access_reply_rdata;

  tmu_core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_region_reset_n[7]),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .reply_valid        (access_reply_valid),
    .reply_error        (access_reply_error),
    .reply_rdata        (access_reply_rdata),
    .enable             (enable),
    .head               (head),
    .tail               (tail),
    .outstanding        (outstanding),
    .events_sent        (events_sent),
    .err_count          (underflow_count),
    .rejected           (rejected),
    .dropped            (dropped),
    .service_valid      (service_valid),
    .service_op         (service_op),
    .service_grant      (service_grant),
    .service_done       (service_done),
    .pick_valid         (pick_valid),
    .pick_data          (pick_data),
    .marker_slot_free   (marker_slot_free),
    .marker_reserve     (marker_reserve),
    .retire_request     (retire_request),
    .retire_slice       (retire_slice),
    .retire_desc        (retire_desc),
    .retire_taken       (retire_taken),
    .inject_request     (inject_request),
    .inject_query       (inject_query),
    .inject_handle      (inject_handle),
    .force_done         (force_done),
    .force_accepted     (force_accepted),
    .query_done         (query_done),
    .query_flag         (query_flag),
    .query_in_range     (query_in_range),
    .tracker_read_request (tracker_read_request),
    .tracker_read_index (tracker_read_index),
    .tracker_data_valid (tracker_data_valid),
    .tracker_data       (tracker_data)
  );

  // --------------------------------------------------------------------------
  // Register crossing
  // --------------------------------------------------------------------------
  logic        cross_request;
  logic [36:0] cross_request_payload;
  logic        cross_acknowledge;
  logic [32:0] cross_acknowledge_payload;

  tmu_reg_cdc_core u_cdc_core (
    .clk                 (core_clk),
    .rst_n               (core_region_reset_n[7]),
    .core_ready          (core_ready),
    .request             (cross_request),
    .request_payload     (cross_request_payload),
    .acknowledge         (cross_acknowledge),
    .acknowledge_payload (cross_acknowledge_payload),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .reply_valid         (access_reply_valid),
    .reply_error         (access_reply_error),
    .reply_rdata         (access_reply_rdata)
  );

  logic        start;
  logic        start_write;
  logic [3:0]  start_address;
  logic [31:0] start_wdata;
  logic        cross_idle;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;
  logic        fabric_core_ready;

  tmu_reg_cdc_fabric u_cdc_fabric (
    .clk                 (fabric_clk),
    .rst_n               (fabric_reset_n),
    .core_ready          (fabric_core_ready),
    .start               (start),
    .start_write         (start_write),
    .start_address       (start_address),
    .start_wdata         (start_wdata),
    .idle                (cross_idle),
    .done                (done),
    .done_error          (done_error),
    .done_rdata          (done_rdata),
    .request             (cross_request),
    .request_payload     (cross_request_payload),
    .acknowledge         (cross_acknowledge),
    .acknowledge_payload (cross_acknowledge_payload)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite slave
  // --------------------------------------------------------------------------
  tmu_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_reset_n),
    .port_rst_n     (fabric_port_reset_n),
    .ahb_hresetn    (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_ready_level (core_ready),
    .core_ready     (fabric_core_ready),
    .start          (start),
    .start_write    (start_write),
    .start_address  (start_address),
    .start_wdata    (start_wdata),
    .cross_idle     (cross_idle),
    .done           (done),
    .done_error     (done_error),
    .done_rdata     (done_rdata)
  );

endmodule
