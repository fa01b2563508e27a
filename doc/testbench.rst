VROB testbench
==============

The testbench ``vrob_tb`` (``tb/vrob_tb.sv``) drives the VROB at its ports
and checks every output in every cycle against the reference model
``vrob_model`` (``tb/vrob_model.sv``). Both are written from the port-level
specification (VROB interface) and look at nothing inside the design. The
design stands once, as ``dut``, with its own parameters. The bench keeps the
head-window depth it assumes in one localparam, ``WINDOW_DEPTH`` (4), which
it passes to the model.

Each run is chosen with ``+test=NAME``. The bench generates all of its
traffic itself, with its own random number generator seeded by ``+seed``
(default 1), so a run draws the same traffic in every simulator. It reads no
file and writes none.

Timing of a cycle
-----------------

The core clock runs at the period given by ``+period_ns`` and the ring clock
at 5.0 ns, with unrelated phases. The sign-off passes the period of the first
clock in ``design.json`` (1.000 ns). Without the plusarg the bench uses
1.111 ns, the period of the 0.9 GHz part. Every input is driven 0.1 ns after
a rising edge of its clock, and every port is sampled 0.1 ns before the next
rising edge, so RTL and netlist runs see the same values. The reset pins are asynchronous. Their edges are placed at least
30 ps away from the edges of both clocks, again so that RTL and netlist
agree.

Both resets are low from time zero for 30 ns, the core reset's minimum,
and the model judges no output before a reset has acted. A netlist run that
starts from a random state is therefore checked only from that point on.

What the model checks
---------------------

In each core cycle the model first judges the outputs, using only the inputs
of earlier cycles, and then takes in the transfers of the cycle: the
accepted dispatch, the accepted lane reports, the store acknowledge and the
flush. The ring side is judged in the same way on ``ring_clk``. Any mismatch
prints a line starting with ``ERROR`` with both cycle numbers and the time.
After eight errors the run stops with ``BENCH FAIL``.

===================================  ==============================================================
port                                 rule checked in every cycle
===================================  ==============================================================
``commit_*``                         Slot 1 is never valid without slot 0. Entries retire in
                                     dispatch order with the dispatched destination and class.
                                     An entry retires only after every group has reported, with no
                                     fault, and never while a precise fault is reported. A fence,
                                     and an ordered store with groups, retires only in slot 0 and
                                     only with the store count at zero. A store retires only with
                                     room in the count. The groups of the retired entries fit eight
                                     groups a cycle over the head and the entry after it.
``release_*``                        Every tag is owed by an entry that was releasable in an
                                     earlier cycle, and each tag comes once. A tag of a discarded
                                     entry is never returned. Tag 0 meets the release bound below.
``scalar_*``                         A fault is raised only for the head, once commit has reached a
                                     faulted group, with entry, pc, vl and vtype as dispatched and
                                     vstart and cause from the lowest faulting group. It is held
                                     until ``scalar_flush`` and is low in the cycle after it. A
                                     faulting store that is counted obeys the count rules. While
                                     ``scalar_valid`` is low, the other scalar outputs keep the
                                     values of the last report since the last core reset.
``dispatch_ready``,                  The entry is 0 after reset, runs in order, wraps at 127, and is
``dispatch_entry``                   the faulting entry after a flush. Ready is never high for an
                                     entry still in use, while ``HOLD`` is set or while
                                     ``scalar_valid`` is high.
``lane_ready``                       High whenever no conflicting report has been accepted since
                                     the lanes were last idle for 16 cycles.
``ring_*``                           One request at a time. A response lasts exactly one ring
                                     cycle and only answers a request in flight. Unknown register
                                     numbers and writes to read-only registers get an error. Read
                                     data is zero for a write or an error. Register values are
                                     checked against the ports (below).
all of them during a reset           ``commit_valid``, ``release_valid``, ``scalar_valid``,
                                     ``dispatch_ready`` and ``lane_ready`` are low from 3 core
                                     cycles after ``core_rst_n`` falls. ``ring_rsp_valid`` and
                                     ``ring_req_ready`` are low from 3 ring cycles after
                                     ``ring_rst_n`` falls. ``ring_req_ready`` is low during a core
                                     reset. A ring request in flight gets an error response when
                                     the core alone is reset, and no response when the ring is.
===================================  ==============================================================

The model also watches for a unit that stops making progress. It fails a run
when the head could retire or report its fault for 64 cycles and has not,
when tags are owed by releasable entries and none is released for 32 cycles,
when ``dispatch_ready`` stays low for more than 9 cycles with the next entry
free and nothing holding it, when a ring request gets no response within 64
ring cycles, and when ``ring_req_ready`` stays low for 8 ring cycles with
nothing in flight. At the end of a run every entry must have retired and
returned all of its tags. A watchdog ends a run that outlives its expected
length by a wide margin.

Release bound
~~~~~~~~~~~~~

The bound of VROB interface, Release bound, is checked for every report that
is the last of its entry, finds the entry and every older one unable to
fault, and finds the entry within ``WINDOW_DEPTH - 1`` entries of the head.
Tag 0 of that entry must then be on the release port at most 7 cycles after
the report was accepted at the lane pins. The bench cannot see which reports
the VROB stalls, so it applies the bound only to reports accepted while no
cycle has had reports for two even entries, two odd entries or two faults
since the lanes were last idle for 16 cycles. The worst case over the run is
printed as ``FIGURE report_to_release_cycles``.

Store count
~~~~~~~~~~~

The model counts a store when its retirement is seen on the commit port, or
when its precise fault is reported with group 0 committed or with a
``vstart`` above 0. The design counts it no later than that. The bench
acknowledges only stores that the model has counted, no earlier than the
cycle after, so every acknowledge meets a count above zero. One case sends an
acknowledge with nothing counted and no store in flight, to check that it is
ignored.

Registers
~~~~~~~~~

``ID`` and ``CONTROL`` are compared exactly. The counters are compared
against the retirements, groups and releases seen at the ports, allowing
for the events that fall between the accepted request and its response,
plus 3 core cycles either side. ``STATUS`` must lie within the range that
the ports allow over the same window, and ``FAULT`` must equal a precise
fault reported in it. A write takes effect no later than its response:
after a ``HOLD`` write has been answered, ``dispatch_ready`` must follow it.

Runs
----

=======================  ==========================================================================
plusargs                 what the run does
=======================  ==========================================================================
``+test=workload``       The power virus and sustained run. One 8-group instruction with two old
                         tags is dispatched every cycle (ALU, load, store). Lanes 0 to 3 report the
                         even entry and lanes 4 to 7 the odd entry in every cycle, with changing
                         entry, group, element and cause, and no fault. Release runs at two tags a
                         cycle and stores are acknowledged as soon as they are counted. The commit
                         rate is measured over 3,600 cycles after a 600-cycle start and must be
                         8.0. The run lasts about 4.7 us.
``+test=long``           64-group instructions with all lanes on one entry, filling all 128
                         entries. The commit rate over 2,048 cycles must be 8.0. Then 33 to 64
                         groups with random lanes, delays, gaps, every tag count and class, and 57
                         to 64 groups with faults.
``+test=short``          1 to 4 groups at one dispatch a cycle, then six bursts of 49 entries
                         behind a stalled head. Each burst must retire two entries in every cycle,
                         with at most two cycles of one.
``+test=random``         Three phases of random traffic: classes 0 to 7, 0 to 64 groups, 0 to 8
                         tags, random report order and delays, lane gaps, faults, late acknowledges
                         and random ring reads.
``+test=conflict``       Eight lanes on eight entries in one cycle, eight lanes on eight even
                         entries, two faulting reports in one cycle (two entries, and one entry),
                         the first two reports of a new entry in consecutive cycles inside and
                         beyond the window, idle lanes whose fields show a clean report of the
                         head's one missing group (each group 0 to 63, even and odd heads), and
                         random traffic with every report at once.
``+test=fault``          Faults at the head and behind it, dispatch into the faulting entry after
                         the flush, a fault in each group 1 to 7 of the entry after the head with
                         both ready in one cycle, the lowest faulting group in either report
                         order, two faulting groups in every entry number in both orders, a flush
                         while older tags are still owed, reports and dispatch in the flush cycle,
                         and random traffic with frequent faults.
``+test=fence``          Acknowledge in the cycle a fence reaches the head, a fault and flush
                         between a committed store and a fence, stores with no groups, a fence with
                         no groups ahead of a store, the store count limit with 70 stores, stores
                         faulting in group 0 above and at element 0 and in group 2, ordered stores,
                         an acknowledge with the count at zero, and random store and fence traffic.
``+test=ring``           Every register after reset, unknown numbers, writes to read-only
                         registers, ``CONTROL`` bits, ``HOLD`` alone and during traffic, counters
                         before and after a wrap, ``STATUS`` and ``FAULT`` with entries held and a
                         fault reported, and random reads during traffic.
``+test=window``         One report that makes a whole window (``WINDOW_DEPTH`` entries) releasable, an even and an
                         odd entry finished in one cycle behind a backlog of tags (both bounds are
                         required to be measured), 300 single instructions into an empty unit,
                         bursts of short multi-tag entries after a head stall, each group from 0 to
                         39 as the only missing report of an entry with up to four more groups
                         (over every entry number), release running ahead of commit with one last
                         report a cycle behind a 64-group head (all eight bounds are required to be
                         measured), reports arriving while entries are read into the window, a
                         report to an entry beyond the window, and a dispatch in each of 16 cycles
                         around the report that makes three entries releasable at once.
``+test=reset_core``     Core reset alone in mid-traffic (four at 30 ns, one at 61 ns), while a
                         precise fault is reported, in each of 14 cycles after a faulting report
                         (``FAULT`` must then read 0), and in every core cycle of a ring transfer.
                         A dispatch and a ring read are offered through every reset and are taken
                         in the first cycle after it.
``+test=reset_ring``     Ring reset alone in mid-traffic (at 20 ns), then at two points of every ring cycle of
                         a transfer, with the next ring request offered through the reset.
``+test=reset_both``     Both resets together for 30 ns at eight random points of random traffic,
                         four of them with a precise fault reported, and at eight points of a ring
                         transfer.
=======================  ==========================================================================

Every run asserts the release bound where it applies and checks everything in
the table above. ``+test=reset_ring`` has no report that meets the conditions
of the bound, so it prints no bound figure.

Figures
-------

Measured with Verilator 5.046 on the RTL of the current checkout:

====================================  ========  =========================
figure                                value     required
====================================  ========  =========================
``commit_groups_per_cycle``           8.000     at least 8.0
``report_to_release_cycles``          5         at most 7, in every run
``long_groups_per_cycle``             8.000     at least 8.0
``short_retirements_per_cycle``       1.960     two a cycle in each burst
====================================  ========  =========================

The twelve runs take about 3 s of wall time together on the RTL in your own
Verilator build, and about 11 s of simulation in the sign-off's bench check.

Mutants
-------

The sign-off mutation check draws 50 mutants from the RTL and runs the twelve
runs on each. On the RTL of release 1.0, 48 were caught and two survived (the
first two below), and the third was proved harmless and replaced when its
proof finished within the time limit. The clock gates added for release 1.1
move the draw. On that RTL, the check run with ``--only coverage,mutants``
caught 47, replaced three that a proof showed to change no output (two gate
enables stuck at 1 and one test enable inverted), and left all three below as
survivors. None of the three changes an output under the inputs that the
specification allows, so no test can catch them:

=============================  ====================================  ==============================================
place                          change                                reason
=============================  ====================================  ==============================================
``rtl/vrob_precise.v``,        ``stop_seen`` is set instead of       The commit unit clears its stop flag at the
line 47                        cleared by a core reset or a flush    same edge, and a flush never lasts two cycles,
                                                                     so ``stop_seen`` is cleared again before the
                                                                     stop flag can rise.
``rtl/vrob_precise.v``,        ``fault_capture`` is not cleared by   It can differ only in the second cycle of a
line 69                        the core reset                        core reset, and ``FAULT`` is cleared by that
                                                                     reset too. Only a core reset shorter than the
                                                                     specification's minimum would show it.
``rtl/vrob_release.v``,        bit 5 of the drain distance from the  Release never runs more than the window depth
line 206                       head is cleared when release steps    ahead of the head, so that bit is set only
                               over one entry                        while the distance is negative, and bit 7
                                                                     keeps it negative. The releasable decision
                                                                     does not change.
=============================  ====================================  ==============================================

The lane buffer of the 1.0 GHz grade adds two survivors, listed in
``signoff/pending`` with the test that each needs. With the default draw, the
clock inverted at the second row's gate (``link[*].buffer/behind_gate``)
survives: the row then loads the pins at the falling edge, and since it is
read only in cycles in which it does not load and every input is driven
0.1 ns after the rising edge, no RTL run can show it. With ``--seed 2``,
``flush`` stuck at 0 in the ready flop survives: ``lane_ready`` then rises one
cycle later after a flush that found a report held, and no run checks
``lane_ready`` in that cycle. Both draws passed the bars (two of 30 and three
of 20 in control logic with the default draw, two and two with
``--seed 2``).

Running one run
---------------

From the repository root, build the bench with the RTL and a simulation model
of the kit's clock-gate cell ``ICGx1_ASAP7_75t_L`` (sign-off brings its own,
so the repository keeps none), then run it with the same plusargs as the
sign-off:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module vrob_tb \
       tb/*.sv rtl/*.v rtl/macros/*.v ICG_MODEL.v -Mdir build/tb/obj
   build/tb/obj/Vvrob_tb +test=fence +period_ns=1.000

The last line is ``BENCH PASS`` or ``BENCH FAIL``. To follow the model, add
``+trace_from=N +trace_to=M``, which prints every dispatch, report,
retirement, release, fault and flush between those core cycles.

Tolerances
----------

Where the specification states no number, the bench uses the weakest check
that it supports:

===============================================  ===================================
case                                             bench
===============================================  ===================================
``dispatch_ready``, ``lane_ready`` low after     from 3 core cycles after the fall
``core_rst_n`` falls
``ring_req_ready`` low during a core reset       from 3 core and 4 ring cycles after
                                                 the fall
error response for a request hit by a core       required for responses later than 3
reset                                            core and 4 ring cycles after the fall
response during a ring reset                     accepted up to 3 ring cycles after
                                                 the fall
effect of a write dropped by a ring reset        either value, until read or rewritten
``dispatch_ready`` after an entry is freed       within 9 cycles
entries in use in ``STATUS``                     between the entries in flight and the
                                                 entries not yet free
register values                                  3 core cycles either side of the
                                                 request
acknowledge of a store                           not before the cycle after the store
                                                 is seen counted
===============================================  ===================================

What is not checked
-------------------

Commit, fault report and release latency are not bounded beyond the release
bound and the watchdogs above, and the order of tags within the release port
is free. The bench does not check an ordered store with no groups against the
store count, because the specification does not say whether it waits. The
reserved bits of ``STATUS`` and ``FAULT`` and ``scan_out`` are not read,
since ``scan_out`` differs between RTL and netlist. Output fields other than
the scalar fields are not judged while their valid bit is low. Protocol errors
of the senders (a second report of a group, a report of a discarded entry after
the flush) are never driven, so the behaviour that the specification leaves
undefined is not exercised.
