// ============================================================================
// tmu_slice_queues.sv
// Slice input queues, credits and slot choice
// ============================================================================

module tmu_slice_queues
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             lk_valid,
  input  logic [LK_W-1:0]  lk_data,
  output logic             lk_credit,
  input  logic             svc_valid,
  input  logic [SVC_W-1:0] svc_data,
  output logic             svc_credit,

  input  logic             sweep_done,
  input  logic             out_pop,

  output logic             start_lookup,
  output logic             start_service,
  output logic [LK_W-1:0]  lookup_head,
  output logic [SVC_W-1:0] service_head
);

  localparam int LOOKUP_COUNT_W  = $clog2(LOOKUP_QUEUE + 1);
  localparam int SERVICE_COUNT_W = $clog2(SERVICE_QUEUE + 1);
  localparam int RESERVED_W      = $clog2(OUTPUT_FIFO + 1);

  // The head flags are used instead of the counts
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOOKUP_COUNT_W-1:0]  lookup_count;
  logic [SERVICE_COUNT_W-1:0] service_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // Each bus word is registered before it is used. A word that finds its
  // queue empty is chosen from here in the next cycle, so the register adds
  // no latency.
  logic             lookup_input_clk;
  logic             lookup_input_valid;
  logic [LK_W-1:0]  lookup_input;
  logic             service_input_clk;
  logic             service_input_valid;
  logic [SVC_W-1:0] service_input;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_input_valid  <= 1'b0;
      service_input_valid <= 1'b0;
    end else begin
      lookup_input_valid  <= lk_valid;
      service_input_valid <= svc_valid;
    end
  end

  tmu_clock_gate u_lookup_input_gate (
    .clk       (clk),
    .enable    (lk_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_input_clk)
  );

  always_ff @(posedge lookup_input_clk) begin
    lookup_input <= lk_data;
  end

  tmu_clock_gate u_service_input_gate (
    .clk       (clk),
    .enable    (svc_valid),
    .scan_en   (scan_en),
    .gated_clk (service_input_clk)
  );

  always_ff @(posedge service_input_clk) begin
    service_input <= svc_data;
  end

  // --------------------------------------------------------------------------
  // Lookup queue
  // --------------------------------------------------------------------------
  logic            lookup_clk;
  logic            lookup_stored;
  logic            lookup_push;
  logic            lookup_pop;
  logic            lookup_pending;
  logic [LK_W-1:0] lookup_stored_head;

  assign lookup_pending = lookup_stored | lookup_input_valid;
  assign lookup_pop     = start_lookup & lookup_stored;
  assign lookup_push    = lookup_input_valid & !(start_lookup & !lookup_stored);
  assign lookup_head    = lookup_stored ? lookup_stored_head : lookup_input;

  tmu_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_push | lookup_pop | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  tmu_fifo #(
    .WIDTH (LK_W),
    .DEPTH (LOOKUP_QUEUE)
  ) u_lookup_queue (
    .clk        (lookup_clk),
    .rst_n      (reset_n),
    .push       (lookup_push),
    .push_data  (lookup_input),
    .pop        (lookup_pop),
    .head_data  (lookup_stored_head),
    .head_valid (lookup_stored),
    .count      (lookup_count)
  );

  // --------------------------------------------------------------------------
  // Service queue
  // --------------------------------------------------------------------------
  logic             service_clk;
  logic             service_stored;
  logic             service_push;
  logic             service_pop;
  logic             service_pending;
  logic [SVC_W-1:0] service_stored_head;

  assign service_pending = service_stored | service_input_valid;
  assign service_pop     = start_service & service_stored;
  assign service_push    = service_input_valid & !(start_service & !service_stored);
  assign service_head    = service_stored ? service_stored_head : service_input;

  tmu_clock_gate u_service_gate (
    .clk       (clk),
    .enable    (service_push | service_pop | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (service_clk)
  );

  tmu_fifo #(
    .WIDTH (SVC_W),
    .DEPTH (SERVICE_QUEUE)
  ) u_service_queue (
    .clk        (service_clk),
    .rst_n      (reset_n),
    .push       (service_push),
    .push_data  (service_input),
    .pop        (service_pop),
    .head_data  (service_stored_head),
    .head_valid (service_stored),
    .count      (service_count)
  );

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------
  logic                  lookup_last;
  logic                  output_room;
  logic [RESERVED_W-1:0] reserved;

  // Output places are reserved at the start of a lookup or retire request and
  // freed when its entry leaves the output FIFO, so the FIFO never overflows.
  assign output_room   = (reserved < RESERVED_W'(OUTPUT_FIFO));
  assign start_lookup  = sweep_done & lookup_pending & !lookup_last & output_room;
  assign start_service = sweep_done & service_pending & !start_lookup;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_last <= 1'b0;
      reserved    <= '0;
      lk_credit   <= 1'b0;
      svc_credit  <= 1'b0;
    end else begin
      lookup_last <= start_lookup;
      reserved    <= reserved + RESERVED_W'(start_lookup) - RESERVED_W'(out_pop);
      lk_credit   <= start_lookup;
      svc_credit  <= start_service;
    end
  end

endmodule
