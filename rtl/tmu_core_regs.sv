// ============================================================================
// tmu_core_regs.sv
// Core registers, counters and command sequencer
// ============================================================================

module tmu_core_regs
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [3:0]              access_address,
  input  logic [31:0]             access_wdata,
  output logic                    reply_valid,
  output logic                    reply_error,
  output logic [31:0]             reply_rdata,

  output logic                    enable,

  input  logic [11:0]             head,
  input  logic [11:0]             tail,
  input  logic [11:0]             outstanding,
  input  logic [31:0]             events_sent,
  input  logic [7:0]              err_count [SLICES],
  input  logic                    rejected,
  input  logic                    dropped,

  output logic [SLICES-1:0]       service_valid,
  output logic [SVC_W-1:0]        service_op,
  input  logic [SLICES-1:0]       service_grant,
  input  logic [SLICES-1:0]       service_done,
  input  logic [SLICES-1:0]       pick_valid,
  input  logic [63:0]             pick_data [SLICES],

  input  logic                    marker_slot_free,
  output logic                    marker_reserve,
  output logic                    retire_request,
  output logic [1:0]              retire_slice,
  output logic [7:0]              retire_desc,
  input  logic                    retire_taken,

  output logic                    inject_request,
  output logic                    inject_query,
  output logic [HANDLE_W-1:0]     inject_handle,
  input  logic                    force_done,
  input  logic                    force_accepted,
  input  logic                    query_done,
  input  logic                    query_flag,
  input  logic                    query_in_range,

  output logic                    tracker_read_request,
  output logic [10:0]             tracker_read_index,
  input  logic                    tracker_data_valid,
  input  logic [TRK_W-1:0]        tracker_data
);

  localparam logic [3:0] WORD_CONTROL   = 4'(REG_CONTROL >> 2);
  localparam logic [3:0] WORD_COMMAND   = 4'(REG_COMMAND >> 2);
  localparam logic [3:0] WORD_DATA0     = 4'(REG_DATA0 >> 2);
  localparam logic [3:0] WORD_DATA1     = 4'(REG_DATA1 >> 2);
  localparam logic [3:0] WORD_DATA2     = 4'(REG_DATA2 >> 2);
  localparam logic [3:0] WORD_DATA3     = 4'(REG_DATA3 >> 2);
  localparam logic [3:0] WORD_REJECTED  = 4'(REG_REJECTED >> 2);
  localparam logic [3:0] WORD_DROPPED   = 4'(REG_DROPPED >> 2);
  localparam logic [3:0] WORD_POSITION  = 4'(REG_POSITION >> 2);
  localparam logic [3:0] WORD_OCCUPANCY = 4'(REG_OCCUPANCY >> 2);
  localparam logic [3:0] WORD_EVENTS    = 4'(REG_EVENTS >> 2);
  localparam logic [3:0] WORD_UNDERFLOW = 4'(REG_UNDERFLOW >> 2);

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------
  // Every request to another unit leaves as a one-cycle pulse from a
  // register, and every answer returns from a register, because those units
  // stand across the die. The far side holds a request until it can serve it.
  typedef enum logic [3:0] {
    CMD_IDLE,
    CMD_SERVICE,
    CMD_SERVICE_WAIT,
    CMD_DRAIN,
    CMD_REPLY,
    CMD_RETIRE,
    CMD_INJECT,
    CMD_FORCE_WAIT,
    CMD_TRACKER,
    CMD_TRACKER_WAIT,
    CMD_QUERY_WAIT,
    CMD_DONE
  } command_state_t;

  command_state_t state;
  logic [31:0]    command;
  logic [31:0]    data [4];
  logic [3:0]     op;
  logic [2:0]     way;
  logic [1:0]     slice;
  logic [7:0]     index;
  logic           second_half;
  logic           command_write;
  logic           command_valid;
  logic           retire_refused;
  logic           command_error;
  logic           command_start;
  logic           register_write;
  logic           register_read;
  logic [3:0]     service_code;
  logic [SVC_W-1:0] service_word;
  logic           reply_seen;
  logic [63:0]    reply_word;

  assign op    = command[CMD_OP_LSB +: 4];
  assign way   = command[CMD_WAY_LSB +: 3];
  assign slice = command[CMD_SLICE_LSB +: 2];
  assign index = command[CMD_INDEX_LSB +: 8];

  assign register_write = access_valid & access_write;
  assign register_read  = access_valid & !access_write;
  assign command_write  = register_write & (access_address == WORD_COMMAND);
  assign command_valid  = (access_wdata[CMD_OP_LSB +: 4] >= OP_WAY_WRITE)
                          & (access_wdata[CMD_OP_LSB +: 4] <= OP_TRACKER_READ)
                          & !access_wdata[CMD_WAY_LSB + 2];

  // A RETIRE with every marker place taken is answered with ERROR at once and
  // leaves COMMAND unchanged, because waiting for a place would hold the
  // register port that FORCE_COMPLETE needs to move the head
  assign retire_refused = (access_wdata[CMD_OP_LSB +: 4] == OP_RETIRE) & !marker_slot_free;
  assign command_error  = command_write & (!command_valid | retire_refused);
  assign command_start  = command_write & command_valid & !retire_refused;

  always_comb begin
    case (op)
      OP_WAY_WRITE:  service_code = SV_WAY_WRITE;
      OP_WAY_READ:   service_code = SV_WAY_READ;
      OP_DESC_WRITE: service_code = second_half ? SV_DESC_WR_HI : SV_DESC_WR_LO;
      OP_DESC_READ:  service_code = second_half ? SV_DESC_RD_HI : SV_DESC_RD_LO;
      default:       service_code = SV_COUNT_READ;
    endcase
  end

  always_comb begin
    service_word = '0;
    service_word[SVC_OP_LSB +: 4]    = service_code;
    service_word[SVC_WAY_LSB +: 3]   = way;
    service_word[SVC_INDEX_LSB +: 8] = index;
    if ((op == OP_DESC_WRITE) & second_half) begin
      service_word[SVC_DATA_LSB +: 64] = {data[3], data[2]};
    end else if ((op == OP_DESC_WRITE) | (op == OP_WAY_WRITE)) begin
      service_word[SVC_DATA_LSB +: 64] = {data[1], data[0]};
    end
  end

  assign retire_slice       = slice;
  assign retire_desc        = index;
  assign inject_query       = (op == OP_TRACKER_READ);
  assign inject_handle      = inject_query ? {command[CMD_INDEX_LSB +: 12], 12'd0} : data[0][23:0];
  assign tracker_read_index = command[CMD_INDEX_LSB +: 11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                <= CMD_IDLE;
      second_half          <= 1'b0;
      service_valid        <= '0;
      marker_reserve       <= 1'b0;
      retire_request       <= 1'b0;
      inject_request       <= 1'b0;
      tracker_read_request <= 1'b0;
    end else begin
      service_valid        <= '0;
      marker_reserve       <= 1'b0;
      retire_request       <= 1'b0;
      inject_request       <= 1'b0;
      tracker_read_request <= 1'b0;
      case (state)
        CMD_IDLE: begin
          second_half <= 1'b0;
          if (command_start) begin
            case (access_wdata[CMD_OP_LSB +: 4])
              OP_RETIRE: begin
                marker_reserve <= 1'b1;
                retire_request <= 1'b1;
                state          <= CMD_RETIRE;
              end
              OP_FORCE_COMPLETE: state <= CMD_INJECT;
              OP_TRACKER_READ:   state <= CMD_TRACKER;
              default:           state <= CMD_SERVICE;
            endcase
          end
        end
        CMD_SERVICE: begin
          service_valid[slice] <= 1'b1;
          state                <= CMD_SERVICE_WAIT;
        end
        CMD_SERVICE_WAIT: begin
          if (service_grant[slice]) begin
            if ((op == OP_WAY_READ) | (op == OP_DESC_READ) | (op == OP_COUNT_READ)) begin
              state <= CMD_REPLY;
            end else if ((op == OP_DESC_WRITE) & !second_half) begin
              second_half <= 1'b1;
              state       <= CMD_SERVICE;
            end else begin
              state <= CMD_DRAIN;
            end
          end
        end
        // A table write completes only once it has left the service queue,
        // so that a later RETIRE or header of the slice finds it done
        CMD_DRAIN: begin
          if (service_done[slice]) begin
            state <= CMD_DONE;
          end
        end
        CMD_REPLY: begin
          if (reply_seen) begin
            if ((op == OP_DESC_READ) & !second_half) begin
              second_half <= 1'b1;
              state       <= CMD_SERVICE;
            end else begin
              state <= CMD_DONE;
            end
          end
        end
        CMD_RETIRE: begin
          if (retire_taken) begin
            state <= CMD_DONE;
          end
        end
        CMD_INJECT: begin
          inject_request <= 1'b1;
          if (inject_query) begin
            state <= CMD_QUERY_WAIT;
          end else begin
            state <= CMD_FORCE_WAIT;
          end
        end
        CMD_FORCE_WAIT: begin
          if (force_done) begin
            state <= CMD_DONE;
          end
        end
        CMD_TRACKER: begin
          tracker_read_request <= 1'b1;
          state                <= CMD_TRACKER_WAIT;
        end
        CMD_TRACKER_WAIT: begin
          if (tracker_data_valid) begin
            state <= CMD_INJECT;
          end
        end
        CMD_QUERY_WAIT: begin
          if (query_done) begin
            state <= CMD_DONE;
          end
        end
        default: begin
          state <= CMD_IDLE;
        end
      endcase
    end
  end

  // Service word held for the arbiters while the request is out
  always_ff @(posedge clk) begin
    if (state == CMD_SERVICE) begin
      service_op <= service_word;
    end
  end

  // --------------------------------------------------------------------------
  // Slice replies
  // --------------------------------------------------------------------------
  // Each slice's reply is kept beside its pins, so the choice here is an OR of
  // registers, itself registered before the sequencer and DATA see it. Only
  // the slice of the current command can answer, one reply at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_seen <= 1'b0;
    end else begin
      reply_seen <= |pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] word;
    word = '0;
    for (int s = 0; s < SLICES; s++) begin
      word = word | (pick_data[s] & {64{pick_valid[s]}});
    end
    reply_word <= word;
  end

  // --------------------------------------------------------------------------
  // CONTROL and COMMAND
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      command <= '0;
    end else begin
      if (register_write & (access_address == WORD_CONTROL)) begin
        enable <= access_wdata[0];
      end
      if (command_start & (state == CMD_IDLE)) begin
        command <= access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // DATA0 to DATA3
  // --------------------------------------------------------------------------
  logic [31:0] data_next [4];
  logic [3:0]  data_load;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      data_next[k] = access_wdata;
      data_load[k] = register_write & (access_address == 4'(WORD_DATA0 + 4'(k)));
    end

    if ((state == CMD_REPLY) & reply_seen) begin
      if (op == OP_COUNT_READ) begin
        data_next[0] = {data[0][31:16], reply_word[15:0]};
        data_load[0] = 1'b1;
      end else if ((op == OP_DESC_READ) & second_half) begin
        data_next[2] = reply_word[31:0];
        data_next[3] = reply_word[63:32];
        data_load[2] = 1'b1;
        data_load[3] = 1'b1;
      end else begin
        data_next[0] = reply_word[31:0];
        data_next[1] = reply_word[63:32];
        data_load[0] = 1'b1;
        data_load[1] = 1'b1;
      end
    end

    if ((state == CMD_FORCE_WAIT) & force_done) begin
      data_next[0] = {31'd0, force_accepted};
      data_load[0] = 1'b1;
    end

    if ((state == CMD_TRACKER_WAIT) & tracker_data_valid) begin
      data_next[0] = tracker_data[31:0];
      data_next[1] = {data[1][31:7], tracker_data[38:32]};
      data_load[0] = 1'b1;
      data_load[1] = 1'b1;
    end

    if ((state == CMD_QUERY_WAIT) & query_done) begin
      data_next[1] = {data[1][31:10], query_in_range, query_flag, data[1][7:0]};
      data_load[1] = 1'b1;
    end

    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        data_next[k] = '0;
      end
      data_load = '1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic        data_clk;
    logic [31:0] value;

    assign data[k] = value;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_load[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= data_next[k];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] rejected_count;
  logic [31:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_count <= '0;
      dropped_count  <= '0;
    end else begin
      if (rejected) begin
        rejected_count <= rejected_count + 32'd1;
      end
      if (dropped) begin
        dropped_count <= dropped_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reply
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      WORD_CONTROL:   read_value = {31'd0, enable};
      WORD_COMMAND:   read_value = command;
      WORD_DATA0:     read_value = data[0];
      WORD_DATA1:     read_value = data[1];
      WORD_DATA2:     read_value = data[2];
      WORD_DATA3:     read_value = data[3];
      WORD_REJECTED:  read_value = rejected_count;
      WORD_DROPPED:   read_value = dropped_count;
      WORD_POSITION:  read_value = {4'd0, tail, 4'd0, head};
      WORD_OCCUPANCY: read_value = {20'd0, outstanding};
      WORD_EVENTS:    read_value = events_sent;
      WORD_UNDERFLOW: read_value = {err_count[3], err_count[2], err_count[1], err_count[0]};
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_error <= 1'b0;
      reply_rdata <= '0;
    end else begin
      reply_valid <= (register_read | (register_write & !command_write)
                      | command_error | (state == CMD_DONE));
      reply_error <= command_error;
      reply_rdata <= register_read ? read_value : 32'd0;
    end
  end

endmodule
