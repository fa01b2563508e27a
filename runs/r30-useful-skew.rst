r30-useful-skew: delaying early capture branches after the tree
===============================================================

Run r25 showed release 1.1's gated branches clocked well before the
registers that launch into them at 1.000 ns (the coalescer stage 72 ps
before the lane buffers, the window rows about 50 ps before the head
pointer). ``flow/useful_skew.tcl`` delays such branches after the tree is
built (``VROB_USEFUL_SKEW=1``, ``doc/flow.rst``, Useful skew). It was run
standalone on two trees and in the flow's tree step on the new RTL, then
through global route. Nothing was routed in detail.

Standalone, with placement parasitics at SS and FF:

=====================================  ========================  ========================
tree and figure                        before                    after
=====================================  ========================  ========================
release 1.1 at 1000 ps, setup at SS    -100.9 ps, TNS -15.0 ns   -76.1 ps, TNS -1.4 ns
the same, hold at FF                   +2.9 ps                   -29.8 ps, 314 endpoints
the same, port registers from mean     42.1 ps                   32.9 ps
new RTL (trial B), setup at SS         +10.7 ps                  +24.3 ps (3 branches)
the same, hold at FF                   +4.6 ps                   -8.1 ps, 5 endpoints
=====================================  ========================  ========================

Release 1.1's tree is r24's ``4_cts.odb``, where the step delayed 110
branches in three rounds.

In the flow, on the new RTL (tree step, then global route):

================================================  =========  =========
figure                                            off        on
================================================  =========  =========
setup at SS after the tree's repair               +10.7 ps   +24.3 ps
hold buffers, tree step / global route            2,608/967  2,525/960
setup at SS after global route                    -23.8 ps   -27.3 ps
worst register-to-register path at global route   +6.7 ps    +2.9 ps
endpoints within 10 / 20 / 30 ps at global route  4/5/10     2/12/26
================================================  =========  =========

The worst endpoint at global route in both is the fault-record macro's write
enable (``fault_records/regfile/wen_in``), launched from
``coalesce/stage_fault_entry``, which the step cannot move, since macros are
left alone. With the delays in place, the repair after the tree leaves more
paths near zero, and global route takes them below. On run r26's trial C4 the
step found one branch to delay and setup after the tree's repair fell from
+6.1 to +3.9 ps (trial C5). The step is therefore off.

What was not run
----------------

No detailed route, sign-off, clock-tree check or shift-mode timing was run
with the step. Its guards were seen to fail on a database with no tree ("0
leaf buffers, so it is not built") and with no SDC read ("no setup slack at
any register or gate"). The buffers it inserts take the load's hierarchy in
their names, so the clock buffer count of ``flow/cts_repair.tcl`` misses them.
