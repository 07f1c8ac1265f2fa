// ============================================================================
// tmu_slice_reply.sv
// Side bus reply register
// ============================================================================

module tmu_slice_reply
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             reply_valid,
  input  logic [RSP_W-1:0] reply_data,
  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_data
);

  logic reply_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= reply_valid;
    end
  end

  tmu_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_valid),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    rsp_data <= reply_data;
  end

endmodule
