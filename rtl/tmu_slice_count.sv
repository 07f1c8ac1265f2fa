// ============================================================================
// tmu_slice_count.sv
// Stages S5 and S6: outstanding counts and result
// ============================================================================

module tmu_slice_count
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             s4_valid,
  input  logic             s4_lookup,
  input  logic             s4_retire,
  input  logic             s4_sweep,
  input  logic [3:0]       s4_op,
  input  logic [31:0]      s4_tag,
  input  logic             s4_is_put,
  input  logic [7:0]       s4_index,
  input  logic             s4_count_read,
  input  logic [3:0]       s4_status,
  input  logic             s4_ok,
  input  logic             s4_writes,
  input  logic [3:0]       s4_attr,
  input  logic [31:0]      s4_base_high,
  input  logic             s4_carry,
  input  logic [63:0]      s4_result_data,

  output logic             result_push,
  output logic [OUT_W-1:0] result_data,
  output logic             reply_valid,
  output logic [RSP_W-1:0] reply_data,
  output logic             sweep_last,
  output logic [7:0]       err_count,
  output logic [7:0]       err_desc
);

  // --------------------------------------------------------------------------
  // S5 registers
  // --------------------------------------------------------------------------
  logic        s5_clk;
  logic        s5_valid;
  logic        s5_writes;
  logic        s5_lookup;
  logic        s5_retire;
  logic        s5_sweep;
  logic [3:0]  s5_op;
  logic [31:0] s5_tag;
  logic        s5_is_put;
  logic [7:0]  s5_index;
  logic [3:0]  s5_status;
  logic        s5_ok;
  logic [3:0]  s5_attr;
  logic [31:0] s5_base_high;
  logic        s5_carry;
  logic [63:0] s5_data;
  logic        s5_use_s6;
  logic        s5_use_s7;

  // S6 state needed by the S4 compares
  logic        s6_writes;
  logic [7:0]  s6_index;
  logic [15:0] s6_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid  <= 1'b0;
      s5_writes <= 1'b0;
    end else begin
      s5_valid  <= s4_valid;
      s5_writes <= s4_writes;
    end
  end

  tmu_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  // Both bypass compares are made in S4 and registered, so S5 only selects.
  // Each tests the writer that will hold S6, or the S7 copy, when this
  // operation reads the regfile.
  always_ff @(posedge s5_clk) begin
    s5_lookup    <= s4_lookup;
    s5_retire    <= s4_retire;
    s5_sweep     <= s4_sweep;
    s5_op        <= s4_op;
    s5_tag       <= s4_tag;
    s5_is_put    <= s4_is_put;
    s5_index     <= s4_index;
    s5_status    <= s4_status;
    s5_ok        <= s4_ok;
    s5_attr      <= s4_attr;
    s5_base_high <= s4_base_high;
    s5_carry     <= s4_carry;
    s5_data      <= s4_result_data;
    s5_use_s6    <= s5_writes & (s5_index == s4_index);
    s5_use_s7    <= s6_writes & (s6_index == s4_index);
  end

  // --------------------------------------------------------------------------
  // Count regfile
  // --------------------------------------------------------------------------
  logic [63:0] count_word;
  logic [3:0]  s6_lane;
  logic [63:0] write_mask;

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign write_mask[16 * lane +: 16] = {16{s6_lane[lane]}};
  end

  tmu_count_rf u_count_rf (
    .clk           (clk),
    .read_enable   (s4_count_read),
    .read_address  (s4_index[7:2]),
    .read_data     (count_word),
    .write_enable  (s6_writes),
    .write_address (s6_index[7:2]),
    .write_data    ({4{s6_count}}),
    .write_mask    (write_mask)
  );

  // --------------------------------------------------------------------------
  // S5 work: count select and update
  // --------------------------------------------------------------------------
  logic [15:0] s7_count;
  logic [15:0] lane_count;
  logic [15:0] current_count;
  logic [15:0] next_count;
  logic        decrement;
  logic        count_zero;
  logic        underflow;
  logic [3:0]  next_lane;

  assign lane_count = count_word[16 * s5_index[1:0] +: 16];

  always_comb begin
    if (s5_use_s6) begin
      current_count = s6_count;
    end else if (s5_use_s7) begin
      current_count = s7_count;
    end else begin
      current_count = lane_count;
    end
  end

  assign decrement  = (s5_op == SV_DECREMENT);
  assign count_zero = (current_count == 16'd0);
  assign underflow  = s5_valid & decrement & count_zero;

  always_comb begin
    if (s5_sweep) begin
      next_count = 16'd0;
    end else if (s5_ok) begin
      next_count = current_count + 16'd1;
    end else if (decrement && !count_zero) begin
      next_count = current_count - 16'd1;
    end else begin
      next_count = current_count;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign next_lane[lane] = (s5_index[1:0] == 2'(lane));
  end

  // --------------------------------------------------------------------------
  // S5 work: result and reply
  // --------------------------------------------------------------------------
  logic [31:0]      address_high;
  logic [OUT_W-1:0] next_result;
  logic             next_push;
  logic             count_reply;

  assign address_high = s5_base_high + s5_data[63:32] + {31'd0, s5_carry};
  assign next_push    = s5_valid & (s5_lookup | s5_retire);

  // Attribute, descriptor, kind and address stay zero unless the status is OK
  always_comb begin
    next_result = '0;
    if (s5_retire) begin
      next_result[OUT_MARKER_BIT]       = 1'b1;
      next_result[OUT_DESC_LSB +: 8]    = s5_index;
    end else begin
      next_result[OUT_TAG_LSB +: 32]    = s5_tag;
      next_result[OUT_STATUS_LSB +: 4]  = s5_status;
      if (s5_ok) begin
        next_result[OUT_ATTR_LSB +: 4]  = s5_attr;
        next_result[OUT_DESC_LSB +: 8]  = s5_index;
        next_result[OUT_KIND_BIT]       = s5_is_put;
        next_result[OUT_ADDR_LSB +: 64] = {address_high, s5_data[31:0]};
      end
    end
  end

  assign count_reply = (s5_op == SV_COUNT_READ) | (s5_op == SV_PROBE);
  assign reply_valid = s5_valid & (count_reply | (s5_op == SV_WAY_READ) | (s5_op == SV_DESC_RD_LO) | (s5_op == SV_DESC_RD_HI));

  always_comb begin
    reply_data                      = '0;
    reply_data[RSP_PROBE_BIT]       = (s5_op == SV_PROBE);
    if (count_reply) begin
      reply_data[RSP_DATA_LSB +: 16] = current_count;
    end else begin
      reply_data[RSP_DATA_LSB +: 64] = s5_data;
    end
  end

  // --------------------------------------------------------------------------
  // S6 registers
  // --------------------------------------------------------------------------
  logic s6_clk;
  logic s6_underflow;
  logic s6_sweep_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_push   <= 1'b0;
      s6_writes     <= 1'b0;
      s6_underflow  <= 1'b0;
      s6_sweep_last <= 1'b0;
    end else begin
      result_push   <= next_push;
      s6_writes     <= s5_writes;
      s6_underflow  <= underflow;
      s6_sweep_last <= s5_valid & s5_sweep & (s5_index == 8'hFF);
    end
  end

  tmu_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    result_data <= next_result;
    s6_index    <= s5_index;
    s6_count    <= next_count;
    s6_lane     <= next_lane;
  end

  assign sweep_last = s6_sweep_last;

  // --------------------------------------------------------------------------
  // S7 copy of the last count write
  // --------------------------------------------------------------------------
  logic s7_clk;

  tmu_clock_gate u_s7_gate (
    .clk       (clk),
    .enable    (s6_writes),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_count <= s6_count;
  end

  // --------------------------------------------------------------------------
  // Underflow record
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_count <= '0;
      err_desc  <= '0;
    end else if (s6_underflow) begin
      err_count <= err_count + 1'b1;
      err_desc  <= s6_index;
    end
  end

endmodule
