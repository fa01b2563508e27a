r02-floorplan: scan swap, macro row and grid bring-up
=====================================================

The first floorplans of the full RTL stopped three times before the power grid
was built. Each stop was mended before the next run.

Exceptions lost in the scan swap
--------------------------------

Macro placement could not read the SDC that the floorplan step had written::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 1414 STA-0562

``write_sdc`` had written ``set_max_delay -from`` with an empty list. OpenROAD
cannot swap a master for one with other pins (``ODB-0045 Failed(termSize) to
swap``), so ``scan_swap.tcl`` destroys each flop and creates the SDFH under the
same name. The constraints in memory still held the old instances and pins, and
the crossing exceptions, which name the synchronizers' first stages and the
held registers, were left with nothing in them. The swap now clears OpenSTA's
constraints and reads ``1_synth.sdc`` again, and the floorplan SDC keeps every
exception.

Reset pins without an input delay
---------------------------------

The floorplan's own ``check_setup`` reported::

    Warning: There are 2 input ports missing set_input_delay.
    Warning: There are 2 unconstrained endpoints.
      core_reset_sync/first$_DFF_P_/D
      ring_reset_sync/first$_DFF_P_/D

A ``set_max_delay`` from a port that has no input delay is timed by
``report_checks`` but counted as unconstrained by ``check_setup``. The reset
pins now have an input delay on their own clock (610 ps in functional mode)
besides the bound and the hold exception. The early sign-off run notes them
as timed by ``set_max_delay`` alone.

Macro overlap
-------------

::

    [ERROR MPL-0041] Couldn't place bank\[0\].fault_bank/regfile. Found overlap with other macros: bank\[0\].done_bank/regfile.

The macro width (8.36 um) is not a whole number of sites (0.054 um), and each
macro was snapped to the site grid on its own. Now only the west macro of a
pair is snapped, and the east one is placed exactly at its edge, so the pairs
abut.

Grid script
-----------

``bumps.tcl`` failed twice on Tcl errors (``double`` used as a command, and a
nested ``dict lappend``). The grid itself was built and checked by hand in a
separate session before the flow ran it: every VDD and VSS shape connected
(``PSM-0040``), M7 straps only over the macro pairs, 144 V6 arrays on each net
with a 78 nm cut pitch, and 190 (VDD) and 200 (VSS) V8 arrays with 114 nm. ``check_power_grid`` without
``-floorplanning`` fails on a floorplan or a global placement, because the
cells are not yet on the rails (``PSM-0039``, ``PSM-0069``), so the flow's
check uses that flag and checks the supply pins itself.

===============================  ===================  ===========================
item                             before               after
===============================  ===================  ===========================
exceptions in 2_1_floorplan.sdc  4 of 5 bounds empty  all named as in the source
check_setup at floorplan         2 warnings           none
macro placement                  MPL-0041             8 macros, pairs abut
floorplan stage time             did not finish       3 min, most in ORFS repair
===============================  ===================  ===========================
