// Reference model of the slice, checking the interface specification from the pins
//
// The model cannot know which input a scheduler picks, so it follows every request, grant,
// window, cell, credit and command as seen on the pins and checks each stated rule. Where
// the pins leave an internal moment open (a command's execution, a counter's update), the
// expected value is an interval that closes when the slice is quiet.
module xbar_reference
  import marsala_xbar_spec_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic [INPUTS-1:0] req_valid,
  input logic [2*INPUTS-1:0] req_port,
  input logic req_mgmt,
  input logic [INPUTS-1:0] gnt_valid,
  input logic [2*INPUTS-1:0] gnt_port,
  input logic gnt_mgmt,
  input logic [64*INPUTS-1:0] ing_data,
  input logic [INPUTS-1:0] ing_valid,
  input logic [INPUTS-1:0] ing_sop,
  input logic [INPUTS-1:0] ing_eop,
  input logic [INPUTS-1:0] ing_credit,
  input logic ing_ready,
  input logic [64*OUTPUTS-1:0] egr_data,
  input logic [OUTPUTS-1:0] egr_valid,
  input logic [OUTPUTS-1:0] egr_sop,
  input logic [OUTPUTS-1:0] egr_eop,
  input logic egr_mgmt,
  input logic [OUTPUTS-1:0] egr_credit,
  input logic egr_ready
);

  // Observation margins
  // The specification fixes pin-to-pin latencies only. These bound the internal delays that
  // the pins cannot show, and are wide enough for any pipeline the plan allows.
  localparam int EVENT_DELAY = 8;
  localparam int SNAPSHOT_MARGIN = 8;
  localparam int SNAPSHOT_DEPTH = 32;
  localparam int CREDIT_GUARD = 6;
  localparam int STORED_AGE = 16;
  localparam int CREDIT_AGE = 8;
  localparam int CELL_POOL = 1024;
  localparam int ERROR_LIMIT = 20;

  // Counter table
  localparam int COUNT_CELLS_IN = 0;
  localparam int COUNT_CELLS_OUT = 4;
  localparam int COUNT_DROPS = 8;
  localparam int COUNT_MGMT_DROPS = 12;
  localparam int COUNT_PROTOCOL_LOW = 13;
  localparam int COUNT_PROTOCOL_HIGH = 14;
  localparam int COUNTERS = 15;

  typedef enum int {
    PHASE_BOOT,
    PHASE_RESET,
    PHASE_WAIT_READY,
    PHASE_RUN
  } phase_t;

  typedef enum int {
    VALUE_EXACT,
    VALUE_COUNTER,
    VALUE_FLAGS
  } value_kind_t;

  typedef struct packed {
    int window_end;
    int reply_start;
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [7:0] address;
    logic [31:0] write_data;
    logic [7:0] status;
    logic [31:0] value;
    int kind;
    int counter;
    int lower;
    logic [FLAG_COUNT-1:0] clear_mask;
    logic [63:0] observed;
  } command_t;

  // Sampled outputs
  // Outputs are taken at the falling edge, where every register of the slice has settled,
  // and inputs at the rising edge, where the bench has held them since the falling edge.
  logic [INPUTS-1:0] seen_gnt_valid;
  logic [2*INPUTS-1:0] seen_gnt_port;
  logic seen_gnt_mgmt;
  logic [INPUTS-1:0] seen_ing_credit;
  logic seen_ing_ready;
  logic [64*OUTPUTS-1:0] seen_egr_data;
  logic [OUTPUTS-1:0] seen_egr_valid;
  logic [OUTPUTS-1:0] seen_egr_sop;
  logic [OUTPUTS-1:0] seen_egr_eop;
  logic seen_egr_mgmt;
  logic seen_egr_ready;

  always @(negedge clk) begin
    seen_gnt_valid = gnt_valid;
    seen_gnt_port = gnt_port;
    seen_gnt_mgmt = gnt_mgmt;
    seen_ing_credit = ing_credit;
    seen_ing_ready = ing_ready;
    seen_egr_data = egr_data;
    seen_egr_valid = egr_valid;
    seen_egr_sop = egr_sop;
    seen_egr_eop = egr_eop;
    seen_egr_mgmt = egr_mgmt;
    seen_egr_ready = egr_ready;
  end

  // Reset and ready
  int cycle = 0;
  int errors = 0;
  phase_t phase = PHASE_BOOT;
  logic checking = 1'b0;
  int reset_start = 0;
  int reset_release = 0;
  int ready_fall = 0;
  bit ready_fell = 0;
  bit boot_reset = 0;
  bit ready_high_at_reset = 0;
  bit ready_late_reported = 0;
  int last_ready_delay = 0;

  // Requests
  int pending_time [INPUTS][OUTPUTS][$];
  int total_pending = 0;
  bit mgmt_pending = 0;
  int mgmt_request_time = 0;

  // Requests that find OUTSTANDING of their pair waiting, decided GRANT_LATENCY later
  int undecided_time [INPUTS][OUTPUTS][$];
  int total_undecided = 0;
  int last_pair_grant [INPUTS][OUTPUTS];
  int last_pair_drop [INPUTS][OUTPUTS];

  // Grants and ingress credits
  int last_input_grant [INPUTS];
  int last_output_grant [OUTPUTS];
  int last_any_grant = 0;
  int last_mgmt_grant = 0;
  logic [INPUTS-1:0] credit_due [16];

  // Windows, two per input since a grant may come while the previous window runs
  bit window_used [INPUTS][2];
  int window_start [INPUTS][2];
  bit window_mgmt [INPUTS][2];
  int window_cell [INPUTS][2];
  logic [63:0] window_beat [INPUTS][2][BEATS];
  logic [BEATS-1:0] window_valid [INPUTS][2];
  logic [BEATS-1:0] window_sop [INPUTS][2];
  logic [BEATS-1:0] window_eop [INPUTS][2];
  int windows_open = 0;
  bit mgmt_window_open = 0;

  // Cells in flight
  int cell_input [CELL_POOL];
  int cell_output [CELL_POOL];
  int cell_grant [CELL_POOL];
  logic [63:0] cell_beat [CELL_POOL][BEATS];
  bit cell_live [CELL_POOL];
  int next_cell = 0;
  int out_queue [OUTPUTS][$];
  int data_occupancy [OUTPUTS];

  // Egress
  int egress_beat [OUTPUTS];
  int egress_cell [OUTPUTS];
  bit egress_reply = 0;
  command_t current_reply;
  int credit_queue [OUTPUTS][$];
  int credit_guard [OUTPUTS];
  int liveness_reported [OUTPUTS];

  // Management
  command_t reply_queue [$];
  command_t check_queue [$];
  logic [OUTPUTS-1:0] control_bits = 4'hF;
  logic [31:0] scratch = 32'h0;
  bit grant_forbidden [OUTPUTS];
  int control_writes_in_flight = 0;

  // Counters and flags
  int counts [COUNTERS];
  int snapshot [SNAPSHOT_DEPTH][COUNTERS];
  int last_protocol_event = -1000;
  int flag_events [FLAG_COUNT][$];
  int flag_last [FLAG_COUNT];
  bit clear_seen [FLAG_COUNT];
  int clear_window_end [FLAG_COUNT];
  int clear_reply [FLAG_COUNT];

  // Fairness
  int wait_cycles [INPUTS][OUTPUTS];
  int longest_wait [INPUTS][OUTPUTS];
  int longest_wait_all = 0;

  // Uncontended latency probe
  bit probe_active = 0;
  int probe_time = 0;
  int probe_input = 0;
  int probe_output = 0;
  int probe_grant = 0;

  // Statistics
  int requests_accepted = 0;
  int requests_dropped = 0;
  int limit_accepted = 0;
  int limit_dropped = 0;
  int limit_accepted_pair [INPUTS][OUTPUTS];
  int drop_cycles = 0;
  int last_drop_cycle = -1000;
  int mgmt_requests = 0;
  int grants_seen = 0;
  int mgmt_grants = 0;
  int cells_written = 0;
  int cells_dropped = 0;
  int cells_delivered = 0;
  int replies_checked = 0;
  int commands_dropped = 0;
  int credits_accepted = 0;
  int credits_dropped = 0;
  int ingress_credits = 0;
  int stray_beats = 0;
  int probes_checked = 0;
  int resets_seen = 0;
  int value_checks = 0;
  int status_counts [4];

  // Error reporting
  function automatic void report_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // State after reset
  function automatic void clear_state();
    total_pending = 0;
    total_undecided = 0;
    mgmt_pending = 0;
    last_any_grant = -1000;
    last_mgmt_grant = -1000;
    windows_open = 0;
    mgmt_window_open = 0;
    egress_reply = 0;
    control_bits = 4'hF;
    scratch = 32'h0;
    control_writes_in_flight = 0;
    last_protocol_event = -1000;
    probe_active = 0;
    reply_queue.delete();
    check_queue.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      last_input_grant[i] = -1000;
      for (int o = 0; o < OUTPUTS; o++) begin
        pending_time[i][o].delete();
        undecided_time[i][o].delete();
        last_pair_grant[i][o] = -1000;
        last_pair_drop[i][o] = -1000;
        wait_cycles[i][o] = 0;
      end
      for (int e = 0; e < 2; e++) window_used[i][e] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      last_output_grant[o] = -1000;
      out_queue[o].delete();
      data_occupancy[o] = 0;
      egress_beat[o] = 0;
      egress_cell[o] = -1;
      credit_queue[o].delete();
      credit_guard[o] = -1000;
      grant_forbidden[o] = 0;
      liveness_reported[o] = -1;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) credit_due[k] = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < CELL_POOL; k++) cell_live[k] = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < COUNTERS; k++) begin
      counts[k] = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < SNAPSHOT_DEPTH; s++) snapshot[s][k] = 0;
    end
    for (int b = 0; b < FLAG_COUNT; b++) begin
      flag_events[b].delete();
      flag_last[b] = -1000;
      clear_seen[b] = 0;
    end
  endfunction

  initial begin
    clear_state();
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++) begin
        longest_wait[i][o] = 0;
        limit_accepted_pair[i][o] = 0;
      end
    for (int s = 0; s < 4; s++) status_counts[s] = 0;
  end

  // Flags and the protocol error count
  // Two events closer than EVENT_DELAY may be raised in one internal cycle, so the lower
  // bound of PROTOCOL_ERRORS counts only events that are that far apart.
  function automatic void raise_flag(int flag, int c);
    if (flag_last[flag] == c) return;
    flag_last[flag] = c;
    flag_events[flag].push_back(c);
    counts[COUNT_PROTOCOL_HIGH]++;
    if (c >= last_protocol_event + EVENT_DELAY) counts[COUNT_PROTOCOL_LOW]++;
    if (c > last_protocol_event) last_protocol_event = c;
  endfunction

  function automatic int address_counter(logic [7:0] address);
    if (address == ADDRESS_PROTOCOL_ERRORS) return COUNT_PROTOCOL_LOW;
    if (address >= ADDRESS_CELLS_IN && address < ADDRESS_CELLS_IN + 4) return COUNT_CELLS_IN + int'(address - ADDRESS_CELLS_IN);
    if (address >= ADDRESS_CELLS_OUT && address < ADDRESS_CELLS_OUT + 4) return COUNT_CELLS_OUT + int'(address - ADDRESS_CELLS_OUT);
    if (address >= ADDRESS_DROPS && address < ADDRESS_DROPS + 4) return COUNT_DROPS + int'(address - ADDRESS_DROPS);
    if (address == ADDRESS_MGMT_DROPS) return COUNT_MGMT_DROPS;
    return -1;
  endfunction

  function automatic bit address_exists(logic [7:0] address);
    return address <= ADDRESS_PROTOCOL_ERRORS || (address >= ADDRESS_CELLS_IN && address <= ADDRESS_MGMT_DROPS);
  endfunction

  function automatic bit address_writable(logic [7:0] address);
    return address == ADDRESS_CONTROL || address == ADDRESS_SCRATCH || address == ADDRESS_ERROR_FLAGS;
  endfunction

  // Command execution, in command order
  function automatic void execute_command(int slot, int c);
    command_t command;
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = window_beat[0][slot][0];
    beat1 = window_beat[0][slot][1];
    command = '0;
    command.window_end = c;
    command.opcode = beat0[63:56];
    command.tag = beat0[55:48];
    command.address = beat0[7:0];
    command.write_data = beat1[31:0];
    command.kind = VALUE_EXACT;
    command.value = 32'h0;
    command.counter = -1;
    if (command.opcode != OPCODE_READ && command.opcode != OPCODE_WRITE) command.status = STATUS_UNKNOWN_OPCODE;
    else if (!address_exists(command.address)) command.status = STATUS_NO_REGISTER;
    else if (command.opcode == OPCODE_WRITE && !address_writable(command.address)) command.status = STATUS_READ_ONLY;
    else command.status = STATUS_DONE;
    if (command.status == STATUS_DONE) begin
      case (command.address)
        ADDRESS_ID: command.value = ID_VALUE;
        ADDRESS_CONTROL: begin
          if (command.opcode == OPCODE_WRITE) begin
            control_bits = command.write_data[OUTPUTS-1:0];
            control_writes_in_flight++;
            for (int o = 0; o < OUTPUTS; o++)
              if (control_bits[o]) grant_forbidden[o] = 0;
          end
          command.value = {28'h0, control_bits};
        end
        ADDRESS_SCRATCH: begin
          if (command.opcode == OPCODE_WRITE) scratch = command.write_data;
          command.value = scratch;
        end
        ADDRESS_ERROR_FLAGS: begin
          command.kind = VALUE_FLAGS;
          if (command.opcode == OPCODE_WRITE) command.clear_mask = command.write_data[FLAG_COUNT-1:0];
        end
        default: begin
          command.kind = VALUE_COUNTER;
          command.counter = address_counter(command.address);
          command.lower = snapshot[(c - SNAPSHOT_MARGIN) % SNAPSHOT_DEPTH][command.counter];
        end
      endcase
    end
    reply_queue.push_back(command);
  endfunction

  // ERROR_FLAGS as seen by a command executing between its window end and its reply
  // A raise lands between EVENT_DELAY cycles after its pin event and one cycle after it,
  // and a raise in the cycle of a clear stays set.
  function automatic void flag_bounds(command_t command, output logic [31:0] must, output logic [31:0] may);
    int w;
    int r;
    must = '0;
    may = '0;
    w = command.window_end;
    r = command.reply_start;
    for (int b = 0; b < FLAG_COUNT; b++) begin
      foreach (flag_events[b][k]) begin
        int e;
        e = flag_events[b][k];
        if (command.clear_mask[b]) begin
          if (e + 1 <= r - 1 && e + EVENT_DELAY >= w + 1) may[b] = 1'b1;
        end else begin
          if (e + EVENT_DELAY <= w + 1 && (!clear_seen[b] || e + 1 >= clear_reply[b] - 1)) must[b] = 1'b1;
          if (e + 1 <= r - 1 && (!clear_seen[b] || e + EVENT_DELAY >= clear_window_end[b] + 1)) may[b] = 1'b1;
        end
      end
    end
    may = may | must;
  endfunction

  function automatic void apply_clear(command_t command);
    for (int b = 0; b < FLAG_COUNT; b++) begin
      if (command.clear_mask[b]) begin
        clear_seen[b] = 1;
        clear_window_end[b] = command.window_end;
        clear_reply[b] = command.reply_start;
        while (flag_events[b].size() > 0 && flag_events[b][0] + EVENT_DELAY < command.window_end + 1)
          void'(flag_events[b].pop_front());
      end
    end
  endfunction

  // Reply values, checked SNAPSHOT_MARGIN cycles after the reply starts
  function automatic void check_reply_value(command_t command);
    logic [31:0] observed;
    observed = command.observed[31:0];
    value_checks++;
    case (command.kind)
      VALUE_EXACT: begin
        assert (observed == command.value)
        else report_error($sformatf("reply tag %0h address %0h value %08h, expected %08h",
                                    command.tag, command.address, observed, command.value));
      end
      VALUE_COUNTER: begin
        int upper;
        upper = (command.counter == COUNT_PROTOCOL_LOW) ? counts[COUNT_PROTOCOL_HIGH] : counts[command.counter];
        assert (int'(observed) >= command.lower && int'(observed) <= upper)
        else report_error($sformatf("reply tag %0h counter %0h reads %0d, expected %0d to %0d",
                                    command.tag, command.address, observed, command.lower, upper));
      end
      VALUE_FLAGS: begin
        logic [31:0] must;
        logic [31:0] may;
        flag_bounds(command, must, may);
        assert ((observed & must) == must && (observed & ~may) == 0)
        else report_error($sformatf("reply tag %0h ERROR_FLAGS reads %02h, expected set %02h, allowed %02h",
                                    command.tag, observed, must, may));
        apply_clear(command);
      end
      default: ;
    endcase
  endfunction

  // Egress links
  function automatic void egress_outputs(int c);
    for (int o = 0; o < OUTPUTS; o++) begin
      logic valid;
      logic [63:0] data;
      logic reply;
      valid = seen_egr_valid[o];
      data = seen_egr_data[64*o +: 64];
      reply = (o == 0) ? seen_egr_mgmt : 1'b0;
      if (o == 0) begin
        assert (!(seen_egr_mgmt && !valid))
        else report_error("egr_mgmt is 1 without egr_valid[0]");
      end
      if (!valid) begin
        assert (egress_beat[o] == 0)
        else report_error($sformatf("cell on output %0d stops after beat %0d", o, egress_beat[o] - 1));
        egress_beat[o] = 0;
        continue;
      end
      if (egress_beat[o] == 0) begin
        assert (seen_egr_sop[o] && !seen_egr_eop[o])
        else report_error($sformatf("first beat on output %0d has sop %0b eop %0b", o, seen_egr_sop[o], seen_egr_eop[o]));
        assert (credit_guard[o] < c)
        else report_error($sformatf("bench: credit overflow on output %0d is ambiguous with a cell leaving", o));
        if (credit_queue[o].size() == 0) report_error($sformatf("cell on output %0d without an egress credit", o));
        else void'(credit_queue[o].pop_front());
        if (reply) begin
          egress_reply = 1;
          if (reply_queue.size() == 0) begin
            report_error("management reply with no command waiting");
            current_reply = '0;
          end else begin
            logic [63:0] expected;
            current_reply = reply_queue.pop_front();
            current_reply.reply_start = c;
            foreach (out_queue[0][k]) begin
              assert (cell_grant[out_queue[0][k]] > current_reply.window_end)
              else report_error($sformatf("reply tag %0h overtakes the data cell of input %0d granted at %0d",
                                          current_reply.tag, cell_input[out_queue[0][k]], cell_grant[out_queue[0][k]]));
            end
            expected = {current_reply.opcode | 8'h80, current_reply.tag, current_reply.status, 32'h0, current_reply.address};
            assert (data == expected)
            else report_error($sformatf("reply beat 0 is %016h, expected %016h", data, expected));
            if (current_reply.status <= 3) status_counts[current_reply.status]++;
            if (current_reply.opcode == OPCODE_WRITE && current_reply.address == ADDRESS_CONTROL && current_reply.status == STATUS_DONE) begin
              control_writes_in_flight--;
              for (int d = 0; d < OUTPUTS; d++)
                if (!current_reply.write_data[d] && !control_bits[d]) grant_forbidden[d] = 1;
            end
          end
        end else begin
          egress_reply = (o == 0) ? 1'b0 : egress_reply;
          if (out_queue[o].size() == 0) begin
            report_error($sformatf("data cell on output %0d with none granted", o));
            egress_cell[o] = -1;
          end else begin
            int id;
            id = out_queue[o].pop_front();
            egress_cell[o] = id;
            assert (c >= cell_grant[id] + EGRESS_MIN_LATENCY)
            else report_error($sformatf("cell of input %0d leaves output %0d at %0d, granted at %0d",
                                        cell_input[id], o, c, cell_grant[id]));
            data_occupancy[o]--;
            counts[COUNT_CELLS_OUT + o]++;
            cells_delivered++;
          end
        end
      end else begin
        assert (!seen_egr_sop[o] && seen_egr_eop[o] == (egress_beat[o] == BEATS - 1))
        else report_error($sformatf("beat %0d on output %0d has sop %0b eop %0b", egress_beat[o], o, seen_egr_sop[o], seen_egr_eop[o]));
        if (o == 0) begin
          assert (reply == egress_reply)
          else report_error("egr_mgmt changes within a cell");
        end
      end
      if (o == 0 && egress_reply) begin
        if (egress_beat[o] == 1) begin
          current_reply.observed = data;
          assert (data[63:32] == 32'h0 && (current_reply.status == STATUS_DONE || data[31:0] == 32'h0))
          else report_error($sformatf("reply tag %0h beat 1 is %016h", current_reply.tag, data));
        end else if (egress_beat[o] >= 2) begin
          assert (data == 64'h0)
          else report_error($sformatf("reply tag %0h beat %0d is %016h", current_reply.tag, egress_beat[o], data));
        end
      end else if (egress_cell[o] >= 0) begin
        int id;
        id = egress_cell[o];
        assert (data == cell_beat[id][egress_beat[o]])
        else report_error($sformatf("output %0d beat %0d of the cell of input %0d granted at %0d is %016h, expected %016h",
                                    o, egress_beat[o], cell_input[id], cell_grant[id], data, cell_beat[id][egress_beat[o]]));
      end
      if (egress_beat[o] == BEATS - 1) begin
        if (o == 0 && egress_reply) begin
          check_queue.push_back(current_reply);
          replies_checked++;
        end else if (egress_cell[o] >= 0) begin
          cell_live[egress_cell[o]] = 0;
        end
        egress_beat[o] = 0;
        egress_cell[o] = -1;
        if (o == 0) egress_reply = 0;
      end else begin
        egress_beat[o]++;
      end
    end
  endfunction

  // Egress credits
  function automatic void take_egress_credits(int c);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!egr_credit[o]) continue;
      if (credit_queue[o].size() >= EGRESS_CREDITS_MAX) begin
        raise_flag(FLAG_EGRESS_CREDIT_OVERFLOW, c);
        credit_guard[o] = c + CREDIT_GUARD;
        credits_dropped++;
      end else begin
        credit_queue[o].push_back(c);
        credits_accepted++;
      end
    end
  endfunction

  // Ingress credits, exactly CREDIT_LAG after each grant
  function automatic void check_ingress_credits(int c);
    logic [INPUTS-1:0] due;
    due = credit_due[c % 16];
    credit_due[c % 16] = '0;
    ingress_credits += $countones(seen_ing_credit);
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      assert (seen_ing_credit[i] == due[i])
      else report_error($sformatf("ing_credit[%0d] is %0b, expected %0b for a grant at %0d", i, seen_ing_credit[i], due[i], c - CREDIT_LAG));
    end
  endfunction

  function automatic void open_window(int i, int start, bit mgmt, int id);
    int e;
    e = window_used[i][0] ? 1 : 0;
    assert (!window_used[i][e])
    else report_error($sformatf("windows of input %0d overlap", i));
    window_used[i][e] = 1;
    window_start[i][e] = start;
    window_mgmt[i][e] = mgmt;
    window_cell[i][e] = id;
    window_valid[i][e] = '0;
    window_sop[i][e] = '0;
    window_eop[i][e] = '0;
    windows_open++;
    if (mgmt) mgmt_window_open = 1;
  endfunction

  // Grants
  function automatic void grant_data(int i, int o, int c);
    int capacity;
    int id;
    grants_seen++;
    assert (c - last_input_grant[i] >= 4)
    else report_error($sformatf("input %0d granted at %0d and again at %0d", i, last_input_grant[i], c));
    assert (c - last_output_grant[o] >= 4)
    else report_error($sformatf("output %0d granted at %0d and again at %0d", o, last_output_grant[o], c));
    last_input_grant[i] = c;
    last_output_grant[o] = c;
    last_any_grant = c;
    last_pair_grant[i][o] = c;
    if (last_pair_drop[i][o] + GRANT_LATENCY + 1 == c) limit_dropped++;
    if (pending_time[i][o].size() == 0) begin
      report_error($sformatf("grant to input %0d for output %0d with no accepted request waiting", i, o));
    end else begin
      int t;
      t = pending_time[i][o].pop_front();
      total_pending--;
      assert (c - t >= GRANT_LATENCY)
      else report_error($sformatf("grant to input %0d for output %0d at %0d, request at %0d", i, o, c, t));
    end
    assert (!grant_forbidden[o])
    else report_error($sformatf("data grant to input %0d for output %0d after the reply that disabled it", i, o));
    capacity = (o == 0) ? SLOTS - REPLY_SLOTS : SLOTS;
    assert (data_occupancy[o] < capacity)
    else report_error($sformatf("output %0d grants input %0d with %0d cells already held", o, i, data_occupancy[o]));
    data_occupancy[o]++;
    wait_cycles[i][o] = 0;
    id = next_cell;
    /*verilator unroll_disable*/
    for (int k = 0; k < CELL_POOL && cell_live[id]; k++) id = (id + 1) % CELL_POOL;
    next_cell = (id + 1) % CELL_POOL;
    assert (!cell_live[id])
    else report_error("bench: cell pool exhausted");
    cell_live[id] = 1;
    cell_input[id] = i;
    cell_output[id] = o;
    cell_grant[id] = c;
    out_queue[o].push_back(id);
    open_window(i, c + GRANT_LAG, 0, id);
    credit_due[(c + CREDIT_LAG) % 16][i] = 1'b1;
    if (probe_active && probe_input == i && probe_output == o) probe_grant = c;
  endfunction

  function automatic void grant_mgmt(int c);
    mgmt_grants++;
    assert (!seen_gnt_valid[0])
    else report_error("gnt_mgmt and gnt_valid[0] in one cycle");
    assert (c - last_input_grant[0] >= 4)
    else report_error($sformatf("input 0 granted at %0d and management granted at %0d", last_input_grant[0], c));
    assert (c > last_mgmt_grant + GRANT_LAG + BEATS - 1)
    else report_error("management granted while its previous command is still arriving");
    last_input_grant[0] = c;
    last_any_grant = c;
    last_mgmt_grant = c;
    if (!mgmt_pending) begin
      report_error("gnt_mgmt with no management request waiting");
    end else begin
      assert (c - mgmt_request_time >= GRANT_LATENCY)
      else report_error($sformatf("management grant at %0d, request at %0d", c, mgmt_request_time));
      mgmt_pending = 0;
    end
    open_window(0, c + GRANT_LAG, 1, -1);
    credit_due[(c + CREDIT_LAG) % 16][0] = 1'b1;
    if (probe_active && probe_output < 0) probe_grant = c;
  endfunction

  function automatic void grants(int c);
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++)
      if (seen_gnt_valid[i]) grant_data(i, int'(seen_gnt_port[2*i +: 2]), c);
    if (seen_gnt_mgmt) grant_mgmt(c);
  endfunction

  // Exact latency of a request with nothing else in the slice
  function automatic void probe_check(int c);
    if (probe_active && c == probe_time + GRANT_LATENCY) begin
      assert (probe_grant == c)
      else report_error($sformatf("uncontended request of input %0d at %0d granted at %0d, not %0d cycles later",
                                  probe_input, probe_time, probe_grant, GRANT_LATENCY));
      probes_checked++;
      probe_active = 0;
    end
  endfunction

  function automatic bit slice_quiet(int c);
    return total_pending == 0 && total_undecided == 0 && !mgmt_pending && c - last_any_grant > 2 * BEATS && windows_open == 0 &&
           reply_queue.size() == 0 && control_writes_in_flight == 0;
  endfunction

  // A request that found its pair full is decided once the grants up to GRANT_LATENCY
  // after it are on the pins, in request order. The limit counts record the cases where a
  // grant in the last of those cycles, or just after them, decides the outcome.
  function automatic void decide_requests(int c);
    if (total_undecided == 0) return;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        int t;
        if (undecided_time[i][o].size() == 0 || undecided_time[i][o][0] + GRANT_LATENCY != c) continue;
        t = undecided_time[i][o].pop_front();
        total_undecided--;
        if (pending_time[i][o].size() < OUTSTANDING) begin
          pending_time[i][o].push_back(t);
          total_pending++;
          requests_accepted++;
          if (last_pair_grant[i][o] == c && pending_time[i][o].size() == OUTSTANDING) begin
            limit_accepted++;
            limit_accepted_pair[i][o]++;
          end
        end else begin
          raise_flag(FLAG_REQUEST_OVERFLOW, t);
          if (t != last_drop_cycle) drop_cycles++;
          last_drop_cycle = t;
          last_pair_drop[i][o] = t;
          requests_dropped++;
        end
      end
    end
  endfunction

  // Requests
  function automatic void requests(int c);
    int count;
    bit quiet;
    count = $countones(req_valid) + (req_mgmt ? 1 : 0);
    if (count > 0 && probe_active) probe_active = 0;
    quiet = (count == 1) && slice_quiet(c);
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      int o;
      if (!req_valid[i]) continue;
      o = int'(req_port[2*i +: 2]);
      if (undecided_time[i][o].size() == 0 && pending_time[i][o].size() < OUTSTANDING) begin
        pending_time[i][o].push_back(c);
        total_pending++;
        requests_accepted++;
        if (quiet && control_bits[o] && !grant_forbidden[o] && data_occupancy[o] < SLOTS - 2) begin
          probe_active = 1;
          probe_time = c;
          probe_input = i;
          probe_output = o;
          probe_grant = -1;
        end
      end else begin
        undecided_time[i][o].push_back(c);
        total_undecided++;
      end
    end
    // Grants of the cycle are taken first, so a req_mgmt in the cycle of gnt_mgmt is accepted
    if (req_mgmt) begin
      mgmt_requests++;
      if (mgmt_pending) begin
        raise_flag(FLAG_MGMT_REQUEST, c);
      end else begin
        mgmt_pending = 1;
        mgmt_request_time = c;
        if (quiet) begin
          probe_active = 1;
          probe_time = c;
          probe_input = 0;
          probe_output = -1;
          probe_grant = -1;
        end
      end
    end
  endfunction

  // Windows on the data links
  function automatic void complete_window(int i, int e, int c);
    bit good;
    good = window_valid[i][e] == 4'b1111 && window_sop[i][e] == 4'b0001 && window_eop[i][e] == 4'b1000;
    if (window_mgmt[i][e]) begin
      mgmt_window_open = 0;
      if (good) begin
        execute_command(e, c);
      end else begin
        counts[COUNT_MGMT_DROPS]++;
        raise_flag(FLAG_FRAMING, c);
        commands_dropped++;
      end
    end else begin
      int id;
      int o;
      id = window_cell[i][e];
      o = cell_output[id];
      for (int k = 0; k < BEATS; k++) cell_beat[id][k] = window_beat[i][e][k];
      if (good) begin
        counts[COUNT_CELLS_IN + o]++;
        cells_written++;
      end else begin
        foreach (out_queue[o][k]) begin
          if (out_queue[o][k] == id) begin
            out_queue[o].delete(k);
            break;
          end
        end
        cell_live[id] = 0;
        data_occupancy[o]--;
        counts[COUNT_DROPS + o]++;
        raise_flag(FLAG_FRAMING, c);
        cells_dropped++;
      end
    end
    window_used[i][e] = 0;
    windows_open--;
  endfunction

  function automatic void windows(int c);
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
        window_beat[i][e][k] = ing_data[64*i +: 64];
        window_valid[i][e][k] = ing_valid[i];
        window_sop[i][e][k] = ing_sop[i];
        window_eop[i][e][k] = ing_eop[i];
        if (k == BEATS - 1) complete_window(i, e, c);
      end
      if (!covered && ing_valid[i]) begin
        raise_flag(FLAG_STRAY_BEAT, c);
        stray_beats++;
      end
    end
  endfunction

  // Fairness bound
  function automatic void fairness(int c);
    bit eligible [OUTPUTS];
    for (int o = 0; o < OUTPUTS; o++)
      eligible[o] = control_bits[o] && !grant_forbidden[o] && control_writes_in_flight == 0 && credit_queue[o].size() > 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (pending_time[i][o].size() > 0 && eligible[o]) begin
          wait_cycles[i][o]++;
          if (wait_cycles[i][o] > longest_wait[i][o]) longest_wait[i][o] = wait_cycles[i][o];
          if (wait_cycles[i][o] > longest_wait_all) longest_wait_all = wait_cycles[i][o];
          assert (wait_cycles[i][o] <= FAIRNESS_BOUND)
          else begin
            report_error($sformatf("input %0d waits %0d cycles for output %0d", i, wait_cycles[i][o], o));
            wait_cycles[i][o] = 0;
          end
        end else begin
          wait_cycles[i][o] = 0;
        end
      end
    end
  endfunction

  // Cells leave back to back while the output holds credits and stored cells
  function automatic void liveness(int c);
    for (int o = 0; o < OUTPUTS; o++) begin
      int id;
      if (seen_egr_valid[o] || egress_beat[o] != 0) continue;
      if (o == 0 && (reply_queue.size() > 0 || mgmt_window_open)) continue;
      if (out_queue[o].size() == 0 || credit_queue[o].size() == 0) continue;
      id = out_queue[o][0];
      if (cell_grant[id] > c - STORED_AGE || credit_queue[o][0] > c - CREDIT_AGE) continue;
      if (liveness_reported[o] == id) continue;
      liveness_reported[o] = id;
      report_error($sformatf("output %0d idle with the cell of input %0d granted at %0d and a credit from %0d",
                             o, cell_input[id], cell_grant[id], credit_queue[o][0]));
    end
  endfunction

  function automatic void deferred_checks(int c);
    while (check_queue.size() > 0 && check_queue[0].reply_start + SNAPSHOT_MARGIN <= c)
      check_reply_value(check_queue.pop_front());
  endfunction

  function automatic void run_cycle(int c);
    egress_outputs(c);
    take_egress_credits(c);
    check_ingress_credits(c);
    grants(c);
    probe_check(c);
    decide_requests(c);
    requests(c);
    windows(c);
    fairness(c);
    liveness(c);
    deferred_checks(c);
  endfunction

  // Outputs while ready is low
  function automatic void check_quiet(int c);
    if (!ready_fell || c <= ready_fall) return;
    assert (seen_gnt_valid == '0 && !seen_gnt_mgmt && seen_ing_credit == '0 && seen_egr_valid == '0 && !seen_egr_mgmt)
    else report_error("grant, credit or egress beat while ready is low");
    assert (!seen_ing_ready && !seen_egr_ready)
    else report_error("ready rises while rst_n is low");
  endfunction

  // Ready falls and rises at fixed distances from rst_n, two edges later where the
  // synchronizer is in the path
  function automatic int synchronizer_edges();
    return test_mode ? 0 : 2;
  endfunction

  function automatic void enter_reset(int c);
    boot_reset = phase == PHASE_BOOT;
    ready_high_at_reset = phase == PHASE_RUN && seen_ing_ready && seen_egr_ready;
    phase = PHASE_RESET;
    reset_start = c;
    ready_fell = 0;
    ready_late_reported = 0;
    clear_state();
  endfunction

  function automatic void step(int c);
    case (phase)
      PHASE_BOOT: begin
        if (!rst_n) enter_reset(c);
      end
      PHASE_RESET: begin
        int fall_at;
        fall_at = reset_start + synchronizer_edges() + 1;
        if (ready_high_at_reset && c < fall_at) begin
          assert (seen_ing_ready && seen_egr_ready)
          else report_error($sformatf("ready falls %0d cycles after rst_n, expected %0d", c - reset_start, fall_at - reset_start));
        end
        // At power-up ready may read 0 by chance before reset has acted
        if (!ready_fell && !seen_ing_ready && !seen_egr_ready && (!boot_reset || c >= fall_at)) begin
          ready_fell = 1;
          ready_fall = c;
        end
        if (c >= fall_at && !ready_fell && !ready_late_reported) begin
          ready_late_reported = 1;
          report_error($sformatf("ready still high %0d cycles after rst_n fell", c - reset_start));
        end
        check_quiet(c);
        if (rst_n) begin
          assert (c - reset_start >= RESET_CYCLES)
          else report_error($sformatf("bench: rst_n low for %0d cycles only", c - reset_start));
          reset_release = c;
          ready_late_reported = 0;
          phase = PHASE_WAIT_READY;
        end
      end
      PHASE_WAIT_READY: begin
        if (!rst_n) begin
          enter_reset(c);
        end else if (seen_ing_ready || seen_egr_ready) begin
          last_ready_delay = c - reset_release;
          assert (seen_ing_ready && seen_egr_ready)
          else report_error("ing_ready and egr_ready rise in different cycles");
          assert (ready_fell)
          else report_error("ready never fell during reset");
          assert (!ready_fell || c - ready_fall >= RESET_CYCLES + READY_DELAY)
          else report_error($sformatf("ready low for %0d cycles only", c - ready_fall));
          assert (last_ready_delay == READY_DELAY + synchronizer_edges() + 1)
          else report_error($sformatf("ready rises %0d cycles after rst_n, expected %0d", last_ready_delay,
                                      READY_DELAY + synchronizer_edges() + 1));
          phase = PHASE_RUN;
          checking = 1'b1;
          clear_state();
          run_cycle(c);
        end else begin
          check_quiet(c);
          if (c - reset_release > READY_DELAY + synchronizer_edges() + 1 && !ready_late_reported) begin
            ready_late_reported = 1;
            report_error("ready does not rise after reset");
          end
        end
      end
      PHASE_RUN: begin
        if (!rst_n) begin
          resets_seen++;
          checking = 1'b0;
          enter_reset(c);
        end else begin
          assert (seen_ing_ready && seen_egr_ready)
          else report_error($sformatf("ready low without reset (ing_ready %0b egr_ready %0b)", seen_ing_ready, seen_egr_ready));
          run_cycle(c);
        end
      end
      default: ;
    endcase
    /*verilator unroll_disable*/
    for (int k = 0; k < COUNTERS; k++) snapshot[c % SNAPSHOT_DEPTH][k] = counts[k];
  endfunction

  always @(posedge clk) begin
    step(cycle);
    cycle = cycle + 1;
  end

  // Simple rules as concurrent assertions
  a_mgmt_grant_alone: assert property (@(negedge clk) disable iff (!checking) gnt_mgmt |-> !gnt_valid[0])
  else report_error("gnt_mgmt with gnt_valid[0]");
  a_reply_flag_valid: assert property (@(negedge clk) disable iff (!checking) egr_mgmt |-> egr_valid[0])
  else report_error("egr_mgmt without egr_valid[0]");
  a_ready_pair: assert property (@(negedge clk) disable iff (!checking) ing_ready == egr_ready)
  else report_error("ing_ready and egr_ready differ");

  // Bench queries
  function automatic bit idle();
    bit empty;
    empty = phase == PHASE_RUN && total_pending == 0 && total_undecided == 0 && !mgmt_pending && windows_open == 0 &&
            reply_queue.size() == 0 && check_queue.size() == 0 && !egress_reply;
    for (int o = 0; o < OUTPUTS; o++)
      empty = empty && out_queue[o].size() == 0 && data_occupancy[o] == 0 && egress_beat[o] == 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      empty = empty && credit_due[k] == '0;
    return empty;
  endfunction

  function automatic void check_drained();
    assert (idle())
    else begin
      report_error($sformatf("slice not drained: %0d requests, %0d windows, %0d replies, cells %0d %0d %0d %0d",
                             total_pending + total_undecided + (mgmt_pending ? 1 : 0), windows_open, reply_queue.size(),
                             out_queue[0].size(), out_queue[1].size(), out_queue[2].size(), out_queue[3].size()));
    end
  endfunction

  function automatic int held_credits(int o);
    return credit_queue[o].size();
  endfunction

  function automatic int held_cells(int o);
    return out_queue[o].size();
  endfunction

  function automatic void clear_longest_wait();
    longest_wait_all = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++)
        longest_wait[i][o] = 0;
  endfunction

  function automatic void report();
    $display("model: %0d requests accepted, %0d dropped, %0d data grants, %0d management grants",
             requests_accepted, requests_dropped, grants_seen, mgmt_grants);
    $display("model: at the request limit, %0d accepted on a grant %0d cycles later, %0d dropped with a grant %0d cycles later",
             limit_accepted, GRANT_LATENCY, limit_dropped, GRANT_LATENCY + 1);
    $display("model: %0d cells written, %0d dropped for framing, %0d delivered, %0d stray beats",
             cells_written, cells_dropped, cells_delivered, stray_beats);
    $display("model: %0d replies checked (status 0: %0d, 1: %0d, 2: %0d, 3: %0d), %0d values, %0d commands dropped",
             replies_checked, status_counts[0], status_counts[1], status_counts[2], status_counts[3], value_checks, commands_dropped);
    $display("model: %0d egress credits accepted, %0d dropped, %0d ingress credits, %0d latency probes, %0d resets",
             credits_accepted, credits_dropped, ingress_credits, probes_checked, resets_seen);
    $display("model: longest wait %0d cycles, last ready delay %0d cycles, %0d errors",
             longest_wait_all, last_ready_delay, errors);
  endfunction

endmodule
