Hand-off views read back
========================

The views were built by ``make views`` from the signed-off layout of run 8 (commit 5dbed32), without rerunning any
layout stage, and read back by ``make read-views`` as the top reads them: the LEF abstract on its own, and each Liberty
view timed alone in ``sta`` with the port budgets of the integration notes (section Port timing). The flat figures are
those of run 8's sign-off in the ``func`` mode, read from its timing reports (``make read-views FLAT_RUN=DIR``, with
DIR the sign-off's run folder). The views took 20 s to build at 4 threads, and the read-back 25 s.

Building the views
------------------

Each corner's Liberty is written in a session of its own (``VIEW_CORNER`` slow, then fast), from copies of the SDC
files with every ``set_driving_cell`` line taken out. The copies and the written ``nts.sdc`` hold no such line. Both
clocks carry their insertion in the clock arcs (table below, over the clock's slew index), and the port arcs count from the clock pins: at SS the
``cluster00_tx_word[33]`` clock-to-output arc starts at 503.7 ps (no clock slew, least load), which holds the
insertion, and the setup of ``cluster00_rx_word[33]`` is negative (-44.5 ps) because the capture clock arrives late.

======= ======= ========================================== ==========================================
clock   view    min clock tree path, rise (ps)             max clock tree path, rise (ps)
======= ======= ========================================== ==========================================
clk     SS      217.2 to 260.0                             262.4 to 305.6
pclk    SS      102.0 to 145.9                             112.2 to 156.1
clk     FF      140.1 to 160.8                             174.6 to 194.5
pclk    FF      61.8 to 84.2                               70.4 to 93.1
======= ======= ========================================== ==========================================

Two things in ``flow/views.tcl`` were changed. Blocking every occupied layer had also blocked the four Vt implant layers,
so the abstract held obstructions outside M1 to M7. Those are now dropped, and only routing layers keep their
obstructions. The tool's first line, which names its version, is replaced by a fixed line that names ``make views`` and
``make committed-views``. A second build was byte-identical to the first, and sign-off's ``rebuilt`` check passed on
the committed copies (3 of 3 items).

================================= ============================================ =========================
item                              before                                       after
================================= ============================================ =========================
obstruction layers                LVTN, LVTP, SLVTN, SLVTP, M1 to M7           M1 to M7
first line of LEF and Liberty     tool name and version                        fixed, names the targets
two builds of the views           not compared                                 identical
================================= ============================================ =========================

Abstract
--------

Every one of the 1,368 signal pins lies on its planned edge and layer (M5 north and south, M4 west and east). The
cluster ports lie west to east on six equal segments of the 475.20 um core, ``clk`` is at 239.772 um (the middle is
239.76 um), and links 12 and 14 lie above links 13 and 15. VDD has 74 and VSS 75 straps on M7 from the south to the north
edge, with pins on both. The Liberty views have the same pins, with the same directions. The pin table is generated
from the committed abstract by ``make pins``.

The check was seen to fail once, on a copy of the abstract with ``cluster00_rx_word[0]`` moved to the south edge and
``step_sync`` put on M8 (not committed). It printed::

   FAIL abstract: pin shapes on M8
   FAIL abstract: cluster00_rx_word[0] on south, planned north
   FAIL abstract: step_sync on M8, planned M4
   READ-VIEWS FAIL: 9 problems

Liberty against flat timing
---------------------------

The model is timed with the clocks at the block pins, the budgets against those pins, and the sign-off's drive
(``BUFx2_ASAP7_75t_L`` on every input) and load (10 fF). Sign-off gives the budgets against the mean arrival at the port
registers, so its slack is shifted by that arrival before the comparison: up for setup at inputs and hold at outputs,
down for the other two, and not at all for the APB paths that pass straight through. The arrival is sign-off's own
reference (273.1 ps for ``clk`` and 135.6 ps for ``pclk`` at SS, 169.4 and 77.6 ps at FF), taken 5% late for setup and
5% early for hold as the SDC derates it. Each group compares the same ports on both sides, because sign-off keeps only
the worst path of each endpoint.

The tolerance is 10 ps. The model is timed on the flow's SPEF while sign-off extracts afresh, and the reference taken as
its midpoint derated by 5% is about 2.5 ps off at SS (for ``pclk`` sign-off used 144.8 and 126.4 ps against 142.4 and
128.8 ps). The arcs from ``apb_psel`` are not the worst into their outputs, so sign-off holds no figure for them, and
the worst slack into each output serves as a lower bound.

=========================== ========================= ========================= =========================
paths (ports)               SS setup: model, apart    SS hold: model, apart     FF hold: model, apart
=========================== ========================= ========================= =========================
cluster inputs (457, 468)   469.8, +9.1               -216.8, +8.8              -149.3, +3.2
cluster outputs (468)       -161.4, +7.9              393.7, **+17.6**          226.6, **+10.7**
link inputs (156)           387.6, +8.9               -201.1, +8.3              -140.1, +3.8
link outputs (156)          -123.5, **+10.0**         388.4, **+14.4**          223.2, +8.6
``step_sync``               462.4, +8.4               -184.3, +9.9              -132.9, +4.4
APB inputs (44)             5894.8, -0.5              -97.8, +4.6               -65.8, +2.7
APB outputs (32)            5638.7, **+13.6**         278.0, **+14.6**          148.1, +7.2
psel to pready (bound)      1811.0, +8.1              134.1, +11.6              65.8, +5.7
psel to pslverr (bound)     1809.8, +8.2              132.9, +11.5              63.8, +5.6
penable to pready           1808.2, +5.3              132.4, +9.9               64.9, +4.9
penable to pslverr          1807.0, +5.4              131.3, +9.8               63.0, +4.7
=========================== ========================= ========================= =========================

Slacks are in ps, and "apart" is the model less the shifted sign-off figure, so a positive value means that the model
is optimistic. Six groups are more than 10 ps apart (bold), and ``make read-views`` fails on them.

Cause
-----

The model is optimistic almost everywhere, by about 5% of the delay inside the block. Its delay arcs (clock to output,
the APB arcs and the clock tree paths) leave out the SDC's 5% OCV derate, while its setup and hold arcs include it. The
APB arc from ``apb_penable`` to ``apb_pready`` shows it plainly. The flow's own flat timing of the layout gives 172.7 ps
late and 133.5 ps early from the port, and the model gives 164.8 and 140.5 ps, which are those figures divided by 1.05
and 0.95. A model written from the same session with the derates taken out had the same delay arcs and clock tree
paths, while the setup arc of ``cluster00_rx_word[33]`` moved from -44.5 to -63.2 ps.

A chip's own 5% derate on the block instance does not close the gap either. Added to the read-back session, it brought
the APB arcs within 3 ps and the output hold figures within 6 ps, but it turned the output setup figures 15 to 22 ps
pessimistic at SS and left the inputs 8 to 9 ps optimistic. The clock part of the clock-to-output arcs therefore seems
to hold part of the derate already. Until this is settled, the top must take the block's outputs as up to 18 ps
optimistic in hold and 14 ps in setup at SS. The misses stay open, and the tolerance, which was set before the
comparison, is not widened.

The rebuilt layout
------------------

The views were built again by ``make views`` from the layout that run 9 signs off (the flow after the shift-mode,
slew and port hold fixes, ``runs/correlation.rst``) and committed. ``make read-views`` then compared them with
sign-off's ``--only slack,electrical`` run on the same layout. The abstract passed as before. Against the flat
figures the model was within 10 ps in every group at FF and in 11 of 13 setup and 7 of 13 hold groups at SS, and
failed on six:

=========================== =================== =================== ===================
paths                       SS setup: apart     SS hold: apart      FF hold: apart
=========================== =================== =================== ===================
cluster inputs              +8.6                **+10.2**           +5.6
cluster outputs             **+24.1**           **+15.0**           +9.2
link inputs                 +8.7                +9.7                +4.9
link outputs                +6.9                **+12.5**           +8.1
``step_sync``               +7.5                **+12.1**           +6.1
APB inputs                  +1.9                +4.1                +2.0
APB outputs                 +5.1                **+15.0**           +7.5
=========================== =================== =================== ===================

The cause is taken to be the one above. Why the cluster outputs' setup moved from +7.9 to +24.1 ps apart was not
traced. These misses stay open, and the chip's own derate was not tried on these views.

The release layout
------------------

The layout of release 1.0 (run 10, commit 5c4b92f) is byte-identical to the rebuilt layout above, and sign-off's
rebuilt check passed on the committed views in runs 10 and 11. ``make read-views`` in its earlier form, run again on
the committed views against run 10's flat timing, printed the same table as above, figure for figure, and the same six
failures.

Cause traced
------------

An own flat timing session of the release layout (sign-off's database, extraction and Liberty files, the ``func``
constraints) reproduced sign-off's slacks (127.3 ps at ``cluster00_tx_word[13]`` at SS, 19.7 and 19.6 ps
for the narrowest port hold at FF) and showed two causes.

1. The comparison's reference was off. The budgets count from the clock arrival at a reference register, and the check
   had taken that arrival as its midpoint derated by 5%. The flat paths show 292.2 ps late and 247.9 ps early for
   ``clk`` at SS (the estimate gave 283.6 and 256.5 ps), and 154.3 ps early at FF (158.5 ps), because the slews of the
   late and the early analysis differ as well as the derate. That moved every input group by up to 8.6 ps and every
   output group by as much the other way, and it hid misses at FF.
2. The model's delay arcs carry no on-chip variation. For the worst cluster output at SS the flat path takes 603.9 ps
   from the ``clk`` pin to the port (291.7 ps of clock and 312.2 ps of data), while the model's clock-to-output arc
   gives 570.4 ps, 5.9% less. Its setup and hold arcs carry the block's 5%, so every input group agrees with the flat
   figures within 3.4 ps, and the output groups and the APB arcs are optimistic.

``make read-views`` now reads the reference arrivals from the flat timing (``scripts/flat_reference.tcl``, one session
for each corner, on the sign-off run's database and extraction: the arrival at one input port of each clock, less the
input delay). It times each model twice: as written, printed but not judged, and with the top's 5% derate on the
block's delay arcs alone (``set_timing_derate -cell_delay``, late 1.05 and early 0.95, on the block instance), which
the integration notes ask of the chip and which the check judges. Against run 10's flat timing:

=========================== ====================== ====================== ======================
paths                       SS setup: apart        SS hold: apart         FF hold: apart
                            as written, derated    as written, derated    as written, derated
=========================== ====================== ====================== ======================
cluster inputs              -0.1, -0.1             +1.5, +1.5             +1.3, +1.3
cluster outputs             +32.8, +5.5            +23.6, +5.1            +13.4, +2.5
link inputs                 +0.1, +0.1             +1.1, +1.1             +0.6, +0.6
link outputs                +15.6, -8.6            +21.2, +2.6            +12.3, +1.3
``step_sync``               -1.2, -1.2             +3.4, +3.4             +1.9, +1.9
APB inputs                  -0.6, -0.6             +1.6, +1.6             -0.1, -0.1
APB outputs                 +7.5, -8.9             +17.5, +3.5            +9.6, +1.9
``apb_penable`` arcs        +7.6 at most, -0.9     +9.4 at most, +2.3     +4.7 at most, +1.0
=========================== ====================== ====================== ======================

With the derate every group is within 10 ps, and the check passes (``READ-VIEWS PASS``), with the largest gaps at
the link and APB outputs' setup, 8.6 and 8.9 ps pessimistic. As written, the model is up to 32.8 ps optimistic in
setup and 23.6 ps in hold at SS, and 13.4 ps in hold at FF: the views are sound for a top that derates the block's
delay arcs, and optimistic for one that does not. The tolerance was not changed. The new comparison was seen to
fail on a reference file with the ``clk`` late arrival raised by 20 ps (five setup groups, ``READ-VIEWS FAIL: 5
problems``; file not committed). The arcs from ``apb_psel`` are still held to a bound only.

Not checked
-----------

- The SDC view holds the ``func`` mode only, although the integration notes (section Hand-off views) list both modes.
- The netlist, SPEF and GDS views were not read back, and the shift mode and FF setup were not compared.
- The arcs from ``apb_psel`` are held to a bound only.
- The reference arrivals come from an own flat session with the flow's Liberty, not from sign-off's reports, which
  hold no port path of ``clk``. On the release layout they equalled, to 0.1 ps, those of the session with sign-off's
  Liberty files, whose slacks equalled sign-off's on the paths named above.

One corner a session (release 2.0)
----------------------------------

The sign-off command's notes on closing (section asap7, at 20,000 cells and more) ask for each corner's Liberty view
to be written in a session of its own, since with several corners loaded a fast view has been seen to carry the slow
corner's clock-to-output and so hide hold misses at the top. ``flow/views.tcl`` already writes one corner a session (``VIEW_CORNER``), and the committed
release 2.0 views show the corners apart: the first clock-to-output arc, ``apb_pready`` rising, reads 164.65 to
298.45 ps in ``views/low_power/nts_fast.lib`` against 290.35 to 574.23 ps in ``views/low_power/nts_slow.lib``.

To see what the other way changes on this layout, ``make low-power-views-together`` writes release 2.0's fast view
once more in one session with both corners loaded (``flow/views_together.tcl``: both corners' Liberty, the fast
corner's constraints as ``flow/views.tcl`` reads them, the same SPEF, the view written for the fast corner) and
compares it value by value with the view of its own session (``scripts/lib_compare.py``). It was run on the build of
runs 21 and 22 (the clean checkout of commit edb43f7, with this target's three files added), in 12 s at eight
threads, without rebuilding any stage:

================================ ==================== ==================== =====================
value                            own session (ps)     both corners (ps)    slow view (ps)
================================ ==================== ==================== =====================
``clk`` minimum period           499.48               700.68               701.08
``pclk`` minimum period          231.98               415.08               415.08
every other value (36,544)       equal                equal                --
================================ ==================== ==================== =====================

With this place-and-route build and the view named for the fast corner, the delay and check arcs stay the fast
corner's, and only the minimum period arcs (rise and fall of each clock, 4 values of 36,548) take the slow corner's
figures, which is pessimistic and below the 714.3 ps period. The committed views keep one corner a session. Sign-off's
rebuilt check compares the committed views with those that ``make low-power-views`` writes, and ``make
low-power-read-views`` reads the fast view's hold at FF back within 10 ps of the flat timing, which a view with the
slow corner's clock-to-output (about 126 ps longer on the first arc) would miss.

``scripts/lib_compare.py`` fails (exit 1) when a file can't be read or parsed or when the two differ in structure,
since values are then not all compared; differing values alone are printed for reading. It was seen to fail on a
missing file, on a copy of the fast view cut after its first 200,000 bytes (text after the last statement), on a copy
cut at ``pin("clk")`` and closed once (``cell ("nts")`` not closed), on a copy with one line replaced by text that is
no attribute, and on the fast view against the slow one (11,607 paths only in the first, 9,411 only in the second;
their templates differ). None of these inputs is committed.
