-- VROB completion pipeline model

const
  ENTRIES: 4;
  DEPTH: 2;
  QUEUE: 1;
  GROUPS: 2;
  LANES: 2;
  SKID: 1;
  STALL_LIMIT: 3;

  -- Set to 1 to let lanes report faults.
  FAULTS: 0;

  -- The precise merge must not present a record read at the edge of its
  -- write. Set PRECISE_WAIT to 1 to wait one cycle after the stop is seen,
  -- or RECORD_FORWARD to 1 to forward the write into the record read.
  PRECISE_WAIT: 1;
  RECORD_FORWARD: 0;

  -- Record values: absolute element of a faulting group's first fault, and
  -- one more value for a row left over from an earlier occupant.
  STALE: GROUPS;

  -- Lane choices: a group of an entry that passes or faults.
  LANE_CHOICES: ENTRIES * GROUPS * 2;

type
  entry_t: 0..ENTRIES-1;
  span_t: 0..ENTRIES;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  lane_t: 0..LANES-1;
  skid_t: 0..SKID;
  slot_t: 0..DEPTH-1;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  parity_t: 0..1;
  record_t: 0..STALE;
  work_t: 0..15*ENTRIES;
  row_t: array[group_t] of boolean;

  entry_r: record
    live: boolean;
    groups: group_count_t;
    fresh: boolean;
    lowest: group_count_t;
    done_bank: row_t;
    fault_bank: row_t;
    fault_record: record_t;
    issued: row_t;
    written_done: row_t;
    written_fault: row_t;
  end;

  report_r: record
    entry: entry_t;
    group: group_t;
    fault: boolean;
  end;

  lane_r: record
    count: skid_t;
    item: array[0..SKID-1] of report_r;
    ready: boolean;
    arrived: boolean;
  end;

  write_r: record
    valid: boolean;
    entry: entry_t;
    done: row_t;
    fault: row_t;
    whole: boolean;
    record_valid: boolean;
    lowest: group_t;
  end;

  read_r: record
    valid: boolean;
    entry: entry_t;
    done: row_t;
    fault: row_t;
  end;

  window_r: record
    loaded: boolean;
    done: row_t;
    fault: row_t;
    commit_point: group_count_t;
  end;

  record_read_r: record
    valid: boolean;
    entry: entry_t;
    value: record_t;
  end;

var
  rob: array[entry_t] of entry_r;
  tail: entry_t;
  live: span_t;
  read_distance: span_t;
  lane: array[lane_t] of lane_r;
  priority: lane_t;
  write: array[parity_t] of write_r;
  reading: array[parity_t] of read_r;
  queue: array[queue_t] of read_r;
  queued: queue_count_t;
  window: array[slot_t] of window_r;
  record_read: record_read_r;
  precise: boolean;
  stop_seen: boolean;
  draining: boolean;
  stall: 0..STALL_LIMIT;

-- Pointers and ages

function wrap(x: 0..2*ENTRIES): entry_t;
begin
  return x % ENTRIES;
end;

function head(): entry_t;
begin
  return wrap(tail + ENTRIES - live);
end;

function age(e: entry_t): span_t;
begin
  return wrap(e + ENTRIES - head());
end;

function in_window(e: entry_t): boolean;
begin
  return rob[e].live & age(e) < DEPTH & age(e) < live;
end;

function record_value(g: group_t): record_t;
begin
  return g;
end;

function lowest_written(e: entry_t): group_count_t;
begin
  for g: group_t do
    if g < rob[e].groups then
      if rob[e].written_fault[g] then
        return g;
      end;
    end;
  end;
  return GROUPS;
end;

-- Lane choice decoding

function choice_entry(k: 1..LANE_CHOICES): entry_t;
begin
  return (k - 1) / (GROUPS * 2);
end;

function choice_group(k: 1..LANE_CHOICES): group_t;
begin
  return ((k - 1) / 2) % GROUPS;
end;

function choice_fault(k: 1..LANE_CHOICES): boolean;
begin
  return (k - 1) % 2 = 1;
end;

function lane_allowed(l: lane_t; k: 0..LANE_CHOICES): boolean;
var
  e: entry_t;
  g: group_t;
begin
  if k = 0 then
    return true;
  end;
  if !lane[l].ready then
    return false;
  end;
  e := choice_entry(k);
  g := choice_group(k);
  if !rob[e].live then
    return false;
  end;
  if FAULTS = 0 & choice_fault(k) then
    return false;
  end;
  return g < rob[e].groups & !rob[e].issued[g];
end;

-- Merge a write into a row in flight

procedure merge(var done: row_t; var fault: row_t; w: write_r);
begin
  for g: group_t do
    if w.done[g] then
      done[g] := true;
      fault[g] := w.fault[g];
    end;
  end;
end;

procedure clear_row(var done: row_t; var fault: row_t; e: entry_t);
begin
  undefine done;
  undefine fault;
  for g: group_t do
    if g < rob[e].groups then
      done[g] := false;
      fault[g] := false;
    end;
  end;
end;

procedure clear_write(var w: write_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(var s: window_r);
begin
  undefine s;
  s.loaded := false;
end;

-- Commit the groups of one window slot

procedure commit(e: entry_t; var retired: boolean);
var
  s: slot_t;
  g: group_count_t;
  stop: boolean;
begin
  s := e % DEPTH;
  retired := false;
  if !in_window(e) | !window[s].loaded then
    return;
  end;
  g := window[s].commit_point;
  stop := false;
  while !stop & g < rob[e].groups do
    if window[s].done[g] & !window[s].fault[g] then
      g := g + 1;
    else
      stop := true;
    end;
  end;
  window[s].commit_point := g;
  if g = rob[e].groups then
    retired := true;
  end;
end;

-- Work left, which a fair environment must not let grow or stall

function work(): work_t;
var
  w: work_t;
  queued_here: boolean;
  in_lane: boolean;
begin
  w := 0;
  for e: entry_t do
    if rob[e].live then
      w := w + 1;
      queued_here := false;
      for i: queue_t do
        if i < queued then
          if queue[i].entry = e then
            queued_here := true;
          end;
        end;
      end;
      if !(in_window(e) & window[e % DEPTH].loaded) then
        if queued_here then
          w := w + 1;
        elsif reading[e % 2].valid & reading[e % 2].entry = e then
          w := w + 2;
        else
          w := w + 3;
        end;
      end;
      for g: group_t do
        if g < rob[e].groups then
          in_lane := false;
          for l: lane_t do
            for k: 0..SKID-1 do
              if k < lane[l].count then
                if lane[l].item[k].entry = e & lane[l].item[k].group = g then
                  in_lane := true;
                end;
              end;
            end;
          end;
          if !rob[e].issued[g] then
            w := w + 4;
          elsif in_lane then
            w := w + 3;
          elsif write[e % 2].valid & write[e % 2].entry = e & write[e % 2].done[g] then
            w := w + 2;
          elsif !(in_window(e) & window[e % DEPTH].loaded) then
            w := w + 1;
          elsif window[e % DEPTH].commit_point <= g then
            w := w + 1;
          end;
          if rob[e].written_fault[g] & !precise then
            w := w + 1;
          end;
        end;
      end;
    end;
  end;
  return w;
end;

-- Put a report into a lane input register

procedure push(l: lane_t; e: entry_t; g: group_t; f: boolean);
var
  n: skid_t;
begin
  n := lane[l].count;
  assert n < SKID "lane skid buffer overflow";
  lane[l].item[n].entry := e;
  lane[l].item[n].group := g;
  lane[l].item[n].fault := f;
  lane[l].count := n + 1;
  lane[l].arrived := true;
  rob[e].issued[g] := true;
end;

-- Offer the oldest missing group on every ready lane, without fault

procedure drain_pushes();
var
  e: entry_t;
  sent: boolean;
begin
  for l: lane_t do
    sent := false;
    if lane[l].ready then
      for i: 0..ENTRIES-1 do
        e := wrap(head() + i);
        if i < live & !sent then
          for g: group_t do
            if !sent & g < rob[e].groups then
              if !rob[e].issued[g] then
                push(l, e, g, false);
                sent := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Start

startstate
begin
  undefine rob;
  for e: entry_t do
    rob[e].live := false;
  end;
  tail := 0;
  live := 0;
  read_distance := 0;
  undefine lane;
  for l: lane_t do
    lane[l].count := 0;
    lane[l].ready := true;
    lane[l].arrived := false;
  end;
  priority := 0;
  for p: parity_t do
    clear_write(write[p]);
    clear_read(reading[p]);
  end;
  for q: queue_t do
    clear_read(queue[q]);
  end;
  queued := 0;
  for s: slot_t do
    clear_slot(window[s]);
  end;
  undefine record_read;
  record_read.valid := false;
  precise := false;
  stop_seen := false;
  draining := false;
  stall := 0;
end;

-- A lane offers a report at the pins

ruleset l: lane_t; k: 1..LANE_CHOICES do
  rule "lane"
    !draining
    & !lane[l].arrived
    & lane_allowed(l, k)
  ==>
  begin
    push(l, choice_entry(k), choice_group(k), choice_fault(k));
  end;
end;

-- The environment stops dispatching and turns fair

rule "drain"
  !draining & live > 0 & forall l: lane_t do !lane[l].arrived end
==>
begin
  draining := true;
  stall := 0;
end;

-- One clock edge

ruleset dispatch: 0..GROUPS; flush: boolean do
rule "clock"
  (dispatch = 0 | (!precise & !draining & live < ENTRIES))
  & (!flush | precise)
  & (!draining | flush = precise)
==>
var
  before: work_t;
  pick: array[parity_t] of record valid: boolean; entry: entry_t; end;
  taken: array[lane_t] of boolean;
  fault_taken: boolean;
  next_write: array[parity_t] of write_r;
  next_reading: array[parity_t] of read_r;
  e: entry_t;
  g: group_t;
  p: parity_t;
  l: lane_t;
  low: group_count_t;
  stalled: boolean;
  start: lane_t;
  retired: boolean;
  retired_second: boolean;
  retirements: 0..2;
  raise: boolean;
  stop_now: boolean;
  value: record_t;
  reads: 0..2;
  n: 0..ENTRIES;
  front: queue_count_t;
begin
  if draining then
    before := work();
    drain_pushes();
  end;

  -- Coalesce the lane heads: one even and one odd entry, one fault
  for q: parity_t do
    pick[q].valid := false;
    undefine pick[q].entry;
    clear_write(next_write[q]);
  end;
  fault_taken := false;
  stalled := false;
  start := priority;
  for i: lane_t do
    l := (start + i) % LANES;
    taken[l] := false;
    if lane[l].count > 1 | (lane[l].count = 1 & !lane[l].arrived) then
      e := lane[l].item[0].entry;
      p := e % 2;
      if (!pick[p].valid | pick[p].entry = e) & !(lane[l].item[0].fault & fault_taken) then
        taken[l] := true;
        if !pick[p].valid then
          pick[p].valid := true;
          pick[p].entry := e;
          next_write[p].valid := true;
          next_write[p].entry := e;
          next_write[p].whole := rob[e].fresh;
          next_write[p].record_valid := false;
          for x: group_t do
            next_write[p].done[x] := false;
            next_write[p].fault[x] := false;
          end;
        end;
        g := lane[l].item[0].group;
        next_write[p].done[g] := true;
        next_write[p].fault[g] := lane[l].item[0].fault;
        if lane[l].item[0].fault then
          fault_taken := true;
          -- Compare with the lowest faulting group, forwarding the write in
          -- flight, so a later fault in a higher group keeps the record.
          low := rob[e].lowest;
          if write[p].valid & write[p].entry = e & write[p].record_valid then
            if write[p].lowest < low then
              low := write[p].lowest;
            end;
          end;
          if g < low then
            next_write[p].record_valid := true;
            next_write[p].lowest := g;
          end;
        end;
      else
        if !stalled then
          priority := l;
        end;
        stalled := true;
      end;
    end;
  end;

  -- Decide the precise fault report at the head
  raise := false;
  stop_now := false;
  if live > 0 & !precise then
    e := head();
    if window[e % DEPTH].loaded & window[e % DEPTH].commit_point < rob[e].groups then
      g := window[e % DEPTH].commit_point;
      if window[e % DEPTH].done[g] & window[e % DEPTH].fault[g] then
        stop_now := true;
        if (PRECISE_WAIT = 0 | stop_seen) & record_read.valid & record_read.entry = e then
          raise := true;
          value := record_read.value;
          assert rob[e].lowest = g "lowest faulting group is not the stopped group";
          assert value = record_value(g) "vstart and cause are not from the lowest faulting group";
        end;
      end;
    end;
  end;

  -- Commit the head and the entry after it
  retirements := 0;
  if live > 0 & !precise & !raise then
    commit(head(), retired);
    if retired then
      retirements := 1;
      if live > 1 then
        commit(wrap(head() + 1), retired_second);
        if retired_second then
          retirements := 2;
        end;
      end;
    end;
  end;

  -- Issue refill reads from the read pointer
  for q: parity_t do
    clear_read(next_reading[q]);
  end;
  reads := 0;
  n := 0;
  for q: parity_t do
    if read_distance + n < live & queued + (reading[0].valid ? 1 : 0) + (reading[1].valid ? 1 : 0) + reads < QUEUE then
      e := wrap(head() + read_distance + n);
      p := e % 2;
      next_reading[p].valid := true;
      next_reading[p].entry := e;
      for x: group_t do
        if x < rob[e].groups then
          if rob[e].fresh | (write[p].valid & write[p].entry = e & write[p].whole) then
            next_reading[p].done[x] := false;
            next_reading[p].fault[x] := false;
          else
            next_reading[p].done[x] := rob[e].done_bank[x];
            next_reading[p].fault[x] := rob[e].fault_bank[x];
          end;
        end;
      end;
      reads := reads + 1;
      n := n + 1;
    end;
  end;

  -- Sample the fault record of the head
  if live > 0 then
    e := head();
    record_read.valid := true;
    record_read.entry := e;
    record_read.value := rob[e].fault_record;
    if RECORD_FORWARD = 1 & write[e % 2].valid & write[e % 2].entry = e & write[e % 2].record_valid then
      record_read.value := record_value(write[e % 2].lowest);
    end;
  else
    undefine record_read;
    record_read.valid := false;
  end;

  -- Write the banks, the fault record and the rows in flight
  for q: parity_t do
    if write[q].valid then
      e := write[q].entry;
      assert rob[e].live "write for an entry not in flight";
      for x: group_t do
        if x < rob[e].groups then
          if write[q].whole then
            rob[e].done_bank[x] := write[q].done[x];
            rob[e].fault_bank[x] := write[q].fault[x];
          elsif write[q].done[x] then
            rob[e].done_bank[x] := true;
            rob[e].fault_bank[x] := write[q].fault[x];
          end;
          if write[q].done[x] then
            assert !rob[e].written_done[x] "group written twice";
            rob[e].written_done[x] := true;
            rob[e].written_fault[x] := write[q].fault[x];
          end;
        end;
      end;
      if write[q].record_valid then
        rob[e].lowest := write[q].lowest;
        rob[e].fault_record := record_value(write[q].lowest);
      end;
      if window[e % DEPTH].loaded & in_window(e) then
        merge(window[e % DEPTH].done, window[e % DEPTH].fault, write[q]);
      end;
      for i: queue_t do
        if i < queued then
          if queue[i].entry = e then
            merge(queue[i].done, queue[i].fault, write[q]);
          end;
        end;
      end;
      for r: parity_t do
        if reading[r].valid & reading[r].entry = e then
          merge(reading[r].done, reading[r].fault, write[q]);
        end;
        if next_reading[r].valid & next_reading[r].entry = e then
          merge(next_reading[r].done, next_reading[r].fault, write[q]);
        end;
      end;
    end;
  end;

  -- Raise the precise fault report
  if raise then
    precise := true;
  end;
  stop_seen := stop_now & !raise;

  -- Retire and free the window slots
  for i: 0..1 do
    if i < retirements then
      e := head();
      clear_slot(window[e % DEPTH]);
      undefine rob[e];
      rob[e].live := false;
      live := live - 1;
      if read_distance > 0 then
        read_distance := read_distance - 1;
      end;
    end;
  end;

  -- Load window slots from the front of the refill queue
  front := 0;
  for i: slot_t do
    if i < live then
      e := wrap(head() + i);
      if !window[e % DEPTH].loaded & front < queued then
        if queue[front].entry = e then
          window[e % DEPTH].loaded := true;
          window[e % DEPTH].done := queue[front].done;
          window[e % DEPTH].fault := queue[front].fault;
          window[e % DEPTH].commit_point := 0;
          front := front + 1;
        end;
      end;
    end;
  end;
  for i: queue_t do
    if i + front < queued then
      queue[i] := queue[i + front];
    end;
  end;
  for i: queue_t do
    if i >= queued - front then
      clear_read(queue[i]);
    end;
  end;
  queued := queued - front;

  -- Capture the reads of the last edge into the queue, oldest first
  p := 0;
  if reading[0].valid & reading[1].valid then
    if age(reading[1].entry) < age(reading[0].entry) then
      p := 1;
    end;
  end;
  for q: 0..1 do
    if reading[(p + q) % 2].valid then
      assert queued < QUEUE "refill queue overflow";
      queue[queued] := reading[(p + q) % 2];
      queued := queued + 1;
    end;
  end;
  for q: parity_t do
    reading[q] := next_reading[q];
  end;
  read_distance := read_distance + reads;

  -- Pop the lanes that the coalescer took
  for i: lane_t do
    if taken[i] then
      for k: 0..SKID-1 do
        if k + 1 < lane[i].count then
          lane[i].item[k] := lane[i].item[k + 1];
        end;
      end;
      undefine lane[i].item[lane[i].count - 1];
      lane[i].count := lane[i].count - 1;
    end;
  end;

  -- Clear the fresh flag of rows given a whole-row write
  for q: parity_t do
    if next_write[q].valid then
      rob[next_write[q].entry].fresh := false;
    end;
    write[q] := next_write[q];
  end;

  -- Flush every entry in flight
  if flush then
    for x: entry_t do
      undefine rob[x];
      rob[x].live := false;
    end;
    tail := head();
    live := 0;
    read_distance := 0;
    for i: lane_t do
      undefine lane[i].item;
      lane[i].count := 0;
    end;
    for q: parity_t do
      clear_write(write[q]);
      clear_read(reading[q]);
    end;
    for i: queue_t do
      clear_read(queue[i]);
    end;
    queued := 0;
    for s: slot_t do
      clear_slot(window[s]);
    end;
    undefine record_read;
    record_read.valid := false;
    precise := false;
    stop_seen := false;
  end;

  -- Accept the dispatch
  if dispatch > 0 then
    e := tail;
    assert !rob[e].live "dispatch into an entry in flight";
    undefine rob[e];
    rob[e].live := true;
    rob[e].groups := dispatch;
    rob[e].fresh := true;
    rob[e].lowest := GROUPS;
    rob[e].fault_record := STALE;
    for x: group_t do
      if x < rob[e].groups then
        -- Model the previous occupant's row as all ones.
        rob[e].done_bank[x] := true;
        rob[e].fault_bank[x] := true;
        rob[e].issued[x] := false;
        rob[e].written_done[x] := false;
        rob[e].written_fault[x] := false;
      end;
    end;
    tail := wrap(tail + 1);
    live := live + 1;
    if age(e) < DEPTH & read_distance = age(e) then
      window[e % DEPTH].loaded := true;
      clear_row(window[e % DEPTH].done, window[e % DEPTH].fault, e);
      window[e % DEPTH].commit_point := 0;
      read_distance := read_distance + 1;
    end;
  end;

  -- Drive lane ready for the next cycle
  for i: lane_t do
    lane[i].ready := lane[i].count < SKID;
    lane[i].arrived := false;
  end;

  -- Check progress under the fair environment
  if draining then
    assert work() <= before "work grew with a fair environment";
    if work() < before then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "no progress with a fair environment";
      stall := stall + 1;
    end;
    if live = 0 & !precise then
      draining := false;
      stall := 0;
    end;
  end;
end;
end;

-- Properties

invariant "window rows hold exactly the reports written"
  forall s: slot_t do
    window[s].loaded ->
      forall x: entry_t do
        (in_window(x) & x % DEPTH = s) ->
          forall g: group_t do
            g < rob[x].groups ->
              (window[s].done[g] = rob[x].written_done[g] & window[s].fault[g] = rob[x].written_fault[g])
          end
      end
  end;

invariant "queued rows hold exactly the reports written"
  forall i: queue_t do
    i < queued ->
      (rob[queue[i].entry].live &
       forall g: group_t do
         g < rob[queue[i].entry].groups ->
           (queue[i].done[g] = rob[queue[i].entry].written_done[g] & queue[i].fault[g] = rob[queue[i].entry].written_fault[g])
       end)
  end;

invariant "reads in flight hold exactly the reports written"
  forall p: parity_t do
    reading[p].valid ->
      (rob[reading[p].entry].live &
       forall g: group_t do
         g < rob[reading[p].entry].groups ->
           (reading[p].done[g] = rob[reading[p].entry].written_done[g] & reading[p].fault[g] = rob[reading[p].entry].written_fault[g])
       end)
  end;

invariant "lowest faulting group and record follow the reports"
  forall x: entry_t do
    rob[x].live ->
      (rob[x].lowest = lowest_written(x) &
       (rob[x].lowest < GROUPS -> rob[x].fault_record = record_value(rob[x].lowest)))
  end;

