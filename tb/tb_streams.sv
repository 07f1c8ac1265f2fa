// ============================================================================
// tb_streams.sv
// Header, completion, result and event streams
// ============================================================================

  // --------------------------------------------------------------------------
  // Loaded keys, for the header generator
  // --------------------------------------------------------------------------
  logic [35:0] keys_m   [4][$];
  logic [31:0] next_tag = 32'h0000_1000;

  // --------------------------------------------------------------------------
  // Stream settings, changed by the tests
  // --------------------------------------------------------------------------
  int  gen_left      = 0;    // headers still to generate
  int  gen_mode      = 0;    // 0 balanced, 1 random slice, 2 gen_slice only
  int  gen_slice     = 0;
  int  gen_gap_pct   = 0;    // chance of an idle cycle between headers
  int  gen_error_pct = 10;   // chance of a header that fails a test
  int  res_ready_pct = 100;
  int  evt_ready_pct = 100;
  bit  cpl_auto      = 1'b1; // return completions by themselves
  int  cpl_min       = 8;
  int  cpl_max       = 64;
  int  cpl_gap_pct   = 0;
  bit  cpl_in_order  = 1'b0; // completions in result order
  int  withhold      = 0;    // OK results whose completions are kept back

  logic [191:0] hdr_q [$];
  logic [23:0]  held_q[$];
  logic [23:0]  lost_q[$];
  int           slice_order[$];

  typedef struct packed {
    logic [63:0] due;
    logic [23:0] handle;
  } planned_t;
  planned_t     cpl_plan[$];

  // Port activity
  longint       hdr_count      = 0;
  longint       cpl_count      = 0;
  longint       evt_count      = 0;
  int           cpl_low_run    = 0;
  int           cpl_low_worst  = 0;
  bit           watch_cpl      = 1'b0;
  bit           watch_hdr      = 1'b0;
  longint       hdr_refused    = 0;
  longint       release_cycle  = 0;
  int           core_down_edges = 0;
  bit           sweep_checked  = 1'b1;
  bit           prev_res_stall = 1'b0;
  bit           prev_evt_stall = 1'b0;
  logic [127:0] prev_res_data  = '0;
  logic [63:0]  prev_evt_data  = '0;

  // --------------------------------------------------------------------------
  // Completion scheduling
  // --------------------------------------------------------------------------
  function automatic void plan_completion(input logic [23:0] handle, input int delay);
    planned_t p;
    int       at;
    p.due    = cycle + delay;
    p.handle = handle;
    at       = cpl_plan.size();
    while (at > 0 && cpl_plan[at - 1].due > p.due)
      at--;
    cpl_plan.insert(at, p);
  endfunction

  function automatic void issue_handle(input logic [23:0] handle);
    int delay;
    if (withhold > 0) begin
      withhold--;
      lost_q.push_back(handle);
    end
    else if (cpl_auto) begin
      delay = cpl_min + int'($urandom_range(cpl_max - cpl_min));
      if (cpl_in_order && cpl_plan.size() != 0 && cpl_plan[$].due > cycle + delay)
        delay = int'(cpl_plan[$].due - cycle);
      plan_completion(handle, delay);
    end
    else
      held_q.push_back(handle);
  endfunction

  function automatic void release_held(input int spread);
    while (held_q.size() != 0)
      plan_completion(held_q.pop_front(), 1 + int'($urandom_range(spread)));
  endfunction

  // --------------------------------------------------------------------------
  // Header generation
  // --------------------------------------------------------------------------
  function automatic logic [191:0] make_header(input int s, input int flavour);
    logic [191:0] h;
    logic [35:0]  key;
    logic [63:0]  entry;
    logic [127:0] desc;
    logic [31:0]  window;
    logic [31:0]  length;
    logic [63:0]  offset;
    logic [3:0]   kind;
    logic [9:0]   hash;
    bit           found;
    int           b;

    if (keys_m[s].size() == 0)
      key = make_key(s, int'($urandom_range(255)));
    else
      key = keys_m[s][$urandom_range(keys_m[s].size() - 1)];
    if (flavour == 1)
      key = make_key(s, int'($urandom_range(255)));

    hash  = key_hash(key);
    b     = int'(hash[9:2]);
    found = 1'b0;
    desc  = '0;
    for (int w = 0; w < 4; w++) begin
      entry = way_m[s][b][w];
      if (!found && entry[63] && entry[35:0] == key) begin
        found = 1'b1;
        desc  = desc_m[s][entry[43:36]];
      end
    end

    kind   = ($urandom_range(1) == 0) ? 4'd1 : 4'd2;
    if (desc[3] && !desc[2])
      kind = 4'd1;
    if (desc[2] && !desc[3])
      kind = 4'd2;
    window = desc[63:32];
    length = (window == 0) ? 32'd0 : 32'($urandom_range(int'((window > 4096) ? 4096 : window)));
    offset = 64'($urandom_range(int'((window - length > 32'h7fff_ffff) ? 32'h7fff_ffff : window - length)));

    case (flavour)
      2: kind = 4'($urandom_range(15));
      3: kind = (kind == 4'd1) ? 4'd2 : 4'd1;
      4: desc[31:8] = desc[31:8] ^ 24'($urandom_range(1, 255));
      5: offset = {32'd0, window} - {32'd0, length} + 64'($urandom_range(1, 64));
      6: offset = 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom_range(3));
      default: ;
    endcase

    h            = '0;
    h[191:160]   = next_tag;
    h[159:156]   = kind;
    h[155:120]   = key;
    h[119:96]    = desc[31:8];
    h[95:32]     = offset;
    h[31:0]      = length;
    next_tag++;
    return h;
  endfunction

  function automatic int next_slice();
    int pick;
    int tmp;
    if (gen_mode == 1)
      return int'($urandom_range(3));
    if (gen_mode == 2)
      return gen_slice;
    if (slice_order.size() == 0) begin
      slice_order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        pick = int'($urandom_range(i));
        tmp  = slice_order[i];
        slice_order[i]    = slice_order[pick];
        slice_order[pick] = tmp;
      end
    end
    return slice_order.pop_front();
  endfunction

  function automatic logic [191:0] generate_header();
    int flavour;
    flavour = 0;
    if (int'($urandom_range(99)) < gen_error_pct)
      flavour = 1 + int'($urandom_range(5));
    return make_header(next_slice(), flavour);
  endfunction

  // --------------------------------------------------------------------------
  // Core clock: transfers, checks and drivers
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    cycle++;

    // The core enters reset at the second or third edge after the port
    // falls, and from then on offers no transfer.
    if (!core_rst_n)
      core_down_edges++;
    if (!core_rst_n && core_down_edges > 3 && (hdr_ready || cpl_ready || res_valid || evt_valid))
      fail($sformatf("core in reset: hdr_ready %b cpl_ready %b res_valid %b evt_valid %b",
                     hdr_ready, cpl_ready, res_valid, evt_valid));

    // Sweep length after release: no earlier than the synchronizer and the
    // slice sweep allow, and near the stated 270 cycles
    if (core_rst_n && !sweep_checked && (cpl_ready || hdr_ready)) begin
      sweep_checked = 1'b1;
      note($sformatf("cpl_ready rose %0d cycles after the core reset ended", cycle - release_cycle));
      if (cycle - release_cycle < SYNC_CYCLES + SWEEP_CYCLES || cycle - release_cycle > SYNC_CYCLES + SWEEP_CYCLES + 24)
        fail($sformatf("cpl_ready rose %0d cycles after the core reset ended, expected %0d to %0d",
                       cycle - release_cycle, SYNC_CYCLES + SWEEP_CYCLES, SYNC_CYCLES + SWEEP_CYCLES + 24));
    end
    if (!sweep_checked && hdr_ready)
      fail("hdr_ready high during the sweep");

    // Outputs hold until taken
    if (core_rst_n && prev_res_stall && (!res_valid || res_data != prev_res_data))
      fail($sformatf("res_valid or res_data changed before the transfer (%h to %h)", prev_res_data, res_data));
    if (core_rst_n && prev_evt_stall && (!evt_valid || evt_data != prev_evt_data))
      fail($sformatf("evt_valid or evt_data changed before the transfer (%h to %h)", prev_evt_data, evt_data));
    prev_res_stall = core_rst_n && res_valid && !res_ready;
    prev_evt_stall = core_rst_n && evt_valid && !evt_ready;
    prev_res_data  = res_data;
    prev_evt_data  = evt_data;

    // Transfers at this edge. Those taken after the port fell are
    // discarded with the rest of the core's state.
    if (core_rst_n && hdr_valid && hdr_ready) begin
      accept_header(hdr_data);
      hdr_count++;
    end
    if (core_rst_n && cpl_valid && cpl_ready) begin
      void'(model_completion(cpl_data));
      cpl_count++;
    end
    if (core_rst_n && res_valid && res_ready)
      check_result(res_data);
    if (core_rst_n && evt_valid && evt_ready) begin
      check_event(evt_data);
      evt_count++;
    end

    // Header refusals while watched
    if (watch_hdr && hdr_valid && !hdr_ready)
      hdr_refused++;

    // Completion readiness while watched
    if (watch_cpl && cpl_valid && !cpl_ready) begin
      cpl_low_run++;
      if (cpl_low_run > cpl_low_worst)
        cpl_low_worst = cpl_low_run;
    end
    else
      cpl_low_run = 0;

    // Header driver
    if (!hdr_valid || hdr_ready) begin
      if (hdr_q.size() == 0 && gen_left > 0 && int'($urandom_range(99)) >= gen_gap_pct) begin
        hdr_q.push_back(generate_header());
        gen_left--;
      end
      if (hdr_q.size() != 0) begin
        hdr_valid <= 1'b1;
        hdr_data  <= hdr_q.pop_front();
      end
      else begin
        hdr_valid <= 1'b0;
        hdr_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end

    // Completion driver
    if (!cpl_valid || cpl_ready) begin
      if (cpl_plan.size() != 0 && cpl_plan[0].due <= cycle && int'($urandom_range(99)) >= cpl_gap_pct) begin
        cpl_valid <= 1'b1;
        cpl_data  <= cpl_plan.pop_front().handle;
      end
      else begin
        cpl_valid <= 1'b0;
        cpl_data  <= 24'($urandom);
      end
    end

    res_ready <= int'($urandom_range(99)) < res_ready_pct;
    evt_ready <= int'($urandom_range(99)) < evt_ready_pct;
  end

  // --------------------------------------------------------------------------
  // Output edges against core_clk
  // --------------------------------------------------------------------------
  // The stream handshake outputs change only just after a core_clk edge.
  // They are also sampled just after the reset port falls, against their
  // values from just after the edge before.
  realtime    core_edge_at         = -1.0;
  logic [3:0] core_outputs_settled = '0;
  int         reset_edge_samples   = 0;

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
    #0.01;
    core_outputs_settled = {hdr_ready, cpl_ready, res_valid, evt_valid};
  end

  always @(hdr_ready or cpl_ready or res_valid or evt_valid)
    if ($realtime > 0.0 && $realtime != core_edge_at && !test_mode)
      fail($sformatf("hdr_ready %b cpl_ready %b res_valid %b evt_valid %b changed at %0.3f ns, between core_clk edges",
                     hdr_ready, cpl_ready, res_valid, evt_valid, $realtime));

  always @(negedge core_rst_n) begin
    realtime    fell_at;
    logic [3:0] earlier;
    fell_at         = $realtime;
    earlier         = core_outputs_settled;
    core_down_edges = 0;
    model_core_reset();
    #0.05;
    if (core_edge_at + 0.01 < fell_at && !test_mode) begin
      reset_edge_samples++;
      if ({hdr_ready, cpl_ready, res_valid, evt_valid} != earlier)
        fail($sformatf("core_rst_n fell: hdr_ready cpl_ready res_valid evt_valid %b, %b before the port fell",
                       {hdr_ready, cpl_ready, res_valid, evt_valid}, earlier));
    end
  end

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    sweep_checked = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Waiting helpers
  // --------------------------------------------------------------------------
  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // The head retires two positions a cycle, so a full tracker needs 1024
  // cycles after its last completion before the registers show it.
  task automatic settle();
    core_cycles(1100);
  endtask

  function automatic int expected_results();
    return expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size();
  endfunction

  // All offered traffic has left, every planned completion is in and the
  // events asked for have arrived.
  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (cycle - start < limit && (gen_left > 0 || hdr_q.size() != 0 || hdr_valid || expected_results() != 0 ||
                                     cpl_plan.size() != 0 || cpl_valid || retire_q.size() != 0 ||
                                     underflow_q[0].size() + underflow_q[1].size() + underflow_q[2].size() +
                                     underflow_q[3].size() != 0))
      @(posedge core_clk);
    if (cycle - start >= limit)
      fail($sformatf("no drain within %0d cycles: %0d results, %0d completions, %0d retires outstanding, head %03h tail %03h",
                     limit, expected_results(), cpl_plan.size(), retire_q.size(), head_abs[11:0], tail_abs[11:0]));
    settle();
  endtask
