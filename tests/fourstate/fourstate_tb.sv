// Four-state check that no control output is unknown after reset
module fourstate_tb;

  localparam int INPUTS = 64;
  localparam int OUTPUTS = 4;
  localparam int OUTSTANDING = 8;
  localparam int GRANT_LAG = 2;
  localparam int RESET_CYCLES = 4;
  localparam int EGRESS_CREDITS_MAX = 63;

  // Unknown start before reset, then traffic for a few hundred cycles
  localparam int START_CYCLES = 3;
  localparam int REQUEST_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          scan_clk;
  logic          test_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;
  logic [63:0]   req_valid;
  logic [127:0]  req_port;
  logic          req_mgmt;
  logic [63:0]   gnt_valid;
  logic [127:0]  gnt_port;
  logic          gnt_mgmt;
  logic [4095:0] ing_data;
  logic [63:0]   ing_valid;
  logic [63:0]   ing_sop;
  logic [63:0]   ing_eop;
  logic [63:0]   ing_credit;
  logic          ing_ready;
  logic [255:0]  egr_data;
  logic [3:0]    egr_valid;
  logic [3:0]    egr_sop;
  logic [3:0]    egr_eop;
  logic          egr_mgmt;
  logic [3:0]    egr_credit;
  logic          egr_ready;

  marsala_xbar dut (.*);

  always #0.5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Neighbour state
  int  outstanding [INPUTS][OUTPUTS];
  int  window_start [INPUTS];
  bit  window_mgmt [INPUTS];
  int  credits_held [OUTPUTS];
  bit  mgmt_waiting;
  int  commands_sent;
  int  run_cycles;
  int  reset_end;
  bit  ingress_seen;
  bit  egress_seen;

  // Results
  int unknown_count;
  int first_unknown_cycle;
  int grants;
  int mgmt_grants;
  int cells_out;
  int replies_out;
  int credit_pulses;
  int unknown_data_beats;

  function automatic void report_unknown(string name, int index, string value);
    if (unknown_count == 0) begin
      first_unknown_cycle = cycle;
    end
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("UNKNOWN cycle %0d: %s[%0d] = %s", cycle - reset_end, name, index, value);
    end
  endfunction

  function automatic void expect_known(string name, int index, logic value);
    if ($isunknown(value)) begin
      report_unknown(name, index, $sformatf("%b", value));
    end
  endfunction

  // Control outputs, and gnt_port wherever its grant may be 1
  task automatic check_outputs();
    for (int i = 0; i < INPUTS; i++) begin
      expect_known("gnt_valid", i, gnt_valid[i]);
      expect_known("ing_credit", i, ing_credit[i]);
      if (gnt_valid[i] !== 1'b0 && $isunknown(gnt_port[2*i +: 2])) begin
        report_unknown("gnt_port", i, $sformatf("%b", gnt_port[2*i +: 2]));
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      expect_known("egr_valid", o, egr_valid[o]);
      expect_known("egr_sop", o, egr_sop[o]);
      expect_known("egr_eop", o, egr_eop[o]);
    end
    expect_known("gnt_mgmt", 0, gnt_mgmt);
    expect_known("egr_mgmt", 0, egr_mgmt);
    expect_known("ing_ready", 0, ing_ready);
    expect_known("egr_ready", 0, egr_ready);
  endtask

  // Counts from the pins
  task automatic watch_outputs();
    for (int i = 0; i < INPUTS; i++) begin
      if (gnt_valid[i] === 1'b1) begin
        grants++;
        if (!$isunknown(gnt_port[2*i +: 2])) outstanding[i][gnt_port[2*i +: 2]]--;
        window_start[i] = cycle + GRANT_LAG;
        window_mgmt[i] = 1'b0;
      end
    end
    if (gnt_mgmt === 1'b1) begin
      mgmt_grants++;
      mgmt_waiting = 1'b0;
      window_start[0] = cycle + GRANT_LAG;
      window_mgmt[0] = 1'b1;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (egr_valid[o] === 1'b1 && $isunknown(egr_data[64*o +: 64])) begin
        unknown_data_beats++;
      end
      if (egr_valid[o] === 1'b1 && egr_sop[o] === 1'b1) begin
        credits_held[o]--;
        if (o == 0 && egr_mgmt === 1'b1) begin
          replies_out++;
        end else begin
          cells_out++;
        end
      end
    end
  endtask

  // A management command, with every bit it does not define left unknown
  function automatic logic [63:0] command_beat(int beat, int number);
    logic [63:0] value;
    value = 'x;
    case (beat)
      0: begin
        value[63:56] = (number == 1) ? 8'h02 : 8'h01;
        value[7:0] = (number == 1) ? 8'h01 : 8'(number * 4);
      end
      1: begin
        if (number == 1) value[31:0] = 32'h0000_000F;
      end
      default: ;
    endcase
    return value;
  endfunction

  // Ingress side: requests, beats in the granted windows
  task automatic drive_ingress();
    bit requests_on;

    if (ing_ready !== 1'b1) begin
      req_valid = 'x;
      req_port = 'x;
      req_mgmt = 1'bx;
      ing_valid = 'x;
      ing_sop = 'x;
      ing_eop = 'x;
      return;
    end
    ingress_seen = 1'b1;

    requests_on = (run_cycles < REQUEST_CYCLES);
    req_port = 'x;
    for (int i = 0; i < INPUTS; i++) begin
      int port;
      port = $urandom_range(OUTPUTS - 1);
      req_valid[i] = requests_on && ($urandom_range(15) == 0) && (outstanding[i][port] < OUTSTANDING);
      if (req_valid[i]) begin
        req_port[2*i +: 2] = 2'(port);
        outstanding[i][port]++;
      end
    end

    req_mgmt = 1'b0;
    if (requests_on && !mgmt_waiting && run_cycles % 40 == 10) begin
      req_mgmt = 1'b1;
      mgmt_waiting = 1'b1;
    end

    for (int i = 0; i < INPUTS; i++) begin
      int beat;
      beat = cycle - window_start[i];
      if (window_start[i] >= 0 && beat >= 0 && beat < 4) begin
        ing_valid[i] = 1'b1;
        ing_sop[i] = (beat == 0);
        ing_eop[i] = (beat == 3);
        if (window_mgmt[i]) begin
          ing_data[64*i +: 64] = command_beat(beat, commands_sent);
          if (beat == 3) commands_sent++;
        end else begin
          ing_data[64*i +: 64] = 'x;
        end
      end else begin
        ing_valid[i] = 1'b0;
        ing_sop[i] = 1'bx;
        ing_eop[i] = 1'bx;
        ing_data[64*i +: 64] = 'x;
      end
    end
  endtask

  // Egress side: credits while the slice can hold them
  task automatic drive_egress();
    if (egr_ready !== 1'b1) begin
      egr_credit = 'x;
      return;
    end
    egress_seen = 1'b1;
    for (int o = 0; o < OUTPUTS; o++) begin
      egr_credit[o] = ($urandom_range(3) == 0) && (credits_held[o] < EGRESS_CREDITS_MAX - 3);
      if (egr_credit[o]) begin
        credits_held[o]++;
        credit_pulses++;
      end
    end
  endtask

  initial begin
    int total_cycles;
    if (!$value$plusargs("cycles=%d", total_cycles)) total_cycles = 400;

    foreach (outstanding[i, o]) outstanding[i][o] = 0;
    foreach (window_start[i]) window_start[i] = -100;
    foreach (credits_held[o]) credits_held[o] = 0;

    // Functional mode, every other input unknown
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'bx;
    scan_in = 'x;
    rst_n = 1'bx;
    req_valid = 'x;
    req_port = 'x;
    req_mgmt = 1'bx;
    ing_data = 'x;
    ing_valid = 'x;
    ing_sop = 'x;
    ing_eop = 'x;
    egr_credit = 'x;

    // Reset at its minimum length
    repeat (START_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_end = cycle;

    // Outputs are sampled and inputs driven at the falling edge
    for (run_cycles = 0; run_cycles < total_cycles; run_cycles++) begin
      check_outputs();
      watch_outputs();
      drive_ingress();
      drive_egress();
      @(negedge clk);
    end

    $display("FIGURE cycles %0d grants %0d mgmt_grants %0d cells_out %0d replies_out %0d credits %0d unknown_data_beats %0d",
             total_cycles, grants, mgmt_grants, cells_out, replies_out, credit_pulses, unknown_data_beats);
    if (unknown_count != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control output values, the first %0d cycles after reset",
               unknown_count, first_unknown_cycle - reset_end);
      $error("unknown control outputs");
    end else if (!ingress_seen || !egress_seen || grants == 0 || mgmt_grants == 0 || cells_out == 0 || replies_out == 0) begin
      $display("FOURSTATE FAIL: too little traffic to judge (ready %0b %0b)", ingress_seen, egress_seen);
      $error("no traffic");
    end else begin
      $display("FOURSTATE PASS: no unknown control output in %0d cycles after reset", total_cycles);
    end
    $finish;
  end

endmodule
