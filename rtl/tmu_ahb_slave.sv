// ============================================================================
// tmu_ahb_slave.sv
// AHB-Lite register slave, fabric_clk side
// ============================================================================

module tmu_ahb_slave
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  ahb_hresetn,

  input  logic                  ahb_hsel,
  input  logic [AHB_ADDR_W-1:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  input  logic                  core_ready_level,
  output logic                  core_ready,

  output logic                  start,
  output logic                  start_write,
  output logic [3:0]            start_address,
  output logic [31:0]           start_wdata,
  input  logic                  cross_idle,
  input  logic                  done,
  input  logic                  done_error,
  input  logic [31:0]           done_rdata
);

  // --------------------------------------------------------------------------
  // Core state
  // --------------------------------------------------------------------------
  logic reset_seen;
  logic status_clear;

  // Carries CORE_READY, low from a core reset until the sweep has ended. It
  // has no reset, so that it still holds the core's level in the first
  // cycles after a fabric reset.
  tmu_sync u_core_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_ready_level),
    .sync_out (core_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= (reset_seen & !status_clear) | !core_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  // HRESETn rises on a fabric_clk edge, so it clears the address phase as a
  // synchronous input while it is low. A transfer whose address phase follows
  // its release is kept while the release is still in the synchronizer, and
  // is served once the slave leaves reset.
  logic       phase_valid;
  logic [5:0] phase_address;
  logic       phase_write;
  logic [2:0] phase_size;

  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      phase_valid <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_address <= ahb_haddr;
      phase_write   <= ahb_hwrite;
      phase_size    <= ahb_hsize;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase decode
  // --------------------------------------------------------------------------
  logic        fabric_register;
  logic        decode_error;
  logic        zero_wait;
  logic [31:0] fabric_rdata;

  assign fabric_register = (phase_address[5:3] == 3'd0);
  assign decode_error    = (phase_size != 3'b010) | (phase_address[1:0] != 2'b00)
                           | (phase_address > REG_UNDERFLOW);
  assign zero_wait       = phase_valid & fabric_register & !decode_error;
  assign fabric_rdata    = (phase_address == REG_ID) ? ID_VALUE : {30'd0, core_ready, reset_seen};
  assign status_clear    = zero_wait & phase_write & (phase_address == REG_STATUS) & ahb_hwdata[0]
                           & ahb_hresetn;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_START,
    SLAVE_WAIT,
    SLAVE_REPLY,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic         core_access;
  logic [31:0]  reply;
  logic         hreadyout;
  logic         hresp;

  // Raw HRESETn gates the start as well, because the synchronized reset
  // follows its fall by up to four edges and a master in reset drives no
  // write data. An access whose data phase a reset cuts is then not started.
  assign core_access   = phase_valid & !fabric_register & !decode_error;
  assign start         = (state == SLAVE_START) & cross_idle & core_ready & ahb_hresetn;
  assign start_write   = phase_write;
  assign start_address = phase_address[5:2];
  assign start_wdata   = ahb_hwdata;

  // Write data is valid through the whole data phase, so the request is
  // started from SLAVE_START, one cycle into it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SLAVE_IDLE;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (phase_valid & decode_error) begin
            state <= SLAVE_ERROR_SECOND;
          end else if (core_access) begin
            state <= SLAVE_START;
          end
        end
        SLAVE_START: begin
          if (!core_ready) begin
            state <= SLAVE_ERROR_FIRST;
          end else if (cross_idle & ahb_hresetn) begin
            state <= SLAVE_WAIT;
          end
        end
        SLAVE_WAIT: begin
          if (done & done_error) begin
            state <= SLAVE_ERROR_FIRST;
          end else if (done) begin
            state <= SLAVE_REPLY;
          end
        end
        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_SECOND;
        end
        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply <= '0;
    end else if ((state == SLAVE_WAIT) & done) begin
      reply <= done_rdata;
    end
  end

  always_comb begin
    case (state)
      SLAVE_IDLE:         hreadyout = !phase_valid | zero_wait;
      SLAVE_REPLY:        hreadyout = 1'b1;
      SLAVE_ERROR_SECOND: hreadyout = 1'b1;
      default:            hreadyout = 1'b0;
    endcase
  end

  assign hresp = ((state == SLAVE_IDLE) & phase_valid & decode_error)
                 | (state == SLAVE_ERROR_FIRST) | (state == SLAVE_ERROR_SECOND);

  // Ready high and OKAY in reset, except that a transfer taken after HRESETn
  // has risen waits until the synchronized reset has released too
  assign ahb_hreadyout = port_rst_n ? hreadyout : !phase_valid;
  assign ahb_hresp     = port_rst_n & hresp;
  assign ahb_hrdata    = (state == SLAVE_REPLY) ? reply : fabric_rdata;

endmodule
