-- Completion pipeline model of one tracker bank

const
  -- sizes
  ROWS: 2;
  BUFFER_ROWS: 5;
  SLOTS: 4;
  PENDING_LIMIT: 3;
  SPACE_THRESHOLD: 4;
  READ_BYTES: 2;
  MAX_GENERATION: 3;

  -- budgets
  ALLOCATIONS: 2;

  -- write-buffer flow control
  OCCUPANCY_FLOW: true;
  ROW_DATA: true;

  -- design rules under test
  PIN_SKIPPED_READS: true;
  PIN_FROM_DECISION: true;
  PIN_AHEAD_HITS: true;
  AHEAD_HIT_NEEDS_SAME_SOURCE: true;
  ALLOCATION_CANCELS_SCAN: true;
  ALLOCATION_CANCELS_COMPLETIONS: true;
  SPACE_TEST_FEEDS_READY: true;
  SCAN_AVOIDS_HELD_READ: true;
  SCAN_AVOIDS_SAME_ENTRY: true;
  FORWARD_STAGE4_WRITE_BACK: true;
  FORWARD_IN_READ_CYCLE: true;
  SCAN_NEEDS_UNCHANGED_VALID: true;
  COMPLETION_WINS_TIE: true;
  ABORTS_SENT_DURING_SCAN: true;
  COALESCING_RELEASES_RESERVATION: true;
  SPACE_FLAG_COUNTS_EDGE_WRITES: true;

type
  row_t: 0..ROWS-1;
  port_t: enum { scanned_port, other_port };
  generation_t: 0..MAX_GENERATION;
  bytes_t: 0..READ_BYTES;
  slot_count_t: 0..SLOTS;
  pending_count_t: 0..ROWS+BUFFER_ROWS;
  buffer_row_t: scalarset(BUFFER_ROWS);
  slot_balance_t: -SLOTS..SLOTS;

  data_t: record
    port: port_t;
    remaining: bytes_t;
    generation: generation_t;
  end;

  completion_t: record
    full: boolean;
    row: row_t;
    source: port_t;
    bytes: bytes_t;
    generation: generation_t;
    late: boolean;
    stale: boolean;
    skip: boolean;
    pin: boolean;
    read_live: boolean;
    sourced: boolean;
    data: data_t;
  end;

  scan_stage_t: record
    full: boolean;
    row: row_t;
    valid_at_read: boolean;
    changed: boolean;
    data: data_t;
  end;

  buffer_stage_t: record
    full: boolean;
    row: buffer_row_t;
  end;

  reference_t: record
    generation: generation_t;
    port: port_t;
    owed: bytes_t;
    live: boolean;
    remaining: bytes_t;
    old_generation: generation_t;
    old_port: port_t;
    old_owed: bytes_t;
  end;


var
  stage: array [0..3] of completion_t;
  valid: array [row_t] of boolean;
  macro: array [row_t] of data_t;
  written: array [row_t] of boolean;
  read_out: data_t;
  read_out_written: boolean;
  slot_full: array [row_t] of boolean;
  slot: array [row_t] of data_t;
  reserved: 0..SLOTS+SLOTS;
  space_ok: boolean;
  completion_ready: boolean;
  request_ready: boolean;
  stall: boolean;
  request_stage: array [0..2] of boolean;
  late_wait: boolean;
  scan_running: boolean;
  scan_done: boolean;
  scan_row: row_t;
  scan_read: scan_stage_t;
  scan_act: scan_stage_t;
  abort_used: boolean;
  reference: array [row_t] of reference_t;
  allocations_left: 0..ALLOCATIONS;
  controls_chosen: boolean;
  next_stall: boolean;
  start_scan: boolean;
  send_abort: boolean;
  drain_row: row_t;
  buffer_pending: array [buffer_row_t] of boolean;
  buffer_stage: array [0..3] of buffer_stage_t;
  buffer_drains: boolean;
  buffer_drain_row: buffer_row_t;
  buffer_write_back: boolean;

-- Queries

-- The occupancy flag holds the whole completion lane as the egress-full stall does.
function lane_stalls(): boolean;
begin
  return stall | OCCUPANCY_FLOW & !space_ok;
end;

function pending_slots(): pending_count_t;
var n: pending_count_t;
begin
  n := 0;
  for r: row_t do
    if slot_full[r] then
      n := n + 1;
    end;
  end;
  for b: buffer_row_t do
    if buffer_pending[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): slot_balance_t;
var n: slot_balance_t;
begin
  n := SLOTS - reserved;
  for r: row_t do
    if slot_full[r] then
      n := n - 1;
    end;
  end;
  return n;
end;

function pinned(r: row_t): boolean;
begin
  for i: 1..2 do
    if stage[i].full & stage[i].pin & stage[i].row = r then
      return true;
    end;
  end;
  -- Hold the slot from the cycle in which the hit is decided. A stalled lane decides nothing, so its ingress
  -- register pins no slot.
  if PIN_FROM_DECISION & PIN_SKIPPED_READS & stage[0].full & stage[0].row = r & !lane_stalls() then
    return true;
  end;
  return false;
end;

function request_headers(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: 0..2 do
    if request_stage[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(): 0..SLOTS+SLOTS;
var n: 0..SLOTS+SLOTS;
begin
  n := request_headers();
  for i: 0..3 do
    if stage[i].full then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Measure the work left in the bank
function work(): 0..63;
var w: 0..63;
begin
  w := 0;
  for i: 0..3 do
    if stage[i].full then
      w := w + 5 - i;
    end;
  end;
  for i: 0..2 do
    if request_stage[i] then
      w := w + 4 - i;
    end;
  end;
  for r: row_t do
    if slot_full[r] then
      w := w + 1;
    end;
  end;
  if scan_running then
    w := w + 4 * (ROWS - scan_row);
  end;
  if scan_read.full then
    w := w + 2;
  end;
  if scan_act.full then
    w := w + 1;
  end;
  if abort_used then
    w := w + 1;
  end;
  return w;
end;

function drainable(r: row_t): boolean;
begin
  return slot_full[r] & !pinned(r);
end;

function completion_reads(): boolean;
begin
  return !lane_stalls() & stage[1].full & !stage[1].skip & !stage[1].late;
end;

function any_drainable(): boolean;
begin
  return exists r: row_t do drainable(r) end;
end;

function scan_reads(): boolean;
begin
  return scan_running & !scan_read.full & !scan_act.full & !abort_used
    & !completion_reads() & !any_drainable()
    & (!SCAN_AVOIDS_HELD_READ | !stage[2].full)
    & (!SCAN_AVOIDS_SAME_ENTRY | !exists i: 1..3 do stage[i].full & stage[i].row = scan_row end);
end;

-- Stage 4 outcome of the completion in stage 3
function retiring(): boolean;
begin
  return !lane_stalls() & stage[3].full;
end;

function passes(): boolean;
begin
  return retiring() & !stage[3].late & !stage[3].stale & valid[stage[3].row] & stage[3].sourced
    & stage[3].data.port = stage[3].source;
end;

function passes_final(): boolean;
begin
  return passes() & stage[3].bytes >= stage[3].data.remaining;
end;

-- Read-cycle multiplexer for a row
procedure select_data(r: row_t; own_read: boolean; forwarding: boolean; var d: data_t; var found: boolean);
begin
  found := true;
  if !forwarding then
    if own_read & read_out_written then
      d := read_out;
    else
      found := false;
      undefine d;
    end;
  elsif FORWARD_STAGE4_WRITE_BACK & passes() & stage[3].row = r then
    d.port := stage[3].data.port;
    d.generation := stage[3].data.generation;
    if stage[3].bytes >= stage[3].data.remaining then
      d.remaining := 0;
    else
      d.remaining := stage[3].data.remaining - stage[3].bytes;
    end;
  elsif slot_full[r] then
    d := slot[r];
  elsif own_read & read_out_written then
    d := read_out;
  else
    found := false;
    undefine d;
  end;
end;

procedure blank(var c: completion_t);
begin
  undefine c;
  c.full := false;
end;

procedure empty_stage(i: 0..3);
begin
  blank(stage[i]);
end;

procedure empty_scan_stage(var s: scan_stage_t);
begin
  s.full := false;
  undefine s.row;
  undefine s.valid_at_read;
  undefine s.changed;
  undefine s.data;
end;

-- Reference checks

procedure check_free(r: row_t; g: generation_t);
begin
  assert reference[r].live "an entry was freed twice";
  assert reference[r].generation = g "an entry was freed for another request";
  reference[r].live := false;
  undefine reference[r].remaining;
end;

-- Occupancy flag and capacity

procedure register_occupancy_flag(pending_before: pending_count_t);
begin
  -- The request lane's ready flop samples the flag one edge later.
  request_ready := space_ok;
  if SPACE_FLAG_COUNTS_EDGE_WRITES then
    space_ok := pending_slots() < PENDING_LIMIT;
  else
    space_ok := pending_before < PENDING_LIMIT;
  end;
  completion_ready := space_ok & !next_stall;
end;

-- A slot that drains surely at an edge can take a new row at that edge.
procedure check_capacity(new_slots: 0..2; pending_before: pending_count_t; sure_drain: boolean);
begin
  if sure_drain then
    assert new_slots <= SLOTS - pending_before + 1 "a write found no free write-buffer slot";
  else
    assert new_slots <= SLOTS - pending_before "a write found no free write-buffer slot";
  end;
end;

procedure clear_controls();
begin
  controls_chosen := false;
  undefine next_stall;
  undefine start_scan;
  undefine send_abort;
  undefine drain_row;
  buffer_drains := false;
  undefine buffer_drain_row;
  undefine buffer_write_back;
end;

startstate "reset"
begin
  for i: 0..3 do
    empty_stage(i);
  end;
  for r: row_t do
    valid[r] := false;
    undefine macro[r];
    written[r] := false;
    slot_full[r] := false;
    undefine slot[r];
    reference[r].generation := 0;
    undefine reference[r].port;
    reference[r].owed := 0;
    reference[r].live := false;
    undefine reference[r].remaining;
    reference[r].old_generation := 0;
    undefine reference[r].old_port;
    reference[r].old_owed := 0;
  end;
  undefine read_out;
  read_out_written := false;
  reserved := 0;
  space_ok := true;
  completion_ready := true;
  request_ready := true;
  stall := false;
  for i: 0..2 do
    request_stage[i] := false;
  end;
  late_wait := false;
  scan_running := false;
  scan_done := false;
  scan_row := 0;
  empty_scan_stage(scan_read);
  empty_scan_stage(scan_act);
  abort_used := false;
  allocations_left := ALLOCATIONS;
  controls_chosen := false;
  undefine next_stall;
  undefine start_scan;
  undefine send_abort;
  undefine drain_row;
  for b: buffer_row_t do
    buffer_pending[b] := false;
  end;
  for i: 0..3 do
    buffer_stage[i].full := false;
    undefine buffer_stage[i].row;
  end;
  buffer_drains := false;
  undefine buffer_drain_row;
  undefine buffer_write_back;
end;

-- Controls of the next edge

ruleset stall_choice: boolean; scan_choice: boolean; abort_choice: boolean; drain_choice: row_t do
  rule "controls of the next edge"
    ROW_DATA & !controls_chosen
    & (!scan_choice | !scan_running & !scan_done)
    & (!abort_choice | abort_used & !scan_read.full & !scan_act.full & (ABORTS_SENT_DURING_SCAN | !scan_running))
    & (drainable(drain_choice) | drain_choice = 0 & !any_drainable())
  ==>
  begin
    controls_chosen := true;
    next_stall := stall_choice;
    start_scan := scan_choice;
    send_abort := abort_choice;
    drain_row := drain_choice;
  end;
end;

-- Clock edge, with the headers offered as rule parameters

-- A host reuses a tag only toward a port that holds no older request of that tag.
ruleset offer_row: row_t; offer_old: boolean; offer_bytes: bytes_t;
        request_offer: boolean; allocate: boolean; allocation_row: row_t; allocation_port: port_t do
rule "clock edge"
  ROW_DATA & controls_chosen
  & (offer_bytes = 0 & offer_row = 0 & !offer_old
     | offer_bytes > 0 & completion_ready
       & (offer_old & offer_bytes <= reference[offer_row].old_owed
          | !offer_old & offer_bytes <= reference[offer_row].owed))
  & (!request_offer | request_ready)
  & (!allocate & allocation_row = 0 & allocation_port = scanned_port
     | allocate & request_stage[2] & allocations_left > 0 & reference[allocation_row].old_owed = 0
       & (reference[allocation_row].owed = 0 | reference[allocation_row].port != allocation_port))
==>
var retire: boolean;
var pass: boolean;
var final: boolean;
var new_remaining: bytes_t;
var scan_clears: boolean;
var forwarded: data_t;
var found: boolean;
var bank_read: boolean;
var bank_drain: boolean;
var bank_scan: boolean;
var drained: row_t;
var free_before: slot_balance_t;
var pending_before: pending_count_t;
var new_slots: 0..2;
var sure_drain: boolean;
var held: boolean;
var decided: completion_t;
var work_before: 0..63;
var offered: completion_t;
var quiet: boolean;
var hit: boolean;
var r: row_t;
var g: generation_t;
var v: scan_stage_t;
begin
  free_before := free_slots();
  pending_before := pending_slots();
  work_before := work();
  held := lane_stalls();
  new_slots := 0;

  -- Fix the offered header to the request it answers
  blank(offered);
  if offer_bytes > 0 then
    r := offer_row;
    offered.full := true;
    offered.row := r;
    offered.bytes := offer_bytes;
    offered.late := false;
    offered.stale := false;
    offered.skip := false;
    offered.pin := false;
    offered.read_live := false;
    offered.sourced := false;
    if offer_old then
      offered.generation := reference[r].old_generation;
      offered.source := reference[r].old_port;
      reference[r].old_owed := reference[r].old_owed - offer_bytes;
      if reference[r].old_owed = 0 then
        reference[r].old_generation := 0;
        undefine reference[r].old_port;
      end;
    else
      offered.generation := reference[r].generation;
      offered.source := reference[r].port;
      reference[r].owed := reference[r].owed - offer_bytes;
    end;
  end;
  quiet := offer_bytes = 0 & !request_offer & !allocate & !next_stall & !start_scan & !stall
    & send_abort = (abort_used & !scan_read.full & !scan_act.full & (ABORTS_SENT_DURING_SCAN | !scan_running));

  -- Decide stage 1 for the header in the ingress register
  decided := stage[0];
  if decided.full then
    r := decided.row;
    decided.late := late_wait & decided.source = scanned_port;
    hit := slot_full[r];
    for i: 1..3 do
      if FORWARD_IN_READ_CYCLE & stage[i].full & stage[i].row = r & !stage[i].late
         & (!AHEAD_HIT_NEEDS_SAME_SOURCE | !stage[i].stale & stage[i].source = decided.source) then
        hit := true;
      end;
    end;
    decided.skip := !decided.late & hit;
    decided.pin := decided.skip & PIN_SKIPPED_READS & (PIN_AHEAD_HITS | slot_full[r]);
  end;

  -- Decide stage 4 of the completion in stage 3
  retire := retiring();
  pass := passes();
  final := passes_final();
  if pass & !final then
    new_remaining := stage[3].data.remaining - stage[3].bytes;
  end;
  if retire then
    r := stage[3].row;
    if !stage[3].late & !stage[3].stale & !stage[3].sourced
       & stage[3].generation = reference[r].generation & reference[r].live then
      error "a completion found no copy of its entry in its read cycle";
    end;
    if pass then
      assert stage[3].generation = reference[r].generation "a completion updated another request's entry";
      assert reference[r].live "a completion updated a freed entry";
      assert stage[3].bytes <= reference[r].remaining "a completion carried more than its request";
      assert stage[3].data.remaining = reference[r].remaining "a completion saw a byte count that differs from the reference";
      reference[r].remaining := reference[r].remaining - stage[3].bytes;
      if final then
        check_free(r, stage[3].generation);
      end;
    elsif !stage[3].late & stage[3].generation = reference[r].generation & reference[r].live then
      error "a completion of a live request was discarded";
    end;
  end;

  -- Decide the scan's last stage
  scan_clears := false;
  if scan_act.full then
    r := scan_act.row;
    if scan_act.valid_at_read & (!scan_act.changed | !SCAN_NEEDS_UNCHANGED_VALID) & valid[r] & scan_act.data.port = scanned_port
       & !(COMPLETION_WINS_TIE & final & stage[3].row = r) then
      scan_clears := true;
      assert reference[r].live "an entry was freed twice";
      assert scan_act.data.generation = reference[r].generation "the scan cleared a request that it had not read";
      assert scan_act.data.remaining = reference[r].remaining "an abort carried a stale byte count";
      check_free(r, scan_act.data.generation);
    else
      abort_used := false;
    end;
  end;

  -- Choose the bank operation
  bank_read := completion_reads();
  bank_drain := !bank_read & any_drainable();
  bank_scan := scan_reads() & !bank_drain;
  drained := drain_row;

  -- Move the scan's read cycle into its last stage
  empty_scan_stage(v);
  if scan_read.full then
    v := scan_read;
    select_data(scan_read.row, true, true, forwarded, found);
    assert found | !scan_read.valid_at_read "the scan read found no data for a valid entry";
    if found then
      v.data := forwarded;
    end;
  end;

  -- Select the read cycle's data for the completion in stage 2
  if !held & stage[2].full then
    select_data(stage[2].row, stage[2].read_live, FORWARD_IN_READ_CYCLE | stage[2].skip, forwarded, found);
    stage[2].sourced := found;
    if found then
      stage[2].data := forwarded;
    else
      undefine stage[2].data;
    end;
  end;

  -- A drain is sure when no completion is decided at this edge, and its slot can then take a new row.
  sure_drain := bank_drain & (held | !stage[0].full);

  -- Apply stage 4 to valid bits and the write buffer
  if bank_drain then
    macro[drained] := slot[drained];
    written[drained] := true;
    slot_full[drained] := false;
    undefine slot[drained];
  end;
  if retire then
    r := stage[3].row;
    if !OCCUPANCY_FLOW & (COALESCING_RELEASES_RESERVATION | !(pass & !final & slot_full[r])) then
      reserved := reserved - 1;
    end;
    if pass & !final then
      if !slot_full[r] & !(bank_drain & drained = r) then
        new_slots := new_slots + 1;
      end;
      slot_full[r] := true;
      slot[r].port := stage[3].data.port;
      slot[r].remaining := new_remaining;
      slot[r].generation := stage[3].data.generation;
    end;
    if final then
      valid[r] := false;
      if scan_read.full & scan_read.row = r then
        scan_read.changed := true;
      end;
      if scan_act.full & scan_act.row = r then
        scan_act.changed := true;
      end;
      if v.full & v.row = r then
        v.changed := true;
      end;
    end;
  end;
  if scan_clears then
    valid[scan_act.row] := false;
  end;

  -- Allocate at request edge 3
  if request_stage[2] then
    if allocate then
      r := allocation_row;
      allocations_left := allocations_left - 1;
      if !OCCUPANCY_FLOW then
        reserved := reserved - 1;
      end;
      if !valid[r] | ALLOCATION_CANCELS_SCAN then
        if v.full & v.row = r then
          v.changed := true;
        end;
        if scan_read.full & scan_read.row = r then
          scan_read.changed := true;
        end;
      end;
      if ALLOCATION_CANCELS_COMPLETIONS then
        for i: 0..3 do
          if stage[i].full & stage[i].row = r then
            stage[i].stale := true;
          end;
        end;
      end;
      valid[r] := true;
      g := reference[r].generation + 1;
      if reference[r].owed > 0 then
        reference[r].old_generation := reference[r].generation;
        reference[r].old_port := reference[r].port;
        reference[r].old_owed := reference[r].owed;
      end;
      reference[r].generation := g;
      reference[r].port := allocation_port;
      reference[r].owed := READ_BYTES;
      reference[r].live := true;
      reference[r].remaining := READ_BYTES;
      if !slot_full[r] & !(bank_drain & drained = r) then
        new_slots := new_slots + 1;
      end;
      slot_full[r] := true;
      slot[r].port := allocation_port;
      slot[r].remaining := READ_BYTES;
      slot[r].generation := g;
    elsif !OCCUPANCY_FLOW then
      reserved := reserved - 1;
    end;
  end;

  -- Move the request lane
  request_stage[2] := request_stage[1];
  request_stage[1] := request_stage[0];
  request_stage[0] := request_offer;
  if request_offer & !OCCUPANCY_FLOW then
    reserved := reserved + 1;
  end;

  -- Sample the bank
  if bank_read then
    read_out_written := written[stage[1].row];
    if written[stage[1].row] then
      read_out := macro[stage[1].row];
    else
      undefine read_out;
    end;
  end;
  if bank_scan then
    read_out_written := written[scan_row];
    if written[scan_row] then
      read_out := macro[scan_row];
    else
      undefine read_out;
    end;
    if stage[2].full then
      stage[2].read_live := false;
    end;
  end;

  -- Move the scan
  scan_act := v;
  empty_scan_stage(scan_read);
  if bank_scan then
    scan_read.full := true;
    scan_read.row := scan_row;
    scan_read.valid_at_read := valid[scan_row];
    scan_read.changed := false;
    abort_used := true;
    if scan_row = ROWS-1 then
      scan_running := false;
      scan_done := true;
    else
      scan_row := scan_row + 1;
    end;
  end;
  if send_abort then
    abort_used := false;
  end;
  if start_scan then
    scan_running := true;
    late_wait := true;
    scan_row := 0;
  end;

  -- Move the completion lane
  if !held then
    stage[3] := stage[2];
    stage[2] := stage[1];
    if stage[2].full then
      stage[2].read_live := bank_read;
    end;
    stage[1] := decided;
    if stage[1].full & stage[0].stale then
      stage[1].stale := true;
    end;
    stage[0] := offered;
    if offer_bytes > 0 & !OCCUPANCY_FLOW then
      reserved := reserved + 1;
    end;
  else
    assert offer_bytes = 0 "a completion was accepted into a stalled lane";
  end;

  -- Register the lane controls
  if OCCUPANCY_FLOW then
    register_occupancy_flag(pending_before);
  else
    if SPACE_TEST_FEEDS_READY then
      completion_ready := free_before >= SPACE_THRESHOLD & !next_stall;
      request_ready := free_before >= SPACE_THRESHOLD;
    else
      completion_ready := space_ok & !next_stall;
      request_ready := space_ok;
    end;
    space_ok := free_before >= SPACE_THRESHOLD;
  end;
  stall := next_stall;

  -- check capacity
  if OCCUPANCY_FLOW then
    check_capacity(new_slots, pending_before, sure_drain);
  else
    assert free_slots() >= 0 "the write buffer held more reservations and entries than slots";
    assert reserved = holders() "a write-buffer reservation leaked";
  end;
  if quiet & work_before > 0 then
    assert work() < work_before "the bank made no progress in a quiet cycle";
  end;

  -- Forget data that no stage can use any more
  if !(stage[2].full & stage[2].read_live) & !scan_read.full then
    undefine read_out;
    read_out_written := false;
  end;
  for k: row_t do
    if !valid[k] then
      undefine macro[k];
      written[k] := false;
    end;
  end;

  clear_controls();
end;
end;

-- Write buffer with rows alone

-- A stage holds only its completion's row. The head of the lane decides its bank use at the edge where it moves,
-- and every completion in stages 1 and 2 pins its row's slot, as the built buffer does.
function buffer_pinned(b: buffer_row_t): boolean;
begin
  for i: 1..2 do
    if buffer_stage[i].full & buffer_stage[i].row = b then
      return true;
    end;
  end;
  return !lane_stalls() & buffer_stage[0].full & buffer_stage[0].row = b;
end;

function buffer_drainable(b: buffer_row_t): boolean;
begin
  return buffer_pending[b] & !buffer_pinned(b);
end;

function buffer_head_reads(): boolean;
var b: buffer_row_t;
begin
  if lane_stalls() | !buffer_stage[0].full then
    return false;
  end;
  b := buffer_stage[0].row;
  return !buffer_pending[b] & !(buffer_stage[1].full & buffer_stage[1].row = b);
end;

function buffer_work(): 0..63;
var w: 0..63;
begin
  w := 0;
  for i: 0..3 do
    if buffer_stage[i].full then
      w := w + 5 - i;
    end;
  end;
  for i: 0..2 do
    if request_stage[i] then
      w := w + 4 - i;
    end;
  end;
  for b: buffer_row_t do
    if buffer_pending[b] then
      w := w + 1;
    end;
  end;
  return w;
end;

-- Any completion at stage 4 may write back, since its byte count is not kept.
ruleset stall_choice: boolean; drain_choice: buffer_row_t; write_back: boolean do
  rule "buffer controls of the next edge"
    !ROW_DATA & !controls_chosen
    & (!write_back | !lane_stalls() & buffer_stage[3].full)
    & (buffer_drainable(drain_choice) | !exists b: buffer_row_t do buffer_drainable(b) end)
  ==>
  begin
    controls_chosen := true;
    next_stall := stall_choice;
    buffer_write_back := write_back;
    buffer_drains := buffer_drainable(drain_choice) & !buffer_head_reads();
    if buffer_drains then
      buffer_drain_row := drain_choice;
    end;
  end;
end;

ruleset offer: boolean; offer_row: buffer_row_t; request_offer: boolean; allocate: boolean;
        allocation_row: buffer_row_t do
rule "buffer clock edge"
  !ROW_DATA & controls_chosen
  & (!offer | completion_ready)
  & (!request_offer | request_ready)
  & (!allocate | request_stage[2])
==>
var held: boolean;
var quiet: boolean;
var work_before: 0..63;
var pending_before: pending_count_t;
var new_slots: 0..2;
var sure_drain: boolean;
var b: buffer_row_t;
begin
  held := lane_stalls();
  pending_before := pending_slots();
  work_before := buffer_work();
  new_slots := 0;
  quiet := !offer & !request_offer & !allocate & !next_stall & !stall;

  -- Drain the chosen slot
  sure_drain := buffer_drains & (held | !buffer_stage[0].full);
  if buffer_drains then
    buffer_pending[buffer_drain_row] := false;
  end;

  -- Write back at stage 4
  if buffer_write_back then
    b := buffer_stage[3].row;
    if !buffer_pending[b] & !(buffer_drains & buffer_drain_row = b) then
      new_slots := new_slots + 1;
    end;
    buffer_pending[b] := true;
  end;

  -- Allocate at request edge 3
  if allocate then
    b := allocation_row;
    if !buffer_pending[b] & !(buffer_drains & buffer_drain_row = b) then
      new_slots := new_slots + 1;
    end;
    buffer_pending[b] := true;
  end;

  -- Move the request lane
  request_stage[2] := request_stage[1];
  request_stage[1] := request_stage[0];
  request_stage[0] := request_offer;

  -- Move the completion lane
  if !held then
    buffer_stage[3] := buffer_stage[2];
    buffer_stage[2] := buffer_stage[1];
    buffer_stage[1] := buffer_stage[0];
    buffer_stage[0].full := offer;
    if offer then
      buffer_stage[0].row := offer_row;
    else
      undefine buffer_stage[0].row;
    end;
  else
    assert !offer "a completion was accepted into a stalled lane";
  end;

  -- Register the lane controls
  register_occupancy_flag(pending_before);
  stall := next_stall;

  -- Check capacity and progress
  check_capacity(new_slots, pending_before, sure_drain);
  if quiet & work_before > 0 then
    assert buffer_work() < work_before "the bank made no progress in a quiet cycle";
  end;

  clear_controls();
end;
end;
