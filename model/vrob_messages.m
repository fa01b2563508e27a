-- VROB message model

const
  ENTRIES: 3;
  GROUPS: 2;
  TAGS: 2;
  ELEMENTS: 2;
  STORE_LIMIT: 2;
  REACH: 2;

  -- Set to 1 to count occupancy from the release pointer alone, as a
  -- counter of entries from the release pointer to the tail would.
  OCCUPANCY_FROM_RELEASE: 0;

  -- Dispatch choices: other classes with 0 to 2 groups and 0 to 2 old tags,
  -- stores with 0 to 2 groups, ordered stores and fences with 0 or 1 group.
  -- Stores, ordered stores and fences write no register, so they carry no
  -- old tags.
  OTHER_CHOICES: (GROUPS + 1) * (TAGS + 1);
  STORE_CHOICES: GROUPS + 1;
  DISPATCH_CHOICES: OTHER_CHOICES + STORE_CHOICES + 4;

  -- Report choices of one entry: group 0 passes or faults at one of its
  -- elements, and a later group passes or faults at its first element.
  ENTRY_CHOICES: ELEMENTS + 1 + 2 * (GROUPS - 1);
  EVEN_CHOICES: ((ENTRIES + 1) / 2) * ENTRY_CHOICES;
  ODD_CHOICES: (ENTRIES / 2) * ENTRY_CHOICES;
  REPORT_CHOICES: EVEN_CHOICES;

type
  entry_t: 0..ENTRIES-1;
  span_t: 0..ENTRIES;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  element_t: 0..ELEMENTS-1;
  store_count_t: 0..STORE_LIMIT;
  parity_t: 0..1;
  work_t: 0..100;
  class_t: enum { OTHER, STORE, ORDERED, FENCE };
  status_t: enum { IDLE, LIVE, RETIRED };

  entry_r: record
    status: status_t;
    class: class_t;
    groups: group_count_t;
    tags: tag_count_t;
    done: array[group_t] of boolean;
    fault: array[group_t] of boolean;
    element: array[group_t] of element_t;
    commit_point: group_count_t;
    lowest: group_count_t;
    lowest_element: element_t;
    tag0_sent: boolean;
    next_tag: tag_count_t;
    made_releasable: boolean;
    due: array[tag_t] of boolean;
  end;

var
  rob: array[entry_t] of entry_r;
  head: entry_t;
  tail: entry_t;
  live: span_t;
  behind_release: span_t;
  store_count: store_count_t;
  performed: store_count_t;
  precise: boolean;
  next_retire: entry_t;
  reported: boolean;
  draining: boolean;

-- Pointers and ages

function wrap(x: 0..2*ENTRIES): entry_t;
begin
  return x % ENTRIES;
end;

function age(e: entry_t): span_t;
begin
  return wrap(e + ENTRIES - head);
end;

function release_pointer(): entry_t;
begin
  return wrap(tail + ENTRIES - behind_release);
end;

function is_store(c: class_t): boolean;
begin
  return c = STORE | c = ORDERED;
end;

function is_ordered(c: class_t): boolean;
begin
  return c = FENCE | c = ORDERED;
end;

-- Entry predicates

function cannot_fault(e: entry_t): boolean;
begin
  if rob[e].status != LIVE then
    return true;
  end;
  for g: group_t do
    if g < rob[e].groups then
      if !rob[e].done[g] | rob[e].fault[g] then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_cannot_fault(e: entry_t): boolean;
begin
  for x: entry_t do
    if rob[x].status = LIVE & age(x) <= age(e) then
      if !cannot_fault(x) then
        return false;
      end;
    end;
  end;
  return true;
end;

function releasable(e: entry_t): boolean;
begin
  if rob[e].status = RETIRED then
    return true;
  end;
  if rob[e].status != LIVE then
    return false;
  end;
  return age(e) < REACH & older_cannot_fault(e);
end;

function nothing_to_send(e: entry_t): boolean;
begin
  if rob[e].status = IDLE then
    return true;
  end;
  return rob[e].tags = 0 | (rob[e].tag0_sent & rob[e].next_tag = rob[e].tags);
end;

function older_waiting(e: entry_t): boolean;
begin
  for x: entry_t do
    if rob[x].status = LIVE & age(x) < age(e) then
      if is_ordered(rob[x].class) & rob[x].commit_point = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function occupancy(): span_t;
begin
  if OCCUPANCY_FROM_RELEASE = 1 | behind_release >= live then
    return behind_release;
  end;
  return live;
end;

function dispatch_ready(): boolean;
begin
  return !precise & occupancy() < ENTRIES;
end;

function empty(): boolean;
begin
  return live = 0 & !precise & store_count = 0 & behind_release = 0;
end;

-- Work left, which a fair environment must reduce every cycle

function work(): work_t;
var
  w: work_t;
begin
  w := store_count + behind_release;
  for x: entry_t do
    if rob[x].status = LIVE then
      w := w + 2 + 4 * rob[x].groups - 2 * rob[x].commit_point;
      for g: group_t do
        if g < rob[x].groups then
          if rob[x].done[g] then
            w := w - 2;
            if rob[x].fault[g] & !precise then
              w := w + 3;
            end;
          end;
        end;
      end;
    end;
    if rob[x].status != IDLE then
      for k: tag_t do
        if k < rob[x].tags then
          if rob[x].due[k] then
            w := w + 1;
          end;
        end;
      end;
    end;
  end;
  return w;
end;

-- Decode the inputs of a cycle

function dispatch_class(d: 1..DISPATCH_CHOICES): class_t;
begin
  if d <= OTHER_CHOICES then
    return OTHER;
  elsif d <= OTHER_CHOICES + STORE_CHOICES then
    return STORE;
  elsif d <= OTHER_CHOICES + STORE_CHOICES + 2 then
    return ORDERED;
  end;
  return FENCE;
end;

function dispatch_groups(d: 1..DISPATCH_CHOICES): group_count_t;
begin
  if d <= OTHER_CHOICES then
    return (d - 1) / (TAGS + 1);
  elsif d <= OTHER_CHOICES + STORE_CHOICES then
    return d - OTHER_CHOICES - 1;
  end;
  return (d - OTHER_CHOICES - STORE_CHOICES - 1) % 2;
end;

function dispatch_tags(d: 1..DISPATCH_CHOICES): tag_count_t;
begin
  if d <= OTHER_CHOICES then
    return (d - 1) % (TAGS + 1);
  end;
  return 0;
end;

function report_entry(p: parity_t; k: 1..REPORT_CHOICES): 0..ENTRIES + REPORT_CHOICES;
begin
  return p + 2 * ((k - 1) / ENTRY_CHOICES);
end;

function report_group(k: 1..REPORT_CHOICES): group_t;
begin
  if (k - 1) % ENTRY_CHOICES <= ELEMENTS then
    return 0;
  end;
  return 1 + ((k - 1) % ENTRY_CHOICES - ELEMENTS - 1) / 2;
end;

function report_faults(k: 0..REPORT_CHOICES): boolean;
begin
  if k = 0 then
    return false;
  end;
  if (k - 1) % ENTRY_CHOICES <= ELEMENTS then
    return (k - 1) % ENTRY_CHOICES > 0;
  end;
  return ((k - 1) % ENTRY_CHOICES - ELEMENTS - 1) % 2 = 1;
end;

function report_element(k: 1..REPORT_CHOICES): element_t;
begin
  if (k - 1) % ENTRY_CHOICES = 0 | (k - 1) % ENTRY_CHOICES > ELEMENTS then
    return 0;
  end;
  return (k - 1) % ENTRY_CHOICES - 1;
end;

function report_allowed(p: parity_t; k: 0..REPORT_CHOICES): boolean;
var
  e: entry_t;
  g: group_t;
begin
  if k = 0 then
    return true;
  end;
  if report_entry(p, k) >= ENTRIES then
    return false;
  end;
  e := report_entry(p, k);
  g := report_group(k);
  if rob[e].status != LIVE then
    return false;
  end;
  return g < rob[e].groups & !rob[e].done[g];
end;

-- Release one old tag

procedure release(e: entry_t; k: tag_t);
begin
  assert rob[e].status != IDLE "old tag freed for a free or discarded entry";
  assert rob[e].due[k] "old tag freed twice";
  assert rob[e].status = RETIRED | older_cannot_fault(e) "old tag freed while an entry up to its owner can fault";
  rob[e].due[k] := false;
end;

-- Count a store that the memory unit will perform

procedure count_store(e: entry_t; var added: store_count_t);
begin
  assert !older_waiting(e) "store counted past a waiting fence or ordered store";
  assert store_count + added < STORE_LIMIT "store count over its limit";
  added := added + 1;
  performed := performed + 1;
end;

-- Retire an entry

procedure retire(e: entry_t);
begin
  assert rob[e].status = LIVE "retirement of an entry not in flight";
  assert e = next_retire "retirement out of program order";
  next_retire := wrap(e + 1);
  rob[e].status := RETIRED;
  live := live - 1;
  head := wrap(head + 1);

  -- Keep only the release state of a retired entry
  undefine rob[e].class;
  undefine rob[e].groups;
  undefine rob[e].done;
  undefine rob[e].fault;
  undefine rob[e].element;
  undefine rob[e].commit_point;
  undefine rob[e].lowest;
  undefine rob[e].lowest_element;
  undefine rob[e].made_releasable;
end;

-- Commit the groups of one entry

procedure commit(e: entry_t; at_head: boolean; var added: store_count_t; var retired: boolean);
var
  stop: boolean;
  g: group_count_t;
begin
  retired := false;
  stop := false;
  g := rob[e].commit_point;

  if rob[e].groups = 0 then
    if is_ordered(rob[e].class) then
      if at_head & store_count = 0 then
        assert performed = 0 "fence passed an unacknowledged store";
        retire(e);
        retired := true;
      end;
    else
      retire(e);
      retired := true;
    end;
    return;
  end;

  while !stop & g < rob[e].groups do
    if !rob[e].done[g] | rob[e].fault[g] then
      stop := true;
    elsif g = 0 & is_ordered(rob[e].class) & (!at_head | store_count != 0) then
      stop := true;
    elsif g = 0 & is_store(rob[e].class) & store_count + added >= STORE_LIMIT then
      stop := true;
    else
      if g = 0 & is_ordered(rob[e].class) then
        assert performed = 0 "fence or ordered store passed an unacknowledged store";
      end;
      if g = 0 & is_store(rob[e].class) then
        count_store(e, added);
      end;
      g := g + 1;
    end;
  end;

  rob[e].commit_point := g;
  if g = rob[e].groups then
    retire(e);
    retired := true;
  end;
end;

-- Free or discard an entry

procedure discard(e: entry_t);
begin
  undefine rob[e];
  rob[e].status := IDLE;
end;

-- Apply one lane report

procedure report(e: entry_t; g: group_t; f: boolean; x: element_t);
begin
  assert rob[e].status = LIVE "report for an entry not in flight";
  assert !rob[e].done[g] "second report of a group";
  rob[e].done[g] := true;
  rob[e].fault[g] := f;
  if f then
    rob[e].element[g] := x;
    if g < rob[e].lowest then
      rob[e].lowest := g;
      rob[e].lowest_element := x;
    end;
  end;
  if cannot_fault(e) & releasable(e) then
    rob[e].made_releasable := true;
  end;
end;

-- Report the oldest missing group of each parity, without fault

procedure drain_reports();
var
  sent: array[parity_t] of boolean;
  e: entry_t;
begin
  for p: parity_t do
    sent[p] := false;
  end;
  for i: 0..ENTRIES-1 do
    e := wrap(head + i);
    if i < live & !sent[e % 2] then
      for g: group_t do
        if g < rob[e].groups & !sent[e % 2] then
          if !rob[e].done[g] then
            report(e, g, false, 0);
            sent[e % 2] := true;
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
    rob[e].status := IDLE;
  end;
  head := 0;
  tail := 0;
  live := 0;
  behind_release := 0;
  store_count := 0;
  performed := 0;
  precise := false;
  next_retire := 0;
  reported := false;
  draining := false;
end;

-- Lanes report up to one even and one odd entry, and one fault

ruleset even: 0..EVEN_CHOICES; odd: 0..ODD_CHOICES do
  rule "report"
    !reported
    & !draining
    & (even > 0 | odd > 0)
    & report_allowed(0, even)
    & report_allowed(1, odd)
    & !(report_faults(even) & report_faults(odd))
  ==>
  begin
    reported := true;
    if even > 0 then
      report(report_entry(0, even), report_group(even), report_faults(even), report_element(even));
    end;
    if odd > 0 then
      report(report_entry(1, odd), report_group(odd), report_faults(odd), report_element(odd));
    end;
  end;
end;

-- The environment stops dispatching and turns fair

rule "drain"
  !draining & !reported & !empty()
==>
begin
  draining := true;
end;

-- One clock edge

ruleset d: 0..DISPATCH_CHOICES; ack: boolean; flush: boolean do
rule "clock"
  (d = 0 | (!draining & dispatch_ready()))
  & (!ack | performed > 0)
  & (!flush | precise)
  & (!draining | (ack = (performed > 0) & flush = precise))
==>
var
  before: work_t;
  slots: 0..2;
  r: entry_t;
  added: store_count_t;
  retired: boolean;
  second_retired: boolean;
  steps: 0..2;
  e: entry_t;
  discarded: span_t;
begin
  before := work();
  if draining then
    drain_reports();
  end;

  -- Release the tag 0 of entries made releasable by a report
  slots := 2;
  for x: entry_t do
    if rob[x].status = LIVE & rob[x].made_releasable then
      if rob[x].tags > 0 & !rob[x].tag0_sent then
        assert slots > 0 "tag 0 of an entry made releasable by a report got no slot";
        release(x, 0);
        rob[x].tag0_sent := true;
        slots := slots - 1;
      end;
      rob[x].made_releasable := false;
    end;
  end;

  -- Drain the release pointer entry
  if behind_release > 0 then
    r := release_pointer();
    if releasable(r) then
      if slots > 0 & rob[r].tags > 0 & !rob[r].tag0_sent then
        release(r, 0);
        rob[r].tag0_sent := true;
        slots := slots - 1;
      end;
      while slots > 0 & rob[r].tag0_sent & rob[r].next_tag < rob[r].tags do
        release(r, rob[r].next_tag);
        rob[r].next_tag := rob[r].next_tag + 1;
        slots := slots - 1;
      end;
    end;
  end;

  -- Decide the precise fault report at the head
  added := 0;
  retired := false;
  if live > 0 & !precise then
    e := head;
    if rob[e].commit_point < rob[e].groups then
      if rob[e].done[rob[e].commit_point] & rob[e].fault[rob[e].commit_point] then
        assert rob[e].lowest = rob[e].commit_point "lowest faulting group is not the stopped group";
        assert rob[e].lowest_element = rob[e].element[rob[e].commit_point] "vstart is not the first faulting element";
        if is_store(rob[e].class) & rob[e].commit_point = 0 & rob[e].lowest_element > 0 then
          if store_count < STORE_LIMIT & (rob[e].class = STORE | store_count = 0) then
            if rob[e].class = ORDERED then
              assert performed = 0 "ordered store performed past an unacknowledged store";
            end;
            count_store(e, added);
            precise := true;
          end;
        else
          precise := true;
        end;
      end;
    end;
  end;

  -- Commit the head and the entry after it
  if live > 0 & !precise then
    commit(head, true, added, retired);
    if retired & live > 0 then
      commit(head, false, added, second_retired);
    end;
  end;

  -- Apply the store acknowledge
  if ack then
    assert store_count > 0 "acknowledge with no store counted";
    store_count := store_count - 1;
    performed := performed - 1;
  end;
  assert store_count + added <= STORE_LIMIT "store count wraps";
  store_count := store_count + added;

  -- Flush the faulting entry and every younger one
  if flush then
    assert precise "flush without a precise fault";
    discarded := live;
    for x: entry_t do
      if rob[x].status = LIVE then
        discard(x);
      end;
    end;
    tail := head;
    live := 0;
    if behind_release <= discarded then
      behind_release := 0;
    else
      behind_release := behind_release - discarded;
    end;
    precise := false;
  end;

  -- Accept the dispatch
  if d > 0 then
    e := tail;
    assert rob[e].status = IDLE "dispatch into an entry still in use";
    undefine rob[e];
    rob[e].status := LIVE;
    rob[e].class := dispatch_class(d);
    rob[e].groups := dispatch_groups(d);
    rob[e].tags := dispatch_tags(d);
    for x: group_t do
      if x < rob[e].groups then
        rob[e].done[x] := false;
        rob[e].fault[x] := false;
      end;
    end;
    rob[e].commit_point := 0;
    rob[e].lowest := GROUPS;
    rob[e].tag0_sent := false;
    rob[e].next_tag := 0;
    if rob[e].tags > 0 then
      rob[e].next_tag := 1;
    end;
    rob[e].made_releasable := false;
    for k: tag_t do
      if k < rob[e].tags then
        rob[e].due[k] := true;
      end;
    end;
    tail := wrap(tail + 1);
    live := live + 1;
    behind_release := behind_release + 1;
  end;

  -- Step the release pointer over entries with nothing left to send
  steps := 0;
  while steps < 2 & behind_release > 0 & nothing_to_send(release_pointer()) do
    behind_release := behind_release - 1;
    steps := steps + 1;
  end;

  -- Free retired entries that have returned every tag
  for x: entry_t do
    if rob[x].status = RETIRED & nothing_to_send(x) then
      discard(x);
    end;
  end;

  -- Check progress under the fair environment
  if draining then
    assert empty() | work() < before "no progress with a fair environment";
    if empty() then
      draining := false;
    end;
  end;

  reported := false;
end;
end;

-- Properties

invariant "store count matches performed stores"
  store_count = performed;

invariant "head follows tail and live count"
  head = wrap(tail + ENTRIES - live);
cover "store faulting in group 0 above its first element is counted"
  precise & rob[head].class = STORE & rob[head].commit_point = 0 & rob[head].lowest_element > 0 & store_count > 0;

cover "store with no groups reaches the head"
  live > 0 & rob[head].class = STORE & rob[head].groups = 0;

cover "store waits behind a fence with no groups"
  live > 1 & rob[head].class = FENCE & rob[head].groups = 0 & store_count > 0
  & rob[wrap(head + 1)].class = STORE & rob[wrap(head + 1)].groups > 0
  & rob[wrap(head + 1)].done[0] & !rob[wrap(head + 1)].fault[0];

cover "store waits for room in the count"
  live > 0 & store_count = STORE_LIMIT & rob[head].class = STORE & rob[head].groups > 0
  & rob[head].commit_point = 0 & rob[head].done[0] & !rob[head].fault[0];

cover "two entries made releasable in one cycle"
  exists x: entry_t do exists y: entry_t do
    x < y & rob[x].status = LIVE & rob[y].status = LIVE
    & rob[x].made_releasable & rob[y].made_releasable & rob[x].tags > 0 & rob[y].tags > 0
  end end;

cover "flush with a counted store unacknowledged"
  precise & store_count > 0 & live > 1;
