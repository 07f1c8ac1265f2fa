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
  output logic             register_done
);

  localparam int CREDIT_W = $clog2(SERVICE_QUEUE + 1);

  logic                credit_returned;
  logic [CREDIT_W-1:0] credits;
  logic                has_credit;
  logic                send;
  logic [SVC_W-1:0]    op;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  assign has_credit = (credits != '0);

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
  // Register operation held here
  // --------------------------------------------------------------------------
  // The register unit sends a one-cycle request and waits for the registered
  // grant, so the operation waits in this register until it is chosen.
  logic             register_pending;
  logic [SVC_W-1:0] register_held;
  logic             register_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      register_grant   <= 1'b0;
    end else begin
      register_pending <= (register_pending & !register_send) | register_valid;
      register_grant   <= register_send;
    end
  end

  always_ff @(posedge clk) begin
    if (register_valid) begin
      register_held <= register_op;
    end
  end

  // Register operation leaves the slice's queue
  // The queue is in order, so the operation has left it once the credits
  // that were out when it was sent, and its own, have returned. Later
  // decrements are not waited for, since they can keep a credit out for as
  // long as results flow.
  logic [CREDIT_W-1:0] register_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_wait <= '0;
    end else if (register_send) begin
      register_wait <= CREDIT_W'(SERVICE_QUEUE) - credits + CREDIT_W'(1) - CREDIT_W'(credit_returned);
    end else if (credit_returned & (register_wait != '0)) begin
      register_wait <= register_wait - CREDIT_W'(1);
    end
  end

  assign register_done = (register_wait == '0);

  // --------------------------------------------------------------------------
  // Choice: probe, then register operation, then decrement
  // --------------------------------------------------------------------------
  // Probes and register operations are rare and one at a time, so the fixed
  // order cannot starve the decrements.
  assign probe_grant     = has_credit & probe_valid;
  assign register_send   = has_credit & register_pending & !probe_valid;
  assign decrement_grant = has_credit & decrement_valid & !probe_valid & !register_pending;
  assign send            = probe_grant | register_send | decrement_grant;

  always_comb begin
    op = '0;
    if (probe_valid) begin
      op[SVC_OP_LSB +: 4]    = SV_PROBE;
      op[SVC_INDEX_LSB +: 8] = probe_desc;
    end else if (register_pending) begin
      op = register_held;
    end else begin
      op[SVC_OP_LSB +: 4]    = SV_DECREMENT;
      op[SVC_INDEX_LSB +: 8] = decrement_desc;
    end
  end

  // --------------------------------------------------------------------------
  // Channel register and slice bus register
  // --------------------------------------------------------------------------
  // The arbiter stands with its sources in the east strip. The operation
  // crosses to the slice between two registers, one at each end of the wire.
  logic             channel_valid;
  logic [SVC_W-1:0] channel_data;
  logic             channel_clk;
  logic             bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
      svc_valid     <= 1'b0;
    end else begin
      channel_valid <= send;
      svc_valid     <= channel_valid;
    end
  end

  tmu_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_data <= op;
  end

  tmu_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (channel_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    svc_data <= channel_data;
  end

endmodule
