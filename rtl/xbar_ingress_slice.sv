// One input's port registers, grant window and framing check.
// A grant on the pins opens a four-beat window GRANT_LAG cycles later. Each
// beat is registered on arrival together with its framing result and a
// one-hot select of the granted target, which the mux groups use for the
// AND-OR. The ingress credit follows the grant by CREDIT_LAG cycles.
module xbar_ingress_slice #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_ready,

  // Ingress pins
  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_sop,
  input  logic        ing_eop,
  input  logic        req_valid,
  input  logic [1:0]  req_port,
  input  logic        req_mgmt,
  output logic        gnt_valid,
  output logic [1:0]  gnt_port,
  output logic        gnt_mgmt,
  output logic        ing_credit,

  // Scheduling unit
  output logic        request_valid,
  output logic [1:0]  request_port,
  output logic        request_mgmt,
  input  logic        grant_valid,
  input  logic [1:0]  grant_port,
  input  logic        grant_mgmt,

  // Mux group
  output logic [63:0] beat_data,
  output logic        beat_error,
  output logic [4:0]  beat_select,
  output logic        stray_beat
);

  // Only input 0 reaches the management unit
  localparam logic MGMT_INPUT = (INDEX == 0);

  logic       reset_q;
  logic       target_mgmt;
  logic [6:0] window_phase;
  logic       window_first;
  logic       window_last;
  logic       window_open;
  logic [4:0] window_target;
  logic       framing_error;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid <= 1'b0;
      request_port <= 2'd0;
      request_mgmt <= 1'b0;
    end else begin
      request_valid <= req_valid & port_ready;
      request_port <= req_port;
      request_mgmt <= MGMT_INPUT & req_mgmt & port_ready;
    end
  end

  // Grant registers
  // gnt_port and the target hold until the next grant, because the window
  // decodes them two cycles after the grant has left the pins.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      gnt_valid <= 1'b0;
      gnt_port <= 2'd0;
      gnt_mgmt <= 1'b0;
      target_mgmt <= 1'b0;
    end else begin
      gnt_valid <= grant_valid;
      gnt_mgmt <= MGMT_INPUT & grant_mgmt;
      if (grant_valid) begin
        gnt_port <= grant_port;
      end
      if (grant_valid | grant_mgmt) begin
        target_mgmt <= MGMT_INPUT & grant_mgmt;
      end
    end
  end

  // Window phase, one bit per cycle after the grant
  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_phase <= 7'd0;
      ing_credit <= 1'b0;
    end else begin
      window_phase <= {window_phase[5:0], gnt_valid | gnt_mgmt};
      ing_credit <= window_phase[6];
    end
  end

  assign window_first = window_phase[1];
  assign window_last = window_phase[4];
  assign window_open = |window_phase[4:1];

  always_comb begin
    window_target = 5'd0;
    if (target_mgmt) begin
      window_target[4] = 1'b1;
    end else begin
      window_target[{1'b0, gnt_port}] = 1'b1;
    end
  end

  // Framing check
  assign framing_error = !(ing_valid & (ing_sop == window_first) & (ing_eop == window_last));

  // Beat register
  always_ff @(posedge clk) begin
    beat_data <= ing_data;
    beat_error <= framing_error;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      beat_select <= 5'd0;
      stray_beat <= 1'b0;
    end else begin
      if (window_first) begin
        beat_select <= window_target;
      end else if (!window_open) begin
        beat_select <= 5'd0;
      end
      stray_beat <= ing_valid & port_ready & !window_open;
    end
  end

endmodule
