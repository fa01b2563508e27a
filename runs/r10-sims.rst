r10: scan shift and four-state simulations
==========================================

Both of the project's own simulations were run on commit 1b746eb with the
scripts of ``mk/sim.mk``, in Icarus, with the platform's cell models.

``make scan-shift-sim`` loaded ``3_place.odb`` of run r09, traced every chain
from ``scan_in[i]`` to ``scan_out[i]`` and shifted a pattern through all eight
at 10 ns with ``scan_en`` high. All 8,640 scan flops are on a chain::

    chain   0     1     2     3     4     5     6     7
    flops   1222  1222  1222  1223  1222  1222  1223  84
    clock   core  core  core  core  core  core  core  ring
    result  PASS, 0 mismatches in every chain (about 80 s)

``make fourstate-sim`` started the RTL from X everywhere, applied both resets
at their minimum lengths (30 ns and 20 ns) and checked every control output
at every cycle from the third core cycle (fourth ring cycle) after the resets
fell, through 500 idle cycles and a little traffic with a fault, a flush and
three ring requests: PASS, 6,121 checks, no unknown output.

Each script was seen to fail on a bad input: a netlist with one flop's scan
enable tied low (chain 4 failed), a clock gate's test enable tied low (chains
0 and 1 failed), a cut chain link (tracing failed), a run with no core reset,
and RTL copies with a reset removed from the allocator's tail or the ring
port's pending flag.

Not simulated: scan capture (``scan_en`` low), shift with real delays, the
chains of a routed netlist, and resets other than both together from X.
