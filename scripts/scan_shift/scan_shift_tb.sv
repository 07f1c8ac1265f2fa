// ============================================================================
// scan_shift_tb.sv
// Scan shift of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 4096;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------
  logic              clk       = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic              rst_n     = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Functional inputs are left open, because a scan flop with SE high takes
  // SI whatever its D input holds.
`ifdef SCAN_TOP
  sacele_tmu dut (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .fabric_clk   (clk),
    .fabric_rst_n (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tmu_slice dut (
    .core_clk (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Stimulus in, response out, one line a cycle
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN ERROR: +stimulus= and +response= are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    // The value sampled in cycle t has passed t rising edges
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[t];
    end
    $fclose(response);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
