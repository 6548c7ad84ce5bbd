// Management unit with the configuration registers, error flags and counters.
// It takes in one command at a time from input 0, executes it in the cycle
// after its last beat, and captures the register's new value one cycle later.
// The reply cell then waits for a window on output 0, whose output unit reads
// it beat by beat. A command with a framing error is dropped without a reply.
module xbar_mgmt (
  input  logic        clk,
  input  logic        reset,

  // Command beats from input 0
  input  logic [63:0] beat_data,
  input  logic        beat_error,
  input  logic        beat_select,

  // Reply to output 0
  output logic [63:0] reply_data,
  input  logic [1:0]  reply_beat,
  input  logic        reply_select,

  // Scheduling unit
  output logic        reply_request,
  input  logic        reply_granted,
  output logic        mgmt_done,
  output logic [3:0]  output_enable,
  input  logic        request_overflow,
  input  logic        mgmt_request_error,

  // Events from the output units and slices
  input  logic [3:0]  cell_written,
  input  logic [3:0]  cell_sent,
  input  logic [3:0]  cell_dropped,
  input  logic [3:0]  credit_overflow,
  input  logic        stray_beat
);

  localparam logic [31:0] BLOCK_ID = 32'h4D584241;

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd2;
  localparam logic [1:0] STATUS_READ_ONLY = 2'd3;

  logic        reset_q;

  // Registered events
  logic [3:0]  written_event;
  logic [3:0]  sent_event;
  logic [3:0]  dropped_event;
  logic        credit_overflow_event;
  logic        request_overflow_event;
  logic        mgmt_request_event;
  logic        stray_beat_event;

  // Command
  logic [1:0]  command_beat;
  logic [7:0]  command_opcode;
  logic [7:0]  command_tag;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        command_error;
  logic        command_complete;
  logic        command_drop;
  logic        command_execute;

  // Decode and reply
  logic        register_known;
  logic        register_writable;
  logic [31:0] register_value;
  logic [1:0]  command_status;
  logic        write_done;
  logic [1:0]  reply_status;
  logic        reply_capture;
  logic [31:0] reply_value;

  // Registers and counters
  logic [31:0] scratch;
  logic [4:0]  error_flags;
  logic [4:0]  error_raise;
  logic [4:0]  error_clear;
  logic [31:0] protocol_errors;
  logic [3:0][31:0] cells_in;
  logic [3:0][31:0] cells_out;
  logic [3:0][31:0] drops;
  logic [31:0] mgmt_drops;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      written_event <= 4'd0;
      sent_event <= 4'd0;
      dropped_event <= 4'd0;
      credit_overflow_event <= 1'b0;
      request_overflow_event <= 1'b0;
      mgmt_request_event <= 1'b0;
      stray_beat_event <= 1'b0;
    end else begin
      written_event <= cell_written;
      sent_event <= cell_sent;
      dropped_event <= cell_dropped;
      credit_overflow_event <= |credit_overflow;
      request_overflow_event <= request_overflow;
      mgmt_request_event <= mgmt_request_error;
      stray_beat_event <= stray_beat;
    end
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (beat_select & (command_beat == 2'd0)) begin
      command_opcode <= beat_data[63:56];
      command_tag <= beat_data[55:48];
      command_address <= beat_data[7:0];
    end
    if (beat_select & (command_beat == 2'd1)) begin
      command_data <= beat_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_beat <= 2'd0;
      command_error <= 1'b0;
      command_complete <= 1'b0;
    end else begin
      if (beat_select) begin
        command_beat <= command_beat + 2'd1;
        command_error <= beat_error | (command_error & (command_beat != 2'd0));
      end
      command_complete <= beat_select & (command_beat == 2'd3);
    end
  end

  assign command_drop = command_complete & command_error;
  assign command_execute = command_complete & !command_error;

  // Register decode
  always_comb begin
    register_known = 1'b1;
    register_writable = 1'b0;
    register_value = 32'd0;
    case (command_address)
      8'h00: register_value = BLOCK_ID;
      8'h01: begin
        register_writable = 1'b1;
        register_value = {28'd0, output_enable};
      end
      8'h02: begin
        register_writable = 1'b1;
        register_value = scratch;
      end
      8'h03: begin
        register_writable = 1'b1;
        register_value = {27'd0, error_flags};
      end
      8'h04: register_value = protocol_errors;
      8'h08, 8'h09, 8'h0A, 8'h0B: register_value = cells_in[command_address[1:0]];
      8'h0C, 8'h0D, 8'h0E, 8'h0F: register_value = cells_out[command_address[1:0]];
      8'h10, 8'h11, 8'h12, 8'h13: register_value = drops[command_address[1:0]];
      8'h14: register_value = mgmt_drops;
      default: register_known = 1'b0;
    endcase
  end

  always_comb begin
    if ((command_opcode != OPCODE_READ) & (command_opcode != OPCODE_WRITE)) begin
      command_status = STATUS_BAD_OPCODE;
    end else if (!register_known) begin
      command_status = STATUS_NO_REGISTER;
    end else if ((command_opcode == OPCODE_WRITE) & !register_writable) begin
      command_status = STATUS_READ_ONLY;
    end else begin
      command_status = STATUS_DONE;
    end
  end

  assign write_done = command_execute & (command_opcode == OPCODE_WRITE) & (command_status == STATUS_DONE);

  // Reply
  // The value is taken one cycle after the write, so the reply shows the
  // register as the command left it.
  always_ff @(posedge clk) begin
    if (command_execute) begin
      reply_status <= command_status;
    end
    if (reply_capture) begin
      reply_value <= (reply_status == STATUS_DONE) ? register_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      reply_capture <= 1'b0;
      reply_request <= 1'b0;
      mgmt_done <= 1'b0;
    end else begin
      reply_capture <= command_execute;
      if (reply_capture) begin
        reply_request <= 1'b1;
      end else if (reply_granted) begin
        reply_request <= 1'b0;
      end
      mgmt_done <= command_drop | (reply_select & (reply_beat == 2'd3));
    end
  end

  always_comb begin
    case (reply_beat)
      2'd0: reply_data = {command_opcode | 8'h80, command_tag, 6'd0, reply_status, 32'd0, command_address};
      2'd1: reply_data = {32'd0, reply_value};
      default: reply_data = 64'd0;
    endcase
  end

  // CONTROL and SCRATCH
  always_ff @(posedge clk) begin
    if (reset_q) begin
      output_enable <= 4'hF;
      scratch <= 32'd0;
    end else begin
      if (write_done & (command_address == 8'h01)) begin
        output_enable <= command_data[3:0];
      end
      if (write_done & (command_address == 8'h02)) begin
        scratch <= command_data;
      end
    end
  end

  // ERROR_FLAGS
  // A flag raised in the cycle of a clearing write stays set.
  assign error_raise[0] = request_overflow_event;
  assign error_raise[1] = mgmt_request_event;
  assign error_raise[2] = stray_beat_event;
  assign error_raise[3] = credit_overflow_event;
  assign error_raise[4] = (|dropped_event) | command_drop;
  assign error_clear = (write_done & (command_address == 8'h03)) ? command_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      error_flags <= 5'd0;
      protocol_errors <= 32'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_raise;
      if (|error_raise) begin
        protocol_errors <= protocol_errors + 32'd1;
      end
    end
  end

  // Cell counters
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (reset_q) begin
        cells_in[o] <= 32'd0;
        cells_out[o] <= 32'd0;
        drops[o] <= 32'd0;
      end else begin
        if (written_event[o]) begin
          cells_in[o] <= cells_in[o] + 32'd1;
        end
        if (sent_event[o]) begin
          cells_out[o] <= cells_out[o] + 32'd1;
        end
        if (dropped_event[o]) begin
          drops[o] <= drops[o] + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mgmt_drops <= 32'd0;
    end else if (command_drop) begin
      mgmt_drops <= mgmt_drops + 32'd1;
    end
  end

endmodule
