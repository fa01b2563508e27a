r03-place-ring-chain: scan port of the ring chain on the wrong clock
====================================================================

The first placement of the full RTL reached global placement (167 s) and
stitched the chains: seven of 1,304 or 1,305 flops on ``core_clk`` and one of
84 on ``ring_clk``. Timing then warned, and setup repair after placement made
no progress on its worst endpoint::

    [WARNING STA-1010] No common period was found between clocks core_clk and ring_clk.
       Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         280* | ... | -698.704 |    -4348.7 |  -195661.7 |   2186 | ring/port/ring_rsp_rdata\[5\]$_SDFF_PP0_/SI

Chain 7 is the ring chain, but the functional SDC gave ``scan_in[7]`` and
``scan_out[7]`` their input and output delays on ``core_clk``, like the other
test pins. The stitch made a path from a ``core_clk`` input to a ``ring_clk``
flop, which OpenSTA timed against the worst edge pair of the two periods. The
run was stopped in the repair step.

The fix gives ``scan_in[7]`` and ``scan_out[7]`` their delays on ``ring_clk``
in both modes, under a comment that chain 7 shifts on ``ring_clk``. The flow
check now also times the design while it reads the SDC, so that a warning
raised during timing, such as ``STA-1010``, fails CI.

===========================  ======================  ============
item                         before                  after (r04)
===========================  ======================  ============
STA-1010 warnings            on every timing update  none
worst endpoint in repair     ring chain SI, -699 ps  window, -197 ps before repair
===========================  ======================  ============
