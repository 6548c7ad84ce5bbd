// Sizes, latencies and register map from the interface specification
package marsala_xbar_spec_pkg;

  // Sizes and fixed latencies
  localparam int INPUTS = 64;
  localparam int OUTPUTS = 4;
  localparam int SLOTS = 32;
  localparam int REPLY_SLOTS = 1;
  localparam int BEATS = 4;
  localparam int OUTSTANDING = 4;
  localparam int GRANT_LATENCY = 4;
  localparam int GRANT_LAG = 2;
  localparam int CREDIT_LAG = 8;
  localparam int EGRESS_CREDITS_MAX = 63;
  localparam int RESET_CYCLES = 4;
  localparam int READY_DELAY = 8;
  localparam int NEIGHBOUR_RESPONSE = 4;

  // Arbitration and egress bounds
  localparam int FAIRNESS_BOUND = 600;
  localparam int GRANT_SPACING = 4;
  localparam int EGRESS_MIN_LATENCY = 11;

  // Command and reply cells
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h01;
  localparam logic [7:0] STATUS_UNKNOWN_OPCODE = 8'h02;
  localparam logic [7:0] STATUS_READ_ONLY = 8'h03;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR_FLAGS = 8'h03;
  localparam logic [7:0] ADDRESS_PROTOCOL_ERRORS = 8'h04;
  localparam logic [7:0] ADDRESS_CELLS_IN = 8'h08;
  localparam logic [7:0] ADDRESS_CELLS_OUT = 8'h0C;
  localparam logic [7:0] ADDRESS_DROPS = 8'h10;
  localparam logic [7:0] ADDRESS_MGMT_DROPS = 8'h14;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4D58_4241;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;

  // ERROR_FLAGS bits
  localparam int FLAG_REQUEST_OVERFLOW = 0;
  localparam int FLAG_MGMT_REQUEST = 1;
  localparam int FLAG_STRAY_BEAT = 2;
  localparam int FLAG_EGRESS_CREDIT_OVERFLOW = 3;
  localparam int FLAG_FRAMING = 4;
  localparam int FLAG_COUNT = 5;

endpackage
