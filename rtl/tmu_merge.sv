// ============================================================================
// tmu_merge.sv
// Receive buffers, result merge, tracker and handles
// ============================================================================

module tmu_merge
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    raw_rst_n,
  input  logic                    scan_en,

  input  logic [SLICES-1:0]       out_valid,
  input  logic [OUT_W-1:0]        out_data [SLICES],
  output logic [SLICES-1:0]       out_ready,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RES_W-1:0]        res_data,

  output logic [11:0]             tail,
  output logic                    allocate,
  output logic                    reservation_return,

  output logic                    marker_push,
  output logic [1:0]              marker_slice,
  output logic [7:0]              marker_desc,
  output logic [11:0]             marker_position,

  input  logic                    tracker_read_valid,
  input  logic [10:0]             tracker_read_index,
  output logic                    tracker_read_taken,
  output logic                    tracker_data_valid,
  output logic [TRK_W-1:0]        tracker_data
);

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------
  // Each buffer is a capture register on the slice port and a hold register
  // behind it. The capture register loads whenever the ready it sent was high,
  // so the long slice wires reach only data inputs.
  logic [SLICES-1:0] capture_valid;
  logic [OUT_W-1:0]  capture_data [SLICES];
  logic [SLICES-1:0] hold_valid;
  logic [OUT_W-1:0]  hold_data [SLICES];
  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0] head_marker;
  logic [SLICES-1:0] head_ok;
  logic [7:0]        head_desc [SLICES];
  logic [SLICES-1:0] pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_receive
    logic             capture_popped;
    logic             capture_moves;
    logic             capture_stays;
    logic             hold_next;
    logic             capture_next;
    logic             capture_clk;
    logic             hold_clk;
    logic [OUT_W-1:0] capture_store;
    logic [OUT_W-1:0] hold_store;

    assign capture_data[s] = capture_store;
    assign hold_data[s]    = hold_store;

    // Narrow copies of the head's fields for the choice
    assign head_valid[s]  = hold_valid[s] | capture_valid[s];
    assign head_marker[s] = hold_valid[s] ? hold_store[OUT_MARKER_BIT]
                                          : capture_store[OUT_MARKER_BIT];
    assign head_ok[s]     = hold_valid[s] ? (hold_store[OUT_STATUS_LSB +: 4] == ST_OK)
                                          : (capture_store[OUT_STATUS_LSB +: 4] == ST_OK);
    assign head_desc[s]   = hold_valid[s] ? hold_store[OUT_DESC_LSB +: 8]
                                          : capture_store[OUT_DESC_LSB +: 8];

    assign capture_popped = pop[s] & !hold_valid[s];
    assign capture_moves  = capture_valid[s] & !capture_popped & (!hold_valid[s] | pop[s]);
    assign capture_stays  = capture_valid[s] & !capture_popped & hold_valid[s] & !pop[s];
    assign hold_next      = (hold_valid[s] & !pop[s]) | capture_moves;
    assign capture_next   = capture_stays | (out_valid[s] & out_ready[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[s]    <= 1'b0;
        capture_valid[s] <= 1'b0;
        out_ready[s]     <= 1'b0;
      end else begin
        hold_valid[s]    <= hold_next;
        capture_valid[s] <= capture_next;
        out_ready[s]     <= !(hold_next & capture_next);
      end
    end

    // A staying capture entry implies that ready was low
    tmu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (out_ready[s]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_store <= out_data[s];
    end

    tmu_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (capture_moves),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_store <= capture_store;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin result choice
  // --------------------------------------------------------------------------
  logic              merge_valid;
  logic              merge_advance;
  logic              merge_open;
  logic              force_read;
  logic [SLICES-1:0] result_request;
  logic [SLICES-1:0] result_grant;
  logic [1:0]        last_grant;
  logic [1:0]        grant_slice;
  logic              granted;

  assign result_request = head_valid & ~head_marker;
  assign merge_open     = (!merge_valid | merge_advance) & !force_read;

  always_comb begin
    result_grant = '0;
    for (int k = SLICES; k >= 1; k--) begin
      if (result_request[2'(last_grant + 2'(k))]) begin
        result_grant = '0;
        result_grant[2'(last_grant + 2'(k))] = merge_open;
      end
    end
  end

  assign grant_slice = {result_grant[3] | result_grant[2], result_grant[3] | result_grant[1]};

  assign granted = |result_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (granted) begin
      last_grant <= grant_slice;
    end
  end

  // --------------------------------------------------------------------------
  // Marker choice
  // --------------------------------------------------------------------------
  // Markers take no merge cycle, so one can leave beside a result
  logic [SLICES-1:0] marker_request;
  logic [SLICES-1:0] marker_grant;
  logic [1:0]        marker_choice;

  assign marker_request = head_valid & head_marker;

  always_comb begin
    marker_grant  = '0;
    marker_choice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (marker_request[s]) begin
        marker_grant    = '0;
        marker_grant[s] = 1'b1;
        marker_choice   = 2'(s);
      end
    end
  end

  assign pop = result_grant | marker_grant;

  assign marker_push     = |marker_grant;
  assign marker_slice    = marker_choice;
  assign marker_desc     = head_desc[marker_choice];
  assign marker_position = tail;

  // --------------------------------------------------------------------------
  // Merge register and tail
  // --------------------------------------------------------------------------
  // The merge register keeps the slice word with its slice and position. The
  // handle and the masking are formed behind it, to keep the 4:1 choice short.
  localparam int MERGE_W = OUT_W - 1 + 2 + 12;

  logic [OUT_W-1:0]   chosen;
  logic               chosen_ok;
  logic [MERGE_W-1:0] merge_data;
  logic [TRK_W-1:0]   record;
  logic               merge_clk;

  // One AND-OR over the eight registers, with no select in front of it
  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen = chosen
               | ({OUT_W{result_grant[s] & hold_valid[s]}} & hold_data[s])
               | ({OUT_W{result_grant[s] & !hold_valid[s]}} & capture_data[s]);
    end
  end

  assign chosen_ok = |(result_grant & head_ok);

  always_comb begin
    record = '0;
    record[TRK_TAG_LSB +: 28]  = chosen[OUT_TAG_LSB +: 28];
    record[TRK_KIND_BIT]       = chosen[OUT_KIND_BIT];
    record[TRK_SLICE_LSB +: 2] = grant_slice;
    record[TRK_DESC_LSB +: 8]  = chosen[OUT_DESC_LSB +: 8];
  end

  assign allocate           = granted & chosen_ok;
  assign reservation_return = granted & !chosen_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= '0;
      merge_valid <= 1'b0;
    end else begin
      if (allocate) begin
        tail <= tail + 12'd1;
      end
      if (!merge_valid | merge_advance) begin
        merge_valid <= granted;
      end
    end
  end

  tmu_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= {tail, grant_slice, chosen[OUT_W-2:0]};
  end

  // --------------------------------------------------------------------------
  // Result and handle
  // --------------------------------------------------------------------------
  logic [OUT_W-2:0] merged;
  logic             merged_ok;
  logic [HANDLE_W-1:0] handle;
  logic [RES_W-1:0]    result;

  assign merged    = merge_data[OUT_W-2:0];
  assign merged_ok = (merged[OUT_STATUS_LSB +: 4] == ST_OK);

  always_comb begin
    handle = '0;
    handle[HND_POS_LSB +: 12]  = merge_data[MERGE_W-1 -: 12];
    handle[HND_SLICE_LSB +: 2] = merge_data[OUT_W-1 +: 2];
    handle[HND_DESC_LSB +: 8]  = merged[OUT_DESC_LSB +: 8];
    handle[HND_KIND_BIT]       = merged[OUT_KIND_BIT];
    handle[HND_PARITY_BIT]     = ^handle;
  end

  always_comb begin
    result = '0;
    result[RES_TAG_LSB +: 32]    = merged[OUT_TAG_LSB +: 32];
    result[RES_STATUS_LSB +: 4]  = merged[OUT_STATUS_LSB +: 4];
    if (merged_ok) begin
      result[RES_ATTR_LSB +: 4]    = merged[OUT_ATTR_LSB +: 4];
      result[RES_HANDLE_LSB +: 24] = handle;
      result[RES_ADDR_LSB +: 64]   = merged[OUT_ADDR_LSB +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Result output buffer
  // --------------------------------------------------------------------------
  // Three places keep res_ready out of the merge choice at full rate
  logic [1:0] output_count;
  logic       output_valid;
  logic       output_pop;

  assign merge_advance = merge_valid & (output_count != 2'd3);
  assign res_valid     = output_valid & raw_rst_n;
  assign output_pop    = res_valid & res_ready;

  tmu_gated_fifo #(
    .WIDTH (RES_W),
    .DEPTH (3)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (merge_advance),
    .push_data  (result),
    .pop        (output_pop),
    .head_data  (res_data),
    .head_valid (output_valid),
    .count      (output_count)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------
  logic             read_go;
  logic [3:0]       read_wait;
  logic             ram_enable;
  logic             ram_write;
  logic [10:0]      ram_address;
  logic [TRK_W-1:0] ram_write_data;
  logic [TRK_W-1:0] ram_read_data;
  logic [1:0]       read_stage;
  logic             pins_clk;
  logic             data_clk;

  // A waiting read takes the merge cycle after 16 cycles of results
  assign force_read         = tracker_read_valid & (read_wait == 4'd15);
  assign read_go            = tracker_read_valid & !granted;
  assign tracker_read_taken = read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait  <= '0;
      read_stage <= '0;
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      read_wait  <= (tracker_read_valid & !read_go) ? read_wait + 4'd1 : 4'd0;
      read_stage <= {read_stage[0], read_go};
      ram_enable <= allocate | read_go;
      ram_write  <= allocate;
    end
  end

  tmu_clock_gate u_pins_gate (
    .clk       (clk),
    .enable    (allocate | read_go),
    .scan_en   (scan_en),
    .gated_clk (pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    ram_address    <= allocate ? tail[10:0] : tracker_read_index;
    ram_write_data <= record;
  end

  tmu_tracker_ram u_tracker (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  tmu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_stage[1]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tracker_data <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_data_valid <= 1'b0;
    end else begin
      tracker_data_valid <= read_stage[1];
    end
  end

endmodule
