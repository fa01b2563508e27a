VROB micro-architecture
=======================

This note describes how the RTL implements the behaviour given in *VROB
interface*. It records the pipeline, the bypasses, the queue depth, the
priorities and the state of each unit, with the reason for each choice, so
that you can read the RTL and judge a change against it. The plan and the
port behaviour are in *VROB specification* and *VROB interface*, and are not
repeated here.

Every unit runs on ``core_clk`` and uses the synchronous reset from the core
reset synchronizer. Pointers into the 128 entries are 8 bits wide, the
top bit being a wrap bit, so that ages can be compared by subtraction.

Report pipeline
---------------

A lane report reaches the release pins in five cycles. Cycle 0 is the cycle
in which the report is at the lane pins.

=====  ==================================================  ===========================
cycle  work                                                register at the end
=====  ==================================================  ===========================
0      report at the pins                                  lane input register
1      pick one even and one odd entry, merge the lanes,   coalescer write stage
       pick one fault, read the fresh flags
2      masked write to the done and fault banks, OR into   window row, queue row, bank
       the window row, the queue row or the read in        row, fault record
       flight, fault record write if the group is lower
3      can-no-longer-fault per slot, prefix from the       releasable prefix, entries
       head, entries made releasable by the reports        made releasable with their
       of cycle 2                                          tag 0
4      release slot arbitration                            release output register
5      tag at the release pins
=====  ==================================================  ===========================

Simulation at window depths 4, 8 and 16 measured five cycles for every report
that makes an entry releasable, so two cycles remain in hand against the bound
of seven. They are kept for a register that placed timing may need.

Lane input
----------

Each lane has its own ``vrob_lane_buffer``. A report that arrives with
``lane_ready`` high goes straight into the offer register, or into the row
behind it when the offer is still held, through a two-input multiplexer. The
coalescer sees the offer register and its valid bit directly, so no count or
select lies between the lane's flops and the coalescer's pick. The late
``report_take`` chooses only whether the offer keeps its value or takes the
row behind it (or the pins), and it clears the valid bits.

``lane_ready`` is a flop, and it is high only when nothing will be held after
this cycle. A report accepted in the last cycle with ready high may be refused
while ready falls, so the lane must still have room for it and for the one
behind it. Two rows cover exactly this case, and no more than two accepted
reports are ever waiting. Under the workload no lane is stalled, so ready
stays high.

Release 1.1 held the same reports in an input register that took the pins
every cycle and a two-entry skid buffer behind it, with the skid head or the
input register offered by a count. The two forms show the same reports in the
same cycles at every pin. The 1.0 GHz grade takes the second, because the
count's select and the skid rows' clock-gate enables lay on the block's
slowest loop, from the lane through the coalescer's pick back to the lanes.

Coalescer
---------

The coalescer picks one even and one odd entry per cycle. For each parity the
lane nearest a rotating pointer wins, and every lane that reports the same
entry is merged into one 64-bit group mask. The pointer advances by one lane
every cycle, so each lane is first in priority once in eight cycles, and a
lane at the front of priority is always taken. A report therefore waits at
most eight cycles for its turn, and the report behind it in the lane's second
row at most eight more, which gives the 16-cycle bound of the interface.

Among the merged lanes at most one faulting report is taken, again the one
nearest the pointer. The other faulting lanes stall. The group mask of the
clean reports is registered, while the faulting report is registered as its
entry, group, element and cause, and is decoded into the masks in cycle 2.
This keeps the 64-bit decode of the fault off the cycle-1 path.

Fresh rows and the fault record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coalescer reads the fresh flag of each picked entry in cycle 1 and clears
it at the end of that cycle. The write stage then writes the whole row (mask
all ones, data the report bits) instead of a masked write. A report to the
same entry one cycle later sees the flag cleared and makes a masked write.

The lowest faulting group of each entry is kept in flops (64 means none). The
coalescer reads it in cycle 2 for the registered fault entry and writes the
fault record (element in bits 19 to 8, cause in bits 7 to 0) only if the new
group is lower. Each entry compares the staged group with its own flops in
the same cycle and loads them when it is lower, so the 128-entry read and its
compare drive only the record's write enable. Both compares read the same
flops, so the record and the flops always agree. The flops are written at
the same edge as the record, so the next fault to the entry compares against
the updated value without a bypass.

Head window and refill queue
----------------------------

The window holds the rows of the entries from the head up to
``WINDOW_DEPTH`` minus one behind it. Entry ``e`` always lives in slot ``e``
mod ``WINDOW_DEPTH``, so rows never shift. Each slot holds:

=================  =====  ======================================================
field              bits   use
=================  =====  ======================================================
loaded             1      the row holds the entry that the slot maps to now
done, fault        64+64  report bits, ORed in at every write to the entry
groups, class      7+3    commit decision
destination        8      commit port
=================  =====  ======================================================

The window range is taken from the head flop. A slot that is freed by a
retirement has its ``loaded`` flag cleared at the retiring edge, and takes
its next entry at the earliest one edge later, from the queue or the read in
flight. The commit decision therefore reaches the window only at the
``loaded`` flags, and never at the row multiplexers or the queue. The delay
does not slow commit, because the freed slot receives entry head plus
``WINDOW_DEPTH``, which commit needs one cycle later at the earliest (at two
retirements per cycle and a depth of 4 or more). For that cycle the
releasable prefix stops short of the freed slots, which can delay the
release of those entries by one cycle. An entry made releasable by a report
is not delayed, since it is in the range of the head when the report is
written (see Report matching below).

Every entry enters the window through the refill path, including an entry
that is dispatched while its slot is already in the window range. Such an
entry's row is fresh, so its read returns zeros, and the read lands at the
same edge as the write of its first report. A direct load from the dispatch
register would therefore not make a report visible sooner, and one load path
is simpler to verify. The commit fields of every entry come from the
per-entry flops, which are written one edge before the refill read can start,
never from a macro row written at the same edge.

Refill read
~~~~~~~~~~~

A registered read pointer runs over the entries whose per-entry state is
written. Each cycle it reads the next two entries, one from each parity bank,
as long as each parity has room. A parity has room while its queued rows plus
its read in flight are fewer than three. The check uses the registered count,
so a popped row frees its place for a read one cycle later. At two
retirements per cycle each parity holds one row in its queue and one read in
flight, so three rows per parity sustain one row per parity per cycle.

Each bank keeps the row of its next read in its own flops, next to the
pointer. The row selects the per-entry multiplexers (a fanout of about 600
per bit in each bank), so it comes straight from a flop and not through the
pointer's adder and the parity select.

A read of entry ``E`` is registered together with:

- a zero flag, set when ``E`` is fresh or when the write stage writes ``E``'s
  whole row at the same edge, because the macro then returns a stale row;
- the masks written to ``E`` at the read edge, which the macro does not
  return;
- the groups, class and destination of ``E`` from the per-entry flops.

The arriving row is the macro data (or zeros) ORed with the captured masks and
with any write to ``E`` at the arrival edge. If ``E`` is in the range of the
current head, the row goes straight into its slot. Otherwise it is pushed
into the queue of its parity. The queue front moves into the window at the
first edge after the head has passed the entry that the slot held. Queue rows
take every write to their entry, and a row that moves into a slot takes the
write of that edge with it.

Per parity, at most one entry enters the range in a cycle, and the queue
front is always older than the read in flight. So a row never has to be
popped from the queue and taken from the read in flight at the same edge.

Report matching
~~~~~~~~~~~~~~~

A write of the write stage goes into a window row when its entry is in the
range of the current head. The same entries are marked for the report-made
release slot of the next cycle. A write to an entry outside that range is
taken by the queue row, the read in flight or the bank. The interface's
release bound counts from the head of the cycle in which the report is
accepted, which is never ahead of the head two cycles later, so every report
that the bound covers finds its entry in the range.

Commit
------

The commit decision is one cycle from the window flops to the head pointer,
the head's commit point, the ``loaded`` flags of the retiring slots, the
store count's pending increment and the commit port. The head's done and
not-faulted bits are shifted down by its commit point, and the leading ones of
the lowest eight give the groups that could commit, subject to the ordering
holds below. The entry after the head commits only in a cycle in which the
head retires, so its commit point is always 0 and its lowest eight bits are
used unshifted. It takes the group slots that the head leaves. An entry
retires when its commit point reaches its group count. An entry with no
groups retires as soon as it is the head, or the entry after a retiring head,
and nothing holds it.

Only the head can have part of its groups committed, so one commit point
serves every slot. It is held in a register for the decision and in one copy
for the shift of each window slot (``point_copy``), which keeps the pointer's
fanout off the decision path. Every copy loads the same value at every edge.
The copies are instances of their own module, because synthesis merges equal
registers within a module. The commit point is 0 after a reset, after a
flush and when two entries retire. When the head alone retires, it takes the
number of groups that the entry after the head committed, and otherwise it
advances by the head's own groups. The head's commit point plus 0 to 8 is
formed from the register, and the taken groups (a thermometer code) only
select one of these sums, which keeps an adder off the decision path. The same
applies to the head pointer, whose sums plus 1 and plus 2 are formed from the
flop.

The head slot is also kept as a one-hot register that moves with the head.
It selects the rows of the head and of the entry after it (the next bit), so
the select needs no decoder and drives about 180 loads per bit.

=====================  ========================================================
case                   hold
=====================  ========================================================
fence at the head      no commit and no retirement until the store count is 0
ordered store at the   group 0 (or retirement with no groups) waits for a count
head                   of 0
store at the head      group 0 waits while the count is 63
fence or ordered       never commits or retires as the entry after the head
store after the head
store after the head   group 0 waits while the count has no room for it and
                       for a store counted at the head in the same cycle
=====================  ========================================================

An ordered store with no groups is held like a fence. The room checks use the
count at the start of the cycle and ignore an acknowledge of the same cycle,
which is conservative by one cycle.

The commit port is registered: slot 0 is the head and slot 1 the entry after
it, with destination and class from the window slot. The number of groups
committed, which only feeds the ``GROUPS`` counter of the ring port, is
counted from registered copies of the taken groups, so that counter follows
the commit port by one cycle. The head is stopped at a fault when the group at
its commit point has its fault bit set. This is registered and passed to the
precise merge.

Ordering
--------

``vrob_order`` holds the 6-bit store count. ``store_ack_valid`` is registered
before use. The stores counted by commit (at most two) are registered as a
pending increment, and the count is the sum of a counted register and the
pending increment. In each cycle the counted register takes the count, adds
the store counted by the precise merge and subtracts the registered
acknowledge if the count is not zero. The count is therefore the same in
every cycle as with a single register, while commit's increment goes
straight into a flop instead of through an adder. A flush does not touch
either register.

Release
-------

At the end of cycle 3 the release unit registers, for each window slot,
whether the slot is in the releasable prefix. It also registers the entries that the reports of cycle 2 made
releasable, at most one even and one odd, with their tag 0 and whether they
have any tag. These report-made entries take the release slots first in
cycle 4, which bounds their latency whatever the backlog.

The drain pointer is the oldest entry with tags still due. Each cycle it
looks at its entry and the next one (one even, one odd), and fills the slots
that the report-made entries left, in this order: tag 0 of the first entry if
it is not sent yet, tags from the old-tag row of the first entry, then tag 0
of the second entry. The pointer moves past the first entry when all its tags
are out and past both when the second has at most one tag and it is out, so
one-tag entries drain two per cycle. An entry is releasable if it is behind
the head that the prefix was computed from, or in the prefix. The distance of
the drain pointer from that head is kept in flops, formed from the pointer step
at the end of each cycle, so the check needs no subtraction.

The tag count, tag 0 and tag-0 flag of the entry at the drain pointer and of
the next entry are held in flops in the release unit, so the drain decision
starts from flops and not from the per-entry multiplexers. The two entries
after them are read from the per-entry flops at rows kept in flops, and the
copies shift by the pointer's step at each edge. Every copy takes the
dispatch write and the tag-0 marks of its entry at the same edge as the
per-entry flops do, so the copies always equal them.

A per-entry flag records that tag 0 was sent, because the report-made slot
can send it before the drain pointer arrives. The old-tag macro is read every
cycle at the drain pointer's next value, so the row of the entry being drained
is always the one read at the previous edge. An entry is releasable only after
its window slot was loaded, which is at least two edges after its old tags
were written, so the read never returns the previous occupant's tags.

An entry is free again once both the drain pointer and the head have passed
it. The allocator takes the older of the two as the free pointer. The head
runs from ``WINDOW_DEPTH`` entries behind the drain pointer to 128 entries
ahead of it, so ``head - drain`` of 129 to 255 is the head behind and 0 to
128 the head ahead.

Precise merge
-------------

The fault record and both payload macros are read every cycle at the head.
When commit reports a stop at a fault, the merge waits one more cycle so that
the read follows any record write, and then loads the scalar registers and
raises ``scalar_valid``. A store that faults in group 0 above element 0 is
counted at this point, and the report then waits for room in the count (and
for a count of 0 if it is an ordered store).

``scalar_flush`` is registered as the internal flush. The flush discards every
entry from the head on, which is every entry not yet retired, since the
faulting entry is the head. At the flush edge the tail, the written-entry
pointer and the refill read pointer return to the head, and the window, the
queue, the reads in flight, the coalescer stage and the lane buffers are
cleared. Writes of the flush cycle are dropped. The lane buffers still offer
their reports in the flush cycle, and the coalescer drops every report that it
takes then, so the flush reaches the lane buffers only at their valid bits, the
offer's multiplexer and the ready flop. The drain pointer, the tag-0 flags and the store count are left
alone, so tags of retired entries are still returned.

Allocator
---------

The tail moves at the transfer edge, so ``dispatch_entry`` (the tail flop)
shows the next entry in the following cycle. The dispatch inputs are
registered without logic, and at the next edge the entry's per-entry state,
payload and old tags are written, and the written-entry pointer advances.

=================  ====  ==========  =====================================
per-entry state    bits  written by  read by
=================  ====  ==========  =====================================
groups, class      7+3   dispatch    refill read
destination        8     dispatch    refill read
tag 0, tag count   8+4   dispatch    release
fresh              1     dispatch,   coalescer, refill read
                         coalescer
lowest fault       7     dispatch,   coalescer
                         coalescer
tag 0 sent         1     dispatch,   release
                         release
=================  ====  ==========  =====================================

No retired flag is kept, because an entry is retired exactly when it is
behind the head. ``dispatch_ready`` is a flop. It is low in reset and for the
first cycle after, while ``HOLD`` is set, while ``scalar_valid`` is high and
for three cycles after the flush, and when no entry would be free after this
cycle's transfer. The occupancy uses the registered drain
pointer and head, so a freed entry is seen one cycle late.

Exceptions to registered ports
------------------------------

Every output port is driven from a flop. Two inputs pass one gate before
their flop, because the interface fixes the cycle of their effect:

- ``dispatch_valid`` is ANDed with the ready flop to advance the tail, so
  that ``dispatch_entry`` is correct in the next cycle;
- ``scalar_flush`` clears the ``scalar_valid`` flop directly, so that
  ``scalar_valid`` falls in the cycle after the flush.

Clock gating
------------

================================  ========================================  =====
gated group                       enable                                    flops
================================  ========================================  =====
window slot rows and fields       slot loads, or a report to an entry in    146
                                  the window range
refill queue row                  row fills, or a report to its entry       153
coalescer write stage             an entry was picked                       177
per-entry dispatch fields         dispatch to the entry, or reset           30
fault and release flags of        dispatch, reset, a fault record or a      64
eight entries                     tag release to one of the eight
lane second row                   the offer is held and the row is free     34
refill read in flight             a read issued to the bank                 154
precise report fields             the report is presented                   96
================================  ========================================  =====

The test enable of every gate is ``scan_en``. The last five groups were
gated for power, because they hold their value in most cycles of the power
virus (``+test=workload``). Registers that load in every cycle of it stay
ungated.

The fault and release flags share one gate among eight entries (the entry
number's upper four bits), which keeps the gate count and the clock tree
small, so the gate opens for any event of the eight. Its enable also takes
any fault record before the compare with the entry's lowest recorded group,
because that compare lies on a slow path of the block. The fresh flag
stays ungated, because its clear comes late in the cycle from the lane pick
and would miss the gate's setup. The read in flight loads exactly when its
gate opens, which takes a late select off the rows' data inputs. The lane's
second row loads the pins in every cycle in which the offer is held and the
row is free, whether a report arrives or not, because it is read only once its
valid bit is set. Its gate opens on flops alone, so the late ``report_take``
reaches no gate enable in the lane.

Size
----

Yosys 0.69 ``synth -top vrob`` (generic cells, macros and clock gates as black
boxes) gives these counts at a window depth of 8. They are first figures
before technology mapping, buffering and scan.

==================  ===========
module              cells
==================  ===========
vrob_refill         11,019
vrob_window         6,144
vrob_alloc          7,449
vrob_coalesce       7,071
vrob_release        6,897
vrob_commit         3,939
vrob_lane_buffer    196 (x8)
vrob_ring (all)     852
vrob_precise        130
vrob_order          65
vrob (top)          256
total               45,551
==================  ===========

The same run gives 41,164 cells at depth 4 and 55,648 at depth 16. The window
and commit grow with the depth, and the rest does not. The depth is set to 4
from the flow's synthesis counts, as the specification's Sizing section
describes. A flat mapping to the
ASAP7 LVT cells (``abc`` on the slow-corner libraries) gives 40,505 instances
at depth 8, of which 9,229 are flops and 143 are clock gates, before
buffering and scan.

Known weak points
-----------------

The commit decision and the release drain decision are the one-cycle loops
that the plan fixes. Their paths were shortened by these changes:

- the window slots freed by retirement, and the queue pop, are loaded one
  edge late from the head flop, so the decision no longer reaches the row
  multiplexers;
- the head's commit point is one value, with a register copy for each slot's
  shift, and the head slot is kept one-hot;
- commit's store increment is registered as pending;
- the drain decision starts from flop copies of the tag fields of its two
  entries;
- the flush is kept out of the lane buffers' report path.

Placed timing was run with the project's flow through detailed placement
(slow corner, ideal clocks, 5% OCV, 30 ps uncertainty) on the RTL before
and after these changes. The outline was not the same in the two runs (core
utilization 50.9% and 52.4%).

========================================  ==========  ==========
figure                                    before      after
========================================  ==========  ==========
worst setup slack                         -101.9 ps   +48.6 ps
total negative slack                      -162.8 ns   0
commit decision, worst endpoint           -101.9 ps   +97.4 ps
release drain pointer, worst path         +40.6 ps    +238.9 ps
drain pointer to the old-tag address      +137.5 ps   +341.5 ps
lane skid buffers, worst path             -13.5 ps    +95.7 ps
refill read select to the read stage      +200.0 ps   +331.8 ps
placed cells (without fill and taps)      56,750      53,415
========================================  ==========  ==========

The worst path after the changes runs from the coalescer's registered fault
entry through the lowest-faulting-group multiplexer (128 entries) and its
compare to the enable of every entry's lowest-group flops (+48.6 ps). The
next are the lane skid buffers, whose load enables depend on the coalescer's
pick (+95.7 ps), and the commit decision, which now starts at the sum of the
store count and its pending increment (+97.4 ps). Clock tree and routing
have not been run on this RTL.
