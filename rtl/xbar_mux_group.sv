// AND-OR of eight slices' beats for each output, merged into the output's chain
module xbar_mux_group (
  // Slice k: beat_data[64*k+63:64*k], beat_select[4*k+o] for output o
  input  logic [511:0] beat_data,
  input  logic [7:0]   beat_error,
  input  logic [31:0]  beat_select,

  // Output o: data[64*o+63:64*o], error[o]
  input  logic [255:0] partial_data_in,
  input  logic [3:0]   partial_error_in,
  output logic [255:0] partial_data_out,
  output logic [3:0]   partial_error_out
);

  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [7:0][64:0] selected;

    for (genvar k = 0; k < 8; k++) begin : g_slice
      assign selected[k] = {65{beat_select[4*k+o]}} & {beat_error[k], beat_data[64*k +: 64]};
    end

    assign {partial_error_out[o], partial_data_out[64*o +: 64]} =
      {partial_error_in[o], partial_data_in[64*o +: 64]}
      | selected[0] | selected[1] | selected[2] | selected[3]
      | selected[4] | selected[5] | selected[6] | selected[7];
  end

endmodule
