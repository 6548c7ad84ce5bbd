// Scan shift through every chain of the stitched netlist
module scan_tb;

  `include "scan_expected.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int MARGIN = 32;

  logic          clk;
  logic          rst_n;
  logic          scan_clk = 1'b0;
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

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  function automatic int longest();
    int length = 0;
    foreach (EXPECTED_LENGTH[k]) length = (EXPECTED_LENGTH[k] > length) ? EXPECTED_LENGTH[k] : length;
    return length;
  endfunction

  localparam int PATTERN_LENGTH = longest() + MARGIN;
  localparam int SHIFT_CYCLES = PATTERN_LENGTH + longest() + MARGIN;

  bit   pattern [CHAINS][PATTERN_LENGTH];
  logic shifted [CHAINS][SHIFT_CYCLES];

  // First cycle from which scan_out repeats the whole pattern, in either polarity
  function automatic void find_pattern(int k, output int length, output int inverted);
    length = -1;
    inverted = -1;
    for (int delay = 0; delay + PATTERN_LENGTH <= SHIFT_CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int j = 0; j < PATTERN_LENGTH && match; j++) begin
          match = (shifted[k][delay + j] === (pattern[k][j] ^ polarity[0]));
        end
        if (match) begin
          length = delay;
          inverted = polarity;
          return;
        end
      end
    end
  endfunction

  initial begin
    int failures;

    failures = 0;

    // Shift mode, functional inputs unknown
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk = 1'bx;
    rst_n = 1'bx;
    req_valid = 'x;
    req_port = 'x;
    req_mgmt = 1'bx;
    ing_data = 'x;
    ing_valid = 'x;
    ing_sop = 'x;
    ing_eop = 'x;
    egr_credit = 'x;

    foreach (pattern[k, j]) pattern[k][j] = 1'($urandom);

    // Each chain gets its own pattern, then unknowns behind it
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        shifted[k][cycle] = scan_out[k];
        scan_in[k] = (cycle < PATTERN_LENGTH) ? pattern[k][cycle] : 1'bx;
      end
      @(negedge scan_clk);
    end

    $display("%5s %8s %8s %9s %9s  result", "chain", "length", "expected", "inverted", "expected");
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int inverted;
      bit pass;
      find_pattern(k, length, inverted);
      pass = (length >= 0) && (length == EXPECTED_LENGTH[k]) && (inverted == EXPECTED_INVERTED[k]);
      failures += !pass;
      $display("%5d %8d %8d %9d %9d  %s", k, length, EXPECTED_LENGTH[k], inverted, EXPECTED_INVERTED[k],
               pass ? "PASS" : (length < 0) ? "FAIL, pattern not returned" : "FAIL");
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains, pattern of %0d bits", failures, CHAINS, PATTERN_LENGTH);
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d flops, pattern of %0d bits", CHAINS, longest(), PATTERN_LENGTH);
    end
    $finish;
  end

endmodule
