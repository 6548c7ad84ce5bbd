// Marsala-XBAR crossbar slice, 64 inputs and 4 outputs.
// Each input slice registers its links and forwards requests to the
// scheduling unit, which grants slots in the four output buffers. Granted
// beats reach each output through chains of mux groups, which are cut at the
// centre of the row. The far half's part is registered at the centre and the
// near half's at the output unit, so every beat passes one chain register.
// Management commands from input 0 reach the register unit, whose replies
// leave on output 0.
module marsala_xbar #(
  parameter int OUTSTANDING = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // North edge
  input  logic [63:0]   req_valid,
  input  logic [127:0]  req_port,
  input  logic          req_mgmt,
  output logic [63:0]   gnt_valid,
  output logic [127:0]  gnt_port,
  output logic          gnt_mgmt,
  input  logic [4095:0] ing_data,
  input  logic [63:0]   ing_valid,
  input  logic [63:0]   ing_sop,
  input  logic [63:0]   ing_eop,
  output logic [63:0]   ing_credit,
  output logic          ing_ready,

  // South edge
  output logic [255:0]  egr_data,
  output logic [3:0]    egr_valid,
  output logic [3:0]    egr_sop,
  output logic [3:0]    egr_eop,
  output logic          egr_mgmt,
  input  logic [3:0]    egr_credit,
  output logic          egr_ready
);

  localparam int READY_DELAY = 8;

  logic core_clk;
  logic reset;

  // Ready
  logic [3:0] ready_count;
  logic       ready_next;
  logic       ingress_ready;
  logic       egress_ready;

  // Slices
  logic [63:0]  request_valid;
  logic [127:0] request_port;
  logic [63:0]  request_mgmt;
  logic [63:0]  grant_valid;
  logic [127:0] grant_port;
  logic         grant_mgmt;
  logic [63:0]  slice_gnt_mgmt;
  logic [4095:0] beat_data;
  logic [63:0]  beat_error;
  logic [63:0][4:0] beat_select;
  logic [63:0]  stray_beat;

  // Chains, one partial per group and output
  logic [7:0][255:0] partial_data_in;
  logic [7:0][3:0]   partial_error_in;
  logic [7:0][255:0] partial_data_out;
  logic [7:0][3:0]   partial_error_out;
  logic [7:0][255:0] far_data;
  logic [7:0][3:0]   far_error;

  // Output units
  logic [3:0]  schedule_valid;
  logic        schedule_reply;
  logic [3:0]  slot_freed_drop;
  logic [3:0]  slot_freed_read;
  logic [3:0]  slot_freed_reply;
  logic [63:0] reply_data;
  logic [3:0][1:0]  reply_beat;
  logic [3:0]  reply_select;
  logic [3:0]  cell_written;
  logic [3:0]  cell_sent;
  logic [3:0]  cell_dropped;
  logic [3:0]  credit_overflow;
  logic [3:0]  egress_mgmt;

  // Management
  logic [3:0]  output_enable;
  logic        reply_request;
  logic        reply_granted;
  logic        mgmt_done;
  logic        request_overflow;
  logic        mgmt_request_error;

  // Clock and reset
  xbar_clock_mux u_clock_mux (
    .functional_clk (clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  // The synchronizer stays on the functional clock, since scan shift
  // bypasses it.
  xbar_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Ready
  // The ready registers take the synchronized reset directly, so they fall
  // one edge before the units' own reset copies act. The count starts as the
  // units leave reset and rises ready READY_DELAY cycles later. The internal
  // copies hold the same value as the pins, so a transfer is taken exactly
  // while its ready is high on the pins.
  assign ready_next = ingress_ready | (ready_count == 4'(READY_DELAY));

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready_count <= 4'd0;
      ing_ready <= 1'b0;
      egr_ready <= 1'b0;
      ingress_ready <= 1'b0;
      egress_ready <= 1'b0;
    end else begin
      if (!ready_next) begin
        ready_count <= ready_count + 4'd1;
      end
      ing_ready <= ready_next;
      egr_ready <= ready_next;
      ingress_ready <= ready_next;
      egress_ready <= ready_next;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 32'd0;

  // Input slices
  for (genvar i = 0; i < 64; i++) begin : g_slice
    xbar_ingress_slice #(
      .INDEX (i)
    ) u_slice (
      .clk           (core_clk),
      .reset         (reset),
      .port_ready    (ingress_ready),
      .ing_data      (ing_data[64*i +: 64]),
      .ing_valid     (ing_valid[i]),
      .ing_sop       (ing_sop[i]),
      .ing_eop       (ing_eop[i]),
      .req_valid     (req_valid[i]),
      .req_port      (req_port[2*i +: 2]),
      .req_mgmt      ((i == 0) ? req_mgmt : 1'b0),
      .gnt_valid     (gnt_valid[i]),
      .gnt_port      (gnt_port[2*i +: 2]),
      .gnt_mgmt      (slice_gnt_mgmt[i]),
      .ing_credit    (ing_credit[i]),
      .request_valid (request_valid[i]),
      .request_port  (request_port[2*i +: 2]),
      .request_mgmt  (request_mgmt[i]),
      .grant_valid   (grant_valid[i]),
      .grant_port    (grant_port[2*i +: 2]),
      .grant_mgmt    ((i == 0) ? grant_mgmt : 1'b0),
      .beat_data     (beat_data[64*i +: 64]),
      .beat_error    (beat_error[i]),
      .beat_select   (beat_select[i]),
      .stray_beat    (stray_beat[i])
    );
  end

  assign gnt_mgmt = slice_gnt_mgmt[0];

  // Mux groups
  // Chains run eastwards from groups 0 and 4 and westwards from groups 7 and
  // 3. For output o, the half of the row that holds it is the near part,
  // which reaches its unit from both sides. The other half is the far part,
  // registered in the group next to the centre, group 4 for outputs 0 and 1
  // and group 3 for outputs 2 and 3.
  for (genvar g = 0; g < 8; g++) begin : g_mux_group
    logic [31:0] group_select;

    for (genvar k = 0; k < 8; k++) begin : g_select
      assign group_select[4*k +: 4] = beat_select[8*g+k][3:0];
    end

    for (genvar o = 0; o < 4; o++) begin : g_chain
      if (g <= 2*o) begin : g_west
        if ((g == 0) || (g == 4)) begin : g_end
          assign partial_data_in[g][64*o +: 64] = 64'd0;
          assign partial_error_in[g][o] = 1'b0;
        end else begin : g_link
          assign partial_data_in[g][64*o +: 64] = partial_data_out[g-1][64*o +: 64];
          assign partial_error_in[g][o] = partial_error_out[g-1][o];
        end
      end else begin : g_east
        if ((g == 3) || (g == 7)) begin : g_end
          assign partial_data_in[g][64*o +: 64] = 64'd0;
          assign partial_error_in[g][o] = 1'b0;
        end else begin : g_link
          assign partial_data_in[g][64*o +: 64] = partial_data_out[g+1][64*o +: 64];
          assign partial_error_in[g][o] = partial_error_out[g+1][o];
        end
      end
    end

    xbar_mux_group #(
      .FAR_OUTPUTS ((g == 3) ? 4'b1100 : (g == 4) ? 4'b0011 : 4'b0000)
    ) u_mux_group (
      .clk               (core_clk),
      .beat_data         (beat_data[512*g +: 512]),
      .beat_error        (beat_error[8*g +: 8]),
      .beat_select       (group_select),
      .partial_data_in   (partial_data_in[g]),
      .partial_error_in  (partial_error_in[g]),
      .partial_data_out  (partial_data_out[g]),
      .partial_error_out (partial_error_out[g]),
      .far_data          (far_data[g]),
      .far_error         (far_error[g])
    );
  end

  // Output units
  for (genvar o = 0; o < 4; o++) begin : g_output
    localparam int FAR_GROUP = (o < 2) ? 4 : 3;

    xbar_output_unit #(
      .INDEX (o)
    ) u_output (
      .clk              (core_clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .port_ready       (egress_ready),
      .west_data        (partial_data_out[2*o][64*o +: 64]),
      .west_error       (partial_error_out[2*o][o]),
      .east_data        (partial_data_out[2*o+1][64*o +: 64]),
      .east_error       (partial_error_out[2*o+1][o]),
      .far_data         (far_data[FAR_GROUP][64*o +: 64]),
      .far_error        (far_error[FAR_GROUP][o]),
      .schedule_valid   (schedule_valid[o]),
      .schedule_reply   ((o == 0) ? schedule_reply : 1'b0),
      .slot_freed_drop  (slot_freed_drop[o]),
      .slot_freed_read  (slot_freed_read[o]),
      .slot_freed_reply (slot_freed_reply[o]),
      .reply_data       ((o == 0) ? reply_data : 64'd0),
      .reply_beat       (reply_beat[o]),
      .reply_select     (reply_select[o]),
      .cell_written     (cell_written[o]),
      .cell_sent        (cell_sent[o]),
      .cell_dropped     (cell_dropped[o]),
      .credit_overflow  (credit_overflow[o]),
      .egr_data         (egr_data[64*o +: 64]),
      .egr_valid        (egr_valid[o]),
      .egr_sop          (egr_sop[o]),
      .egr_eop          (egr_eop[o]),
      .egr_mgmt         (egress_mgmt[o]),
      .egr_credit       (egr_credit[o])
    );
  end

  assign egr_mgmt = egress_mgmt[0];

  // Scheduling unit
  xbar_sched #(
    .OUTSTANDING (OUTSTANDING)
  ) u_sched (
    .clk                (core_clk),
    .reset              (reset),
    .request_valid      (request_valid),
    .request_port       (request_port),
    .request_mgmt       (request_mgmt[0]),
    .grant_valid        (grant_valid),
    .grant_port         (grant_port),
    .grant_mgmt         (grant_mgmt),
    .schedule_valid     (schedule_valid),
    .schedule_reply     (schedule_reply),
    .slot_freed_drop    (slot_freed_drop),
    .slot_freed_read    (slot_freed_read),
    .slot_freed_reply   (slot_freed_reply[0]),
    .output_enable      (output_enable),
    .reply_request      (reply_request),
    .reply_granted      (reply_granted),
    .mgmt_done          (mgmt_done),
    .request_overflow   (request_overflow),
    .mgmt_request_error (mgmt_request_error)
  );

  // Management unit, fed directly by input 0's beat register
  xbar_mgmt u_mgmt (
    .clk                (core_clk),
    .reset              (reset),
    .beat_data          (beat_data[63:0]),
    .beat_error         (beat_error[0]),
    .beat_select        (beat_select[0][4]),
    .reply_data         (reply_data),
    .reply_beat         (reply_beat[0]),
    .reply_select       (reply_select[0]),
    .reply_request      (reply_request),
    .reply_granted      (reply_granted),
    .mgmt_done          (mgmt_done),
    .output_enable      (output_enable),
    .request_overflow   (request_overflow),
    .mgmt_request_error (mgmt_request_error),
    .cell_written       (cell_written),
    .cell_sent          (cell_sent),
    .cell_dropped       (cell_dropped),
    .credit_overflow    (credit_overflow),
    .stray_beat         (|stray_beat)
  );

endmodule
