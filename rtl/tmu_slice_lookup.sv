// ============================================================================
// tmu_slice_lookup.sv
// Stages S1 and S2: way reads and key compare
// ============================================================================

module tmu_slice_lookup
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start_lookup,
  input  logic             start_service,
  input  logic [LK_W-1:0]  lookup_head,
  input  logic [SVC_W-1:0] service_head,
  input  logic             sweep_issue,
  input  logic [7:0]       sweep_index,

  output logic             s2_valid,
  output logic             s2_lookup,
  output logic             s2_retire,
  output logic             s2_sweep,
  output logic [3:0]       s2_op,
  output logic [31:0]      s2_tag,
  output logic             s2_is_put,
  output logic             s2_kind_bad,
  output logic [23:0]      s2_pkey,
  output logic [31:0]      s2_end_low,
  output logic             s2_end_over,
  output logic             s2_hit,
  output logic [7:0]       s2_desc,
  output logic [63:0]      s2_result_data
);

  // --------------------------------------------------------------------------
  // S0 choice into S1
  // --------------------------------------------------------------------------
  logic            start_any;
  logic            next_lookup;
  logic            next_retire;
  logic [3:0]      next_op;
  logic [7:0]      next_index;
  logic [63:0]     next_data;
  logic [3:0]      service_op;
  logic [2:0]      service_way;
  logic            service_way_access;
  logic [WAYS-1:0] next_way_enable;
  logic            next_way_write;

  assign start_any   = start_lookup | start_service | sweep_issue;
  assign next_lookup = start_lookup & !lookup_head[LK_RETIRE_BIT];
  assign next_retire = start_lookup & lookup_head[LK_RETIRE_BIT];
  assign service_op  = service_head[SVC_OP_LSB +: 4];
  assign service_way = service_head[SVC_WAY_LSB +: 3];
  assign next_op     = start_service ? service_op : 4'h0;

  always_comb begin
    if (sweep_issue) begin
      next_index = sweep_index;
      next_data  = '0;
    end else if (start_lookup) begin
      next_index = lookup_head[LK_BUCKET_LSB +: 8];
      next_data  = lookup_head[LK_OFF_LSB +: 64];
    end else begin
      next_index = service_head[SVC_INDEX_LSB +: 8];
      next_data  = service_head[SVC_DATA_LSB +: 64];
    end
  end

  // Way macro controls
  assign service_way_access = start_service & ((service_op == SV_WAY_WRITE) | (service_op == SV_WAY_READ));
  assign next_way_write     = sweep_issue | (start_service & (service_op == SV_WAY_WRITE));

  for (genvar way = 0; way < WAYS; way++) begin : g_way_enable
    assign next_way_enable[way] = sweep_issue | next_lookup | (service_way_access & (service_way == 3'(way)));
  end

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------
  logic            s1_clk;
  logic            s1_valid;
  logic [WAYS-1:0] way_enable;
  logic            way_write;
  logic            s1_lookup;
  logic            s1_retire;
  logic            s1_sweep;
  logic [3:0]      s1_op;
  logic [31:0]     s1_tag;
  logic [3:0]      s1_kind;
  logic [35:0]     s1_key;
  logic [7:0]      s1_index;
  logic [23:0]     s1_pkey;
  logic [63:0]     s1_data;
  logic [31:0]     s1_length;
  logic [2:0]      s1_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid   <= 1'b0;
      way_enable <= '0;
      way_write  <= 1'b0;
    end else begin
      s1_valid   <= start_any;
      way_enable <= next_way_enable;
      way_write  <= next_way_write;
    end
  end

  tmu_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (start_any),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lookup <= next_lookup;
    s1_retire <= next_retire;
    s1_sweep  <= sweep_issue;
    s1_op     <= next_op;
    s1_tag    <= lookup_head[LK_TAG_LSB +: 32];
    s1_kind   <= lookup_head[LK_KIND_LSB +: 4];
    s1_key    <= lookup_head[LK_KEY_LSB +: 36];
    s1_index  <= next_index;
    s1_pkey   <= lookup_head[LK_PKEY_LSB +: 24];
    s1_data   <= next_data;
    s1_length <= lookup_head[LK_LEN_LSB +: 32];
    s1_way    <= service_way;
  end

  // --------------------------------------------------------------------------
  // Way macros
  // --------------------------------------------------------------------------
  logic [63:0] way_data [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    tmu_way_ram u_way_ram (
      .clk          (clk),
      .enable       (way_enable[way]),
      .write_enable (way_write),
      .address      (s1_index),
      .write_data   (s1_data),
      .read_data    (way_data[way])
    );
  end

  // --------------------------------------------------------------------------
  // S1 work: window end and kind
  // --------------------------------------------------------------------------
  logic [64:0] window_end;
  logic        kind_bad;
  logic        is_put;

  assign window_end = {1'b0, s1_data} + {33'd0, s1_length};
  assign is_put     = (s1_kind == KIND_PUT);
  assign kind_bad   = (s1_kind != KIND_GET) & (s1_kind != KIND_PUT);

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------
  logic        s2_clk;
  logic [35:0] s2_key;
  logic [7:0]  s2_index;
  logic [63:0] s2_data;
  logic [2:0]  s2_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  tmu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_lookup   <= s1_lookup;
    s2_retire   <= s1_retire;
    s2_sweep    <= s1_sweep;
    s2_op       <= s1_op;
    s2_tag      <= s1_tag;
    s2_is_put   <= is_put;
    s2_kind_bad <= kind_bad;
    s2_key      <= s1_key;
    s2_index    <= s1_index;
    s2_pkey     <= s1_pkey;
    s2_data     <= s1_data;
    s2_end_low  <= window_end[31:0];
    s2_end_over <= |window_end[64:32];
    s2_way      <= s1_way;
  end

  // --------------------------------------------------------------------------
  // S2 work: key compare and hit select
  // --------------------------------------------------------------------------
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_first;
  logic [7:0]      hit_desc;
  logic [63:0]     read_entry;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign way_match[way] = way_data[way][ENT_VALID_BIT] & (way_data[way][ENT_KEY_LSB +: 36] == s2_key);
  end

  // Lowest matching way wins
  assign way_first = way_match & ~(way_match - 1'b1);

  always_comb begin
    hit_desc   = '0;
    read_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_desc = hit_desc | ({8{way_first[way]}} & way_data[way][ENT_DESC_LSB +: 8]);
      if (s2_way == 3'(way)) begin
        read_entry = way_data[way];
      end
    end
  end

  assign s2_hit         = |way_match;
  assign s2_desc        = s2_lookup ? hit_desc : s2_index;
  assign s2_result_data = (s2_op == SV_WAY_READ) ? read_entry : s2_data;

endmodule
