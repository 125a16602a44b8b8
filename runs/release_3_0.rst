Release 3.0
===========

Release 3.0 is the 1.5625 GHz speed grade of release 2.0: ``clk`` at 640 ps with release 2.0's function, cycle
counts, ports, outline, macro and pin places and SRAM clock gating, revision 0x30. Run 23 is the baseline, release
2.0's layout under release 3.0's limits and constraints. The working builds below chose the design, and runs 24 and
25 are release 3.0's sign-off runs from one clean checkout on an empty build.

===== ================================================= ============================= ===========================
run   command                                           time (eight threads)          verdict
===== ================================================= ============================= ===========================
23    ``signoff run signoff/nts_speed_grade_baseline``  22 min, on the working build  SIGNOFF FAIL: power and ir
      ``.toml --only slack,power,ir -j 4``              of release 2.0 (MD5           passed (265.66 mW), slack
                                                        fc356938...), commit c5016f6  failed (-60.5 ps)
24    ``make signoff THREADS=8 SIGNOFF_JOBS=8``         132 min, 17:23 to 19:36 UTC   SIGNOFF PASS, 30 passed,
      ``SIGNOFF_FLAGS=--record``, clean checkout at     (sign-off 92 min)             record written; every own
      2a1fa51, empty build                                                            check passed, exit 0
25    ``make signoff THREADS=8 SIGNOFF_JOBS=8``         sign-off 92 min, 19:07 to     SIGNOFF PASS, 31 passed,
      ``SIGNOFF_FLAGS=--release``, second clean         20:33 UTC; 131 min in all     nothing open, record
      checkout at fe1ec1b, empty build                                                compared; every own check
                                                                                      passed, exit 0
===== ================================================= ============================= ===========================

Run 24 built release 3.0's synthesis, layout and views from the clean checkout in under 6 minutes, to the working
build's DEF (MD5 d3cc31b35ae75c2afc43e4b3ac2f124e), and its rebuilt check found the views byte for byte equal to the
committed ones. It ended in SIGNOFF PASS with 30 checks passed and wrote release 3.0's 20 record figures to
``runs/signoff.csv`` (excerpt ``runs/signoff/run24.rst``). The sign-off's routing check, whose audit of the
constraints took 85 minutes, was the longest part. The own checks that followed passed: the empty queue bench at
three depths and its four mutants, the credit monitor and the input unit's lockstep bench with its broken copy
caught, scan-shift, xcheck, check-layout with 216 spare groups and port hold on sign-off's extraction, output
reading (every group meets with the opposite reference), capture timing (setup +79.4 ps at SS, hold +6.5 ps at FF),
the read-back of the views (every group within 3.1 ps), the abstract against release 2.0's, and the SRAM clock duty
of both layouts. ``make layout-md5`` rebuilt releases 1.0 to 2.0 to their MD5s, release 2.0's DEF among them, and ``make
signoff`` exited 0 after 132 minutes.

Run 25 ran ``make signoff`` with ``--release`` from a second clean checkout on an empty build, at commit fe1ec1b,
whose changes since 2a1fa51 are documents, the picture and sample fix targets and run 24's record, none of them a
layout input. It rebuilt the same DEF and views, and ended in SIGNOFF PASS with 31 checks passed and nothing open,
the record compared with run 24's (``runs/signoff/run25.rst``, equal to run 24's excerpt but for its title and the
record row). Every own check then passed with run 24's figures, ``make layout-md5`` rebuilt releases 1.0 to 2.0 to their MD5s
in the new build, and ``make signoff`` exited 0 after 131 minutes. Release 3.0 is commit fe1ec1b.

Baseline
--------

Run 23 timed release 2.0's routed layout with release 3.0's constraints (``constraints/nts_speed_grade_func.sdc``,
640 ps) on sign-off's extraction. Setup at SS fails on 2,259 of 51,776 endpoints (6 of them port outputs), by -60.5
ps at worst and -35.93 ns in all; hold keeps +6.1 ps at FF. 31% of the misses are under 10 ps, 59% between 10 and 30
ps and 9% over 30 ps. By the endpoint's unit (``scripts/slack_classes.py`` on ``timing/func/SS/sta.tsv``):

========================================= ========== =========== ==========
endpoints                                 failing    worst (ps)  TNS (ns)
========================================= ========== =========== ==========
credit counters and ``available`` flags   1,215      -60.5       -22.87
queue SRAM read address                   63         -57.1       -1.74
blocked flags                             147        -49.3       -1.85
table read-back stage and slot RAM data   17         -43.4       -0.32
tx words from the interchange             51         -39.9       -0.48
arbiters                                  43         -33.9       -0.59
input queue state                         190        -30.6       -1.80
column words and sources                  509        -30.4       -6.05
other core registers                      17         -28.6       -0.20
port outputs (``link15_tx_word``)         6          -11.2       -0.03
queue SRAM gate                           1          -4.2        0.00
========================================= ========== =========== ==========

The worst paths::

    -60.5 u_core.g_output[6].g_queue[1].u_credit.available/QN -> u_core.g_output[6].g_queue[11].u_credit.count[1]/D
    -57.1 u_input_00.record_queue[17]/QN -> u_input_00.u_voq_ram.u_macro/raddr_in[1]
    -55.5 u_input_09.g_queue[14].inflight_reg[1]/QN -> u_input_09.u_voq_ram.u_macro/raddr_in[1]
    -51.1 u_input_09.rx_type[1]/QN -> u_input_09.u_voq_ram.u_macro/raddr_in[0]
    -49.3 u_core.g_output[6].g_queue[3].u_credit.available/QN -> u_core.blocked[120]/D

Sign-off's flat timing puts the link outputs at -11.2 ps, against -43 ps in the flow's own timing of the same layout,
whose extraction is optimistic on the port wires and whose port reference differs.

Sign-off's power check over the 640 ps window on release 2.0's layout reads 265.66 mW: macros 195.82, clock tree
11.87, flip-flops 30.45, combinational 27.52 and leakage 4.56 mW, static IR drop 1.82% (12.8 mV). ``workload_ns`` is
1,024.0 and the run is 30,026.7 ns long (the check's note). The goal is 280 mW, so the speed grade has about 14 mW
for its own changes.

Gate enables
~~~~~~~~~~~~

Worst enable checks at each gate kind (``scripts/gate_enables.py`` on the SS and FF slack rows):

=============== =================== ================= =================== =================
gate            run 23, setup SS    run 23, hold FF   run 24, setup SS    run 24, hold FF
=============== =================== ================= =================== =================
slot ``clk``    +208.0              +77.2             +209.0              +56.0
queue ``wclk``  +15.1               +100.0            +67.0               +100.5
queue ``rclk``  +105.2              +47.2             +110.5              +56.8
queue pointers  +36.1               +84.8             +57.1               +48.2
table fields    +337.9              +96.4             +284.8              +118.2
=============== =================== ================= =================== =================

The write gate's enable keeps +67.0 ps at 640 ps on release 3.0's layout, so the macro clocks stay late behind their
gates, as in release 2.0.

Working builds
--------------

Each build ran the flow at eight threads in its own folder. Flow figures are the flow's final timing at SS on
OpenROAD's extraction of the routed DEF; sign-off figures come from ``signoff run ... --only slack,electrical`` on the
same layout.

===================================================== ============ ============ ==============================================
build                                                 global route final        finding
===================================================== ============ ============ ==============================================
release 2.0's RTL at 640 ps, release 2.0's flow       +11.2        not routed   the repair at 640 ps closes most of the wall
release 2.0's RTL, port registers at their pins,      +0.4         +2.3, sign-  sign-off: setup +7.1 ps, hold +6.0 ps, 0 of
repair on OpenROAD's extraction                                    off +7.1     51,776 endpoints fail; the read address is
                                                                                the worst class (+7.1)
registered request in the core (5,905 more cells)     overflow     --           the core widened east, global routing failed;
                                                                                without port registers at their pins -25 ps
                                                                                at placement and -4.7 ps after the tree
input unit change, port registers of both directions  --           --           the core drifted 60 um west, -145 ps at
at their pins                                                                   placement on the credit loop
the same, core held in the 80 um centre column        -26.8        --           rx registers at the pins stretched the cancel
through all stages                                                              path into the read address (-26.8 ps)
tx registers only at their pins, core column 56 um    -49.2        --           core too dense to route; the group's box also
                                                                                kept the tree and repair buffers out
the same, core column 96 um, kept through all stages  -30.3        -17.9        the tree's and repair's buffers kept out of
                                                                                the column stretched the core's paths
core column 80 um for the first global placement      +1.9         +10.5        sign-off: setup +9.6 ps, hold +6.7 ps, 0 of
only                                                                            53,408 endpoints fail; power 269.68 mW
the same, spare groups and SRAM gates held in place   --           +14.7        the release layout (run 24 repeats its DEF,
during the second placement                                                     MD5 d3cc31b3...)
===================================================== ============ ============ ==============================================

Placement alone moves these figures by tens of picoseconds from one netlist to the next, so each change was judged
after the tree and global routing, not at placement.

RTL changes, before and after
-----------------------------

Sign-off's worst setup at SS of each path class (``scripts/slack_classes.py``):

=========================== ================= ================= ================= =================
class                       run 23 (release   release 2.0's     release 3.0's     run 24 (release
                            2.0 layout)       RTL, new flow     RTL, new flow     3.0 layout)
=========================== ================= ================= ================= =================
queue SRAM read address     -57.1             +7.1              +11.1             +15.3
credit counters and flags   -60.5             +22.3             +18.2             +27.4
blocked flags               -49.3             +17.7             +20.2             +38.1
column words and sources    -30.4             +19.8             +18.7             +27.4
arbiters                    -33.9             +30.9             +34.0             +44.2
rx inputs                   --                --                +9.6              +14.3
port outputs (tx)           -11.2             +94.5             +106.4            +101.3
=========================== ================= ================= ================= =================

The two middle columns are working builds (section Working builds); run 24's layout is the last of them.

The read address gains 4 ps over release 2.0's RTL in the same flow, and its worst path now starts at the
``rx_type`` register rather than at a queue's count or record 4. The credit loop keeps release 2.0's RTL and closes
in placement and repair; the registered request tried for it is in the specification (section Release 3.0, RTL
changes). Every change passed the locked bench at 0.714 and 0.640 ns in the simulator and at 0.640 ns in Verilator,
the input unit's lockstep bench against release 2.0's unit (5 seeds of 100,000 cycles, four ports) and the credit
monitor (``make speed-grade-benches``).

Power
-----

Sign-off's power check over the 640 ps window (28,686.560 to 29,710.560 ns of the seed 1 workload, ``workload_ns``
1,024.0, a run of 30,026.7 ns in both):

======================== ========================= ===================== ==========
figure (mW)              release 2.0 layout (run   release 3.0 (run 24)  change
                         23)
======================== ========================= ===================== ==========
total                    265.66                    275.35                +9.69
macros                   195.82                    195.80                -0.02
clock tree               11.87                     18.74                 +6.87
flip-flops               30.45                     31.89                 +1.44
combinational            27.52                     28.92                 +1.40
leakage                  4.56                      4.65                  +0.09
static IR drop           1.82% (12.8 mV)           1.63% (11.4 mV)
======================== ========================= ===================== ==========

The goal is 280 mW, so 4.65 mW remain. The clock tree takes most of the rise: release 3.0 has 816 more flip-flops,
its tx registers stand at the pins far from the tree's leaves, and its tree was built for a period 74 ps shorter.
The rest comes from the larger input units and the repair buffers of the shorter period.

SRAM clock duty
---------------

``make speed-grade-duty`` counts the edges at the 48 SRAM clock pins on both routed netlists over the 640 ps
workload. Both give the same share of ``clk`` edges in every phase, gate by gate, since the function is the same:

=========== ================== ================== ==================
window      slot ``clk``       queue ``rclk``     queue ``wclk``
            mean (min, max)    mean (min, max)    mean (min, max)
=========== ================== ================== ==================
measure_2   25.00%             100.00%            39.85% (22.00,
                                                  71.31)
whole run   3.25%              57.64% (19.91,     52.60% (12.01,
                                                  93.38)
=========== ================== ================== ==================

The read clocks pass every edge of the window at full offered load, as in release 2.0.

Open and unchecked
------------------

- The sample metal-only fix of release 1.1 refuses both sync status bits of release 3.0's netlist, whose nets feed the
  read path and other logic through one gate, so ``make speed-grade-sample-fix`` takes the drop error bit of port 0.
  On the release layout, in the flow's own extraction, it reads that bit inverted through ``spare_36_2``, 9.0 um
  away, with 18.5 um of wire added, no router or antenna violation and no base-layer change, and the bit's read path
  at SS goes from +314.5 to +289.9 ps. The sample stands in the APB block at the west end, where slack is wide; no
  fix was timed at a port register or SRAM input, where the closed slack is a few picoseconds.
- The power figure of the working build (269.68 mW) is the sum of the power check's instance table and the 80 mW of
  fixed macro figures; its check was stopped before its report was written.
- Sign-off's mutant draw leaves one control survivor, as in release 2.0: input 2's read clock enable stuck at 1,
  which no functional test can see. ``make empty-queue`` catches the same mutation by counting the read clock's
  edges in idle windows, but the sign-off's draw does not run that bench.
- The credit loop keeps release 2.0's RTL and closes at +27.4 ps by placement and repair, where the plan wanted it
  closed in the RTL (specification, section Release 3.0, RTL changes).
- The flow does not steer the SRAM inputs' hold buffers: 6 of the 112 read address pins and 11 of the 16 read enables
  take a hold buffer on the segment that the setup path shares (release 2.0's layout: 13 and 3). The read address
  keeps +15.3 ps with them.
- The rx registers are placed by timing, not moved onto their pins; the worst rx input keeps +14.3 ps at SS.
- The three branches that the benches leave uncovered (98.3% of branches covered) are the new SRAM edge checks'
  guards against a clock pin rising to x, which no run takes.
