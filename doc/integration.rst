Luing-NTS integration notes
===========================

Luing-NTS is one hardened block, ``nts``, placed eight times on the die in the channels between the rows of processor
clusters. Its long edges face the cluster rows. It uses M1 to M7 only, and it draws no shape on M8, M9, V7 or V8.

Pins
----

Signal pins are on M5 on the long edges and on M4 on the short ones.

============ ======================================================================================
edge         pins
============ ======================================================================================
north        cluster ports 0 to 5, west to east, each on an equal segment, ``clk`` at the middle
south        cluster ports 6 to 11, west to east
west         link 12 (upper), link 13 (lower), ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
             ``step_sync``, ``scan_en``, ``test_mode``, scan chains 0 to 7
east         link 14 (upper), link 15 (lower), scan chains 8 to 15
============ ======================================================================================

The switch clock enters at the north middle pin and the ``pclk`` tree stays at the west end. The chip supplies ``clk``
at 1.4 GHz and ``pclk`` at 100 MHz, asynchronous to each other, and both at 10 ns in scan shift. The block generates and
divides no clock.

Power
-----

The chip grid feeds VDD and VSS on M7 along both long edges, where the block's M7 straps end in pins. The block's own
static drop is held to 3% of the supply at an estimated 180 mW, of which 80 mW is in the macros. The drop of the chip
grid up to these pins adds to it and must be budgeted at the chip level.

Port timing
-----------

Every budget is the delay outside the block, given against the mean clock arrival at the port registers, which stay
within 30 ps of that mean. Every rx input goes straight into a flip-flop and every tx output comes straight from one.

================================== =========== ====================
ports                              clock       budget
================================== =========== ====================
``cluster00_*`` to ``cluster11_*`` ``clk``     250 ps
``link12_*`` to ``link15_*``       ``clk``     320 ps
``step_sync``                      ``clk``     320 ps
``apb_*``                          ``pclk``    4 ns
``rst_n``, ``presetn``             async       synchronized inside
================================== =========== ====================

Links and credits
-----------------

Both ends of a link are switches of this design or clusters that keep the same rules. A neighbour sends a packet flit
for queue q of this switch only while it holds a credit for q. It starts with 8 credits for each of the 16 queues of
the port after reset, and it gets one back for every credit that the port sends on ``tx_credit``. In the other
direction the neighbour returns one credit on ``rx_credit`` for each flit that leaves its queue. A credit beyond 8 is
ignored and sets CREDIT_ERR, and a flit for a full queue is dropped and sets DROP_ERR. Both mark a neighbour that broke
the rule.

All switches and clusters on connected links share one ``rst_n`` window. Their resets overlap for at least the minimum
length, and no neighbour sends packets until every end of the link accepts words again. The minimum length and the
block's first edge of acceptance are given in the interface specification, section Resets and acceptance edges. A reset
of one switch alone is allowed only with its links quiet and its neighbours' credit state for it reset in the same
window. ``presetn`` may be asserted alone, and the switch keeps forwarding with its last settings.

The delay from a sampled ``step_sync`` to slot 0 of the step is given in the interface specification, section Static
traffic.

Hand-off views
--------------

``make views`` builds the views from the routed database.

================================= ==========================================================
view                              contents
================================= ==========================================================
GDS                               the block's layout merged with the cells and macros
LEF abstract                      outline, pins and obstructions on the seven-layer stack
Liberty                           timing model at each corner (SS for setup, SS and FF for hold)
netlist                           Verilog of the routed design, scan included
SPEF                              extracted parasitics
SDC                               constraints of the ``func`` and ``shift`` modes
================================= ==========================================================

Both SRAM models are typical-only. The macros are derated late by 40% at the slow corner, and every figure that rests on
these models, in the Liberty views as elsewhere, is an estimate.
