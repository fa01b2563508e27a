VROB protocol models
====================

Two Murphi models check the completion and ordering protocol of the VROB
against the rules of *VROB interface* and the structure of *VROB
micro-architecture*. The messages model follows instructions, lane reports,
commits, old tags and store acknowledges one cycle at a time, without the
pipeline. The pipeline model follows the coalescer, the done and fault banks,
the refill reads, the refill queue and the head window register by register.
Both are checked with rumur at the smallest sizes at which requests meet.

Running the models
------------------

Run ``make model`` from the repository root. It installs rumur with apt-get
if it is missing, generates each verifier with 4 threads, compiles it with
``-O2 -mcx16`` and runs it with a limit of 300 s. Everything goes to
``build/model/``: the generated model and C file, the verifier and the log of
each run, and ``summary.txt`` with one line per run. The target fails when a
run reports an error or a deadlock, misses a cover, or does not finish.

The model files are ``model/vrob_messages.m`` and ``model/vrob_pipeline.m``.
The sizes are constants at the top of each file. ``make model`` runs the
pipeline model in four cuts by rewriting these constants, and keeps the two
counterexamples below as runs that must still report their error.

Messages model
--------------

Each firing of the ``clock`` rule is one core cycle. Before it, the lanes give
the reports of the cycle: at most one group of one even and one odd entry, and
at most one faulting report. The clock rule chooses the dispatch, the store
acknowledge and the flush of the cycle, and then applies, in this order: the
release slots, the precise fault decision, commit over the head and the entry
after it, the acknowledge, the flush, the dispatch, the release pointer step
and the freeing of entries. A report takes effect in the cycle in which it is
given, so the model has none of the pipeline latency.

The model holds, per entry, the class, the group count, the old tag count,
the done and fault bits, the commit pointer, the lowest faulting group and its
record, the tag 0 flag and the next old tag to read. Fields of a free entry,
and all but the release fields of a retired entry, are undefined, so that
they do not multiply the states.

=====================  =====  =================================================
size                   value  stands for
=====================  =====  =================================================
entries                3      128 entries
groups per entry       2      64
old tags per entry     2      8 (tag 0 from flops, tag 1 from the macro)
elements per group     2      first faulting element 0 or above 0
store count limit      2      63
release reach          2      ``WINDOW_DEPTH``
=====================  =====  =================================================

Instructions of class 0 (standing for every class without ordering) take 0 to
2 groups and 0 to 2 old tags. Stores take 0 to 2 groups. Ordered stores and
fences take 0 or 1 group. Only group 0 may fault above its first element.

Properties
~~~~~~~~~~

=============  ================================================================
kind           checked
=============  ================================================================
ownership      An old tag is released only while it is still owed, so never
               twice and never for a discarded or free entry. It is released
               only when its entry and every older entry in flight can no
               longer fault. An instruction is dispatched only into a free
               entry, one that has retired and returned every tag or was
               discarded.
order          Retirement is in dispatch order. A fence or ordered store
               commits (or retires with no groups) only with every counted
               store acknowledged. A store is counted only when no older fence
               or ordered store waits. The count never exceeds its limit, and
               an acknowledge arrives only with a store counted.
data           At the precise report, the group at which commit stopped is the
               lowest faulting group, and the reported element is that group's
               first faulting element.
release slot   Each entry made releasable by a report gets a release slot for
               its tag 0 in the next clock.
progress       From every reachable state, a fair environment empties the unit,
               and the work left falls in every cycle (see below).
=============  ================================================================

The progress check replaces a liveness property, whose proof in rumur took
hours at this size. From any state the ``drain`` rule may turn the
environment fair: dispatch stops, the lanes report the oldest missing group of
each parity without fault, the memory unit acknowledges in every cycle, and
the scalar core flushes as soon as a fault is reported. Each cycle must then
reduce a weighted count of the work left (groups to report and to commit,
entries to retire, faults to report, tags owed, the store count and the
entries behind the release pointer) until nothing is in flight. rumur's own
deadlock check, which fails a state whose every successor is itself, runs as
well.

Six covers must each be reached, or the run fails: a store that faults in
group 0 above its first element is counted, a store with no groups reaches the
head, a store waits behind a fence with no groups, a store waits for room in
the count, two entries are made releasable in one cycle, and a flush happens
with a counted store unacknowledged.

Left out
~~~~~~~~

- Stores, ordered stores and fences with old tags, and ordered stores and
  fences of two groups.
- Faults above the first element of groups other than group 0.
- Several groups of one entry in one cycle, and the eight-group commit limit,
  which two groups never reach.
- Pipeline latency and the 7-cycle release bound in cycles. The model checks
  only that the reserved slot is given.
- Payload, ring port, ``HOLD``, resets, and the cycles that ``dispatch_ready``
  stays low after a flush.

Pipeline model
--------------

Each firing of the ``clock`` rule is one core cycle. Before it, each lane may
offer one report at the pins if its ready flop is high: any group of any entry
in flight that has not been offered, passing or faulting. The clock rule
chooses the dispatch (1 or 2 groups) and the flush, and then runs every stage
from the registers at the start of the cycle:

- lane input registers with ``lane_ready`` from a flop, high when the buffer
  will have room after the edge;
- coalescer: the lane heads captured at an earlier edge, one even and one odd
  entry, one faulting report, merged masks, priority moved to the first
  stalled lane, the fresh flag read and cleared at the decision, and the
  lowest faulting group compared with the write in flight;
- write stage: whole-row or masked write of the done and fault rows, the
  lowest-fault flops and the fault record, and the same masks ORed into the
  window row, the queue rows, the read captured at this edge and the read
  sampled at this edge;
- refill: a read pointer over the dispatched entries, up to two reads a cycle
  (one per parity) while the queue has room for them, zeros for a fresh row
  or a row whose whole-row write is at the sampling edge, capture into the
  queue at the next edge, and a queue row moved into its window slot at the
  edge at which its entry is within the window;
- window: slot ``e`` mod depth, loaded flag, rows and commit pointer; commit
  over the head and, in a cycle in which the head retires, the entry after it;
- precise merge: a record read of the head at every edge, and the fault report
  one cycle after commit first stops at a fault (``PRECISE_WAIT``);
- flush: every stage cleared at the flush edge.

Banks are never cleared, and the model gives a new entry's rows the value all
ones to stand for the previous occupant's data. Its fault record starts with
a value that no report writes.

===========================  =======  ======  =====  ====  ======  ==========================================
run                          entries  window  queue  skid  faults  reaches
===========================  =======  ======  =====  ====  ======  ==========================================
``pipeline_refill``          4        2       1      1     no      reads lagging behind dispatch and meeting
                                                                   writes, two retirements a cycle
``pipeline_two_reads``       4        1       2      1     no      two reads a cycle and two captures at one
                                                                   edge, reads lagging
``pipeline_faults``          2        1       2      2     yes     fault record, precise report and flush, a
                                                                   faulting entry behind the window
``pipeline_faults_commit``   2        2       2      2     yes     faults with commit over two entries
===========================  =======  ======  =====  ====  ======  ==========================================

All runs use 2 groups and 2 lanes. A queue of one row and a window of one
entry are below the design's sizes. They are used because with 4 entries, a
window of 2 and a queue of 2 every entry is read in the cycle after its
dispatch, so no read ever meets a write.

Properties
~~~~~~~~~~

============  =================================================================
kind          checked
============  =================================================================
lost report   Every loaded window row, queue row and read in flight holds
and stale     exactly the done and fault bits written for its entry so far.
row           A missing bypass loses a report, and a row from the previous
              occupant shows bits that were never written.
fault record  The lowest-fault flops and the fault record of every entry in
              flight follow the faults written, whatever their order. At the
              precise report the stopped group is the lowest faulting group
              and the record holds its element.
structure     No group is written twice, no write or read targets an entry
              that is not in flight, and neither the skid buffers nor the
              queue overflow.
progress      With a fair environment (as in the messages model, one report
              per ready lane), the work left never grows and never stays
              the same for three cycles in a row, until nothing is in flight.
============  =================================================================

Left out
~~~~~~~~

- Faults at 4 entries. The fault run at 4 entries, a window of 2 and a queue
  of 2 had explored 67 million states after 10 minutes without finishing.
  Fault bits take the same merge path as done bits, which the fault-free runs
  check at 4 entries.
- A lagging read with a window of 2 and a queue of 2, so two queue rows never
  move into the window at one edge while reads lag.
- Entries with no groups.
- Two-entry skid buffers at 4 entries. The fault runs use them.
- Payload and old-tag macros, release and the store count.

Results of the last run
-----------------------

The last ``make model`` ran on the shared 15-core machine with 4 threads per
verifier.

==========================  ============  ======  ==========================
run                         states        time    result
==========================  ============  ======  ==========================
``messages``                  15,622,629   229 s  no error
``pipeline_refill``           17,798,280   197 s  no error
``pipeline_two_reads``         5,172,384    60 s  no error
``pipeline_faults``              209,104     1 s  no error
``pipeline_faults_commit``       138,428     1 s  no error
``messages_occupancy``             1,957     0 s  error found, as expected
``pipeline_record_read``             284     0 s  error found, as expected
==========================  ============  ======  ==========================

The two runs that must fail stop at their first error, so their state counts
vary from run to run. The pipeline runs take 259 s together, and the whole
target about 9 minutes.

The following were also run by hand on the pipeline model, before edits that
did not touch these paths, and each reported an error, which shows that the row checks can fail: the write not merged into the
read sampled at its edge, the whole-row write not treated as a fresh row by a
read at its edge, and the write not merged into a read captured at its edge.
The first two are found only with reads lagging, so a window of 2 with a queue
of 2 misses them.

Rules for the specification
---------------------------

Writing the models needed the following rules. Each one is a choice that the
specification must state, and the models check the protocol with it.

#. An entry is free when both the head and the release pointer have passed
   it. The allocator counts entries in use from the older of the two, not
   from the release pointer alone (first counterexample).
#. The room in the store count is judged on the count at the start of the
   cycle plus the stores counted earlier in the same cycle (head first). An
   acknowledge gives room from the next cycle.
#. An ordered store with no groups waits like a fence: it retires only as the
   head with the count at zero. It is never counted.
#. A fence with groups commits its group 0 only as the head with the count at
   zero. No group of a younger entry commits before the fence retires.
#. Only the reported entry is made releasable by a report, judged on the
   state in which the report takes effect. Its tag 0 takes a release slot in
   the next cycle.
#. At a flush, a release pointer at or past the faulting entry moves to the
   new tail.
#. The release pointer serves one entry a cycle (tag 0 from flops, then tags
   from that entry's old-tag row) and steps over at most two entries a cycle
   that have nothing left to send.
#. The precise merge never presents a record read that was sampled at the
   edge of a write to that record. Either it waits one cycle after commit
   first stops at the fault (the choice of *VROB micro-architecture*, and the
   model's default), or the write is forwarded into the read. Both pass
   (second counterexample).
#. The precise merge presents only a record read of the current head, so it
   waits a cycle after the head changes.
#. A refill read returns zeros for a fresh row and for a row whose whole-row
   write is at the sampling edge. Each write is merged into the window row,
   the queue rows, the read captured at its edge and the read sampled at its
   edge.
#. A captured read always enters the queue. A queue row moves into the window
   at the edge at which its entry lies within the window, with that edge's
   write merged in.
#. An entry is loaded with zeros at its dispatch only when the read pointer
   is at it and it lies within the window after that edge's retirements. It
   is otherwise read like any entry, and its fresh row reads as zeros. An
   entry is never read once it is loaded.
#. A read is issued only while the queue rows, the reads in flight and the new
   reads fit in the queue.
#. The comparison with the lowest faulting group sees a fault written at the
   previous edge. The model forwards it into the coalescer; comparing in the
   write stage, as *VROB micro-architecture* does, is the same because at
   most one fault is written per cycle.
#. Coalescer priority moves to the first lane stalled in a cycle.
   ``lane_ready`` is high when the lane's buffer will have room after the
   edge.
#. A flush clears every stage at its edge, and writes of the flush cycle are
   dropped.
#. An acknowledge with the count at zero never comes from a memory unit that
   acknowledges exactly the counted stores, so the model treats it as an
   error. The specification calls it ignored, which is the safe outcome.

Counterexamples
---------------

Release pointer passes a live head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``messages_occupancy``, with entries in use counted from the release
pointer to the tail. Entry 0 is dispatched with 2 groups and no old tags, so
the release pointer steps over it at once. After entries 1 and 2 are
dispatched the count shows two entries in use, and the next dispatch is given
entry 0 while its instruction is still in flight. The same happens to any
head whose tags are all sent before it retires. The fix is rule 1. Bench
case: ``tests/cases/model_release_pointer_occupancy.txt``.

Precise fault from a stale record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_record_read``, with the precise merge presenting in the first
cycle in which commit stops at the fault. A one-group instruction is
dispatched into an empty unit and its group 0 faults in the next cycle. The
fault bit reaches the window and the fault record is written at the same edge,
at which the head's record read samples the row and gets the previous
occupant's element and cause. In the next cycle commit stops at the fault and
the merge presents the old values. The fix is rule 8. Bench case:
``tests/cases/model_precise_record_read.txt``.
