r22-release: the clean sign-off of the release commit
======================================================

Run r21 built the release database from 4001638 but failed the rebuilt
check, because the views committed with that commit came from an earlier
database. The views were rewritten from r21's database, and run r22 checks
the result end to end: ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of 94a77e3, at 6 threads with ``VROB_CLOCK_NDR=0``, 01:40 to 05:07,
uninterrupted, followed by ``signoff run signoff/vrob.toml --release -j 6``
in the same checkout with its own output folder. Nothing in the checkout was
changed between the two, and ``git status`` was clean after both.

Verdicts
--------

``make signoff`` ended with ``SIGNOFF PASS`` and exit 0, so every project
check after the sign-off passed too::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  ir           2 of 2 items passed, 1337 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1669 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run on the same database::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, levels, faults

It ran from 05:07 to 05:30, and its record check passed 19 of 19 items
against the committed ``runs/signoff.csv``.

The DRC deck ran on 40 of the die's 200 windows, as the sign-off samples
them.

Repeat of r21
-------------

The nine committed views equalled the rebuilt ones, and the record that r22
wrote (``runs/signoff.csv``) equalled the committed one, which holds r21's
figures. The project's reports of r22 equal those of r21 in ``runs/r21/``
line for line after their title lines: hold classes, power by group and
unit, north band, IR hot spots and the timing summary. The flow therefore
repeats exactly at 6 threads, as r20 repeated r18.

=================================  ===============================
figure (r22 = r21)                 value
=================================  ===============================
setup func SS / TT / FF            +22.1 / +260.7 / +309.9 ps
hold func SS / TT / FF             +11.9 / +9.5 / +4.6 ps
setup shift SS / TT / FF           +521.9 / +693.1 / +783.7 ps
hold shift SS / TT / FF            +7.1 / +5.2 / +4.1 ps
IR drop at the power virus         VDD 1.28%, VSS 1.22%
power, ``+test=workload``          29.24 mW
placed cells, wire                 55,443, 355,021 um
detailed route violations, DRC     0, pass
scan shift, scan capture           8 chains pass; 4 patterns,
                                   34,560 bits, 0 mismatches
four-state simulation              6,121 checks, no unknown output
=================================  ===============================

Not done
--------

* ``make ir-placed`` was not run on r22's database. Its placed database
  equals r21's, whose estimate is in ``runs/r21/ir_placed.txt``.
* The IR map that r22 drew equals ``runs/vrob_ir.png`` byte for byte. The
  layout pictures in ``runs/`` are r21's and were not redrawn.

After the release: capture on one clock
---------------------------------------

The release's ``make scan-capture-sim`` pulsed ``core_clk`` and ``ring_clk``
together at the capture edge. The commit after the release captures on one
clock per pattern, in turn, and checks that every flop of the other clock
unloads its loaded value. Its tracer finds each flop's clock by tracing the
flop's clock pin to its port. ``SCAN_FAULT=clock`` moves the clock pin of one
flop on each clock that reads the other clock's flops. All four runs took
the release database of r22 (seed 1, 4 patterns, about 9 minutes each)::

    pattern 0: captured on core_clk, 744 of 8556 core_clk flops and 0 of 84 ring_clk flops change
    pattern 1: captured on ring_clk, 26 of 84 ring_clk flops and 0 of 8556 core_clk flops change
    PASS, 4 patterns (2 on core_clk, 2 on ring_clk), 34560 bits compared, 0 mismatches

==================  ========================================================
``SCAN_FAULT``      result
==================  ========================================================
(none)              PASS, 0 of 34,560 bits wrong
``chain``           FAIL, 7 of 8 chains, 4,169 bits wrong
``capture``         FAIL, chain 3, 2 bits wrong in the two core_clk patterns
``clock``           FAIL, chains 0 and 7, 5 bits wrong, a ring flop changing
                    under core_clk in pattern 0 and a core flop under
                    ring_clk in pattern 3
==================  ========================================================

The clock fault shows only where the moved flop's input differs from its
loaded value, so another seed can miss one direction in four patterns. The
shift still pulses both clocks, and the cells are still zero-delay.
