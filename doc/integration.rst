Luing-NTS integration notes
===========================

Luing-NTS is one hardened block, ``nts``, placed eight times on the die in the channels between the rows of processor
clusters. Its long edges face the cluster rows. The block is 479.52 by 123.12 um with a core of 475.20 by 118.80 um. It
uses M1 to M7 only, and it draws no shape on M8, M9, V7 or V8.

The figures in these notes come from release 1.0 (commit 5c4b92f): its release run, run 11, and run 10, the
clean-checkout ``make signoff`` that built the layout it judged, unless another source is named. Each is marked with its
run, so that the next signed-off run replaces it. The routed layout of release 1.0 is byte-identical to that of run 9,
so the figures marked run 9 hold for it too.

Pins
----

Signal pins are on M5 on the long edges and on M4 on the short ones. On the short edges they lie only in the band
between the north and south macro rows.

============ ======================================================================================
edge         pins
============ ======================================================================================
north        cluster ports 0 to 5, west to east, each on an equal segment, ``clk`` at the middle
south        cluster ports 6 to 11, west to east
west         link 12 (upper), link 13 (lower), ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
             ``step_sync``, ``scan_en``, ``test_mode``, scan chains 0 to 7
east         link 14 (upper), link 15 (lower), scan chains 8 to 15
============ ======================================================================================

The table below gives every pin with its layer and position. It is generated from the LEF abstract of the hand-off
views.

.. include:: pins.rst

Clocks
------

The chip supplies ``clk`` at 1.4 GHz (1.5625 GHz for release 3.0) and ``pclk`` at 100 MHz, asynchronous to each other, and runs both at 10 ns in
scan shift. The block generates and divides no clock. ``clk`` enters at the north middle pin and its tree spans the
block. The ``pclk`` tree stays at the west end.

The chip's clock tree must balance against the insertion delays below. They are the arrivals at the clock pins of the
registers (24,027 in ``clk`` and 86 in ``pclk``), counted from the block's clock pin with propagated clocks, sign-off's
own extraction and no OCV derate. The functional and the shift mode gave the same figures.

====== ================== ================== =================== ===================
corner ``clk`` mean (ps)  ``clk`` range (ps) ``pclk`` mean (ps)  ``pclk`` range (ps)
====== ================== ================== =================== ===================
SS     270.1              260.0 to 284.2     135.2               133.3 to 137.5
TT     204.0              197.1 to 215.0     98.9                96.3 to 101.2
FF     166.9              159.9 to 178.8     78.6                75.8 to 81.7
====== ================== ================== =================== ===================

Every port budget counts from the mean arrival at the port registers, and sign-off takes the register nearest that mean
as the reference. The specification holds the port registers within 30 ps of the mean. In run 11 the farthest of the
1,268 ``clk`` port registers was 10.2 ps off at SS, 10.1 ps at TT and 11.1 ps at FF, and no ``pclk`` port register was
more than 3.0 ps off.

The SRAM clock pins are not in the table. The latest of them is 301.3 ps at SS (``make check-layout``, with the flow's
own extraction), within the bound of 430 ps that the specification derives (Luing-NTS specification, section Clocks).
That bound rests on the chip's clock tree being balanced against the mean arrivals above, with the chip's own 5%
variation on its branches to the neighbouring registers. The block keeps 5% of the mean arrival as hold slack at every
port at FF for that variation.

Port timing
-----------

Every budget is the delay outside the block, given against the mean clock arrival at the port registers. Every rx input
goes straight into a flip-flop and every tx output comes straight from one. Sign-off drives every input with
``BUFx2_ASAP7_75t_L`` and loads every output with 10 fF. Hold is signed off with a minimum delay of 0 outside every port
that has a budget, against the same mean. The narrowest port hold margins of release 1.0 on sign-off's layout and
extraction (``make check-port-hold``) are 19.7 ps (``clk``) and 19.6 ps (``pclk``, the APB inputs) at FF, against the
8.3 ps and 3.9 ps that 5% of the mean arrival asks for.

Sign-off times output setup against the reference port register's late clock arrival and output hold against its
early one. The opposite reading, setup against the early arrival and hold against the late one, is stricter by the
spread between them: 44.3 ps for ``clk`` and 18.4 ps for ``pclk`` at SS, 25.2 ps and 11.9 ps at FF. ``make
output-reading`` gives every output group's slack both ways. On release 1.0 every group meets under the opposite
reading too, and the chip can take these worst figures when it balances its own tree against the block's.

=================== ====================== ========================== ==========================
outputs             setup at SS (ps)       hold at SS (ps)            hold at FF (ps)
                    sign-off / opposite    sign-off / opposite        sign-off / opposite
=================== ====================== ========================== ==========================
cluster ports       127.3 / 83.0           113.1 / 68.7               53.2 / 27.9
                    (cluster00)            (cluster08)                (cluster08)
link ports          136.8 / 92.5           116.9 / 72.6               55.2 / 29.9
                    (link13)               (link14)                   (link14)
APB outputs         1795.5 / 1777.2        123.1 / 104.8              60.3 / 48.4
=================== ====================== ========================== ==========================

================================== =========== ===================================== =================================
ports                              clock       ``func``                              ``shift``
================================== =========== ===================================== =================================
``cluster00_*`` to ``cluster11_*`` ``clk``     250 ps                                250 ps
``link12_*`` to ``link15_*``       ``clk``     320 ps                                320 ps
``step_sync``                      ``clk``     320 ps                                320 ps
``apb_*``                          ``pclk``    4 ns                                  4 ns
``scan_in``, ``scan_out`` 0 to 14  ``clk``     a tenth of the period, 64 ps          1 ns
                                               (71.4 ps before release 3.0)
``scan_in``, ``scan_out`` 15       ``pclk``    1 ns                                  1 ns
``rst_n``, ``presetn``             own domain  asynchronous, no hold check, at most  1 ns, synchronizers bypassed
                                               640 ps to the synchronizer
                                               (714 ps before release 3.0)
``scan_en``, ``test_mode``         static      0                                     1
================================== =========== ===================================== =================================

APB arcs
~~~~~~~~

``apb_pready`` and ``apb_pslverr`` are not registered. An access phase that must end at once (no setup phase seen after
reset, or a switch reset in progress) raises both in its own cycle, so both outputs have combinational arcs from
``apb_psel`` and ``apb_penable``. Sign-off reports the worst start point of each output, and at every corner and in
both modes that was ``apb_penable``. Both inputs have the same budget, so the arcs from ``apb_psel`` are no slower than
the ones below.

====== ========================= ========================== ============================ ======================
corner ``apb_penable`` to        ``apb_penable`` to         left of the 10 ns period     slack at 4 ns outside
       ``apb_pready``            ``apb_pslverr``                                         on each side
====== ========================= ========================== ============================ ======================
SS     172.4 ps                  179.4 ps                   9.82 ns (98.2%)              1.80 ns
TT     120.8 ps                  125.8 ps                   9.87 ns (98.7%)              1.85 ns
FF     91.4 ps                   95.3 ps                    9.90 ns (99.0%)              1.88 ns
====== ========================= ========================== ============================ ======================

The delays are pin to pin in run 9, with sign-off's 5% late derate, the ``BUFx2_ASAP7_75t_L`` driver and 10 fF. The
share left is the period less the slower arc. The chip's APB fabric must fit its path to ``apb_psel`` and
``apb_penable`` and its path back from ``apb_pready`` and ``apb_pslverr`` into that share together, with its own clock
uncertainty (sign-off took 25 ps). The constraints give each side 4 ns. With no delay outside, the arcs meet hold by at
least 123 ps at SS, 83 ps at TT and 60 ps at FF.

Links and credits
-----------------

Both ends of a link are switches of this design or clusters that keep the same rules. A neighbour sends a packet flit
for queue q of this switch only while it holds a credit for q. It starts with 8 credits for each of the 16 queues of
the port after reset, and it gets one back for every credit that the port sends on ``tx_credit``. In the other
direction the neighbour returns one credit on ``rx_credit`` for each flit that leaves its queue. A credit beyond 8 is
ignored and sets CREDIT_ERR, and a flit for a full queue is dropped and sets DROP_ERR. Both mark a neighbour that broke
the rule.

The delay from a sampled ``step_sync`` to slot 0 of the step is given in the interface specification, section Static
traffic.

Resets
------

All switches and clusters on connected links share one ``rst_n`` window. Their resets overlap for at least the minimum
length, and no neighbour sends packets until every end of the link accepts words again. A reset of one switch alone is
allowed only with its links quiet and its neighbours' credit state for it reset in the same window. ``presetn`` may be
asserted alone, and the switch keeps forwarding with its last settings.

The interface specification (Luing-NTS ports and registers), section Resets and acceptance edges, gives the rule. Each
reset must stay low for at least 8 rising edges of ``pclk`` and 16 rising edges of ``clk``. With ``test_mode`` at 0, let
a be the first ``clk`` edge at which ``rst_n`` is sampled low and r the first at which it is sampled high again. The tx
registers send idle words and no tx credit from edge a+6 to edge r+5. Rx words and rx credits sampled from a+1 to a+5
are taken as in normal operation until the reset clears them at edge a+6, so they can change the tx credit loaded at
a+5. ``step_sync`` sampled from a+1 to r+5, and rx words and rx credits sampled from a+6 to r+5, have no effect. All
three are accepted from r+6 on. The same section gives the edges of the APB side for both resets.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, stitched by location after global placement. ASAP7 scan
flip-flops have only an inverted output, so every stage of a chain inverts. The lengths below come from the chain
listing of the build that run 11 signed off, which the flow writes as ``build/nts/scan_chains.txt`` with the chain,
position, clock and instance of every flip-flop.

============ ========== ================================= ===================================
chains       clock      flip-flops in each                ``scan_in`` and ``scan_out`` pins
============ ========== ================================= ===================================
0 to 7       ``clk``    1,602 (chains 0 and 5: 1,601)     west edge
8 to 14      ``clk``    1,602 (chain 10: 1,601)           east edge
15           ``pclk``   86                                east edge
============ ========== ================================= ===================================

The chains hold 24,113 flip-flops. Both shift clocks run at 10 ns.

============= ============ ===========
pin           ``func``     ``shift``
============= ============ ===========
``scan_en``   0            1
``test_mode`` 0            1
============= ============ ===========

In shift every clock gate passes the clock through its test enable, and the reset synchronizers are bypassed, so the
tester drives ``rst_n`` and ``presetn`` in step with the shift clocks within the 1 ns budget. The sign-off command
times the functional and the shift mode only. Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is timed by the
capture check, ``make capture-timing``, at SS and FF on each release's sign-off layout with both clocks at 10 ns and
the shift mode's port budgets. The specification gives its results (Luing-NTS specification, section Scan and clock
gating).

Power and IR drop
-----------------

The chip grid feeds VDD and VSS on M7 along both long edges. Every M7 strap of the block is a pin, with pin shapes at
its north and south ends and along its length (222 shapes for VDD and 225 for VSS). The supply is 0.7 V.

Sign-off read 337.5 mW at the typical corner in run 11, 265.1 mW of it in the macros. The figure is computed in the
``func`` mode from the activity of one workload run of the testbench (``test=workload``, seed 1, ``pclk`` at 10 ns,
29.9 us), annotated on every one of 451,876 pins. The activity comes from a simulation without cell delays, so glitch
power is left out. Each SRAM's power is that of its typical-only Liberty view, to which sign-off adds the
specification's 3 mW for each 256x64 slot SRAM and 2 mW for each 128x64 queue SRAM. The SRAM figures, and so the total,
are estimates. Sign-off computes no power at SS or FF.

============================ ============ ==============================================================
part                         run 11 (mW)  made of
============================ ============ ==============================================================
standard cells               72.5         clock 21.4, sequential 37.1, combinational 14.0
16 slot SRAMs (estimate)     110.4        62.4 from the Liberty view, 48.0 added (3 mW each)
16 queue SRAMs (estimate)    154.7        122.7 from the Liberty view, 32.0 added (2 mW each)
total (estimate)             337.5
============================ ============ ==============================================================

The static IR analysis takes the power of every instance from that computation, which gives 6.90 mW for each slot SRAM,
9.67 mW for each queue SRAM and the cells' power as above. It feeds each net at its M7 pins as an ideal supply. Its
drop is therefore an estimate as well.

====== ================ ========= ==================================================== =========================
net    drop (run 11)    of 0.7 V  worst at                                             left for the chip grid
====== ================ ========= ==================================================== =========================
VDD    13.4 mV          1.91%     queue SRAM of link 14, north-east (442.0, 104.3 um)  7.6 mV (1.09%)
VSS    13.7 mV          1.96%     clock tree buffer, south middle (277.8, 18.4 um)     7.3 mV (1.04%)
====== ================ ========= ==================================================== =========================

The specification limits the drop to 3% of the supply, 21 mV on each net. The last column is the drop that the chip
grid may add up to the block's M7 pins before that 3% is spent.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/nts/views``. Each file is also a make target of
its own. The LEF abstract and the two Liberty models are also committed in ``views/`` (``make committed-views`` copies
them there), so that the block can be placed and timed without a build, and sign-off confirms that they equal the
views rebuilt from the signed-off layout. ``make read-views`` reads them back, as recorded in ``runs/views.rst``.

============ ====================================== ==================================================================
view         file                                   contents
============ ====================================== ==================================================================
GDS          ``nts.gds``                            the layout merged with the kit's cell layouts
LEF abstract ``nts.lef``                            outline and pins, with every layer that the block uses (M1 to M7)
                                                    blocked over the whole outline
Liberty      ``nts_slow.lib``, ``nts_fast.lib``     timing model at SS and at FF, with the ``func`` constraints
netlist      ``nts.v``                              Verilog of the routed design, scan included
SPEF         ``nts.spef``                           parasitics from the flow's own extraction (release 2.0:
                                                    OpenROAD's extraction of the routed DEF)
SDC          ``nts.sdc``, ``sdc/*.sdc``             the constraints as the slow model was built with them, and the
                                                    ``func``, ``shift`` and shared files without the driving cell
============ ====================================== ==================================================================

No wire of the chip can cross the block, because the abstract blocks every layer up to M7. The kit has no layout of
either SRAM, so both stay empty cells in the GDS and stand only as their LEF pins. The Liberty models are timed without
the input driving cell, and no typical-corner model is written. Both SRAM models are typical-only, and the macros are
derated late by 40% at the slow corner and by 10% at the fast one, so every figure that rests on them, in the Liberty
views as elsewhere, is an estimate. Sign-off compares the committed views with the rebuilt ones but does not time them.

The delay arcs of the Liberty models (clock to output, the APB arcs from input to output, and the clock tree paths)
carry no on-chip variation, while their setup and hold arcs carry the block's 5%. The chip's timing must therefore
derate the block instance's delay arcs alone by 5%, late 1.05 and early 0.95 (``set_timing_derate -cell_delay`` on
the instance), and not its check arcs. So timed, against the flat sign-off figures of the release layout, every port
group is within 9 ps at SS and FF, and the largest gaps are pessimistic (``runs/views.rst``, section Cause traced).
Without that derate the models read the outputs up to 32.8 ps optimistic in setup and 23.6 ps in hold at SS, and
13.4 ps in hold at FF.

Release 1.1
-----------

Release 1.1 has the same pins, outline and clock trees as release 1.0, and adds the read-only ID
register at 0x018, from which software reads the revision (0x11) and ``TSI_DEPTH`` before it loads slot tables. Its
views are built by ``make eco-views`` into ``build/eco/id_register/nts/views`` and committed in
``views/id_register/``. The revision can be changed later in metal only, and spare gates stand every 25 um in the port
regions and every 100 um in the centre column for metal-only fixes, as the specification's section on release 1.1
describes.

Its port timing, from release 1.1's sign-off run (run 12) by ``make eco-timing`` and ``make eco-checks``, moved by at
most 1.1 ps from release 1.0's. Every output group meets under the opposite reading too, the tightest being cluster08
hold at FF, 52.8 / 28.3 ps (sign-off / opposite). The spreads between the reference's late and early arrival are 44.4
ps (``clk``) and 18.4 ps (``pclk``) at SS, 24.5 ps and 11.9 ps at FF. The narrowest port hold margins at FF on
sign-off's extraction are 19.8 ps (``clk``, against 7.7 ps asked) and 18.6 ps (``pclk``, against 3.6 ps).

=================== ====================== ========================== ==========================
outputs, 1.1        setup at SS (ps)       hold at SS (ps)            hold at FF (ps)
                    sign-off / opposite    sign-off / opposite        sign-off / opposite
=================== ====================== ========================== ==========================
cluster ports       127.5 / 83.1           113.0 / 68.6               52.8 / 28.3
                    (cluster00)            (cluster08)                (cluster08)
link ports          136.0 / 91.6           116.8 / 72.5               54.8 / 30.3
                    (link13)               (link14)                   (link14)
APB outputs         1795.9 / 1777.5        124.2 / 105.8              60.8 / 48.9
=================== ====================== ========================== ==========================

``make eco-read-views`` reads release 1.1's committed abstract and models back against run 12's flat timing. Every
group is within the 10 ps tolerance but one: with the top's 5% derate on the delay arcs, the APB outputs' setup at SS
reads 11.3 ps pessimistic (5,606.6 ps against the flat 5,617.9 ps; release 1.0 read 8.9 ps). As written, without the
derate, the same group reads 5.4 ps optimistic. The path from ``u_apb.result_data[12]`` is 5 ps slower than in
release 1.0, since a wire that the ECO routed beside the flop's output net adds 0.7 fF to it. The chip reads these outputs with over 5.6 ns of setup slack either
way, but the read-back misses its tolerance there, and that is listed as open in the README.


Release 1.2
-----------

Release 1.2 has the same pins, outline, clock trees and cells as release 1.1, and reads revision 0x12 from the ID
register. It differs from release 1.1 in wires and vias only: 11 nets in the APB register file, on every metal layer,
so a chip that takes release 1.2 takes a new set of metal and via masks for the block while every base layer stays.
Its views are built by ``make revision-views`` into ``build/eco/revision_1_2/nts/views`` and committed in
``views/revision_1_2/``.

Its port timing, from release 1.2's sign-off run (run 15), moved by at most 0.6 ps from release 1.1's. Every output
group meets under the opposite reading too, the tightest being cluster08 hold at FF, 53.3 / 27.7 ps (sign-off /
opposite). The narrowest port hold margins at FF on sign-off's extraction are 19.2 ps (``clk``, against 7.7 ps asked)
and 18.6 ps (``pclk``, against 3.7 ps).

=================== ====================== ========================== ==========================
outputs, 1.2        setup at SS (ps)       hold at SS (ps)            hold at FF (ps)
                    sign-off / opposite    sign-off / opposite        sign-off / opposite
=================== ====================== ========================== ==========================
cluster ports       127.1 / 83.4           112.7 / 68.9               53.3 / 27.7
                    (cluster00)            (cluster08)                (cluster08)
link ports          135.6 / 91.8           116.5 / 72.8               55.3 / 29.7
                    (link13)               (link14)                   (link14)
APB outputs         1795.9 / 1777.4        124.3 / 105.8              60.8 / 48.9
=================== ====================== ========================== ==========================

``make revision-read-views`` reads release 1.2's committed abstract and models back against run 15's flat timing.
Every group is within the 10 ps tolerance. With the top's 5% derate on the delay arcs, the APB outputs' setup at SS
reads 9.0 ps pessimistic (5,611.4 ps against the flat 5,620.4 ps; release 1.1 read 11.3 ps, release 1.0 8.9 ps),
since the rerouted wires took 0.40 fF off the output net of ``u_apb.result_data[12]``.


Release 2.0
-----------

Release 2.0 has the same pins, outline and macro places as release 1.2, and reads revision 0x20 from the ID register.
It is a new layout with a full new mask set, in which every SRAM clock pin has a clock gate of its own. Its views are
built by ``make low-power-views`` into ``build/low_power/nts/views`` and committed in ``views/low_power/``, and ``make
compare-abstract`` holds its abstract's outline and every pin to release 1.2's, so the block drops into release 1.2's
place on the chip. The power over the third schedule's measurement window is 248.24 mW at the typical corner
(release 1.2: 328.07 mW), and the static IR drop 1.64%.

Its port timing, from release 2.0's sign-off run (run 19) by ``make low-power-timing-checks``, is a new layout's and
moved by up to 73 ps from release 1.2's, the link outputs' setup most. Every output group meets under the opposite
reading too, the tightest being link15 setup at SS, 62.8 / 21.7 ps (sign-off / opposite). The narrowest port hold
margins at FF on sign-off's extraction are 16.1 ps (``clk``, against 7.3 ps asked) and 21.2 ps (``pclk``, against
3.7 ps).

=================== ====================== ========================== ==========================
outputs, 2.0        setup at SS (ps)       hold at SS (ps)            hold at FF (ps)
                    sign-off / opposite    sign-off / opposite        sign-off / opposite
=================== ====================== ========================== ==========================
cluster ports       91.7 / 50.7            108.5 / 67.4               52.2 / 28.8
                    (cluster11)            (cluster01)                (cluster03)
link ports          62.8 / 21.7            121.2 / 80.1               60.8 / 37.3
                    (link15)               (link12)                   (link12)
APB outputs         1759.3 / 1738.4        140.7 / 119.7              69.8 / 58.1
=================== ====================== ========================== ==========================

Release 2.0's views are written from OpenROAD's extraction of the routed DEF (``flow/extract.tcl``, with the kit's
via resistances on the cut layers), which is the extraction that flat timing at sign-off reads; the flow's own
extraction gave the link inputs' wires less resistance and capacitance, and views written from it read the link
inputs' setup at SS 11.8 ps optimistic with the top's 5% derate, on ``link13_rx_credit[4]`` into
``u_output_13.credit_valid`` (74.7 ps of slack in the flow's extraction against 68.4 ps in sign-off's). ``make
low-power-read-views`` reads the committed abstract and models back against the release run's flat timing, and with
the derate every group is within 5.1 ps: the link inputs' setup at SS +2.6 ps (349.2 ps against the flat 346.6 ps
after the reference shift), the APB outputs' setup -0.1 ps, and every hold group at FF within 1.7 ps. The widest
differences are the combinational APB arcs' bounds (+5.1 ps), where the flat timing has no path of its own. As
written, without the derate, the outputs read up to 27.7 ps optimistic at SS and 12.7 ps at FF, as release 1.0's
did (section Hand-off views).

Release 3.0
-----------

Release 3.0 is the 1.5625 GHz speed grade: ``clk`` runs at 640 ps, and the port budgets stay 250 ps at the cluster
ports and 320 ps at the link ports, so the neighbour's clock-to-output and the channel wire keep release 2.0's
share while the block takes 74 ps less. Pins, outline and macro places are release 2.0's, and ``make
speed-grade-compare-abstract`` holds its abstract to release 2.0's, so both bins use one chip floorplan. The ID
register reads revision 0x30. Its views are built by ``make speed-grade-views`` into ``build/speed_grade/nts/views``
and committed in ``views/speed_grade/``.

Two behaviours change at the pins. ``P_tx_credit`` now drives its queue bits as 0 whenever its valid bit is 0, as
the section Links and credits asks; releases 1.0 to 2.0 left the last nominated queue there, so a neighbour that reads
the queue bits without valid behaves differently with them. A flit whose nomination a static word cancels is
nominated again in the cycle of the cancel, so a backlogged flow keeps every free slot of its output even when each
of them follows a slot with a static word of its input; releases 1.0 to 2.0, and release 3.0's first layout at commit
fe1ec1b, skip that cycle and can stop such a flow for good (interface specification, section Requests that meet).

Every tx word and tx credit comes from a register at its pin: the link outputs' worst setup at SS is +110.6 ps,
against -11.2 ps for release 2.0's layout at the same period (run 23). From release 3.0's sign-off run (run 26) by
``make speed-grade-timing-checks``:

=================== ====================== ========================== ==========================
outputs, 3.0        setup at SS (ps)       hold at SS (ps)            hold at FF (ps)
                    sign-off / opposite    sign-off / opposite        sign-off / opposite
=================== ====================== ========================== ==========================
cluster ports       137.8 / 89.8           98.2 / 50.2                43.3 / 16.7
                    (cluster09)            (cluster04)                (cluster02)
link ports          110.6 / 62.6           94.1 / 46.0                42.8 / 16.2
                    (link14)               (link15)                   (link13)
APB outputs         1809.6 / 1787.1        109.5 / 86.9               53.6 / 41.1
=================== ====================== ========================== ==========================

The narrowest port hold slacks at FF on sign-off's extraction are 16.5 ps (``clk``, against 8.6 ps asked) and
23.6 ps (``pclk``, against 4.0 ps). The mean ``clk`` arrival at the registers is 296.5 ps at SS in sign-off's
report, and the port registers stand within 10.7 ps of it.
