r11-cts-hold: hold repair ran out of buffers after the first clock tree
=======================================================================

The first clock tree was built on the placed database of r09 with the new hooks
(``cts_setup.tcl``, ``cts_repair.tcl``), a BUFx12 tree on M5 wire estimates and
``HOLD_SLACK_MARGIN = 20``. The macros' clock pins were taken off before the
tree and then connected to the nearest ungated leaf net of the register tree.
The tree itself took 2 min. Hold repair in ``POST_CTS_TCL`` stopped the step::

    [INFO RSZ-0046] Found 8658 endpoints with hold violations.
        final |       0 |   10794 |            0 |    +8.6% |  -6.089 | -221.678 | window/refill/bank[0].flight_done[40]$_SDFFCE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10794 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before repair the design met setup (slow corner +37.5 ps) and missed hold by
55.7 ps at the slow and 35.9 ps at the fast corner, with 1,761 endpoints below
zero. The 20 ps margin raised that to 8,658.

Diagnosis
---------

The database saved before repair (``CTS_SNAPSHOTS``) was timed at both corners,
with the macro buffers of the fix below, and the endpoints below 20 ps of hold
slack were sorted by pin:

==================  ==========  ==============  ==============
endpoint            below 0 ps  0 to 20 ps      total
==================  ==========  ==============  ==============
SI of a scan flop   1,082       6,612           7,694
D of a flop         436         58              494
macro input         181         180             361
==================  ==========  ==============  ==============

Most scan hops (QN into the next SI, a few um of wire) have 0 to 20 ps of hold
slack at the fast corner, so the margin alone asked for a buffer on each.

The macros were also clocked late. Each clock pin of a register file loads
25 fF, and a macro has two, so a macro weighs as much as two leaves of flops.
Hung on a leaf net, it slowed that leaf and was reached 29 ps after the leaf
buffer's output:

===============================  ===============  ==================
fast corner                      macros on leaf   own macro buffer
===============================  ===============  ==================
register clock pins, mean        167.6 ps         167.6 ps
register clock pins, 95%         176.5 ps         176.5 ps
macro clock pins                 185.0-197.8 ps   176.7-185.0 ps
===============================  ===============  ==================

Fix
---

* ``cts_repair.tcl`` now gives each macro its own BUFx12 beside the channel,
  driven from the input net of the nearest ungated leaf buffer, so the macro
  is a sibling of that leaf and is clocked level with the flops beside it.
* ``HOLD_SLACK_MARGIN`` is 5 ps. Hold is repaired again on the global routes,
  and the final report reads the extracted parasitics per corner.

Not checked on this run: routing, and the slew of the clock tree.
