// AND-OR of eight slices' beats for each output, merged into the output's chain.
// The chains are cut at the centre of the row. For the outputs in FAR_OUTPUTS
// this group is the last one of the far part, and it registers that part's
// partial result before it crosses the near half to the output unit.
module xbar_mux_group #(
  parameter logic [3:0] FAR_OUTPUTS = 4'b0000
) (
  input  logic         clk,

  // Slice k: beat_data[64*k+63:64*k], beat_select[4*k+o] for output o
  input  logic [511:0] beat_data,
  input  logic [7:0]   beat_error,
  input  logic [31:0]  beat_select,

  // Output o: data[64*o+63:64*o], error[o]
  input  logic [255:0] partial_data_in,
  input  logic [3:0]   partial_error_in,
  output logic [255:0] partial_data_out,
  output logic [3:0]   partial_error_out,
  output logic [255:0] far_data,
  output logic [3:0]   far_error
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

    // Far part register at the centre
    if (FAR_OUTPUTS[o]) begin : g_far
      logic [64:0] far_partial_q;

      always_ff @(posedge clk) begin
        far_partial_q <= {partial_error_out[o], partial_data_out[64*o +: 64]};
      end

      assign {far_error[o], far_data[64*o +: 64]} = far_partial_q;
    end else begin : g_near
      assign far_error[o] = 1'b0;
      assign far_data[64*o +: 64] = 64'd0;
    end
  end

endmodule
