// ============================================================================
// xcheck_slice_tb.sv
// Four-state reset check of one slice
// ============================================================================

`timescale 1ns/1ps

module xcheck_slice_tb;

  // --------------------------------------------------------------------------
  // Clock and ports
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;

  always #0.48 core_clk = ~core_clk;

  logic         rst_n     = 1'b1;
  logic         scan_en   = 1'b0;
  logic [3:0]   scan_in   = '0;
  logic [3:0]   scan_out;
  logic         lk_valid  = 1'b0;
  logic [200:0] lk_data   = '0;
  logic         lk_credit;
  logic         svc_valid = 1'b0;
  logic [78:0]  svc_data  = '0;
  logic         svc_credit;
  logic         out_valid;
  logic [113:0] out_data;
  logic         out_ready = 1'b1;
  logic         rsp_valid;
  logic [64:0]  rsp_data;
  logic         sweep_done;
  logic [7:0]   err_count;
  logic [7:0]   err_desc;

  tmu_slice dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lk_valid   (lk_valid),
    .lk_data    (lk_data),
    .lk_credit  (lk_credit),
    .svc_valid  (svc_valid),
    .svc_data   (svc_data),
    .svc_credit (svc_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .sweep_done (sweep_done),
    .err_count  (err_count),
    .err_desc   (err_desc)
  );

  // --------------------------------------------------------------------------
  // Unknown output record
  // --------------------------------------------------------------------------
  localparam int SIGNALS = 8;

  string names [SIGNALS] = '{"out_valid", "lk_credit", "svc_credit", "rsp_valid", "sweep_done",
                              "err_count", "out_data while out_valid", "rsp_data while rsp_valid"};
  int    unknown_count [SIGNALS];
  string unknown_first [SIGNALS];
  int    problems = 0;

  initial
    foreach (unknown_count[i])
      unknown_count[i] = 0;

  function automatic void note_unknown(int index, logic [127:0] value, bit known);
    if (known)
      return;
    if (unknown_count[index] == 0)
      unknown_first[index] = $sformatf("%0.2f ns, value %0h", $realtime, value);
    unknown_count[index]++;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor, sampled mid-cycle
  // --------------------------------------------------------------------------
  bit watch   = 1'b0;
  int results = 0;
  int replies = 0;

  always @(negedge core_clk) begin
    if (watch) begin
      note_unknown(0, out_valid, !$isunknown(out_valid));
      note_unknown(1, lk_credit, !$isunknown(lk_credit));
      note_unknown(2, svc_credit, !$isunknown(svc_credit));
      note_unknown(3, rsp_valid, !$isunknown(rsp_valid));
      note_unknown(4, sweep_done, !$isunknown(sweep_done));
      note_unknown(5, err_count, !$isunknown(err_count));
      if (out_valid === 1'b1) begin
        note_unknown(6, out_data, !$isunknown(out_data));
        results++;
        $display("XCHECK result at %0.2f ns, status %0h", $realtime, out_data[80:77]);
      end
      if (rsp_valid === 1'b1) begin
        note_unknown(7, rsp_data, !$isunknown(rsp_data));
        replies++;
        $display("XCHECK reply at %0.2f ns, data %0h", $realtime, rsp_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int cycles;

  initial begin
    // Every register and memory is unknown here
    repeat (4) @(posedge core_clk);

    // The slice takes its reset synchronously, through one register
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    watch = 1'b1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // Sweep
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (sweep_done !== 1'b1 && cycles < 400);
    if (sweep_done !== 1'b1) begin
      $display("XCHECK ERROR: sweep_done not seen in 400 cycles");
      problems++;
    end
    $display("XCHECK sweep done %0d cycles after release", cycles);
    repeat (4) @(posedge core_clk);

    // One count read and one lookup, which misses in the swept table
    svc_data  <= {4'h9, 3'd0, 8'd5, 64'd0};
    svc_valid <= 1'b1;
    @(posedge core_clk);
    svc_valid <= 1'b0;
    repeat (2) @(posedge core_clk);
    lk_data  <= {1'b0, 32'h0000_0001, 4'h1, 36'h0_1234_5678, 8'h15, 24'h00_0042, 64'h0, 32'h40};
    lk_valid <= 1'b1;
    @(posedge core_clk);
    lk_valid <= 1'b0;
    repeat (40) @(posedge core_clk);
    if (results != 1 || replies != 1) begin
      $display("XCHECK ERROR: %0d results and %0d replies, one of each expected", results, replies);
      problems++;
    end

    report();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    #2000;
    $display("XCHECK ERROR: watchdog at %0.2f ns", $realtime);
    problems++;
    report();
  end

  task automatic report();
    int unknown;
    unknown = 0;
    foreach (unknown_count[i])
      if (unknown_count[i] != 0) begin
        $display("XCHECK UNKNOWN %-26s %6d samples, first at %s", names[i], unknown_count[i], unknown_first[i]);
        unknown++;
      end
    if (unknown == 0 && problems == 0)
      $display("XCHECK PASS tmu_slice");
    else
      $display("XCHECK FAIL tmu_slice: %0d unknown outputs, %0d other errors", unknown, problems);
    $finish;
  endtask

endmodule
