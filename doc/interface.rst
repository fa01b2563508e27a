VROB interface
==============

The VROB sits between rename and the eight vector lanes of one vector core.
Rename dispatches one instruction per cycle into one of 128 entries, the lanes
report completed element groups, and the VROB retires instructions in program
order, returns old physical tags to rename and reports precise faults to the
scalar core. This page gives everything that is visible at the ports and in the
control registers, so that you can verify the block from it alone.

All ports are on ``core_clk`` except the ring control port, which is on
``ring_clk``. The block is built for a 1.000 ns core clock (1.0 GHz) and also
serves the 0.9 GHz part at 1.111 ns, with the same port budgets in ps. Every
input is sampled, and every output changes, at the rising edge of its clock. A
transfer on a valid/ready link takes place in a cycle in which both valid and
ready are high at the rising edge. Until an offer is accepted, its sender may
withdraw or change it.

Parameters
----------

=====================  =======  ==============================================
name                   value    meaning
=====================  =======  ==============================================
entries                128      instructions in flight, entry number 7 bits
groups per entry       0 to 64  element groups of one instruction
lanes                  8        completion links
old tags per entry     0 to 8   physical tags, 8 bits each
``WINDOW_DEPTH``       4        head-window entries (see the specification)
store count limit      63       stores counted and not yet acknowledged
=====================  =======  ==============================================

Ports
-----

Widths are in bits. Vectors of several lanes or slots hold lane or slot ``i``
in bits ``[w*i+w-1 : w*i]``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ================================================
port                dir  width  description
==================  ===  =====  ================================================
``core_clk``        in   1      core clock, 1.000 ns
``core_rst_n``      in   1      core reset, asserted low, asynchronous at the pin
``ring_clk``        in   1      ring port clock, 5.0 ns, asynchronous to core_clk
``ring_rst_n``      in   1      ring reset, asserted low, asynchronous at the pin
``scan_en``         in   1      scan shift enable, low in functional mode
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs (low in the RTL, stitched in the layout)
==================  ===  =====  ================================================

Dispatch from rename
~~~~~~~~~~~~~~~~~~~~

======================  ===  =====  ============================================
port                    dir  width  description
======================  ===  =====  ============================================
``dispatch_valid``      in   1      an instruction is offered
``dispatch_ready``      out  1      the VROB accepts it in this cycle
``dispatch_entry``      out  7      entry given to the instruction accepted in this cycle
``dispatch_pc``         in   48     program counter
``dispatch_vl``         in   13     vector length in elements, 0 to 4096
``dispatch_vtype``      in   8      vector type
``dispatch_groups``     in   7      element groups, 0 to 64
``dispatch_dest``       in   8      destination physical tag, returned at commit
``dispatch_class``      in   3      instruction class, see below
``dispatch_tag_count``  in   4      old physical tags to return, 0 to 8
``dispatch_old_tags``   in   64     old physical tags, tag ``k`` in bits ``[8k+7:8k]``
======================  ===  =====  ============================================

``dispatch_entry`` is valid in every cycle in which ``dispatch_ready`` is high.
Entries are given in order, 0 after reset, and wrap from 127 to 0. Only tags
``0`` to ``dispatch_tag_count - 1`` are valid.

=====  ==================  ====================================================
class  name                ordering
=====  ==================  ====================================================
0      ``CLASS_ALU``       none
1      ``CLASS_LOAD``      none
2      ``CLASS_STORE``     counted, see Stores and fences
3      ``CLASS_ORDERED``   ordered store: counted, and waits like a fence
4      ``CLASS_FENCE``     waits for every older store to be acknowledged
5-7    reserved            treated as ``CLASS_ALU``
=====  ==================  ====================================================

Lane completion
~~~~~~~~~~~~~~~

Each of the eight lanes has its own link. All fields are per lane.

==================  ===  =======  ==============================================
port                dir  width    description
==================  ===  =======  ==============================================
``lane_valid``      in   8 x 1    a report is offered
``lane_ready``      out  8 x 1    the VROB accepts it (driven from a register)
``lane_entry``      in   8 x 7    entry of the instruction
``lane_group``      in   8 x 6    element group, below the entry's group count
``lane_fault``      in   8 x 1    the group faulted
``lane_element``    in   8 x 12   first faulting element (absolute element index)
``lane_cause``      in   8 x 8    fault cause
==================  ===  =======  ==============================================

``lane_element`` and ``lane_cause`` are read only with ``lane_fault`` high.
Because ``lane_ready`` is registered, a lane sees it low at the earliest one
cycle after the VROB has decided to stall it. Each lane link has a two-entry
skid buffer behind the pins for the reports accepted meanwhile.

Commit and release to rename
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ================================================
port                dir  width  description
==================  ===  =====  ================================================
``commit_valid``    out  2 x 1  slot ``i`` retires an instruction
``commit_entry``    out  2 x 7  its entry
``commit_dest``     out  2 x 8  its destination physical tag
``commit_class``    out  2 x 3  its class, as dispatched
``release_valid``   out  2 x 1  slot ``i`` returns an old physical tag
``release_tag``     out  2 x 8  the tag
==================  ===  =====  ================================================

Rename always accepts both ports. In a cycle with two retirements, slot 0 holds
the older one, and slot 1 is never valid without slot 0. The two release slots
are independent.

Store acknowledge
~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
port                 dir  width  description
===================  ===  =====  ===============================================
``store_ack_valid``  in   1      the memory unit has performed the oldest counted store
===================  ===  =====  ===============================================

Scalar core
~~~~~~~~~~~

==================  ===  =====  ================================================
port                dir  width  description
==================  ===  =====  ================================================
``scalar_valid``    out  1      a precise fault is reported, held until the flush
``scalar_entry``    out  7      entry of the faulting instruction
``scalar_pc``       out  48     its program counter
``scalar_vl``       out  13     its vector length
``scalar_vtype``    out  8      its vector type
``scalar_vstart``   out  12     first faulting element of its lowest faulting group
``scalar_cause``    out  8      cause from that group's report
``scalar_flush``    in   1      discard the faulting instruction and every younger one
==================  ===  =====  ================================================

While ``scalar_valid`` is low, the other scalar outputs keep the values of the
last report, which are undefined after a core reset until the next report.

Ring control port
~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
port                 dir  width  description
===================  ===  =====  ===============================================
``ring_req_valid``   in   1      a request is offered
``ring_req_ready``   out  1      the VROB accepts it
``ring_req_write``   in   1      1 for a write, 0 for a read
``ring_req_addr``    in   6      register number
``ring_req_wdata``   in   32     write data
``ring_rsp_valid``   out  1      a response, for exactly one ``ring_clk`` cycle
``ring_rsp_error``   out  1      the request failed, see Control registers
``ring_rsp_rdata``   out  32     read data, zero for a write or an error
===================  ===  =====  ===============================================

The requester always accepts a response. ``ring_req_ready`` is low from the
cycle of an accepted request until the cycle after its response, in which it
is high again unless a reset holds it low, so one request at a time is in
flight. The response comes at most 8 ring cycles
after the request is accepted.

Pin order
---------

The ports that face rename and the lane channel share the north edge, in the
order of those neighbours' facing edges. Listed from west to east, rename's
edge takes the west 40% of the north edge:

#. ``dispatch_valid``, ``dispatch_ready``, ``dispatch_entry[0:6]``
#. ``dispatch_class[0:2]``, ``dispatch_groups[0:6]``, ``dispatch_vl[0:12]``,
   ``dispatch_vtype[0:7]``, ``dispatch_pc[0:47]``, ``dispatch_dest[0:7]``
#. ``dispatch_tag_count[0:3]``, ``dispatch_old_tags[0:63]``
#. commit slot 0 then slot 1, each ``commit_valid``, ``commit_entry``,
   ``commit_dest``, ``commit_class``, low bit first
#. release slot 0 then slot 1, each ``release_valid``, ``release_tag``, low
   bit first

The lane channel's edge takes the rest, lane 0 at the west and lane 7 at the
east. Each lane's pins stand together in the order ``lane_valid``,
``lane_ready``, ``lane_entry``, ``lane_group``, ``lane_fault``,
``lane_element``, ``lane_cause``, low bit first.

The 508 north pins are dispatch 164, commit 38, release 18 and lanes 288. The
narrow interfaces are on the south edge, from west to east: the ring port,
``ring_clk`` and ``ring_rst_n``, the scalar core port, ``store_ack_valid``,
``core_rst_n``, ``core_clk`` at the centre, then ``scan_en``, ``scan_in`` and
``scan_out``.

Normal operation
----------------

Dispatch
~~~~~~~~

An instruction is accepted when ``dispatch_valid`` and ``dispatch_ready`` are
both high, and it takes the entry shown on ``dispatch_entry`` in that cycle.
``dispatch_ready`` is low while the core reset is applied, while the ``HOLD``
bit of ``CONTROL`` is set, while a precise fault is reported, for at most 8
cycles after ``scalar_flush``, and while no entry is free. A ring reset alone
does not hold it. An entry is free again once it and every older entry have
retired and returned all their old tags, or once its instruction has been
discarded by a flush. Entries are given in order, so only the entry at the
tail matters, and ``dispatch_ready`` rises at most 9 cycles after that entry
is free. While entries are free and nothing else holds it, the VROB accepts
one instruction in every cycle.

Lane reports
~~~~~~~~~~~~

A lane may report a group of an entry from the cycle after the dispatch of
that entry was accepted. Each group below the entry's group count is reported
exactly once, by any lane and in any order. A report with ``lane_fault`` high
is the group's report: the group is then done and faulted. A report to an entry
that is not in flight, a second report of a group, or a report of a group at or
above the group count is a protocol error, and the outcome is undefined.

In each cycle the VROB takes reports for at most one even and one odd entry,
and at most one faulting report. Reports of the same entry from several lanes
in one cycle are merged. When lanes report more entries than that, the VROB
takes the reports of the lanes that it chooses, and stalls the others in their
skid buffers. The choice rotates over the lanes, so every accepted report is
taken within 16 cycles.

Commit and retirement
~~~~~~~~~~~~~~~~~~~~~

Entries are handled in dispatch order. The oldest entry in flight is the head.
A group of an entry commits once it is done and not faulted, every lower group
of the entry has committed, every older entry has committed that group (or has
fewer groups) and can no longer fault, and every older fence or ordered store
has been allowed to commit. An entry can no longer fault once all its groups
have been reported and none faulted; an entry with no groups can never fault.

At most eight groups commit in a cycle, over the head and the entry after it.
An entry retires in the cycle in which its last group commits, or, with no
groups, in the cycle in which it could commit a group. An entry with no groups
needs no group slot, so it retires beside a retiring head even when the head
commits eight groups. Retirement is shown on
the commit port two slots wide: a 64-group instruction retires eight cycles
after the previous one at the earliest, and instructions of up to four groups
retire two per cycle.

Every dispatched instruction that is not discarded by a flush retires exactly
once, in dispatch order, with the ``dispatch_dest`` and ``dispatch_class`` that
it was dispatched with.

Release of old tags
~~~~~~~~~~~~~~~~~~~

An entry is releasable when it and every older entry in flight can no longer
fault and it lies within ``WINDOW_DEPTH`` entries of the head (the head itself
and the ``WINDOW_DEPTH - 1`` entries after it). Its old tags are
then returned on the release port, each exactly once, at most two per cycle.
A retired entry is releasable. The tags of a discarded entry are never
returned. The order among tags is free, except for the bound below.

Release bound. A report makes entry E releasable when it is the last report of
E, E can then no longer fault, and E is releasable in the cycle in which the
report takes effect. For every report that makes an entry with at least one old
tag releasable, and that is not stalled, the entry's tag 0 is on the release
port at most 7 cycles after the cycle in which the report is accepted at the
lane pins (0 cycles meaning the same cycle). Each cycle at most two entries,
one even and one odd, are made releasable by reports, and each gets a release
slot for its tag 0. A report to an entry more than ``WINDOW_DEPTH - 1`` entries
behind the head makes no entry releasable: the entry becomes releasable when
the head comes near, and its tags then wait for the free slots.

Stores and fences
~~~~~~~~~~~~~~~~~

The VROB keeps a count of stores that the memory unit has still to
acknowledge. A store (``CLASS_STORE`` or ``CLASS_ORDERED``) is counted once, in
the cycle in which its group 0 commits, or, if it faults in group 0 with a
``vstart`` above 0, in the cycle in which the precise fault is reported. A store
with no groups, or that faults in group 0 at element 0, is never counted. The
memory unit performs the elements below ``vstart`` of a store that faults, and
acknowledges exactly the counted stores, one per ``store_ack_valid``, in program
order. An acknowledge with the count at zero is ignored. A flush never changes
the count.

A fence retires only as the head, and only while the count is zero. An
ordered store with no groups waits in the same way. An ordered
store commits its group 0 only as the head and only while the count is zero;
if it faults in group 0 with a ``vstart`` above 0, its precise fault is
reported only while the count is zero. A fence's own precise fault is
reported whatever the count. No group of a younger entry commits
while an older fence or ordered store waits.

The count never exceeds 63. A store's group 0 does not commit, and the precise
fault of a store that would be counted is not reported, while the count has no
room for it.

Faults and flush
~~~~~~~~~~~~~~~~

When commit reaches a faulted group of the head, with every lower group
committed, the VROB raises ``scalar_valid`` with the head's entry, pc, vl and
vtype as dispatched, and
``vstart`` and cause from the report of the entry's lowest faulting group.
Elements of the instruction below ``vstart`` count as performed. The report is
held, and nothing commits, until ``scalar_flush`` is high.

``scalar_flush`` is legal only while ``scalar_valid`` is high, for one cycle.
It discards the faulting entry and every younger entry. ``scalar_valid`` falls
in the next cycle. Reports accepted for discarded entries are dropped, and the
lanes send no report for a discarded entry after the flush cycle. Every lane's
``lane_ready`` is high in the second cycle after the flush cycle. Older entries
have retired, and their remaining old tags are still returned. The next
instruction accepted after the flush takes the faulting entry's number.

Control registers
-----------------

The ring port reads and writes 32-bit registers by number. Counters wrap, and a
write sets them to the written value.

======  ==============  ====  ===================================================
number  name            type  contents
======  ==============  ====  ===================================================
0       ``ID``          RO    ``0x56524F42``
1       ``CONTROL``     RW    bit 0 ``HOLD``: hold ``dispatch_ready`` low; other bits read 0
2       ``STATUS``      RO    [7:0] entries in use, from the oldest entry that is not free to the tail. Entries leave the count in order, at most two a cycle, apart from those discarded by a flush. [13:8] store count, [16] fault reported
3       ``RETIRED``     RW    instructions retired
4       ``GROUPS``      RW    groups committed
5       ``RELEASED``    RW    old tags released
6       ``FAULT``       RO    last precise fault: [11:0] vstart, [19:12] cause, [26:20] entry
======  ==============  ====  ===================================================

A read or write of any other number, and a write to an RO register, returns an
error response and changes nothing. ``CONTROL`` resets to 0, the counters and
``FAULT`` to 0. A write takes effect before its response is sent, and a read
returns a value sampled after the request was accepted and before the
response. A read is taken at one core clock edge between the acceptance and
the response, and it can miss the events of the two core cycles before that
edge.

Resets
------

Each reset pin is synchronized in its own clock domain and then used
synchronously. A reset of one domain alone resets the logic of that domain,
including its half of the ring crossing. The other domain sees it through a
synchronized in-reset bit and returns its own half of the crossing to idle.

============  =============================================  ==================
reset         what it clears                                 minimum length
============  =============================================  ==================
core_rst_n    every entry, the store count, the window,      30 ns: 30 core_clk
              the pipelines, ``CONTROL`` and the counters    and 6 ring_clk cycles
ring_rst_n    the ring port's request, response and          20 ns: 4 ring_clk
              handshake state                                and 20 core_clk cycles
============  =============================================  ==================

While a reset is applied and until its domain has left reset, no port accepts
a transfer behind it. ``dispatch_ready`` and ``lane_ready`` are low from at
most 3 core cycles after ``core_rst_n`` falls. ``ring_req_ready`` is low from
at most 4 ring cycles after ``ring_rst_n`` falls, and from at most 3 core
cycles plus 4 ring cycles after ``core_rst_n`` falls. Outputs
``commit_valid``, ``release_valid`` and ``scalar_valid`` are low from at most 3
core cycles after ``core_rst_n`` falls until after it rises, and ``ring_rsp_valid`` is low
from at most 4 ring cycles after ``ring_rst_n`` falls until after it rises. After
``core_rst_n`` rises, ``dispatch_ready`` and ``lane_ready`` rise within 8 core
cycles; after either reset rises, ``ring_req_ready`` rises within 8 ring cycles.
A transfer offered in the first cycle after a reset ends is held by its sender
until it is accepted, and is then handled normally.

A core reset alone discards every instruction in flight, their tags and the
store count. A ring request that is accepted and not yet answered 3 core
cycles plus 4 ring cycles after ``core_rst_n`` falls gets an error response,
unless ``ring_rst_n`` is asserted too, and ``ring_req_ready`` stays low until the core has left reset. A ring
reset alone drops a request in flight without a response, and the core side
of the crossing returns to idle. A write dropped so may or may
not have taken effect, and a request answered with an error because of a core
reset may have been performed before the reset cleared the registers.

The core reset must last until the ring half has seen the core's in-reset bit
and lowered ``ring_req_ready``. The pin is sampled by the first flop of the
reset synchronizer, the second flop raises the core reset, and the in-reset
register follows one core cycle later. The in-reset bit then passes the two
flops of the ring half's synchronizer, and ``ring_req_ready`` falls one ring
cycle after that. With one more cycle of each clock for an edge that a first
flop fails to capture, the path takes at most four core and four ring cycles,
4 x 1.000 + 4 x 5.0 = 24.0 ns (24.4 ns at 1.111 ns). The minimum of 30 ns is
kept, and it leaves more than a ring cycle in hand at either core clock.

Where requests meet
-------------------

=======================================  ======================================
case                                     outcome
=======================================  ======================================
reports of one entry from several lanes  merged into one write, all taken
in one cycle
reports of more than one even or odd     one even and one odd entry taken, the
entry in one cycle                       other lanes stalled, order free
two faulting reports in one cycle        one taken, the other lane stalled
report to an entry while its row is      the report is kept; the group is done
read into the window
first two reports of a new entry in      both groups are done; the second does
consecutive cycles                       not overwrite the first
faults in two groups of one entry        the lower group's element and cause
                                         are reported, whatever the order
store acknowledge in the cycle in which  the acknowledge counts; the fence
a fence reaches the head                 retires in a later cycle
``scalar_flush`` and ``dispatch_valid``  no dispatch is accepted while
in one cycle                             ``scalar_valid`` is high
report and flush in one cycle            a report to a discarded entry is
                                         dropped
two retirements and a store count at     at most the room left is used; the
the limit                                younger store waits
ring request and a core reset            error response, unless the ring is
                                         reset too
ring request and a ring reset            no response
ring write of ``HOLD`` and a dispatch    dispatches accepted before the write
in flight                                takes effect complete normally
=======================================  ======================================
