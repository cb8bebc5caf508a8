-- Port-binding unit message model

const
  -- sizes
  READ_BYTES: 2;
  LANE_DEPTH: 2;
  PORT_QUEUE_DEPTH: 2;
  DEVICE_PENDING: 2;
  OTHER_PENDING: 2;
  ABORT_SLOTS: 1;
  MAX_COUNT: 3;
  MAX_READS: 3;

  -- budgets
  HOST0_READS: 3;
  HOST1_READS: 1;
  WRITES_PER_HOST: 1;
  MOVES: 1;
  HANGS: 1;
  RESETS: 1;

  -- design rules under test
  ALLOCATION_CANCELS_ABORT: true;
  ALLOCATION_CANCELS_SCAN: true;
  ACCEPTANCE_CANCELS_ABORT: true;
  SCAN_SENDS_NO_ABORT_TO_ACCEPTED_TAG: true;
  DRAIN_WAITS_FOR_EGRESS: true;
  POSTED_TIMEOUT: true;
  BIND_AFTER_LATE_WAIT: true;
  END_WAIT_AFTER_ABORTS: true;
  POSTED_EMPTY_BEFORE_BIND: true;
  ABORTS_WAIT_FOR_POSTED_EMPTY: true;
  COMPLETION_COMPARES_REQUESTER: true;
  ALLOCATION_ALWAYS_RAISES_COUNT: true;

type
  host_t: 0..1;
  port_t: enum { moved_port, other_port };
  generation_t: 0..MAX_READS;
  bytes_t: 0..READ_BYTES;
  count_t: 0..MAX_COUNT;
  kind_t: enum { read_request, write_request };
  request_state_t: enum { never_issued, waiting, finished, timed_out };
  write_state_t: enum { write_none, write_in_lane, write_forwarded, write_gone };
  sequencer_t: enum { sequencer_idle, sequencer_drain, sequencer_scan, sequencer_abort_wait,
                      sequencer_late_wait, sequencer_posted_wait };

  entry_t: record
    valid: boolean;
    port: port_t;
    remaining: bytes_t;
    generation: generation_t;
  end;

  lane_header_t: record
    host: host_t;
    kind: kind_t;
    destination: port_t;
    generation: generation_t;
    decided: boolean;
  end;

  port_item_t: record
    kind: kind_t;
    host: host_t;
    generation: generation_t;
    before_late: boolean;
  end;

  device_read_t: record
    used: boolean;
    host: host_t;
    generation: generation_t;
    remaining: bytes_t;
    before_late: boolean;
  end;

  other_read_t: record
    used: boolean;
    host: host_t;
    generation: generation_t;
  end;

  abort_t: record
    used: boolean;
    host: host_t;
    generation: generation_t;
    remaining: bytes_t;
    writes_ahead: array [host_t] of boolean;
  end;

  host_record_t: record
    current: generation_t;
    received: bytes_t;
    reads_issued: generation_t;
    writes_issued: 0..WRITES_PER_HOST;
    requests: array [1..MAX_READS] of request_state_t;
    write: write_state_t;
  end;

var
  hosts: array [host_t] of host_record_t;
  owner: host_t;
  quiesce: boolean;
  late_wait: boolean;
  wait_ended: boolean;
  forced_end: boolean;
  tracker: array [host_t] of entry_t;
  outstanding: count_t;
  lane: array [0..LANE_DEPTH-1] of lane_header_t;
  lane_used: 0..LANE_DEPTH;
  port_queue: array [0..PORT_QUEUE_DEPTH-1] of port_item_t;
  port_used: 0..PORT_QUEUE_DEPTH;
  device: array [0..DEVICE_PENDING-1] of device_read_t;
  device_hung: boolean;
  other: array [0..OTHER_PENDING-1] of other_read_t;
  aborts: array [0..ABORT_SLOTS-1] of abort_t;
  sequencer: sequencer_t;
  drain_timed_out: boolean;
  drop_aborts: boolean;
  scan_index: host_t;
  scan_holding: boolean;
  scan_reserved: boolean;
  scan_changed: boolean;
  scan_last: boolean;
  scan_data: entry_t;
  moves_left: 0..MOVES;
  hangs_left: 0..HANGS;
  resets_left: 0..RESETS;

-- Queries

function read_budget(h: host_t): generation_t;
begin
  if h = 0 then
    return HOST0_READS;
  end;
  return HOST1_READS;
end;

function posted_empty(): boolean;
begin
  for i: 0..PORT_QUEUE_DEPTH-1 do
    if i < port_used & port_queue[i].kind = write_request then
      return false;
    end;
  end;
  return true;
end;

function lane_holds_forwarded(): boolean;
begin
  for i: 0..LANE_DEPTH-1 do
    if i < lane_used & lane[i].decided & lane[i].destination = moved_port then
      return true;
    end;
  end;
  return false;
end;

function abort_slot_free(): boolean;
var n: 0..ABORT_SLOTS;
begin
  n := 0;
  for i: 0..ABORT_SLOTS-1 do
    if !aborts[i].used then
      n := n + 1;
    end;
  end;
  return scan_reserved & n > 1 | !scan_reserved & n > 0;
end;

function aborts_empty(): boolean;
begin
  for i: 0..ABORT_SLOTS-1 do
    if aborts[i].used then
      return false;
    end;
  end;
  return true;
end;

function live_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for h: host_t do
    if tracker[h].valid & tracker[h].port = moved_port then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Allow no new read toward a port that still holds a timed-out read of the same host.
function stale_read_at(h: host_t; d: port_t): boolean;
begin
  if d = moved_port then
    for i: 0..PORT_QUEUE_DEPTH-1 do
      if i < port_used & port_queue[i].kind = read_request & port_queue[i].host = h then
        return true;
      end;
    end;
    for i: 0..DEVICE_PENDING-1 do
      if device[i].used & device[i].host = h then
        return true;
      end;
    end;
  else
    for i: 0..OTHER_PENDING-1 do
      if other[i].used & other[i].host = h then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_lane(h: host_t): boolean;
begin
  for i: 0..LANE_DEPTH-1 do
    if i < lane_used & lane[i].host = h & lane[i].kind = read_request then
      return true;
    end;
  end;
  return false;
end;

-- Host side

procedure deliver(h: host_t; g: generation_t; bytes: bytes_t; final: boolean; abort: boolean);
begin
  if hosts[h].requests[g] = waiting then
    if abort then
      assert bytes + hosts[h].received = READ_BYTES "an abort carried a stale byte count";
    else
      assert hosts[h].received + bytes <= READ_BYTES "a host received more bytes than it asked for";
      hosts[h].received := hosts[h].received + bytes;
      if final then
        assert hosts[h].received = READ_BYTES "a final completion left bytes missing";
      end;
    end;
    if abort | final then
      hosts[h].requests[g] := finished;
      hosts[h].current := 0;
      hosts[h].received := 0;
    end;
  elsif hosts[h].requests[g] = timed_out then
    -- The host gave the request up and discards this as unexpected. Once the unit has taken the
    -- host's new request with the same tag, the unit must stop everything of the old one.
    if hosts[h].current != 0 & !in_lane(h) then
      error "a message for a timed-out request reached a host after the unit took the reused tag";
    end;
    if abort & hosts[h].current != 0 then
      error "an abort reached a host after the unit accepted its reused tag";
    end;
  else
    error "a message reached a host for a request that had already finished";
  end;
end;

procedure local_response(h: host_t; g: generation_t);
begin
  assert hosts[h].requests[g] = waiting "a local completion for a request that is not waiting";
  hosts[h].requests[g] := finished;
  hosts[h].current := 0;
  hosts[h].received := 0;
end;

-- Unit side

procedure clear_entry(h: host_t);
begin
  if scan_holding & scan_index = h then
    scan_changed := true;
  end;
  tracker[h].valid := false;
  undefine tracker[h].port;
  undefine tracker[h].remaining;
  undefine tracker[h].generation;
end;

procedure free_abort(i: 0..ABORT_SLOTS-1);
begin
  aborts[i].used := false;
  undefine aborts[i].host;
  undefine aborts[i].generation;
  undefine aborts[i].remaining;
  undefine aborts[i].writes_ahead;
end;

procedure allocate(h: host_t; d: port_t; g: generation_t);
begin
  -- Cancel what the scan holds for this host and tag.
  if ALLOCATION_CANCELS_ABORT then
    for i: 0..ABORT_SLOTS-1 do
      if aborts[i].used & aborts[i].host = h then
        free_abort(i);
      end;
    end;
  end;
  if scan_holding & scan_index = h & (ALLOCATION_CANCELS_SCAN | !tracker[h].valid) then
    scan_changed := true;
  end;
  if d = moved_port & (ALLOCATION_ALWAYS_RAISES_COUNT | !tracker[h].valid) then
    assert outstanding < MAX_COUNT "outstanding count overflow";
    outstanding := outstanding + 1;
  end;
  tracker[h].valid := true;
  tracker[h].port := d;
  tracker[h].remaining := READ_BYTES;
  tracker[h].generation := g;
end;

procedure lane_pop();
begin
  for i: 0..LANE_DEPTH-2 do
    lane[i] := lane[i+1];
  end;
  undefine lane[LANE_DEPTH-1];
  lane_used := lane_used - 1;
end;

procedure port_pop();
begin
  for i: 0..PORT_QUEUE_DEPTH-2 do
    port_queue[i] := port_queue[i+1];
  end;
  undefine port_queue[PORT_QUEUE_DEPTH-1];
  port_used := port_used - 1;
end;

procedure bind_other_host();
begin
  if hosts[owner].write = write_forwarded & !forced_end then
    error "a posted write of the old host was still on its way to the device when the port moved";
  end;
  owner := 1 - owner;
  if BIND_AFTER_LATE_WAIT then
    late_wait := false;
  end;
  quiesce := false;
  drain_timed_out := false;
  drop_aborts := false;
  wait_ended := false;
  forced_end := false;
  sequencer := sequencer_idle;
end;

procedure after_drain();
begin
  if POSTED_EMPTY_BEFORE_BIND then
    sequencer := sequencer_posted_wait;
  else
    bind_other_host();
  end;
end;

-- Completions from the moved port's device
procedure completion_from_device(h: host_t; g: generation_t; bytes: bytes_t; before_late: boolean);
var e: host_t;
begin
  if late_wait then
    assert before_late "a completion of a request sent after the scan was discarded as late";
    return;
  end;
  e := owner;
  if !tracker[e].valid | COMPLETION_COMPARES_REQUESTER & e != h | tracker[e].port != moved_port then
    return;
  end;
  assert e = h "a completion reached a host that did not make the request";
  assert tracker[e].generation = g "a device completion matched another request's entry";
  assert bytes <= tracker[e].remaining "a completion carried more than the entry's byte count";
  tracker[e].remaining := tracker[e].remaining - bytes;
  if tracker[e].remaining = 0 then
    clear_entry(e);
    assert outstanding > 0 "outstanding count underflow";
    outstanding := outstanding - 1;
    deliver(e, g, bytes, true, false);
  else
    deliver(e, g, bytes, false, false);
  end;
end;

startstate "reset"
begin
  for h: host_t do
    hosts[h].current := 0;
    hosts[h].received := 0;
      hosts[h].reads_issued := 0;
    hosts[h].writes_issued := 0;
    for g: 1..MAX_READS do
      hosts[h].requests[g] := never_issued;
    end;
    hosts[h].write := write_none;
    tracker[h].valid := false;
    undefine tracker[h].port;
    undefine tracker[h].remaining;
    undefine tracker[h].generation;
  end;
  owner := 0;
  quiesce := false;
  late_wait := false;
  wait_ended := false;
  forced_end := false;
  outstanding := 0;
  undefine lane;
  lane_used := 0;
  undefine port_queue;
  port_used := 0;
  for i: 0..DEVICE_PENDING-1 do
    device[i].used := false;
    undefine device[i].host;
    undefine device[i].generation;
    undefine device[i].remaining;
    undefine device[i].before_late;
  end;
  device_hung := false;
  for i: 0..OTHER_PENDING-1 do
    other[i].used := false;
    undefine other[i].host;
    undefine other[i].generation;
  end;
  for i: 0..ABORT_SLOTS-1 do
    free_abort(i);
  end;
  sequencer := sequencer_idle;
  drain_timed_out := false;
  drop_aborts := false;
  scan_index := 0;
  scan_holding := false;
  scan_reserved := false;
  scan_changed := false;
  scan_last := false;
  undefine scan_data;
  moves_left := MOVES;
  hangs_left := HANGS;
  resets_left := RESETS;
end;

-- Hosts

ruleset h: host_t; d: port_t do
  rule "host issues a read"
    hosts[h].current = 0 & hosts[h].reads_issued < read_budget(h) & lane_used < LANE_DEPTH
    & !stale_read_at(h, d)
  ==>
  var g: generation_t;
  begin
    g := hosts[h].reads_issued + 1;
    hosts[h].reads_issued := g;
    hosts[h].current := g;
    hosts[h].received := 0;
    hosts[h].requests[g] := waiting;
    if ACCEPTANCE_CANCELS_ABORT then
      for i: 0..ABORT_SLOTS-1 do
        if aborts[i].used & aborts[i].host = h then
          free_abort(i);
        end;
      end;
    end;
    lane[lane_used].host := h;
    lane[lane_used].kind := read_request;
    lane[lane_used].destination := d;
    lane[lane_used].generation := g;
    lane[lane_used].decided := false;
    lane_used := lane_used + 1;
  end;
end;

ruleset h: host_t do
  rule "host issues a posted write to the moved port"
    hosts[h].writes_issued < WRITES_PER_HOST & lane_used < LANE_DEPTH
  ==>
  begin
    hosts[h].writes_issued := hosts[h].writes_issued + 1;
    hosts[h].write := write_in_lane;
    lane[lane_used].host := h;
    lane[lane_used].kind := write_request;
    lane[lane_used].destination := moved_port;
    lane[lane_used].generation := 0;
    lane[lane_used].decided := false;
    lane_used := lane_used + 1;
  end;

  -- A host's completion time-out is far longer than any path inside the unit.
  rule "host times out its read"
    hosts[h].current != 0 & !in_lane(h)
  ==>
  begin
    hosts[h].requests[hosts[h].current] := timed_out;
    hosts[h].current := 0;
    hosts[h].received := 0;
    end;
end;

-- Request lane

ruleset i: 0..LANE_DEPTH-1 do
  rule "request lane decides a header"
    i < lane_used & !lane[i].decided & (i = 0 | lane[i-1].decided)
  ==>
  var h: host_t;
  var g: generation_t;
  begin
    h := lane[i].host;
    g := lane[i].generation;
    if lane[i].destination = moved_port & (owner != h | quiesce) then
      if lane[i].kind = read_request then
        local_response(h, g);
      else
        hosts[h].write := write_gone;
      end;
      for j: 0..LANE_DEPTH-2 do
        if j >= i then
          lane[j] := lane[j+1];
        end;
      end;
      undefine lane[LANE_DEPTH-1];
      lane_used := lane_used - 1;
    else
      if lane[i].kind = read_request then
        allocate(h, lane[i].destination, g);
      else
        hosts[h].write := write_forwarded;
      end;
      lane[i].decided := true;
    end;
  end;
end;

rule "request egress delivers to the moved port"
  lane_used > 0 & lane[0].decided & lane[0].destination = moved_port & port_used < PORT_QUEUE_DEPTH
==>
begin
  port_queue[port_used].kind := lane[0].kind;
  port_queue[port_used].host := lane[0].host;
  port_queue[port_used].generation := lane[0].generation;
  port_queue[port_used].before_late := false;
  port_used := port_used + 1;
  lane_pop();
end;

rule "request egress delivers to another port"
  lane_used > 0 & lane[0].decided & lane[0].destination = other_port
  & exists i: 0..OTHER_PENDING-1 do !other[i].used end
==>
var placed: boolean;
begin
  placed := false;
  for i: 0..OTHER_PENDING-1 do
    if !placed & !other[i].used then
      other[i].used := true;
      other[i].host := lane[0].host;
      other[i].generation := lane[0].generation;
      placed := true;
    end;
  end;
  lane_pop();
end;

-- Moved port and its device

rule "device takes the head of its queue"
  port_used > 0 & !device_hung
  & (port_queue[0].kind = write_request | exists i: 0..DEVICE_PENDING-1 do !device[i].used end)
==>
var placed: boolean;
begin
  if port_queue[0].kind = write_request then
    hosts[port_queue[0].host].write := write_gone;
  else
    placed := false;
    for i: 0..DEVICE_PENDING-1 do
      if !placed & !device[i].used then
        device[i].used := true;
        device[i].host := port_queue[0].host;
        device[i].generation := port_queue[0].generation;
        device[i].remaining := READ_BYTES;
        device[i].before_late := port_queue[0].before_late;
        placed := true;
      end;
    end;
  end;
  port_pop();
end;

ruleset i: 0..DEVICE_PENDING-1; bytes: 1..READ_BYTES do
  rule "device sends a completion"
    device[i].used & !device_hung & bytes <= device[i].remaining
  ==>
  var h: host_t;
  var g: generation_t;
  var early: boolean;
  begin
    h := device[i].host;
    g := device[i].generation;
    early := device[i].before_late;
    device[i].remaining := device[i].remaining - bytes;
    if device[i].remaining = 0 then
      device[i].used := false;
      undefine device[i].host;
      undefine device[i].generation;
      undefine device[i].remaining;
      undefine device[i].before_late;
    end;
    completion_from_device(h, g, bytes, early);
  end;
end;

rule "device hangs"
  hangs_left > 0 & !device_hung
==>
begin
  hangs_left := hangs_left - 1;
  device_hung := true;
end;

rule "device is reset and its link falls"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  device_hung := false;
  for i: 0..PORT_QUEUE_DEPTH-1 do
    if i < port_used & port_queue[i].kind = write_request then
      hosts[port_queue[i].host].write := write_gone;
    end;
  end;
  undefine port_queue;
  port_used := 0;
  for i: 0..DEVICE_PENDING-1 do
    device[i].used := false;
    undefine device[i].host;
    undefine device[i].generation;
    undefine device[i].remaining;
    undefine device[i].before_late;
  end;
  if late_wait then
    wait_ended := true;
    late_wait := false;
  end;
  if sequencer = sequencer_posted_wait then
    wait_ended := true;
  end;
end;

-- Other ports of each host

ruleset i: 0..OTHER_PENDING-1 do
  rule "another port answers a read"
    other[i].used
  ==>
  var h: host_t;
  var g: generation_t;
  begin
    h := other[i].host;
    g := other[i].generation;
    other[i].used := false;
    undefine other[i].host;
    undefine other[i].generation;
    if tracker[h].valid & tracker[h].port = other_port then
      assert tracker[h].generation = g "a completion from another port matched another request's entry";
      clear_entry(h);
      deliver(h, g, READ_BYTES, true, false);
    end;
  end;
end;

-- Fabric manager

rule "fabric manager moves the port to the other host"
  sequencer = sequencer_idle & moves_left > 0
==>
begin
  moves_left := moves_left - 1;
  quiesce := true;
  drain_timed_out := false;
  sequencer := sequencer_drain;
end;

rule "fabric manager ends the wait"
  (late_wait & (!END_WAIT_AFTER_ABORTS | sequencer != sequencer_scan & sequencer != sequencer_abort_wait)
   | sequencer = sequencer_posted_wait) & !wait_ended
==>
begin
  if hosts[owner].write = write_forwarded then
    forced_end := true;
  end;
  wait_ended := true;
  late_wait := false;
end;

-- Sequencer

rule "drain time-out expires"
  sequencer = sequencer_drain & !drain_timed_out
==>
begin
  drain_timed_out := true;
end;

rule "drain ends with the count at zero"
  sequencer = sequencer_drain & !drain_timed_out & outstanding = 0
  & (!DRAIN_WAITS_FOR_EGRESS | !lane_holds_forwarded())
==>
begin
  assert live_entries() = 0 "the drain ended with a live entry for the port";
  after_drain();
end;

rule "drain ends by time-out and the scan starts"
  sequencer = sequencer_drain & drain_timed_out
  & (!DRAIN_WAITS_FOR_EGRESS | !lane_holds_forwarded())
==>
begin
  late_wait := true;
  wait_ended := false;
  for i: 0..DEVICE_PENDING-1 do
    if device[i].used then
      device[i].before_late := true;
    end;
  end;
  for i: 0..PORT_QUEUE_DEPTH-1 do
    if i < port_used then
      port_queue[i].before_late := true;
    end;
  end;
  scan_index := 0;
  scan_holding := false;
  scan_last := false;
  sequencer := sequencer_scan;
end;

rule "scan reads an entry"
  sequencer = sequencer_scan & !scan_holding & !scan_last & (drop_aborts | abort_slot_free())
==>
begin
  scan_holding := true;
  scan_changed := false;
  scan_reserved := !drop_aborts;
  scan_data := tracker[scan_index];
end;

rule "scan acts on the entry it read"
  sequencer = sequencer_scan & scan_holding
==>
var h: host_t;
var placed: boolean;
begin
  h := scan_index;
  if scan_data.valid & !scan_changed & scan_data.port = moved_port then
    assert tracker[h].valid "the scan cleared an entry that was not valid";
    assert tracker[h].generation = scan_data.generation "the scan cleared a request that it had not read";
    clear_entry(h);
    assert outstanding > 0 "outstanding count underflow";
    outstanding := outstanding - 1;
    -- Send no abort for a tag that the host has already reused
    if scan_reserved & !drop_aborts & !(SCAN_SENDS_NO_ABORT_TO_ACCEPTED_TAG & in_lane(h)) then
      placed := false;
      for i: 0..ABORT_SLOTS-1 do
        if !placed & !aborts[i].used then
          aborts[i].used := true;
          aborts[i].host := h;
          aborts[i].generation := scan_data.generation;
          aborts[i].remaining := scan_data.remaining;
          for w: host_t do
            aborts[i].writes_ahead[w] := hosts[w].write = write_forwarded;
          end;
          placed := true;
        end;
      end;
      assert placed "the scan had no abort slot for its abort";
    end;
  end;
  scan_holding := false;
  scan_reserved := false;
  scan_changed := false;
  undefine scan_data;
  if scan_index = 1 then
    scan_last := true;
    outstanding := 0;
    sequencer := sequencer_abort_wait;
  else
    scan_index := scan_index + 1;
  end;
end;

ruleset i: 0..ABORT_SLOTS-1 do
  rule "egress releases an abort behind the posted writes"
    aborts[i].used & (posted_empty() | !ABORTS_WAIT_FOR_POSTED_EMPTY)
  ==>
  var h: host_t;
  var g: generation_t;
  var bytes: bytes_t;
  begin
    for w: host_t do
      assert !(aborts[i].writes_ahead[w] & hosts[w].write = write_forwarded)
        "an abort passed a posted write that was ahead of it";
    end;
    h := aborts[i].host;
    g := aborts[i].generation;
    bytes := aborts[i].remaining;
    free_abort(i);
    deliver(h, g, bytes, true, true);
  end;
end;

rule "posted-drain time-out drops the waiting aborts"
  POSTED_TIMEOUT & !drop_aborts & !aborts_empty() & !posted_empty()
==>
begin
  drop_aborts := true;
  for i: 0..ABORT_SLOTS-1 do
    if aborts[i].used then
      free_abort(i);
    end;
  end;
end;

rule "abort wait ends"
  sequencer = sequencer_abort_wait & aborts_empty()
==>
begin
  if BIND_AFTER_LATE_WAIT then
    sequencer := sequencer_late_wait;
  else
    after_drain();
  end;
end;

rule "late wait ends"
  sequencer = sequencer_late_wait & wait_ended
==>
begin
  late_wait := false;
  after_drain();
end;

rule "posted wait ends"
  sequencer = sequencer_posted_wait & (posted_empty() | wait_ended)
==>
begin
  bind_other_host();
end;

-- Checks

invariant "the outstanding count never falls below the live entries"
  outstanding >= live_entries();

liveness "the sequencer finishes"
  sequencer = sequencer_idle;
