// ============================================================================
// tmu_slice_sweep.sv
// Table sweep after reset
// ============================================================================

module tmu_slice_sweep (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       last_written,
  output logic       sweep_issue,
  output logic [7:0] sweep_index,
  output logic       sweep_done
);

  // One sweep operation a cycle enters S1; the last one has written the
  // count regfile when it leaves S6.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_issue <= 1'b1;
      sweep_index <= '0;
      sweep_done  <= 1'b0;
    end else begin
      if (sweep_issue) begin
        sweep_index <= sweep_index + 1'b1;
      end
      if (sweep_issue && (sweep_index == 8'hFF)) begin
        sweep_issue <= 1'b0;
      end
      if (last_written) begin
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
