// Test programs of the slice bench, included into marsala_xbar_tb

  // Uniform load on all inputs and outputs; the measured window gives the sustained rate
  task automatic test_workload();
    int warmup;
    int window;
    real lowest;
    logic [31:0] value;
    warmup = 1000;
    window = 4000;
    set_egress(EGRESS_GENEROUS, 16, 1000);
    latency_probes();
    clear_totals();
    uniform_load(2, OUTSTANDING, 1000);
    wait_cycles(warmup / 2);
    read_register(ADDRESS_CELLS_IN + 8'(seed % OUTPUTS), value);
    read_register(ADDRESS_CELLS_OUT + 8'((seed + 1) % OUTPUTS), value);
    wait_cycles(warmup / 2);
    measuring = 1;
    wait_cycles(window);
    measuring = 0;
    lowest = 100.0;
    for (int o = 0; o < OUTPUTS; o++) begin
      real percent;
      percent = 100.0 * real'(measure_cells[o]) * real'(BEATS) / real'(measure_cycles);
      $display("bench: output %0d sent %0d cells in %0d cycles, %0.1f%%", o, measure_cells[o], measure_cycles, percent);
      if (percent < lowest) lowest = percent;
    end
    $display("FIGURE sustained_pct %0.1f", lowest);
    assert (lowest >= 94.0)
    else bench_error($sformatf("sustained rate %0.1f%% is below 94%%", lowest));
    drain();
    check_counters();
    read_all_registers();
  endtask

  // Every input presses one output, with light traffic on the others
  // Grants of one output whose requesters never meet another target follow round-robin
  // order, in one direction over the inputs with requests
  task automatic round_robin_order(int o, logic [INPUTS-1:0] members, int cycles);
    stop_requests();
    drain();
    rr_members = members;
    rr_output = o;
    rr_previous = -1;
    rr_direction = 0;
    rr_grants = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      if (!members[i]) continue;
      request_rate[i] = 1000;
      target[i][o] = OUTSTANDING;
    end
    wait_cycles(cycles);
    rr_output = -1;
    assert (rr_grants >= cycles / 6)
    else bench_error($sformatf("only %0d grants in the round-robin check of output %0d", rr_grants, o));
    stop_requests();
    drain();
  endtask

  task automatic test_hotspot();
    int hot;
    int longest;
    int fewest;
    hot = seed % OUTPUTS;
    set_egress(EGRESS_GENEROUS, 16, 1000);
    round_robin_order(hot, '1, 800);
    round_robin_order((hot + 1) % OUTPUTS, {$urandom, $urandom}, 400);

    // Sparse requesters, so that the next choice lies across long empty stretches
    for (int n = 0; n < 32; n++) begin
      logic [INPUTS-1:0] members;
      members = (n < 16) ? '0 : {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      for (int k = 0; k < 2 + n % 2; k++) members[$urandom_range(INPUTS - 1, 0)] = 1'b1;
      round_robin_order(n % OUTPUTS, members, 200);
    end
    reference.clear_longest_wait();
    clear_totals();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 1000;
      target[i][hot] = OUTSTANDING;
      if (i % 4 == 0)
        for (int o = 0; o < OUTPUTS; o++)
          if (o != hot) target[i][o] = 1;
    end
    wait_cycles(4000);
    stop_requests();
    drain();
    longest = 0;
    fewest = 1 << 30;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      if (reference.longest_wait[i][hot] > longest) longest = reference.longest_wait[i][hot];
      if (grant_count[i][hot] < fewest) fewest = grant_count[i][hot];
    end
    $display("bench: hot output %0d gave %0d grants, fewest to one input %0d, longest wait %0d cycles",
             hot, output_grants[hot], fewest, longest);
    assert (longest <= FAIRNESS_BOUND && fewest >= 4)
    else bench_error("hot output starves an input");
    check_counters();
  endtask

  // Egress credits given while idle after reset, withheld, trickled and returned
  task automatic test_backpressure();
    int held [OUTPUTS];
    int sent_before [OUTPUTS];
    set_egress(EGRESS_WITHHOLD, 0, 0);
    wait_cycles(50);
    for (int o = 0; o < OUTPUTS; o++) begin
      egress_mode[o] = EGRESS_BUDGET;
      egress_budget[o] = 8;
    end
    wait_cycles(30);
    set_egress(EGRESS_WITHHOLD, 0, 0);
    wait_cycles(200);
    for (int o = 0; o < OUTPUTS; o++) begin
      held[o] = reference.held_credits(o);
      assert (held[o] == 8)
      else bench_error($sformatf("output %0d holds %0d credits after eight were given while idle", o, held[o]));
    end
    clear_totals();
    for (int o = 0; o < OUTPUTS; o++) sent_before[o] = cells_out[o];
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      request_rate[i] = 1000;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = 1;
        budget[i][o] = 1;
      end
    end
    wait_cycles(1500);
    for (int o = 0; o < OUTPUTS; o++) begin
      assert (cells_out[o] - sent_before[o] == 8 && output_grants[o] == 8 + capacity(o))
      else bench_error($sformatf("output %0d sent %0d cells and gave %0d grants with 8 credits, expected 8 and %0d",
                                 o, cells_out[o] - sent_before[o], output_grants[o], 8 + capacity(o)));
    end

    // Five inputs on every output, so that round-robin choices are often busy, while the
    // outputs fill with their credits withheld
    set_egress(EGRESS_WITHHOLD, 0, 0);
    uniform_load(1, 2, 300);
    wait_cycles(300);
    stop_requests();
    wait_cycles(200);
    for (int o = 0; o < OUTPUTS; o++) held[o] = reference.held_credits(o) + reference.held_cells(o);
    clear_totals();
    for (int i = 0; i < 5; i++) begin
      request_rate[i] = 1000;
      for (int o = 0; o < OUTPUTS; o++) target[i][o] = OUTSTANDING;
    end
    wait_cycles(800);
    for (int o = 0; o < OUTPUTS; o++) begin
      assert (output_grants[o] + held[o] >= capacity(o) && reference.held_cells(o) == capacity(o))
      else bench_error($sformatf("output %0d holds %0d cells with five inputs pressing, expected %0d",
                                 o, reference.held_cells(o), capacity(o)));
    end
    stop_requests();

    // Trickled credits under moderate load
    uniform_load(1, 3, 200);
    set_egress(EGRESS_RANDOM, 8, 300);
    wait_cycles(1500);

    // Two outputs stall while the others run
    egress_mode[1] = EGRESS_WITHHOLD;
    egress_mode[3] = EGRESS_WITHHOLD;
    egress_mode[0] = EGRESS_GENEROUS;
    egress_mode[2] = EGRESS_GENEROUS;
    wait_cycles(800);
    set_egress(EGRESS_RANDOM, 20, 500);
    wait_cycles(800);
    drain();

    // Credits given while idle after traffic, once every output has sent its last cell and
    // stored nothing, are kept as well
    set_egress(EGRESS_WITHHOLD, 0, 0);
    wait_cycles(50);
    for (int o = 0; o < OUTPUTS; o++) begin
      held[o] = reference.held_credits(o);
      egress_mode[o] = EGRESS_BUDGET;
      egress_budget[o] = 3 + o;
    end
    wait_cycles(60);
    for (int o = 0; o < OUTPUTS; o++) begin
      assert (reference.held_credits(o) == held[o] + 3 + o)
      else bench_error($sformatf("output %0d holds %0d credits after %0d more were given while idle, expected %0d",
                                 o, reference.held_credits(o), 3 + o, held[o] + 3 + o));
      egress_mode[o] = EGRESS_WITHHOLD;
    end
    clear_totals();
    for (int o = 0; o < OUTPUTS; o++) sent_before[o] = cells_out[o];
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      request_rate[i] = 1000;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = 1;
        budget[i][o] = 1;
      end
    end
    wait_cycles(1200);
    for (int o = 0; o < OUTPUTS; o++) begin
      assert (cells_out[o] - sent_before[o] == held[o] + 3 + o)
      else bench_error($sformatf("output %0d sent %0d cells on %0d credits held while idle",
                                 o, cells_out[o] - sent_before[o], held[o] + 3 + o));
    end
    drain();
    check_counters();
  endtask

  // Every register, every status code, and the counters after traffic
  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] absent [10];
    logic [7:0] unknown [8];
    logic [7:0] read_only [15];
    logic [31:0] patterns [5];
    absent = '{8'h05, 8'h06, 8'h07, 8'h15, 8'h16, 8'h17, 8'h18, 8'h3F, 8'h80, 8'hFF};
    unknown = '{8'h00, 8'h03, 8'h04, 8'h7F, 8'h80, 8'h81, 8'h82, 8'hFF};
    patterns = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678, $urandom};
    read_only[0] = ADDRESS_ID;
    read_only[1] = ADDRESS_PROTOCOL_ERRORS;
    for (int o = 0; o < OUTPUTS; o++) begin
      read_only[2 + o] = ADDRESS_CELLS_IN + 8'(o);
      read_only[6 + o] = ADDRESS_CELLS_OUT + 8'(o);
      read_only[10 + o] = ADDRESS_DROPS + 8'(o);
    end
    read_only[14] = ADDRESS_MGMT_DROPS;
    set_egress(EGRESS_GENEROUS, 16, 1000);

    // Reset values
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);
    expect_read(ADDRESS_SCRATCH, 32'h0);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h0);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'h0);
    for (int k = 0; k < 15; k++)
      if (k >= 2) expect_read(read_only[k], 32'h0);

    // Status codes
    foreach (absent[k]) begin
      expect_access(OPCODE_READ, absent[k], 32'h0, STATUS_NO_REGISTER, 32'h0);
      expect_access(OPCODE_WRITE, absent[k], $urandom, STATUS_NO_REGISTER, 32'h0);
    end
    foreach (unknown[k])
      expect_access(unknown[k], 8'($urandom_range(int'(ADDRESS_PROTOCOL_ERRORS), 0)), $urandom, STATUS_UNKNOWN_OPCODE, 32'h0);
    foreach (read_only[k])
      expect_access(OPCODE_WRITE, read_only[k], 32'hFFFF_FFFF, STATUS_READ_ONLY, 32'h0);

    // Unknown opcode before unknown address, unknown address before read-only
    foreach (absent[k])
      expect_access(unknown[k % 8], absent[k], $urandom, STATUS_UNKNOWN_OPCODE, 32'h0);
    for (int k = 0; k < 15; k += 3)
      expect_access(unknown[k % 8], read_only[k], 32'hFFFF_FFFF, STATUS_UNKNOWN_OPCODE, 32'h0);
    expect_read(ADDRESS_ID, ID_VALUE);
    latency_probes();

    // A data and a management request from input 0 in one cycle, and one input asking
    // every output in consecutive cycles
    for (int n = 0; n < 8; n++) begin
      logic [7:0] tag;
      logic [7:0] status;
      force_request[0] = n % OUTPUTS;
      tag = mgmt_send(OPCODE_READ, ADDRESS_ID, 32'h0, FRAMING_GOOD);
      mgmt_wait(tag, status, value);
      wait_cycles(30);
      for (int o = 0; o < OUTPUTS; o++) begin
        force_request[(n * 7 + 1) % INPUTS] = (o + n) % OUTPUTS;
        wait_cycles(1);
      end
      if (n % 2 == 1) void'(mgmt_send(OPCODE_READ, ADDRESS_SCRATCH, 32'h0, FRAMING_GOOD));
      wait_cycles(40);
    end

    // Writable registers
    foreach (patterns[k]) begin
      expect_access(OPCODE_WRITE, ADDRESS_SCRATCH, patterns[k], STATUS_DONE, patterns[k]);
      expect_read(ADDRESS_SCRATCH, patterns[k]);
      expect_access(OPCODE_WRITE, ADDRESS_CONTROL, patterns[k], STATUS_DONE, patterns[k] & 32'hF);
      expect_read(ADDRESS_CONTROL, patterns[k] & 32'hF);
    end
    expect_access(OPCODE_WRITE, ADDRESS_CONTROL, 32'hFFFF_FFF0, STATUS_DONE, 32'h0);
    expect_access(OPCODE_WRITE, ADDRESS_CONTROL, 32'h0000_000F, STATUS_DONE, 32'hF);
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'hFFFF_FFFF, STATUS_DONE, 32'h0);
    stray_request[9] = 1;
    wait_cycles(20);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_STRAY_BEAT);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'h1);
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h0, STATUS_DONE, 32'h1 << FLAG_STRAY_BEAT);
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_STRAY_BEAT, STATUS_DONE, 32'h0);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h0);

    // Counters in traffic, with dropped cells and a dropped command
    clear_totals();
    uniform_load(1, 3, 300);
    for (int n = 0; n < 12; n++) begin
      frame_error[$urandom_range(INPUTS - 1, 0)] = $urandom_range(FRAMING_KINDS, 1);
      if (n == 5) void'(mgmt_send(OPCODE_WRITE, ADDRESS_SCRATCH, 32'hDEAD_BEEF, FRAMING_NO_EOP));
      read_register(ADDRESS_CELLS_IN + 8'(n % OUTPUTS), value);
      read_register(ADDRESS_DROPS + 8'(n % OUTPUTS), value);
      wait_cycles(100);
    end
    stop_requests();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) frame_error[i] = FRAMING_GOOD;
    drain();
    check_counters();
    expect_read(ADDRESS_SCRATCH, patterns[4]);
    read_all_registers();
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_FRAMING, STATUS_DONE, 32'h0);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h0);
  endtask

  // A management request, and a second one at the given offset from the first one's grant.
  // Nothing else is in the slice, so that grant comes GRANT_LATENCY after its request.
  task automatic mgmt_request_boundary(int offset);
    logic [7:0] tag_first;
    logic [7:0] tag_second;
    logic [7:0] status;
    logic [31:0] value;
    drain();
    mgmt_manual = 1;
    tag_first = mgmt_send(OPCODE_READ, ADDRESS_SCRATCH, 32'h0, FRAMING_GOOD);
    tag_second = (offset >= 0) ? mgmt_send(OPCODE_READ, ADDRESS_ID, 32'h0, FRAMING_GOOD) : 8'h0;
    mgmt_offsets.push_back(0);
    mgmt_offsets.push_back(GRANT_LATENCY + offset);
    mgmt_grant_seen = -1;
    mgmt_arm = 1;
    wait_cycles(GRANT_LATENCY + 4);
    assert (mgmt_grant_seen == mgmt_base + GRANT_LATENCY)
    else bench_error($sformatf("management request at %0d granted at %0d", mgmt_base, mgmt_grant_seen));
    mgmt_wait(tag_first, status, value);
    if (offset >= 0) mgmt_wait(tag_second, status, value);
    mgmt_manual = 0;
    wait_cycles(20);
  endtask

  // Requests of one pair, one every gap + 1 cycles, with nothing else in the slice
  task automatic request_stream(int i, int o, int gap, int count);
    for (int n = 0; n < count; n++) begin
      force_request[i] = o;
      wait_cycles(1 + gap);
    end
  endtask

  // Each protocol error on its own, counted and flagged, then cleared
  task automatic test_errors();
    int errors_expected;
    int sent_earlier;
    int limit_accepted;
    int limit_dropped;
    int dropped;
    int drop_cycles;
    int missing;
    logic [7:0] tag_held [3];
    logic [7:0] status;
    logic [31:0] value;
    set_egress(EGRESS_GENEROUS, 16, 1000);
    errors_expected = 0;

    // Request overflow at OUTSTANDING, on a disabled output so that no grant can intervene
    write_register(ADDRESS_CONTROL, 32'h7);
    request_rate[5] = 1000;
    target[5][3] = OUTSTANDING;
    budget[5][3] = OUTSTANDING;
    wait_cycles(30);
    force_request[5] = 3;
    wait_cycles(30);
    errors_expected++;
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW, STATUS_DONE, 32'h0);
    write_register(ADDRESS_CONTROL, 32'hF);
    wait_cycles(100);
    assert (grant_count[5][3] == OUTSTANDING)
    else bench_error($sformatf("input 5 got %0d grants for %0d accepted requests", grant_count[5][3], OUTSTANDING));

    // Streams that the ingress's own count would stop at OUTSTANDING. The model decides each
    // request against the pair's grants on the pins up to GRANT_LATENCY after it, and the
    // streams must show both edges: a request accepted on a grant exactly GRANT_LATENCY
    // later, and one dropped with the grant a cycle after that.
    drain();
    limit_accepted = reference.limit_accepted;
    limit_dropped = reference.limit_dropped;
    dropped = reference.requests_dropped;
    for (int gap = 0; gap < 4; gap++) begin
      request_stream(12 + gap, gap, gap, 32);
      drain();
    end
    dropped = reference.requests_dropped - dropped;
    errors_expected += dropped;
    $display("bench: request streams, %0d dropped, %0d accepted on a grant at the limit, %0d dropped a cycle short of one",
             dropped, reference.limit_accepted - limit_accepted, reference.limit_dropped - limit_dropped);
    assert (reference.limit_accepted > limit_accepted && reference.limit_dropped > limit_dropped)
    else bench_error("request streams never reach both edges of the request limit");
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW, STATUS_DONE, 32'h0);

    // Every pair in turn, four at a time on different outputs, with nine requests that end
    // on the one accepted on its grant GRANT_LATENCY later. The four pairs drop in the same
    // cycles, and PROTOCOL_ERRORS counts each such cycle once.
    drop_cycles = reference.drop_cycles;
    for (int r = 0; r < INPUTS; r++) begin
      for (int n = 0; n < 2 * GRANT_LATENCY + 1; n++) begin
        for (int o = 0; o < OUTPUTS; o++) force_request[(r + 16 * o) % INPUTS] = o;
        wait_cycles(1);
      end
      drain();
    end
    errors_expected += reference.drop_cycles - drop_cycles;
    missing = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++)
        if (reference.limit_accepted_pair[i][o] == 0) missing++;
    assert (missing == 0)
    else bench_error($sformatf("%0d input and output pairs never take a request on a grant at the limit", missing));
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW, STATUS_DONE, 32'h0);

    // Stray beats, the second while the flag is still set
    stray_request[7] = 1;
    wait_cycles(30);
    stray_request[7] = 1;
    wait_cycles(30);
    errors_expected += 2;
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_STRAY_BEAT);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_STRAY_BEAT, STATUS_DONE, 32'h0);

    // Egress credit overflow on an idle output
    wait_cycles(100);
    egress_mode[3] = EGRESS_BUDGET;
    egress_budget[3] = EGRESS_CREDITS_MAX - reference.held_credits(3) + 1;
    wait_cycles(EGRESS_CREDITS_MAX + 30);
    assert (reference.held_credits(3) == EGRESS_CREDITS_MAX)
    else bench_error($sformatf("output 3 holds %0d credits", reference.held_credits(3)));
    egress_outstanding[3] = EGRESS_CREDITS_MAX;
    egress_mode[3] = EGRESS_WITHHOLD;
    errors_expected++;
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_EGRESS_CREDIT_OVERFLOW);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_EGRESS_CREDIT_OVERFLOW, STATUS_DONE, 32'h0);

    // The credits held are all usable, and no more
    sent_earlier = cells_out[3];
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 1000;
      target[i][3] = 1;
      budget[i][3] = 1;
    end
    wait_cycles(700);
    assert (cells_out[3] - sent_earlier == EGRESS_CREDITS_MAX)
    else bench_error($sformatf("output 3 sent %0d cells on %0d credits", cells_out[3] - sent_earlier, EGRESS_CREDITS_MAX));
    egress_outstanding[3] = 0;
    egress_mode[3] = EGRESS_GENEROUS;
    wait_cycles(50);

    // Framing faults of each kind on data cells, between good cells
    clear_totals();
    request_rate[9] = 1000;
    for (int kind = 1; kind <= FRAMING_KINDS; kind++) begin
      int o;
      o = kind % OUTPUTS;
      frame_error[9] = kind;
      target[9][o] = 1;
      budget[9][o] = 1;
      wait_cycles(40);
      target[9][(o + 1) % OUTPUTS] = 1;
      budget[9][(o + 1) % OUTPUTS] = 1;
      wait_cycles(40);
      errors_expected++;
    end
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_FRAMING);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    for (int o = 0; o < OUTPUTS; o++) expect_read(ADDRESS_DROPS + 8'(o), 32'(bad_cells[o]));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_FRAMING, STATUS_DONE, 32'h0);

    // Framing faults on management commands
    foreach (tag_held[k]) tag_held[k] = 8'h0;
    for (int kind = 1; kind <= FRAMING_KINDS; kind++) begin
      void'(mgmt_send(OPCODE_WRITE, ADDRESS_SCRATCH, 32'hDEAD_0000 + 32'(kind), kind));
      wait_cycles(40);
      errors_expected++;
    end
    expect_read(ADDRESS_SCRATCH, 32'h0);
    expect_read(ADDRESS_MGMT_DROPS, 32'(FRAMING_KINDS));
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_FRAMING);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_FRAMING, STATUS_DONE, 32'h0);

    // Second management request while one waits: output 0 full, its credits withheld,
    // one reply in the reply slot and the next command held by the management unit
    egress_mode[0] = EGRESS_WITHHOLD;
    /*verilator unroll_disable*/
    for (int i = 10; i < INPUTS; i++) begin
      request_rate[i] = 1000;
      target[i][0] = 1;
      budget[i][0] = 1;
    end
    wait_cycles(600);
    assert (reference.held_cells(0) == capacity(0) && reference.held_credits(0) == 0)
    else bench_error($sformatf("output 0 holds %0d cells and %0d credits, expected full", reference.held_cells(0), reference.held_credits(0)));
    tag_held[0] = mgmt_send(OPCODE_READ, ADDRESS_CELLS_IN, 32'h0, FRAMING_GOOD);
    wait_cycles(60);
    tag_held[1] = mgmt_send(OPCODE_READ, ADDRESS_CELLS_OUT, 32'h0, FRAMING_GOOD);
    wait_cycles(60);
    tag_held[2] = mgmt_send(OPCODE_READ, ADDRESS_PROTOCOL_ERRORS, 32'h0, FRAMING_GOOD);
    wait_cycles(60);
    assert (mgmt_requested && !reply_seen[tag_held[0]])
    else bench_error("management unit takes a third command while output 0 is full");
    mgmt_extra = 1;
    wait_cycles(30);
    errors_expected++;
    egress_mode[0] = EGRESS_GENEROUS;
    foreach (tag_held[k]) mgmt_wait(tag_held[k], status, value);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_MGMT_REQUEST);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1F, STATUS_DONE, 32'h0);

    // The next management request in the cycle of gnt_mgmt is accepted, one a cycle
    // earlier is dropped
    for (int n = 0; n < 4; n++) begin
      mgmt_request_boundary(0);
      expect_read(ADDRESS_ERROR_FLAGS, 32'h0);
      expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
    end
    for (int n = 0; n < 2; n++) begin
      mgmt_request_boundary(-1);
      errors_expected++;
      expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_MGMT_REQUEST);
      expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected));
      expect_access(OPCODE_WRITE, ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_MGMT_REQUEST, STATUS_DONE, 32'h0);
    end

    // Every input and output pair filled to OUTSTANDING with the outputs disabled, one
    // request more on each, then exactly OUTSTANDING grants per pair
    drain();
    write_register(ADDRESS_CONTROL, 32'h0);
    clear_totals();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 1000;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = OUTSTANDING;
        budget[i][o] = OUTSTANDING;
      end
    end
    wait_cycles(OUTPUTS * OUTSTANDING + 20);
    read_register(ADDRESS_PROTOCOL_ERRORS, value);
    errors_expected = int'(value);

    // The extra requests are ten cycles apart, so that each is a cycle of its own in
    // PROTOCOL_ERRORS
    for (int o = 0; o < OUTPUTS; o++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < INPUTS; i++) begin
        force_request[i] = o;
        wait_cycles(10);
      end
    end
    wait_cycles(20);
    expect_read(ADDRESS_ERROR_FLAGS, 32'h1 << FLAG_REQUEST_OVERFLOW);
    expect_read(ADDRESS_PROTOCOL_ERRORS, 32'(errors_expected + INPUTS * OUTPUTS));
    write_register(ADDRESS_CONTROL, 32'hF);
    drain();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        assert (grant_count[i][o] == OUTSTANDING)
        else bench_error($sformatf("input %0d got %0d grants for output %0d, expected %0d", i, grant_count[i][o], o, OUTSTANDING));
      end
    end
    check_counters();
    read_all_registers();
  endtask

  // Output disable and enable in traffic, output 0 included, and the buffers whole afterwards
  task automatic test_disable();
    int earlier;
    logic [7:0] tag_disable;
    logic [7:0] tag_enable;
    logic [7:0] status;
    logic [31:0] value;
    int held [OUTPUTS];
    uniform_load(1, 3, 400);
    set_egress(EGRESS_RANDOM, 12, 600);
    wait_cycles(300);
    for (int o = 0; o < OUTPUTS; o++) begin
      write_register(ADDRESS_CONTROL, 32'hF & ~(32'h1 << o));
      earlier = output_grants[o];
      wait_cycles(300);
      assert (output_grants[o] == earlier)
      else bench_error($sformatf("output %0d granted %0d cells while disabled", o, output_grants[o] - earlier));
      write_register(ADDRESS_CONTROL, 32'hF);
      wait_cycles(300);
      assert (output_grants[o] > earlier)
      else bench_error($sformatf("output %0d gives no grants after it is enabled again", o));
    end
    write_register(ADDRESS_CONTROL, 32'h5);
    wait_cycles(200);
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_cycles(200);
    write_register(ADDRESS_CONTROL, 32'hF);
    wait_cycles(300);

    // Output 0 full with credits withheld, then a counter read that completes once credits return
    egress_mode[0] = EGRESS_WITHHOLD;
    wait_cycles(600);
    tag_disable = mgmt_send(OPCODE_READ, ADDRESS_CELLS_OUT, 32'h0, FRAMING_GOOD);
    wait_cycles(200);
    assert (!reply_seen[tag_disable])
    else bench_error("reply leaves output 0 without an egress credit");
    egress_mode[0] = EGRESS_RANDOM;
    mgmt_wait(tag_disable, status, value);

    // Output 0 disabled while full, and enabled again by a command held behind the reply
    egress_mode[0] = EGRESS_WITHHOLD;
    wait_cycles(600);
    tag_disable = mgmt_send(OPCODE_WRITE, ADDRESS_CONTROL, 32'hE, FRAMING_GOOD);
    wait_cycles(100);
    tag_enable = mgmt_send(OPCODE_WRITE, ADDRESS_CONTROL, 32'hF, FRAMING_GOOD);
    wait_cycles(200);
    egress_mode[0] = EGRESS_RANDOM;
    mgmt_wait(tag_disable, status, value);
    mgmt_wait(tag_enable, status, value);
    assert (status == STATUS_DONE && value == 32'hF)
    else bench_error("output 0 not enabled again");
    wait_cycles(300);

    // Every slot free again: fill each output with credits withheld
    drain();
    set_egress(EGRESS_WITHHOLD, 0, 0);
    wait_cycles(20);
    for (int o = 0; o < OUTPUTS; o++) held[o] = reference.held_credits(o);
    clear_totals();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 1000;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = 1;
        budget[i][o] = 1;
      end
    end
    wait_cycles(1200);
    for (int o = 0; o < OUTPUTS; o++) begin
      assert (output_grants[o] == capacity(o) + held[o])
      else bench_error($sformatf("output %0d takes %0d cells with %0d credits, expected %0d",
                                 o, output_grants[o], held[o], capacity(o) + held[o]));
    end
    drain();
    check_counters();
  endtask

  // Minimum-length resets in mid-traffic, with late neighbours and an access in the first cycle
  task automatic test_reset();
    logic [31:0] value;
    logic [7:0] status;
    logic [7:0] tag;
    int start;
    // The latest stale transfer leaves a neighbour that registers ready, takes
    // NEIGHBOUR_RESPONSE cycles to act and registers its outputs.
    neighbour_delay = NEIGHBOUR_RESPONSE + 3;
    for (int n = 0; n < 12; n++) begin
      int o_watch;
      int earliest;
      uniform_load(1, 4, 500);
      set_egress(EGRESS_RANDOM, 12, 700);
      // Output 2 disabled and a flag raised, both cleared by the reset
      write_register(ADDRESS_CONTROL, 32'hB);
      stray_request[11] = 1;
      wait_cycles($urandom_range(300, 100));
      void'(mgmt_send(OPCODE_READ, ADDRESS_CELLS_IN + 8'(n % OUTPUTS), 32'h0, FRAMING_GOOD));
      void'(mgmt_send(OPCODE_WRITE, ADDRESS_SCRATCH, $urandom, FRAMING_GOOD));

      // Reset point: each beat of an egress cell, each beat of a data window, a command
      // window, an ingress credit, or a random cycle
      o_watch = (n % 3 == 2) ? 3 : n % 3;
      earliest = cycle;
      case (n)
        1, 2, 3, 4: begin
          @(negedge clk);
          while (!(egr_valid[o_watch] && egr_sop[o_watch]) && cycle - earliest < 1000) @(negedge clk);
          repeat (n - 1) @(negedge clk);
        end
        5, 6, 7, 8: begin
          @(negedge clk);
          while (gnt_valid == '0 && cycle - earliest < 1000) @(negedge clk);
          repeat (GRANT_LAG + n - 5) @(negedge clk);
        end
        9: begin
          @(negedge clk);
          while (!gnt_mgmt && cycle - earliest < 1000) @(negedge clk);
          repeat (GRANT_LAG + 1) @(negedge clk);
        end
        10: begin
          @(negedge clk);
          while (ing_credit == '0 && cycle - earliest < 1000) @(negedge clk);
        end
        default: begin
          wait_cycles($urandom_range(200, 0));
          @(negedge clk);
        end
      endcase
      stale_request_input = 3;
      stale_credit = 1;
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;

      // Exactly four cells per output with four credits, all from the first cycle of ready,
      // and a register read sent in that cycle too, whose reply takes a fifth credit of
      // output 0
      clear_totals();
      clear_counts();
      stray_request[11] = 0;
      mgmt_queue.delete();
      stop_requests();
      for (int o = 0; o < OUTPUTS; o++) begin
        egress_mode[o] = EGRESS_BUDGET;
        egress_budget[o] = (o == 0) ? 5 : 4;
        request_rate[20 + o] = 1000;
        target[20 + o][o] = 4;
        budget[20 + o][o] = 4;
      end
      start = cycle;
      while (!ingress_silent && cycle - start < 2 * NEIGHBOUR_RESPONSE + READY_DELAY) @(posedge clk);
      tag = mgmt_send(OPCODE_READ, ADDRESS_CONTROL, 32'h0, FRAMING_GOOD);
      wait_ready();
      stale_request_input = -1;
      stale_credit = 0;
      wait_cycles(2);
      assert (first_ready_request && first_ready_credit && first_ready_mgmt)
      else bench_error($sformatf("first cycle of ready carries request %0b, credit %0b, management request %0b, expected all",
                                 first_ready_request, first_ready_credit, first_ready_mgmt));
      wait_cycles(148);
      mgmt_wait(tag, status, value);
      assert (status == STATUS_DONE && value == CONTROL_RESET)
      else bench_error($sformatf("read of CONTROL sent in the first cycle of ready gives status %02h value %08h", status, value));
      for (int o = 0; o < OUTPUTS; o++) begin
        assert (cells_out[o] == 4)
        else bench_error($sformatf("output %0d sent %0d cells after reset, expected 4", o, cells_out[o]));
        request_rate[24 + o] = 1000;
        target[24 + o][o] = 1;
        budget[24 + o][o] = 1;
      end
      wait_cycles(100);
      for (int o = 0; o < OUTPUTS; o++) begin
        assert (cells_out[o] == 4)
        else bench_error($sformatf("output %0d sent a fifth cell with four credits after reset", o));
      end
      set_egress(EGRESS_GENEROUS, 8, 1000);
      wait_cycles(50);
      expect_read(ADDRESS_CONTROL, CONTROL_RESET);
      expect_read(ADDRESS_SCRATCH, 32'h0);
      expect_read(ADDRESS_ERROR_FLAGS, 32'h0);
      expect_read(ADDRESS_PROTOCOL_ERRORS, 32'h0);
      for (int o = 0; o < OUTPUTS; o++) begin
        expect_read(ADDRESS_CELLS_IN + 8'(o), 32'h5);
        expect_read(ADDRESS_CELLS_OUT + 8'(o), 32'h5);
      end
    end
    drain();
    check_counters();
  endtask

  // Directed arbitration patterns, each with its longest wait
  function automatic int longest_of(int i, int o);
    return reference.longest_wait[i][o];
  endfunction

  task automatic fairness_pattern(string name, int inputs [4], int outputs [4], int count);
    int longest;
    int fewest;
    wait_cycles(2000);
    stop_requests();
    drain();
    longest = 0;
    fewest = 1 << 30;
    for (int k = 0; k < count; k++) begin
      if (longest_of(inputs[k], outputs[k]) > longest) longest = longest_of(inputs[k], outputs[k]);
      if (grant_count[inputs[k]][outputs[k]] < fewest) fewest = grant_count[inputs[k]][outputs[k]];
    end
    $display("bench: %s pattern, longest wait %0d cycles, fewest grants %0d", name, longest, fewest);
    assert (longest <= FAIRNESS_BOUND && fewest >= 20)
    else bench_error($sformatf("%s pattern starves a requester", name));
  endtask

  task automatic test_fairness();
    int inputs [4];
    int outputs [4];
    set_egress(EGRESS_GENEROUS, 16, 1000);

    // Output 0 from inputs 1 and 2, output 1 from input 1
    reference.clear_longest_wait();
    clear_totals();
    request_rate[1] = 1000;
    request_rate[2] = 1000;
    target[1][0] = OUTSTANDING;
    target[2][0] = OUTSTANDING;
    target[1][1] = OUTSTANDING;
    inputs = '{1, 2, 1, 0};
    outputs = '{0, 0, 1, 0};
    fairness_pattern("busy input", inputs, outputs, 3);

    // The scheduling model's starvation without claims: output 0 grants input 0 every four
    // cycles, output 2 grants input 1 in between, and input 1 is busy at output 0's turns
    reference.clear_longest_wait();
    clear_totals();
    request_rate[0] = 1000;
    request_rate[1] = 1000;
    target[0][0] = OUTSTANDING;
    target[1][0] = OUTSTANDING;
    target[1][2] = OUTSTANDING;
    inputs = '{0, 1, 1, 0};
    outputs = '{0, 0, 2, 0};
    fairness_pattern("model without claims", inputs, outputs, 3);

    // Input 3 for outputs 0, 1 and 2, input 4 for output 0
    reference.clear_longest_wait();
    clear_totals();
    request_rate[3] = 1000;
    request_rate[4] = 1000;
    for (int o = 0; o < 3; o++) target[3][o] = OUTSTANDING;
    target[4][0] = OUTSTANDING;
    inputs = '{3, 3, 3, 4};
    outputs = '{0, 1, 2, 0};
    fairness_pattern("alternating claims", inputs, outputs, 4);

    // Output 2 full with credits trickling, input 10 shared with output 3
    reference.clear_longest_wait();
    clear_totals();
    egress_mode[2] = EGRESS_RANDOM;
    egress_rate[2] = 5;
    egress_target[2] = 1;
    for (int i = 10; i <= 30; i++) request_rate[i] = 1000;
    for (int i = 10; i <= 20; i++) target[i][2] = OUTSTANDING;
    for (int i = 21; i <= 30; i++) target[i][3] = 4;
    target[10][3] = OUTSTANDING;
    target[10][1] = 2;
    inputs = '{10, 10, 21, 0};
    outputs = '{3, 1, 3, 0};
    fairness_pattern("full output", inputs, outputs, 3);

    // Input 20 shared by outputs 1 and 2, seven more inputs on output 1 only. Same-cycle
    // conflicts and claims may move an input of output 1 back by a few grants in its
    // round-robin order, never by a round.
    reference.clear_longest_wait();
    clear_totals();
    gap_output = 1;
    gap_members = '0;
    gap_bound = 8 + 4;
    for (int i = 20; i < 28; i++) begin
      gap_members[i] = 1'b1;
      gap_since[i] = -1;
      request_rate[i] = 1000;
      target[i][1] = OUTSTANDING;
    end
    target[20][2] = OUTSTANDING;
    wait_cycles(2000);
    gap_output = -1;
    stop_requests();
    drain();
    $display("bench: shared input pattern, longest wait %0d cycles, widest round-robin gap %0d grants",
             longest_of(20, 1), gap_widest);
    assert (grant_count[20][1] >= 40 && grant_count[20][2] >= 40)
    else bench_error("shared input pattern starves input 20");

    // Output 2 full for longer than the fairness bound, one credit at a time, while
    // output 3 presses input 10 every four cycles. A claim on input 10 that output 2
    // held while full would keep output 3 from it.
    reference.clear_longest_wait();
    clear_totals();
    egress_mode[2] = EGRESS_WITHHOLD;
    request_rate[10] = 1000;
    request_rate[11] = 1000;
    target[10][2] = OUTSTANDING;
    target[11][2] = OUTSTANDING;
    target[10][3] = OUTSTANDING;
    for (int n = 0; n < 10; n++) begin
      wait_cycles(FAIRNESS_BOUND + 100 + $urandom_range(3, 0));
      egress_mode[2] = EGRESS_BUDGET;
      egress_budget[2] = 1;
    end
    stop_requests();
    drain();
    $display("bench: held claim pattern, longest wait %0d cycles, %0d grants to input 10 on output 3",
             longest_of(10, 3), grant_count[10][3]);
    assert (longest_of(10, 3) <= FAIRNESS_BOUND && grant_count[10][3] >= 500)
    else bench_error("held claim pattern starves input 10 on output 3");
    check_counters();
  endtask

  // Test mode without shift: scan_clk clocks the slice and rst_n bypasses the synchronizer
  task automatic test_testmode();
    logic [31:0] value;
    set_egress(EGRESS_RANDOM, 12, 700);
    uniform_load(1, 4, 400);
    wait_cycles(600);
    read_register(ADDRESS_CELLS_IN, value);
    apply_reset(RESET_CYCLES);
    clear_totals();
    clear_counts();
    mgmt_queue.delete();
    wait_ready();
    wait_cycles(600);
    drain();
    check_counters();
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);
  endtask

  // Wait for the grants that an output is expected to give, in order
  task automatic wait_expected(int o, int limit);
    int start;
    start = cycle;
    while (expect_order[o] && expected_grants[o].size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_error($sformatf("output %0d gives %0d expected grants too late", o, expected_grants[o].size()));
        expected_grants[o].delete();
      end
    end
  endtask

  // A same-cycle conflict moves the priority past its winner, so the previous winner
  // loses the next conflict it takes part in, whatever the order of the targets.
  // Targets are numbered by output, and OUTPUTS stands for the management unit.
  function automatic void check_conflict(int first, int second, int winner);
    if (conflict_winner == first || conflict_winner == second) begin
      assert (winner != conflict_winner)
      else bench_error($sformatf("target %0d wins two conflicts in a row against target %0d",
                                 winner, (winner == first) ? second : first));
    end
    conflict_winner = winner;
  endfunction

  // Two outputs enabled in one write find input 5 waiting, free and unclaimed
  task automatic conflict_outputs(int first, int second, int rounds);
    for (int r = 0; r < rounds; r++) begin
      int start;
      int count_first;
      int count_second;
      write_register(ADDRESS_CONTROL, 32'hF & ~((32'h1 << first) | (32'h1 << second)));
      count_first = grant_count[5][first];
      count_second = grant_count[5][second];
      force_request[5] = first;
      wait_cycles(1);
      force_request[5] = second;
      wait_cycles(10);
      write_register(ADDRESS_CONTROL, 32'hF);
      start = cycle;
      while (grant_count[5][first] == count_first || grant_count[5][second] == count_second) begin
        @(posedge clk);
        if (cycle - start > 200) break;
      end
      assert (grant_count[5][first] == count_first + 1 && grant_count[5][second] == count_second + 1)
      else bench_error($sformatf("outputs %0d and %0d do not both grant input 5 once", first, second));
      check_conflict(first, second, (output_grant_cycle[first] < output_grant_cycle[second]) ? first : second);
      wait_cycles(10);
    end
  endtask

  // Input 0 asks for an output and the management unit in one cycle
  task automatic conflict_mgmt(int o, int rounds);
    for (int r = 0; r < rounds; r++) begin
      int start;
      int count;
      int first_grant;
      logic [7:0] tag;
      logic [7:0] status;
      logic [31:0] value;
      mgmt_manual = 1;
      tag = mgmt_send(OPCODE_READ, ADDRESS_ID, 32'h0, FRAMING_GOOD);
      count = grant_count[0][o];
      force_request[0] = o;
      mgmt_offsets.push_back(0);
      mgmt_arm = 1;
      mgmt_wait(tag, status, value);
      start = cycle;
      while (grant_count[0][o] == count && cycle - start < 100) @(posedge clk);
      assert (grant_count[0][o] == count + 1)
      else bench_error($sformatf("input 0 not granted on output %0d", o));
      first_grant = (output_grant_cycle[o] < mgmt_grant_seen) ? output_grant_cycle[o] : mgmt_grant_seen;
      assert (first_grant == mgmt_base + GRANT_LATENCY)
      else bench_error($sformatf("first of two requests at %0d granted at %0d", mgmt_base, first_grant));
      check_conflict(o, OUTPUTS, (output_grant_cycle[o] < mgmt_grant_seen) ? o : OUTPUTS);
      mgmt_manual = 0;
      wait_cycles(12);
    end
  endtask

  // Output o filled to the given number of cells, with no egress credit left
  task automatic fill_output(int o, int cells);
    int total;
    int start;
    int earlier;
    egress_mode[o] = EGRESS_WITHHOLD;
    wait_cycles(4);
    total = reference.held_credits(o) + cells - reference.held_cells(o);
    earlier = output_grants[o];
    /*verilator unroll_disable*/
    for (int k = 0; k < 44; k++) begin
      int i;
      i = 20 + k;
      request_rate[i] = 1000;
      budget[i][o] = total / 44 + ((k < total % 44) ? 1 : 0);
      target[i][o] = budget[i][o];
      if (budget[i][o] == 0) request_rate[i] = 0;
    end
    start = cycle;
    while (!(output_grants[o] - earlier == total && reference.held_cells(o) == cells && reference.held_credits(o) == 0)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        bench_error($sformatf("output %0d holds %0d cells and %0d credits, expected %0d and none",
                              o, reference.held_cells(o), reference.held_credits(o), cells));
        break;
      end
    end
    stop_requests();
    egress_outstanding[o] = 0;
    wait_cycles(10);
  endtask

  // One free slot on output o, whose round-robin choice is input 10 and whose other
  // requester is input 11. Input 10 asks output helper first, delay cycles before both
  // ask output o, so that o may find it busy. Output o must keep its last slot for input
  // 10 either way, and give input 11 the slot that the next credit frees.
  task automatic last_slot(int o, int helper, int delay);
    int earlier_10;
    int earlier_11;
    earlier_10 = grant_count[10][o];
    earlier_11 = grant_count[11][o];
    force_request[10] = helper;
    wait_cycles(delay);
    force_request[10] = o;
    force_request[11] = o;
    wait_cycles(40);
    assert (grant_count[10][o] == earlier_10 + 1 && grant_count[11][o] == earlier_11)
    else bench_error($sformatf("output %0d with one slot grants input 10 %0d and input 11 %0d times, expected once and never",
                               o, grant_count[10][o] - earlier_10, grant_count[11][o] - earlier_11));
    egress_mode[o] = EGRESS_BUDGET;
    egress_budget[o] = 1;
    wait_cycles(40);
    assert (grant_count[11][o] == earlier_11 + 1)
    else bench_error($sformatf("output %0d does not grant input 11 the freed slot", o));
    egress_budget[o] = 1;
    wait_cycles(40);
    egress_mode[o] = EGRESS_WITHHOLD;
    egress_outstanding[o] = 0;
    assert (reference.held_cells(o) == capacity(o) - 1 && reference.held_credits(o) == 0)
    else bench_error($sformatf("output %0d holds %0d cells and %0d credits after the last-slot case",
                               o, reference.held_cells(o), reference.held_credits(o)));
  endtask

  // Trace of the scheduling-pipeline model at a wait bound of 37 cycles, replayed on
  // inputs 0 and 1. Each entry is one model cycle: the outputs that inputs 0 and 1 ask
  // for, with '-' for none. R is a slot of output 1 returned before the next cycle. The
  // model has two slots per output and returns the slots of outputs 0 and 2 at once, so
  // output 1 starts with two free slots and the others stay empty.
  localparam string MODEL_TRACE = {"20 0- 2- -- 11 0- -1 -- -- -0 10 -- -- R -- 21 -- -- R -- 0- -- -2 -2 -- -- ",
                                   "-- -- -- R -- -- -1 -- -- -- -- -2 R -2 1- R -- 1- -- -- -- -1 -- R R 0- 0- 2- --"};
  localparam int TRACE_CYCLES = 48;

  task automatic model_trace();
    int latency;
    int start;
    int earlier;
    int clock;
    int credit_at [$];
    int first_offset;
    int last_offset;
    int credits_due;
    byte request_of [2][TRACE_CYCLES];

    // Credit to grant on a full output, so that each slot returns before its model cycle
    fill_output(1, capacity(1));
    earlier = grant_count[30][1];
    force_request[30] = 1;
    wait_cycles(20);
    egress_mode[1] = EGRESS_BUDGET;
    egress_budget[1] = 1;
    start = cycle;
    while (grant_count[30][1] == earlier && cycle - start < 100) @(posedge clk);
    latency = output_grant_cycle[1] - credit_cycle[1];
    egress_budget[1] = 2;
    wait_cycles(40);
    egress_mode[1] = EGRESS_WITHHOLD;
    egress_outstanding[1] = 0;
    assert (reference.held_cells(1) == capacity(1) - 2 && reference.held_credits(1) == 0)
    else bench_error($sformatf("output 1 holds %0d cells and %0d credits before the model trace",
                               reference.held_cells(1), reference.held_credits(1)));

    // Input 0 ahead of input 1 on outputs 0 and 2
    force_request[40] = 0;
    wait_cycles(5);
    force_request[40] = 2;
    wait_cycles(10);

    // Requests of model cycle k go out at offset k, a slot before it comes from a credit
    // sent latency cycles ahead of that cycle's grant
    clock = 0;
    for (int k = 0; k < MODEL_TRACE.len(); k++) begin
      byte symbol;
      symbol = MODEL_TRACE[k];
      if (symbol == " ") continue;
      if (symbol == "R") begin
        credit_at.push_back(clock + GRANT_LATENCY - latency);
        continue;
      end
      request_of[0][clock] = symbol;
      request_of[1][clock] = MODEL_TRACE[k + 1];
      k++;
      clock++;
    end
    assert (clock == TRACE_CYCLES)
    else bench_error($sformatf("model trace has %0d cycles", clock));
    first_offset = (credit_at[0] < 0) ? credit_at[0] : 0;
    last_offset = TRACE_CYCLES - 1;
    reference.clear_longest_wait();
    earlier = grant_count[1][0];
    egress_mode[1] = EGRESS_BUDGET;
    egress_budget[1] = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if (offset >= 0) begin
        for (int i = 0; i < 2; i++)
          if (request_of[i][offset] != "-") force_request[i] = int'(request_of[i][offset] - "0");
      end
      credits_due = 0;
      foreach (credit_at[n])
        if (credit_at[n] == offset) credits_due++;
      egress_budget[1] += credits_due;
      wait_cycles(1);
    end
    wait_cycles(200);
    egress_mode[1] = EGRESS_GENEROUS;
    drain();
    $display("bench: model trace, credit to grant %0d cycles, input 1 waits %0d cycles for output 0",
             latency, longest_of(1, 0));
    assert (grant_count[1][0] > earlier && longest_of(1, 0) <= FAIRNESS_BOUND)
    else bench_error("model trace starves input 1 on output 0");
  endtask

  // Same-cycle conflicts, the last slot of each output, and the model's trace
  task automatic test_claims();
    set_egress(EGRESS_GENEROUS, 16, 1000);
    conflict_outputs(1, 2, 4);
    conflict_outputs(2, 3, 3);
    conflict_outputs(1, 3, 3);
    conflict_outputs(3, 1, 2);
    for (int o = 0; o < OUTPUTS; o++) conflict_mgmt(o, 3);
    conflict_outputs(1, 2, 2);

    // The trace starts with the conflict priority past output 3 and the management unit
    conflict_mgmt(3, 1);
    model_trace();
    set_egress(EGRESS_GENEROUS, 16, 1000);

    for (int o = 0; o < OUTPUTS; o++) begin
      int helper;
      helper = (o + 1) % OUTPUTS;
      drain();
      fill_output(o, capacity(o) - 1);
      for (int delay = 1; delay <= 4; delay++) last_slot(o, helper, delay);
      egress_mode[o] = EGRESS_GENEROUS;
    end
    drain();
    check_counters();
  endtask

  // Round-robin searches of one output, each checked grant by grant

  // Two requests in one cycle: the first at every distance from 0 to 62 from every pointer
  // position, the second at a random place behind it that moves the pointer to a position
  // with distances still to try. The next pair arrives as the output decides on the second
  // request of this one.
  task automatic pair_walk(int o);
    logic [INPUTS-1:0] untried [INPUTS];
    int pointer;
    int left;
    /*verilator unroll_disable*/
    for (int p = 0; p < INPUTS; p++) untried[p] = {1'b0, {(INPUTS - 1){1'b1}}};
    left = INPUTS * (INPUTS - 1);
    expected_grants[o].delete();
    force_request[INPUTS - 1] = o;
    expected_grants[o].push_back(INPUTS - 1);
    expect_order[o] = 1;
    wait_expected(o, 100);
    wait_cycles(1);
    pointer = 0;
    while (left > 0 && expect_order[o]) begin
      int distance;
      int first;
      int next;
      int places [$];
      int unfinished [$];
      distance = $urandom_range(INPUTS - 2, 0);
      /*verilator unroll_disable*/
      for (int d = 0; d < INPUTS - 1; d++)
        if (untried[pointer][d]) distance = d;
      if (untried[pointer][distance]) begin
        untried[pointer][distance] = 1'b0;
        left--;
      end
      first = (pointer + distance) % INPUTS;

      // Next pointer, one past the second request
      /*verilator unroll_disable*/
      for (int q = (first + 2) % INPUTS; ; q = (q + 1) % INPUTS) begin
        places.push_back(q);
        if (untried[q] != '0) unfinished.push_back(q);
        if (q == pointer) break;
      end
      next = (unfinished.size() > 0) ? unfinished[$urandom_range(unfinished.size() - 1, 0)] : places[$urandom_range(places.size() - 1, 0)];
      force_request[first] = o;
      force_request[(next + INPUTS - 1) % INPUTS] = o;
      expected_grants[o].push_back(first);
      expected_grants[o].push_back((next + INPUTS - 1) % INPUTS);
      pointer = next;
      wait_cycles(2 * GRANT_SPACING);
    end
    wait_expected(o, 100);
    expect_order[o] = 0;
  endtask

  // Two or three requests in one cycle at random distances from the pointer, which is
  // past the last input granted
  task automatic set_walk(int o, int rounds);
    int pointer;
    expected_grants[o].delete();
    force_request[0] = o;
    expected_grants[o].push_back(0);
    expect_order[o] = 1;
    wait_expected(o, 100);
    pointer = 1;
    for (int r = 0; r < rounds; r++) begin
      int distance [$];
      while (distance.size() < 2 + r % 2) begin
        int d;
        d = $urandom_range(INPUTS - 1, 0);
        if (!(d inside {distance})) distance.push_back(d);
      end
      distance.sort();
      wait_cycles(1);
      foreach (distance[k]) begin
        force_request[(pointer + distance[k]) % INPUTS] = o;
        expected_grants[o].push_back((pointer + distance[k]) % INPUTS);
      end
      pointer = (pointer + distance[distance.size() - 1] + 1) % INPUTS;
      wait_expected(o, 100);
    end
    expect_order[o] = 0;
  endtask

  // Requests of one cycle from a set of inputs at distances from the pointer, some of them
  // granted by the two helper outputs just before, so that they are busy when output o
  // decides. Each round sets the pointer with a grant to the input before it. When the
  // round-robin choice is busy, o claims it and grants the next free requester in the same
  // cycle, then serves the claim, then the rest in round-robin order. Every input is free
  // again by o's second decision.
  task automatic busy_round(int o, int helper_first, int helper_second, int pointer, int distance [$], bit busy [$]);
    int order [$];
    int helpers;
    force_request[(pointer + INPUTS - 1) % INPUTS] = o;
    expected_grants[o].push_back((pointer + INPUTS - 1) % INPUTS);
    wait_cycles(3);
    helpers = 0;
    foreach (distance[k]) begin
      if (!busy[k]) continue;
      force_request[(pointer + distance[k]) % INPUTS] = (helpers == 0) ? helper_first : helper_second;
      helpers++;
    end
    wait_cycles(1);
    foreach (distance[k]) force_request[(pointer + distance[k]) % INPUTS] = o;

    // Expected order
    if (busy[0]) begin
      foreach (distance[k]) begin
        if (!busy[k]) begin
          order.push_back(k);
          break;
        end
      end
      order.push_back(0);
    end
    for (int k = 0; k < distance.size(); k++)
      if (!(k inside {order})) order.push_back(k);
    foreach (order[n]) expected_grants[o].push_back((pointer + distance[order[n]]) % INPUTS);
    wait_expected(o, 100);
    wait_cycles(2);
  endtask

  task automatic busy_walk(int o, int helper_first, int helper_second, int variants);
    expected_grants[o].delete();
    expect_order[o] = 1;
    for (int pointer = 0; pointer < INPUTS; pointer++) begin
      for (int v = 0; v < variants; v++) begin
        int distance [$];
        bit busy [$];
        int members;
        int busy_count;
        members = 2 + v % 3;
        while (distance.size() < members) begin
          int d;
          d = (distance.size() == 0) ? $urandom_range(3, 0) : $urandom_range(INPUTS - 2, 0);
          if (!(d inside {distance})) distance.push_back(d);
        end
        distance.sort();
        busy_count = 0;
        foreach (distance[k]) begin
          busy.push_back((k == 0) ? (v % 4 != 3) : (busy_count < 2 && $urandom_range(2, 0) == 0));
          if (busy[k]) busy_count++;
        end
        busy_round(o, helper_first, helper_second, pointer, distance, busy);
      end
    end
    expect_order[o] = 0;
  endtask

  task automatic test_search();
    set_egress(EGRESS_GENEROUS, 16, 1000);
    for (int o = 0; o < 2; o++) begin
      pair_walk(o);
      set_walk(o, 100);
      busy_walk(o, 2, 3, 4);
      drain();
    end
    check_counters();
  endtask
