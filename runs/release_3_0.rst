Release 3.0
===========

Release 3.0 is the 1.5625 GHz speed grade of release 2.0: ``clk`` at 640 ps with release 2.0's function, cycle
counts, ports, outline, macro and pin places and SRAM clock gating, revision 0x30. Run 23 is the baseline, release
2.0's layout under release 3.0's limits and constraints. The working builds below chose the design, and runs 24 and
25 signed off the first release 3.0 layout, each from a clean checkout on an empty build. That layout's input unit
skips a queue in the cycle in which a static word cancels its nomination, which stops a backlogged flow for good;
runs 26 and 27 sign off the layout of the mended RTL (section Cancel repair).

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
26    ``make signoff THREADS=8 SIGNOFF_JOBS=8``         116 min, 07:30 to 09:27 UTC   SIGNOFF PASS, 30 passed,
      ``SIGNOFF_FLAGS=--record``, clean checkout at     (sign-off 70 min)             record written; every own
      e8df74e, empty build                                                            check passed, exit 0
27    ``make signoff THREADS=8 SIGNOFF_JOBS=8``         116 min, 08:51 to 10:47 UTC   SIGNOFF PASS, 31 passed,
      ``SIGNOFF_FLAGS=--release``, second clean         (sign-off 71 min)             nothing open, record
      checkout at 0236bd8, empty build                                                compared; every own check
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

Cancel repair
-------------

Cause
~~~~~

In the cycle in which a static word in stage 1 cancels an input's nomination of the cycle before, the input of
releases 1.0 to 2.0, and of release 3.0 as signed off at fe1ec1b, did not nominate the cancelled queue. With STEP_LEN
2, one output capturing input 4's static word in slot 0, input 4 sending flits to output 12 in every other cycle and
output 12 idle in both slots, a flow without backlog runs at one flit a step, because each new flit first becomes
eligible in a cycle that nominates for slot 1. Once output 12 holds its credits for 100 cycles the queue fills, and
from then on it is eligible in every cycle: its nomination for slot 0 is cancelled, the cycle of the cancel, whose
nomination is for slot 1, skips it, and the next cycle nominates for slot 0 again. One flit left in the 600 cycles
after the credits returned.

Fix
~~~

The cancelled nomination is the youngest of its queue, so in the cycle of the cancel the queue stays eligible with its
in-flight count taken as already decremented, and nominates the cancelled entry again (``speed_grade/rtl.patch``,
``nts_input``: eligibility takes ``pending | cancel_queue``, the read entry is the next entry less the cancel, from
registers, and the in-flight, next-entry and pending updates cover a queue cancelled and nominated in one cycle).
The testbench's reference model follows the same rule, and ``test=cancel_backlog`` (sign-off's bench list) counts the
flits after the stall against one a step less ten steps. The lockstep bench's reference is release 2.0's unit with the
same rule (``tests/cases/input_lockstep/renominate_2.0.patch``). The nomination model takes the new rule, keeps the skip
as a variant, and gained a bounded check that a ready queue is not passed over in two static-free slots in a row,
which the skip fails.

========================================== ======================= =======================
``test=cancel_backlog`` (seed 1)           release 3.0 at fe1ec1b  mended RTL
========================================== ======================= =======================
flits in 400 cycles before the stall       200                     200
queue full at the end of the stall         yes                     yes
flits in 600 cycles after the stall        1 (BENCH FAIL)          297 (bound 290)
========================================== ======================= =======================

The old RTL also fails 6 other runs of the bench list under the new model (workload, packet_cases, static_cases,
step_sync, reset_switch and reset_apb), since the model predicts every row and tx credit from the rule; with the old
model only the new bound fails. The figures are the same at ``TSI_DEPTH`` 4 and 20.

Layout
~~~~~~

The mended RTL synthesizes to 91,685 cells (90,917 before) and went through release 3.0's flow unchanged, in one
build, at eight threads. Placement alone moves the core paths by tens of picoseconds between netlists: this build read
-30.2 ps at placement (-13.3 ps for fe1ec1b's netlist in the same flow), -6.2 ps at global route and +3.4 ps at the
end on OpenROAD's extraction. Sign-off's slack check on that layout read the same +3.4 ps, so no second build was
made. Its DEF (MD5 a45b9f25c7f278b57ddb25c284745a99) was rebuilt the same from synthesis in the working build and in
runs 26 and 27.

Sign-off's worst setup at SS of each path class:

=========================== ================= =================
class                       run 24 (fe1ec1b)  run 26
=========================== ================= =================
queue SRAM read address     +15.3             +7.2
credit counters and flags   +27.4             +3.4
column words and sources    +27.4             +3.4
blocked flags               +38.1             +11.4
arbiters                    +44.2             +15.8
rx inputs                   +14.3             +36.8
port outputs (tx)           +101.3            +110.6
=========================== ================= =================

The read address, which the cancel already fed, keeps +7.2 ps at 640 ps; its worst path starts at ``rx_type`` of
input 8, the static word test. The worst paths of the design are the credit loop and the column words from
``entry_next_hop``, both untouched by the change, at +3.4 ps.

======================== ===================== =====================
figure                   run 24 (fe1ec1b)      run 26
======================== ===================== =====================
setup, worst (ps)        +14.3                 +3.4
hold, worst (ps)         +6.5                  +6.6
power over the window    275.35 mW             272.00 mW
macros                   195.80                196.53
clock tree               18.74                 13.88
flip-flops               31.89                 31.79
combinational            28.92                 29.81
leakage                  4.65                  4.63
static IR drop           1.63% (11.4 mV)       1.65% (11.6 mV)
cells in the layout      131,208               128,967
cell area (um2)          19,863.3              19,286.8
SLVT share               21.0%                 21.8%
packet fill              84.6%                 86.3%
======================== ===================== =====================

Runs 26 and 27
~~~~~~~~~~~~~~

Run 26 built release 3.0's synthesis, layout and views from a clean checkout of e8df74e on an empty build in 6
minutes, to the working build's DEF and the committed views, and ended in SIGNOFF PASS with 30 checks passed. It wrote
22 record figures to ``runs/signoff.csv`` (committed as 0236bd8; excerpt ``runs/signoff/run26.rst``), among them
``test=cancel_backlog``'s 200 and 297 flits. The audit of the constraints, the longest part, took 46 minutes. The own
checks then passed: the empty queue bench at three depths and its four mutants, the credit monitor, the lockstep bench
(5 seeds of 100,000 cycles against release 2.0's unit with the same rule, its broken copy caught at cycle 32),
scan-shift, xcheck, check-layout (SLVT 21.8%, 216 spare groups, insertion 338.7 ps, port skew 14.3 ps), port hold on
sign-off's extraction (clk 16.5 ps against 8.6 ps, pclk 23.6 against 4.0 ps), output reading (all 17 groups meet
with the opposite reference), capture timing (setup +86.7 ps at SS, hold +6.6 ps at FF, 0 endpoints below 0), the
read-back of the views (every group within 2.3 ps), the abstract against release 2.0's and the SRAM clock duty of
both layouts. ``make layout-md5`` rebuilt releases 1.0 to 2.0 to their MD5s, and ``make signoff`` exited 0 after 116
minutes. Sign-off's mutant draw leaves the same control survivor as before (input 2's read clock enable stuck at 1).
The input unit's mutants were drawn by sign-off; none was written for the new rule's terms, and ``test=cancel_backlog``
was seen failing only on the RTL before the mend.

Run 27 ran ``make signoff`` with ``--release`` from a second clean checkout on an empty build, at commit 0236bd8,
whose only change since e8df74e is run 26's record. Started while run 26's own checks were still running, it
rebuilt the same DEF (a45b9f25...) and views, and ended in SIGNOFF PASS with 31 checks passed and nothing open, the
record compared with run 26's (``runs/signoff/run27.rst``, equal to run 26's excerpt but for its title and the record
row). Every own check then passed with run 26's figures, ``make layout-md5`` rebuilt releases 1.0 to 2.0 to their
MD5s in the new build, and ``make signoff`` exited 0 after 116 minutes. Release 3.0 is commit 0236bd8.

Capture check
~~~~~~~~~~~~~

``make capture-timing`` wrote every capture endpoint below 0 as a miss and its count in the verdict line, but failed
only when that line was missing, so a capture miss could not fail ``make signoff``. It now fails on any endpoint below
0 at either corner, on a missing verdict and on an unparsed one. ``make capture-timing-case`` feeds it
``tests/cases/capture_miss`` (one hold miss of -20.0 ps at FF) and passes only when it fails: "CAPTURE FAIL: 1
endpoints below 0 in tests/cases/capture_miss/capture_fast.txt". The same files without the miss pass.

Sample fix
~~~~~~~~~~

``make speed-grade-sample-fix`` runs on fe1ec1b's layout (rebuilt from b40a974 to MD5 d3cc31b3..., the same
figures as before: 18.45 um added, read path 314.45 to 289.88 ps, design +6.47 ps in the flow's own extraction,
PASS). On the mended layout the same script takes ``spare_29_2``, 5.2 um away, adds 6.88 um of wire with no router
or antenna violation, and the bit's read path goes from 363.21 to 345.11 ps at SS, but its design-wide check fails,
because the flow's own extraction reads the design at -16.79 ps before any change, where sign-off's reads +3.4 ps. The
script was not changed, so release 3.0's sample fix stands as timed on fe1ec1b's layout.

Open and unchecked
------------------

- The sample metal-only fix of release 1.1 refuses both sync status bits of release 3.0's netlist, whose nets feed the
  read path and other logic through one gate, so ``make speed-grade-sample-fix`` takes the drop error bit of port 0.
  On fe1ec1b's layout, in the flow's own extraction, it reads that bit inverted through ``spare_36_2``, 9.0 um
  away, with 18.5 um of wire added, no router or antenna violation and no base-layer change, and the bit's read path
  at SS goes from +314.5 to +289.9 ps. On the mended layout it fails its design-wide check in the flow's own
  extraction (section Cancel repair), so no sample fix was timed on the signed-off layout of runs 26 and 27. The sample stands in the APB block at the west end, where slack is wide; no
  fix was timed at a port register or SRAM input, where the closed slack is a few picoseconds.
- The power figure of the working build (269.68 mW) is the sum of the power check's instance table and the 80 mW of
  fixed macro figures; its check was stopped before its report was written.
- Sign-off's mutant draw leaves one control survivor, as in release 2.0: input 2's read clock enable stuck at 1,
  which no functional test can see. ``make empty-queue`` catches the same mutation by counting the read clock's
  edges in idle windows, but the sign-off's draw does not run that bench.
- The credit loop keeps release 2.0's RTL and closes by placement and repair, at +3.4 ps in run 26 (+27.4 ps on
  fe1ec1b's layout), where the plan wanted it closed in the RTL (specification, section Release 3.0, RTL changes).
- The flow does not steer the SRAM inputs' hold buffers: on the layout of runs 26 and 27, 14 of the 112 read address
  pins and 14 of the 16 read enables are driven by a hold buffer (fe1ec1b's layout: 6 and 11; release 2.0's: 13 and
  3; counted from the DEF's nets, a pin whose net is driven by an instance of the hold repair). The read address
  keeps +7.2 ps with them.
- The rx registers are placed by timing, not moved onto their pins; the worst rx input keeps +36.8 ps at SS.
- ``test=cancel_backlog`` is one fixed case (ports, phase against the static word and seed), and its 297 flits are 7
  above its bound.
- The nomination model's passed-over check does not count slots that another queue of the same input takes, because
  its one-bit preference is never reloaded, so it does not show that a flow keeps its share against other queues.
- The three branches that the benches leave uncovered (98.3% of branches covered) are the new SRAM edge checks'
  guards against a clock pin rising to x, which no run takes.
