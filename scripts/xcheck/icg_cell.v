// ============================================================================
// icg_cell.v
// Clock gate cell model, renamed for each gate size
// ============================================================================

// The kit's own model uses a conditional edge path that Icarus refuses, so
// the cell is modelled as its function: a latch open while CLK is low,
// loading ENA or SE, ANDed with CLK.
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
