// ============================================================================
// tmu_reset_sync.sv
// Reset synchronizer, both edges clocked
// ============================================================================

module tmu_reset_sync #(
  parameter int PORTS   = 1,
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               raw_rst_n,
  input  logic               test_mode,
  output logic [REGIONS-1:0] sync_rst_n,
  output logic [PORTS-1:0]   port_rst_n
);

  logic stage1;
  logic stage2;

  // Plain registers, so that assertion and release both reach the domain on
  // a clock edge and no output can change between edges
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // Distribution registers and port copies
  // Each region of the die has its own distribution register, all loaded
  // from stage2 on the same edge, so that no reset net spans the die in one
  // cycle (one register for the whole core domain drove about 9,000 loads
  // across it). Each gated output has its own copy too, so that its gate is
  // driven by a register of fanout one that can sit beside the port, and not
  // by a region's reset net. Every one of them carries a keep, because
  // synthesis merges equal registers.
  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic region_stage;

    (* keep *)
    always_ff @(posedge clk) begin
      region_stage <= stage2;
    end

    // Scan bypass so that the chains control every reset
    assign sync_rst_n[region] = test_mode ? raw_rst_n : region_stage;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic port_stage;

    (* keep *)
    always_ff @(posedge clk) begin
      port_stage <= stage2;
    end

    assign port_rst_n[port] = test_mode ? raw_rst_n : port_stage;
  end

endmodule
