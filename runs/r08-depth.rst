r08: cell counts at window depths 4 and 8
=========================================

The flow's synthesis (``make synth``, ASAP7 cells at the slow corner,
hierarchy kept) was run twice on commit c50b3c4, once as committed (depth 8)
and once with ``VERILOG_TOP_PARAMS="WINDOW_DEPTH 4"``, to choose the depth that
comes nearest 48,000 instances before scan.

::

    module                   copies    cells   flops  SLVT %   area um2
    vrob (depth 8)                1    55048    9234    16.3     8729.7
    vrob (depth 4)                1    51146    8640    17.2     8222.4
    vrob_window (depth 8)         1    20131    2450    17.6     2284.7
    vrob_window (depth 4)         1    16956    1862    19.0     1867.8
    vrob_commit (depth 8)         1     2371      85    30.1      282.5
    vrob_commit (depth 4)         1     1688      81    37.6      202.6

Depth 4 is 3,146 instances above the estimate and depth 8 is 7,048 above, so
the depth was set to 4. Only the window rows and the commit decision shrink.
The per-entry status of the allocator (14,916 cells) and the refill queue
(13,048) are the same at both depths.

The bench was run at depth 4 with its ``WINDOW_DEPTH`` set to match: all
twelve runs pass, with ``commit_groups_per_cycle`` 8 and
``report_to_release_cycles`` 5, as at depth 8. The core outline was derived
again from the depth-4 area, 181.548 x 90.72 um.
