// Reset synchronizer, bypassed in test mode
module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_meta;
  logic reset_sync;

  // Two stages, no reset of their own
  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    reset_sync <= reset_meta;
  end

  // Scan shift takes the pin directly
  assign reset = test_mode ? !rst_n : reset_sync;

endmodule
