// ============================================================================
// tmu_reg_cdc_fabric.sv
// Register crossing, fabric_clk side
// ============================================================================

module tmu_reg_cdc_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        start,
  input  logic        start_write,
  input  logic [3:0]  start_address,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  output logic        request,
  output logic [36:0] request_payload,
  input  logic        acknowledge,
  input  logic [32:0] acknowledge_payload
);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_WAIT,
    CROSS_DRAIN
  } cross_state_t;

  cross_state_t state;
  logic         acknowledge_synced;

  // Carries the core side's acknowledge level
  tmu_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // A new request waits until an acknowledge left from before a fabric
  // reset has fallen
  assign idle = (state == CROSS_IDLE) & !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= CROSS_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        CROSS_IDLE: begin
          if (start & idle) begin
            request <= 1'b1;
            state   <= CROSS_WAIT;
          end
        end
        CROSS_WAIT: begin
          if (acknowledge_synced | !core_ready) begin
            request <= 1'b0;
            state   <= CROSS_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // The payload has no reset, so a fabric reset cannot change it under a
  // request that the core side may be sampling
  always_ff @(posedge clk) begin
    if (start & idle) begin
      request_payload <= {start_write, start_address, start_wdata};
    end
  end

  // A core reset ends the access in flight with ERROR, even when an
  // acknowledge from just before the reset arrives in the same cycle
  assign done       = (state == CROSS_WAIT) & (acknowledge_synced | !core_ready);
  assign done_error = !acknowledge_synced | !core_ready | acknowledge_payload[32];
  assign done_rdata = acknowledge_payload[31:0];

endmodule
