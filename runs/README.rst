Runs
====

Each run that decided something has a record of its own. Timing is at the slow
corner with 30 ps of setup uncertainty and 5% OCV, with ideal clocks up to
placement and with the built tree after it. Hold is at the worse of the two
corners. Cell area and instances count standard cells without fill, decap
and taps; utilization adds the macros and divides by the core. Overflow is
global placement's final density overflow for placed runs, and global route's
overflow for routed ones. DRC is the detailed router's violation count.

==========================  ==========  ==========================  =============  ========  =========  ========  ========  ===  =========  =========  ===========
run                         date        commit                      stage reached  WNS (ps)  TNS (ps)   hold      overflow  DRC  cell area  instances  utilization
==========================  ==========  ==========================  =============  ========  =========  ========  ========  ===  =========  =========  ===========
`r01-synth`_                2026-12-24  3ea1085 + uncommitted       synthesis      \-        \-         \-        \-        \-   7,505      63,652     \-
`r02-floorplan`_            2026-12-24  3ea1085 + uncommitted       2_4 (failed)   \-        \-         \-        \-        \-   \-         \-         \-
`r03-place-ring-chain`_     2026-12-24  3ea1085 + uncommitted       3_4 (stopped)  -698.7    \-         \-        \-        \-   \-         \-         \-
`r04-place`_                2026-12-24  3ea1085 + uncommitted       3_5            -101.9    -162,753   -14.2     0.100     \-   7,562      56,750     50.9%
`r05-ci`_                   2026-12-24  3ea1085 + uncommitted       3_3            \-        \-         \-        0.098     \-   7,568      56,568     54.0%
`r06-place`_                2026-12-24  3ea1085 + uncommitted       3_5            +17.4     0          -15.1     0.161     \-   7,377      54,630     52.9%
`r07-ci-clean`_             2026-12-24  3ea1085 + uncommitted       3_3            \-        \-         \-        0.099     \-   \-         \-         \-
`r08-depth`_                2026-12-24  c50b3c4                     synthesis      \-        \-         \-        \-        \-   6,204      51,146     \-
`r09-place-depth4`_         2026-12-24  41d622f                     3_5            +76.8     0          -14.4     0.099     \-   6,719      49,564     53.3%
`r10-sims`_                 2026-12-24  1b746eb                     simulation     \-        \-         \-        \-        \-   \-         \-         \-
`r11-cts-hold`_             2026-12-24  1297265 + uncommitted       4_1 (failed)   +37.5     0          -55.7     \-        \-   \-         \-         \-
`r12-grt-scan-enable`_      2026-12-24  1297265 + uncommitted       5_2 (stopped)  +3.7      0          +4.3      0         \-   7,450      56,782     57.7%
`r13-route`_                2026-12-24  1297265 + uncommitted       6 (GDS)        +19.2     0          -2.4      0         0    7,590      57,174     58.6%
`r13-signoff-trial`_        2026-12-24  1297265 + uncommitted       6 (GDS)        +19.2     0          -0.3      0         0    7,590      57,174     59.0%
`r14-route-ties`_           2026-12-24  dc4d895 + uncommitted       6 (GDS)        +15.6     0          -3.7      0         0    7,765      59,626     59.7%
`r15-ir-sources`_           2026-12-24  ed4f036 + uncommitted       IR on r14      \-        \-         \-        \-        \-   \-         \-         \-
`r16-clean-signoff`_        2026-12-24  96344ff                     6 (GDS)        +13.8     0          +1.9      0         0    7,822      60,199     54.6%
`r17-signoff`_              2026-12-24  e84dfe4                     6 + ECO (GDS)  +13.8     0          +4.3      0         0    7,823      60,208     54.6%
`r18-closure`_              2026-12-24  6b84930                     6 + ECO (GDS)  +23.0     0          +4.0      0         0    7,479      55,443     52.3%
r19 (in r18's record)       2026-12-24  e0c0892                     5_2 (stopped)  \-        \-         \-        0         \-   \-         \-         \-
`r20 (in r21's record)`_    2026-12-24  9a59bac                     6 + ECO (GDS)  +23.0     0          +4.0      0         0    7,479      55,443     52.3%
`r21-release`_              2026-12-24  4001638                     6 + ECO (GDS)  +22.1     0          +4.6      0         0    7,479      55,443     52.3%
`r22-release`_              2026-12-25  94a77e3                     6 + ECO (GDS)  +22.1     0          +4.6      0         0    7,479      55,443     52.3%
`r23-power`_                2026-12-25  602f9b2                     6 + ECO (GDS)  +21.1     0          +5.2      0         0    7,369      54,406     51.7%
`r24-release`_              2026-12-25  d8d6cfd                     6 + ECO (GDS)  +21.1     0          +5.2      0         0    7,369      54,406     51.7%
`r25-baseline`_             2026-12-25  d8d6cfd at 1000 ps          timing only    -89.9     -58,894    \-        \-        \-   \-         \-         \-
`r26-trials`_               2026-12-25  2901ea6 + margin (C4)       5_1 (trials)   +0.1      0          +9.3      0         \-   \-         \-         \-
`r27-routed-trial`_         2026-12-25  258e668 (trial C4)          6 + ECO (GDS)  -6.1      -21.9      +5.3      0         0    7,387      55,784     52.2%
`r28-ir-scaled`_            2026-12-25  d8d6cfd (macros x1.111)     IR on r24      \-        \-         \-        \-        \-   \-         \-         \-
`r29-long-wires`_           2026-12-25  2901ea6 (trial C)           5_1 (trials)   +2.4      0          +7.4      0         \-   \-         \-         \-
`r30-useful-skew`_          2026-12-25  2901ea6 (trial B)           5_1 (trials)   -27.3     \-         \-        0         \-   \-         \-         \-
`r31-freeze-trials`_        2026-12-26  ae46d24 (trial D1)          5_1 (trials)   +26.0     0          +9.6      0         \-   \-         57,305     \-
`r32-eco-margin`_           2026-12-26  r27 + eco.tcl of 7901c01    ECO on r27     +13.7     0          +5.2      \-        0    \-         \-         \-
`r33-routed-freeze`_        2026-12-26  7901c01 (trial D1)          6 + ECO (GDS)  +16.6     0          +4.6      0         0    7,532      57,326     52.6%
`r34-release`_              2026-12-26  7e0a05e, ECO of 1dcc050     6 + ECO (GDS)  +16.5     0          +4.9      0         0    7,539      57,371     52.6%
==========================  ==========  ==========================  =============  ========  =========  ========  ========  ===  =========  =========  ===========

.. _r01-synth: r01-synth.rst
.. _r02-floorplan: r02-floorplan.rst
.. _r03-place-ring-chain: r03-place-ring-chain.rst
.. _r04-place: r04-place.rst
.. _r05-ci: r05-ci.rst
.. _r06-place: r06-place.rst
.. _r07-ci-clean: r07-ci-clean.rst
.. _r08-depth: r08-depth.rst
.. _r09-place-depth4: r09-place-depth4.rst
.. _r10-sims: r10-sims.rst
.. _r11-cts-hold: r11-cts-hold.rst
.. _r12-grt-scan-enable: r12-grt-scan-enable.rst
.. _r13-route: r13-route.rst
.. _r13-signoff-trial: r13-signoff-trial.rst
.. _r14-route-ties: r14-route-ties.rst
.. _r15-ir-sources: r15-ir-sources.rst
.. _r16-clean-signoff: r16-clean-signoff.rst
.. _r17-signoff: r17-signoff.rst
.. _r18-closure: r18-closure.rst
.. _r20 (in r21's record): r21-release.rst
.. _r21-release: r21-release.rst
.. _r22-release: r22-release.rst
.. _r23-power: r23-power.rst
.. _r24-release: r24-release.rst
.. _r25-baseline: r25-baseline.rst
.. _r26-trials: r26-trials.rst
.. _r27-routed-trial: r27-routed-trial.rst
.. _r28-ir-scaled: r28-ir-scaled.rst
.. _r29-long-wires: r29-long-wires.rst
.. _r30-useful-skew: r30-useful-skew.rst
.. _r31-freeze-trials: r31-freeze-trials.rst
.. _r32-eco-margin: r32-eco-margin.rst
.. _r33-routed-freeze: r33-routed-freeze.rst
.. _r34-release: r34-release.rst

The placed design of r09 is shown in ``vrob_placed.png``, with the units in
OpenROAD's highlight colours and the macro row along the south edge. The
routed design of r24, release 1.1, is shown in ``vrob_routed.png``, with the
signal wires on M2 to M7 and the supply nets hidden, and its static IR map at
the power virus in ``vrob_ir.png``. ``vrob_placed_ir.png`` is the IR estimate of r21's placed
design, ``r18/vrob_ir.png`` the map of r18 with the old mesh and
``r15-ir-map-r14.png`` the map of the r15 experiment. The utilization of r18
to r21 is the floorplan check's; earlier rows from r16 on give the sign-off's
figure with taps. ``r18/`` holds the report excerpts of r18: hold buffers by
class (and of r17's flow), power by group and unit, the north band, the IR hot
spots, the timing summary and the worst paths. ``r21/`` holds the grid
variants, the placed-design estimate and the same reports of r21.
``r22/`` holds the power reports of the release database under the power
virus and under the long test, the baseline of release 1.1. ``r23/`` holds
the same reports of r23, its routed picture and its IR map.
``r24/`` holds the same reports of r24, release 1.1, and the power report
under the long test on r23b's equal database. ``signoff.csv`` holds the figures of r24, which
equal those of r23's second ECO with the Vt swap (r23b in r23's record).
