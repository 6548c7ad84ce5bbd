`timescale 1ns/1ps
// Self-checking bench of the slice, with the reference model as its scoreboard
module marsala_xbar_tb;
  import marsala_xbar_spec_pkg::*;

  localparam int EGRESS_WITHHOLD = 0;
  localparam int EGRESS_GENEROUS = 1;
  localparam int EGRESS_RANDOM = 2;
  localparam int EGRESS_BUDGET = 3;

  // Framing faults applied to a window
  localparam int FRAMING_GOOD = 0;
  localparam int FRAMING_NO_SOP = 1;
  localparam int FRAMING_EXTRA_SOP = 2;
  localparam int FRAMING_NO_EOP = 3;
  localparam int FRAMING_EARLY_EOP = 4;
  localparam int FRAMING_VALID_GAP = 5;
  localparam int FRAMING_NOT_SENT = 6;
  localparam int FRAMING_LATE_SOP = 7;
  localparam int FRAMING_KINDS = 7;

  localparam int REPLY_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 6000;

  // Clock, reset and run options
  real period_ns = 1.0;
  int seed = 1;
  string test_name = "workload";
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int cycle_limit = 200000;
  int bench_errors = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Slice ports
  logic [INPUTS-1:0] req_valid = '0;
  logic [2*INPUTS-1:0] req_port = '0;
  logic req_mgmt = 1'b0;
  logic [INPUTS-1:0] gnt_valid;
  logic [2*INPUTS-1:0] gnt_port;
  logic gnt_mgmt;
  logic [64*INPUTS-1:0] ing_data = '0;
  logic [INPUTS-1:0] ing_valid = '0;
  logic [INPUTS-1:0] ing_sop = '0;
  logic [INPUTS-1:0] ing_eop = '0;
  logic [INPUTS-1:0] ing_credit;
  logic ing_ready;
  logic [64*OUTPUTS-1:0] egr_data;
  logic [OUTPUTS-1:0] egr_valid;
  logic [OUTPUTS-1:0] egr_sop;
  logic [OUTPUTS-1:0] egr_eop;
  logic egr_mgmt;
  logic [OUTPUTS-1:0] egr_credit = '0;
  logic egr_ready;
  logic test_mode = 1'b0;
  wire scan_clk = test_mode & clk;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  marsala_xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_port(req_port),
    .req_mgmt(req_mgmt),
    .gnt_valid(gnt_valid),
    .gnt_port(gnt_port),
    .gnt_mgmt(gnt_mgmt),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_credit(ing_credit),
    .ing_ready(ing_ready),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_mgmt(egr_mgmt),
    .egr_credit(egr_credit),
    .egr_ready(egr_ready)
  );

  xbar_reference reference (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_port(req_port),
    .req_mgmt(req_mgmt),
    .gnt_valid(gnt_valid),
    .gnt_port(gnt_port),
    .gnt_mgmt(gnt_mgmt),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_credit(ing_credit),
    .ing_ready(ing_ready),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_mgmt(egr_mgmt),
    .egr_credit(egr_credit),
    .egr_ready(egr_ready)
  );

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int per_mille);
    return per_mille >= 1000 || int'($urandom_range(999, 0)) < per_mille;
  endfunction

  // Neighbour reaction to ready
  // A neighbour keeps sending for neighbour_delay cycles after ready falls, then drops its
  // state and stays silent until ready rises.
  int neighbour_delay = 1;
  int ingress_low = 0;
  int egress_low = 0;
  bit ingress_silent = 0;
  bit egress_silent = 0;
  int reset_epoch = 0;
  int stale_request_input = -1;
  bit stale_credit = 0;

  // Ingress drivers
  int sent_pending [INPUTS][OUTPUTS];
  int target [INPUTS][OUTPUTS];
  int budget [INPUTS][OUTPUTS];
  int request_rate [INPUTS];
  int force_request [INPUTS];
  int frame_error [INPUTS];
  bit stray_request [INPUTS];
  logic [15:0] cell_sequence [INPUTS];
  bit window_used [INPUTS][2];
  int window_start [INPUTS][2];
  logic [63:0] window_beat [INPUTS][2][BEATS];
  logic [BEATS-1:0] window_valid [INPUTS][2];
  logic [BEATS-1:0] window_sop [INPUTS][2];
  logic [BEATS-1:0] window_eop [INPUTS][2];
  int grant_count [INPUTS][OUTPUTS];
  int output_grants [OUTPUTS];
  int good_cells [OUTPUTS];
  int bad_cells [OUTPUTS];

  // Egress models
  int egress_mode [OUTPUTS];
  int egress_target [OUTPUTS];
  int egress_rate [OUTPUTS];
  int egress_budget [OUTPUTS];
  int egress_outstanding [OUTPUTS];
  int cells_out [OUTPUTS];
  int egress_beat [OUTPUTS];

  // Management driver
  typedef struct packed {
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [7:0] address;
    logic [31:0] data;
    logic [7:0] framing;
    logic noise;
  } mgmt_command_t;

  mgmt_command_t mgmt_queue [$];
  bit mgmt_requested = 0;
  bit mgmt_extra = 0;
  logic [7:0] next_tag = 8'h0;
  bit reply_seen [256];
  logic [7:0] reply_status [256];
  logic [31:0] reply_value [256];
  logic [7:0] reply_tag = 8'h0;
  int replies_out = 0;
  int mgmt_drops_sent = 0;

  // Management requests at chosen cycles
  // With mgmt_manual set, req_mgmt is sent only at the offsets in mgmt_offsets, counted
  // from the cycle after mgmt_arm is set.
  bit mgmt_manual = 0;
  bit mgmt_arm = 0;
  int mgmt_offsets [$];
  int mgmt_pulses [$];
  int mgmt_base = 0;
  int mgmt_grant_seen = -1;

  // Grant order and conflicts
  int output_grant_cycle [OUTPUTS];
  int credit_cycle [OUTPUTS];
  int expected_grants [OUTPUTS][$];
  bit expect_order [OUTPUTS];
  int conflict_winner = -1;

  // Throughput window
  bit measuring = 0;
  int measure_cells [OUTPUTS];
  int measure_cycles = 0;

  initial begin
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 0;
      force_request[i] = -1;
      frame_error[i] = FRAMING_GOOD;
      stray_request[i] = 0;
      cell_sequence[i] = 16'h0;
      for (int o = 0; o < OUTPUTS; o++) begin
        sent_pending[i][o] = 0;
        target[i][o] = 0;
        budget[i][o] = -1;
        grant_count[i][o] = 0;
      end
      for (int e = 0; e < 2; e++) window_used[i][e] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      egress_mode[o] = EGRESS_WITHHOLD;
      egress_target[o] = 16;
      egress_rate[o] = 1000;
      egress_budget[o] = 0;
      egress_outstanding[o] = 0;
      cells_out[o] = 0;
      egress_beat[o] = 0;
      output_grants[o] = 0;
      output_grant_cycle[o] = -1;
      credit_cycle[o] = -1;
      expect_order[o] = 0;
      good_cells[o] = 0;
      bad_cells[o] = 0;
      measure_cells[o] = 0;
    end
    /*verilator unroll_disable*/
    for (int t = 0; t < 256; t++) begin
      reply_seen[t] = 0;
      reply_status[t] = 8'h0;
      reply_value[t] = 32'h0;
    end
  end

  // Ready reactions
  function automatic void drop_ingress_state();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < OUTPUTS; o++) sent_pending[i][o] = 0;
      for (int e = 0; e < 2; e++) window_used[i][e] = 0;
    end
    mgmt_requested = 0;
    reset_epoch++;
  endfunction

  function automatic void ready_reactions();
    if (!ing_ready) begin
      ingress_low++;
      if (ingress_low > neighbour_delay && !ingress_silent) begin
        ingress_silent = 1;
        drop_ingress_state();
      end
    end else begin
      ingress_low = 0;
      ingress_silent = 0;
    end
    if (!egr_ready) begin
      egress_low++;
      if (egress_low > neighbour_delay && !egress_silent) begin
        egress_silent = 1;
        for (int o = 0; o < OUTPUTS; o++) begin
          egress_outstanding[o] = 0;
          egress_beat[o] = 0;
        end
      end
    end else begin
      egress_low = 0;
      egress_silent = 0;
    end
  endfunction

  // Windows
  function automatic int free_window(int i);
    int e;
    e = window_used[i][0] ? 1 : 0;
    if (window_used[i][e]) bench_error($sformatf("input %0d has two windows pending", i));
    return e;
  endfunction

  function automatic void apply_framing(int i, int e, int framing);
    window_valid[i][e] = 4'b1111;
    window_sop[i][e] = 4'b0001;
    window_eop[i][e] = 4'b1000;
    case (framing)
      FRAMING_NO_SOP: window_sop[i][e] = 4'b0000;
      FRAMING_EXTRA_SOP: window_sop[i][e] = 4'b0101;
      FRAMING_NO_EOP: window_eop[i][e] = 4'b0000;
      FRAMING_EARLY_EOP: window_eop[i][e] = 4'b1010;
      FRAMING_VALID_GAP: window_valid[i][e] = 4'b1101;
      FRAMING_NOT_SENT: begin
        window_valid[i][e] = 4'b0000;
        window_sop[i][e] = 4'b0000;
        window_eop[i][e] = 4'b0000;
      end
      FRAMING_LATE_SOP: window_sop[i][e] = 4'b0010;
      default: ;
    endcase
  endfunction

  function automatic void data_window(int i, int o, int start);
    int e;
    int framing;
    e = free_window(i);
    window_used[i][e] = 1;
    window_start[i][e] = start;
    for (int k = 0; k < BEATS; k++)
      window_beat[i][e][k] = {8'(i), 6'(o), 2'(k), cell_sequence[i], $urandom};
    cell_sequence[i]++;
    framing = frame_error[i];
    frame_error[i] = FRAMING_GOOD;
    apply_framing(i, e, framing);
    if (framing == FRAMING_GOOD) good_cells[o]++;
    else bad_cells[o]++;
  endfunction

  function automatic void command_window(int start);
    int e;
    mgmt_command_t command;
    e = free_window(0);
    window_used[0][e] = 1;
    window_start[0][e] = start;
    if (mgmt_queue.size() == 0) begin
      bench_error("management grant with no command to send");
      command = '0;
    end else begin
      command = mgmt_queue.pop_front();
    end
    window_beat[0][e][0] = {command.opcode, command.tag, 40'h0, command.address};
    window_beat[0][e][1] = {32'h0, command.data};

    // Bits that the command table does not name
    if (command.noise) begin
      window_beat[0][e][0][47:8] = {8'($urandom), $urandom};
      window_beat[0][e][1][63:32] = $urandom;
    end
    window_beat[0][e][2] = {$urandom, $urandom};
    window_beat[0][e][3] = {$urandom, $urandom};
    apply_framing(0, e, int'(command.framing));
    if (command.framing != 0) mgmt_drops_sent++;
  endfunction

  // Round-robin order of one output
  logic [INPUTS-1:0] rr_members = '0;
  int rr_output = -1;
  int rr_previous = -1;
  int rr_direction = 0;
  int rr_grants = 0;

  function automatic int next_member(int from, int direction);
    int i;
    i = from;
    /*verilator unroll_disable*/
    for (int k = 0; k < INPUTS; k++) begin
      i = (i + direction + INPUTS) % INPUTS;
      if (rr_members[i]) return i;
    end
    return -1;
  endfunction

  function automatic void check_round_robin(int i);
    rr_grants++;
    if (rr_previous >= 0) begin
      if (rr_direction == 0) begin
        if (i == next_member(rr_previous, 1)) rr_direction = 1;
        else if (i == next_member(rr_previous, -1)) rr_direction = -1;
      end
      assert (rr_direction != 0 && i == next_member(rr_previous, rr_direction))
      else bench_error($sformatf("output %0d grants input %0d after input %0d, out of round-robin order", rr_output, i, rr_previous));
    end
    rr_previous = i;
  endfunction

  // Round-robin gap of one output: grants to others between two grants of an input
  logic [INPUTS-1:0] gap_members = '0;
  int gap_output = -1;
  int gap_bound = 0;
  int gap_widest = 0;
  int gap_since [INPUTS];

  function automatic void check_gap(int i);
    /*verilator unroll_disable*/
    for (int m = 0; m < INPUTS; m++)
      if (gap_members[m] && m != i && gap_since[m] >= 0) gap_since[m]++;
    if (!gap_members[i]) return;
    if (gap_since[i] > gap_widest) gap_widest = gap_since[i];
    assert (gap_since[i] <= gap_bound)
    else bench_error($sformatf("output %0d grants input %0d after %0d grants to others", gap_output, i, gap_since[i]));
    gap_since[i] = 0;
  endfunction

  // Grants of an output in the order the test expects
  function automatic void check_expected(int o, int i);
    int e;
    if (expected_grants[o].size() == 0) begin
      bench_error($sformatf("output %0d grants input %0d, no grant expected", o, i));
      expect_order[o] = 0;
      return;
    end
    e = expected_grants[o].pop_front();
    if (i != e) begin
      bench_error($sformatf("output %0d grants input %0d, expected input %0d", o, i, e));
      expected_grants[o].delete();
      expect_order[o] = 0;
    end
  endfunction

  // Grants seen in this cycle
  function automatic void observe_grants(int c);
    if (ingress_silent) return;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      int o;
      if (!gnt_valid[i]) continue;
      o = int'(gnt_port[2*i +: 2]);
      if (sent_pending[i][o] > 0) sent_pending[i][o]--;
      grant_count[i][o]++;
      output_grants[o]++;
      output_grant_cycle[o] = c;
      if (expect_order[o]) check_expected(o, i);
      if (o == rr_output) check_round_robin(i);
      if (o == gap_output) check_gap(i);
      data_window(i, o, c + GRANT_LAG);
    end
    if (gnt_mgmt) begin
      mgmt_requested = 0;
      mgmt_grant_seen = c;
      command_window(c + GRANT_LAG);
    end
  endfunction

  // Egress beats seen in this cycle
  function automatic void observe_egress(int c);
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [63:0] data;
      if (!egr_valid[o]) begin
        egress_beat[o] = 0;
        continue;
      end
      data = egr_data[64*o +: 64];
      if (egr_sop[o]) begin
        egress_beat[o] = 0;
        if (egress_outstanding[o] > 0) egress_outstanding[o]--;
        if (o == 0 && egr_mgmt) begin
          reply_tag = data[55:48];
          reply_status[reply_tag] = data[47:40];
          replies_out++;
        end else begin
          cells_out[o]++;
          if (measuring) measure_cells[o]++;
        end
      end
      if (o == 0 && egr_mgmt && egress_beat[o] == 1) begin
        reply_value[reply_tag] = data[31:0];
        reply_seen[reply_tag] = 1;
      end
      egress_beat[o]++;
    end
    if (measuring) measure_cycles++;
  endfunction

  // Requests for this cycle
  function automatic void drive_requests();
    req_valid = '0;
    req_port = '0;
    req_mgmt = 1'b0;
    if (ingress_silent) return;
    if (!ing_ready && ingress_low == neighbour_delay && stale_request_input >= 0) begin
      req_valid[stale_request_input] = 1'b1;
      req_port[2*stale_request_input +: 2] = 2'($urandom_range(OUTPUTS - 1, 0));
      req_mgmt = 1'b1;
      return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      int choices [OUTPUTS];
      int count;
      int o;
      if (force_request[i] >= 0) begin
        req_valid[i] = 1'b1;
        req_port[2*i +: 2] = 2'(force_request[i]);
        force_request[i] = -1;
        continue;
      end
      if (request_rate[i] == 0 || !chance(request_rate[i])) continue;
      count = 0;
      for (int p = 0; p < OUTPUTS; p++) begin
        if (sent_pending[i][p] < target[i][p] && budget[i][p] != 0 && (ing_ready || budget[i][p] < 0)) begin
          choices[count] = p;
          count++;
        end
      end
      if (count == 0) continue;
      o = choices[$urandom_range(count - 1, 0)];
      req_valid[i] = 1'b1;
      req_port[2*i +: 2] = 2'(o);
      sent_pending[i][o]++;
      if (budget[i][o] > 0) budget[i][o]--;
    end
    if (mgmt_arm) begin
      mgmt_arm = 0;
      mgmt_base = cycle;
      foreach (mgmt_offsets[k]) mgmt_pulses.push_back(cycle + mgmt_offsets[k]);
      mgmt_offsets.delete();
    end
    if (mgmt_pulses.size() > 0 && mgmt_pulses[0] == cycle) begin
      void'(mgmt_pulses.pop_front());
      req_mgmt = 1'b1;
    end
    if (mgmt_manual) return;
    if ((!mgmt_requested && mgmt_queue.size() > 0) || mgmt_extra) begin
      req_mgmt = 1'b1;
      if (!mgmt_requested) mgmt_requested = 1;
      else mgmt_extra = 0;
    end
  endfunction

  // Beats for this cycle
  function automatic void drive_beats(int c);
    ing_valid = '0;
    ing_sop = '0;
    ing_eop = '0;
    if (ingress_silent) return;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      bit covered;
      covered = 0;
      for (int e = 0; e < 2; e++) begin
        int k;
        if (!window_used[i][e]) continue;
        k = c - window_start[i][e];
        if (k < 0 || k >= BEATS) continue;
        covered = 1;
        ing_data[64*i +: 64] = window_beat[i][e][k];
        ing_valid[i] = window_valid[i][e][k];
        ing_sop[i] = window_sop[i][e][k];
        ing_eop[i] = window_eop[i][e][k];
        if (k == BEATS - 1) window_used[i][e] = 0;
      end
      if (!covered && stray_request[i]) begin
        bit busy;
        busy = 0;
        for (int e = 0; e < 2; e++)
          if (window_used[i][e]) busy = 1;
        if (!busy) begin
          stray_request[i] = 0;
          ing_data[64*i +: 64] = {$urandom, $urandom};
          ing_valid[i] = 1'b1;
          ing_sop[i] = 1'b1;
        end
      end
    end
  endfunction

  // Egress credits for this cycle
  function automatic void drive_credits();
    egr_credit = '0;
    if (egress_silent) return;
    if (!egr_ready && egress_low == neighbour_delay && stale_credit) begin
      egr_credit = '1;
      return;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      bit give;
      case (egress_mode[o])
        EGRESS_GENEROUS: give = egress_outstanding[o] < egress_target[o];
        EGRESS_RANDOM: give = egress_outstanding[o] < egress_target[o] && chance(egress_rate[o]);
        EGRESS_BUDGET: give = egress_budget[o] > 0 && egr_ready;
        default: give = 0;
      endcase
      if (give) begin
        egr_credit[o] = 1'b1;
        credit_cycle[o] = cycle;
        if (egress_mode[o] == EGRESS_BUDGET) egress_budget[o]--;
        if (egress_outstanding[o] < EGRESS_CREDITS_MAX) egress_outstanding[o]++;
      end
    end
  endfunction

  // Outputs mean nothing until reset has acted and ready has risen
  bit reset_seen = 0;
  bit booted = 0;

  // Transfers driven in the first cycle with ready at 1
  bit ready_before = 0;
  bit first_ready_request = 0;
  bit first_ready_mgmt = 0;
  bit first_ready_credit = 0;

  always @(negedge clk) begin
    if (!rst_n) reset_seen = 1;
    if (reset_seen && rst_n && ing_ready && egr_ready) booted = 1;
    ready_reactions();
    if (booted) begin
      observe_grants(cycle);
      observe_egress(cycle);
    end
    drive_requests();
    drive_beats(cycle);
    drive_credits();
    if (ing_ready && !ready_before) begin
      first_ready_request = req_valid != '0;
      first_ready_mgmt = req_mgmt;
      first_ready_credit = egr_credit != '0;
    end
    ready_before = ing_ready;
  end

  // Stimulus helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!(ing_ready && egr_ready)) begin
      @(posedge clk);
      if (cycle - start > 100) begin
        bench_error("ready does not rise");
        return;
      end
    end
  endtask

  task automatic apply_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void stop_requests();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = 0;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = 0;
        budget[i][o] = -1;
      end
    end
  endfunction

  function automatic void uniform_load(int depth_low, int depth_high, int rate);
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      request_rate[i] = rate;
      for (int o = 0; o < OUTPUTS; o++) begin
        target[i][o] = $urandom_range(depth_high, depth_low);
        budget[i][o] = -1;
      end
    end
  endfunction

  function automatic void set_egress(int mode, int credits, int rate);
    for (int o = 0; o < OUTPUTS; o++) begin
      egress_mode[o] = mode;
      egress_target[o] = credits;
      egress_rate[o] = rate;
    end
  endfunction

  function automatic int capacity(int o);
    return (o == 0) ? SLOTS - REPLY_SLOTS : SLOTS;
  endfunction

  // Management commands
  function automatic logic [7:0] mgmt_send(logic [7:0] opcode, logic [7:0] address, logic [31:0] data, int framing);
    mgmt_command_t command;
    command.opcode = opcode;
    command.tag = next_tag;
    command.address = address;
    command.data = data;
    command.framing = 8'(framing);
    command.noise = 1'($urandom_range(1, 0));
    reply_seen[next_tag] = 0;
    mgmt_queue.push_back(command);
    next_tag++;
    return command.tag;
  endfunction

  task automatic mgmt_wait(logic [7:0] tag, output logic [7:0] status, output logic [31:0] value);
    int start;
    int epoch;
    start = cycle;
    epoch = reset_epoch;
    while (!reply_seen[tag]) begin
      @(posedge clk);
      if (reset_epoch != epoch) begin
        status = 8'hFF;
        value = 32'h0;
        return;
      end
      if (cycle - start > REPLY_TIMEOUT) begin
        bench_error($sformatf("no reply for command tag %0h", tag));
        status = 8'hFF;
        value = 32'h0;
        return;
      end
    end
    status = reply_status[tag];
    value = reply_value[tag];
  endtask

  task automatic mgmt_access(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] value);
    logic [7:0] tag;
    tag = mgmt_send(opcode, address, data, FRAMING_GOOD);
    mgmt_wait(tag, status, value);
  endtask

  task automatic expect_access(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                               logic [7:0] status_expected, logic [31:0] value_expected);
    logic [7:0] status;
    logic [31:0] value;
    mgmt_access(opcode, address, data, status, value);
    assert (status == status_expected && value == value_expected)
    else bench_error($sformatf("command %02h at %02h gives status %02h value %08h, expected %02h %08h",
                               opcode, address, status, value, status_expected, value_expected));
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] value_expected);
    expect_access(OPCODE_READ, address, 32'h0, STATUS_DONE, value_expected);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    mgmt_access(OPCODE_WRITE, address, data, status, value);
    assert (status == STATUS_DONE)
    else bench_error($sformatf("write of %08h to %02h gives status %02h", data, address, status));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    mgmt_access(OPCODE_READ, address, 32'h0, status, value);
    assert (status == STATUS_DONE)
    else bench_error($sformatf("read of %02h gives status %02h", address, status));
  endtask

  // Every register read once; the model checks each value against its own count
  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 0; a <= int'(ADDRESS_PROTOCOL_ERRORS); a++) read_register(8'(a), value);
    for (int a = int'(ADDRESS_CELLS_IN); a <= int'(ADDRESS_MGMT_DROPS); a++) read_register(8'(a), value);
  endtask

  // Quiet slice, then counters against the bench's own totals
  task automatic drain();
    int start;
    int quiet;
    stop_requests();
    for (int o = 0; o < OUTPUTS; o++) begin
      egress_mode[o] = EGRESS_GENEROUS;
      if (egress_target[o] < 8) egress_target[o] = 8;
    end
    start = cycle;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (reference.idle() && mgmt_queue.size() == 0 && !mgmt_requested) ? quiet + 1 : 0;
      if (cycle - start > DRAIN_TIMEOUT) begin
        bench_error("slice does not drain");
        reference.check_drained();
        return;
      end
    end
  endtask

  task automatic check_counters();
    for (int o = 0; o < OUTPUTS; o++) begin
      expect_read(ADDRESS_CELLS_IN + 8'(o), 32'(good_cells[o]));
      expect_read(ADDRESS_CELLS_OUT + 8'(o), 32'(cells_out[o]));
      expect_read(ADDRESS_DROPS + 8'(o), 32'(bad_cells[o]));
    end
    expect_read(ADDRESS_MGMT_DROPS, 32'(mgmt_drops_sent));
  endtask

  // Grant statistics of one test step
  function automatic void clear_totals();
    for (int o = 0; o < OUTPUTS; o++) begin
      output_grants[o] = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < INPUTS; i++) grant_count[i][o] = 0;
    end
  endfunction

  // Totals that the slice's counters hold since its last reset
  function automatic void clear_counts();
    for (int o = 0; o < OUTPUTS; o++) begin
      good_cells[o] = 0;
      bad_cells[o] = 0;
      cells_out[o] = 0;
    end
    mgmt_drops_sent = 0;
  endfunction

  // Isolated requests, each checked by the model for exact GRANT_LATENCY
  task automatic latency_probes();
    int earlier;
    int sent;
    logic [7:0] tag;
    logic [7:0] status;
    logic [31:0] value;
    earlier = reference.probes_checked;
    sent = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int n = 0; n < 3; n++) begin
        int i;
        i = (n == 0) ? o : $urandom_range(INPUTS - 1, 0);
        wait_cycles(24);
        force_request[i] = o;
        sent++;
      end
    end
    wait_cycles(24);
    tag = mgmt_send(OPCODE_READ, ADDRESS_ID, 32'h0, FRAMING_GOOD);
    sent++;
    mgmt_wait(tag, status, value);
    wait_cycles(24);
    assert (reference.probes_checked - earlier == sent)
    else bench_error($sformatf("%0d of %0d latency probes checked", reference.probes_checked - earlier, sent));
  endtask

  task automatic finish_run();
    wait_cycles(20);
    reference.check_drained();
    reference.report();
    $display("bench: %0d cycles, %0d cells out, %0d replies", cycle, cells_out[0] + cells_out[1] + cells_out[2] + cells_out[3], replies_out);
    if (reference.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "marsala_xbar_tests.svh"

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));

    // In test mode the bench clock is scan_clk at its own period
    if (test_name == "testmode") begin
      period_ns = 10.0;
      test_mode = 1'b1;
    end
    $display("bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    rst_n = 1'b0;
    repeat ((test_name == "reset") ? RESET_CYCLES : RESET_CYCLES + 4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    case (test_name)
      "workload": test_workload();
      "hotspot": test_hotspot();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "errors": test_errors();
      "disable": test_disable();
      "reset": test_reset();
      "fairness": test_fairness();
      "testmode": test_testmode();
      "claims": test_claims();
      "search": test_search();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
