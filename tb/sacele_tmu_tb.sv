// ============================================================================
// sacele_tmu_tb.sv
// Self-checking testbench of the tag-matching unit
// ============================================================================

`timescale 1ns/1ps

module sacele_tmu_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  period_ns    = 0.96;
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.96;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd start phase keeps the two clock edges drifting against each other.
  initial begin
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [191:0] hdr_data  = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [23:0]  cpl_data  = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [63:0]  evt_data;

  logic         ahb_hsel   = 1'b0;
  logic [5:0]   ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_hready;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  // --------------------------------------------------------------------------
  // Bus interconnect
  // --------------------------------------------------------------------------
  // As in an AHB-Lite multiplexor, the slave drives HREADY only in the data
  // phase of a transfer that selected it; a default slave answers otherwise.
  // With hready_follows set, HREADY is the slave's HREADYOUT at all times, as
  // on a bus with no other slave.
  logic slave_selected = 1'b0;
  logic idle_selected  = 1'b0;
  bit   hready_follows = 1'b0;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n) begin
      slave_selected <= 1'b0;
      idle_selected  <= 1'b0;
    end
    else if (ahb_hready) begin
      slave_selected <= ahb_hsel;
      idle_selected  <= ahb_hsel && !ahb_htrans[1];
    end

  assign ahb_hready = (slave_selected || hready_follows) ? ahb_hreadyout : 1'b1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  sacele_tmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------
  `include "tb_model.sv"
  `include "tb_streams.sv"
  `include "tb_registers.sv"
  `include "tb_tests.sv"

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------
  string test_name;
  string rest;
  int    seed;

  task automatic run_test(input string name);
    note($sformatf("test %s", name));
    bench_defaults();
    case (name)
      "workload":           test_workload();
      "random":             test_random();
      "latency":            test_latency();
      "tables":             test_tables();
      "core_reset":         test_core_reset();
      "fabric_reset":       test_fabric_reset();
      "backpressure":       test_backpressure();
      "tracker_full":       test_tracker_full();
      "lost_completion":    test_lost_completion();
      "cases":              test_cases();
      "stress":             test_stress();
      "retire_refused":     test_retire_refused();
      "retire_waiting":     test_retire_waiting();
      "retire_order":       test_retire_order();
      "fabric_release":     test_fabric_release();
      "reset_edges":        test_reset_edges();
      "fabric_reset_write": test_fabric_reset_write();
      "write_busy_slice":   test_write_busy_slice();
      "write_workload":     test_write_workload();
      default:              fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("BENCH run %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    // A run may chain tests, named with commas between them.
    rest = test_name;
    while (rest.len() != 0) begin
      int comma;
      comma = rest.len();
      for (int i = rest.len() - 1; i >= 0; i--)
        if (rest[i] == ",")
          comma = i;
      run_test(rest.substr(0, comma - 1));
      rest = (comma + 1 < rest.len()) ? rest.substr(comma + 1, rest.len() - 1) : "";
    end

    finish_run();
  end

  // Every run ends well inside this; a hang ends the run as a failure.
  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still busy after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
