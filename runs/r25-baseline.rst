r25-baseline: release 1.1 timed at 1.000 ns
============================================

Run r25 times the routed database of release 1.1 (run r24, commit d8d6cfd)
with ``core_clk`` at 1000 ps, at the SS corner in func mode, as the sign-off
times it. It is the starting point of the 1.0 GHz grade and builds nothing.
The inputs are those of r24's sign-off: the exported layout
``build/signoff/vrob/layout/final.odb`` (r24's ECO database
``eco/6_final.odb``), its extracted ``parasitics/SS.spef``, the SS Liberty
of the three Vt flavours with the sign-off's copies of the sequential
libraries, and the macro Liberty of ``make macro-libs``, which equals r24's.
The constraints are ``flow/vrob_func.sdc`` with one change, the period of
``create_clock -name core_clk`` from 1111 to 1000. The SDC is otherwise
unchanged, so its ``set_max_delay 1111`` bounds on the reset pins and the
ring crossings stay at 1111 ps.

The run was ``make timing-families`` with ``FAMILY_SIGNOFF`` set to r24's
sign-off folder, once with ``FAMILY_PERIOD_PS=1111`` and once with the
default of 1000, at 4 threads. Each took between 1.5 and 2 minutes, and a
second pair of runs gave byte-identical reports. The full reports are in
``runs/r25/``.

Reproducing the sign-off
------------------------

At 1111 ps the script reads the same worst setup slack as r24's sign-off,
+21.1 ps at ``link[4].buffer/first_gate/gate/ENA`` (the sign-off's
``setup.rpt`` gives 0.0211 ns, its slack list 0.021086 ns). Every one of the
18,446 setup endpoints of the sign-off's slack list has the same slack in
this run to within 0.001 ps.

Setup at 1000 ps
----------------

======================================  ==========
figure                                  value
======================================  ==========
WNS                                     -89.9 ps
TNS                                     -58,893.5 ps
failing endpoints                       1,420
endpoints timed                         18,446
endpoints below -50 ps                  661
endpoints below -100 ps                 0
worst ``path delay`` bound (1111 ps)    +107.0 ps
======================================  ==========

Every failing endpoint is a ``core_clk`` to ``core_clk`` path. No path
between ``ring_clk`` and ``core_clk`` is timed outside the exceptions,
although the two periods now have a common multiple (5000 ps).

==============  =======  ========  ===========
end unit        failing  WNS (ps)  TNS (ps)
==============  =======  ========  ===========
allocator       785      -78.6     -32,534.8
head window     441      -80.8     -16,621.2
coalescer       155      -83.2     -8,160.4
commit          25       -80.6     -980.0
lane buffers    12       -89.9     -511.0
ordering        2        -50.4     -86.1
==============  =======  ========  ===========

=============  ============  =======  ========  ===========
start unit     end unit      failing  WNS (ps)  TNS (ps)
=============  ============  =======  ========  ===========
lane buffers   lane buffers  12       -89.9     -511.0
lane buffers   coalescer     155      -83.2     -8,160.4
commit         head window   441      -80.8     -16,621.2
commit         commit        25       -80.6     -980.0
coalescer      allocator     742      -78.6     -32,193.9
commit         ordering      2        -50.4     -86.1
lane buffers   allocator     39       -27.1     -314.6
precise merge  allocator     2        -15.1     -16.5
release        allocator     2        -5.2      -9.9
=============  ============  =======  ========  ===========

Path families
-------------

A family holds the failing endpoints whose worst path has the same start and
end register once the indices and the synthesis suffix are dropped
(``link[1].buffer/skid_count[1]$_SDFF_PP0_`` becomes
``link[*].buffer/skid_count[*]``). The 1,420 failing endpoints fall into 28
families, which is fine enough to keep, and into 13 groups by the module path
alone. Families are ranked by their worst slack. The three families with the
largest TNS below the first five are listed too, because family 7 alone holds
742 endpoints and more than half of the TNS.

====  =============================  ============================================  =========  ======  ===========
rank  start                          end                                           endpoints  WNS     TNS
====  =============================  ============================================  =========  ======  ===========
1     link[*].buffer/skid_count[*]   link[*].buffer/first_gate/gate                8          -89.9   -499.4
2     link[*].buffer/skid_count[*]   coalesce/stage_done[*]                        119        -83.2   -5,800.3
3     link[*].buffer/skid_count[*]   coalesce/stage_whole[*]                       2          -81.4   -161.5
4     commit/head[*]                 window/row[*].row_gate/gate                   4          -80.8   -297.1
5     commit/head_select[*]          commit/stop                                   1          -80.6   -80.6
7     coalesce/stage_fault_entry[*]  alloc/status[*].lowest[*]                     742        -78.6   -32,193.9
11    commit/head[*]                 window/row[*].fault[*]                        246        -75.6   -9,227.9
14    commit/head[*]                 window/row[*].done[*]                         176        -69.9   -6,449.4
====  =============================  ============================================  =========  ======  ===========

The worst path of each family, in ps. Stages count the cells of the data path
with the launching register. Skew is the capture clock latency less the
launch latency, so a negative skew is time lost. CRPR is the pessimism
credit. No path uses an RVT cell.

====  ======  ======  =====  =====  =========  ======  =======  ======  ====
rank  slack   stages  cell   wire   SLVT/LVT   launch  capture  skew    CRPR
====  ======  ======  =====  =====  =========  ======  =======  ======  ====
1     -89.9   18      869.0  43.5   14/4       308.6   198.6    -110.0  0.0
2     -83.2   15      891.1  58.3   6/9        308.6   236.0    -72.6   0.0
3     -81.4   16      923.3  33.0   3/13       310.0   234.5    -75.5   0.0
4     -80.8   14      766.1  51.8   2/12       314.9   137.5    -177.4  0.0
5     -80.6   16      889.1  119.6  5/11       318.2   291.9    -26.3   23.6
7     -78.6   22      905.7  106.4  2/20       272.0   252.2    -19.8   8.2
11    -75.6   15      860.9  110.8  1/14       314.5   265.7    -48.8   0.0
14    -69.9   16      893.3  73.3   1/15       314.5   264.4    -50.1   0.0
====  ======  ======  =====  =====  =========  ======  =======  ======  ====

Families 1 to 3 are the lane skid loop that r18 already named. The skid count
of one lane (``link[1].buffer/skid_count[1]``, fanout 9, then a NAND2 with
fanout 28) sets the lane's report (``report[61]``), the coalescer merges it
with the other lanes, and the take signal (``report_take[4]``) returns to
another lane's load enable (``first_load``) and its clock gate. The path is
mostly SLVT already, and the gate's clock arrives 110 ps before the launch
flop's, so the loop must be shortened in the RTL or the gate's clock moved
later. A register in this loop would delay the stall at the lane by a cycle,
which the interface does not allow (design review of the 1.0 GHz plan, fault
G2).

Families 4, 11 and 14 start at the head pointer (``commit/head``), which
drives the window refill's load selects (``window/load_entry``,
``window/load_valid``) into the window rows. Family 4 ends at a row's clock
gate, whose clock is 177 ps earlier than the head pointer's. Families 11 and
14 end at the row flops and lose about 50 ps of skew. Their cells are almost
all LVT.

Family 5 runs from ``commit/head_select`` through an INVx5 with fanout 42
and a BUFx6f with fanout 48 to ``commit/stop``, with 119.6 ps of wire.

Family 7 starts at the coalescer's staged fault entry and ends at the
lowest faulting group held for each allocator status entry. Its 22 stages are
20 LVT and 2 SLVT cells. The entry number is buffered three times (fanout 5,
41 and 99) into a selection and a chain of three MAJx2 cells, which reads as
the compare against the stored lowest group, and the result leaves the
coalescer as ``record_write_enable`` (fanout 6) and loads the entry's
``lowest`` field in the allocator. It loses only 19.8 ps of skew, so the time
is in the logic and its fanout.

First lines of the worst paths
------------------------------

``runs/r25/timing_families_SS_1000_worst_paths.txt`` has each path in full,
with a table of its cells. The lines below start at the launching register's
clock pin, and the net lines are left out.

Family 1::

    Startpoint: link[1].buffer/skid_count[1]$_SDFF_PP0_
    Endpoint: link[4].buffer/first_gate/gate
              (rising clock gating-check end-point clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    17.5    0.4  308.6 ^ link[1].buffer/skid_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         9   10.9  111.7  114.0  422.5 v link[1].buffer/skid_count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   111.8    2.0  424.5 v link[1].buffer/_368_/A (NAND2x2_ASAP7_75t_SL)
        28   24.7  154.6   92.5  517.0 ^ link[1].buffer/_368_/Y (NAND2x2_ASAP7_75t_SL)
                   155.0    4.5  521.4 ^ link[1].buffer/_382_/B (NAND2x1_ASAP7_75t_L)
         1    0.7   35.3   13.7  535.1 v link[1].buffer/_382_/Y (NAND2x1_ASAP7_75t_L)
                    35.3    0.1  535.2 v link[1].buffer/_383_/B (OA21x2_ASAP7_75t_SL)
        13   19.7   93.3   43.8  579.0 v link[1].buffer/_383_/Y (OA21x2_ASAP7_75t_SL)
                   112.9   23.7  602.7 v coalesce/_4567_/A (INVx1_ASAP7_75t_SL)

Family 2::

    Startpoint: link[1].buffer/skid_count[1]$_SDFF_PP0_
    Endpoint: coalesce/stage_done[56]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                    17.5    0.4  308.6 ^ link[1].buffer/skid_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         9   10.9  111.7  114.0  422.5 v link[1].buffer/skid_count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   111.8    2.0  424.5 v link[1].buffer/_368_/A (NAND2x2_ASAP7_75t_SL)
        28   24.7  154.6   92.5  517.0 ^ link[1].buffer/_368_/Y (NAND2x2_ASAP7_75t_SL)
                   155.0    4.5  521.5 ^ link[1].buffer/_383_/A2 (OA21x2_ASAP7_75t_SL)
        13   19.8  119.8   65.7  587.2 ^ link[1].buffer/_383_/Y (OA21x2_ASAP7_75t_SL)
                   135.7   23.8  611.0 ^ coalesce/_4567_/A (INVx1_ASAP7_75t_SL)

Family 3::

    Startpoint: link[2].buffer/skid_count[1]$_SDFF_PP0_
    Endpoint: coalesce/stage_whole[0]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                    18.9    1.0  310.0 ^ link[2].buffer/skid_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         9   10.6  110.2  112.7  422.6 v link[2].buffer/skid_count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   110.3    2.3  424.9 v link[2].buffer/_368_/A (NAND2x2_ASAP7_75t_SL)
        16   13.9  102.2   68.0  492.9 ^ link[2].buffer/_368_/Y (NAND2x2_ASAP7_75t_SL)
                   102.3    1.5  494.4 ^ link[2].buffer/_383_/A2 (OA21x2_ASAP7_75t_L)
        15   19.2  127.8   84.3  578.6 ^ link[2].buffer/_383_/Y (OA21x2_ASAP7_75t_L)

Family 4::

    Startpoint: commit/head[0]$_SDFFE_PP0P_
    Endpoint: window/row[3].row_gate/gate
              (rising clock gating-check end-point clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    20.1    0.8  314.9 ^ commit/head[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   31.1   66.1  381.0 ^ commit/head[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    31.1    0.1  381.1 ^ place5468/A (BUFx2_ASAP7_75t_L)
         7   19.4  127.6   68.3  449.3 ^ place5468/Y (BUFx2_ASAP7_75t_L)
                   128.1    5.5  454.8 ^ commit/_1599_/A (INVx4_ASAP7_75t_L)
        16   29.7  103.9   59.4  514.3 v commit/_1599_/Y (INVx4_ASAP7_75t_L)
                   117.2   20.4  534.7 v window/refill/_15506_/B (OR2x2_ASAP7_75t_L)

Family 5::

    Startpoint: commit/head_select[3]$_SDFFE_PP0P_
    Endpoint: commit/stop$_SDFF_PP0_
    Fanout    Cap   Slew  Delay   Time   Description
                    20.9    0.9  318.2 ^ commit/head_select[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    4.9   71.9   88.9  407.1 ^ commit/head_select[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    71.9    0.3  407.4 ^ commit/_1675_/A (INVx5_ASAP7_75t_SL)
        42   41.5   93.8   34.4  441.8 v commit/_1675_/Y (INVx5_ASAP7_75t_SL)
                   142.8   38.5  480.3 v commit/place5092/A (BUFx6f_ASAP7_75t_L)
        48   46.1   82.2   61.8  542.1 v commit/place5092/Y (BUFx6f_ASAP7_75t_L)
                   156.4   47.1  589.2 v commit/_1845_/A1 (AOI22x1_ASAP7_75t_L)

Family 7::

    Startpoint: coalesce/stage_fault_entry[0]$_DFF_P_
    Endpoint: alloc/status[36].lowest[3]$_SDFFE_PP0P_
    Fanout    Cap   Slew  Delay   Time   Description
                    21.2    1.1  272.0 ^ coalesce/stage_fault_entry[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.7   46.7   75.8  347.8 ^ coalesce/stage_fault_entry[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    46.7    0.2  348.0 ^ coalesce/place5178/A (BUFx6f_ASAP7_75t_L)
         5   22.4   55.7   34.6  382.6 ^ coalesce/place5178/Y (BUFx6f_ASAP7_75t_L)
                    55.8    1.8  384.3 ^ coalesce/place5152/A (BUFx6f_ASAP7_75t_L)
        41   46.7  108.6   54.2  438.6 ^ coalesce/place5152/Y (BUFx6f_ASAP7_75t_L)
                   141.4   33.0  471.6 ^ coalesce/place5151/A (BUFx10_ASAP7_75t_L)
        99   82.7  123.7   68.8  540.4 ^ coalesce/place5151/Y (BUFx10_ASAP7_75t_L)

What was not run
----------------

Only setup in func mode at SS was timed. Hold, the TT and FF corners and
shift mode were not timed at 1000 ps, and neither were the slew,
capacitance and pulse-width checks. The ``path delay`` bounds were left at
1111 ps as the SDC has them. If they follow the clock to 1000 ps, their
worst path (``core_rst_n`` into ``core_reset_sync``, +107.0 ps) would read
about -4.0 ps, which is arithmetic on this run and was not timed.

The scripts stop with a message and a non-zero exit on a missing database,
SPEF or Liberty file, on a line of the path report that they cannot read,
and on a name whose unit prefix is not in the power report's unit table.
