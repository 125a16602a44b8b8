First placement
===============

The full design was placed on the planned floorplan (core 475.20 by 118.80 um, 4:1, 55.4% starting utilization with
the scan flip-flops counted) with scan swapped in and 16 chains stitched, and timed at the slow corner with the
functional SDC, derates, uncertainty and wire estimates from placement.

Run 2 (d8fd7b3) missed by 62.9 ps. Every failing path was logic depth in the core with little wire:

- the credit loop, from a counter through its nonzero test, the request, the 16-way round robin and back to the
  decrement (``u_credit.count[3]`` to itself, -62.9 ps, 24 gates),
- the column select, from a row entry's next-hop bits through the decoder, the credit check, the arbiter and the 34-bit
  multiplexer (``entry_word[129]`` to ``column_word[349]``, -48.8 ps),
- the queue write address at the inputs, from the rx word's queue bits through a 16-way select of head and count and a
  full adder to the SRAM pins (-51.8 ps against the SRAM's 70 ps setup).

The RTL was changed at each cause: every credit counter keeps its nonzero flag in a register of its own, the row entry
keeps the destination and next hop decoded one-hot (the decoders move onto the wire stage, which has time to spare), and
every queue keeps tail and next-entry registers so that neither SRAM address needs an adder. Run 3 held the first two
changes. TNS improved, but the worst path was still the credit loop at -82.3 ps, ending at an INVx1 with 112 ps of slew:
without timing repair, placement left the loop's gates at their synthesized sizes. Setup repair (sizing and Vt swaps,
some rebuffering) was added to the placement stage.

============================= ============ ============ ============
figure                        run 2        run 3        run 4
============================= ============ ============ ============
WNS (ps)                      -62.9        -82.3        +18.2
TNS (ps)                      -17,442.7    -14,689.1    0.0
instances after placement     not kept     not kept     95,450
placed utilization            not kept     not kept     57.6%
SLVT share after synthesis    13.3%        9.4%         10.4%
============================= ============ ============ ============

Run 4 (ebb6451) met the clock after placement with 18.2 ps to spare. Hold is not judged before the clock tree, and the
clock is ideal here. The floorplan check passed and ``signoff run --early`` on the placed DEF passed (lock, placement
taps, sdc, constrained, exceptions).
