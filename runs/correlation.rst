Flow against sign-off timing
============================

The routed database of run 8 (commit 5dbed32) was timed four ways: the flow's extraction and sign-off's, each in the
flow's timer and in sign-off's (OpenROAD), at the slow corner with the functional SDC. Sign-off's extraction in
sign-off's timer gave exactly run 8's setup slack (+16.09 ps), so the comparison reproduces sign-off. The fast corner
and the shift mode were compared the same way. All runs used the same libraries as the flow, so sign-off's own fast
libraries, which read hold about 1.7 ps lower on the worst endpoint, are not in these figures.

Causes
------

The large slew gap was the timer, not the extraction. Both modes hold ``scan_en`` and ``test_mode`` by case analysis,
and the flow's timer gives a net that is held constant no slew of its own (about 20 to 50 ps, the input default),
while sign-off times its real slew. The scan-enable and test-mode trees were therefore invisible to the flow's
electrical repair. On 36,000 pins of those trees that sign-off read at 100 ps or more, the ratio of sign-off's slew to
the flow's reached 7.8 (``u_core.g_output[8].g_queue[12].u_credit.available`` SE pin, 25.4 against 197.4 ps). This
is the branch where run 7 read 403 ps against the flow's 244 ps. With the case analysis lifted in the flow's session,
the largest ratio on pins at 100 ps or more fell to 1.17, and to 1.05 on pins at 200 ps or more.

The extractions differ too, but less. Via resistance is the same in both (17.2 ohm a cut on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6, carried in the database), so it is not a cause. The flow's extraction gives 12% more capacitance
(208,069 against 183,322 fF over 119,973 nets, per-net median 0.87 of the flow's) and 2% less resistance. That makes
the flow pessimistic in setup and slightly optimistic in hold.

=================================== ========================== ==========================
timing of run 8's layout, SS         flow's extraction          sign-off's extraction
=================================== ========================== ==========================
flow's timer, setup WNS              +3.30 ps                   +13.28 ps
sign-off's timer, setup WNS          +4.22 ps                   +16.09 ps
flow's timer, hold WNS               +25.95 ps                  +25.09 ps
sign-off's timer, hold WNS           +25.92 ps                  +25.09 ps
=================================== ========================== ==========================

At the fast corner the 20 worst hold endpoints read 0.3 to 1.3 ps lower in the reproduction of sign-off than in the
flow. The port input wires differ more: on the rebuilt layout sign-off read 8.0 ps of hold on the cluster inputs where
the flow read 14.3 ps, a gap of about 6 ps.

The shift mode had a cause of its own. The ECO stage did not load the shift mode at all, and in the tree stage its
scenes were defined after the parasitics were estimated, so they had none. A test session that defined the shift
scenes without reading parasitics for them read -27 ps of hold where the same mode, timed alone, read +8.1 ps. A
second fault showed while the ECO stage was changed: the first mode named in a session replaces the default one and
drops its constraints, so naming the shift mode first left the functional constraints out. The routed stages now put
the functional constraints in a mode named ``func`` first.

Fixes
-----

- Tree and ECO stages: ``repair_design`` runs with the case analysis on ``scan_en`` and ``test_mode`` lifted.
- ECO stage: the slew margin is 20% (the measured ratio of 1.17 needs 15%), down from 40%. The hold target stays at
  3 ps, above the 1.3 ps gap on internal endpoints.
- ECO stage: the shift mode is loaded with its own scenes and parasitics, so the routed hold repair mends ``rst_n`` and
  ``presetn``. The tree stage defines the shift scenes before the estimate. The four fixed buffers on each reset input
  are gone.
- ECO stage: data inputs are repaired with 15 ps of extra hold, for the 6 ps gap on port wires and for the chip-side
  term of the specification's insertion delay bound (Luing-NTS specification, section Clocks).

Before and after
----------------

Run 8 is the layout before these fixes, and the rebuilt layout is the one that run 9 signs off. Both columns are
sign-off's figures (``--only slack,electrical`` on the rebuilt layout before run 9).

========================================= ================ ================
figure                                    run 8            rebuilt layout
========================================= ================ ================
setup WNS, SS                             +16.1 ps         +22.0 ps
hold WNS, all modes and corners           +5.3 ps          +2.6 ps
shift-mode hold at ``rst_n``, FF          +7.8 ps (a)      +18.3 ps
shift-mode hold at ``presetn``, FF        +19.9 ps (a)     +2.6 ps
cluster input hold, FF                    +8.4 ps          +19.7 ps
APB input hold, FF                        +5.3 ps          +19.6 ps
fixed delay buffers on the reset inputs   8                0
electrical (slew, capacitance)            pass             pass
ECO slew margin                           40%              20%
========================================= ================ ================

(a) Run 8 held these with the fixed buffers.

The worst hold of the rebuilt layout, +2.6 ps, is the shift mode's ``presetn`` at FF, which the ECO stage repairs to
its 3 ps target. Not compared: the TT corner, which the flow does not time, and the views.
