r01-synth: first synthesis of the full RTL
==========================================

The first RTL that elaborated was synthesized with the flow's settings
(hierarchical, slow corner, LVT then SLVT, empty adder map, ``-noabc``) by
``make synth``. Yosys took 2 min 11 s on one thread. The cell count by module,
one copy each with its submodules, from ``flow/cell_count.py``:

=======================  ======  ======  =====  ======  ========
module                   copies  cells   flops  SLVT %  area um2
=======================  ======  ======  =====  ======  ========
vrob (all)               1       63,652  9,213  20.9    9,523.7
vrob_window              1       19,860  2,502  28.2    2,308.1
vrob_refill (in window)  1       12,787  1,254  28.7    1,398.7
vrob_alloc               1       14,841  5,181  8.2     2,183.3
vrob_release             1       10,906  79     16.6    1,015.9
vrob_commit              1       7,356   54     27.6    694.0
vrob_coalesce            1       5,081   183    17.3    518.1
vrob_ring                1       1,397   246    21.6    181.1
vrob_lane_buffer         8       422     107    28.9    64.0
vrob_precise             1       444     101    37.8    56.1
vrob_order               1       79      7      64.6    9.9
vrob_clock_gate          143     1       0      0.0     0.3
=======================  ======  ======  =====  ======  ========

The block is 33% over the planned 48,000 instances before scan. The window
(with its refill queue) and the allocator's per-entry status (5,181 flops, for
128 entries) are the largest units. The cell area without the macros was
7,505 um2, and 8,177 um2 after the scan swap (+672 um2), against the plan's
6,500 um2.

This synthesis set the first core, 194.4 x 97.2 um (3600 sites by 360 rows),
for 54% utilization. The RTL changed within the hour (57,142 cells,
6,894 um2), so the core was derived again in r04.
