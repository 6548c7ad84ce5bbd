// Reset synchronizer, bypassed in test mode
module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_meta;
  logic reset_sync;
  logic reset_raw;
  logic functional_mode;

  // Two stages, no reset of their own
  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    reset_sync <= reset_meta;
  end

  assign reset_raw = !rst_n;
  assign functional_mode = !test_mode;

  // Scan shift takes the pin directly. The select is a kit cell, since
  // synthesis otherwise adds a consensus term that ties the raw pin to the
  // reset net in functional mode as well.
  AO22x1_ASAP7_75t_L u_bypass (
    .Y  (reset),
    .A1 (test_mode),
    .A2 (reset_raw),
    .B1 (functional_mode),
    .B2 (reset_sync)
  );

endmodule
