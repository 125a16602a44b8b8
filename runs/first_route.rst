First route
===========

Run 5 (27be8e0) took the placed design through the clock trees, setup and hold repair at SS and FF, global and detailed
routing, the ECO stage, the GDS merge and the hand-off views, in about three minutes on eight threads.

The first detailed route left 953 violations, all on M4 at the pin edges of the queue SRAMs of ports 0, 2, 6 and 8. At
those four macros an M7 strap ran over the pin edge, and the router put signal wire in the 0.1 um strip of M4 that the
macro's LEF leaves free there, against the macro's supply pins. Removing the via stacks beside the pins left 903
violations and an M4 blockage over the strip 4,501. Moving such a macro half a strap pitch into its channel left none,
so the floorplan now does that wherever an M7 strap covers a queue SRAM's pin edge.

The first clock tree hung the SRAM clock pins directly on leaf nets, which made those leaves 60 to 80 ps late and gave
16,000 hold endpoints. Each SRAM now gets a buffer of its own beside its pins, fed from the parent of the nearest ungated
leaf buffer. Most of the remaining hold buffers sit on scan inputs, rx input pins (minimum input delay 0 against the
derated tree) and SRAM inputs (55 ps hold requirement).

============================= ============ ============ ============ ============
figure                        2_place      3_cts        4_groute     6_final
============================= ============ ============ ============ ============
setup WNS at SS (ps)          +14.8        +1.4         +3.4         +7.7
setup TNS (ps)                0            0            0            0
hold WNS (ps)                 not run      +2.6         +6.0         +6.2 (FF)
cells                         95.3k        about 111k   114.8k       117,419
utilization                   57.4%        60.6%        61.1%        61%
router violations             n/a          n/a          n/a          0
============================= ============ ============ ============ ============

The clk tree's mean arrival is 274.8 ps at SS and 170.2 ps at FF, and its worst insertion is 308.3 ps, over the plan's
bound of about 250 ps. None of six tree settings tried went below about 280 ps with LVT buffers. The port registers stay
within 25.4 ps of their mean at SS. Global routing used part of the 25% reserve on 724 gcell edges at the east face of
the centre column, which detailed routing closed.

The whole sign-off run on this layout stopped at reading the routed DEF, because its clock rule has no M8 and the
command read the kit's ten-layer LEF. With the derived seven-layer LEF named in the configuration, placement, macros,
grid and routing pass (die 59,039 um2, core 56,454 um2, cell area 18,681 um2, 1.098 m of wire). The same run failed
every gate-level simulation of the synthesized netlist from a random start, because the bench judged packet words before
the reset had acted. The bench now waits for the reset, and gatesim has not been run again. Timing, clocks,
electrical, equivalence, crossings, power, drop, DRC and LVS have not been judged by sign-off yet.
