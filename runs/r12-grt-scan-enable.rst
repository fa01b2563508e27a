r12-grt-scan-enable: clock tree and global route pass, scan enable unbuffered
=============================================================================

With the macro buffers and a hold margin of 5 ps (see r11), the clock tree step
ran in 4 min 42 s. Hold repair found 3,110 endpoints and inserted 4,981
buffers, and the design met setup and hold at both corners. ``make
check-clock-tree`` passed in both modes. Global route with the platform's
layer adjustment of 0.25 on M2 to M7 then gave no overflow::

    [INFO GRT-0096] Final congestion report:
    M2              382914        158279           41.34%             0 /  0 /  0
    M3              536595        211037           39.33%             0 /  0 /  0
    M4              415496        107869           25.96%             0 /  0 /  0
    Total          2346831        531743           22.66%             0 /  0 /  0

and after ORFS's repair on the global routes (254 hold buffers, one cell
resized)::

    global route         slow  setup WNS     3.7 ps TNS        0.0 ps, hold WNS    12.0 ps TNS       0.0 ps
    global route         fast  setup WNS   284.3 ps TNS        0.0 ps, hold WNS     4.3 ps TNS       0.0 ps

Detailed routing was started, and stopped 4 min in for the two findings below.

Scan enable
-----------

A slew check of the tree's database found every SE pin far over the Liberty
limit of 320 ps::

    Pin                                    Limit    Slew   Slack
    alloc/status[10].tag_zero[1]$_DFF_P_/SE  320.00 54023.61 -53703.61 (VIOLATED)

``scan_en`` drove its 8,780 loads straight from the port. The functional
constraints hold it at 0 by case analysis, and a constant net is neither
buffered at the port nor repaired by ``repair_design``, so no stage had built
a tree on it. Global route also warned about it (``GRT-0281 Net scan_en has a
large fanout of 8780 terminals``). In shift mode this breaks the sign-off's
slew check and every path from ``scan_en``.

Run time
--------

The global route step took 22 min 40 s, of which the commands themselves
(pin access 186 s, global route 104 s, repairs 72 s) account for about 7 min.
Most of the rest went to ORFS's metrics report, whose
``report_clock_min_period -include_port_paths`` times the port paths from the
registers that ``-reference_pin`` names once the tree is built.

Fix
---

* ``cts_repair.tcl`` frees ``scan_en`` for its scan window and runs
  ``repair_design`` there, which inserted 337 buffers in that one net. Its
  paths are false while it is free, since it is a constant in every mode.
* ``make route`` and ``make finish`` pass ``SKIP_REPORT_METRICS=1``. The
  hooks write their own timing reports (``cts_timing.txt``,
  ``grt_timing.txt``, ``final_timing.txt``).

=====================================  ==============  ==============
item                                   r12             r13
=====================================  ==============  ==============
max slew violations, shift mode        8,780           0
global route step                      22 min 40 s     4 min 53 s
=====================================  ==============  ==============

The scan enable is a fault of the placed design, and the fix belongs ahead of
placement, where the buffers would be placed with the rest. It sits in the
clock tree step until then.
