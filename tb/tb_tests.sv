// ============================================================================
// tb_tests.sv
// Runs of the testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Helpers shared by the runs
  // --------------------------------------------------------------------------
  function automatic logic [191:0] custom_header(input logic [35:0] key, input logic [3:0] kind,
                                                 input logic [23:0] pkey, input logic [63:0] offset,
                                                 input logic [31:0] length);
    logic [191:0] h;
    h = {next_tag, kind, key, pkey, offset, length};
    next_tag++;
    return h;
  endfunction

  // A free way for a new key of slice s; returns the bucket, or -1
  function automatic int free_bucket(input int s, output int way);
    int b;
    for (int tries = 0; tries < 64; tries++) begin
      b = int'($urandom_range(255));
      for (int w = 0; w < 4; w++)
        if (!way_m[s][b][w][63] && !(pend_on[s] && pend_kind[s] == 1 && pend_index[s] == b)) begin
          way = w;
          return b;
        end
    end
    way = 0;
    return -1;
  endfunction

  // Loads one key that names descriptor d of slice s
  task automatic add_key(input int s, input int d, output logic [35:0] key);
    int b;
    int w;
    b   = free_bucket(s, w);
    key = make_key(s, b);
    write_way(s, b, w, {1'b1, 19'd0, 8'(d), key});
  endtask

  // A RETIRE that runs beside the caller
  bit async_done = 1'b0;
  int async_slice;
  int async_desc;

  task automatic retire_async();
    retire(async_slice, async_desc);
    async_done = 1'b1;
  endtask

  task automatic wait_results(input int limit);
    longint start;
    start = cycle;
    while ((gen_left > 0 || expected_results() != 0 || hdr_q.size() != 0 || hdr_valid) && cycle - start < limit)
      @(posedge core_clk);
    if (gen_left > 0 || expected_results() != 0 || hdr_q.size() != 0 || hdr_valid)
      fail($sformatf("%0d results still missing after %0d cycles", expected_results(), limit));
  endtask

  task automatic wait_completions(input int limit);
    longint start;
    start = cycle;
    while ((cpl_plan.size() != 0 || cpl_valid) && cycle - start < limit)
      @(posedge core_clk);
    if (cpl_plan.size() != 0 || cpl_valid)
      fail($sformatf("%0d completions not taken after %0d cycles", cpl_plan.size(), limit));
    core_cycles(32);
  endtask

  task automatic stop_traffic_and_check();
    gen_left      = 0;
    res_ready_pct = 100;
    evt_ready_pct = 100;
    cpl_auto      = 1'b1;
    release_held(200);
    drain(40000);
    check_all_registers();
  endtask

  // Headers accepted per 1000 cycles over a window
  task automatic measure_rate(input int window, output real rate);
    longint start_cycle;
    longint start_count;
    start_cycle = cycle;
    start_count = hdr_count;
    core_cycles(window);
    rate = real'(hdr_count - start_count) * 1000.0 / real'(cycle - start_cycle);
  endtask

  // --------------------------------------------------------------------------
  // workload: balanced keys, a header every cycle, retires under load
  // --------------------------------------------------------------------------
  task automatic test_workload();
    real    rate;
    int     d;
    longint start_cycle;
    longint start_count;

    bring_up();
    load_tables(12, 40);
    gen_mode      = 0;
    gen_error_pct = 8;
    cpl_min       = 16;
    cpl_max       = 200;
    gen_left      = 1 << 30;
    core_cycles(300);

    // A retire request leaves T2 beside a header of the other bus, so with
    // balanced keys every header offered in the window is taken at once.
    start_cycle = cycle;
    start_count = hdr_count;
    hdr_refused = 0;
    watch_hdr   = 1'b1;
    for (int i = 0; i < 8; i++) begin
      core_cycles(200);
      d = int'($urandom_range(descs_used[i % 4] - 1));
      retire(i % 4, d);
      wait_retires(4000);
      write_desc(i % 4, d, random_desc(1'b1));
    end
    while (cycle - start_cycle < 6000)
      @(posedge core_clk);
    watch_hdr = 1'b0;
    rate = real'(hdr_count - start_count) * 1000.0 / real'(cycle - start_cycle);
    $display("FIGURE headers_per_kcycle %0.1f", rate);
    note($sformatf("%0d headers refused in the measured window", hdr_refused));
    if (rate < 990.0)
      fail($sformatf("throughput under load %0.1f headers per 1000 cycles", rate));
    if (hdr_refused != 0)
      fail($sformatf("%0d headers refused at one header a cycle with balanced keys", hdr_refused));

    // Headers for the north bus alone, one a cycle: a retire request of
    // slice 0 finds no free slot and must go ahead of a header after eight
    // cycles, while the stream goes on.
    gen_left = 0;
    wait_results(2000);
    for (int i = 0; i < 800; i++)
      hdr_q.push_back(make_header(2 * (i % 2), 0));
    core_cycles(100);
    d           = int'($urandom_range(descs_used[0] - 1));
    start_cycle = cycle;
    retire(0, d);
    note($sformatf("RETIRE beside a full north bus took %0d cycles, %0d headers still queued",
                   cycle - start_cycle, hdr_q.size()));
    if (hdr_q.size() == 0)
      fail("the north-bus stream ended before the RETIRE write completed");
    wait_retires(4000);
    write_desc(0, d, random_desc(1'b1));

    stop_traffic_and_check();
    for (int s = 0; s < 4; s++)
      check_count(s, int'($urandom_range(descs_used[s] - 1)));
  endtask

  // --------------------------------------------------------------------------
  // random: uniformly random slices
  // --------------------------------------------------------------------------
  task automatic test_random();
    real rate;
    bring_up();
    load_tables(12, 40);
    gen_mode      = 1;
    gen_error_pct = 10;
    cpl_min       = 16;
    cpl_max       = 200;
    gen_left      = 1 << 30;
    core_cycles(300);
    measure_rate(100000, rate);
    $display("FIGURE random_headers_per_kcycle %0.2f", rate);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // latency: one header at a time
  // --------------------------------------------------------------------------
  task automatic test_latency();
    bring_up();
    load_tables(4, 8);
    latency_check = 1'b1;
    latency_worst = 0;
    for (int i = 0; i < 16; i++) begin
      hdr_q.push_back(make_header(i % 4, (i % 5 == 4) ? 1 : 0));
      wait_results(200);
      if (latency_seen != LATENCY)
        fail($sformatf("latency %0d cycles from header accepted to res_valid, expected %0d", latency_seen, LATENCY));
      wait_completions(400);
    end
    latency_check = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_MAX)
      fail($sformatf("latency %0d over the limit of %0d", latency_worst, LATENCY_MAX));
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // tables: loading, read-back, status codes, counts, tracker, errors
  // --------------------------------------------------------------------------
  task automatic error_access(input bit write, input logic [5:0] addr, input logic [2:0] size);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    ahb_transfer(write, addr, 32'hDEAD_BEEF, size, unused, error, aborted, waits);
    if (!error)
      fail($sformatf("AHB %s %02h size %0d: OKAY, expected ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic idle_transfer(input logic [1:0] trans);
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr  <= REG_DATA0;
    ahb_hwrite <= 1'b1;
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
  endtask

  // A header of a loaded key that passes every test of its descriptor
  function automatic logic [191:0] key_header(input logic [35:0] key);
    logic [9:0]   hash;
    logic [127:0] desc;
    logic [63:0]  entry;
    int           s;
    int           b;
    hash = key_hash(key);
    s    = int'(hash[1:0]);
    b    = int'(hash[9:2]);
    desc = '0;
    for (int w = 3; w >= 0; w--) begin
      entry = way_m[s][b][w];
      if (entry[63] && entry[35:0] == key)
        desc = desc_m[s][entry[43:36]];
    end
    return custom_header(key, desc[3] ? 4'd1 : 4'd2, desc[31:8], 64'd0, 32'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Table writes behind a busy service queue (Sacele-TMU models, section 4.1)
  // --------------------------------------------------------------------------
  // Completions of slice s arrive every cycle and headers of other keys of s
  // are offered every cycle. DESC_WRITE of d (valid) and RETIRE of d then go
  // back to back, and a header of d is offered as soon as the RETIRE write
  // has completed: it and every later header of d must get INVALID, and the
  // event must be RETIRED. A WAY_WRITE and a header of its new key follow.
  task automatic busy_table_writes(input int s, input int d);
    logic [127:0] desc;
    logic [35:0]  key_d;
    logic [35:0]  key_new;
    logic [23:0]  pkey;
    int           handles;
    int           b;
    int           w;

    // Outstanding handles of slice s, to come back one a cycle
    cpl_auto = 1'b0;
    for (int i = 0; i < 160; i++)
      hdr_q.push_back(make_header(s, 0));
    wait_results(4000);
    add_key(s, d, key_d);
    handles = held_q.size();
    for (int i = 0; i < handles; i++)
      plan_completion(held_q.pop_front(), 1 + i);
    cpl_auto = 1'b1;
    cpl_min  = 4;
    cpl_max  = 40;
    for (int i = 0; i < 600; i++)
      hdr_q.push_back(make_header(s, 0));
    core_cycles(40);
    if (cpl_ready)
      note("service queue not yet full when the table writes start");

    // Descriptor write, then RETIRE
    pkey = 24'($urandom);
    desc = {64'h0000_0040_0000_0000, 32'h0000_1000, pkey, 4'h5, 1'b1, 1'b1, 1'b1, 1'b0};
    write_desc(s, d, desc);
    retire(s, d);
    hdr_q.push_front(custom_header(key_d, 4'd1, pkey, 64'd0, 32'd16));
    for (int i = 1; i <= 4; i++)
      hdr_q.insert(30 * i, custom_header(key_d, 4'd2, pkey, 64'h40, 32'd16));

    // Way write, then a header of the new key
    b = free_bucket(s, w);
    key_new = make_key(s, b);
    write_way(s, b, w, {1'b1, 19'd0, 8'($urandom_range(descs_used[s] - 1)), key_new});
    hdr_q.push_front(key_header(key_new));

    wait_retires(6000);
    wait_results(6000);
    for (int i = 0; i < 4; i++)
      hdr_q.push_back(custom_header(key_d, 4'd1, pkey, 64'd0, 32'd16));
    wait_results(400);
    cpl_min = 8;
    cpl_max = 64;
    wait_completions(2000);
  endtask

  // --------------------------------------------------------------------------
  // Count stage spacings (Sacele-TMU models, section 4.2)
  // --------------------------------------------------------------------------
  // An OK lookup of d and a completion of d are offered from ten cycles apart
  // in one order to ten in the other, so that they reach the count stage
  // back to back, one, two and three cycles apart in both orders. Each
  // spacing runs alone, with a lookup of the other lane of the same word
  // between them, and with a decrement of that lane just ahead. COUNT_READ
  // checks both lanes after every pair, and RETIRE checks them at the end.
  task automatic count_spacings(input int s, input int d);
    logic [35:0]  key_a;
    logic [35:0]  key_b;
    logic [23:0]  handle_a;
    logic [23:0]  handle_b;
    logic [23:0]  handle;
    int           other;

    other = d ^ 1;
    write_desc(s, d, {64'h0000_0080_0000_0000, 32'h0000_1000, 24'h00A5A5, 4'h3, 1'b1, 1'b1, 1'b1, 1'b0});
    write_desc(s, other, {64'h0000_0090_0000_0000, 32'h0000_1000, 24'h005A5A, 4'hC, 1'b1, 1'b1, 1'b1, 1'b0});
    add_key(s, d, key_a);
    add_key(s, other, key_b);
    cpl_auto = 1'b0;
    hdr_q.push_back(key_header(key_a));
    hdr_q.push_back(key_header(key_b));
    wait_results(400);
    handle_a = held_q.pop_front();
    handle_b = held_q.pop_front();

    for (int variant = 0; variant < 3; variant++)
      for (int delay = -10; delay <= 10; delay++) begin
        @(posedge core_clk);
        #0.1;
        if (variant == 2) begin
          plan_completion(handle_b, (delay < 0) ? 0 : delay);
          plan_completion(handle_a, (delay < 0) ? 1 : delay + 1);
        end
        else
          plan_completion(handle_a, (delay < 0) ? 0 : delay);
        if (variant == 1)
          plan_completion(handle_b, 40);
        if (delay < 0) begin
          core_cycles(-delay);
          #0.1;
        end
        hdr_q.push_back(key_header(key_a));
        if (variant != 0)
          hdr_q.push_back(key_header(key_b));
        wait_results(400);
        wait_completions(400);
        while (held_q.size() != 0) begin
          handle = held_q.pop_front();
          if (int'(handle[9:2]) == d)
            handle_a = handle;
          else
            handle_b = handle;
        end
        check_count(s, d);
        check_count(s, other);
      end

    plan_completion(handle_a, 1);
    plan_completion(handle_b, 2);
    wait_completions(400);
    check_count(s, d);
    check_count(s, other);
    retire(s, d);
    retire(s, other);
    wait_retires(2000);
    cpl_auto = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Valid register of every descriptor
  // --------------------------------------------------------------------------
  // A descriptor's valid register must change only on its own writes. Every
  // descriptor is read after a valid write to another one, and the valid ones
  // again after an invalid write.
  task automatic check_valid_bits();
    for (int s = 0; s < 4; s++) begin
      write_desc(s, 254, random_desc(1'b1));
      for (int d = 0; d < 256; d++) begin
        run_command(OP_DESC_READ, 0, s, d);
        reg_check(REG_DATA0);
      end
      write_desc(s, 253, random_desc(1'b0));
      for (int d = 0; d < 256; d++)
        if (desc_m[s][d][1]) begin
          run_command(OP_DESC_READ, 0, s, d);
          reg_check(REG_DATA0);
        end
    end
  endtask

  task automatic test_tables();
    logic [127:0] desc;
    logic [35:0]  key_get;
    logic [35:0]  key_put;
    logic [35:0]  key_off;
    logic [35:0]  key_wide;
    logic [35:0]  key_dead;
    logic [35:0]  key_hidden;
    logic [23:0]  pkey;
    logic [23:0]  second;
    int           b;
    int           w;
    int           s;

    bring_up();

    // Fabric registers and plain storage
    reg_check(REG_ID);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    idle_transfer(2'b00);
    idle_transfer(2'b01);
    for (int i = 0; i < 4; i++)
      reg_write(REG_DATA0 + 6'(4 * i), $urandom);
    check_data(4);
    reg_check(REG_COMMAND);
    reg_write(REG_REJECTED, 32'hFFFF_FFFF);
    reg_write(REG_POSITION, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    reg_write(REG_UNDERFLOW, 32'hFFFF_FFFF);
    check_all_registers();

    // Swept tables read as zero
    for (int i = 0; i < 4; i++) begin
      check_way(i, int'($urandom_range(255)), i);
      check_desc(i, int'($urandom_range(255)));
      check_count(i, int'($urandom_range(255)));
    end

    // Load and read back
    load_tables(8, 20);
    for (s = 0; s < 4; s++) begin
      for (int d = 0; d < 8; d++)
        check_desc(s, d);
      foreach (keys_m[s][k]) begin
        b = int'(key_hash(keys_m[s][k]) >> 2);
        for (w = 0; w < 4; w++)
          if (way_m[s][b][w][35:0] == keys_m[s][k])
            check_way(s, b, w);
      end
    end

    // Reserved bits keep what was written
    b = free_bucket(1, w);
    write_way(1, b, w, {1'b0, 19'h5A5A5, 8'd3, make_key(1, b)});
    check_way(1, b, w);
    desc    = random_desc(1'b0);
    desc[0] = 1'b1;
    write_desc(2, 200, desc);
    check_desc(2, 200);

    // One descriptor of every kind on every slice
    cpl_auto = 1'b0;
    for (s = 0; s < 4; s++) begin
      pkey = 24'($urandom);
      desc = {64'h0000_1234_0000_0000 + 64'(s), 32'h0000_1000, pkey, 4'hA, 1'b1, 1'b0, 1'b1, 1'b0};
      write_desc(s, 16, desc);
      desc[3:2] = 2'b01;
      write_desc(s, 17, desc);
      desc[3:2] = 2'b11;
      desc[1]   = 1'b0;
      write_desc(s, 18, desc);
      desc[1]       = 1'b1;
      desc[127:64]  = 64'hFFFF_FFFF_FFFF_FF00;
      desc[63:32]   = 32'hFFFF_FFFF;
      write_desc(s, 19, desc);
      add_key(s, 16, key_get);
      add_key(s, 17, key_put);
      add_key(s, 18, key_dead);
      add_key(s, 19, key_wide);
      key_off = make_key(s, 3);
      b = free_bucket(s, w);
      key_hidden = make_key(s, b);
      write_way(s, b, w, {1'b0, 19'd0, 8'd16, key_hidden});

      hdr_q.push_back(custom_header(key_get,    4'd1, pkey, 64'd0,     32'd16));     // OK
      hdr_q.push_back(custom_header(key_get,    4'd1, pkey, 64'h0F00,  32'h100));    // OK at the window end
      hdr_q.push_back(custom_header(key_get,    4'd1, pkey, 64'h0F00,  32'h101));    // BOUNDS by one
      hdr_q.push_back(custom_header(key_get,    4'd2, pkey, 64'd0,     32'd16));     // RIGHTS, put
      hdr_q.push_back(custom_header(key_put,    4'd1, pkey, 64'd0,     32'd16));     // RIGHTS, get
      hdr_q.push_back(custom_header(key_put,    4'd2, pkey, 64'h10,    32'd16));     // OK
      hdr_q.push_back(custom_header(key_put,    4'd2, ~pkey, 64'h10,   32'd16));     // KEY
      hdr_q.push_back(custom_header(key_put,    4'd1, ~pkey, 64'h10,   32'd16));     // RIGHTS before KEY
      hdr_q.push_back(custom_header(key_get,    4'd1, ~pkey, 64'h2000, 32'd16));     // KEY before BOUNDS
      hdr_q.push_back(custom_header(key_dead,   4'd1, ~pkey, 64'h0,    32'd16));     // INVALID first
      hdr_q.push_back(custom_header(key_off,    4'd1, pkey, 64'h0,     32'd16));     // MISS
      hdr_q.push_back(custom_header(key_hidden, 4'd1, pkey, 64'h0,     32'd16));     // MISS, entry not valid
      hdr_q.push_back(custom_header(key_off,    4'd0, pkey, 64'h0,     32'd16));     // KIND before MISS
      hdr_q.push_back(custom_header(key_get,    4'd3, pkey, 64'h0,     32'd16));     // KIND
      hdr_q.push_back(custom_header(key_get,    4'd15, pkey, 64'h0,    32'd16));     // KIND
      hdr_q.push_back(custom_header(key_wide,   4'd2, pkey, 64'h1000,  32'hFFFF_E000)); // OK, address wraps
      hdr_q.push_back(custom_header(key_wide,   4'd2, pkey, 64'hFFFF_FFFF_FFFF_FFFF, 32'd2)); // BOUNDS, 65-bit sum
      hdr_q.push_back(custom_header(key_wide,   4'd1, pkey, 64'h1_0000_0000, 32'd0)); // BOUNDS, offset alone
      wait_results(2000);
    end
    gen_error_pct = 15;
    gen_left      = 200;
    wait_results(4000);

    // Counts with every completion held
    for (s = 0; s < 4; s++) begin
      check_count(s, 16);
      check_count(s, 17);
      check_count(s, 19);
      for (int d = 0; d < 8; d++)
        check_count(s, d);
    end
    reg_check(REG_POSITION);
    reg_check(REG_OCCUPANCY);

    // Tracker records, done flags and the window
    second = held_q[1];
    held_q.delete(1);
    plan_completion(second, 1);
    wait_completions(200);
    settle();
    check_tracker(head_abs[11:0]);
    check_tracker(second[23:12]);
    check_tracker(tail_abs[11:0] - 12'd1);
    run_command(OP_TRACKER_READ, 0, 0, int'(tail_abs[11:0] + 12'd300));
    data_known[0] = '0;
    data_known[1][6:0] = '0;
    check_data(2);
    release_held(300);
    wait_completions(2000);
    settle();
    check_tracker(tail_abs[11:0] - 12'd2);
    for (s = 0; s < 4; s++)
      check_count(s, 16);
    reg_check(REG_POSITION);
    reg_check(REG_OCCUPANCY);

    // ERROR responses
    reg_write(REG_DATA0, 32'h1357_9BDF);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        error_access(1'b0, REG_ID, 3'(size));
        error_access(1'b1, REG_DATA0, 3'(size));
      end
    error_access(1'b0, 6'h01, 3'd2);
    error_access(1'b0, 6'h02, 3'd2);
    error_access(1'b1, 6'h13, 3'd2);
    error_access(1'b1, 6'h12, 3'd2);
    error_access(1'b0, 6'h38, 3'd2);
    error_access(1'b1, 6'h3C, 3'd2);
    check_data(1);
    reg_write(REG_DATA0, 32'hFFFF_FFFF);
    reg_write(REG_DATA0 + 6'h4, 32'hFFFF_FFFF);
    b = int'(key_hash(keys_m[0][0]) >> 2);
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 8)
        bad_command(command_word(4'(op), 0, 0, b));
    for (int way = 4; way < 8; way++) begin
      bad_command(command_word(OP_WAY_WRITE, way, 0, b));
      bad_command(command_word(OP_WAY_READ, way, 1, b));
    end
    check_data(2);
    for (w = 0; w < 4; w++)
      check_way(0, b, w);

    // A descriptor that was never used retires at once
    retire(3, 150);
    wait_retires(2000);
    check_desc(3, 150);

    busy_table_writes(2, 40);
    busy_table_writes(1, 41);
    count_spacings(3, 32);
    count_spacings(0, 45);
    check_valid_bits();
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    logic [23:0] old_handles[$];
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    int          b;
    int          w;

    bring_up();
    load_tables(8, 24);
    gen_mode      = 0;
    gen_gap_pct   = 10;
    res_ready_pct = 80;
    cpl_min       = 16;
    cpl_max       = 300;
    gen_left      = 1 << 30;
    core_cycles(1500);
    cpl_auto = 1'b0;
    gen_gap_pct = 0;
    core_cycles(200);

    // A WAY_WRITE in flight when the reset hits, long before its reply can
    // reach the fabric side, ends with ERROR and is undone by the sweep.
    b = int'($urandom_range(255));
    w = int'($urandom_range(3));
    reg_write(REG_DATA0, 32'hFFFF_FFFF);
    reg_write(REG_DATA0 + 6'h4, 32'hFFFF_FFFF);
    fork
      begin
        ahb_transfer(1'b1, REG_COMMAND, command_word(OP_WAY_WRITE, w, 1, b), 3'd2, unused, error, aborted, waits);
        if (aborted)
          fail("core register access lost at core reset");
        else if (!error)
          fail("WAY_WRITE in flight at the core reset: OKAY, expected ERROR");
      end
      begin
        repeat (2) @(posedge fabric_clk);
        #0.9;
        core_rst_n = 1'b0;
      end
    join
    gen_left = 0;
    foreach (cpl_plan[i])
      old_handles.push_back(cpl_plan[i].handle);
    cpl_plan.delete();
    while (held_q.size() != 0)
      old_handles.push_back(held_q.pop_front());
    keys_m[0].delete();
    keys_m[1].delete();
    keys_m[2].delete();
    keys_m[3].delete();
    reg_check(REG_ID);
    reg_read(REG_STATUS, value);
    if (value[1])
      fail("CORE_READY high during the core reset");
    core_cycles(24);

    // Offers stand at the release: a header, a completion and an access.
    if (!hdr_valid)
      hdr_q.push_back(make_header(2, 1));
    plan_completion(old_handles.pop_front(), 0);
    core_cycles(2);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    reg_access(1'b0, REG_CONTROL, 32'd0, 1'b1, value);
    reg_check(REG_ID);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS %08h during the sweep, expected CORE_RESET_SEEN and not CORE_READY", value));
    wait_core_ready(2000);

    // Completions from before the reset are dropped and counted.
    foreach (old_handles[i])
      plan_completion(old_handles[i], 1 + i);
    wait_completions(4000);
    core_cycles(64);
    check_all_registers();
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);
    check_way(1, b, w);
    for (int s = 0; s < 4; s++) begin
      check_desc(s, int'($urandom_range(7)));
      check_count(s, int'($urandom_range(7)));
      b = int'($urandom_range(255));
      w = int'($urandom_range(3));
      check_way(s, b, w);
    end

    // Enable: the standing header now passes and misses.
    reg_write(REG_CONTROL, 32'h1);
    wait_results(500);
    load_tables(8, 24);
    cpl_auto    = 1'b1;
    gen_left    = 1500;
    gen_gap_pct = 5;
    drain(20000);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // fabric_reset: fabric reset alone in mid-traffic and during a command
  // --------------------------------------------------------------------------
  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    longint      count_before;

    bring_up();
    load_tables(8, 24);
    gen_mode      = 0;
    gen_gap_pct   = 5;
    res_ready_pct = 90;
    cpl_min       = 16;
    cpl_max       = 200;
    gen_left      = 1 << 30;
    core_cycles(500);

    // Reset with the bus idle
    count_before = hdr_count;
    #0.7;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    if (hdr_count == count_before)
      fail("headers stopped during the fabric reset");
    fabric_reset_release();
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS);

    // Reset during a COUNT_READ: the next access gets its own reply.
    reg_write(REG_DATA0, 32'hABCD_1234);
    reg_write(REG_DATA0 + 6'h8, 32'h2468_ACE0);
    fork
      begin
        ahb_transfer(1'b1, REG_COMMAND, command_word(OP_COUNT_READ, 0, 1, 201), 3'd2, unused, error, aborted, waits);
        if (!aborted)
          fail("COUNT_READ finished before the fabric reset; the reset did not hit the access");
      end
      begin
        repeat (3) @(posedge fabric_clk);
        #0.9;
        fabric_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge fabric_clk);
    fabric_reset_release();
    reg_read(REG_DATA0 + 6'h8, value);
    if (value != 32'h2468_ACE0)
      fail($sformatf("first read after the fabric reset returned %08h, expected its own DATA2 %08h", value, 32'h2468_ACE0));
    reg_read(REG_DATA0, value);
    if (value != 32'hABCD_1234 && value != 32'hABCD_0000)
      fail($sformatf("DATA0 %08h after an aborted COUNT_READ, expected ABCD1234 or ABCD0000", value));
    data_m[0] = value;

    // Reset during a core register read
    reg_write(REG_DATA0 + 6'h4, 32'h1111_2222);
    fork
      begin
        ahb_transfer(1'b0, REG_DATA0 + 6'h4, 32'd0, 3'd2, unused, error, aborted, waits);
      end
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        #0.6;
        fabric_rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge fabric_clk);
    fabric_reset_release();
    reg_check(REG_DATA0 + 6'h8);
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS);

    // Commands still work, and the core streams went on.
    reg_write(REG_DATA0, 32'h5555_AAAA);
    check_count(1, 202);
    check_desc(0, 1);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // backpressure: results held while completions flow, events held
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    longint count_before;
    int     issued;
    int     refusals;
    bit     refused;

    bring_up();
    load_tables(8, 24);

    // Completions keep flowing with res_ready low.
    gen_mode = 0;
    cpl_auto = 1'b0;
    gen_left = 800;
    wait_results(4000);
    res_ready_pct = 0;
    gen_left      = 1 << 30;
    core_cycles(200);
    release_held(600);
    watch_cpl     = 1'b1;
    cpl_low_worst = 0;
    count_before  = hdr_count;
    wait_completions(4000);
    watch_cpl = 1'b0;
    if (cpl_low_worst > 16)
      fail($sformatf("cpl_ready low for %0d cycles while res_ready was low", cpl_low_worst));
    core_cycles(100);
    count_before = hdr_count;
    core_cycles(100);
    if (hdr_count != count_before)
      fail("headers still accepted with results held for 900 cycles");
    if (res_valid !== 1'b1)
      fail("res_valid low with results held");

    // Random result back-pressure
    res_ready_pct = 30;
    cpl_auto      = 1'b1;
    core_cycles(2000);
    gen_left      = 0;
    drain(20000);

    // Events held: the event queue fills, then the marker places, and from
    // then on every RETIRE is refused. A refusal while the queue still has
    // room only means that four markers wait for their positions, so the
    // RETIRE is written again for up to 2000 cycles.
    evt_ready_pct = 0;
    gen_left      = 1 << 30;
    gen_gap_pct   = 20;
    ahb_limit     = 400;
    issued        = 0;
    refusals      = 0;
    while (refusals < 20 && issued < 300) begin
      retire_try(issued % 4, 100 + issued / 4, refused);
      if (refused) begin
        refusals++;
        core_cycles(100);
      end
      else begin
        refusals = 0;
        issued++;
      end
    end
    ahb_limit = 4000;
    note($sformatf("%0d RETIRE writes completed with evt_ready low", issued));
    if (refusals < 20)
      fail("RETIRE writes still taken with the event queue full");
    if (issued < 256 + 4)
      fail($sformatf("only %0d retirements held with evt_ready low, expected the 256-entry queue and 4 waiting", issued));
    if (evt_count != 0 && evt_valid !== 1'b1)
      fail("evt_valid low with events held");
    evt_ready_pct = 50;
    retire(issued % 4, 100 + issued / 4);
    wait_retires(40000);
    gen_gap_pct = 0;
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // tracker_full: every position outstanding
  // --------------------------------------------------------------------------
  task automatic test_tracker_full();
    longint count_before;
    longint ok_before;
    int     rounds;
    bit     refused;

    bring_up();
    load_tables(8, 24);
    gen_mode      = 0;
    gen_error_pct = 0;
    cpl_auto      = 1'b0;
    ok_before     = ok_count;
    gen_left      = 3000;

    // Fill until the input stops
    rounds = 0;
    do begin
      count_before = hdr_count;
      core_cycles(200);
      rounds++;
    end while (hdr_count != count_before && rounds < 40);
    if (ok_count - ok_before != TRACKER)
      fail($sformatf("%0d OK results before hdr_ready fell, expected %0d", ok_count - ok_before, TRACKER));
    if (hdr_ready)
      fail("hdr_ready high with every position taken");
    reg_check(REG_POSITION);
    reg_check(REG_OCCUPANCY);
    check_tracker(head_abs[11:0]);
    check_tracker(tail_abs[11:0] - 12'd1);

    // Two retires of one slice while full, then two more. A fifth finds no
    // marker place, is refused and leaves its descriptor valid.
    retire(0, 0);
    retire(0, 1);
    retire(2, 120);
    retire(3, 121);
    ahb_limit = 400;
    retire_try(1, 5, refused);
    ahb_limit = 4000;
    if (!refused)
      fail("a fifth RETIRE was taken while four waited for their events");
    check_desc(1, 5);

    // Drain, then the fifth again
    cpl_auto = 1'b1;
    release_held(1500);
    wait_retires(20000);
    retire_try(1, 5, refused);
    if (refused)
      fail("RETIRE refused with no other RETIRE waiting");
    wait_retires(4000);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // lost_completion: a withheld completion, FORCE_COMPLETE, bad handles
  // --------------------------------------------------------------------------
  task automatic test_lost_completion();
    logic [23:0] lost;
    logic [23:0] first;
    logic [23:0] moved;
    logic [11:0] pos;
    int          s;
    int          d;

    bring_up();
    load_tables(8, 24);
    gen_mode      = 0;
    gen_error_pct = 5;
    cpl_min       = 8;
    cpl_max       = 120;

    // One completion never comes; the head stops there.
    withhold = 1;
    gen_left = 600;
    drain(20000);
    lost = lost_q.pop_front();
    pos  = lost[23:12];
    s    = int'(lost[11:10]);
    d    = int'(lost[9:2]);
    if (head_abs[11:0] != pos)
      fail("model head is not at the withheld position");
    reg_check(REG_POSITION);
    reg_check(REG_OCCUPANCY);
    check_tracker(pos);
    check_tracker(pos + 12'd1);
    check_count(s, d);

    // FORCE_COMPLETE recovers.
    reg_write(REG_DATA0, {8'd0, lost});
    run_command(OP_FORCE_COMPLETE, 0, 0, 0);
    reg_check(REG_DATA0);
    settle();
    reg_check(REG_POSITION);
    reg_check(REG_OCCUPANCY);
    check_count(s, d);

    // Repeated, stale and corrupted handles are rejected.
    first = {12'd0, lost[11:0]};
    plan_completion(lost, 1);
    plan_completion(fix_parity(first), 2);
    plan_completion(lost ^ 24'h000020, 3);
    plan_completion(fix_parity(lost - 24'h100000), 4);
    wait_completions(400);
    reg_write(REG_DATA0, {8'd0, lost});
    run_command(OP_FORCE_COMPLETE, 0, 0, 0);
    reg_check(REG_DATA0);
    reg_write(REG_DATA0, {8'd0, lost ^ 24'h000400});
    run_command(OP_FORCE_COMPLETE, 0, 0, 0);
    reg_check(REG_DATA0);
    reg_check(REG_REJECTED);

    // Parity-correct handles naming other descriptors: one decrement at zero
    // in every slice, then two more on one descriptor, each with its own
    // UNDERFLOW event, while events are held and after
    withhold = 6;
    gen_left = 60;
    wait_results(2000);
    wait_completions(2000);
    evt_ready_pct = 0;
    for (int i = 0; i < 6; i++) begin
      moved = lost_q[i];
      moved[11:10] = (i < 4) ? 2'(i) : 2'd1;
      moved[9:2]   = (i < 4) ? 8'(250 + i) : 8'd251;
      plan_completion(fix_parity(moved), 1 + 2 * i);
    end
    wait_completions(400);
    reg_check(REG_UNDERFLOW);
    evt_ready_pct = 100;
    drain(4000);
    for (int i = 0; i < 4; i++)
      check_count(i, 250 + i);
    reg_check(REG_UNDERFLOW);
    reg_check(REG_EVENTS);
    reg_check(REG_POSITION);
    for (int i = 0; i < 6; i++) begin
      lost = lost_q.pop_front();
      s    = int'(lost[11:10]);
      d    = int'(lost[9:2]);
      check_count(s, d);
      if (!retiring[s][d]) begin
        retire(s, d);
        wait_retires(2000);
      end
    end

    // A completion and FORCE_COMPLETE of one position: exactly one is taken.
    withhold = 1;
    gen_left = 20;
    wait_results(2000);
    wait_completions(2000);
    lost = lost_q.pop_front();
    s    = int'(lost[11:10]);
    d    = int'(lost[9:2]);
    reg_write(REG_DATA0, {8'd0, lost});
    fork
      run_command(OP_FORCE_COMPLETE, 0, 0, 0);
      begin
        core_cycles(int'($urandom_range(1, 12)));
        plan_completion(lost, 0);
      end
    join
    data_known[0] = 32'hFFFF_FFFE;
    wait_completions(400);
    reg_check(REG_DATA0);
    reg_check(REG_REJECTED);
    check_count(s, d);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // cases: directed lookups from the case file
  // --------------------------------------------------------------------------
  logic [383:0] cases [0:4095];
  logic [71:0]  case_expect [logic [31:0]];
  int           case_checked = 0;

  function automatic void check_case(input logic [127:0] r);
    logic [71:0] want;
    if (!case_expect.exists(r[127:96]))
      return;
    want = case_expect[r[127:96]];
    if (r[95:92] != want[67:64] || r[91:88] != want[71:68] || r[63:0] != want[63:0])
      fail($sformatf("case tag %h: status %0d attr %h address %h, the case expects status %0d attr %h address %h",
                     r[127:96], r[95:92], r[91:88], r[63:0], want[67:64], want[71:68], want[63:0]));
    case_checked++;
  endfunction

  task automatic test_cases();
    logic [7:0]   kind;
    int           s;
    int           headers;
    logic [191:0] h;
    logic [31:0]  tag;

    for (int i = 0; i < 4096; i++)
      cases[i] = {8'hEE, 376'd0};
    $readmemh("tests/cases/lookups.hex", cases);
    if (cases[0][383:376] == 8'hEE) begin
      fail("tests/cases/lookups.hex is missing or empty");
      return;
    end

    bring_up();
    cpl_min = 8;
    cpl_max = 100;
    headers = 0;
    for (int i = 0; i < 4096; i++) begin
      kind = cases[i][383:376];
      if (kind == 8'h00)
        break;
      s = int'(cases[i][329:328]);
      case (kind)
        8'h01: begin
          wait_results(4000);
          write_way(s, int'(cases[i][319:312]), int'(cases[i][322:320]), cases[i][63:0]);
        end
        8'h02: begin
          wait_results(4000);
          write_desc(s, int'(cases[i][319:312]), cases[i][127:0]);
        end
        8'h03: begin
          h   = cases[i][191:0];
          tag = next_tag;
          next_tag++;
          h[191:160] = tag;
          case_expect[tag] = {cases[i][263:260], cases[i][259:256], cases[i][255:192]};
          hdr_q.push_back(h);
          headers++;
        end
        default: fail($sformatf("case record %0d has type %02h", i, kind));
      endcase
    end
    wait_results(20000);
    note($sformatf("%0d case headers, %0d compared with their expectations", headers, case_checked));
    if (headers == 0)
      fail("case file holds no header");
    if (case_checked != headers)
      fail($sformatf("%0d of %0d case results compared", case_checked, headers));
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // stress: random mix with random back-pressure
  // --------------------------------------------------------------------------
  longint stress_start;
  int     stress_levels[5] = '{0, 20, 50, 90, 100};

  task automatic stress_pressure();
    while (cycle - stress_start < 9000) begin
      core_cycles(int'($urandom_range(50, 300)));
      res_ready_pct = stress_levels[$urandom_range(4)];
      evt_ready_pct = stress_levels[$urandom_range(4)];
      gen_mode      = int'($urandom_range(1));
      gen_gap_pct   = int'($urandom_range(40));
    end
    res_ready_pct = 100;
    evt_ready_pct = 100;
  endtask

  task automatic test_stress();
    int          choice;
    int          s;
    int          d;
    int          b;
    int          w;
    logic [35:0] key;
    logic [23:0] handle;
    int          retired_s[$];
    int          retired_d[$];

    bring_up();
    load_tables(12, 32);
    gen_mode      = 0;
    gen_gap_pct   = 10;
    gen_error_pct = 15;
    cpl_min       = 4;
    cpl_max       = 400;
    cpl_gap_pct   = 10;
    gen_left      = 1 << 30;
    stress_start  = cycle;

    fork
      stress_pressure();
    join_none

    while (cycle - stress_start < 9000) begin
      choice = int'($urandom_range(9));
      s      = int'($urandom_range(3));
      case (choice)
        0: begin
          reg_check(REG_ID);
          reg_check(REG_STATUS);
          reg_check(REG_CONTROL);
          reg_check(REG_COMMAND);
          check_data(4);
        end
        1: if (retire_q.size() < 3) begin
          d = int'($urandom_range(descs_used[s] - 1));
          if (!retiring[s][d]) begin
            retire(s, d);
            retired_s.push_back(s);
            retired_d.push_back(d);
          end
        end
        2: if (retired_s.size() != 0 && retired_evt[retired_s[0]][retired_d[0]]) begin
          write_desc(retired_s[0], retired_d[0], random_desc(1'b1));
          void'(retired_s.pop_front());
          void'(retired_d.pop_front());
        end
        3: begin
          b = free_bucket(s, w);
          if (b >= 0) begin
            key = make_key(s, b);
            write_way(s, b, w, {1'b1, 19'd0, 8'($urandom_range(descs_used[s] - 1)), key});
            keys_m[s].push_back(key);
          end
        end
        4: if (lost_q.size() == 0 && withhold == 0)
          withhold = 1;
        5: if (lost_q.size() != 0) begin
          reg_write(REG_DATA0, {8'd0, lost_q.pop_front()});
          run_command(OP_FORCE_COMPLETE, 0, 0, 0);
          reg_check(REG_DATA0);
        end
        6: begin
          handle = 24'($urandom);
          plan_completion(handle[0] == ^handle[23:1] ? handle ^ 24'h1 : handle, 0);
          handle = fix_parity({head_abs[11:0] - 12'($urandom_range(200, 1000)), 12'($urandom)});
          plan_completion(handle, 1);
        end
        7: check_count(s, 255 - int'($urandom_range(20)));
        8: if (tail_abs != head_abs) begin
          run_command(OP_TRACKER_READ, 0, 0, int'(head_abs[11:0]));
          data_known[1][9:8] = 2'b00;
          check_data(2);
        end
        default: begin
          error_access(1'b0, 6'h38 + 6'(4 * int'($urandom_range(1))), 3'd2);
          core_cycles(int'($urandom_range(200)));
        end
      endcase
    end

    while (lost_q.size() != 0 || withhold != 0) begin
      if (withhold != 0)
        core_cycles(20);
      else begin
        reg_write(REG_DATA0, {8'd0, lost_q.pop_front()});
        run_command(OP_FORCE_COMPLETE, 0, 0, 0);
        reg_check(REG_DATA0);
      end
    end
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Chained runs
  // --------------------------------------------------------------------------
  // Stream settings and queues as at time zero, so that tests can follow one
  // another in a run
  task automatic bench_defaults();
    gen_left       = 0;
    gen_mode       = 0;
    gen_slice      = 0;
    gen_gap_pct    = 0;
    gen_error_pct  = 10;
    res_ready_pct  = 100;
    evt_ready_pct  = 100;
    cpl_auto       = 1'b1;
    cpl_min        = 8;
    cpl_max        = 64;
    cpl_gap_pct    = 0;
    cpl_in_order   = 1'b0;
    withhold       = 0;
    watch_cpl      = 1'b0;
    watch_hdr      = 1'b0;
    ahb_limit      = 4000;
    refuse_limit   = 64;
    hready_follows = 1'b0;
    hdr_q.delete();
    held_q.delete();
    lost_q.delete();
    cpl_plan.delete();
    for (int s = 0; s < 4; s++)
      keys_m[s].delete();
  endtask

  // A descriptor with both rights and a 4 KB window
  function automatic logic [127:0] plain_desc(input logic [23:0] pkey);
    return {64'h0000_0100_0000_0000 + 64'(pkey), 32'h0000_1000, pkey, 4'h6, 1'b1, 1'b1, 1'b1, 1'b0};
  endfunction

  task automatic wait_event_of(input int s, input int d, input int limit, input string what);
    longint start;
    start = cycle;
    while (!retired_evt[s][d] && cycle - start < limit)
      @(posedge core_clk);
    if (!retired_evt[s][d])
      fail($sformatf("%s: event of slice %0d desc %0d missing after %0d cycles", what, s, d, limit));
  endtask

  // --------------------------------------------------------------------------
  // retire_refused: no marker place free with the head stopped
  // --------------------------------------------------------------------------
  // A lost completion stops the head, and four RETIREs take every marker
  // place. The fifth must get ERROR within the time of an access and do
  // nothing, FORCE_COMPLETE must still pass the port, and the fifth written
  // again after the events must be taken.
  task automatic test_retire_refused();
    logic [23:0] lost;
    logic [35:0] key;
    logic [31:0] value;
    longint      events_before;
    bit          refused;
    int          plain;

    bring_up();
    load_tables(8, 24);
    add_key(0, 5, key);
    gen_mode      = 0;
    gen_error_pct = 5;
    cpl_min       = 8;
    cpl_max       = 120;

    // The completion at the head never comes.
    withhold = 1;
    gen_left = 300;
    drain(20000);
    lost = lost_q.pop_front();
    if (head_abs[11:0] != lost[23:12])
      fail("model head is not at the withheld position");
    reg_check(REG_POSITION);

    // A TRACKER_READ must leave the record it reads unchanged.
    for (int i = 0; i < 4; i++)
      check_tracker(lost[23:12] + 12'(i / 2));

    // Every marker place taken; no event can leave.
    events_before = evt_count;
    retire(1, 1);
    retire(2, 2);
    retire(3, 3);
    retire(0, 4);
    core_cycles(400);
    if (evt_count != events_before)
      fail("retirement event with the head stopped below its position");

    // The fifth is refused in about the time of a plain core register read.
    reg_read(REG_DATA0 + 6'h4, value);
    plain        = bus_waits;
    refuse_limit = plain + 8;
    ahb_limit    = 400;
    retire_try(0, 5, refused);
    ahb_limit    = 4000;
    refuse_limit = 64;
    note($sformatf("RETIRE with four places taken: %s after %0d wait states, a core register read takes %0d",
                   response_name(refused), bus_waits, plain));
    if (!refused) begin
      fail("RETIRE with all four marker places taken was not refused");
      finish_run();
    end
    check_desc(0, 5);
    hdr_q.push_back(key_header(key));
    wait_results(400);
    if (evt_count != events_before)
      fail("retirement event after the refused RETIRE with the head still stopped");

    // FORCE_COMPLETE of the lost position moves the head.
    reg_write(REG_DATA0, {8'd0, lost});
    run_command(OP_FORCE_COMPLETE, 0, 0, 0);
    reg_check(REG_DATA0);
    wait_retires(4000);

    // Written again, the RETIRE is taken.
    retire_try(0, 5, refused);
    if (refused)
      fail("RETIRE refused again with every marker place free");
    wait_retires(4000);
    hdr_q.push_back(key_header(key));
    wait_results(400);
    check_desc(0, 5);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // retire_waiting: a RETIRE behind held results does not block decrements
  // --------------------------------------------------------------------------
  // With res_ready low slice 0 backs up to its lookup queue, and a RETIRE of
  // slice 0 waits for an entry. Completions of slice 0 must still be taken
  // one a cycle, and their decrements must reach the count that an earlier
  // RETIRE's probe reads. Once res_ready returns, everything drains in order.
  task automatic test_retire_waiting();
    logic [35:0] key_count;
    logic [35:0] key_fill;
    logic [31:0] command;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          handles;
    int          waited;
    int          waits;

    bring_up();
    write_desc(0, 10, plain_desc(24'h0A0A10));
    write_desc(0, 11, plain_desc(24'h0A0A11));
    write_desc(0, 12, plain_desc(24'h0A0A12));
    add_key(0, 10, key_count);
    add_key(0, 11, key_fill);

    // Forty OK results of descriptor 10 with their completions held, then
    // its RETIRE, whose event waits for them
    cpl_auto = 1'b0;
    for (int i = 0; i < 40; i++)
      hdr_q.push_back(key_header(key_count));
    wait_results(2000);
    retire(0, 10);
    core_cycles(100);

    // Results held until header input stops
    res_ready_pct = 0;
    core_cycles(4);
    for (int i = 0; i < 60; i++)
      hdr_q.push_back(key_header(key_fill));
    waited = 0;
    for (int i = 0; i < 2000 && waited < 50; i++) begin
      @(posedge core_clk);
      waited = hdr_ready ? 0 : waited + 1;
    end
    if (waited < 50)
      fail("testbench: hdr_ready still high with slice 0's results held");

    // RETIRE of slice 0 behind the full lookup queue
    async_done  = 1'b0;
    async_slice = 0;
    async_desc  = 12;
    fork
      retire_async();
    join_none
    repeat (200) @(posedge fabric_clk);
    if (async_done)
      note("the RETIRE completed with slice 0's results held; the case of a waiting RETIRE was not reached");

    // Completions of slice 0 one a cycle while it waits
    handles       = held_q.size();
    watch_cpl     = 1'b1;
    cpl_low_worst = 0;
    for (int i = 0; i < handles; i++)
      plan_completion(held_q.pop_front(), 1 + i);
    wait_completions(2000);
    watch_cpl = 1'b0;
    note($sformatf("%0d completions taken with res_ready low, cpl_ready low for at most %0d cycles",
                   handles, cpl_low_worst));
    // A few cycles of service credit round trip are allowed, never a wait on res_ready.
    if (cpl_low_worst > 4)
      fail($sformatf("cpl_ready low for %0d cycles while a RETIRE waited behind res_ready", cpl_low_worst));
    wait_event_of(0, 10, 2000, "decrements behind a waiting RETIRE");
    if (res_valid !== 1'b1)
      fail("res_valid low with results held");

    // Results flow again and everything completes.
    res_ready_pct = 100;
    cpl_auto      = 1'b1;
    for (int i = 0; i < 4000 && !async_done; i++)
      @(posedge fabric_clk);
    if (!async_done)
      fail("the waiting RETIRE did not complete once res_ready returned");
    wait_results(4000);
    wait_retires(8000);
    hdr_q.push_back(key_header(key_count));
    hdr_q.push_back(key_header(key_fill));
    wait_results(400);
    check_count(0, 10);
    check_count(0, 11);

    // A fabric reset while a RETIRE waits: the core completes the command and
    // drops its reply, and the first access after the reset gets its own.
    res_ready_pct = 0;
    core_cycles(4);
    for (int i = 0; i < 60; i++)
      hdr_q.push_back(key_header(key_fill));
    core_cycles(200);
    command = command_word(OP_RETIRE, 0, 0, 12);
    command_start(OP_RETIRE, 0, 0, 12);
    fork
      ahb_transfer(1'b1, REG_COMMAND, command, 3'd2, value, error, aborted, waits);
      begin
        repeat (40) @(posedge fabric_clk);
        #0.9;
        fabric_rst_n = 1'b0;
      end
    join
    if (!aborted)
      fail("testbench: the RETIRE was not waiting when the fabric reset fell");
    repeat (5) @(posedge fabric_clk);
    fork
      access_after_release(1'b0, REG_DATA0 + 6'h8, 32'd0, 0, value, error, waits);
      begin
        repeat (200) @(posedge fabric_clk);
        res_ready_pct = 100;
      end
    join
    if (error || value != data_m[2])
      fail($sformatf("first read of DATA2 after the fabric reset: %s %08h, expected OKAY %08h",
                     response_name(error), value, data_m[2]));
    command_m = command;
    command_done(OP_RETIRE, 0, 0, 12);
    wait_retires(8000);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // retire_order: RETIREs of two slices reach the merge out of write order
  // --------------------------------------------------------------------------
  // With res_ready low, slice 0 holds failed results near the merge and three
  // OK results behind them. RETIRE A of slice 0 is written, then RETIRE B of
  // slice 1. B reaches the merge first, with the tail that A's three results
  // have not moved yet, so its event leaves while A's waits. A records the
  // tail behind the three results and its event follows their completions.
  task automatic test_retire_order();
    logic [35:0] key_a;
    logic [35:0] key_b;
    logic [35:0] key_f;

    bring_up();
    write_desc(0, 20, plain_desc(24'h0B0B20));
    write_desc(1, 21, plain_desc(24'h0B0B21));
    write_desc(0, 22, plain_desc(24'h0B0B22));
    add_key(0, 20, key_a);
    add_key(1, 21, key_b);
    add_key(0, 22, key_f);

    // Some positions used and completed on both descriptors
    for (int i = 0; i < 3; i++) begin
      hdr_q.push_back(key_header(key_a));
      hdr_q.push_back(key_header(key_b));
    end
    wait_results(400);
    wait_completions(400);
    settle();
    cpl_auto = 1'b0;

    // Slice 0 backed up: ten KEY failures, then three OK results
    res_ready_pct = 0;
    core_cycles(4);
    for (int i = 0; i < 10; i++)
      hdr_q.push_back(custom_header(key_f, 4'd1, ~24'h0B0B22, 64'd0, 32'd16));
    for (int i = 0; i < 3; i++)
      hdr_q.push_back(key_header(key_f));
    core_cycles(100);
    retire(0, 20);
    retire(1, 21);

    // B's event with res_ready still low, A's not
    wait_event_of(1, 21, 2000, "RETIRE B of slice 1 with slice 0's results held");
    if (retired_evt[0][20])
      fail("event of RETIRE A before the results ahead of it had left slice 0");
    if (res_ready_pct != 0 || expected_results() == 0)
      fail("testbench: results were not held while B's event was awaited");

    // Results flow; A's event waits for the three completions.
    res_ready_pct = 100;
    wait_results(1000);
    core_cycles(100);
    if (held_q.size() != 3)
      fail($sformatf("testbench: %0d OK results held, expected 3", held_q.size()));
    for (int i = 0; held_q.size() != 0; i++) begin
      if (retired_evt[0][20])
        fail($sformatf("event of RETIRE A with %0d of its three positions still open", 3 - i));
      plan_completion(held_q.pop_front(), 1);
      wait_completions(200);
    end
    wait_event_of(0, 20, 2000, "RETIRE A after its three positions completed");
    note($sformatf("RETIRE A (slice 0) position %03h, RETIRE B (slice 1) position %03h",
                   retired_pos[0][20], retired_pos[1][21]));
    if (retired_pos[1][21] + 12'd3 != retired_pos[0][20])
      fail($sformatf("RETIRE B at position %03h and RETIRE A at %03h, expected A three above B",
                     retired_pos[1][21], retired_pos[0][20]));
    cpl_auto = 1'b1;
    hdr_q.push_back(key_header(key_a));
    hdr_q.push_back(key_header(key_b));
    wait_results(400);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Pipelined reads
  // --------------------------------------------------------------------------
  // The second address phase is driven during the first read's data phase,
  // so it reaches the slave while the first access's crossing still returns
  // to idle. Both reads are driven and judged in mid-cycle.
  task automatic pipelined_reads(input logic [5:0] first, input logic [5:0] second,
                                 output logic [31:0] first_data, output logic [31:0] second_data);
    int waits;
    @(negedge fabric_clk);
    ahb_address(1'b0, first, 3'd2);
    while (!ahb_hready)
      @(negedge fabric_clk);

    @(negedge fabric_clk);
    ahb_address(1'b0, second, 3'd2);
    waits = 0;
    while (!ahb_hreadyout && waits < ahb_limit) begin
      @(negedge fabric_clk);
      waits++;
    end
    first_data = ahb_hrdata;
    if (ahb_hresp || waits >= ahb_limit)
      fail($sformatf("pipelined read of %02h: no OKAY response", first));

    @(negedge fabric_clk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    waits = 0;
    while (!ahb_hreadyout && waits < ahb_limit) begin
      @(negedge fabric_clk);
      waits++;
    end
    second_data = ahb_hrdata;
    if (ahb_hresp || waits >= ahb_limit)
      fail($sformatf("pipelined read of %02h: no OKAY response", second));
    @(posedge fabric_clk);
  endtask

  task automatic check_pipelined(input logic [5:0] first, input logic [5:0] second);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] first_mask;
    logic [31:0] second_mask;
    logic [31:0] first_want;
    logic [31:0] second_want;
    first_want  = reg_expected(first, first_mask);
    second_want = reg_expected(second, second_mask);
    pipelined_reads(first, second, first_data, second_data);
    if ((first_data & first_mask) != (first_want & first_mask) ||
        (second_data & second_mask) != (second_want & second_mask))
      fail($sformatf("pipelined reads of %02h and %02h returned %08h %08h, expected %08h %08h",
                     first, second, first_data, second_data, first_want, second_want));
  endtask

  // --------------------------------------------------------------------------
  // fabric_release: accesses in the first cycles after a fabric reset
  // --------------------------------------------------------------------------
  // CONTROL.ENABLE, a DATA register, STATUS write-1-to-clear and an ID read,
  // each with its address phase in the cycle of the release or the next. Each
  // must be held until the domain has left reset and then served.
  task automatic after_release(input bit write, input logic [5:0] addr, input logic [31:0] wdata, input int lag,
                               output logic [31:0] rdata);
    bit    error;
    int    waits;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    @(posedge fabric_clk);
    #0.9;
    fabric_rst_n = 1'b0;
    repeat (5) @(posedge fabric_clk);
    access_after_release(write, addr, wdata, lag, rdata, error, waits);
    note($sformatf("%s %02h in cycle %0d after the fabric release: %s after %0d wait states",
                   kind, addr, lag + 1, response_name(error), waits));
    if (error)
      fail($sformatf("%s %02h in cycle %0d after the fabric release: ERROR", kind, addr, lag + 1));
    else if (write)
      model_write(addr, wdata);
    if (lag == 0 && waits == 0)
      fail($sformatf("%s %02h with its address phase in the release cycle answered before the domain left reset",
                     kind, addr));
  endtask

  task automatic test_fabric_release();
    logic [31:0] value;

    bring_up();
    load_tables(4, 8);
    gen_mode    = 0;
    gen_gap_pct = 5;
    cpl_min     = 16;
    cpl_max     = 200;

    for (int lag = 0; lag < 2; lag++) begin
      // ENABLE cleared with the streams quiet, set by the first access
      gen_left = 0;
      wait_results(2000);
      wait_completions(2000);
      reg_write(REG_CONTROL, 32'h0);
      enable_allowed = 1'b1;
      after_release(1'b1, REG_CONTROL, 32'h1, lag, value);
      reg_check(REG_CONTROL);
      gen_left = 200;
      wait_results(4000);

      // DATA1
      value = $urandom;
      after_release(1'b1, REG_DATA0 + 6'h4, value, lag, value);
      reg_check(REG_DATA0 + 6'h4);

      // STATUS write-1-to-clear
      after_release(1'b1, REG_STATUS, 32'h1, lag, value);
      reg_check(REG_STATUS);

      // ID
      after_release(1'b0, REG_ID, 32'd0, lag, value);
      if (value != ID_VALUE)
        fail($sformatf("ID read in cycle %0d after the fabric release returned %08h", lag + 1, value));
      reg_check(REG_ID);
    end

    // Back-to-back reads, core register then core or fabric register
    check_pipelined(REG_DATA0 + 6'h4, REG_DATA0 + 6'h8);
    check_pipelined(REG_CONTROL, REG_ID);
    check_pipelined(REG_DATA0, REG_STATUS);
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_edges: outputs at a reset port's edge
  // --------------------------------------------------------------------------
  // core_rst_n falls between core_clk edges with hdr_ready, cpl_ready,
  // res_valid and evt_valid high and a completion offered, and fabric_rst_n
  // falls between fabric_clk edges during a waited access and an ERROR
  // response. The edge monitors check that nothing changes at the port's
  // edge, and the outputs must be low (hreadyout high) once the domain is in
  // reset.
  task automatic test_reset_edges();
    logic [31:0] unused;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waits;
    int          samples;
    bit          active;

    bring_up();
    load_tables(8, 24);
    samples = reset_edge_samples;

    for (int round = 0; round < 3; round++) begin
      gen_mode    = 0;
      gen_gap_pct = 0;
      cpl_min     = 4;
      cpl_max     = 24;
      gen_left    = 1 << 30;
      core_cycles(200);

      // An event waits at the output, results wait, a completion is offered.
      evt_ready_pct = 0;
      retire(round, 7);
      wait_event_pending(2000);
      res_ready_pct = 0;
      active = 1'b0;
      for (int i = 0; i < 40 && !active; i++) begin
        @(posedge core_clk);
        #0.1;
        active = hdr_ready && cpl_ready && cpl_valid && res_valid && evt_valid;
      end
      if (!active)
        fail($sformatf("testbench: outputs not all active before the core reset (hdr_ready %b cpl_ready %b cpl_valid %b res_valid %b evt_valid %b)",
                       hdr_ready, cpl_ready, cpl_valid, res_valid, evt_valid));
      #(period_ns * (0.15 + 0.25 * round));
      core_rst_n = 1'b0;

      // Everything offered before the reset is gone.
      gen_left = 0;
      hdr_q.delete();
      cpl_plan.delete();
      held_q.delete();
      for (int s = 0; s < 4; s++)
        keys_m[s].delete();
      core_cycles(6);
      @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
      wait_core_ready(2000);
      reg_write(REG_STATUS, 32'h1);
      reg_write(REG_CONTROL, 32'h1);
      evt_ready_pct = 100;
      res_ready_pct = 100;
      load_tables(8, 24);
    end
    if (reset_edge_samples - samples != 3)
      fail($sformatf("testbench: %0d of 3 core resets sampled between edges", reset_edge_samples - samples));

    // Fabric reset during a waited core register access
    samples = fabric_edge_samples;
    data_known[0][15:0] = '0;
    fork
      ahb_transfer(1'b1, REG_COMMAND, command_word(OP_COUNT_READ, 0, 1, 3), 3'd2, unused, error, aborted, waits);
      begin
        repeat (3) @(posedge fabric_clk);
        #0.9;
        if (ahb_hreadyout)
          fail("testbench: the COUNT_READ was not waiting when the fabric reset fell");
        fabric_rst_n = 1'b0;
      end
    join
    repeat (5) @(posedge fabric_clk);
    access_after_release(1'b0, REG_DATA0 + 6'h8, 32'd0, 0, value, error, waits);
    if (error || value != data_m[2])
      fail($sformatf("first read of DATA2 after the fabric reset: %s %08h, expected OKAY %08h",
                     response_name(error), value, data_m[2]));

    // Fabric reset in the first cycle of an ERROR response
    fork
      ahb_transfer(1'b0, 6'h38, 32'd0, 3'd2, unused, error, aborted, waits);
      begin
        repeat (2) @(posedge fabric_clk);
        #0.9;
        fabric_rst_n = 1'b0;
      end
    join
    repeat (5) @(posedge fabric_clk);
    fabric_reset_release();
    if (fabric_edge_samples - samples != 2)
      fail($sformatf("testbench: %0d of 2 fabric resets sampled between edges", fabric_edge_samples - samples));

    check_count(1, 3);
    gen_left = 400;
    stop_traffic_and_check();

    // With test_mode high the core reset bypasses its synchronizer, so the
    // core is in reset from the first edge after the port falls.
    test_mode = 1'b1;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.1;
    if (hdr_ready || cpl_ready || res_valid || evt_valid)
      fail("test_mode high: outputs not low one edge after core_rst_n fell");
    core_cycles(4);
    #0.3;
    core_rst_n = 1'b1;
    core_cycles(2);
    test_mode = 1'b0;
    wait_core_ready(2000);
    reg_write(REG_STATUS, 32'h1);
    reg_write(REG_CONTROL, 32'h1);
    load_tables(4, 8);
    gen_left = 200;
    stop_traffic_and_check();
  endtask

  task automatic wait_event_pending(input int limit);
    longint start;
    start = cycle;
    while (!evt_valid && cycle - start < limit)
      @(posedge core_clk);
    if (!evt_valid)
      fail($sformatf("testbench: no event at the output after %0d cycles", limit));
  endtask

  // --------------------------------------------------------------------------
  // fabric_reset_write: a fabric reset in the data phase of a write
  // --------------------------------------------------------------------------
  // The address phase of a write is taken at edge A, and fabric_rst_n falls
  // offset ns later, in the first, second or third data-phase cycle. From
  // the first edge after the fall the bus carries later_word, as a master in
  // reset may leave it. The write must take effect with its own word or not
  // at all, and later_word must reach no register.
  real cut_offsets[11] = '{0.1, 0.5, 0.9, 1.3, 1.7, 2.1, 2.4, 2.6, 3.8, 4.9, 6.1};

  // The bus is driven 0.05 ns after each edge, because a task of the test
  // process drives it at once and not as a nonblocking update.
  task automatic cut_write(input logic [5:0] addr, input logic [31:0] word, input logic [31:0] later_word,
                           input bit follow, input real offset, input int hold);
    hready_follows = follow;
    @(posedge fabric_clk);
    #0.05;
    ahb_address(1'b1, addr, 3'd2);
    do
      @(posedge fabric_clk);
    while (!ahb_hready);

    // Data phase, with HADDR and HWRITE left as they were
    #0.05;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= word;
    #(offset - 0.05);
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    #0.05;
    ahb_hwdata <= later_word;
    repeat (hold - 1) @(posedge fabric_clk);
    fabric_reset_release();
    repeat (4) @(posedge fabric_clk);
  endtask

  // COMMAND and DATA0 after a cut write of a COUNT_READ of slice s
  // descriptor d: the COUNT_READ ran or nothing did.
  int cut_counts_run = 0;

  task automatic check_cut_command(input logic [31:0] count_word, input int s, input int d, input string cut);
    logic [31:0] value;
    logic [31:0] counted;
    reg_read(REG_COMMAND, value);
    if (value != command_m && value != count_word)
      fail($sformatf("%s: COMMAND reads %08h, expected %08h or the COUNT_READ %08h", cut, value, command_m, count_word));
    if (value != command_m)
      cut_counts_run++;
    command_m = value;
    counted   = {data_m[0][31:16], 16'(count_m[s][d])};
    reg_read(REG_DATA0, value);
    if (value != data_m[0] && value != counted)
      fail($sformatf("%s: DATA0 reads %08h, expected %08h or %08h", cut, value, data_m[0], counted));
    data_m[0] = value;
  endtask

  task automatic test_fabric_reset_write();
    logic [63:0] entry_old;
    logic [63:0] entry_new;
    logic [63:0] entry;
    logic [31:0] count_word;
    logic [31:0] word;
    logic [31:0] later;
    logic [31:0] value;
    logic [31:0] old_word;
    int          s;
    int          other;
    int          d;
    int          b;
    int          w;
    int          hold;
    int          trials;
    string       target;
    string       bus;
    string       cut;

    bring_up();
    load_tables(4, 8);
    trials         = 0;
    cut_counts_run = 0;
    for (int place = 0; place < 11; place++)
      for (int follow = 0; follow < 2; follow++)
        for (int kind = 0; kind < 4; kind++) begin
          s          = int'($urandom_range(3));
          other      = (s + 1 + int'($urandom_range(2))) % 4;
          d          = int'($urandom_range(255));
          hold       = 4 + int'($urandom_range(3));
          count_word = command_word(OP_COUNT_READ, 0, other, d);
          target     = "COMMAND";
          if (kind == 1)
            target = "DATA1";
          if (kind == 3)
            target = "CONTROL";
          bus = "high from the reset";
          if (follow)
            bus = "following HREADYOUT";
          cut = $sformatf("fabric reset %0.1f ns into the data phase of a %s write, HREADY %s, low for %0d edges",
                          cut_offsets[place], target, bus, hold + 1);
          trials++;
          case (kind)
            // COUNT_READ of another slice cut, WAY_WRITE carried after it
            0: begin
              b         = free_bucket(s, w);
              entry_old = {1'b0, 31'($urandom), $urandom};
              entry_new = {1'b1, 31'($urandom), $urandom};
              write_way(s, b, w, entry_old);
              reg_write(REG_DATA0, entry_new[31:0]);
              reg_write(REG_DATA0 + 6'h4, entry_new[63:32]);
              later = command_word(OP_WAY_WRITE, w, s, b);
              cut_write(REG_COMMAND, count_word, later, follow, cut_offsets[place], hold);
              check_cut_command(count_word, other, d, cut);
              reg_check(REG_DATA0 + 6'h4);
              run_command(OP_WAY_READ, w, s, b);
              reg_read(REG_DATA0, entry[31:0]);
              reg_read(REG_DATA0 + 6'h4, entry[63:32]);
              if (entry != entry_old) begin
                fail($sformatf("%s: slice %0d bucket %0d way %0d reads %h, expected %h; the WAY_WRITE carried after the fall ran",
                               cut, s, b, w, entry, entry_old));
                way_m[s][b][w] = entry;
              end
              {data_m[1], data_m[0]} = entry;
            end

            // DATA1 write cut, another word carried after it
            1: begin
              old_word = $urandom;
              word     = $urandom;
              later    = word ^ 32'h8421_1248;
              reg_write(REG_DATA0 + 6'h4, old_word);
              cut_write(REG_DATA0 + 6'h4, word, later, follow, cut_offsets[place], hold);
              reg_read(REG_DATA0 + 6'h4, value);
              if (value != old_word && value != word)
                fail($sformatf("%s: DATA1 reads %08h, expected the old %08h or the written %08h",
                               cut, value, old_word, word));
              data_m[1] = value;
            end

            // COUNT_READ cut, a random word carried after it, every other
            // one with a valid command code
            2: begin
              later = $urandom;
              if (place % 2 == 1) begin
                later[3:0] = 4'($urandom_range(1, 8));
                later[6]   = 1'b0;
              end
              cut_write(REG_COMMAND, count_word, later, follow, cut_offsets[place], hold);
              check_cut_command(count_word, other, d, {cut, $sformatf(", %08h carried", later)});
              check_data(4);
              reg_check(REG_REJECTED);
              reg_check(REG_EVENTS);
            end

            // CONTROL write of ENABLE, zero carried after it
            default: begin
              cut_write(REG_CONTROL, 32'h1, 32'h0, follow, cut_offsets[place], hold);
              reg_read(REG_CONTROL, value);
              if (!value[0])
                fail($sformatf("%s: ENABLE cleared by the zero carried after the fall", cut));
              control_m = value;
            end
          endcase
          hready_follows = 1'b0;
        end
    note($sformatf("%0d writes cut by a fabric reset, %0d of their COUNT_READs ran", trials, cut_counts_run));

    // Every register and some loaded entries as the model holds them
    check_all_registers();
    for (int i = 0; i < 4; i++) begin
      check_desc(i, int'($urandom_range(3)));
      b = int'(key_hash(keys_m[i][0]) >> 2);
      for (w = 0; w < 4; w++)
        check_way(i, b, w);
    end
    gen_left = 400;
    stop_traffic_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Table writes under load
  // --------------------------------------------------------------------------
  // A write waits for the register crossing both ways and for at most the
  // four service operations queued ahead of it, which leave one every two
  // cycles or faster, so it is answered in well under 100 cycles. The bound
  // leaves ten times that.
  localparam int WRITE_BOUND = 1000;

  task automatic timed_command(input logic [3:0] op, input int way, input int s, input int index,
                               input string load, output int took);
    longint start;
    bit     done;
    string  name;
    name  = (op == OP_WAY_WRITE) ? "WAY_WRITE" : "DESC_WRITE";
    done  = 1'b0;
    start = cycle;
    fork
      begin
        run_command(op, way, s, index);
        done = 1'b1;
      end
      begin
        while (!done && cycle - start < WRITE_BOUND)
          @(posedge core_clk);
        if (!done) begin
          fail($sformatf("%s of slice %0d index %0d %s: no answer in %0d core cycles",
                         name, s, index, load, WRITE_BOUND));
          finish_run();
        end
      end
    join
    took = int'(cycle - start);
  endtask

  // Invalid way entry and descriptor in DATA0 to DATA3
  task automatic load_unused_entry();
    reg_write(REG_DATA0, $urandom & 32'hFFFF_FFFD);
    reg_write(REG_DATA0 + 6'h4, $urandom & 32'h7FFF_FFFF);
    reg_write(REG_DATA0 + 6'h8, $urandom);
    reg_write(REG_DATA0 + 6'hC, $urandom);
  endtask

  // --------------------------------------------------------------------------
  // write_busy_slice: table writes to a slice fed every cycle
  // --------------------------------------------------------------------------
  // Keys of one slice alone are offered every cycle, so it takes one every
  // two cycles. Every result is OK and its completion follows 4 to 40 cycles
  // later, in order, so the slice's service channel carries a decrement in
  // every slot that nothing else takes.
  task automatic test_write_busy_slice();
    longint headers_before;
    int     written_b[$];
    int     written_w[$];
    int     s;
    int     b;
    int     w;
    int     took;
    int     worst;

    bring_up();
    load_tables(8, 24);
    load_unused_entry();
    s             = int'($urandom_range(3));
    gen_mode      = 2;
    gen_slice     = s;
    gen_error_pct = 0;
    cpl_min       = 4;
    cpl_max       = 40;
    cpl_in_order  = 1'b1;
    gen_left      = 1 << 30;
    core_cycles(3000);

    worst = 0;
    for (int i = 0; i < 8; i++) begin
      headers_before = hdr_count;
      if (i % 4 == 3)
        timed_command(OP_DESC_WRITE, 0, s, 200 + i, "with its slice loaded", took);
      else begin
        b = free_bucket(s, w);
        timed_command(OP_WAY_WRITE, w, s, b, "with its slice loaded", took);
        written_b.push_back(b);
        written_w.push_back(w);
      end
      if (hdr_count - headers_before < took / 4)
        fail($sformatf("testbench: %0d headers taken during a write of %0d cycles", hdr_count - headers_before, took));
      if (took > worst)
        worst = took;
      core_cycles(int'($urandom_range(200, 1500)));
    end
    note($sformatf("table writes to loaded slice %0d answered in at most %0d cycles", s, worst));

    stop_traffic_and_check();
    foreach (written_b[i])
      check_way(s, written_b[i], written_w[i]);
    for (int i = 0; i < 8; i += 4)
      check_desc(s, 203 + i);
  endtask

  // --------------------------------------------------------------------------
  // write_workload: table writes under the sustained workload
  // --------------------------------------------------------------------------
  // Balanced keys at one header a cycle, every result OK, and completions
  // offered as soon as their results leave. Unused way entries of each slice
  // in turn are written 20 to 220 cycles apart, first with res_ready high
  // throughout and then after one pause of res_ready. The pause leaves
  // results queued at the merge for as long as the load lasts, so the merge
  // takes the slices in turn and each slice gets a decrement every fourth
  // cycle.
  task automatic test_write_workload();
    longint headers_before;
    int     written_s[$];
    int     written_b[$];
    int     written_w[$];
    int     s;
    int     b;
    int     w;
    int     took;
    int     worst;

    bring_up();
    load_tables(12, 40);
    load_unused_entry();
    gen_mode      = 0;
    gen_error_pct = 0;
    cpl_min       = 0;
    cpl_max       = 0;
    gen_left      = 1 << 30;
    core_cycles(1000);

    worst = 0;
    for (int i = 0; i < 32; i++) begin
      if (i == 16) begin
        res_ready_pct = 0;
        core_cycles(int'($urandom_range(16, 40)));
        res_ready_pct = 100;
        core_cycles(100);
      end
      s = i % 4;
      b = free_bucket(s, w);
      headers_before = hdr_count;
      timed_command(OP_WAY_WRITE, w, s, b, "under the workload", took);
      if (hdr_count - headers_before < took / 2)
        fail($sformatf("testbench: %0d headers taken during a write of %0d cycles", hdr_count - headers_before, took));
      if (took > worst)
        worst = took;
      written_s.push_back(s);
      written_b.push_back(b);
      written_w.push_back(w);
      core_cycles(int'($urandom_range(20, 220)));
    end
    note($sformatf("%0d table writes under the workload answered in at most %0d cycles", written_s.size(), worst));

    stop_traffic_and_check();
    foreach (written_s[i])
      check_way(written_s[i], written_b[i], written_w[i]);
  endtask
