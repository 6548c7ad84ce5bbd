-- Scheduling unit, one rule per clock cycle

const
  INPUTS: 2;
  OUTPUTS: 3;
  MGMT: OUTPUTS;                -- target index of the management unit
  OUTSTANDING: 1;
  DATA_SLOTS: 2;
  REQUEST_CHOICES: (OUTPUTS + 1) * (OUTPUTS + 1);
  MGMT_TRAFFIC: false;          -- management requests, past five minutes when true
  REPLY_DELAY: 4;               -- management grant to reply_request
  DONE_DELAY: 4;                -- reply grant to mgmt_done
  WATCH: 3;                     -- watched request, input WATCH / OUTPUTS at output WATCH % OUTPUTS
  WAIT_BOUND: 38;
  TOGGLED: 1;                   -- output whose enable the model changes
  HELD: 1;                      -- output whose slots return at any time, the others at once

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  target_t: 0..OUTPUTS;
  request_choice_t: 0..REQUEST_CHOICES-1;
  count_t: 0..OUTSTANDING;
  window_t: 0..3;
  since_t: 0..4;
  credit_t: 0..DATA_SLOTS;
  wait_t: 0..WAIT_BOUND+1;
  watch_t: 0..INPUTS*OUTPUTS;
  delay_t: 0..10;

  mgmt_phase_t: enum { MGMT_IDLE, MGMT_COMMAND, MGMT_REPLY_WAIT, MGMT_WRITING };
  action_t: enum { ACT_NONE, ACT_SERVE, ACT_GRANT, ACT_CLAIM, ACT_CLAIM_GRANT, ACT_ALT };

var
  -- scheduling unit state
  count: array [input_t] of array [output_t] of count_t;
  mgmt_pending: boolean;
  mgmt_room: boolean;
  busy: array [input_t] of window_t;
  gap: array [output_t] of window_t;
  data_credit: array [output_t] of credit_t;
  reply_credit: boolean;
  rr_pointer: array [output_t] of input_t;
  claim_valid: array [target_t] of boolean;
  claim_input: array [target_t] of input_t;
  age: array [target_t] of array [target_t] of boolean;
  conflict_priority: target_t;
  output_enable: array [output_t] of boolean;

  -- surroundings
  slots_used: array [output_t] of credit_t;
  reply_used: boolean;
  mgmt_phase: mgmt_phase_t;
  mgmt_delay: delay_t;

  -- checkers
  input_since: array [input_t] of since_t;
  output_since: array [output_t] of since_t;
  watch: watch_t;
  wait: wait_t;

-- request decode

function request_of(choice: request_choice_t; i: input_t): target_t;
var
  rest: request_choice_t;
begin
  rest := choice;
  for k: input_t do
    if k = i then
      return rest % (OUTPUTS + 1);
    end;
    rest := rest / (OUTPUTS + 1);
  end;
  return OUTPUTS;
end;

function requests_legal(choice: request_choice_t): boolean;
var
  o: target_t;
begin
  for i: input_t do
    o := request_of(choice, i);
    if o != OUTPUTS then
      if count[i][o] = OUTSTANDING then
        return false;
      end;
    end;
  end;
  return true;
end;

-- table reads

function claimed(i: input_t): boolean;
begin
  return exists t: target_t do claim_valid[t] & claim_input[t] = i end;
end;

function oldest(t: target_t): boolean;
begin
  return forall u: target_t do
    u = t | !claim_valid[u] | claim_input[u] != claim_input[t] | !age[u][t]
  end;
end;

function next_input(i: input_t): input_t;
begin
  if i = INPUTS - 1 then
    return 0;
  end;
  return i + 1;
end;

function next_target(t: target_t): target_t;
begin
  if t = MGMT then
    return 0;
  end;
  return t + 1;
end;

function watch_input(): input_t;
begin
  if watch = INPUTS * OUTPUTS then
    return 0;
  end;
  return watch / OUTPUTS;
end;

function watch_target(): target_t;
begin
  if watch = INPUTS * OUTPUTS then
    return MGMT;
  end;
  return watch % OUTPUTS;
end;

-- one cycle

procedure cycle(requests: request_choice_t; mgmt_request: boolean);
var
  incoming: array [input_t] of target_t;
  pending: array [input_t] of array [output_t] of boolean;
  eligible: array [input_t] of array [output_t] of boolean;
  input_busy: array [input_t] of boolean;
  input_claimed: array [input_t] of boolean;
  mgmt_requesting: boolean;
  reply_take: boolean;
  active: boolean;
  found_c: boolean;
  found_alt: boolean;
  c: input_t;
  alt: input_t;
  candidate: input_t;
  action: array [target_t] of action_t;
  granted: array [target_t] of input_t;
  claim_pick: array [target_t] of input_t;
  contends: array [target_t] of boolean;
  lost: array [target_t] of boolean;
  winner: target_t;
  winner_found: boolean;
  conflict: boolean;
  first_winner: target_t;
  first_winner_found: boolean;
  t: target_t;
  input_granted: array [input_t] of boolean;
  output_granted: array [output_t] of boolean;
  pair_granted: array [input_t] of array [output_t] of boolean;
  mgmt_granted: boolean;
  new_claim: array [target_t] of boolean;
  watch_granted: boolean;
  watch_pending: boolean;
  watch_enabled: boolean;
  watch_able: boolean;
begin
  -- inputs of the cycle
  for i: input_t do
    incoming[i] := request_of(requests, i);
    input_busy[i] := busy[i] != 0;
    input_claimed[i] := claimed(i);
  end;
  for i: input_t do
    for o: output_t do
      pending[i][o] := count[i][o] != 0 | incoming[i] = o;
      eligible[i][o] := pending[i][o] & !input_busy[i] & !input_claimed[i];
    end;
  end;
  mgmt_requesting := mgmt_pending | mgmt_request;
  reply_take := mgmt_phase = MGMT_REPLY_WAIT & gap[0] = 0 & reply_credit;

  -- output decisions
  for o: output_t do
    action[o] := ACT_NONE;
    undefine granted[o];
    undefine claim_pick[o];
    active := output_enable[o] & gap[o] = 0 & !(o = 0 & reply_take);
    if active then
      if claim_valid[o] & !input_busy[claim_input[o]] & oldest(o) then
        action[o] := ACT_SERVE;
        granted[o] := claim_input[o];
      else
        found_c := false;
        found_alt := false;
        candidate := rr_pointer[o];
        for k: input_t do
          if !found_c & pending[candidate][o] then
            found_c := true;
            c := candidate;
          end;
          if !found_alt & eligible[candidate][o] then
            found_alt := true;
            alt := candidate;
          end;
          candidate := next_input(candidate);
        end;
        if found_c then
          if found_alt & alt = c then
            if data_credit[o] >= 1 then
              action[o] := ACT_GRANT;
              granted[o] := c;
            end;
          elsif !claim_valid[o] then
            if data_credit[o] >= 2 & found_alt then
              action[o] := ACT_CLAIM_GRANT;
              claim_pick[o] := c;
              granted[o] := alt;
            elsif data_credit[o] >= 1 then
              action[o] := ACT_CLAIM;
              claim_pick[o] := c;
            end;
          else
            if found_alt & data_credit[o] >= 1 then
              action[o] := ACT_ALT;
              granted[o] := alt;
            end;
          end;
        end;
      end;
    end;
  end;

  -- management unit decision
  action[MGMT] := ACT_NONE;
  undefine granted[MGMT];
  undefine claim_pick[MGMT];
  if claim_valid[MGMT] then
    if !input_busy[0] & oldest(MGMT) then
      action[MGMT] := ACT_SERVE;
      granted[MGMT] := 0;
    end;
  elsif mgmt_requesting & mgmt_room then
    if !input_busy[0] & !input_claimed[0] then
      action[MGMT] := ACT_GRANT;
      granted[MGMT] := 0;
    else
      action[MGMT] := ACT_CLAIM;
      claim_pick[MGMT] := 0;
    end;
  end;

  -- conflicts between round-robin grants
  for u: target_t do
    contends[u] := action[u] = ACT_GRANT | action[u] = ACT_CLAIM_GRANT | action[u] = ACT_ALT;
    lost[u] := false;
  end;
  first_winner_found := false;
  undefine first_winner;
  for i: input_t do
    conflict := false;
    for u: target_t do
      for v: target_t do
        if u != v & contends[u] & contends[v] & granted[u] = i & granted[v] = i then
          conflict := true;
        end;
      end;
    end;
    if conflict then
      winner_found := false;
      t := conflict_priority;
      for k: target_t do
        if contends[t] & granted[t] = i then
          if !winner_found then
            winner_found := true;
            winner := t;
          else
            lost[t] := true;
          end;
        end;
        t := next_target(t);
      end;
      -- nearest winner at or after the priority
      if !first_winner_found then
        first_winner_found := true;
        first_winner := winner;
      elsif (winner + MGMT + 1 - conflict_priority) % (MGMT + 1)
            < (first_winner + MGMT + 1 - conflict_priority) % (MGMT + 1) then
        first_winner := winner;
      end;
    end;
  end;
  for u: target_t do
    if lost[u] then
      action[u] := ACT_NONE;
      undefine granted[u];
      undefine claim_pick[u];
    end;
  end;

  -- grants
  for i: input_t do
    input_granted[i] := false;
    for o: output_t do
      pair_granted[i][o] := false;
    end;
  end;
  for o: output_t do
    output_granted[o] := false;
  end;
  mgmt_granted := false;
  for u: target_t do
    new_claim[u] := false;
  end;

  for o: output_t do
    if action[o] = ACT_SERVE | action[o] = ACT_GRANT | action[o] = ACT_CLAIM_GRANT | action[o] = ACT_ALT then
      if input_granted[granted[o]] then
        error "input granted by two targets in one cycle";
      end;
      input_granted[granted[o]] := true;
      pair_granted[granted[o]][o] := true;
      output_granted[o] := true;
      if !pending[granted[o]][o] then
        error "grant without a pending request";
      end;
      if slots_used[o] = DATA_SLOTS then
        error "output granted beyond its slots";
      end;
      slots_used[o] := slots_used[o] + 1;
    end;
    if action[o] = ACT_SERVE then
      claim_valid[o] := false;
      undefine claim_input[o];
    end;
    if action[o] = ACT_GRANT | action[o] = ACT_CLAIM_GRANT | action[o] = ACT_ALT then
      if data_credit[o] = 0 then
        error "grant without a data credit";
      end;
      data_credit[o] := data_credit[o] - 1;
    end;
    if action[o] = ACT_CLAIM | action[o] = ACT_CLAIM_GRANT then
      if data_credit[o] = 0 then
        error "claim without a data credit";
      end;
      data_credit[o] := data_credit[o] - 1;
      claim_valid[o] := true;
      claim_input[o] := claim_pick[o];
      new_claim[o] := true;
    end;
    if action[o] = ACT_GRANT then
      rr_pointer[o] := next_input(granted[o]);
    end;
    if action[o] = ACT_CLAIM | action[o] = ACT_CLAIM_GRANT then
      rr_pointer[o] := next_input(claim_pick[o]);
    end;
  end;

  if action[MGMT] = ACT_SERVE | action[MGMT] = ACT_GRANT then
    if input_granted[0] then
      error "input granted by two targets in one cycle";
    end;
    input_granted[0] := true;
    mgmt_granted := true;
    if !mgmt_requesting then
      error "management grant without a request";
    end;
    claim_valid[MGMT] := false;
    undefine claim_input[MGMT];
    mgmt_room := false;
    mgmt_phase := MGMT_COMMAND;
    mgmt_delay := REPLY_DELAY - 1;
  end;
  if action[MGMT] = ACT_CLAIM then
    claim_valid[MGMT] := true;
    claim_input[MGMT] := 0;
    new_claim[MGMT] := true;
    mgmt_room := false;
  end;

  -- reply on output 0
  if reply_take then
    output_granted[0] := true;
    reply_credit := false;
    reply_used := true;
    mgmt_phase := MGMT_WRITING;
    mgmt_delay := DONE_DELAY - 1;
  end;

  -- disable drops the claim and returns its credit
  for o: output_t do
    if !output_enable[o] & claim_valid[o] then
      claim_valid[o] := false;
      undefine claim_input[o];
      data_credit[o] := data_credit[o] + 1;
    end;
  end;

  -- claim ages, lower target older among claims of one cycle, kept only
  -- between claims on one input
  for u: target_t do
    for v: target_t do
      if !claim_valid[u] | !claim_valid[v] | u = v then
        age[u][v] := false;
      elsif claim_input[u] != claim_input[v] then
        age[u][v] := false;
      elsif new_claim[v] & !new_claim[u] then
        age[u][v] := true;
      elsif new_claim[v] & new_claim[u] then
        age[u][v] := u < v;
      end;
    end;
  end;

  if first_winner_found then
    conflict_priority := next_target(first_winner);
  end;

  -- request counters
  for i: input_t do
    for o: output_t do
      if pair_granted[i][o] then
        if count[i][o] = 0 & incoming[i] != o then
          error "counter underflow";
        end;
        if incoming[i] != o then
          count[i][o] := count[i][o] - 1;
        end;
      elsif incoming[i] = o then
        count[i][o] := count[i][o] + 1;
      end;
    end;
  end;
  mgmt_pending := mgmt_requesting & !mgmt_granted;

  -- busy and gap
  for i: input_t do
    if input_granted[i] then
      if input_since[i] < 4 then
        error "input granted twice within four cycles";
      end;
      busy[i] := 3;
      input_since[i] := 1;
    else
      if busy[i] != 0 then
        busy[i] := busy[i] - 1;
      end;
      if input_since[i] < 4 then
        input_since[i] := input_since[i] + 1;
      end;
    end;
  end;
  for o: output_t do
    if output_granted[o] then
      if output_since[o] < 4 then
        error "output granted twice within four cycles";
      end;
      gap[o] := 3;
      output_since[o] := 1;
    else
      if gap[o] != 0 then
        gap[o] := gap[o] - 1;
      end;
      if output_since[o] < 4 then
        output_since[o] := output_since[o] + 1;
      end;
    end;
  end;

  -- bounded wait of the watched request
  if watch_target() = MGMT then
    watch_granted := mgmt_granted;
    watch_pending := mgmt_requesting;
    watch_enabled := true;
    watch_able := mgmt_room | claim_valid[MGMT];
  else
    watch_granted := pair_granted[watch_input()][watch_target()];
    watch_pending := pending[watch_input()][watch_target()];
    watch_enabled := output_enable[watch_target()];
    watch_able := data_credit[watch_target()] >= 1 | claim_valid[watch_target()];
  end;
  if watch_granted | !watch_pending | !watch_enabled then
    wait := 0;
  elsif watch_able & wait <= WAIT_BOUND then
    wait := wait + 1;
  end;

  -- slots of the other outputs return at once
  for o: output_t do
    if o != HELD then
      data_credit[o] := data_credit[o] + slots_used[o];
      slots_used[o] := 0;
    end;
  end;

  -- management unit
  if mgmt_phase = MGMT_COMMAND & !mgmt_granted then
    if mgmt_delay = 0 then
      mgmt_phase := MGMT_REPLY_WAIT;
      undefine mgmt_delay;
    else
      mgmt_delay := mgmt_delay - 1;
    end;
  elsif mgmt_phase = MGMT_WRITING & !reply_take then
    if mgmt_delay = 0 then
      mgmt_phase := MGMT_IDLE;
      undefine mgmt_delay;
      mgmt_room := true;
    else
      mgmt_delay := mgmt_delay - 1;
    end;
  end;
end;

ruleset requests: request_choice_t; mgmt_request: boolean do
  rule "clock"
    requests_legal(requests)
    & (!mgmt_request | (MGMT_TRAFFIC & !mgmt_pending & !claim_valid[MGMT]))
  ==>
  begin
    cycle(requests, mgmt_request);
  end;
end;

-- Slot returns and enable changes fall between two clock edges, so they
-- combine with every cycle without multiplying the clock rule.
rule "slot of the held output returns"
  slots_used[HELD] > 0
==>
begin
  slots_used[HELD] := slots_used[HELD] - 1;
  data_credit[HELD] := data_credit[HELD] + 1;
end;

rule "reply slot returns"
  reply_used
==>
begin
  reply_used := false;
  reply_credit := true;
end;

rule "output enable changes"
  true
==>
begin
  output_enable[TOGGLED] := !output_enable[TOGGLED];
end;

startstate "reset"
begin
  for i: input_t do
    for o: output_t do
      count[i][o] := 0;
    end;
    busy[i] := 0;
    input_since[i] := 4;
  end;
  mgmt_pending := false;
  mgmt_room := true;
  for o: output_t do
    gap[o] := 0;
    data_credit[o] := DATA_SLOTS;
    rr_pointer[o] := 0;
    output_enable[o] := true;
    slots_used[o] := 0;
    output_since[o] := 4;
  end;
  reply_credit := true;
  reply_used := false;
  for u: target_t do
    claim_valid[u] := false;
    undefine claim_input[u];
    for v: target_t do
      age[u][v] := false;
    end;
  end;
  conflict_priority := 0;
  mgmt_phase := MGMT_IDLE;
  undefine mgmt_delay;
  watch := WATCH;
  wait := 0;
end;

invariant "data slots, claims and credits add up"
  forall o: output_t do
    data_credit[o] + slots_used[o] + (claim_valid[o] ? 1 : 0) = DATA_SLOTS
  end;

invariant "claims only on pending requests"
  (forall o: output_t do claim_valid[o] -> count[claim_input[o]][o] != 0 end)
  & (claim_valid[MGMT] -> mgmt_pending);

invariant "management room held by a claim or a command"
  mgmt_room = (!claim_valid[MGMT] & mgmt_phase = MGMT_IDLE);

invariant "bounded wait"
  wait <= WAIT_BOUND;
