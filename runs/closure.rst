Closure: a clean-checkout sign-off
==================================

Run 9 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2f08ab4, with
an empty build folder. It rebuilt every stage from the committed files (platform, synthesis, floorplan to GDS, the ECO
stage, the hand-off views), ran the whole sign-off with the die-area goal of the frozen outline in the locked limits,
and then ``make scan-shift``, ``make xcheck`` and ``make check-layout``.

What changed since run 8
------------------------

Flow:

- The routed stages put the functional constraints in a mode named ``func``. The first mode named in a session takes
  the place of the default one and drops its constraints, so loading the shift mode first would have left the
  functional constraints out.
- The ECO stage loads the shift mode with its own scenes and parasitics, and the tree stage defines its shift scenes
  before the parasitic estimate. A scene defined after the parasitics had none, so the shift mode's hold at ``rst_n``
  and ``presetn`` went unrepaired after routing. The four fixed buffers on each reset input are gone.
- The tree and ECO stages lift the case analysis on ``scan_en`` and ``test_mode`` while ``repair_design`` runs. The
  flow's timer gives nets held constant no slew, which hid the scan-enable tree (``runs/correlation.rst``).
- The ECO slew margin is 20%, from the measured ratio of 1.17, in place of 40%.
- The ECO stage repairs the data inputs with 15 ps of extra hold: 5% of the fast corner's mean clk arrival for the
  chip's clock branch, and about 6 ps by which sign-off reads less hold on the port wires than the flow.

Checks and configuration:

- The locked limits hold the die area to 59,040 um2. CI's floorplan check reads that goal and holds the placed die area
  to it, because CI's sign-off steps measure no layout figure.
- The specification derives the clk insertion bound (Luing-NTS specification, section Clocks). ``make check-layout``
  holds the latest arrival at SS to 430 ps, and a new fast-corner script holds every port's hold slack to 5% of its
  clock's mean arrival. The ``clock_insertion`` row is gone from ``signoff/pending``.
- ``[[fault]]`` entries plant a broken scan link, an unknown control output and an M8 shape for ``make scan-shift``,
  ``make xcheck`` and ``make check-layout``. The check inputs are copied afresh on every run and never remade.
- The abstract and both Liberty views are committed in ``views/`` with ``[[rebuilt]]`` entries.
- The bench takes the interchange depth from the compile line (``make bench-depth`` runs depths 4, 18 and 20), and a
  new run, ``test=full_step``, loads every slot table and runs 1,024-slot steps with syncs on time, late and early.

Result
------

Run 9 ended in SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and record had nothing to judge. The layout
is the one checked before the run (its DEF equals that of CI's build and of the working build). ``make scan-shift``,
``make xcheck`` and ``make check-layout`` passed. ``runs/signoff/run9.rst`` is the excerpt and ``runs/signoff.csv``
its record.

========================================= ================ ================
figure                                    run 8            run 9
========================================= ================ ================
setup WNS, every mode and corner          +16.1 ps         +22.0 ps
hold WNS, every mode and corner           +5.3 ps          +2.6 ps
cells in the layout                       116,433          116,162
cell area                                 18,014 um2       17,925 um2
static IR drop                            1.91%            1.96%
power, typical corner                     337.8 mW         337.5 mW
clk insertion, latest (make check-layout) 302.7 ps         301.3 ps
pending rows                              1                0
========================================= ================ ================

The worst hold is the shift mode's ``presetn`` at FF, which the ECO stage repairs to its 3 ps target. CI, run alone on
eight threads from a clean clone with an empty HOME, took 12 minutes 44 seconds.

Not run: the release run (``--release``). The integration notes and the specification's power section still give run
8's power and drop figures, which differ from run 9's by under 3%.
