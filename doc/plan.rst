Luing-NTS specification
=======================

Luing-NTS is the net transport switch of the emulator compute chip. It has 16 ports, and every port carries a 34-bit
word and a 5-bit credit in each direction in every cycle of the 1.4 GHz switch clock. Two kinds of traffic share one
16x16 crossbar. Static net words follow a slot table that the emulation compiler loads, and every port pair takes the
same number of cycles. Memory and transactor packet flits wait in virtual-output queues and use the slots that the
schedule leaves idle. The block is one of eight slices on the die. It is placed in a channel between two rows of
processor clusters and is built in ASAP7 on a seven-layer stack (M1 to M7).

The block is one flat level with the top module ``nts``. At about 85,000 cells it fits one sign-off level, and a flat
level keeps the crossbar, whose paths span the whole block, inside one timing and placement run. The ports and registers
are given in the interface specification (Luing-NTS ports and registers). Pin sides, the reset rule for connected
switches and the hand-off views are given in the integration notes.

Edge n is the n-th rising edge of ``clk``, and cycle n is the time between edge n and edge n+1. A register loaded at
edge n holds its new value during cycle n.

Units
-----

Every unit is one module in its own file. SRAMs, clock gates and synchronizers stand behind wrappers, so the RTL names
no library cell outside them.

=================== ====== ============= ==========================================================================
unit                copies placed        contents
=================== ====== ============= ==========================================================================
``nts_input``       16     at its port   rx word register, type decode, queue write, head, count and in-flight
                                         count of 16 queues, nomination, row register, tx credit register
``nts_voq_ram``     16     at its port   wrapper of ``fakeregfile_128x64`` (1R1W), address {queue, entry}
``nts_core``        1      centre column row entry registers, 16 column multiplexers, 16 arbiters, 256 credit counters,
                                         refusal windows, grant return, slot broadcast
``nts_arbiter``     16     in the core   round-robin grant among the nominating inputs of one output
``nts_output``      16     at its port   slot entry pipeline, output column register, interchange, tx select,
                                         route shift, tx word register, rx credit register
``nts_interchange`` 16     in the output ``TSI_DEPTH`` entries of 32 data bits and a valid bit, one clock gate per entry
``nts_slot_ram``    16     at its port   wrapper of ``fakeram_256x64`` (1RW), four 16-bit slot entries per word
``nts_slot_timer``  1      west end      slot counter, step length, ``step_sync`` register
``nts_apb``         1      west end      APB3 slave in ``pclk``, request handshake, register file in ``clk``
``nts_sync``        many                 two-flop synchronizer
``nts_reset_sync``  few                  reset synchronizer with ``test_mode`` bypass
``nts_clock_gate``  many                 integrated clock gate
=================== ====== ============= ==========================================================================

Static path
-----------

Every static word passes the same six registers, whatever its input and output.

===== ============= ============== ============== ============================================================
stage register      unit           loaded at edge work before the register
===== ============= ============== ============== ============================================================
1     rx word       ``nts_input``  m              pin to flip-flop
2     row           ``nts_input``  m+1            static word, or the head flit of the nominated queue
3     row entry     ``nts_core``   m+2            repeated wire from the port to the centre column
4     column        ``nts_core``   m+3            idle test, grant, crossbar multiplexer
5     output column ``nts_output`` m+4            repeated wire from the centre column to the port
6     tx word       ``nts_output`` m+5            interchange read or write, tx select, route shift
===== ============= ============== ============== ============================================================

A word sampled at the rx pins at edge m is on the tx pins during cycle m+5 when its hold is 0, and a hold of h cycles
adds h. A testbench that drives the rx pins in cycle m-1 and samples the tx pins at edge m+6 counts 6 cycles, which is
the most that the latency target allows. The farthest port pair sets this latency for all pairs, so no stage can be
added later. The farthest port logic (the link ports at the ends) lies about 190 um along the block and up to 57 um
across it from the face of the centre column, so stages 3 and 5 are budgeted for at most 270 um of repeated wire. Stage 3 also decodes the
row's destination and next hop one-hot where the row arrives in the centre column, which takes the decoders out of stage
4. Stage 5 carries nothing else.

Slot table and interchange
--------------------------

Slot s is the cycle in which a word is in stage 6, that is, the cycle that begins with the edge at which the tx word
register is loaded. Each output has 1,024 slot entries of 16 bits in its own slot SRAM. Table word w (0 to 255) of an
output holds slots 4w to 4w+3, and slot 4w+k is in bits [16k+15:16k].

====== =========== ====================================================================================
bits   field       meaning
====== =========== ====================================================================================
15     capture     the column takes a static word from input ``source`` in this slot
14:11  source      input port
10:6   write index interchange entry that the captured word is written to (none when ``TSI_DEPTH`` or more)
5      send        the output sends a static word in this slot
4:0    read index  interchange entry that is sent (31 sends the word captured in this slot, hold 0)
====== =========== ====================================================================================

The capture and source fields of slot s select the row entries of cycle s-3 into the column register loaded at the edge
that starts slot s-2. The write index, send and read index act on the tx word register loaded at the edge that starts
slot s, together with stage 5, which then holds the column word that the capture selected. The column takes only a
static word. When capture is 1 and the selected row entry is not static, the column holds an idle word. Multicast is
several outputs naming one source in one slot.

The tx word of slot s is chosen as follows.

==================================== ==================================================================
entry of slot s                      tx word
==================================== ==================================================================
send 1, read index 31                the stage-5 word if capture is 1 and that word is static, else idle
send 1, read index below TSI_DEPTH   the entry's word as a static word if its valid bit is set, else idle
send 1, any other read index         idle
send 0                               the route-shifted packet flit if stage 5 holds one, else idle
==================================== ==================================================================

When capture is 1 and the write index is below ``TSI_DEPTH``, the entry takes the stage-5 data, and its valid bit is set
when the stage-5 word is static and cleared otherwise. A read sees the entry as it was before the same edge's write. A
word captured in slot s and sent in slot s+h has hold h. The interchange holds at most ``TSI_DEPTH`` words for each
output at once, which bounds the hold time and never the throughput.

Every valid bit is cleared by ``rst_n`` and in every cycle in which run is 0. A missing static word, an entry never
written since the schedule started, and a word left from an earlier schedule therefore all leave as idle words, never as
static words or packet flits.

A slot is idle for packets when both capture and send are 0. Only then can the column take a granted packet flit.

Schedule control
----------------

The control register's run bit starts and stops the schedule. While run is 0 the slot counter waits at slot 0, every
slot reads as capture 0 and send 0, and the slot tables and the step length can be written. Every slot is then idle for
packets, so packet traffic keeps flowing. The step length L is 1 to 1,024 slots (1,024 after reset), and the slots of a
step are 0 to L-1.

Only ``step_sync`` starts a step. When run is 1 and ``step_sync`` is sampled high at edge n, slot 0 is the cycle that
starts at edge n+20, and slots 1, 2 and so on follow. Each edge at which ``step_sync`` is sampled high counts as one
sync. The offset of K = 20 edges comes from the slot pipeline. The nomination for slot s is made in cycle s-6 and needs
that slot's idle vector, which passes the core's field register (edge s-8), its broadcast register (s-7) and the input's
own register (s-6). The slot fields therefore leave the outputs' registers in cycle s-9. The other 11 edges carry the
``step_sync`` register, the counter, its distribution along the block and the table read ahead of the entry registers.

A sync is on time when its slot 0 directly follows slot L-1, that is, when it is sampled 19 edges before the edge that
starts slot L-1. A later sync leaves the counter in waiting slots after slot L-1 (capture 0, send 0, idle for packets)
until its slot 0, and entering this wait sets the sticky late_sync bit. An earlier sync restarts the step at slot 0 and
sets the sticky early_sync bit, and the slots of the old step that would have followed are not run. The first sync after
run is set starts slot 0 and sets neither bit. A sync while run is 0 is ignored. When run is cleared the counter returns
to waiting at slot 0 at once, and the exact edge is not specified, so software clears run only when the slots in flight
no longer matter. STEP_COUNT counts the syncs that start a slot 0.

One counter drives every output and the core through pipelines of equal depth, so every output is in the same slot in
the same cycle. Each output reads one 64-bit table word every four slots while run is 1 and does not read its table
while run is 0. The APB reaches the tables only while run is 0, so a table access and the read-ahead never meet on one
SRAM.

Packet path
-----------

Queues
~~~~~~

An input writes each packet flit (data [31:0]) into queue [31:28] of its queue SRAM, at address {queue, entry}. The flit
sampled at edge m is written at edge m+1, and the queue's count changes at the same edge. A queue holds at most 8 flits,
so the 128-entry SRAM holds 16 queues. A flit whose queue holds 8 flits in the cycle that it is written is dropped, even
when a grant frees an entry in that cycle, and it sets the input's sticky drop_error bit.

Each queue keeps a head (its oldest flit), a count (0 to 8) and an in-flight count of nominations that have neither
returned nor been made void. The next entry to nominate is head plus in-flight. A queue is eligible when its count
exceeds its in-flight count and its output is idle for packets in the slot of the arbitration.

Nomination
~~~~~~~~~~

In each cycle t an input can nominate one queue. It searches the queues in the order port XOR pref_count XOR k, for k =
0 to 15, and takes the first eligible one. For a fixed k this order is a permutation of the outputs over the inputs, so
under full load the inputs nominate distinct outputs, also when inputs 0 to 7 send static words to outputs 8 to 15 in
every slot. pref_count is a 4-bit count common to every input that increments every cycle. For the nomination for
slot 0 of a step, made six cycles before that slot, it holds the low four bits of STEP_COUNT with that step's sync
counted, which are 1, 2 and 3 for the first three steps after ``rst_n``. After ``rst_n`` it is 0 for the nomination of
cycle r+6 (section Resets) and steps by one each cycle until the first load. The preference phase therefore
moves by one every step, and every input prefers every output in every slot position within 16 steps, even under a
periodic schedule.

The idle-for-packets vector of slot t+6 and pref_count stand in registers at the input during cycle t. A nomination made
in cycle t passes the loop below, which closes in five cycles.

====== ========================================================================
edge   event for the nomination of cycle t
====== ========================================================================
t+1    queue SRAM address applied (entry head plus in-flight)
t+2    row register loaded with the flit and its nomination
t+3    row entry loaded in the core, arbitration during cycle t+3 for slot t+6
t+4    column register and grant register loaded
t+5    grant return register loaded at the input (the tx credit register)
t+6    tx word register loaded with the flit when it was granted (slot t+6)
====== ========================================================================

The input sees the result during cycle t+5. Up to five nominations of one queue are in flight at once, for successive
entries read in successive cycles, so a single flow can fill every idle slot of its output. The input keeps a five-deep
record of its nominations, each with a valid bit, its queue and a void bit.

Cancel, refusal and rewind
~~~~~~~~~~~~~~~~~~~~~~~~~~

A static word in stage 1 during cycle t+1 takes the row at edge t+2 and cancels the nomination of cycle t. The row's
nomination bit is clear whenever it holds a static word, and the arbiters grant only rows of packet type. In cycle t+1
the input marks the cancelled nomination void and decrements the queue's in-flight count. The cancelled nomination was
the youngest of its queue, so the next entry to nominate is the cancelled one and no later nomination of that queue can
overtake it. The queue therefore stays eligible in cycle t+1, with its in-flight count taken as already decremented,
and when it is nominated it nominates the cancelled entry again.

Releases 1.0 to 2.0 do not nominate the cancelled queue in cycle t+1. That stops a flow with a backlog for good when
every slot that is idle at its output and free of static words at its input directly follows a slot that is idle at
the output and carries a static word of the input: each nomination for the free slot falls in the cycle of a cancel.
With STEP_LEN 2, a static word of the input in slot 0 and the output idle in both slots, one flit leaves in 600 cycles
once the queue is full (``test=cancel_backlog``, on release 3.0's RTL before this rule).

A nomination that the core does not grant is refused. In cycle t+5 the returned result of nomination t is used only when
its record is valid and not void. A grant advances the head and decrements the count and the in-flight count, and the
input sends a credit for that queue on ``tx_credit``. A refusal sets the in-flight count to 0, which rewinds the queue
to its head, the refused entry. It also marks every other record of that queue void, and the queue is not nominated in
cycle t+5. Results of void records are ignored.

When output o refuses a nomination of input i in the arbitration of cycle c, it also refuses every nomination of input i
for output o arbitrated in cycles c+1 to c+4. These are exactly the nominations of that queue that were in flight, and
the rewound nomination, made in cycle t+6 or later, is arbitrated in cycle c+6 or later. Only a refusal made outside a
window opens one. A refusal that a window causes does not extend it, because otherwise the refusal of the nomination of
cycle t+4 would hold the window open until cycle c+8 and refuse the rewound nomination again, and a queue nominated in
every cycle would never be granted. Flits of one queue therefore leave in order and never twice.

Each queue keeps a tail and a next-entry register beside its head and count (tail is head plus count, next entry is head
plus the in-flight count, both modulo 8), so that neither queue SRAM address needs an adder.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

In the arbitration of cycle c for slot c+3, an output whose slot has capture 1 takes the row entry of ``source`` when it
is static. When the slot is idle for packets, the candidates are the row entries that hold a packet flit with a
nomination for the output (data [31:28]), that the output's refusal window for that input does not block, and whose
next-hop queue (data [27:24]) has a nonzero credit counter. The candidate after the last input granted by that output
wins. The column takes it, its credit counter decrements at the same edge, and the input is granted. In a send-only slot
the column is idle. Every nominating row that is not granted is refused. A granted flit leaves in slot c+3.

The core holds 256 credit counters, one for each output and next-hop queue, so that the grant and the decrement fall in
one cycle. Each counts 0 to 8 and is set to 8 by ``rst_n``, matching the 8 entries of a queue at the neighbour. A credit
on ``P_rx_credit`` passes the rx credit register at the port and a register in the core before it reaches counter (P,
queue), which can only delay an increment and never grants beyond the neighbour's space. An increment and a decrement of
one counter at one edge both apply. When the result exceeds 8 the counter holds 8 and the port's sticky credit_error bit
is set.

Route
~~~~~

A packet flit carries its route in its data. Bits [31:28] name the output at this switch, bits [27:24] the output at the
next switch (the queue that its credit counts) and bits [23:20] the output at the switch after that. Bits [19:0] are
payload. The tx stage shifts the route up by one nibble and writes the number of the input that the flit entered by into
[23:20], so a route crosses at most three switches and the receiver learns the port that the flit last entered by. Both
ends of a link are switches of this design or clusters that keep the same rules.

APB and clock crossings
-----------------------

The APB3 slave runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. The registers live in the ``clk`` domain and are
reached through a four-phase request and acknowledge handshake with two-flop synchronizers. The address, write data and
direction of a request are held in registers without reset, and the ``clk`` side reads them only after it has seen the
synchronized request, so a request is either done whole or not at all. The access holds ``apb_pready`` low until the
acknowledge returns, and the number of wait states is not fixed. A table command names the output and the table word,
uses the two data registers, and completes after the SRAM operation.

The crossings are the request, the held address and data, the acknowledge, the read data returned with it, the ``pclk``
copy of the ``clk`` reset, and the two reset pins into their synchronizers. Every crossing is bounded by a maximum delay
of one ``clk`` period (714 ps, 640 ps in release 3.0) without clock latency, and its hold check is false. The held address and data are loaded
no later than the request rises, and the request needs two ``clk`` edges to pass its synchronizer, so a bound of one
period on them is enough.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and pass through a two-flop
reset synchronizer in their own domain, so they are asserted and released on clock edges and timed like data. With
``test_mode`` at 1 the synchronizers are bypassed. Every flip-flop resets synchronously, because ASAP7 scan flip-flops
have no asynchronous reset, and every clock-gate enable includes its domain's reset, so gated registers see the reset.

A reset of one domain leaves the other running. ``rst_n`` is a link reset. While it is in effect, rx words, rx credits
and ``step_sync`` are ignored, tx words are idle and no tx credit is sent. After it, every queue is empty, every credit
counter holds 8, run is 0, the step length is 1,024, the status and error bits and STEP_COUNT are 0, every interchange
entry is invalid and the slot counter waits. The slot tables keep their contents. While ``presetn`` is asserted the APB
port is in reset and the switch keeps forwarding with its last settings.

Behind its synchronizer the ``clk`` reset passes four distribution registers, so every ``clk`` unit is in reset during
cycle n exactly when ``rst_n`` was sampled low at edge n-5. When ``rst_n`` is first sampled low at edge a, the tx word
and tx credit registers are idle from edge a+6. When r is the first edge at which ``rst_n`` is sampled high again, edge
r+5 is the last at which the registers take their reset values, and rx words, rx credits and ``step_sync`` are accepted
from edge r+6. On the ``pclk`` side, the first transfer served after ``presetn`` is released is the one whose setup
phase is sampled at the third ``pclk`` edge after the first edge that samples ``presetn`` high. The interface
specification gives every one of these edges with its outcome.

The ``pclk`` side holds a two-flop copy of the ``clk`` domain's reset, which the ``clk`` units see in cycles a+5 to r+4.
A transfer ends with ``apb_pslverr`` when that copy shows reset during its access phase or while it waits, and a request
already sent to the ``clk`` side is then dropped. The ``clk`` side accepts only a request that it has seen low after its
own reset, so a dropped request is never performed after release. The error window is therefore defined in ``pclk``
edges by the copy, not by the pin.

Each reset must stay low for at least 8 rising edges of ``pclk`` and 16 rising edges of ``clk``.

The synchronizers delay a reset but do not shorten it, except that one edge can be lost to the sampling of an
asynchronous pin.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - needs
     - what the minimum length gives
   * - ``rst_n``
     - 1 ``clk`` edge in effect to reset every register, and 4 for the ``clk`` half of a handshake in flight to see
       the request fall and lower the acknowledge
     - at least 15 ``clk`` edges in effect
   * - ``rst_n``
     - up to 3 ``pclk`` edges before the copy shows the reset, then 1 to end a waiting access
     - the copy set for at least 7 ``pclk`` edges, so every transfer in its access phase or waiting sees it
   * - ``presetn``
     - up to 3 ``pclk`` edges to take effect, then 1 to lower the request
     - the ``pclk`` side in reset for at least 7 edges
   * - ``presetn``
     - 4 ``clk`` edges for the ``clk`` side to see the request fall and lower the acknowledge before release
     - 16 ``clk`` edges also when both clocks run at 10 ns (scan shift, or a testbench with a fast ``pclk``)

All switches and clusters on connected links share one ``rst_n`` window, as the integration notes require. Without it a
neighbour keeps credit counters for queues that this block has emptied, and its traffic to them stops for good.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop on one of 16 chains, stitched in layout by location. The ``clk`` domain fills 15
balanced chains (0 to 14) and the ``pclk`` domain chain 15. No chain ends on a synchronizer's first stage. ASAP7 scan
flip-flops have only an inverted output, so the chains invert. The RTL ties ``scan_out`` low and the layout replaces the
ties. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns (100 MHz), and every clock
gate passes the clock through its test enable, which is ``scan_en``.

Clock gates enable the interchange words, the queue pointers, the slot entry registers and the APB registers.

In capture, ``scan_en`` is 0 and ``test_mode`` is 1. Every flip-flop takes its functional input, the clock gates follow
their functional enables, and ``rst_n`` and ``presetn`` bypass the reset synchronizers. Functional timing never selects
the bypass and shift timing holds every clock gate open, so capture is timed on its own by ``make capture-timing``, with
both clocks at 10 ns and the shift mode's port budgets, at SS and FF on a sign-off run's layout and extraction. It
fails when either corner has an endpoint with negative setup or hold slack. No mode
times the clock-domain crossings for hold, so a capture that pulses both clocks must mask what the synchronizers' first
stages and the held APB request and response registers capture. On release 1.0 capture gave setup +109.1 ps at SS and
hold +2.6 ps at FF (``presetn`` through the bypass), equal to the shift mode's figures within 0.1 ps. On release 1.1 (run
12's layout, ``make eco-timing``) it gave setup +58.7 ps at SS, on the new response path from ``u_apb.held_address[0]``
to ``response_data[15]``, and hold +2.3 ps at FF, again the shift mode's figures.

Seven-layer platform
--------------------

The kit's ASAP7 platform (OpenROAD-flow-scripts, ``$FLOW_HOME/platforms/asap7``) has nine metal layers and a pad
layer. ``make platform`` runs ``scripts/derive_platform.tcl``, which writes a seven-layer copy of every kit file that
names a layer into ``build/platform`` and leaves the kit untouched. It removes the layers V7, M8, V8, M9, V9 and Pad by
name, and GDS layers 75, 80, 85, 90 and 95 (V7 to V9) by number.

========================== ================================== ==========================================================
derived file               kit file                           removed
========================== ================================== ==========================================================
``asap7_tech_1x_7m.lef``   ``lef/asap7_tech_1x_201209.lef``   the LAYER blocks of the removed layers, and every VIA,
                                                              VIARULE or other top-level block whose body names one
                                                              (VIA78, VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9)
``rc.tcl``                 ``setRC.tcl``                      the ``set_layer_rc`` and ``set_wire_rc`` lines that name a
                                                              removed layer (the V7 and V8 via resistances)
``tracks.tcl``             ``openRoad/make_tracks.tcl``       the tracks of M8, M9 and Pad
``asap7_7m.lyp``           ``KLayout/asap7.lyp``              the layer properties of GDS layers 75, 80, 85, 90 and 95
``asap7_7m.lyt``           ``KLayout/asap7.lyt``              the removed layers' entries in the LEF/DEF layer map and
                                                              their connection and symbol lines
``asap7_7m.map``           ``KLayout/asap7.lyt``              the DEF-to-GDS map, written from the kept entries only
========================== ================================== ==========================================================

Every other block and line of the LEF, the RC and track files and the layer properties is copied as it is. The derived
KLayout technology is the kit's under a new name, with the kept layer map, the derived LEF and the derived layer
properties. The cell and SRAM LEFs, the cell GDS, the NLDM Liberty at SS and FF and the kit's DRC deck
(``drc/asap7.lydrc``) are used as the kit ships them, and only packed Liberty files are unpacked into
``build/platform/lib``. The Liberty list puts LVT ahead of SLVT and the SRAM views last. The list of barred cells adds
to the kit's every flip-flop and latch that has no scan twin, that is every one but ``DFFHQN*``, ``SDF*`` and ``ICG*``.
Routing is limited to M2 to M7.

The script stops when a kept layer names a removed one or a block has no END. Before it writes ``platform.mk`` and
``platform.tcl``, which are the make targets, it reads its six derived files again and fails when any line outside a
comment names a removed layer, by name or, in the KLayout files, by GDS number. A platform that was written
therefore names none.

The kit's DRC deck runs unchanged, and its rules on V7 and above find no shapes to check. In run 8 sign-off ran its
258 rules on 125 of the die's 624 windows, and did not judge 214,033 markers in 14 rules that stock blocks break too.
The kit has no LVS deck. In run 8 sign-off's LVS check traced the GDS's metal and vias to the cells' pins and
extracted no devices.

A reader confirms the derived files with the script's own check, which ignores comments, or with a plain search that
must print nothing:

.. code-block:: sh

   tclsh scripts/derive_platform.tcl -check build/platform/asap7_tech_1x_7m.lef build/platform/rc.tcl \
       build/platform/tracks.tcl build/platform/asap7_7m.lyp build/platform/asap7_7m.lyt build/platform/asap7_7m.map
   grep -nwE 'M8|M9|V7|V8' build/platform/*.lef build/platform/*.tcl build/platform/*.mk build/platform/asap7_7m.*

The GDS is confirmed with ``scripts/check_gds_layers.py``, which ``make check-layout`` runs. It takes the layer numbers
from the kit's own layer properties, which still name M8 to V8, counts the shapes on each layer over every cell, and
fails on any shape on M8, M9, V7 or V8, or when M1 to M7 are not all drawn, because then the numbers do not fit the
file:

.. code-block:: sh

   python3 scripts/check_gds_layers.py build/nts/6_final.gds \
       --layer-properties $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp

Floorplan
---------

The outline is 4:1, with the long edges north and south against the cluster rows. The first estimate rests on the macros
and on about 13,000 um2 of cells.

=========================== ========================= ===============
item                        size                      area (um2)
=========================== ========================= ===============
16 slot SRAMs               16.72 by 42.0 um each     11,236
16 queue SRAMs              8.36 by 33.6 um each      4,494
standard cells              first estimate            13,000
total                                                 28,730
core at 56% utilization     28,730 / 0.56             51,304
=========================== ========================= ===============

A 4:1 core of 51,304 um2 is 453 by 113 um. The first floorplan rounds this up to about 455 by 114 um (55.4%). The
outline is fixed at RTL freeze from the synthesized and scanned area: 475.20 by 118.80 um (section RTL freeze).

============ ======================================================================================
edge         pins
============ ======================================================================================
north        cluster ports 0 to 5, west to east, each on an equal segment, ``clk`` at the middle
south        cluster ports 6 to 11, west to east
west         link 12 (upper), link 13 (lower), ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
             ``step_sync``, ``scan_en``, ``test_mode``, scan chains 0 to 7
east         link 14 (upper), link 15 (lower), scan chains 8 to 15
============ ======================================================================================

Signal pins are on M5 on the long edges and on M4 on the short ones. Each port's slot SRAM and queue SRAM stand side by
side (25.08 um together) on the port's own edge segment, flush with the core edge, in R0 or MY so that their M4 pins
face the port's logic. The link ports' SRAMs stand at the ends of the long edges nearest their pins (link 12 north-west,
link 13 south-west, link 14 north-east, link 15 south-east). The middle of the block is a macro-free column about 80 um
wide for ``nts_core``, from about 187.5 to 267.5 um.

A cluster segment is 455 / 6 = 75.8 um. Ports 2, 3, 8 and 9 share their segment with the centre column, which leaves
35.8 um beside it and about 10.7 um of channel next to their SRAM pair. A cluster port has 78 signal pins, which need
7.5 um at every second M5 track (96 nm), so the channel holds them.

The slot SRAMs are 42 um deep, which leaves a band of 30 um between the north and south macro rows. The band carries the
rows and columns on M4 and M6. About 900 signals cross each face of the centre column. In the band alone they have 625
M4 tracks (48 nm pitch) and 351 M6 tracks (64 nm pitch, less the 25% for power), and would take 92% of them. They
therefore also use M6 over the macro rows, which brings the M6 tracks to about 1,336 and the share to about 46%.

Where an M7 strap runs over the pin edge of a queue SRAM, the SRAM is moved half a strap pitch into its channel. The
SRAM's abstract leaves a 0.1 um strip of M4 free along that edge, and a signal wire placed there under the strap's via
stack shorts the macro's supply pins.

Power grid and IR drop
----------------------

The chip grid feeds VDD and VSS on M7 along both long edges, so M7 carries vertical straps with pins at both ends. M5
adds vertical straps and M6 horizontal ones, M1 and M2 carry the cell rails, and stacked via arrays join the layers. The
power stripes of both nets together use at most 25% of the tracks of each layer above M3, which gives each net 12.5% of
M5 and of M7. No shape is drawn on M8, M9, V7 or V8.

The grid was sized on a planning estimate of 180 mW, of which 80 mW is in the macros (3 mW for each slot SRAM and 2 mW
for each queue SRAM), so each net carries about 257 mA at 0.7 V. The current crosses at most 57 um, half the height, to
the nearer feed. With the kit's sheet resistance of about 0.46 ohm per square on M5 and 0.40 on M7, 12.5% of each in
parallel is about 1.7 ohm per square. For a current spread evenly over the core and fed at both long edges, the largest
drop is the current times the sheet resistance times the height over eight times the width, 0.257 A x 1.7 x 114 /
(8 x 455), or about 14 mV. The limit is 3% of 0.7 V, 21 mV, which leaves about 7 mV for vias and rails. The macros
stand next to the feed, so the even spread is pessimistic.

Sign-off read 337.5 mW at the typical corner in run 11 (the release run), 265.1 mW of it in the macros. The cells'
72.5 mW come from the
activity of the workload run of the testbench in the ``func`` mode, taken without cell delays, so glitch power is left
out. Each SRAM's power is that of its typical-only Liberty view, and sign-off adds to it the 3 mW and 2 mW above, which
gives 6.90 mW for each slot SRAM and 9.67 mW for each queue SRAM. The SRAM figures and the total are therefore
estimates. The static IR analysis takes every instance's power from that computation and feeds each net at its M7 pins
as an ideal supply. In run 11 it gave 1.91% (13.4 mV) on VDD, worst at the queue SRAM of link 14, and 1.96% (13.7 mV)
on VSS, worst at a clock tree buffer in the south middle. Both drops rest on the SRAM estimates. Run 8 had read
1.52% on VSS, at the queue SRAM of link 15; why the layout changes of run 9 moved that point was not traced.

Sign-off checks the limit with ideal supplies at the block's M7 pins, so the drop of the chip grid up to those pins adds
to the block's own. The integration notes (Luing-NTS integration notes, section Power and IR drop) give what is left of
the 3% for the chip grid.

Clocks
------

The ``clk`` tree starts at the north middle pin. The SRAM clock pins hang on the register tree: they are taken off
the clock before the tree is built, and each SRAM then gets a clock buffer of its own beside its pins, fed from the
parent of the nearest ungated leaf buffer, so that it is clocked with the registers around it rather than on a macro
tree of its own. The tree is bounded in
skew so that the port registers stay within 30 ps of the mean arrival, because the port budgets are given against that
mean. The farthest sink is about 340 um from the pin (half the length plus the height). The ``pclk`` tree is local to
the west end.

The tree is built with LVT buffers, as the Vt plan gives them, and about 24,000 sinks over 475 um take five to seven
buffer levels and a clock gate at about 30 ps a stage at the slow corner. Three tree settings took the latest arrival,
an SRAM clock pin behind its own buffer, from 308.3 to 302.7 ps (run 8): clock wires estimated on M5 with BUFx12f to
BUFx24 buffers, then wider leaf clusters and longer buffer spacing (both deeper), then the x4 clock gate and a 60 ps
slew aim.

Insertion delay bound
~~~~~~~~~~~~~~~~~~~~~

The first estimate of this plan, about 250 ps at the slow corner, was made before any tree existed. The bound that the
design needs is derived here. The chip's clock tree balances its branches against the block's mean register arrival
M, which the Liberty views carry in their clock arcs, and every port budget counts from that mean. M therefore drops
out of the port paths, and it costs timing only through on-chip variation on the part of two clock paths that they do
not share. The block's own timing derates its tree by 5%, but not the chip's branch to the neighbouring register,
which is balanced to M and so is about M long past the block's clock pin.

============================== ========================================================== ==========================
term                           rule                                                       bound on M
============================== ========================================================== ==========================
output budgets, SS             the tx register's clock-to-output (about 105 ps), the wire M at most 20 times the
                               to the pin, 25 ps of uncertainty and the budget (250 or    port setup slack (above
                               320 ps) fit in the 714 ps period, with 5% of M left for    2 ns)
                               the chip's capture branch
input budgets, SS              as above, on the neighbour's launch branch                 above 2 ns
input hold, FF                 with a zero minimum input delay, the neighbour's launch    M at most 20 times the
                               branch, 5% early, takes 5% of M from the hold slack        port hold slack
uncommon part of the tree, SS  an internal path whose launch and capture branches split   latest arrival about 430
                               near the root loses 10% of any growth of M (5% late at     ps
                               launch, 5% early at capture)
crossing bound, 714 ps         the bound ignores clock latency, and held data is read two none on M
                               clk edges after the synchronized request, so only skew
                               inside clk counts
============================== ========================================================== ==========================

The internal term binds at the slow corner. With run 8's worst setup slack of +16.1 ps at a mean arrival of 273 ps,
the tree can grow by about 160 ps before that slack is spent, which gives about 430 ps for the latest arrival. The
port terms leave more than 2 ns at the slow corner, because the port setup slacks are all above 100 ps (107.7 ps at
the link inputs in run 9).

The hold term binds at the fast corner, where the mean clk arrival is about 167 ps and 5% of it is about 8 ps. The
flow's ECO stage therefore repairs the data inputs as if their minimum input delay were 15 ps below zero (about 8 ps
for this term and about 6 ps by which sign-off reads less hold than the flow on the port wires).

``make check-layout`` holds the latest ``clk`` arrival at the slow corner, SRAM clock pins included, to 430 ps, and
every port path's hold slack at the fast corner to 5% of its clock's mean register arrival. Both use the flow's own
extraction.

Timing budgets at the slow corner
---------------------------------

Setup is checked at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The period of 714 ps less 25 ps of setup
uncertainty leaves 689 ps, and 5% OCV leaves about 656 ps of path delay. Both SRAM models are typical-only, and the
kit's cells slow by about 1.4 times from the typical to the slow corner, so the macros are derated late by 40% at the
slow corner, beyond the 10% that sign-off asks. Figures that rest on these models are estimates.

================================ ===========================================================================
path                             budget
================================ ===========================================================================
rx pins to stage 1               689 ps less 250 ps (cluster) or 320 ps (link, ``step_sync``) outside
nomination to queue SRAM address eligibility, XOR search and entry select, ahead of an SRAM setup of about
                                 70 ps
queue SRAM read to row (stage 2) a read of about 305 ps, which feeds only the row multiplexer
wire stages 3 and 5              at most 270 um of repeated M6 wire, about 113 ps, about 258 ps with the
                                 registers
stage 4                          idle test, credit lookup, 16-way round robin, select fanout and 16-to-1
                                 multiplexer, the longest logic in the block
credit loop                      grant, decrement and next lookup, similar to stage 4
stage 6 to tx pins               689 ps less 250 ps or 320 ps outside, straight from the tx register
APB                              4 ns outside of the 10 ns ``pclk`` period
================================ ===========================================================================

Stage 4 closes with upsized LVT gates, with about 90 ps to spare before the wire inside the centre column, or with SLVT
gates (about 190 ps). It misses with minimum-size LVT gates. SLVT cells are at most 32% of instances, and LVT gives the
flip-flops and clock buffers.

Sizing parameter
----------------

``TSI_DEPTH`` sets the interchange depth. It limits the hold time, never the throughput, and each entry adds 16 x 33
flip-flops with their share of the read multiplexers, about 930 cells. At the first synthesis the top of the accepted
range came nearest the planned 85,000 cells, so 20 was chosen. Later RTL changes (the decoded row entries and the
extra queue pointers) raised the count to 86,213 at 20, and at RTL freeze the planned 18 came nearest: 85,033 cells.

============================ =================
item                         value
============================ =================
planned                      18
accepted                     4 to 20
chosen at first synthesis    20 (80,728 cells; 78,867 at 18)
cells at 20 before freeze    86,213
chosen at RTL freeze         18 (85,033 cells)
============================ =================

Verification
------------

The self-checking testbench is written from this specification, independently of the RTL. A reference model predicts
every tx word and tx credit. It predicts static words exactly per cycle from the schedule. Packets are checked per input
and queue flow, in order with the route shift, never duplicated or lost, and only in slots that the schedule leaves
idle. The bench prints these figures.

================================ ===================== ===============================================================
figure                           run                   bound
================================ ===================== ===============================================================
``packet_fill_pct``              ``test=workload``     at least 60, the least over three schedules at full uniform
                                                       load (no static traffic, inputs 0 to 7 static to outputs 8 to
                                                       15 in every slot, random with 4 to 12 busy outputs per slot)
``static_moved_words``           ``test=workload``     0 static words sent in another slot than scheduled, or lost
``static_latency_cycles``        ``test=latency``      at most 6 for hold 0, the same for every port pair
``port_words_per_cycle``         ``test=full_static``  at least 1.0, the least over ports and directions
``packet_flow_words_per_cycle``  ``test=packet_flows`` at least 0.9 (project target), one flow alone and a full
                                                       permutation, no static traffic, credits returned at once
================================ ===================== ===============================================================

The link credit protocol and the nomination and grant pipeline are model-checked in Murphi (``make model``, outside CI)
at the smallest size at which two inputs collide on one output. The credit model checks that a counter plus the flits
and credits in flight plus the receiver's occupancy equals the queue capacity, and that a reset of one end alone breaks
it. The nomination model checks that every flit leaves once and in order under static cancel, refusal and rewind, that
every queue can still empty from every reachable state, and that a queue is not passed over in two slots in a row that
are free of static words, in which it had a flit to nominate, an idle slot and no refusal, while the input nominated
nothing. Each model is also run with the rules that the plan had before the second review, and the nomination model
with the skip after a cancel of releases 1.0 to 2.0. Those runs must fail with the expected message, except the
skip rule without the new check, which must pass.

======================================= ========== ======= =======================================================
run (``make model THREADS=1``)          states     time    result
======================================= ========== ======= =======================================================
credit, common reset window             18,266     < 1 s   no error, no deadlock
nomination, rules of this specification 334,004    116 s   no error, liveness holds
credit, reset of one end alone          72         < 1 s   credits are not conserved (expected)
nomination, no cancel of later          34,648     1 s     a granted row does not hold its queue's head (expected)
nominations
nomination, rewind on every refusal     169,669    11 s    a granted row does not hold its queue's head (expected)
nomination, skip after a cancel         367,696    129 s   no error, liveness holds
(releases 1.0 to 2.0), without the
passed-over check
nomination, skip after a cancel         21,928     < 1 s   a ready queue is passed over repeatedly (expected)
(releases 1.0 to 2.0)
======================================= ========== ======= =======================================================

A record that is cancelled or voided by a refusal is cleared in the model rather than marked void, since nothing reads
it again. With more than one thread the count of states at the first error varies from run to run.

The nomination model was cut down to stay under five minutes. It has two inputs and two outputs, with input 1 holding
only queue 0, queues of two entries and at most two arrivals per queue, static words at input 0 only, output 0 idle in
every slot and only output 1's idle bit free, credit limited on output 0 alone, and a one-bit preference that toggles
every cycle without the load at slot 0. The column, tx stage, route shift, tx credit and full-queue drop are not
modelled, and a grant counts as the departure. Its liveness property shows that the queues can always still empty, which
is weaker than showing that a flit with credit and idle slots is eventually granted under fair conditions, and it was not
seen to fail on a planted fault; it holds under the skip after a cancel too. The passed-over check is a bounded safety
property. It leaves out credit, since an input nominates without it, and slots that another queue of the same input
takes, because the one-bit preference is never reloaded, so it cannot show that a flow keeps its share against other
queues. The credit model covers one direction of one link with two queues of capacity two, a
wire of up to four words each way, untimed, with at most two reset windows, and takes the minimum reset length as
release only when nothing is in flight on the link.

The models fixed these rules, which the RTL follows. Only a refusal by credit or round robin opens a refusal window. A
refusal and a static cancel of one queue in one cycle leave its in-flight count at 0, because the cancelled record is
already void. A grant return and a static cancel of one queue in one cycle both decrement it. Eligibility and the
nominated entry use the values at the start of the cycle, with the in-flight count of a queue cancelled in that cycle
taken one lower.

RTL freeze
----------

RTL freeze is declared at commit caa9c5e. From then on coverage runs in CI, and every RTL change needs a reason from a
report, a review or a failing test.

============================== =====================================================================================
item                           at freeze
============================== =====================================================================================
RTL                            ``rtl/`` as at commit caa9c5e
``TSI_DEPTH``                  18, as planned (RTL default, ``make`` default and the reference model)
synthesized cells              85,033, 24,113 of them registers (synthesis report; sign-off counts 85,001)
cell area with scan            15,112 um2, every flip-flop counted as its scan twin; macros 15,730 um2
outline                        4:1; core 475.20 by 118.80 um (56,453.8 um2); die 479.52 by 123.12 um
``die_area_um2``               59,038.5
starting utilization           54.6%
============================== =====================================================================================

The rule that fixed the outline: a 4:1 core whose sides are multiples of 2.16 um (eight rows and 45 M4 tracks, so
that macros flush with either long edge keep their pins on the M4 tracks), the smallest such core at or under 56%
starting utilization of the synthesized and scanned design. The next smaller step, 466.56 by 116.64 um at 56.7%, was
tried at depth 18 (runs 7a and 7b): global routing ended with 13 times the overflow of the larger core, concentrated in the
channel west of the centre column, and detailed routing left 51 violations there. The floorplan now states the outline
as fixed numbers, and prints the starting utilization that the design gives.

Release 1.1
-----------

Release 1.1 adds the ID register (see the interface specification) and spare cells for later metal-only fixes, as a
functional ECO on release 1.0's routed layout. Release 1.0's RTL, testbench and scripts are unchanged, so ``make``
still rebuilds release 1.0 exactly, and ``make eco`` builds release 1.1 on it.

================================ ===================================================================================
step                             what is done
================================ ===================================================================================
patched copy                     ``eco/id_register/rtl.patch`` and ``tb.patch`` applied to copies of ``rtl/`` and
                                 ``tb/`` under the build
synthesis                        the same synthesis script on the patched copy
cone transfer                    ``scripts/eco_cone.py`` takes the fan-in cones of ``response_data``,
                                 ``response_error`` and the response clock gate's enable from the new netlist (230
                                 cells, register and port names matched) and lists the old cone's gates that nothing
                                 else reads (103)
layout                           ``flow/eco_id_register.tcl`` on release 1.0's final database: the new cone in, the
                                 old cone's gates cut and tied as spares, revision and spare ties, spare groups, the
                                 cone alone repaired and legalized with every start cell locked, touched nets
                                 rerouted, fill; a database after each step (``6_eco_1_cone`` to
                                 ``6_eco_4_routed``, then ``6_final``)
finish and views                 the release 1.0 scripts on the ECO folder, views in ``views/id_register/``
================================ ===================================================================================

The ECO leaves the floorplan, the power grid, the clock trees and the scan chains as they are. The response path is
the only logic that changes. Its registers have no reset and load only at accept, so a read that ends without error
returns the value that the register held at accept, also across ``rst_n``.

Revision bits
~~~~~~~~~~~~~

Each of the eight revision bits comes from a tie cell of its own, ``u_apb.u_register_file.u_revision.g_bit[i]``, and a
tie cell of the other polarity, ``spare_revision_i``, stands beside it with its output open. A later revision moves
bit i's net from one tie's output pin to the other's, which changes metal and vias only.

Spare cells
~~~~~~~~~~~

A metal-only fix reconnects cells that are already placed, so spares must be near the logic that a fix touches. A spare
d um away adds about 2d of wire, about 0.42 ps/um when repeated on M6 at the slow corner. Near the port registers and
the SRAM inputs, where release 1.0 has +22 ps, 25 um of spacing costs about 21 ps. In the centre column, with about
90 ps, 100 um costs about 84 ps.

==================================== =======================================================================
item                                 value
==================================== =======================================================================
group                                NAND2x1, NOR2x1, INVx2, AOI21x1, OAI21x1, AO22x1 (a 2:1 multiplexer with
                                     the inverter), XOR2x1, BUFx4, and a TIELOx1 that ties every input
spacing                              25 um along x over the port regions, one group in every 25 um of each
                                     macro-free span across y, and 100 um in the centre column
groups                               60 (540 cells), placed in free sites by the legalizer
other spares                         8 revision ties, the old response cone's 103 gates on 7 ties
flip-flops                           none, because a spare flip-flop off the chains breaks the chain count and
                                     one with a tied clock is an unclocked register
protection                           dont_touch, inputs tied, outputs open
==================================== =======================================================================

``make eco-sample-fix`` shows that the plan serves. On a scratch copy of the ECO layout it inverts STATUS bit 0
(``late_sync``) on its read path with the nearest spare inverter, ``spare_11_2``, 0.62 um from the register, by
changing three nets and routing them again. No cell moves or changes, the router leaves no violation, and the bit's
path to ``response_data[0]`` has +367.9 ps of setup slack at SS (+367.4 ps before), while the design's worst setup
and hold slack stay at +9.12 ps and +7.86 ps in the flow's own timing. The scratch copy is not part of release 1.1.

Frozen layout and goals
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/nts_id_register.toml`` includes the same limits as release 1.0 and keeps ports,
pins, pin order, outline, clock tree and placement of release 1.0's routed layout. No cell is removed or moved, and no
spare is a flip-flop, so no exception is needed. The goals bound the frozen figures by the plan's count: 0 cells moved,
removed or resized, at most 900 cells added (230 cone cells, some repair buffers, 540 spares and 15 ties, about 790)
and at most 800 nets rerouted (the cone's 230 nets, the nets of the cone's leaves and of the cut gates, and the 67
spare tie nets, about 700).

Release 1.2
-----------

Release 1.2 moves the revision to 0x12 and takes the coupling off the APB output net of ``u_apb.result_data[12]``, as
a metal-only revision of release 1.1's routed layout. Every cell of release 1.1 keeps its master and place, fill
included, and only wires and vias change. Release 1.1 stays at 0x11 and still rebuilds to its layout, and ``make
revision`` builds release 1.2 on it.

================================ ===================================================================================
step                             what is done
================================ ===================================================================================
patched copy                     release 1.1's patches, then ``eco/revision_1_2/rtl.patch`` and ``tb.patch``
                                 (revision 0x12 and the testbench's expected ID), on a copy of its own
synthesis                        the same synthesis script on that copy, for the equivalence check
reconnect                        ``flow/eco_revision.tcl`` opens release 1.1's DEF, moves bits 0 and 1 to the spare
                                 ties and takes the wiring off every net of the named list
                                 (``6_rev_1_reconnect``)
route                            in the same session every other net is made special with its wires and vias as
                                 special shapes, the output path nets get keep-outs one track wide on either side,
                                 and only the named nets are routed, on M2 to M5 (``6_rev_2_scratch.def``)
splice                           ``scripts/splice_def.py`` puts the named nets' new wiring into the patched DEF
                                 (``6_rev_3_spliced.def``), ``flow/eco_revision_final.tcl`` reads it as the final
                                 database and runs the router's check on it
rounds                           a router fault on a named net is kept out in a further round, up to three
finish and views                 the release 1.0 scripts on the release 1.2 folder, views in ``views/revision_1_2/``
================================ ===================================================================================

No placement, repair or fill step runs. The held wiring is special only in the scratch session, whose DEF is read for
the named nets alone, because the router otherwise moves neighbouring wires and clock trunks of an incremental route.
The router does not see the line ends of special shapes, so its first round can leave a line-end keep-out fault
against a held wire. The check of the spliced layout finds it, and the next round blocks that spot.

Revision bits
~~~~~~~~~~~~~

================ ========== ========== ===============================================================================
bit              1.1        1.2        change
================ ========== ========== ===============================================================================
0                1          0          net ``eco_net_226`` moves from ``u_revision.g_bit[0].g_high.u_tie`` (TIEHI) to
                                       ``spare_revision_0`` (TIELO)
1                0          1          net ``eco_net_184`` moves from ``u_revision.g_bit[1].g_low.u_tie`` (TIELO) to
                                       ``spare_revision_1`` (TIEHI)
2 to 7           as 1.1     as 1.1     none
================ ========== ========== ===============================================================================

The tie left behind keeps its place with its output open. Each bit net has one sink, ``eco_111732/A3`` for bit 0
and ``eco_100032/C2`` for bit 1, in the ID read of the response cone.

Timing with the new bit values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer takes a tie cell's output as a constant, so the arcs through a bit's gate that the constant blocks were
never timed or repaired in release 1.1. ``make revision-timing`` times release 1.1's sign-off layout and extraction
with the two sinks set to the release 1.2 values by case analysis, one session for each mode and corner. The table
gives the worst slack of the design and of paths through the two gates (ps).

=========== ======== ========= ========== ================ ================ ==========================================
mode        corner   check     design     through, 1.1     through, 1.2     worst path with the 1.2 values
=========== ======== ========= ========== ================ ================ ==========================================
func        SS       setup     +22.1      +193.6           +191.5           ``held_address[9]`` to ``response_data[1]``
func        SS       hold      +25.1      +175.3           +175.4           ``sync_status[0]`` to ``response_data[0]``
func        FF       setup     +233.9     +444.4           +443.4           ``held_address[9]`` to ``response_data[1]``
func        FF       hold      +7.1       +78.1            +78.2            ``sync_status[0]`` to ``response_data[0]``
capture     SS       setup     +58.7      +193.6           +191.5           ``held_address[9]`` to ``response_data[1]``
capture     SS       hold      +25.1      +175.3           +175.4           ``sync_status[0]`` to ``response_data[0]``
capture     FF       setup     +356.2     +444.4           +443.4           ``held_address[9]`` to ``response_data[1]``
capture     FF       hold      +7.1       +78.1            +78.2            ``sync_status[0]`` to ``response_data[0]``
shift       SS, FF   both      +26.2      none             none             the ID read is not a shift path
=========== ======== ========= ========== ================ ================ ==========================================

The opened arcs have over 190 ps of setup and 78 ps of hold at the tighter corner, and the design's worst paths do not
change, so no spare cell is needed. Shift mode has no path through the two gates (worst shift setup +511.2 ps at SS,
hold +7.3 ps at FF).

Coupling
~~~~~~~~

In sign-off's SS extraction the output net of ``u_apb.result_data[12]`` (``_000333_``) holds 7.51 fF in release 1.0
and 8.19 fF in release 1.1, pin capacitance left out. ``scripts/coupling_nets.py`` traces the
34 APB output paths back from their ports through buffers and inverters to their registers in release 1.1's DEF, reads
their coupling in release 1.1's sign-off extraction, and keeps the ECO wires (nets whose wiring differs from release
1.0's DEF, or is new) that couple 0.04 fF or more to the path of ``apb_prdata[12]``. The seven it finds are listed in
``eco/revision_1_2/coupling_nets.txt``, with the whole coupling table of the 34 paths. A first reroute of those seven
moved ``eco_net_194`` off the track between the net and two further ECO wires, ``eco_net_193`` and ``eco_net_195``,
which then coupled to it in the flow's extraction. They are listed in ``eco/revision_1_2/exposed_nets.txt``.

==================== ============ ==================================================================================
net                  coupling fF  why it is rerouted
==================== ============ ==================================================================================
``eco_net_194``      0.473        beside ``_000333_`` on M2
``_000545_``         0.143        rerouted by release 1.1, 0.030 fF in release 1.0
``eco_net_171``      0.097        beside ``_000333_``
``eco_net_142``      0.056        beside ``_000333_``
``_000557_``         0.045        rerouted by release 1.1
``eco_net_157``      0.043        beside ``_000333_``
``_023335_``         0.160        beside the inverter output ``net17284`` on the same path
``eco_net_193``      0.026        exposed once ``eco_net_194`` moved
``eco_net_195``      0.010        exposed once ``eco_net_194`` moved
==================== ============ ==================================================================================

The other output paths also gained 0.2 to 1.7 fF in release 1.1, but their paths are shorter, and only
``apb_prdata[12]`` sets the group's read-back figure. The keep-outs stop a rerouted wire from taking the track next to
any of the 34 paths.

Masks
~~~~~

The revision changes M1 to M7 and V1 to V6, and the base layers stay. The new wiring lies on M2 to M5, but five of the
coupling wires had segments on M6 (``eco_net_142``, ``_000545_``, ``_000557_``) or M7 (``eco_net_157``,
``eco_net_195``), which their removal changes, and every rerouted pin connection lands a new V1 via whose enclosure
is drawn on M1. Rerouting only the four coupling wires that lie on M2 to M5 would have held M6, M7, V5 and V6, but
left the net at 9.24 fF in the flow's extraction against 8.98 fF for the nine (release 1.0 8.69 fF, release 1.1 9.64
fF), about half of the added capacitance, which would not bring the APB read-back within its tolerance. Release 1.2
therefore changes every metal layer, and the frozen check holds cells, fill and the base layers.

Frozen layout and goals
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/nts_revision_1_2.toml`` includes the same limits as release 1.0 and keeps ports,
pins, pin order, outline, clock tree, placement and base layers of release 1.1's routed layout. The goals are 0 cells
moved or resized, at most 11 nets rerouted, the count of ``eco/revision_1_2/changed_nets.txt`` (two bit nets and nine
coupling wires), and at most 2 cells added and 2 removed. The frozen figures count a tie cell only while its output
drives a net, so the two spare ties that take over bits 0 and 1 count as added and the two ties left open as
removed, while placement and base layers show every cell in its place. ``make revision-diff`` compares the two
DEFs: every section but the nets must be equal, and the nets that differ must be exactly those of the list.

Release 2.0
-----------

Release 2.0 is a new implementation from RTL that gates the SRAM clocks, with a full new mask set. Function, ports,
outline, macro places and pin places are those of release 1.2, so the abstract's outline and pins equal release 1.2's
and the block drops into the same place on the chip. The ID register reads revision 0x20.

The reason for changing the frozen RTL is sign-off's power report of release 1.2 over the third schedule's measurement
window (28,416.308 to 29,558.708 ns of the seed 1 workload): 328.07 mW, of which 265.65 mW in the 32 SRAMs. The SRAM
Liberty views charge 1.345 pJ on every edge of each clock pin whatever the enables, 185.65 mW in the window, and the
fixed 3 and 2 mW per macro of the requirements make up the remaining 80 mW. The slot SRAM works in one cycle of four
while a schedule runs, and the queue SRAM is written only for a packet flit. The target is ``power_mw`` at most 260
mW over that window, in ``signoff/nts_low_power.limits.toml``.

================================ ===================================================================================
step                             what is done
================================ ===================================================================================
patched copy                     release 1.1's and 1.2's patches, then ``low_power/rtl.patch`` and ``tb.patch``
                                 (revision 0x20 and the testbench's expected ID), on a copy of its own
synthesis                        the same synthesis script on that copy
layout                           release 1.0's flow with the variant ``low_power`` (``flow/low_power_place.tcl``,
                                 ``flow/low_power_cts.tcl``) in ``build/low_power/nts``
views                            release 1.0's view scripts, committed in ``views/low_power/``
================================ ===================================================================================

Releases 1.0, 1.1 and 1.2 keep their RTL, patches and scripts, and ``make layout-md5`` rebuilds them to their MD5s.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin has a clock gate of its own in the SRAM wrapper, and the macro's enable pins keep their present
enables. An assertion in each wrapper was meant to hold every macro enable to its gate's enable, but in release 2.0
it compares one net with itself and cannot fail; release 3.0 replaces it (section Release 3.0, RTL changes).

=============== ============================================= =======================================================
pin             gate                                          enable
=============== ============================================= =======================================================
slot ``clk``    ``u_output_NN.u_slot_ram.u_clock_gate``       ``ram_enable``, the register that drives ``ce_in``
queue ``wclk``  ``u_input_NN.u_voq_ram.u_write_gate``         the write enable, from the ``rx_type``, ``rx_data``
                                                              and count registers
queue ``rclk``  ``u_input_NN.u_voq_ram.u_read_gate``          some queue holds a flit and its slot is idle:
                                                              OR over q of (``count[q]`` not 0 and ``slot_idle[q]``)
=============== ============================================= =======================================================

The queue SRAM's read enable ``nominate_any`` comes from the nomination search late in the cycle, on release 1.2's
worst path. A queue is eligible only while its count exceeds its in-flight count and its slot is idle, so the read
clock's enable is a superset of ``nominate_any`` taken from the count and ``slot_idle`` registers alone. The count is
read from its register, so the flit written into an empty memory at edge t+1 enables the read clock in cycle t+1, the
first cycle in which its queue can be eligible, and the read at edge t+2 passes. A flag registered from the counts
would be one cycle late there. The nomination stays where it is, so the Murphi model of the grant loop is unchanged.

``test_mode`` is the test enable of the new gates, so they pass every edge in shift and capture. The gates of release
1.0 keep ``scan_en``.

Register gating
~~~~~~~~~~~~~~~

Release 1.0 already gates the interchange words, queue pointers, slot entry registers and APB registers. The other
flip-flop groups were ranked from sign-off's ``power/instances.tsv`` of release 1.2 over the window by internal power
and output switching. At full offered load most of them load a change in most cycles, and the large groups that do not
(the credit counters, 2.3 mW) take their enable from the grant, on the worst path. Release 2.0 gates the table command
fields of the wire stage to the ports, which hold still through every schedule, with the table valid a stage ahead. An
assertion holds the fields stable in the cycle after a command, since the outputs read them once more there.

A gated row register in each input, enabled on a static word, a nomination and the zero after one, was tried and left
out. The rows carry a word or a flit in over 80% of the window's cycles, and its gates and busy flags cost more than
it saved.

Timing of the gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times every gate's enable against the gate's own clock edge, which comes earlier than the macro's by the
gate's delay. The worst enable checks in release 2.0's first clean sign-off (run 18, ``func``; shift has the same
hold and over 9 ns of setup):

=============== ====================== ====================== ===============================================
gate            setup at SS (ps)       hold at FF (ps)        worst start
=============== ====================== ====================== ===============================================
slot ``clk``    +282.0                 +77.2                  ``ram_enable``
queue ``wclk``  +89.1                  +100.0                 ``rx_data[28]`` (setup), ``count_reg[3]`` (hold)
queue ``rclk``  +179.2                 +47.2                  ``count_reg[1]`` (setup), ``slot_idle[11]`` (hold)
table fields    +411.9                 +96.4                  ``table_valid``
=============== ====================== ====================== ===============================================

The write enable decodes the flit's queue from ``rx_data`` and reads that queue's full bit, so it is the slowest of
the three, with 89 ps in hand. The design's worst setup is +13.5 ps at SS and its worst hold +6.1 ps at FF.

Spares, floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow inserts release 1.1's 60 spare groups (a tie and eight gates each, inputs tied low, ``dont_touch``) at release
1.1's sites after the first global placement, and a tie of the other polarity beside each of the eight revision ties,
which come from the RTL. The tie repair leaves both alone, and the legalizer places them with the other cells.
``make check-layout`` counts the groups and measures the Manhattan distance to the nearest group.

=============================== ===================== =====================
distance to the nearest group   release 1.1           release 2.0
=============================== ===================== =====================
1,328 port registers            mean 14.9, max 38.9   mean 15.8, max 45.4
3,488 SRAM input pins           mean 18.7, max 54.3   mean 18.7, max 54.5
centre column, every 1 um       mean 15.0, max 29.9   mean 15.3, max 30.0
=============================== ===================== =====================

The check asks for a mean within the port pitch of 25 um and at most 60 um for port registers and SRAM inputs, and at
most 50 um in the centre column. The groups stand in the free spans between macros, so the pin half way down a
macro's edge is the farthest.

The floorplan script is release 1.0's, and it gives release 1.2's core, 475.20 by 118.80 um, and its 32 macro places
and orientations. ``flow/low_power_floorplan.tcl`` then puts every signal pin on the layer and shape that release
1.2's committed abstract gives it, and ``make compare-abstract`` holds release 2.0's abstract to release 1.2's. In
placement every SRAM clock gate is moved onto its macro's clock pin and legalized beside it.

The tree step takes the 48 SRAM clock gates off ``clk``, sizes them to ICGx5 (the 25 fF macro pin left the x2 gate of
the RTL at about 160 ps of slew at SS), and joins each to the net that feeds its nearest ungated leaf buffer, where
release 1.0 put each SRAM's clock buffer. The macro is then clocked from the same tree level as the registers around
it, one gate delay after the leaf buffer's input. The gate is slower than release 1.0's buffer, so each macro's clock
comes a little later than that of the registers that feed it (flow extraction, SS, no derate):

================= ================================== ==================================
macro clock pin   release 1.2, macro minus feeders   release 2.0, macro minus feeders
================= ================================== ==================================
slot ``clk``      +1.0 ps (-7.1 to +10.4)            +21.9 ps (+7.1 to +36.9)
queue ``rclk``    +14.4 ps (+9.0 to +25.5)           +27.8 ps (+16.6 to +39.2)
queue ``wclk``    +13.4 ps (+8.0 to +25.9)           +25.8 ps (+15.9 to +38.3)
================= ================================== ==================================

The later macro clock gives setup into the SRAMs and takes it from their read paths, whose worst slack is above the
design's. Hold into the SRAMs is repaired at both corners.

Sign-off
~~~~~~~~

``signoff/nts_low_power.toml`` includes the locked ``signoff/nts_low_power.limits.toml`` (the limits and goals of
``nts.limits.toml``, the power workload, the ``func`` mode, the window and ``power_mw`` at most 260 mW), and has no
frozen table and no ECO goals. Its views are in ``views/low_power/``, compared by its rebuilt check, and a fourth
fault moves one pin of a copy of the abstract for ``make compare-abstract``. ``make signoff`` runs the sign-off and
these own checks on the release 2.0 layout: the empty queue bench and its mutants, ``make scan-shift``, ``make
xcheck``, ``make check-layout`` with the spare groups and port hold on sign-off's extraction, output reading, capture
timing, the read-back of the views, the abstract comparison, the SRAM clock duty from the netlist simulation and
``make layout-md5``.

Release 3.0
-----------

Release 3.0 is the 1.5625 GHz speed grade of release 2.0: the chip's faster bin runs its inter-chip lanes at 50 Gb/s,
which in 32-bit words is a ``clk`` period of 640 ps against 714 ps. It is a new implementation with a full new mask
set. Cycle counts, ports, outline, macro places, pin places and the SRAM clock gating are release 2.0's, so both bins
share the chip floorplan and its software, and the ID register reads revision 0x30. The function is release 2.0's but
for one rule: a queue whose nomination a static word cancels is nominated again in the cycle of the cancel, where
release 2.0 skips it (section Cancel, refusal and rewind). The static latency stays
6 cycles pin to pin and the idle test and grant one cycle per output. The port budgets stay 250 and 320 ps, since they
are the delay outside the block at SS, which a faster clock does not shorten.

The limits are release 2.0's with ``clk`` at 640 ps in ``func`` and ``power_mw`` at most 280 mW, over the third
schedule's window of the workload run at 640 ps, 28,686.560 to 29,710.560 ns (``signoff/nts_speed_grade.limits.toml``).
The 280 mW are release 2.0's 260 mW with the part that scales with the clock scaled: 84.56 mW of fixed macro figures
and leakage plus 175.44 mW times 714/640. At 640 ps the window holds a different draw of the same kind of schedule,
because the bench draws its stimulus on every ``clk`` edge while the table loads are timed by ``pclk``, so release
3.0 is compared with release 2.0's layout on the same 640 ps run.

================================ ===================================================================================
step                             what is done
================================ ===================================================================================
patched copy                     release 2.0's patches, then ``speed_grade/rtl.patch`` and ``speed_grade/tb.patch``
                                 (revision 0x30 and the testbench's expected ID), on a copy of its own
constraints                      ``constraints/nts_speed_grade_func.sdc``, ``_shift.sdc`` and ``_capture.sdc``
synthesis                        the same synthesis script on that copy, at 640 ps
layout                           the flow variant ``speed_grade`` in ``build/speed_grade/nts``
views                            release 1.0's view scripts, committed in ``views/speed_grade/``
================================ ===================================================================================

Releases 1.0 to 2.0 keep their RTL, patches, constraints and scripts, and ``make layout-md5`` rebuilds them to their
MD5s, release 2.0's DEF among them.

Constraints of each release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release reads the same mode files, which set the functional period and the crossing bound from
``functional_period`` (714 ps unless set first). Release 3.0's files set it to 640 ps and then read them.

=========== ========================================================== ===================================================
release     files read                                                 ``clk`` in ``func`` and crossing bound
=========== ========================================================== ===================================================
1.0 to 2.0  ``nts_func.sdc``, ``nts_shift.sdc``, ``nts_capture.sdc``,  714 ps
            each reading ``nts_common.sdc``
3.0         ``nts_speed_grade_func.sdc``, ``_shift.sdc``,              640 ps
            ``_capture.sdc``, each reading the file above
=========== ========================================================== ===================================================

The crossing bound follows the functional period, because held data is read at least two ``clk`` edges after the
synchronized request, so only skew inside ``clk`` counts against it.

RTL changes
~~~~~~~~~~~

Release 2.0's layout timed at 640 ps with these constraints (run 23) fails setup at SS by up to 60.5 ps over 2,259
endpoints. The queue SRAM read address and the credit loop cannot be given slack by clock placement, since setup and
hold at a macro input move with its clock. Each change keeps every cycle count: logic moves across an existing
register, a decision is taken a cycle ahead from next-state values, or an encoding changes.

======================================= =============================================================================
change (``nts_input``)                  effect
======================================= =============================================================================
``pending`` flag per queue              count above in-flight, loaded in the gated pointer block from next-state values
                                        (both outcomes of the late nomination computed ahead), replaces the 4-bit
                                        compare at the head of eligibility
one-hot record 4 (``result_queue``)     loaded from a decode of record 3, with ``result_live`` in one register, takes
                                        the queue compares out of the granted and refused masks
one-hot record 0 (``nominated``)        the previous nomination, so a cancel is the static-word test ANDed with it
``credit_queue`` register               ``tx_credit``'s queue field, loaded with ``grant`` and zero otherwise
cancel and nomination in one cycle      a cancelled queue stays eligible and nominates the cancelled entry again
                                        (section Cancel, refusal and rewind); the entry is the next entry less the
                                        cancel, from registers alone
======================================= =============================================================================

A trial synthesis of the input unit alone at a free period, with the cancel mask registered straight from the rx
pins (a form left out, since those pins must go straight into a register), read the address 52 ps earlier through 9
cells in place of 12, for about 300 more cells and 51 more flip-flops an input. In sign-off's timing at SS the worst
read address moves from -57.1 ps on release 2.0's layout to +11.1 ps on a release 3.0 layout. The credit loop keeps release 2.0's RTL. A registered
request, formed a cycle ahead with the next hop's credit looked up from the counters' next state, shortened the loop
in synthesis from 461 to 371 ps, but added 5,905 cells to the core. In layout the wider core lost more to wire than
the loop gained: the worst core paths read -25 ps at placement and -4.7 ps after the tree, against -18.7 and +0.1 ps
without it, and global routing overflowed once the port registers stood at their pins. The credit loop is closed by
placement and repair instead (section Physical).

Three faults of release 2.0's RTL are corrected here. The skip after a cancel is the first (section Cancel,
refusal and rewind). The interface specification gives zero queue bits on a credit
bus whose valid bit is 0, but release 2.0's ``tx_credit`` carried the last nominated queue there, and the new
``credit_queue`` register fixes it. The assertions in the SRAM wrappers compared a macro enable with the gate's
enable, one net, and could never fail. Each wrapper now counts the rising edges at the macro's own clock pins and
stops the simulation when an enabled cycle passes without one, half a cycle after the ``clk`` edge.

Physical
~~~~~~~~

The flow is release 2.0's with four steps of its own (``flow/speed_grade_*.tcl``):

- The first global placement keeps the core's registers, and the logic cones behind them, in the 80 um centre column
  (``flow/speed_grade_guides.tcl``). Left free, the larger input units pushed the core 60 um west and the credit loop
  lost over 100 ps of wire. The guide is removed after that placement, because the placer keeps repair and tree
  buffers out of a group's box.
- Every tx port register, with the inverters and buffers between its QN and the pin, is moved onto its pin and
  legalized, and the other cells are placed once more around them. The inputs' first registers take no logic but the
  reset gate and are left where timing puts them.
- The spare groups stand every 12.5 um near ports and SRAMs and every 50 um in the centre column (section Spares).
- The repair after routing and the final timing read OpenROAD's extraction of the routed DEF, as sign-off does, in
  place of the flow's own, which read the link paths 6 to 9 ps optimistic in release 2.0.

The SRAM clocks stay late behind their gates, as in release 2.0, and SLVT is given by the repair steps to the cells
of failing paths, within the 32% limit.

Spares
~~~~~~

A metal-only fix adds wire from the logic to the nearest group and back, about 1 ps of delay for every um of distance
at SS (13 to 46 ps at release 2.0's mean and farthest distances, 15.8 and 45.4 um; design review, finding G5). At 640
ps release 3.0 closes with median setup slacks of 50 ps on the queue read address, 92 ps at the rx registers and 200
ps at the tx outputs (a working layout, sign-off's timing at SS), so the groups must stand close enough that a fix on
a median path keeps half its slack. Groups every 12.5 um near the ports and SRAMs, and every 50 um in the centre
column, give 216 groups; ``make check-layout`` holds the mean distance from port registers and SRAM inputs to 12.5 um,
the farthest to 45 um, and every point of the centre column to 25 um. ``make speed-grade-sample-fix`` times one sample
on release 3.0's first layout (commit fe1ec1b): the drop error bit of port 0 read inverted through the spare inverter
9.0 um away adds 18.5 um of wire and takes 24.6 ps from the bit's read path at SS (314.5 to 289.9 ps), the spare's own
delay included, with no router or antenna violation and the base layers unchanged. On the layout of the mended cancel
rule the same script adds 6.9 um of wire and takes 18.1 ps from that path, but fails its design-wide check, because
the flow's own extraction reads the design at -16.8 ps before any change (sign-off's: +3.4 ps), so no sample fix was
timed on that layout.

Insertion delay bound
~~~~~~~~~~~~~~~~~~~~~

The terms of release 1.0's derivation (section Clocks) are taken again at 640 ps from release 3.0's own slack. The
internal term binds: an internal path whose branches split near the root loses 10% of any growth of the mean arrival
M, so the tree may grow by ten times the internal setup slack at SS. With about +10 ps of internal slack at a latest
arrival of about 360 ps, the bound is about 450 ps; it is set at 430 ps, release 2.0's figure. The port terms leave
far more: the tx outputs close with over 100 ps of setup at SS, which allows M up to 2 ns, and the port hold at FF
keeps its 5% of M (``make check-layout``).

Sign-off
~~~~~~~~

``signoff/nts_speed_grade.toml`` includes the locked limits and has no frozen table. Its views are in
``views/speed_grade/``, compared by its rebuilt check, and its fourth fault moves one pin of a copy of the abstract
for ``make speed-grade-compare-abstract``, which holds release 3.0's abstract to release 2.0's. ``make signoff``
runs the sign-off and these own checks on the release 3.0 layout: the empty queue bench and its mutants, the credit
monitor and the input unit's lockstep bench (``make speed-grade-benches``), ``make scan-shift``, ``make xcheck``,
``make check-layout`` with the spare groups, the SLVT share and port hold on sign-off's extraction, output reading,
capture timing, the read-back of the views, the abstract comparison, the SRAM clock duty of both layouts on the 640
ps run and ``make layout-md5``. ``make signoff-2.0`` signs off release 2.0 as before.
