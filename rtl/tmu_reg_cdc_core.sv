// ============================================================================
// tmu_reg_cdc_core.sv
// Register crossing, core_clk side
// ============================================================================

module tmu_reg_cdc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        request,
  input  logic [36:0] request_payload,
  output logic        acknowledge,
  output logic [32:0] acknowledge_payload,

  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        reply_valid,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata
);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_BUSY,
    CROSS_ACK
  } cross_state_t;

  cross_state_t state;
  logic         request_synced;
  logic         withdrawn;
  logic         take;

  // Carries the fabric side's request level
  tmu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  assign take = (state == CROSS_IDLE) & request_synced & core_ready;

  // A request that falls before its reply was withdrawn by a fabric reset,
  // and its reply is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= CROSS_IDLE;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
      withdrawn    <= 1'b0;
    end else begin
      access_valid <= take;
      case (state)
        CROSS_IDLE: begin
          withdrawn <= 1'b0;
          if (take) begin
            state <= CROSS_BUSY;
          end
        end
        CROSS_BUSY: begin
          if (!request_synced) begin
            withdrawn <= 1'b1;
          end
          if (reply_valid) begin
            if (withdrawn | !request_synced) begin
              state <= CROSS_IDLE;
            end else begin
              acknowledge <= 1'b1;
              state       <= CROSS_ACK;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state       <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // Request data is stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (take) begin
      {access_write, access_address, access_wdata} <= request_payload;
    end
  end

  // The reply data has no reset. A core reset must not change it while the
  // fabric side may still be sampling it behind an acknowledge in flight.
  always_ff @(posedge clk) begin
    if ((state == CROSS_BUSY) & reply_valid) begin
      acknowledge_payload <= {reply_error, reply_rdata};
    end
  end

endmodule
