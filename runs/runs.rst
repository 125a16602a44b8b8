Runs
====

One row for each run that decided something. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with the
functional SDC, 5% derates, the SRAM derate of 1.4, 25 ps of setup uncertainty and ideal clocks. Placement figures use
wire estimates from placement, and routed figures the flow's own extraction with propagated clocks. Hold is not judged
before the clock tree. Area is standard-cell area without macros
(15,730 um2 of macros come on top).

===== ========= ========== ========= ============ ========== ====== ======== ===== ========= ======================================
run   commit    stage      WNS (ps)  TNS (ps)     hold (ps)  ovfl   DRC      cells area um2  record
===== ========= ========== ========= ============ ========== ====== ======== ===== ========= ======================================
1     d8fd7b3   synthesis  -4.5 est  n/a          n/a        n/a    n/a      80.6k 12,494    `First synthesis and TSI_DEPTH`_
2     d8fd7b3   placement  -62.9     -17,442.7    not run    n/a    n/a      --    --        `First placement`_
3     (a)       placement  -82.3     -14,689.1    not run    n/a    n/a      --    --        `First placement`_
4     ebb6451   placement  +18.2     0.0          not run    n/a    n/a      95.5k 16,478    `First placement`_
5     27be8e0   routed     +7.7      0.0          +6.2 (FF)  0      0        117k  18,681    `First route`_
6     8cf1449   sign-off   +16.5     0.0          -29.5 (b)  0      0        117k  18,681    `Whole sign-off and RTL freeze`_
7a    (c)       routed     n/a       n/a          n/a        0      637      --    --        `Whole sign-off and RTL freeze`_
7b    (c)       routed     n/a       n/a          n/a        0      51       --    --        `Whole sign-off and RTL freeze`_
7     c087a05   sign-off   +15.4     0.0          -33.4 (b)  0      0        117k  17,969    `Whole sign-off and RTL freeze`_
8     5dbed32   sign-off   +16.1     0.0          +5.3       0      0        116k  18,014    `Whole sign-off and RTL freeze`_
9     2f08ab4   sign-off   +22.0     0.0          +2.6       0      0        116k  17,925    `Closure`_
10    5c4b92f   sign-off   +22.0     0.0          +2.6       0      0        116k  17,925    `Release 1.0`_
11    5c4b92f   release    +22.0     0.0          +2.6       0      0        116k  17,925    `Release 1.0`_
12    6a03c24   sign-off   +22.1     0.0          +2.3       0      0        117k  18,000    `Release 1.1`_
13    2f6f743   release    +22.1     0.0          +2.3       0      0        117k  18,000    `Release 1.1`_
14    2c2dbe6   sign-off   +22.1     0.0          +2.3       0      0        117k  18,000    `Release 1.1`_
15    71666b9   sign-off   +22.1     0.0          +2.5       0      0        117k  18,000    `Release 1.2`_
16    ea9a6fd   release    +22.1     0.0          +2.5       0      0        117k  18,000    `Release 1.2`_
17    845d16b   power      n/a       n/a          n/a        n/a    n/a      117k  18,000    `Release 2.0`_
18    91f0299   sign-off   +13.5     0.0          +6.1       0      0        118k  18,128    `Release 2.0`_
19    91f0299   sign-off   +13.5     0.0          +6.1       0      0        118k  18,128    `Release 2.0`_
20    3f4a5c8   release    +13.5     0.0          +6.1       0      0        118k  18,128    `Release 2.0`_
21    ac0f1cc   sign-off   +13.5     0.0          +6.1       0      0        118k  18,128    `Release 2.0`_
22    edb43f7   release    +13.5     0.0          +6.1       0      0        118k  18,128    `Release 2.0`_
23    c5016f6   timing     -60.5     -35,930.0    +6.1       0      0        118k  18,128    `Release 3.0`_
24    2a1fa51   sign-off   +14.3     0.0          +6.5       0      0        131k  19,863    `Release 3.0`_
25    fe1ec1b   release    +14.3     0.0          +6.5       0      0        131k  19,863    `Release 3.0`_
26    e8df74e   sign-off   +3.4      0.0          +6.6       0      0        129k  19,287    `Release 3.0`_
27    0236bd8   release    +3.4      0.0          +6.6       0      0        129k  19,287    `Release 3.0`_
===== ========= ========== ========= ============ ========== ====== ======== ===== ========= ======================================

Cells after placement count taps, tie cells and repair buffers; a dash marks a figure that was not kept.
(a) is a working tree between d8fd7b3 and 08dae31 that held the credit counter and row decode changes but not yet
the queue pointers. (b) is hold in the shift mode at SS; the functional mode met hold. (c) is a working tree at
``TSI_DEPTH`` 18 between 8cf1449 and caa9c5e, on a core of 466.56 by 116.64 um, where global routing took the reserve of 9,409 and 9,550 gcell
edges (against 724 on the larger core) with no overflow. Sign-off rows give the sign-off command's own
extraction and timing at every corner and mode; their cell count is the layout's. The synthesis
slack is the synthesis tool's own layout estimate, and its area is the cell area less the macros. The release row
judges the build of the row above it with the release bars, except run 16, which judges the build that it made itself
from a clean checkout. Run 17 is the power check alone over the third schedule's window, on release 1.2's layout
(328.07 mW). Runs 18 to 20 judge release 2.0's build from one clean checkout; run 18's faults check could not run for
lack of disk space, and run 19 repeated it on the same build. Runs 21 and 22 judge release 2.0's build from a second clean
checkout, once its views were written from OpenROAD's extraction. Run 23 times release 2.0's layout at 640 ps under
release 3.0's limits and constraints (sign-off's slack, power and IR drop checks), the baseline of release 3.0, and
run 24 judges release 3.0's build from a clean checkout, and run 25 with the release bars from a second one. Runs 26
and 27 do the same for release 3.0 with the mended cancel rule, a new layout.

.. _First synthesis and TSI_DEPTH: first_synthesis.rst
.. _First placement: first_placement.rst
.. _First route: first_route.rst
.. _Whole sign-off and RTL freeze: freeze.rst
.. _Closure: closure.rst
.. _Release 1.0: release.rst
.. _Release 1.1: release_1_1.rst
.. _Release 1.2: release_1_2.rst
.. _Release 2.0: release_2_0.rst
.. _Release 3.0: release_3_0.rst
