VROB design review
==================

Before design work the plan was read against the requirements alone, and
concrete cases were worked through it. Each case that showed a fault is listed
below. A second reading of the plan gave further cases. The specification work and the protocol models
added their own. The table keeps
each failing case, its severity, the fix or the reason for none, and the bench
run (``+test=NAME``), model or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-group entries with four old tags retire at two per cycle while
       release returns two tags per cycle, so slots are reallocated before
       their tags leave and registers leak or are freed twice.
     - high
     - A slot is free again only when it has retired and returned every tag.
       Release has its own pointer. Tag 0 of each entry is kept in flops.
     - ``short``, ``window`` (bursts after a head stall, every tag released
       exactly once); messages model (ownership)
   * - R2
     - An eight-tag entry releasable a cycle before the next one makes the
       next wait behind its tags, eight cycles after its report.
     - high
     - The bound is defined on tag 0 of the entry that the report made
       releasable, and a release slot is reserved for it.
     - ``workload`` figure ``report_to_release_cycles``, the bound asserted in
       every run, ``window`` (a report that makes a whole window releasable)
   * - R3
     - A store counted at dispatch and discarded by a flush is never
       acknowledged, so the next fence waits for ever.
     - high
     - A store is counted when its group 0 commits, or when it faults in
       group 0 with vstart above 0. A flush never changes the count.
     - ``fence`` (fault and flush between a committed store and a fence);
       messages model (order, deadlock)
   * - R4
     - A reset of one domain alone leaves the other's handshake level set,
       so a ring request is lost or run twice.
     - high
     - Four-phase handshake. Each half returns to idle when it sees the
       other in reset and leaves reset only when the other is idle.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R5
     - An entry dispatched into the window range is prefetched in the cycle
       its rows are written and takes the previous occupant's data.
     - high
     - Such an entry takes its fields and tags from the dispatch register and
       the per-entry flops.
     - ``window`` (single instructions into an empty unit with reused
       entries); pipeline model (stale row)
   * - R6
     - Two reports to a fresh entry in consecutive cycles both see the fresh
       flag, and the second whole-row write loses the first. A later fault in
       a higher group overwrites the record of a lower one.
     - medium
     - The fresh flag and the lowest faulting group are updated or forwarded
       in the cycle that reads them. The fault-record macro is one more bank.
     - ``conflict``; pipeline model (lost report, wrong vstart)
   * - R7
     - A refill address that depends on this cycle's commit decision does
       not fit the cycle, and a registered one fetches a stale pair.
     - medium
     - A refill queue is filled from a registered read pointer that runs
       ahead of the window.
     - ``workload``, ``short``; pipeline model (queue); placed timing
   * - R8
     - Without faults the fault-record macro is never written in the power
       virus, so every macro cannot write each cycle.
     - medium
     - The precise merge reads the fault record every cycle. The IR analysis
       charges every macro its full-rate power.
     - ``workload`` activity; IR run
   * - R9
     - Two short entries cannot retire together if their destinations share
       one payload read port.
     - medium
     - Destination and class come from per-entry flops.
     - ``short`` (two retirements per cycle)
   * - R10
     - Bumps placed from the corner leave pads off the die and a corner far
       from the nearest VSS bump.
     - medium
     - The bump lattice is centred on the die by the grid script.
     - IR runs r15 and r17, with the feed points in the sign-off
       configuration and ``make check-bumps`` comparing them with the grid
   * - R11
     - The macros draw about 40% of the power on 13% of the area, and a stock
       M5 pitch gives each macro one or two straps.
     - medium
     - The macro row gets its own grid and a bump of each rail near each
       macro group.
     - first IR map on the routed r13 (no map was made on a placed design);
       r15 and the sign-off run r17

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A store that faults at element 3 of group 0 commits no group, so it is
       never counted, and elements 0 to 2 are never performed.
     - high
     - The elements below vstart count as performed. A store is counted when
       it faults in group 0 with vstart above 0.
     - ``fence`` (store faulting in group 0 above and at element 0)
   * - S2
     - A core reset alone drops an accepted ring request, and the requester
       waits for ever.
     - high
     - The ring half returns an error response when the core is reset under
       an accepted request. Only a ring reset drops a request.
     - ``reset_core`` (core reset in each cycle of a ring transfer)
   * - S3
     - A store with vl 0 has no group, is counted at retirement, and is never
       acknowledged, so the next fence hangs.
     - high
     - A store with no groups is never counted.
     - ``fence`` (store with vl 0 before a fence)
   * - S4
     - A fence with no groups cannot hold a younger store by the group rule,
       so the store commits past it.
     - high
     - No group of a younger entry commits while an older fence or ordered
       store waits.
     - ``fence`` (fence with no groups before a store)
   * - S5
     - The count of unacknowledged stores has no bound and wraps.
     - medium
     - The count is limited to 63, and a store's group 0 waits while the
       count has no room.
     - ``fence`` (64 stores with acknowledges held back)
   * - S6
     - Two entries made releasable in one cycle share one reserved slot, and
       the second misses the bound behind the backlog.
     - medium
     - Each entry made releasable by a report takes a slot for its tag 0.
       Reports touch at most one even and one odd entry per cycle, so two
       slots always suffice.
     - ``window`` (an even and an odd entry finished in one cycle with older
       tags waiting)

Specification work and models
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The bound of the plan names tag 0 of the oldest entry that a report
       made releasable. That entry may have no old tags, or lie outside the
       window, where nothing is releasable.
     - medium
     - The bound applies per report to the entry that the report completed,
       when that entry has a tag and is releasable at once.
     - every run (bound assertion)
   * - P2
     - A dispatch in the cycle of ``scalar_flush`` is younger than the fault,
       and the plan does not say whether it is kept.
     - low
     - ``dispatch_ready`` is low while a fault is reported, so no dispatch
       meets a flush.
     - ``fault``
   * - P3
     - An acknowledge that arrives when no store is counted would underflow
       the count.
     - low
     - It is ignored.
     - ``fence``
   * - M1
     - (messages model) A head with no old tags is passed by the release
       pointer, so entries in use counted from the release pointer let a live
       entry be given out again.
     - high
     - Entries in use are counted from the older of the head and the release
       pointer.
     - ``window`` (a full unit behind a head that owes no tag); messages
       model run ``messages_occupancy`` kept as a failing run
   * - M2
     - (pipeline model) The precise merge presents in the first cycle that
       commit stops, from a fault record read at the edge it is written, and
       reports the previous occupant's vstart and cause.
     - high
     - The merge waits one cycle after commit first stops at the fault.
     - ``fault`` (a new fault in an entry whose record holds an older one);
       pipeline model run ``pipeline_record_read`` kept as a failing run

Review of the 1.0 GHz plan
--------------------------

The plan for the 1.0 GHz grade keeps the released outline, pins, port budgets
and modes and moves ``core_clk`` to 1.000 ns. It was reviewed with the
requirements, the specification, the locked limits, the released constraints
and the run records, and concrete cases were worked through it. The port
budgets were found to fit at 1.000 ns. Each row names the run or test that
covers it, and a row marked open is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A trial that passes with placed timing within 5% of the 1.000 ns
       period lets the lane skid paths through at about -15 ps placed. These
       paths lost 72.7 ps from placement (+95.7 ps with ideal clocks) to
       routing (+23.0 ps in run r18), so they would end near -88 ps routed.
     - high
     - A trial is judged at placement against an aim that counts the loss to
       the clock tree (at least +80 ps with ideal clocks), and at global
       route with the built tree (at least -10 ps), before detailed routing.
     - placed and global-route timing in each trial's run record; run r26,
       where trial C4 met both parts (+92.0 ps placed, +0.1 ps after the
       global-route repair); run r31 on the frozen RTL (+93.6 ps placed,
       +26.0 ps after the global-route repair), routed at +16.6 ps in r33
   * - G2
     - A register added to the loop from the skid count through the merge to
       the skid load enables makes the stall reach the lane a cycle later. A
       refused report, the next report and one more then arrive against the
       two-entry skid buffer, so one group is lost and its entry never
       commits. A third skid entry would break the interface's bound on how
       long an accepted report can wait.
     - high
     - The loop is shortened without adding a cycle to it, for example by
       holding the oldest report in its own flop so that the count's select
       leaves the path, and by faster cells on it. Every port keeps the
       behaviour of *VROB interface*. A register in the ready loop would
       change the interface and is not part of this grade.
     - bench runs with lane stalls (``conflict``, ``random``) and the pipeline
       model (``make model``) on each change; on 2901ea6 the bench passed 16
       of 16 at 1.000 ns, the review proved the new lane buffer equal to the
       old at the pins, and ``make model`` passed its seven runs
   * - G3
     - Mutants drawn in new RTL count against the mutant bars (26 of 30, and
       14 of 20 in control logic), and the bench is locked for this grade, so
       a survivor could fail the release with no permitted fix.
     - high
     - Coverage and mutants run on every RTL change before layout work, with
       more than one draw. A restructuring is chosen so that the bench's runs
       observe it. A survivor that no bench run can reach stops the grade
       until the bench is extended and locked again.
     - ``signoff run signoff/vrob.toml --only coverage,mutants`` on each RTL
       commit, again with a second ``--seed``; done on 2901ea6 (rows R5 and
       R6), and with the default draw, ``--seed 2`` and ``--seed 3`` on the
       freeze changes (testbench document, Additions for the 1.0 GHz grade)
   * - G4
     - The specification gave its budgets at 1.111 ns (1081 ps register to
       register, 471 ps lane input, 841 ps macro read, against 970, 360 and
       730 ps at 1.000 ns), so a new stage reviewed against it could count on
       111 ps that the 1.000 ns clock does not have. A new stage or bypass in report cycles 0
       to 3 would also no longer match the pipeline model.
     - medium
     - The specification's clock, budget and reset tables give 1.000 ns. A
       change to the micro-architecture is reviewed against the requirements
       and the updated specification, with its severity and the reason where
       there is no fix. The pipeline model is updated and run again for each
       new stage or bypass.
     - this table and the specification's 1.000 ns tables (c7a373c);
       ``make model`` after each new stage or bypass (none added so far; the
       model's seven runs pass on main)

Review of the lane buffer change
--------------------------------

The first RTL change of the 1.0 GHz grade keeps the oldest accepted report of
each lane in its own register (the offer) and at most one report behind it,
in place of the input register and the two-entry skid buffer, and shifts
every window slot to the head's commit point before the head is selected. The
lane buffer change and a per-entry compare of the lowest faulting group were
reviewed with the requirements, the specification at 1.000 ns and the change
alone. The review proved the old and new lane buffers equal at
``lane_ready``, ``report_valid`` and ``report`` by k-induction (SymbiYosys
with z3), also proved that no more than two reports are ever held, ran
1,000,000 random cycles and eleven directed cases against the old buffer
without a mismatch, and checked the per-entry compare against the
coalescer's. Its proof was narrower than that summary: the take was driven
only with a valid report, ``report`` was compared only while
``report_valid`` was high, each clock gate was modelled as a clock enable
(which cannot show a gate on the wrong clock edge), and the compare check was
combinational for one entry. The proof that the repository keeps,
``make prove-lane-buffer`` (see *Equivalence proofs*), has none of these
limits. The shift before the select was not reviewed, because it changes no
stage, bypass or loop.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lane pins now pass two multiplexer levels before the offer flop,
       and each pin also loads the second row, where the specification gave
       the pin buffer, the wire and the flop alone within 360 ps.
     - medium
     - The specification gives the multiplexer levels. The lane input paths
       are timed at the slow corner in every trial.
     - lane input slack in each trial's run record; every lane input met
       setup at SS in the sign-off of the routed trial r27
   * - R2
     - Under the power virus every lane reports and every report is taken,
       so the second row's gate opens in every cycle and loads pin data that
       is never read (1,000 loads in 1,000 streaming cycles on one lane,
       against none for the old skid rows).
     - medium
     - Accepted. A take term in the gate's enable would put the late
       ``report_take`` back on the loop that this change shortens. The power
       is reported against release 1.1.
     - power of the routed trial r27 (own 15.15 mW against 13.02 mW); the
       release's power report (open)
   * - R3
     - ``report_take`` now drives about 37 loads per lane (the offer's
       multiplexer selects, the valid bits and ready) against about four.
     - low
     - The timing of the path from the coalescer through ``report_take`` to
       the offer register is read in each trial.
     - lane family in each trial's run record; no lane path is among the
       failing endpoints of r27's sign-off
   * - R4
     - The specification's unit table and flop counts still described the
       input register and skid buffer.
     - low
     - The unit table, the latency table's wording and the lane input
       sentence were updated. The flop count is taken from the netlist.
     - this specification; the scan flop count in the timing report
   * - R5
     - The per-entry compare of the lowest faulting group left a survivor
       in the ``--seed 2`` draw (bit 4 of the staged group stuck at 1 in
       entry 124's copy), because a mutant in one of 128 copies is reached
       only by two faults in that one entry.
     - high
     - Not taken on 2901ea6. A restructuring must be one that the bench's
       runs observe. The bench then gained three or four faults in every
       entry number, which a fault in any one entry's compare fails, and the
       compare was taken in the freeze changes (row F1 below).
     - ``signoff run --only coverage,mutants --seed 2`` on the change; the
       bench's faults in every entry (testbench document, Additions for the
       1.0 GHz grade)
   * - R6
     - Two mutants of the new lane buffer survive (``signoff/pending``):
       ``flush`` stuck at 0 in the ready flop, and the clock inverted at the
       second row's gate. Neither is reached by a locked run.
     - high
     - The bench compares ``lane_ready`` with the held reports in every
       cycle, with flushes into lanes holding 0, 1 and 2 reports, and drives
       every input at its budget, so a register on the wrong edge takes the
       previous cycle's value. Both pending rows were removed.
     - ``signoff run --only coverage,mutants`` with the default draw and
       ``--seed 2`` (both caught by ``+test=fence``); ``make
       prove-lane-buffer`` also fails on both

Review of the freeze changes
----------------------------

Two changes at the cause of the routed trial r27's failing families were
reviewed with the requirements, the specification at 1.000 ns and the change
alone, by working concrete cases cycle by cycle. Each entry now compares the
staged faulting group with its own lowest-group flops, in place of the
coalescer's 128-entry read and compare, which still enables the fault
record's write. Each window slot's shift reads its own register copy of the
head's commit point (``point_copy``), loaded with the same clear and next
value as ``head_point``.

The review proved both changes equal to the RTL before them with Yosys
(``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct``): all 21,338
equivalence cells of the coalescer and allocator together, with every
``lowest`` bit, the record's write enable and every clock gate enable, and
all 492 cells of the commit unit with each copy tied to ``head_point``. A
lockstep simulation of old against new RTL ran four seeds of 201,280 cycles
each, with random starting state, resets in mid-traffic, faults and
flushes, and found no mismatch at the ports, the record writes, the
lowest-group flops or the copies. Each of these checks was seen to fail on a
mutant (the entry's compare removed, the flush left out of the copies'
clear). These proof and simulation files are the review's own and not part
of the repository. The repository keeps its own proofs of both changes (see
*Equivalence proofs*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With two compares, the record and the lowest-group flops could fall
       out of step, and that shows at the ports only with three faulting
       groups in one entry. With the entry's compare removed, faults on
       groups 2, 6 and 4 of one entry (in that order) report vstart of
       group 4 while commit stops at group 2. Every bench run passed on that
       mutant, because no run has more than two faults in an entry.
     - medium
     - The fault run gains three or four faulting groups in every entry
       number, with the lowest group first, in the middle and last.
     - the bench's faults in every entry (testbench document, Additions for
       the 1.0 GHz grade): on the mutant, ``+test=fault`` reports vstart 720
       where 600 is expected for entry 113
   * - F2
     - The copies survive synthesis only because the flow keeps every
       module (``SYNTH_HIERARCHICAL`` with a keep size of 0). Flat synthesis
       merges them back into ``head_point``.
     - low
     - ``vrob_point_copy`` carries ``keep_hierarchy``.
     - four ``vrob_point_copy`` instances with seven flops each in the
       synthesized netlist
   * - F3
     - The micro-architecture still described one commit-point register and
       the old worst path, and the specification's scan flop count was
       release 1.1's.
     - low
     - The documents were updated, with the flop count from the
       synthesized netlist.
     - this review; the specification
   * - F4
     - The new comments did not warn that the entry's compare must stay the
       same as the coalescer's.
     - low
     - The allocator's comment says so.
     - none needed
   * - F5
     - A mutant that turns the entry's compare into ``<=`` differs only
       when one group is reported twice, which the interface makes a
       protocol error, so no legal run can catch it. The coalescer's compare
       had the same property.
     - low
     - If a draw picks it, it is listed as pending with this reason.
     - the three draws of the freeze drew the entry's compare five times
       and caught every one; none drew this mutant

Two timing points were named for the next placed trial: the record's write
enable keeps the 128-entry read and compare into the macro's ``wen_in``, and
the commit point's next value now loads 35 flops in place of seven.

Found after release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The allocator took the older of the head and the release pointer by
       the sign bit of ``head - drain``. The head runs from ``WINDOW_DEPTH``
       entries behind the release pointer to 128 entries ahead of it, and at
       exactly 128 ahead the head was taken for the older, so entries in use
       read ``tail - head`` (0 once all had retired). ``STATUS[7:0]`` read 0
       and the entry that the release pointer still served was given out
       again, losing its remaining old tags and returning the new ones twice.
       Releases 1.0 and 1.1 carry it.
     - high
     - A lead of exactly 128 is the head ahead (7e0a05e). The release unit's
       ``drain - head`` lies in -128 to ``WINDOW_DEPTH`` and its sign bit
       orders that range; the refill and window offsets are 7-bit distances
       within the 128 entries in flight.
     - ``window`` (lap phase); the sign-off's fault
       ``tests/faults/alloc_head_lead_128.patch``

Equivalence proofs
------------------

Three SymbiYosys proofs compare changed RTL with the RTL that it replaces.
Each target runs a k-induction proof with yices and a cover task, prints PASS
only when both complete, and keeps its logs in ``build/formal``. The clock
gates are read from ``rtl/vrob_clock_gate.v`` with a latch model of the kit
cell, and every clock edge is solved. Reset is asserted in the first cycle and
is free afterwards, as are all other inputs, and ``scan_enable`` is held low.
Registers without a reset are not compared in the cycle after a reset edge.
The targets are not part of CI. Each was seen to fail on a bad input: the
flush taken out of the lane buffer's ready, the clock inverted at its second
row's gate, the flush left out of the copies' clear, and the entry's compare
removed from the lowest-group load.

.. list-table::
   :header-rows: 1
   :widths: 22 42 22 14

   * - target
     - proved
     - reference
     - time at one thread
   * - ``make prove-lane-buffer``
     - ``pin_ready``, ``report_valid`` and ``report`` of
       ``rtl/vrob_lane_buffer.v`` equal to release 1.1's for any
       ``report_take``
     - release 1.1's lane buffer (d8d6cfd)
     - 5 s
   * - ``make prove-point-copies``
     - every commit point copy equal to ``head_point``, and every output of
       the commit unit equal, at ``WINDOW_DEPTH`` 4
     - commit unit before the copies (6e43828)
     - 64 s
   * - ``make prove-lowest-per-entry``
     - the ``lowest`` flops of every entry and every output of the allocator
       equal to the coalescer's central compare
     - allocator of 6e43828, with the older pointer taken as in 7e0a05e
     - 15 min

The references are kept under ``formal/`` as copies of the earlier RTL. They
are not design sources. The proofs name internal registers of the design
(``yosys expose``), so a renamed register makes the target fail, not pass.
``WINDOW_DEPTH`` 8 was not proved.
