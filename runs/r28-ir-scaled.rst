r28-ir-scaled: static IR with the macro estimates at 1.0 GHz
============================================================

The sign-off charges each macro the specification's locked estimate (1.2 mW
a 64x64, 2.0 mW a 128x64, 12.8 mW in all), which are full-rate figures of
the 0.9 GHz part. This run gives, as the project's own estimate, the static
drop at the power virus with those estimates scaled to 1.0 GHz (x 1.111,
14.22 mW in all), and the current through the vias of the macro row's grid.
No 1.0 GHz database exists yet, so the run uses release 1.1's routed ECO
database (run r24, ``eco/6_final.odb``) with the power that r24's sign-off
gave each cell in ``+test=workload`` at 1.111 ns. Only the macros are
scaled.

``make ir-scaled`` runs ``scripts/ir_placed.tcl`` with OpenROAD's
``analyze_power_grid`` and its current output, then draws the map. It was run
with ``IR_MACRO_SCALE=1`` and ``1.111`` at 2 threads, about 5 minutes each.
The script now takes its feed points from the ``[power]`` sources of
``signoff/vrob.toml`` as 1.5 um squares, the same as the sign-off's ir
script, where it used to derive them from the grid script as 1.6 um squares.

Drop
----

At scale 1 the script gives the sign-off's figures exactly (VDD 1.08%,
7.57 mV; VSS 1.17%, 8.19 mV), and no pin voltage differs from the sign-off's
voltage files by more than 3 uV.

======  =============  ================  ===========================  =====================
rail    scale 1        scale 1.111       scale 1.111 at 1.25 x virus  aim / limit at virus
======  =============  ================  ===========================  =====================
VDD     1.081%         1.112%, 7.79 mV   1.39%                        1.6% / 2.4%
VSS     1.170%         1.221%, 8.55 mV   1.53%                        1.6% / 2.4%
======  =============  ================  ===========================  =====================

The worst node of each rail lies in the macro row: on VDD an OR2x2 in the
channel 2.3 um west of ``bank[1].done_bank`` (156.98, 17.55 um), on VSS the
read-clock buffer beside ``payload_high`` (38.45, 19.98 um). If every cell's
power also rose by 1.111, the drop would be at most 1.20% and 1.30%, which is
arithmetic and was not run.

Macro grid vias
---------------

Each macro is fed through two-cut vias from its M4 rails to the M5 straps
(V4) and bar vias from M5 to M6 (V5, which the LEF rates at 8 cuts each). A
128x64 macro passes 2.857 mA at scale 1 and 3.174 mA at scale 1.111, so
3.57 and 3.97 mA at 1.25 times the virus, as the specification gives. The
ASAP7 technology LEF has no ``DCCURRENTDENSITY`` or ``ACCURRENTDENSITY``, so
the kit gives no limit to judge against, and the currents and drops are
listed for the reader to compare. The worst vias of the row are both on
``payload_high`` (VDD):

==============================  ===================  =====================  =========================
worst via                       0.9 GHz (scale 1)    1.0 GHz (scale 1.111)  1.0 GHz at 1.25 x virus
==============================  ===================  =====================  =========================
V4, per cut                     57.9 uA              63.4 uA                79.2 uA
V4, drop across the via         0.68 mV              0.75 mV                0.93 mV
V5, per bar cut                 187.9 uA             205.2 uA               256.5 uA
V5, drop across the via         0.28 mV              0.30 mV                0.38 mV
==============================  ===================  =====================  =========================

The drop from the M6 above a macro to its pin is at most 1.59 mV at scale 1
and 1.75 mV (0.25% of 0.7 V) at scale 1.111. The solver writes voltages only
at instance pins, so that figure is the smallest sum of current times
resistance from the pin up through the macro's grid, which equals the true
difference along the path the current takes and bounds it elsewhere (the
script prints the worst misfit, 54 uV). ``runs/r28/`` has the per-macro
tables of vias, cuts, currents and drops at both scales.

What was not run
----------------

The cells were not timed or simulated at 1.000 ns, and the sign-off's own ir
check was not run at scale 1.111, since its macro estimate is locked. No
current-density judgement was made, because the kit gives no limit. The
script was seen to fail on a scale that is not a positive number and on a
missing instance power file. ``make ir-placed`` was run once after the change
on r24's ``base/3_place.odb`` (0.84% VDD, 0.90% VSS), with no earlier run on
the same input to compare with.
