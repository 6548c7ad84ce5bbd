// The scheduling unit grants each output's requesters one at a time against
// that output's free slots, and grants the management unit to input 0. Every
// cycle each output finds its round-robin choice and the first free requester
// with parallel-prefix searches on thermometer masks, then either grants,
// serves its claim, or claims a busy or claimed choice while granting the free
// one. Only the same-cycle conflict resolution follows the five decisions, and
// every flag that the search needs is computed a cycle early and registered.
module xbar_sched #(
  parameter int OUTSTANDING = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:0]  request_valid,
  input  logic [127:0] request_port,
  input  logic         request_mgmt,
  output logic [63:0]  grant_valid,
  output logic [127:0] grant_port,
  output logic         grant_mgmt,
  output logic [3:0]   schedule_valid,
  output logic         schedule_reply,
  input  logic [3:0]   slot_freed_drop,
  input  logic [3:0]   slot_freed_read,
  input  logic         slot_freed_reply,
  input  logic [3:0]   output_enable,
  input  logic         reply_request,
  output logic         reply_granted,
  input  logic         mgmt_done,
  output logic         request_overflow,
  output logic         mgmt_request_error
);

  localparam int INPUTS = 64;
  localparam int OUTPUTS = 4;
  localparam int TARGETS = 5;
  localparam int MGMT = 4;
  localparam int COUNT_WIDTH = $clog2(OUTSTANDING + 1);
  localparam int CREDIT_WIDTH = 6;
  localparam logic [COUNT_WIDTH-1:0] COUNT_FULL = COUNT_WIDTH'(OUTSTANDING);
  localparam int SLOTS = 32;

  if (OUTSTANDING < 4 || OUTSTANDING > 12) begin : outstanding_range
    $error("OUTSTANDING must lie between 4 and 12");
  end

  // local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // input register, with each request decoded to its output
  logic [3:0][63:0] incoming_q;
  logic             request_mgmt_q;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 64; i++) begin
        incoming_q[o][i] <= ~reset_q & request_valid[i] & (request_port[2*i +: 2] == 2'(o));
      end
    end
    request_mgmt_q <= ~reset_q & request_mgmt;
  end

  // state
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_q;
  logic [OUTPUTS-1:0][INPUTS-1:0] pending_q;
  logic [INPUTS-1:0][1:0] busy_count_q;
  logic [INPUTS-1:0] busy_q;
  logic [INPUTS-1:0] free_q;
  logic [OUTPUTS-1:0][1:0] gap_count_q;
  logic [OUTPUTS-1:0] gap_q;
  logic [OUTPUTS-1:0][CREDIT_WIDTH-1:0] data_credit_q;
  logic [OUTPUTS-1:0] credit_one_q;
  logic [OUTPUTS-1:0] credit_two_q;
  logic reply_credit_q;
  logic [OUTPUTS-1:0][INPUTS-1:0] mask_q;
  logic [TARGETS-1:0] claim_valid_q;
  logic [OUTPUTS-1:0][INPUTS-1:0] claim_q;
  logic [TARGETS-1:0][TARGETS-1:0] age_q;
  logic [2:0] priority_q;
  logic mgmt_pending_q;
  logic mgmt_room_q;
  logic [1:0] mgmt_recent_q;
  logic [INPUTS-1:0] dropped_q;

  // requests of this cycle
  logic [OUTPUTS-1:0][INPUTS-1:0] incoming;
  logic [OUTPUTS-1:0][INPUTS-1:0] pending;
  logic [OUTPUTS-1:0][INPUTS-1:0] eligible;
  logic [OUTPUTS-1:0][INPUTS-1:0] count_full;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int i = 0; i < INPUTS; i++) begin
        incoming[o][i] = incoming_q[o][i];
        pending[o][i] = pending_q[o][i] | incoming[o][i];
        eligible[o][i] = pending[o][i] & free_q[i];
        count_full[o][i] = count_q[o][i] == COUNT_FULL;
      end
    end
  end

  // round-robin searches
  logic [OUTPUTS-1:0][INPUTS-1:0] choice;
  logic [OUTPUTS-1:0][INPUTS-1:0] choice_after;
  logic [OUTPUTS-1:0] choice_found;
  logic [OUTPUTS-1:0][INPUTS-1:0] free_choice;
  logic [OUTPUTS-1:0][INPUTS-1:0] free_choice_after;
  logic [OUTPUTS-1:0] free_choice_found;

  // The search runs over the requests twice, masked below and plain above,
  // so the first set bit is the first requester at or after the pointer. The
  // exclusive prefix OR is a Sklansky tree, which synthesized smaller than
  // Kogge-Stone at the same depth.
  logic [OUTPUTS-1:0][127:0] choice_span;
  logic [OUTPUTS-1:0][127:0] choice_below;
  logic [OUTPUTS-1:0][127:0] free_span;
  logic [OUTPUTS-1:0][127:0] free_below;

  for (genvar o = 0; o < OUTPUTS; o++) begin : search
    logic [7:0][127:0] choice_tree;
    logic [7:0][127:0] free_tree;

    assign choice_span[o] = {pending[o], pending[o] & mask_q[o]};
    assign free_span[o] = {eligible[o], eligible[o] & mask_q[o]};
    assign choice_tree[0] = {choice_span[o][126:0], 1'b0};
    assign free_tree[0] = {free_span[o][126:0], 1'b0};

    for (genvar level = 0; level < 7; level++) begin : tree
      localparam int SPAN = 1 << level;

      for (genvar block = 0; block < 64 / SPAN; block++) begin : group
        localparam int LOW = 2 * SPAN * block;

        assign choice_tree[level+1][LOW +: SPAN] = choice_tree[level][LOW +: SPAN];
        assign choice_tree[level+1][LOW + SPAN +: SPAN] = choice_tree[level][LOW + SPAN +: SPAN] | {SPAN{choice_tree[level][LOW + SPAN - 1]}};
        assign free_tree[level+1][LOW +: SPAN] = free_tree[level][LOW +: SPAN];
        assign free_tree[level+1][LOW + SPAN +: SPAN] = free_tree[level][LOW + SPAN +: SPAN] | {SPAN{free_tree[level][LOW + SPAN - 1]}};
      end
    end

    assign choice_below[o] = choice_tree[7];
    assign free_below[o] = free_tree[7];
  end

  logic [OUTPUTS-1:0][127:0] choice_wide;
  logic [OUTPUTS-1:0][127:0] free_wide;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      choice_wide[o] = choice_span[o] & ~choice_below[o];
      choice[o] = choice_wide[o][127:64] | choice_wide[o][63:0];
      choice_found[o] = choice_below[o][127] | choice_span[o][127];
      choice_after[o] = choice_below[o][64] ? choice_below[o][63:0] : choice_below[o][127:64];
      free_wide[o] = free_span[o] & ~free_below[o];
      free_choice[o] = free_wide[o][127:64] | free_wide[o][63:0];
      free_choice_found[o] = free_below[o][127] | free_span[o][127];
      free_choice_after[o] = free_below[o][64] ? free_below[o][63:0] : free_below[o][127:64];
    end
  end

  // claim service
  logic [TARGETS-1:0] claim_ready;
  logic [TARGETS-1:0] oldest;
  logic [OUTPUTS-1:0] choice_free;

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      oldest[t] = 1'b1;
      for (int u = 0; u < TARGETS; u++) begin
        if (claim_valid_q[u] & age_q[u][t]) begin
          oldest[t] = 1'b0;
        end
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      claim_ready[o] = claim_valid_q[o] & (|(claim_q[o] & ~busy_q)) & oldest[o];
      choice_free[o] = |(choice[o] & free_q);
    end
    claim_ready[MGMT] = claim_valid_q[MGMT] & ~busy_q[0] & oldest[MGMT];
  end

  // decisions of the four outputs and the management unit
  logic reply_take;
  logic [OUTPUTS-1:0] active;
  logic [OUTPUTS-1:0] serve;
  logic [OUTPUTS-1:0] attempt;
  logic [OUTPUTS-1:0] grant_choice;
  logic [OUTPUTS-1:0] claim_place;
  logic [OUTPUTS-1:0] claim_and_grant;
  logic [OUTPUTS-1:0] grant_beside_claim;
  logic [TARGETS-1:0] contend;
  logic mgmt_request_any;
  logic mgmt_attempt;
  logic mgmt_serve;
  logic mgmt_claim;
  logic [TARGETS-1:0][INPUTS-1:0] contend_input;

  always_comb begin
    reply_take = reply_request & ~gap_q[0] & reply_credit_q;
    for (int o = 0; o < OUTPUTS; o++) begin
      active[o] = output_enable[o] & ~gap_q[o];
      if (o == 0) begin
        active[o] = output_enable[o] & ~gap_q[o] & ~reply_take;
      end
      serve[o] = active[o] & claim_ready[o];
      attempt[o] = active[o] & ~claim_ready[o] & choice_found[o];
      grant_choice[o] = attempt[o] & choice_free[o] & credit_one_q[o];
      claim_place[o] = attempt[o] & ~choice_free[o] & ~claim_valid_q[o] & credit_one_q[o];
      claim_and_grant[o] = claim_place[o] & free_choice_found[o] & credit_two_q[o];
      grant_beside_claim[o] = attempt[o] & ~choice_free[o] & claim_valid_q[o] & free_choice_found[o] & credit_one_q[o];
      contend[o] = grant_choice[o] | claim_and_grant[o] | grant_beside_claim[o];
      contend_input[o] = free_choice[o];
    end
    mgmt_request_any = mgmt_pending_q | (request_mgmt_q & (mgmt_recent_q == 2'd0));
    mgmt_serve = claim_ready[MGMT];
    mgmt_attempt = mgmt_request_any & mgmt_room_q & ~claim_valid_q[MGMT];
    contend[MGMT] = mgmt_attempt & free_q[0];
    mgmt_claim = mgmt_attempt & ~free_q[0];
    contend_input[MGMT] = 64'd1;
  end

  // conflicts between round-robin grants
  logic [TARGETS-1:0][TARGETS-1:0] overlap;
  logic [TARGETS-1:0][TARGETS-1:0] ahead;
  logic [TARGETS-1:0] lost;
  logic [TARGETS-1:0] in_conflict;
  logic [TARGETS-1:0] won;
  logic [2:0] distance [TARGETS];

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      distance[t] = (3'(t) >= priority_q) ? 3'(t) - priority_q : 3'(t) + 3'(TARGETS) - priority_q;
    end
    for (int t = 0; t < TARGETS; t++) begin
      for (int u = 0; u < TARGETS; u++) begin
        overlap[t][u] = (t != u) & (|(contend_input[t] & contend_input[u]));
        ahead[u][t] = distance[u] < distance[t];
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      lost[t] = 1'b0;
      in_conflict[t] = 1'b0;
      for (int u = 0; u < TARGETS; u++) begin
        if (contend[u] & overlap[t][u]) begin
          in_conflict[t] = contend[t];
          if (ahead[u][t]) begin
            lost[t] = contend[t];
          end
        end
      end
      won[t] = contend[t] & ~lost[t];
    end
  end

  // The conflict winner nearest the priority is the first target in any
  // conflict at or after it, so the update needs no winner search.
  logic [2:0] priority_next;
  logic [2:0] nearest;

  always_comb begin
    priority_next = priority_q;
    nearest = 3'(TARGETS);
    for (int k = TARGETS - 1; k >= 0; k--) begin
      for (int t = 0; t < TARGETS; t++) begin
        if (in_conflict[t] & (distance[t] == 3'(k))) begin
          nearest = 3'(t);
        end
      end
    end
    if (nearest != 3'(TARGETS)) begin
      priority_next = (nearest == 3'(TARGETS - 1)) ? 3'd0 : nearest + 3'd1;
    end
  end

  // grants
  logic [OUTPUTS-1:0][INPUTS-1:0] granted;
  logic [OUTPUTS-1:0] output_grant;
  logic [OUTPUTS-1:0] claim_final;
  logic mgmt_grant;
  logic [INPUTS-1:0] input_grant;
  logic [127:0] port_next;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      claim_final[o] = claim_place[o] & ~lost[o];
      output_grant[o] = serve[o] | won[o];
      for (int i = 0; i < INPUTS; i++) begin
        granted[o][i] = (serve[o] & claim_q[o][i]) | (won[o] & free_choice[o][i]);
      end
    end
    mgmt_grant = mgmt_serve | won[MGMT];
    for (int i = 0; i < INPUTS; i++) begin
      input_grant[i] = granted[0][i] | granted[1][i] | granted[2][i] | granted[3][i];
      port_next[2*i] = granted[1][i] | granted[3][i];
      port_next[2*i+1] = granted[2][i] | granted[3][i];
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      grant_valid <= '0;
      grant_port <= '0;
      grant_mgmt <= 1'b0;
      schedule_valid <= '0;
      schedule_reply <= 1'b0;
      reply_granted <= 1'b0;
    end else begin
      grant_valid <= input_grant;
      grant_port <= port_next;
      grant_mgmt <= mgmt_grant;
      schedule_valid <= {output_grant[3:1], output_grant[0] | reply_take};
      schedule_reply <= reply_take;
      reply_granted <= reply_take;
    end
  end

  // request counters, both steps ready before the grant is known
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_up;
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_down;
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_granted;
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_waiting;
  logic [OUTPUTS-1:0][INPUTS-1:0][COUNT_WIDTH-1:0] count_next;
  logic [OUTPUTS-1:0][INPUTS-1:0] pending_granted;
  logic [OUTPUTS-1:0][INPUTS-1:0] pending_next;
  logic [OUTPUTS-1:0][INPUTS-1:0] overflow;
  logic [INPUTS-1:0] dropped_next;

  always_comb begin
    dropped_next = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int i = 0; i < INPUTS; i++) begin
        count_up[o][i] = count_q[o][i] + 1'b1;
        count_down[o][i] = count_q[o][i] - 1'b1;
        count_granted[o][i] = incoming[o][i] ? count_q[o][i] : count_down[o][i];
        count_waiting[o][i] = (incoming[o][i] & ~count_full[o][i]) ? count_up[o][i] : count_q[o][i];
        count_next[o][i] = granted[o][i] ? count_granted[o][i] : count_waiting[o][i];
        pending_granted[o][i] = (count_q[o][i] > COUNT_WIDTH'(1)) | (pending_q[o][i] & incoming[o][i]);
        pending_next[o][i] = granted[o][i] ? pending_granted[o][i] : pending[o][i];
        overflow[o][i] = incoming[o][i] & count_full[o][i];
        if (overflow[o][i] & ~granted[o][i]) begin
          dropped_next[i] = 1'b1;
        end
      end
    end
  end

  // claims and their ages
  logic [TARGETS-1:0] claim_valid_next;
  logic [OUTPUTS-1:0][INPUTS-1:0] claim_next;
  logic [TARGETS-1:0] claim_kept;
  logic [TARGETS-1:0] claim_new;
  logic [TARGETS-1:0][INPUTS-1:0] claim_input_old;
  logic [TARGETS-1:0][INPUTS-1:0] claim_input_new;
  logic [TARGETS-1:0][TARGETS-1:0] age_next;
  logic [OUTPUTS-1:0] claim_dropped;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      claim_dropped[o] = claim_valid_q[o] & ~output_enable[o];
      claim_kept[o] = claim_valid_q[o] & output_enable[o] & ~serve[o];
      claim_new[o] = claim_final[o];
      claim_input_old[o] = claim_q[o];
      claim_input_new[o] = choice[o];
      claim_valid_next[o] = claim_kept[o] | claim_new[o];
      claim_next[o] = '0;
      if (claim_kept[o]) begin
        claim_next[o] = claim_q[o];
      end
      if (claim_new[o]) begin
        claim_next[o] = choice[o];
      end
    end
    claim_kept[MGMT] = claim_valid_q[MGMT] & ~mgmt_serve;
    claim_new[MGMT] = mgmt_claim;
    claim_input_old[MGMT] = 64'd1;
    claim_input_new[MGMT] = 64'd1;
    claim_valid_next[MGMT] = claim_kept[MGMT] | claim_new[MGMT];
    for (int u = 0; u < TARGETS; u++) begin
      for (int t = 0; t < TARGETS; t++) begin
        age_next[u][t] = 1'b0;
        if (claim_kept[u] & claim_kept[t]) begin
          age_next[u][t] = age_q[u][t];
        end
        if (claim_kept[u] & claim_new[t]) begin
          age_next[u][t] = |(claim_input_old[u] & claim_input_new[t]);
        end
        if (claim_new[u] & claim_new[t] & (u < t)) begin
          age_next[u][t] = |(claim_input_new[u] & claim_input_new[t]);
        end
      end
    end
  end

  // busy inputs, output gaps and the precomputed free flags
  logic [INPUTS-1:0] input_taken;
  logic [INPUTS-1:0] claimed_next;
  logic [OUTPUTS-1:0] output_taken;

  always_comb begin
    input_taken = input_grant;
    input_taken[0] = input_grant[0] | mgmt_grant;
    for (int i = 0; i < INPUTS; i++) begin
      claimed_next[i] = claim_next[0][i] | claim_next[1][i] | claim_next[2][i] | claim_next[3][i];
    end
    claimed_next[0] = claimed_next[0] | claim_valid_next[MGMT];
    output_taken = output_grant;
    output_taken[0] = output_grant[0] | reply_take;
  end

  // slot credits, with both flags ready for each amount spent
  logic [OUTPUTS-1:0][CREDIT_WIDTH-1:0] credit_base;
  logic [OUTPUTS-1:0] freed_read;
  logic [OUTPUTS-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [OUTPUTS-1:0] credit_one_next;
  logic [OUTPUTS-1:0] credit_two_next;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      freed_read[o] = slot_freed_read[o];
      if (o == 0) begin
        freed_read[o] = slot_freed_read[o] & ~slot_freed_reply;
      end
      credit_base[o] = data_credit_q[o] + CREDIT_WIDTH'(slot_freed_drop[o]) + CREDIT_WIDTH'(freed_read[o]) + CREDIT_WIDTH'(claim_dropped[o]);
      credit_next[o] = credit_base[o];
      credit_one_next[o] = credit_base[o] != '0;
      credit_two_next[o] = credit_base[o] > CREDIT_WIDTH'(1);
      if (won[o] ^ claim_final[o]) begin
        credit_next[o] = credit_base[o] - CREDIT_WIDTH'(1);
        credit_one_next[o] = credit_base[o] > CREDIT_WIDTH'(1);
        credit_two_next[o] = credit_base[o] > CREDIT_WIDTH'(2);
      end
      if (won[o] & claim_final[o]) begin
        credit_next[o] = credit_base[o] - CREDIT_WIDTH'(2);
        credit_one_next[o] = credit_base[o] > CREDIT_WIDTH'(2);
        credit_two_next[o] = credit_base[o] > CREDIT_WIDTH'(3);
      end
    end
  end

  // state registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      count_q <= '0;
      pending_q <= '0;
      busy_count_q <= '0;
      busy_q <= '0;
      free_q <= '1;
      gap_count_q <= '0;
      gap_q <= '0;
      // output 0 keeps one slot for replies
      data_credit_q[0] <= CREDIT_WIDTH'(SLOTS - 1);
      data_credit_q[1] <= CREDIT_WIDTH'(SLOTS);
      data_credit_q[2] <= CREDIT_WIDTH'(SLOTS);
      data_credit_q[3] <= CREDIT_WIDTH'(SLOTS);
      credit_one_q <= '1;
      credit_two_q <= '1;
      reply_credit_q <= 1'b1;
      mask_q <= '1;
      claim_valid_q <= '0;
      claim_q <= '0;
      age_q <= '0;
      priority_q <= '0;
      mgmt_pending_q <= 1'b0;
      mgmt_room_q <= 1'b1;
      mgmt_recent_q <= '0;
      dropped_q <= '0;
      request_overflow <= 1'b0;
      mgmt_request_error <= 1'b0;
    end else begin
      count_q <= count_next;
      pending_q <= pending_next;
      for (int i = 0; i < INPUTS; i++) begin
        if (input_taken[i]) begin
          busy_count_q[i] <= 2'd3;
        end else if (busy_count_q[i] != 2'd0) begin
          busy_count_q[i] <= busy_count_q[i] - 2'd1;
        end
        busy_q[i] <= input_taken[i] | busy_count_q[i][1];
        free_q[i] <= ~(input_taken[i] | busy_count_q[i][1] | claimed_next[i]);
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        if (output_taken[o]) begin
          gap_count_q[o] <= 2'd3;
        end else if (gap_count_q[o] != 2'd0) begin
          gap_count_q[o] <= gap_count_q[o] - 2'd1;
        end
        gap_q[o] <= output_taken[o] | gap_count_q[o][1];
        data_credit_q[o] <= credit_next[o];
        credit_one_q[o] <= credit_one_next[o];
        credit_two_q[o] <= credit_two_next[o];
        if (won[o] & grant_choice[o]) begin
          mask_q[o] <= free_choice_after[o];
        end
        if (claim_final[o]) begin
          mask_q[o] <= choice_after[o];
        end
      end
      reply_credit_q <= (reply_credit_q & ~reply_take) | (slot_freed_read[0] & slot_freed_reply);
      claim_valid_q <= claim_valid_next;
      claim_q <= claim_next;
      age_q <= age_next;
      priority_q <= priority_next;
      mgmt_pending_q <= mgmt_request_any & ~mgmt_grant;
      mgmt_room_q <= (mgmt_room_q & ~won[MGMT] & ~mgmt_claim) | mgmt_done;
      dropped_q <= dropped_next;
      request_overflow <= |dropped_q;
      if (mgmt_grant) begin
        mgmt_recent_q <= 2'd3;
      end else if (mgmt_recent_q != 2'd0) begin
        mgmt_recent_q <= mgmt_recent_q - 2'd1;
      end
      mgmt_request_error <= request_mgmt_q & (mgmt_pending_q | (mgmt_recent_q != 2'd0));
    end
  end

endmodule
