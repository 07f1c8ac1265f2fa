// ============================================================================
// tmu_serializer.sv
// Done flags, head, marker queue, probes and events
// ============================================================================

module tmu_serializer
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    allocate,
  input  logic                    set_valid,
  input  logic [11:0]             set_position,
  input  logic [TRACKER_DEPTH/8-1:0] query_select,
  output logic [7:0]              query_flags,
  output logic                    flags_swept,

  output logic [11:0]             head,
  output logic [11:0]             outstanding,
  output logic [1:0]              retired_positions,

  input  logic                    marker_reserve,
  output logic                    marker_slot_free,
  input  logic                    marker_push,
  input  logic [1:0]              marker_slice,
  input  logic [7:0]              marker_desc,
  input  logic [11:0]             marker_position,

  output logic [SLICES-1:0]       probe_valid,
  output logic [7:0]              probe_desc,
  input  logic [SLICES-1:0]       probe_grant,
  input  logic [SLICES-1:0]       probe_seen,
  input  logic [SLICES-1:0]       probe_zero,

  input  logic [7:0]              err_count [SLICES],
  input  logic [7:0]              err_desc [SLICES],

  output logic                    event_valid,
  output logic [31:0]             event_word,
  input  logic                    event_ready
);

  localparam int BANKS  = TRACKER_DEPTH / 64;
  localparam int GROUPS = TRACKER_DEPTH / 8;

  // --------------------------------------------------------------------------
  // Done flags
  // --------------------------------------------------------------------------
  // Each flag holds the generation bit of the last position completed at its
  // index. A position is done when its flag equals its own generation bit, so
  // allocation needs no clear: the previous position at that index has the
  // other generation and was retired before. The reset sweep writes every
  // flag to one, so that no position of generation zero starts done.
  logic [TRACKER_DEPTH-1:0] flags_all;
  logic        sweeping;
  logic [7:0]  sweep_group;
  logic [63:0] write_lane;
  logic [63:0] keep_lane;
  logic        write_value;
  logic [4:0]  write_bank;
  logic        writing;
  logic [10:0] set_index;

  assign set_index   = set_position[10:0];
  assign flags_swept = !sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_group <= '0;
    end else if (sweeping) begin
      sweep_group <= sweep_group + 8'd1;
      sweeping    <= (sweep_group != 8'hFF);
    end
  end

  // Every lane is decoded against constants. A variable part-select here is
  // read by Yosys as a shift by a negative amount, which Verilator then
  // simulates wrongly: the sweep would set only the first group of a bank.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      write_lane[k] = sweeping ? (sweep_group[2:0] == 3'(k / 8)) : (set_index[5:0] == 6'(k));
    end
  end

  assign keep_lane   = ~write_lane;
  assign write_value = sweeping | set_position[11];
  assign write_bank  = sweeping ? sweep_group[7:3] : set_index[10:6];
  assign writing     = sweeping | set_valid;

  // Only the written bank is clocked, so the lane select is shared by all
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_clk;
    logic [63:0] flags;

    assign flags_all[b * 64 +: 64] = flags;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (writing & (write_bank == 5'(b))),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      flags <= (flags & keep_lane) | (write_lane & {64{write_value}});
    end
  end

  // Group reads are an AND-OR over a one-hot select, which is shallower and
  // smaller than a 256:1 multiplexer tree
  function automatic logic [7:0] group_read(input logic [TRACKER_DEPTH-1:0] flags,
                                            input logic [GROUPS-1:0]        select);
    logic [7:0] result;
    result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      result = result | (flags[g * 8 +: 8] & {8{select[g]}});
    end
    return result;
  endfunction

  assign query_flags = group_read(flags_all, query_select);

  // Group copy as this cycle's completion will leave it
  function automatic logic [7:0] snoop(input logic [7:0]  bits,
                                       input logic [7:0]  group,
                                       input logic        set,
                                       input logic [11:0] set_at);
    logic [7:0] result;
    result = bits;
    if (set && set_at[10:3] == group) begin
      result[set_at[2:0]] = set_at[11];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // The head's group and the next one sit in registers. A third register
  // reads the group after them every cycle, so the 256:1 group select is a
  // path of its own and never meets the head's advance.
  logic [7:0]        head_group;
  logic [7:0]        fetch_group;
  logic [GROUPS-1:0] fetch_select;
  logic              select_clk;
  logic [2:0]        head_offset;
  logic [11:0]       second_position;
  logic [7:0]        current_flags;
  logic [7:0]        next_flags;
  logic [7:0]        fetch_flags;
  logic              first_done;
  logic              second_done;
  logic              marker_valid;
  logic [21:0]       marker_entry;
  logic [11:0]       stop_position;
  logic              retire_first;
  logic              retire_second;
  logic              crossing;
  logic [11:0]       outstanding_next;
  logic [1:0]        retiring;

  assign head_group      = head[10:3];
  assign head_offset     = head[2:0];
  assign stop_position   = marker_entry[11:0];
  assign second_position = head + 12'd1;
  assign first_done      = (current_flags[head_offset] == head[11]);
  assign second_done     = (((head_offset == 3'd7) ? next_flags[0]
                                                   : current_flags[second_position[2:0]])
                            == second_position[11]);

  assign retire_first  = (outstanding != 12'd0) & first_done
                         & !(marker_valid & (stop_position == head));
  assign retire_second = retire_first & (outstanding[11:1] != 11'd0) & second_done
                         & !(marker_valid & (stop_position == second_position));

  assign retiring = {retire_second, retire_first & !retire_second};
  assign crossing          = ((head_offset == 3'd7) & retire_first)
                             | ((head_offset == 3'd6) & retire_second);

  // The four possible counts are formed from the register, and the late
  // retire and allocate decisions only select one
  always_comb begin
    case ({allocate, retiring})
      3'b001:  outstanding_next = outstanding - 12'd1;
      3'b010:  outstanding_next = outstanding - 12'd2;
      3'b100:  outstanding_next = outstanding + 12'd1;
      3'b110:  outstanding_next = outstanding - 12'd1;
      default: outstanding_next = outstanding;
    endcase
  end

  // The dispatch's reservation count takes the retirements from a register
  // here, at the east end of its wire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_positions <= '0;
    end else begin
      retired_positions <= retiring;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      outstanding <= '0;
      fetch_group <= 8'd2;
    end else begin
      if (retire_second) begin
        head <= head + 12'd2;
      end else if (retire_first) begin
        head <= second_position;
      end
      outstanding <= outstanding_next;
      if (crossing) begin
        fetch_group <= fetch_group + 8'd1;
      end
    end
  end

  // One-hot copy of fetch_group, rotated on each crossing, so that the group
  // read starts at a register
  tmu_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (crossing | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      fetch_select <= GROUPS'(4);
    end else begin
      fetch_select <= {fetch_select[GROUPS-2:0], fetch_select[GROUPS-1]};
    end
  end

  // The sweep leaves the group registers as it leaves the flags
  always_ff @(posedge clk) begin
    if (sweeping) begin
      current_flags <= 8'hFF;
      next_flags    <= 8'hFF;
    end else if (crossing) begin
      current_flags <= snoop(next_flags, 8'(head_group + 8'd1), set_valid, set_position);
      next_flags    <= snoop(fetch_flags, fetch_group, set_valid, set_position);
    end else begin
      current_flags <= snoop(current_flags, head_group, set_valid, set_position);
      next_flags    <= snoop(next_flags, 8'(head_group + 8'd1), set_valid, set_position);
    end
    fetch_flags <= snoop(group_read(flags_all, fetch_select), fetch_group, set_valid,
                         set_position);
  end

  // --------------------------------------------------------------------------
  // Marker queue
  // --------------------------------------------------------------------------
  // The oldest marker sits in a register of its own, so that the head's
  // stop compare starts at a register and not at the queue's output select
  logic [2:0]  reserved_slots;
  logic        marker_release;
  logic        queue_valid;
  logic [21:0] queue_head;
  logic        queue_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign marker_slot_free = !reserved_slots[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_slots <= '0;
    end else begin
      reserved_slots <= reserved_slots + {2'b00, marker_reserve} - {2'b00, marker_release};
    end
  end

  tmu_gated_fifo #(
    .WIDTH (22),
    .DEPTH (MARKER_QUEUE - 1)
  ) u_markers (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (marker_push),
    .push_data  ({marker_slice, marker_desc, marker_position}),
    .pop        (queue_pop),
    .head_data  (queue_head),
    .head_valid (queue_valid),
    .count      (queue_count)
  );

  assign queue_pop = queue_valid & (!marker_valid | marker_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else if (!marker_valid | marker_release) begin
      marker_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      marker_entry <= queue_head;
    end
  end

  // --------------------------------------------------------------------------
  // Probe and retirement event
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PROBE_IDLE,
    PROBE_SEND,
    PROBE_WAIT,
    PROBE_EVENT
  } probe_state_t;

  probe_state_t probe_state;
  logic [1:0]   probe_slice;
  logic         count_zero;
  logic         reply_seen;
  logic         reply_zero;

  assign probe_slice = marker_entry[21:20];
  assign probe_desc  = marker_entry[19:12];
  assign reply_seen  = probe_seen[probe_slice];
  assign reply_zero  = probe_zero[probe_slice];

  always_comb begin
    probe_valid = '0;
    probe_valid[probe_slice] = (probe_state == PROBE_SEND);
  end

  assign marker_release = (probe_state == PROBE_EVENT) & event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_state <= PROBE_IDLE;
      count_zero  <= 1'b0;
    end else begin
      case (probe_state)
        PROBE_IDLE: begin
          if (marker_valid & (stop_position == head)) begin
            probe_state <= PROBE_SEND;
          end
        end
        PROBE_SEND: begin
          if (probe_grant[probe_slice]) begin
            probe_state <= PROBE_WAIT;
          end
        end
        PROBE_WAIT: begin
          if (reply_seen) begin
            count_zero  <= reply_zero;
            probe_state <= PROBE_EVENT;
          end
        end
        default: begin
          if (event_ready) begin
            probe_state <= PROBE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Underflow events
  // --------------------------------------------------------------------------
  logic [7:0]        reported [SLICES];
  logic [7:0]        count_seen [SLICES];
  logic [7:0]        desc_seen [SLICES];
  logic [SLICES-1:0] underflow_pending;
  logic [SLICES-1:0] underflow_sent;
  logic [1:0]        underflow_slice;
  logic              underflow_valid;

  always_comb begin
    underflow_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      underflow_pending[s] = (count_seen[s] != reported[s]);
      if (underflow_pending[s]) begin
        underflow_slice = 2'(s);
      end
    end
  end

  assign underflow_valid = (|underflow_pending) & (probe_state != PROBE_EVENT);

  always_comb begin
    underflow_sent = '0;
    underflow_sent[underflow_slice] = underflow_valid & event_ready;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_reported
    // East copies of the slice's error count, taken from the pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_seen[s] <= '0;
      end else begin
        count_seen[s] <= err_count[s];
      end
    end

    always_ff @(posedge clk) begin
      desc_seen[s] <= err_desc[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reported[s] <= '0;
      end else if (underflow_sent[s]) begin
        reported[s] <= reported[s] + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event word, the event above its sequence number
  // --------------------------------------------------------------------------
  localparam int WORD_LSB = EVT_SEQ_LSB + 32;

  // The event queue adds the sequence number below this word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVT_W-1:0] event_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign event_valid = (probe_state == PROBE_EVENT) | underflow_valid;

  always_comb begin
    event_fields = '0;
    if (probe_state == PROBE_EVENT) begin
      event_fields[EVT_CODE_LSB +: 4]  = count_zero ? EV_RETIRED : EV_BUSY;
      event_fields[EVT_SLICE_LSB +: 2] = probe_slice;
      event_fields[EVT_DESC_LSB +: 8]  = probe_desc;
      event_fields[EVT_POS_LSB +: 12]  = stop_position;
    end else begin
      event_fields[EVT_CODE_LSB +: 4]  = EV_UNDERFLOW;
      event_fields[EVT_SLICE_LSB +: 2] = underflow_slice;
      event_fields[EVT_DESC_LSB +: 8]  = desc_seen[underflow_slice];
    end
  end

  assign event_word = event_fields[WORD_LSB +: 32];

endmodule
