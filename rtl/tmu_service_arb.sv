// ============================================================================
// tmu_service_arb.sv
// Service channel of one slice, with its credits
// ============================================================================

module tmu_service_arb
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             probe_valid,
  input  logic [7:0]       probe_desc,
  output logic             probe_grant,
  input  logic             register_valid,
  input  logic [SVC_W-1:0] register_op,
  output logic             register_grant,
  input  logic             decrement_valid,
  input  logic [7:0]       decrement_desc,
  output logic             decrement_grant,

  input  logic             svc_credit,
  output logic             svc_valid,
  output logic [SVC_W-1:0] svc_data,
  output logic             drained
);

  localparam int CREDIT_W = $clog2(SERVICE_QUEUE + 1);

  logic                credit_returned;
  logic [CREDIT_W-1:0] credits;
  logic                has_credit;
  logic                send;
  logic [SVC_W-1:0]    op;
  logic                data_clk;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  assign has_credit = (credits != '0);
  assign drained    = (credits == CREDIT_W'(SERVICE_QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits         <= CREDIT_W'(SERVICE_QUEUE);
    end else begin
      credit_returned <= svc_credit;
      credits         <= credits - CREDIT_W'(send) + CREDIT_W'(credit_returned);
    end
  end

  // --------------------------------------------------------------------------
  // Choice: probe, then register operation, then decrement
  // --------------------------------------------------------------------------
  // Probes and register operations are rare and one at a time, so the fixed
  // order cannot starve the decrements.
  assign probe_grant     = has_credit & probe_valid;
  assign register_grant  = has_credit & register_valid & !probe_valid;
  assign decrement_grant = has_credit & decrement_valid & !probe_valid & !register_valid;
  assign send            = probe_grant | register_grant | decrement_grant;

  always_comb begin
    op = '0;
    if (probe_valid) begin
      op[SVC_OP_LSB +: 4]    = SV_PROBE;
      op[SVC_INDEX_LSB +: 8] = probe_desc;
    end else if (register_valid) begin
      op = register_op;
    end else begin
      op[SVC_OP_LSB +: 4]    = SV_DECREMENT;
      op[SVC_INDEX_LSB +: 8] = decrement_desc;
    end
  end

  // --------------------------------------------------------------------------
  // Slice bus register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      svc_valid <= 1'b0;
    end else begin
      svc_valid <= send;
    end
  end

  tmu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    svc_data <= op;
  end

endmodule
