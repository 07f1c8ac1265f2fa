// ============================================================================
// tmu_slice_descriptor.sv
// Stages S3 and S4: descriptor read and checks
// ============================================================================

module tmu_slice_descriptor
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        s2_valid,
  input  logic        s2_lookup,
  input  logic        s2_retire,
  input  logic        s2_sweep,
  input  logic [3:0]  s2_op,
  input  logic [31:0] s2_tag,
  input  logic        s2_is_put,
  input  logic        s2_kind_bad,
  input  logic [23:0] s2_pkey,
  input  logic [31:0] s2_end_low,
  input  logic        s2_end_over,
  input  logic        s2_hit,
  input  logic [7:0]  s2_desc,
  input  logic [63:0] s2_result_data,

  output logic        s4_valid,
  output logic        s4_lookup,
  output logic        s4_retire,
  output logic        s4_sweep,
  output logic [3:0]  s4_op,
  output logic [31:0] s4_tag,
  output logic        s4_is_put,
  output logic [7:0]  s4_index,
  output logic        s4_count_read,
  output logic [3:0]  s4_status,
  output logic        s4_ok,
  output logic        s4_writes,
  output logic [3:0]  s4_attr,
  output logic [31:0] s4_base_high,
  output logic        s4_carry,
  output logic [63:0] s4_result_data
);

  // --------------------------------------------------------------------------
  // S3 registers
  // --------------------------------------------------------------------------
  logic        s3_clk;
  logic        s3_valid;
  logic        desc_enable;
  logic        desc_write;
  logic        s3_lookup;
  logic        s3_retire;
  logic        s3_sweep;
  logic [3:0]  s3_op;
  logic [31:0] s3_tag;
  logic        s3_is_put;
  logic        s3_kind_bad;
  logic        s3_hit;
  logic [7:0]  s3_index;
  logic [23:0] s3_pkey;
  logic [63:0] s3_data;
  logic [31:0] s3_end_low;
  logic        s3_end_over;
  logic        next_desc_enable;
  logic        next_desc_write;

  assign next_desc_enable = s2_valid & (s2_lookup | s2_sweep | (s2_op == SV_DESC_WR_HI) | (s2_op == SV_DESC_RD_LO) | (s2_op == SV_DESC_RD_HI));
  assign next_desc_write  = s2_valid & (s2_sweep | (s2_op == SV_DESC_WR_HI));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid    <= 1'b0;
      desc_enable <= 1'b0;
      desc_write  <= 1'b0;
    end else begin
      s3_valid    <= s2_valid;
      desc_enable <= next_desc_enable;
      desc_write  <= next_desc_write;
    end
  end

  tmu_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_lookup   <= s2_lookup;
    s3_retire   <= s2_retire;
    s3_sweep    <= s2_sweep;
    s3_op       <= s2_op;
    s3_tag      <= s2_tag;
    s3_is_put   <= s2_is_put;
    s3_kind_bad <= s2_kind_bad;
    s3_hit      <= s2_hit;
    s3_index    <= s2_desc;
    s3_pkey     <= s2_pkey;
    s3_data     <= s2_result_data;
    s3_end_low  <= s2_end_low;
    s3_end_over <= s2_end_over;
  end

  // --------------------------------------------------------------------------
  // Held low half
  // --------------------------------------------------------------------------
  // Cleared by reset because the sweep writes it into every descriptor.
  logic        low_clk;
  logic        low_load;
  logic [63:0] low_half;

  assign low_load = s3_valid & (s3_op == SV_DESC_WR_LO);

  tmu_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!reset_n) begin
      low_half <= '0;
    end else if (low_load) begin
      low_half <= s3_data;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor macro
  // --------------------------------------------------------------------------
  logic [127:0] desc_data;

  tmu_desc_ram u_desc_ram (
    .clk          (clk),
    .enable       (desc_enable),
    .write_enable (desc_write),
    .address      (s3_index),
    .write_data   ({s3_data, low_half}),
    .read_data    (desc_data)
  );

  // --------------------------------------------------------------------------
  // Valid registers
  // --------------------------------------------------------------------------
  // Lookups take the valid bit from here, never from the macro's bit 1.
  logic             valid_clk;
  logic             valid_write;
  logic             valid_value;
  logic [255:0]     valid_bits;

  assign valid_write = s3_valid & (s3_sweep | s3_retire | (s3_op == SV_DESC_WR_HI));
  assign valid_value = !s3_sweep & !s3_retire & low_half[DESC_VALID_BIT];

  tmu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_write),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int index = 0; index < DESCRIPTORS; index++) begin
      if (valid_write && (s3_index == 8'(index))) begin
        valid_bits[index] <= valid_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // S4 registers
  // --------------------------------------------------------------------------
  logic        s4_clk;
  logic        next_count_read;
  logic        s4_kind_bad;
  logic        s4_hit;
  logic        s4_valid_bit;
  logic [23:0] s4_pkey;
  logic [63:0] s4_data;
  logic [31:0] s4_end_low;
  logic        s4_end_over;

  assign next_count_read = s3_valid & (s3_lookup | (s3_op == SV_DECREMENT) | (s3_op == SV_PROBE) | (s3_op == SV_COUNT_READ));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid      <= 1'b0;
      s4_count_read <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_count_read <= next_count_read;
    end
  end

  tmu_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_lookup    <= s3_lookup;
    s4_retire    <= s3_retire;
    s4_sweep     <= s3_sweep;
    s4_op        <= s3_op;
    s4_tag       <= s3_tag;
    s4_is_put    <= s3_is_put;
    s4_kind_bad  <= s3_kind_bad;
    s4_hit       <= s3_hit;
    s4_valid_bit <= valid_bits[s3_index];
    s4_index     <= s3_index;
    s4_pkey      <= s3_pkey;
    s4_data      <= s3_data;
    s4_end_low   <= s3_end_low;
    s4_end_over  <= s3_end_over;
  end

  // --------------------------------------------------------------------------
  // S4 work: checks in status order
  // --------------------------------------------------------------------------
  logic        rights_fail;
  logic        key_fail;
  logic        bounds_fail;
  logic [32:0] base_low_sum;

  assign rights_fail = s4_is_put ? !desc_data[DESC_PUT_BIT] : !desc_data[DESC_GET_BIT];
  assign key_fail    = (s4_pkey != desc_data[DESC_PKEY_LSB +: 24]);
  assign bounds_fail = s4_end_over | (s4_end_low > desc_data[DESC_LEN_LSB +: 32]);

  always_comb begin
    if (s4_kind_bad) begin
      s4_status = ST_KIND;
    end else if (!s4_hit) begin
      s4_status = ST_MISS;
    end else if (!s4_valid_bit) begin
      s4_status = ST_INVALID;
    end else if (rights_fail) begin
      s4_status = ST_RIGHTS;
    end else if (key_fail) begin
      s4_status = ST_KEY;
    end else if (bounds_fail) begin
      s4_status = ST_BOUNDS;
    end else begin
      s4_status = ST_OK;
    end
  end

  assign s4_ok     = s4_lookup & (s4_status == ST_OK);
  assign s4_writes = s4_valid & (s4_ok | s4_sweep | (s4_op == SV_DECREMENT));

  // Base plus offset, low half
  assign base_low_sum = {1'b0, desc_data[DESC_BASE_LSB +: 32]} + {1'b0, s4_data[31:0]};
  assign s4_carry     = base_low_sum[32];
  assign s4_base_high = desc_data[DESC_BASE_LSB + 32 +: 32];
  assign s4_attr      = desc_data[DESC_ATTR_LSB +: 4];

  // Replies of descriptor reads replace the data word
  always_comb begin
    if (s4_lookup) begin
      s4_result_data = {s4_data[63:32], base_low_sum[31:0]};
    end else if (s4_op == SV_DESC_RD_LO) begin
      s4_result_data = {desc_data[63:2], s4_valid_bit, desc_data[0]};
    end else if (s4_op == SV_DESC_RD_HI) begin
      s4_result_data = desc_data[127:64];
    end else begin
      s4_result_data = s4_data;
    end
  end

endmodule
