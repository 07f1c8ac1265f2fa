// ============================================================================
// tmu_slice_output.sv
// Stage S7: output FIFO with a registered head
// ============================================================================

module tmu_slice_output
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [OUT_W-1:0] push_data,

  output logic             out_valid,
  output logic [OUT_W-1:0] out_data,
  input  logic             out_ready,
  output logic             out_pop
);

  // The head register is one of the OUTPUT_FIFO places
  localparam int STORE_DEPTH = OUTPUT_FIFO - 1;
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);

  logic             head_free;
  logic             head_direct;
  logic             head_load;
  logic             store_pending;
  logic             store_push;
  logic             store_pop;
  logic [OUT_W-1:0] store_head;
  logic             store_clk;
  logic             head_clk;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [STORE_COUNT_W-1:0] store_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // A result goes straight to the head only when the head and the store are
  // empty, so the store write never waits for the late out_ready. A result
  // that meets a departing head spends one cycle in the store.
  assign out_pop     = out_valid & out_ready;
  assign head_free   = !out_valid | out_ready;
  assign head_direct = push & !out_valid & !store_pending;
  assign store_push  = push & (out_valid | store_pending);
  assign store_pop   = head_free & store_pending;
  assign head_load   = store_pop | head_direct;

  // --------------------------------------------------------------------------
  // Storage behind the head
  // --------------------------------------------------------------------------
  tmu_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_push | store_pop | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  tmu_fifo #(
    .WIDTH (OUT_W),
    .DEPTH (STORE_DEPTH)
  ) u_store (
    .clk        (store_clk),
    .rst_n      (reset_n),
    .push       (store_push),
    .push_data  (push_data),
    .pop        (store_pop),
    .head_data  (store_head),
    .head_valid (store_pending),
    .count      (store_count)
  );

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= store_pending | head_direct;
    end
  end

  tmu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      out_data <= store_pending ? store_head : push_data;
    end
  end

endmodule
