-- Request, grant, window and credit messages of the crossbar slice

const
  INPUTS: 2;
  OUTPUTS: 2;
  SLOTS: 2;
  OUTSTANDING: 2;
  CELLS: 2;             -- data cells sent by input 1
  MGMT_INPUT_CELLS: 1;  -- data cells sent by input 0, besides its commands
  COMMANDS: 2;          -- management commands sent by input 0
  BAD_CELLS: 1;         -- cells that may carry a framing error
  EGRESS_ROOM: 1;
  LINK: 4;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  seq_t: 0..CELLS-1;
  cell_count_t: 0..CELLS;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  link_index_t: 0..LINK-1;
  link_count_t: 0..LINK;
  window_count_t: 0..LINK;
  room_t: 0..EGRESS_ROOM;
  request_count_t: 0..OUTSTANDING;

  grant_kind_t: enum { GRANT_DATA, GRANT_MGMT };
  grant_message_t: record
    kind: grant_kind_t;
    port: output_t;
  end;

  data_message_t: record
    kind: grant_kind_t;
    port: output_t;
    seq: seq_t;
    command: command_t;
    good: boolean;
  end;

  window_t: record
    kind: grant_kind_t;
    port: output_t;
    slot: slot_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_RESERVED, SLOT_STORED };
  slot_entry_t: record
    state: slot_state_t;
    reply: boolean;
    source: input_t;
    port: output_t;
    seq: seq_t;
  end;

  egress_message_t: record
    reply: boolean;
    source: input_t;
    port: output_t;
    seq: seq_t;
  end;

  mgmt_state_t: enum { MGMT_IDLE, MGMT_EXECUTE, MGMT_REPLY_WAIT, MGMT_REPLY_GRANTED };

var
  -- ingress
  requested: array [input_t] of array [output_t] of cell_count_t;
  granted_seen: array [input_t] of array [output_t] of cell_count_t;
  windows_open: array [input_t] of window_count_t;
  mgmt_sent: command_count_t;
  mgmt_waiting: boolean;
  mgmt_granted_seen: command_count_t;
  bad_sent: 0..BAD_CELLS;
  bad_source: input_t;
  bad_port: output_t;
  bad_seq: seq_t;
  disable_target: output_t;

  -- links
  request_flight: array [input_t] of array [output_t] of request_count_t;
  mgmt_request_flight: boolean;
  grant_link: array [input_t] of array [link_index_t] of grant_message_t;
  grant_link_count: array [input_t] of link_count_t;
  data_link: array [input_t] of array [link_index_t] of data_message_t;
  data_link_count: array [input_t] of link_count_t;
  credit_flight: array [input_t] of window_count_t;

  -- slice windows
  window_queue: array [input_t] of array [link_index_t] of window_t;
  window_count: array [input_t] of link_count_t;

  -- scheduling unit
  request_count: array [input_t] of array [output_t] of request_count_t;
  data_credit: array [output_t] of slot_count_t;
  reply_credit: boolean;
  mgmt_pending: boolean;
  mgmt_room: boolean;
  output_enable: array [output_t] of boolean;

  -- management unit
  mgmt_state: mgmt_state_t;
  mgmt_command: command_t;
  reply_slot: slot_t;

  -- output units
  slot: array [output_t] of array [slot_t] of slot_entry_t;
  cell_order: array [output_t] of array [slot_t] of slot_t;
  cell_order_count: array [output_t] of slot_count_t;
  egress_credit: array [output_t] of room_t;
  egress_link: array [output_t] of array [0..EGRESS_ROOM-1] of egress_message_t;
  egress_link_count: array [output_t] of room_t;

  -- egress
  egress_room: array [output_t] of room_t;
  delivered: array [input_t] of array [output_t] of cell_count_t;
  replies_seen: command_count_t;

-- helpers

function data_slots(o: output_t): slot_count_t;
begin
  if o = 0 then
    return SLOTS - 1;
  end;
  return SLOTS;
end;

function cells_of(i: input_t): cell_count_t;
begin
  if i = 0 then
    return MGMT_INPUT_CELLS;
  end;
  return CELLS;
end;

function cells_requested(i: input_t): cell_count_t;
var
  total: 0..CELLS * OUTPUTS;
begin
  total := 0;
  for o: output_t do
    total := total + requested[i][o];
  end;
  return total;
end;

function is_bad(i: input_t; o: output_t; s: seq_t): boolean;
begin
  if isundefined(bad_seq) then
    return false;
  end;
  return bad_source = i & bad_port = o & bad_seq = s;
end;

function cells_accounted(i: input_t; o: output_t): boolean;
begin
  if delivered[i][o] = requested[i][o] then
    return true;
  end;
  return delivered[i][o] + 1 = requested[i][o] & is_bad(i, o, delivered[i][o]);
end;

procedure grant_push(i: input_t; kind: grant_kind_t; o: output_t);
begin
  if grant_link_count[i] = LINK then
    error "grant link overflow";
  end;
  grant_link[i][grant_link_count[i]].kind := kind;
  if kind = GRANT_DATA then
    grant_link[i][grant_link_count[i]].port := o;
  end;
  grant_link_count[i] := grant_link_count[i] + 1;
end;

procedure grant_pop(i: input_t);
begin
  for k: link_index_t do
    if k + 1 < grant_link_count[i] then
      grant_link[i][k] := grant_link[i][k + 1];
    end;
  end;
  grant_link_count[i] := grant_link_count[i] - 1;
  undefine grant_link[i][grant_link_count[i]];
end;

procedure data_push(i: input_t; message: data_message_t);
begin
  if data_link_count[i] = LINK then
    error "data link overflow";
  end;
  data_link[i][data_link_count[i]] := message;
  data_link_count[i] := data_link_count[i] + 1;
end;

procedure data_pop(i: input_t);
begin
  for k: link_index_t do
    if k + 1 < data_link_count[i] then
      data_link[i][k] := data_link[i][k + 1];
    end;
  end;
  data_link_count[i] := data_link_count[i] - 1;
  undefine data_link[i][data_link_count[i]];
end;

procedure window_push(i: input_t; kind: grant_kind_t; o: output_t; s: slot_t);
begin
  if window_count[i] = LINK then
    error "window queue overflow";
  end;
  window_queue[i][window_count[i]].kind := kind;
  if kind = GRANT_DATA then
    window_queue[i][window_count[i]].port := o;
    window_queue[i][window_count[i]].slot := s;
  end;
  window_count[i] := window_count[i] + 1;
end;

procedure window_pop(i: input_t);
begin
  for k: link_index_t do
    if k + 1 < window_count[i] then
      window_queue[i][k] := window_queue[i][k + 1];
    end;
  end;
  window_count[i] := window_count[i] - 1;
  undefine window_queue[i][window_count[i]];
end;

-- lowest free slot, as the free list pops it
function free_slot(o: output_t): slot_t;
begin
  for s: slot_t do
    if slot[o][s].state = SLOT_FREE then
      return s;
    end;
  end;
  error "free list empty at schedule time";
  return 0;
end;

procedure order_push(o: output_t; s: slot_t);
begin
  if cell_order_count[o] = SLOTS then
    error "cell order overflow";
  end;
  cell_order[o][cell_order_count[o]] := s;
  cell_order_count[o] := cell_order_count[o] + 1;
end;

procedure order_pop(o: output_t);
begin
  for k: slot_t do
    if k + 1 < cell_order_count[o] then
      cell_order[o][k] := cell_order[o][k + 1];
    end;
  end;
  cell_order_count[o] := cell_order_count[o] - 1;
  undefine cell_order[o][cell_order_count[o]];
end;

procedure slot_release(o: output_t; s: slot_t);
begin
  undefine slot[o][s];
  slot[o][s].state := SLOT_FREE;
end;

-- ingress

ruleset i: input_t; o: output_t do
  rule "ingress sends a request"
    cells_requested(i) < cells_of(i)
    & requested[i][o] - granted_seen[i][o] < OUTSTANDING
  ==>
  begin
    requested[i][o] := requested[i][o] + 1;
    request_flight[i][o] := request_flight[i][o] + 1;
  end;
end;

rule "ingress 0 sends a management request"
  mgmt_sent < COMMANDS & !mgmt_waiting
==>
begin
  mgmt_sent := mgmt_sent + 1;
  mgmt_waiting := true;
  mgmt_request_flight := true;
end;

ruleset i: input_t; good: boolean do
  rule "ingress takes a grant and sends its window"
    grant_link_count[i] > 0
    & (good | (bad_sent < BAD_CELLS & grant_link[i][0].kind = GRANT_DATA))
  ==>
  var
    message: data_message_t;
    o: output_t;
  begin
    undefine message;
    message.kind := grant_link[i][0].kind;
    message.good := good;
    if message.kind = GRANT_DATA then
      o := grant_link[i][0].port;
      if granted_seen[i][o] >= requested[i][o] then
        error "data grant without a request";
      end;
      message.port := o;
      message.seq := granted_seen[i][o];
      granted_seen[i][o] := granted_seen[i][o] + 1;
      if !good then
        bad_sent := bad_sent + 1;
        bad_source := i;
        bad_port := o;
        bad_seq := message.seq;
      end;
    else
      if i != 0 | !mgmt_waiting then
        error "management grant without a request";
      end;
      message.command := mgmt_granted_seen;
      mgmt_granted_seen := mgmt_granted_seen + 1;
      mgmt_waiting := false;
    end;
    if windows_open[i] = LINK then
      error "ingress window count overflow";
    end;
    windows_open[i] := windows_open[i] + 1;
    grant_pop(i);
    data_push(i, message);
  end;
end;

ruleset i: input_t do
  rule "ingress takes an ing_credit"
    credit_flight[i] > 0
  ==>
  begin
    if windows_open[i] = 0 then
      error "ing_credit without an open window";
    end;
    windows_open[i] := windows_open[i] - 1;
    credit_flight[i] := credit_flight[i] - 1;
  end;
end;

-- scheduling unit

ruleset i: input_t; o: output_t do
  rule "scheduler takes a request"
    request_flight[i][o] > 0
  ==>
  begin
    if request_count[i][o] = OUTSTANDING then
      error "request overflow";
    end;
    request_count[i][o] := request_count[i][o] + 1;
    request_flight[i][o] := request_flight[i][o] - 1;
  end;
end;

rule "scheduler takes a management request"
  mgmt_request_flight
==>
begin
  if mgmt_pending then
    error "management request while one is waiting";
  end;
  mgmt_pending := true;
  mgmt_request_flight := false;
end;

ruleset i: input_t; o: output_t do
  rule "scheduler grants a data window"
    request_count[i][o] > 0
    & output_enable[o]
    & data_credit[o] > 0
  ==>
  var
    s: slot_t;
  begin
    request_count[i][o] := request_count[i][o] - 1;
    data_credit[o] := data_credit[o] - 1;
    s := free_slot(o);
    slot[o][s].state := SLOT_RESERVED;
    slot[o][s].reply := false;
    slot[o][s].source := i;
    slot[o][s].port := o;
    window_push(i, GRANT_DATA, o, s);
    grant_push(i, GRANT_DATA, o);
  end;
end;

rule "scheduler grants the management unit"
  mgmt_pending & mgmt_room
==>
begin
  mgmt_pending := false;
  mgmt_room := false;
  window_push(0, GRANT_MGMT, 0, 0);
  grant_push(0, GRANT_MGMT, 0);
end;

-- replies ignore the output enable
rule "scheduler grants a reply"
  mgmt_state = MGMT_REPLY_WAIT & reply_credit
==>
var
  s: slot_t;
begin
  reply_credit := false;
  s := free_slot(0);
  slot[0][s].state := SLOT_RESERVED;
  slot[0][s].reply := true;
  reply_slot := s;
  mgmt_state := MGMT_REPLY_GRANTED;
end;

procedure slot_freed(o: output_t);
begin
  if data_credit[o] = data_slots(o) then
    error "slot freed with every data slot free";
  end;
  data_credit[o] := data_credit[o] + 1;
end;

procedure reply_freed();
begin
  if reply_credit then
    error "reply slot freed while free";
  end;
  reply_credit := true;
end;

-- slice write path

ruleset i: input_t do
  rule "slice takes a window"
    data_link_count[i] > 0
  ==>
  var
    message: data_message_t;
    window: window_t;
    o: output_t;
    s: slot_t;
  begin
    message := data_link[i][0];
    if window_count[i] = 0 then
      error "beats outside every window";
    end;
    window := window_queue[i][0];
    if message.kind != window.kind then
      error "window holds the wrong kind of cell";
    end;
    if window.kind = GRANT_DATA then
      o := window.port;
      s := window.slot;
      if message.port != o then
        error "cell sent in another output's window";
      end;
      if slot[o][s].state != SLOT_RESERVED | slot[o][s].reply | slot[o][s].source != i then
        error "write into a slot not reserved for this input";
      end;
      if message.good then
        slot[o][s].state := SLOT_STORED;
        slot[o][s].seq := message.seq;
        order_push(o, s);
      else
        slot_release(o, s);
        slot_freed(o);
      end;
    else
      if mgmt_state != MGMT_IDLE | mgmt_room then
        error "command while the management unit is busy";
      end;
      if message.good then
        mgmt_state := MGMT_EXECUTE;
        mgmt_command := message.command;
      else
        mgmt_room := true;
      end;
    end;
    window_pop(i);
    data_pop(i);
    credit_flight[i] := credit_flight[i] + 1;
  end;
end;

-- management unit

rule "management unit executes a command"
  mgmt_state = MGMT_EXECUTE
==>
begin
  output_enable[disable_target] := mgmt_command != 0;
  undefine mgmt_command;
  mgmt_state := MGMT_REPLY_WAIT;
end;

rule "management unit writes its reply"
  mgmt_state = MGMT_REPLY_GRANTED
==>
begin
  if slot[0][reply_slot].state != SLOT_RESERVED | !slot[0][reply_slot].reply then
    error "reply written into a slot not reserved for it";
  end;
  slot[0][reply_slot].state := SLOT_STORED;
  order_push(0, reply_slot);
  undefine reply_slot;
  mgmt_state := MGMT_IDLE;
  mgmt_room := true;
end;

-- egress reader

ruleset o: output_t do
  rule "output sends a cell"
    cell_order_count[o] > 0
    & egress_credit[o] > 0
  ==>
  var
    s: slot_t;
    message: egress_message_t;
  begin
    s := cell_order[o][0];
    if slot[o][s].state != SLOT_STORED then
      error "cell order names a slot that holds no cell";
    end;
    if egress_link_count[o] = EGRESS_ROOM then
      error "egress link overflow";
    end;
    undefine message;
    message.reply := slot[o][s].reply;
    if !message.reply then
      message.source := slot[o][s].source;
      message.port := slot[o][s].port;
      message.seq := slot[o][s].seq;
      slot_freed(o);
    else
      reply_freed();
    end;
    egress_link[o][egress_link_count[o]] := message;
    egress_link_count[o] := egress_link_count[o] + 1;
    egress_credit[o] := egress_credit[o] - 1;
    order_pop(o);
    slot_release(o, s);
  end;
end;

-- egress

ruleset o: output_t do
  rule "egress gives a credit"
    egress_room[o] > 0
  ==>
  begin
    if egress_credit[o] = EGRESS_ROOM then
      error "egress credit overflow";
    end;
    egress_room[o] := egress_room[o] - 1;
    egress_credit[o] := egress_credit[o] + 1;
  end;

  rule "egress takes a cell"
    egress_link_count[o] > 0
  ==>
  var
    message: egress_message_t;
    i: input_t;
  begin
    message := egress_link[o][0];
    if egress_room[o] = EGRESS_ROOM then
      error "cell without an egress credit";
    end;
    if message.reply then
      if o != 0 | replies_seen = COMMANDS then
        error "unexpected reply";
      end;
      replies_seen := replies_seen + 1;
    else
      i := message.source;
      if message.port != o then
        error "cell delivered on the wrong output";
      end;
      if delivered[i][o] < requested[i][o] & is_bad(i, o, delivered[i][o]) then
        delivered[i][o] := delivered[i][o] + 1;
      end;
      if delivered[i][o] >= granted_seen[i][o] | message.seq != delivered[i][o] then
        error "cell delivered out of order or not granted";
      end;
      delivered[i][o] := delivered[i][o] + 1;
    end;
    for k: 0..EGRESS_ROOM-1 do
      if k + 1 < egress_link_count[o] then
        egress_link[o][k] := egress_link[o][k + 1];
      end;
    end;
    egress_link_count[o] := egress_link_count[o] - 1;
    undefine egress_link[o][egress_link_count[o]];
    egress_room[o] := egress_room[o] + 1;
  end;
end;

-- finished workload

function all_done(): boolean;
begin
  return mgmt_sent = COMMANDS
    & replies_seen = COMMANDS
    & mgmt_state = MGMT_IDLE
    & (forall i: input_t do cells_requested(i) = cells_of(i) end)
    & (forall i: input_t do forall o: output_t do cells_accounted(i, o) end end);
end;

rule "idle after the workload"
  all_done()
==>
begin
end;

-- every output may be the one that is disabled and enabled again
ruleset target: output_t do
  startstate "reset"
  begin
    for i: input_t do
      for o: output_t do
        requested[i][o] := 0;
        granted_seen[i][o] := 0;
        request_flight[i][o] := 0;
        request_count[i][o] := 0;
        delivered[i][o] := 0;
      end;
      windows_open[i] := 0;
      undefine grant_link[i];
      grant_link_count[i] := 0;
      undefine data_link[i];
      data_link_count[i] := 0;
      credit_flight[i] := 0;
      undefine window_queue[i];
      window_count[i] := 0;
    end;
    mgmt_sent := 0;
    mgmt_waiting := false;
    mgmt_granted_seen := 0;
    mgmt_request_flight := false;
    bad_sent := 0;
    undefine bad_source;
    undefine bad_port;
    undefine bad_seq;
    disable_target := target;
    for o: output_t do
      data_credit[o] := data_slots(o);
      output_enable[o] := true;
      for s: slot_t do
        slot_release(o, s);
      end;
      undefine cell_order[o];
      cell_order_count[o] := 0;
      egress_credit[o] := 0;
      undefine egress_link[o];
      egress_link_count[o] := 0;
      egress_room[o] := EGRESS_ROOM;
    end;
    reply_credit := true;
    mgmt_pending := false;
    mgmt_room := true;
    mgmt_state := MGMT_IDLE;
    undefine mgmt_command;
    undefine reply_slot;
    replies_seen := 0;
  end;
end;

-- slot ownership

invariant "a reserved slot has exactly one window"
  forall o: output_t do
    forall s: slot_t do
      (slot[o][s].state = SLOT_RESERVED & !slot[o][s].reply)
      ->
      (exists i: input_t do
         exists k: link_index_t do
           k < window_count[i]
           & window_queue[i][k].kind = GRANT_DATA
           & window_queue[i][k].port = o
           & window_queue[i][k].slot = s
         end
       end)
    end
  end;

invariant "a window names a slot reserved for its input"
  forall i: input_t do
    forall k: link_index_t do
      (k < window_count[i] & window_queue[i][k].kind = GRANT_DATA)
      ->
      (slot[window_queue[i][k].port][window_queue[i][k].slot].state = SLOT_RESERVED
       & !slot[window_queue[i][k].port][window_queue[i][k].slot].reply
       & slot[window_queue[i][k].port][window_queue[i][k].slot].source = i
       & (forall j: input_t do
            forall m: link_index_t do
              (m < window_count[j] & window_queue[j][m].kind = GRANT_DATA & (j != i | m != k))
              ->
              (window_queue[j][m].port != window_queue[i][k].port
               | window_queue[j][m].slot != window_queue[i][k].slot)
            end
          end))
    end
  end;

invariant "a stored slot is in the cell order exactly once"
  forall o: output_t do
    forall s: slot_t do
      (slot[o][s].state = SLOT_STORED)
      =
      (exists k: slot_t do k < cell_order_count[o] & cell_order[o][k] = s end)
    end
    &
    forall k: slot_t do
      forall m: slot_t do
        (k < m & m < cell_order_count[o]) -> cell_order[o][k] != cell_order[o][m]
      end
    end
  end;

-- credit conservation

function data_slots_used(o: output_t): slot_count_t;
var
  used: slot_count_t;
begin
  used := 0;
  for s: slot_t do
    if slot[o][s].state != SLOT_FREE & !slot[o][s].reply then
      used := used + 1;
    end;
  end;
  return used;
end;

function reply_slots_used(): slot_count_t;
var
  used: slot_count_t;
begin
  used := 0;
  for s: slot_t do
    if slot[0][s].state != SLOT_FREE & slot[0][s].reply then
      used := used + 1;
    end;
  end;
  return used;
end;

invariant "data slot credits are conserved"
  forall o: output_t do
    data_credit[o] + data_slots_used(o) = data_slots(o)
  end;

invariant "the reply slot credit is conserved"
  (reply_credit ? 1 : 0) + reply_slots_used() = 1;

function windows_in_slice(i: input_t): window_count_t;
begin
  return window_count[i] + credit_flight[i];
end;

invariant "ingress windows match windows in the slice and ing_credit in flight"
  forall i: input_t do
    windows_open[i] + grant_link_count[i] = windows_in_slice(i)
    & window_count[i] = grant_link_count[i] + data_link_count[i]
  end;

invariant "egress credits are conserved"
  forall o: output_t do
    egress_room[o] + egress_credit[o] + egress_link_count[o]
    = EGRESS_ROOM
  end;

function grants_in_flight(i: input_t; o: output_t): cell_count_t;
var
  count: cell_count_t;
begin
  count := 0;
  for k: link_index_t do
    if k < grant_link_count[i] then
      if grant_link[i][k].kind = GRANT_DATA & grant_link[i][k].port = o then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "requests are conserved"
  forall i: input_t do
    forall o: output_t do
      requested[i][o] - granted_seen[i][o]
      = request_flight[i][o] + request_count[i][o] + grants_in_flight(i, o)
    end
  end;

