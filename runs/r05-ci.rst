r05-ci: the CI flow on the resized core
=======================================

``make flow-ci`` ran synthesis through global placement on the core of
188.622 x 94.5 um, then the flow checks, in 7 min 30 s at 8 threads
(floorplan 84 s, global placement 187 s, the checks 30 s). The RTL had changed
again: 9,231 flops. Global placement ended at an overflow of 0.098, with 144
routing tiles (0.25%) over capacity in its congestion estimate.

The flow checks passed in both modes::

    check constraints: 0 warnings reading and timing vrob_func.sdc
    check setup: 0 warnings
    check unconstrained endpoints: 0
    check macros: 8 macros
    check supply pins: 0 unconnected
    check power grid VDD: connected

The floorplan check passed all 24 items, among them::

    pass  utilization: 54.0% (cells 7568 um2, macros 2060 um2, core 17825 um2), target 54% within 3 points
    pass  pin channels: 17.01, 29.23, 29.23, 29.23, 17.03 um; rows beside them at least 14 um
    pass  scan chains: lengths 1306 1307 1307 1306 1307 1307 1307 84, ...
    info  SLVT share: 7835 of 56568 cells, 13.9%

``signoff run signoff/vrob.toml --early`` on the same database took 80 s and
gave ``SIGNOFF PARTIAL`` with lock, placement (taps), constrained, exceptions
and sdc passed: 39,194 timed endpoints, 22 exceptions covering 676 endpoints,
and the longest ``set_max_delay`` 1.111 ns. It notes that the reset pins are
timed by ``set_max_delay`` alone, and that the design's flow SDC list names the
shift SDC, which the main mode does not list.

Both checks were also seen to fail on bad inputs, which were made from the r04
placed database and are not part of the flow:

* a copy with one macro turned to MX, two north pins swapped and one SI pin
  disconnected gave 7 failed items (orientation, row, pin side, north order,
  chains, chain cover, and the utilization of the old core);
* a copy of the functional SDC with a port name that does not exist and the
  commit and release output delays removed gave ``STA-0366``, two
  ``check_setup`` warnings (56 outputs without a delay, 56 unconstrained
  endpoints), and 34 supply pins off the grid (the repair buffers of r04, before
  the repair hook connected them).

Note that ``report_checks -unconstrained`` formed no unconstrained group for
outputs without a delay; ``check_setup`` is the part of the check that found
them.
