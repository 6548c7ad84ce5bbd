// One output's cell buffer with its write stage, slot manager, two SRAMs and egress reader.
// A grant starts a write window, which takes a slot from the free list and
// writes the four beats into it. A beat is the near part of its chain,
// registered here, ORed with the far part registered at the centre of the
// row, or a management reply.
// A good cell joins the cell order and leaves when the egress holds a credit,
// and its slot is freed after the last read. The egress credit counter and
// the schedule notice run on the free clock, the rest on the gated clock.
module xbar_output_unit #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        port_ready,

  // Near part of the chain from both sides, far part registered
  input  logic [63:0] west_data,
  input  logic        west_error,
  input  logic [63:0] east_data,
  input  logic        east_error,
  input  logic [63:0] far_data,
  input  logic        far_error,

  // Scheduling unit
  input  logic        schedule_valid,
  input  logic        schedule_reply,
  output logic        slot_freed_drop,
  output logic        slot_freed_read,
  output logic        slot_freed_reply,

  // Management unit
  input  logic [63:0] reply_data,
  output logic [1:0]  reply_beat,
  output logic        reply_select,
  output logic        cell_written,
  output logic        cell_sent,
  output logic        cell_dropped,
  output logic        credit_overflow,

  // Egress pins
  output logic [63:0] egr_data,
  output logic        egr_valid,
  output logic        egr_sop,
  output logic        egr_eop,
  output logic        egr_mgmt,
  input  logic        egr_credit
);

  // Only output 0 carries management replies
  localparam logic REPLY_PATH = (INDEX == 0);

  logic        reset_q;
  logic        gated_clk;
  logic        clock_enable;

  // Egress credits
  logic        credit_arrived;
  logic [5:0]  credit_count;
  logic        credit_full;
  logic        credit_available;

  // Write schedule
  logic        schedule_notice;
  logic        schedule_notice_reply;
  logic [2:0]  schedule_phase;
  logic [2:0]  schedule_phase_reply;
  logic        capture_active;
  logic [1:0]  capture_beat;
  logic        capture_reply;
  logic [4:0]  capture_slot;

  // Write register
  logic [64:0] near_partial_q;
  logic [63:0] write_data;
  logic        write_error;
  logic        write_enable_low;
  logic        write_enable_high;
  logic        write_valid;
  logic [1:0]  write_beat;
  logic        write_reply;
  logic [4:0]  write_slot;
  logic        error_seen;
  logic        cell_complete;
  logic        cell_bad;
  logic        cell_good;
  logic        cell_drop;

  // Free list
  logic [31:0] free_slots;
  logic [31:0] free_lowest;
  logic [4:0]  free_index;
  logic [31:0] slots_taken;
  logic [31:0] slots_dropped;
  logic [31:0] slots_read;

  // Cell order, entry 0 is the head
  logic [31:0][5:0] order_entry;
  logic [31:0][5:0] order_shifted;
  logic [31:0][5:0] order_next;
  logic [5:0]  order_count;
  logic [4:0]  order_tail;
  logic        order_empty;
  logic [5:0]  order_new;
  logic        order_push;
  logic        order_pop;

  // Egress reader
  logic        read_active;
  logic [1:0]  read_beat;
  logic [4:0]  read_slot;
  logic        read_reply;
  logic        read_enable_low;
  logic        read_enable_high;
  logic        read_done;
  logic        reader_free;
  logic        read_start;
  logic [4:0]  start_slot;
  logic        start_reply;
  logic        read_data_valid;
  logic        read_data_first;
  logic        read_data_last;
  logic        read_data_reply;
  logic        read_data_high;
  logic [63:0] sram_low_data;
  logic [63:0] sram_high_data;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Clock gate
  // The enable is forced during reset, rises with the grant's schedule well
  // ahead of the window, and holds until the egress registers have cleared
  // after the last beat. It covers the near part register one cycle ahead of
  // the write register. Every term comes from a register of this unit,
  // because the gate sees its clock earlier than the registers do.
  assign clock_enable = reset_q
                      | schedule_notice
                      | (|schedule_phase)
                      | capture_active
                      | write_valid
                      | slot_freed_drop
                      | !order_empty
                      | read_active
                      | read_data_valid
                      | egr_valid;

  xbar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Egress credit counter on the free clock
  assign credit_full = (credit_count == 6'd63);
  assign credit_available = (credit_count != 6'd0) | credit_arrived;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_arrived <= 1'b0;
      credit_count <= 6'd0;
      credit_overflow <= 1'b0;
    end else begin
      credit_arrived <= egr_credit & port_ready;
      credit_overflow <= credit_arrived & credit_full & !read_start;
      if (read_start & !credit_arrived) begin
        credit_count <= credit_count - 6'd1;
      end else if (credit_arrived & !read_start & !credit_full) begin
        credit_count <= credit_count + 6'd1;
      end
    end
  end

  // Write schedule notice on the free clock
  always_ff @(posedge clk) begin
    if (reset_q) begin
      schedule_notice <= 1'b0;
      schedule_notice_reply <= 1'b0;
    end else begin
      schedule_notice <= schedule_valid;
      schedule_notice_reply <= REPLY_PATH & schedule_reply;
    end
  end

  // Write schedule
  // The first beat is in the slice's beat register three cycles after the
  // notice and in the chain registers four cycles after it. The slot is taken
  // from the free list one cycle before the first beat reaches the write
  // register.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      schedule_phase <= 3'd0;
      schedule_phase_reply <= 3'd0;
      capture_active <= 1'b0;
      capture_beat <= 2'd0;
      capture_reply <= 1'b0;
      capture_slot <= 5'd0;
    end else begin
      schedule_phase <= {schedule_phase[1:0], schedule_notice};
      schedule_phase_reply <= {schedule_phase_reply[1:0], schedule_notice_reply};
      if (schedule_phase[2]) begin
        capture_active <= 1'b1;
        capture_beat <= 2'd0;
        capture_reply <= schedule_phase_reply[2];
        capture_slot <= free_index;
      end else if (capture_active) begin
        capture_active <= (capture_beat != 2'd3);
        capture_beat <= capture_beat + 2'd1;
      end
    end
  end

  assign reply_select = REPLY_PATH & capture_active & capture_reply;
  assign reply_beat = capture_beat;

  // Near part register
  always_ff @(posedge gated_clk) begin
    near_partial_q <= {west_error | east_error, west_data | east_data};
  end

  // Write register
  always_ff @(posedge gated_clk) begin
    write_data <= near_partial_q[63:0] | far_data | (reply_data & {64{reply_select}});
    write_error <= near_partial_q[64] | far_error;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      write_enable_low <= 1'b0;
      write_enable_high <= 1'b0;
      write_beat <= 2'd0;
      write_reply <= 1'b0;
      write_slot <= 5'd0;
      error_seen <= 1'b0;
    end else begin
      write_enable_low <= capture_active & !capture_slot[4];
      write_enable_high <= capture_active & capture_slot[4];
      write_beat <= capture_beat;
      write_reply <= capture_reply;
      write_slot <= capture_slot;
      if (write_valid) begin
        error_seen <= write_error | (error_seen & (write_beat != 2'd0));
      end
    end
  end

  assign write_valid = write_enable_low | write_enable_high;

  // Cell check after the fourth beat
  assign cell_complete = write_valid & (write_beat == 2'd3);
  assign cell_bad = write_error | error_seen;
  assign cell_good = cell_complete & !cell_bad;
  assign cell_drop = cell_complete & cell_bad;

  // SRAMs, slots 0 to 15 low and 16 to 31 high
  xbar_sram_64x64 u_sram_low (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_low),
    .write_address ({write_slot[3:0], write_beat}),
    .write_data    (write_data),
    .read_enable   (read_enable_low),
    .read_address  ({read_slot[3:0], read_beat}),
    .read_data     (sram_low_data)
  );

  xbar_sram_64x64 u_sram_high (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_high),
    .write_address ({write_slot[3:0], write_beat}),
    .write_data    (write_data),
    .read_enable   (read_enable_high),
    .read_address  ({read_slot[3:0], read_beat}),
    .read_data     (sram_high_data)
  );

  // Free list
  assign free_lowest = free_slots & ~(free_slots - 32'd1);

  always_comb begin
    free_index = 5'd0;
    for (int s = 0; s < 32; s++) begin
      if (free_lowest[s]) begin
        free_index = free_index | 5'(s);
      end
    end
  end

  assign slots_taken = schedule_phase[2] ? free_lowest : 32'd0;
  assign slots_dropped = cell_drop ? (32'd1 << write_slot) : 32'd0;
  assign slots_read = read_done ? (32'd1 << read_slot) : 32'd0;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      free_slots <= {32{1'b1}};
    end else begin
      free_slots <= (free_slots & ~slots_taken) | slots_dropped | slots_read;
    end
  end

  // Egress reader start
  // A cell completing this cycle goes straight to the reader when the cell
  // order is empty, so that it leaves eleven cycles after its grant.
  assign reader_free = !read_active | (read_beat == 2'd3);
  assign read_start = reader_free & credit_available & (!order_empty | cell_good);
  assign start_slot = order_empty ? write_slot : order_entry[0][4:0];
  assign start_reply = order_empty ? write_reply : order_entry[0][5];
  assign read_done = read_active & (read_beat == 2'd3);

  // Cell order
  assign order_empty = (order_count == 6'd0);
  assign order_new = {write_reply, write_slot};
  assign order_pop = read_start & !order_empty;
  assign order_push = cell_good & !(read_start & order_empty);
  assign order_tail = order_pop ? 5'(order_count - 6'd1) : order_count[4:0];
  assign order_shifted = {order_new, order_entry[31:1]};

  always_comb begin
    order_next = order_pop ? order_shifted : order_entry;
    if (order_push) begin
      order_next[order_tail] = order_new;
    end
  end

  always_ff @(posedge gated_clk) begin
    order_entry <= order_next;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      order_count <= 6'd0;
    end else if (order_push & !order_pop) begin
      order_count <= order_count + 6'd1;
    end else if (order_pop & !order_push) begin
      order_count <= order_count - 6'd1;
    end
  end

  // Egress reader
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      read_active <= 1'b0;
      read_beat <= 2'd0;
      read_slot <= 5'd0;
      read_reply <= 1'b0;
      read_enable_low <= 1'b0;
      read_enable_high <= 1'b0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_beat <= 2'd0;
      read_slot <= start_slot;
      read_reply <= REPLY_PATH & start_reply;
      read_enable_low <= !start_slot[4];
      read_enable_high <= start_slot[4];
    end else if (read_active) begin
      read_beat <= read_beat + 2'd1;
      if (read_beat == 2'd3) begin
        read_active <= 1'b0;
        read_enable_low <= 1'b0;
        read_enable_high <= 1'b0;
      end
    end
  end

  // Slot and cell events
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      slot_freed_drop <= 1'b0;
      slot_freed_read <= 1'b0;
      slot_freed_reply <= 1'b0;
      cell_written <= 1'b0;
      cell_dropped <= 1'b0;
      cell_sent <= 1'b0;
    end else begin
      slot_freed_drop <= cell_drop;
      slot_freed_read <= read_done;
      slot_freed_reply <= read_done & read_reply;
      cell_written <= cell_good & !write_reply;
      cell_dropped <= cell_drop;
      cell_sent <= read_done & !read_reply;
    end
  end

  // SRAM read data stage
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      read_data_valid <= 1'b0;
      read_data_first <= 1'b0;
      read_data_last <= 1'b0;
      read_data_reply <= 1'b0;
      read_data_high <= 1'b0;
    end else begin
      read_data_valid <= read_active;
      read_data_first <= read_active & (read_beat == 2'd0);
      read_data_last <= read_done;
      read_data_reply <= read_active & read_reply;
      read_data_high <= read_slot[4];
    end
  end

  // Egress registers
  always_ff @(posedge gated_clk) begin
    egr_data <= read_data_high ? sram_high_data : sram_low_data;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_mgmt <= 1'b0;
    end else begin
      egr_valid <= read_data_valid;
      egr_sop <= read_data_first;
      egr_eop <= read_data_last;
      egr_mgmt <= read_data_reply;
    end
  end

endmodule
