Luing-NTS ports and registers
=============================

The switch ``nts`` has 16 ports, an APB3 register port, a step sync input, two clocks with their resets, and scan. Ports
0 to 11 face the processor clusters and are named ``cluster00`` to ``cluster11``, and ports 12 to 15 are the links
``link12`` to ``link15``. Each port P has the same four buses. "rx" is toward the switch and "tx" away from it. Every rx
input goes straight into a flip-flop and every tx output comes straight from one. The specification (Luing-NTS
specification) gives the pipeline, the slot table and the packet rules, and this document gives what is seen at the
pins.

Edge n is the n-th rising edge of ``clk``, and cycle n is the time between edge n and edge n+1. A register loaded at
edge n drives its output during cycle n.

Ports
-----

The budget is the input or output delay outside the block, against the mean clock arrival at the port registers. The
minimum delays are 0, and every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - name
     - direction
     - width
     - clock
     - budget
   * - ``clusterNN_rx_word`` (NN = 00 to 11)
     - in
     - 34
     - ``clk``
     - 250 ps
   * - ``clusterNN_rx_credit``
     - in
     - 5
     - ``clk``
     - 250 ps
   * - ``clusterNN_tx_word``
     - out
     - 34
     - ``clk``
     - 250 ps
   * - ``clusterNN_tx_credit``
     - out
     - 5
     - ``clk``
     - 250 ps
   * - ``linkNN_rx_word`` (NN = 12 to 15)
     - in
     - 34
     - ``clk``
     - 320 ps
   * - ``linkNN_rx_credit``
     - in
     - 5
     - ``clk``
     - 320 ps
   * - ``linkNN_tx_word``
     - out
     - 34
     - ``clk``
     - 320 ps
   * - ``linkNN_tx_credit``
     - out
     - 5
     - ``clk``
     - 320 ps
   * - ``clk``
     - in
     - 1
     - 
     - 640 ps in ``func`` (714 ps before release 3.0), 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - bounded at 640 ps to its synchronizer (714 ps before release 3.0)
   * - ``step_sync``
     - in
     - 1
     - ``clk``
     - 320 ps
   * - ``pclk``
     - in
     - 1
     - 
     - 10 ns
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - bounded at 640 ps to its synchronizer (714 ps before release 3.0)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 4 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 4 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 4 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 4 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 4 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``clk`` (bit 15 ``pclk``)
     - ``shift`` mode only
   * - ``scan_out``
     - out
     - 16
     - ``clk`` (bit 15 ``pclk``)
     - ``shift`` mode only

The top module has one parameter, ``TSI_DEPTH`` (integer, 4 to 20, default 18). ``scan_out`` is tied low in the RTL and
driven by the chains after scan stitching.

Words and credits
-----------------

===== ================================================================
type  word [33:32]
===== ================================================================
00    idle
01    static word, data [31:0]
10    packet flit, route and payload in [31:0]
11    reserved, treated as idle at rx and never sent
===== ================================================================

Every idle word that the switch sends is all zeros. A received idle or reserved word is ignored whatever its data.

A packet flit holds its output at this switch in [31:28], its output at the next switch in [27:24] (the next-hop queue,
which its credit counts), its output at the switch after that in [23:20], and payload in [19:0]. A flit that enters by
input i leaves with [31:28] set to the received [27:24], [27:24] set to the received [23:20], [23:20] set to i, and
[19:0] and the type unchanged.

A credit bus carries valid in [4] and a queue in [3:0]. ``P_rx_credit`` returns one credit for queue [3:0] of the
neighbour that ``P_tx_word`` feeds. ``P_tx_credit`` returns one credit for queue [3:0] of this switch's input P. When
valid is 0 the switch drives the queue bits as 0, and it ignores the queue bits of a received credit whose valid is 0.

Static traffic
--------------

A static word sampled at input i at edge m is captured in slot m+5 by every output whose entry for that slot has capture
1 and source i. With read index 31 in the same slot it is on that output's tx pins during cycle m+5. Written to an
interchange entry and sent from it h slots later, it is on the pins during cycle m+5+h. The slot entry rules and the tx
select are given in the specification, section Slot table and interchange.

While run is 1, slot 0 of a step is the cycle that starts at edge n+20 when ``step_sync`` is sampled high at edge n, and
the static word captured in that slot was sampled at edge n+15. The sync rules are in the specification, section
Schedule control.

Packet traffic
--------------

A packet flit sampled at input i at edge m is written to queue [31:28] of input i at edge m+1, unless that queue already
holds 8 flits during cycle m. It can leave on the tx pins of output [31:28] no earlier than cycle m+7, and only in a
slot that is idle for packets. Flits of one input and queue leave in the order in which they arrived, each exactly once.

A flit granted in the arbitration of cycle c is on the tx pins during cycle c+3. Its credit leaves on the ``tx_credit``
bus of input i during cycle c+2, one cycle before the flit leaves, with valid 1 and queue [31:28]. Every other cycle
carries no credit on that input's ``tx_credit``.

A credit sampled on ``P_rx_credit`` at edge m reaches counter (P, queue) at edge m+2 and counts in the arbitration of
cycle m+2. Each counter starts at 8 after ``rst_n``. A flit is granted to output P only while its counter for the flit's
[27:24] is above 0.

Registers
---------

Addresses are byte addresses with one 32-bit register in every four, and ``apb_paddr[1:0]`` is ignored. Every register
lives in the ``clk`` domain and is reset by ``rst_n``, not by ``presetn``. Unused bits read 0 and are ignored on write.

========= ============== ========== ========================================================= ==========
address   name           access     bits                                                      reset
========= ============== ========== ========================================================= ==========
0x000     CTRL           RW         [0] run                                                   0
0x004     STEP_LEN       RW         [10:0] step length L, 1 to 1024                           1024
0x008     STATUS         RW1C       [0] late_sync, [1] early_sync                             0
0x00C     CREDIT_ERR     RW1C       [15:0] output port P got a credit beyond 8                0
0x010     DROP_ERR       RW1C       [15:0] input port P dropped a flit for a full queue       0
0x014     STEP_COUNT     RO         [31:0] syncs that started a slot 0 since ``rst_n``        0
0x018     ID             RO         [7:0] revision, [12:8] ``TSI_DEPTH`` (release 1.1 on)     see below
0x020     TABLE_DATA0    RW         [31:0] table word bits [31:0] (slots 4w and 4w+1)         0
0x024     TABLE_DATA1    RW         [31:0] table word bits [63:32] (slots 4w+2 and 4w+3)      0
0x028     TABLE_CMD      WO         [7:0] table word w, [11:8] output, [31] 1 write, 0 read   reads 0
========= ============== ========== ========================================================= ==========

A write of TABLE_CMD with [31] at 1 writes {TABLE_DATA1, TABLE_DATA0} to word w of the output's slot table. With [31] at
0 it reads that word into TABLE_DATA1 and TABLE_DATA0. The access completes after the SRAM operation. The slot tables
have no reset and keep their contents through both resets. STEP_COUNT wraps at 2^32.

ID exists from release 1.1. Its bits [7:4] hold the major and [3:0] the minor revision, so it reads 0x11 in [7:0] for
release 1.1, 0x12 for release 1.2, 0x20 for release 2.0 and 0x30 for release 3.0, [12:8] hold the interchange depth
``TSI_DEPTH`` (4 to 20), and [31:13] read 0. Its value is fixed by the layout and no reset changes it. In release 1.0,
0x018 is outside the register map. Software reads ID before it loads slot tables, because the hold indexes of a table
must stay below the depth.

Every access holds ``apb_pready`` low while its request goes to the ``clk`` domain and its acknowledge returns, and the
number of wait states is not fixed. ``apb_prdata`` is defined only in the cycle that ends a read without error. An
access ends with ``apb_pslverr`` and changes nothing in these cases:

- an address outside the table above,
- a write to STEP_COUNT or ID,
- a read or write of STEP_LEN while run is 1,
- a write of TABLE_CMD while run is 1 (TABLE_DATA0 and TABLE_DATA1 are plain registers and stay accessible),
- a write to STEP_LEN of 0 or of more than 1024, taking all 32 bits of ``apb_pwdata``,
- the reset cases below.

Resets and acceptance edges
---------------------------

Each reset must stay low for at least 8 rising edges of ``pclk`` and 16 rising edges of ``clk``. The edges below hold
with ``test_mode`` at 0. Let a be the first ``clk`` edge at which ``rst_n`` is sampled low and r the first at which it
is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - edges
     - outcome
   * - tx registers loaded at a+1 to a+5
     - normal operation, so a static word with hold 0 sampled at edge a or earlier can still leave
   * - tx registers loaded at a+6 to r+5
     - idle words, and no tx credit
   * - rx words and rx credits sampled at a+1 to a+5
     - taken as in normal operation until the reset clears them at edge a+6, so they can change the tx credit loaded
       at a+5
   * - ``step_sync`` sampled at a+1 to r+5, and rx words and rx credits sampled at a+6 to r+5
     - no effect
   * - rx words, rx credits and ``step_sync`` sampled at r+6 and later
     - accepted, from the reset state (queues empty, counters 8, run 0, step length 1024, status, error bits and
       STEP_COUNT 0, interchange invalid, counter waiting)
   * - APB transfer whose access phase or wait overlaps the ``pclk`` copy of the ``clk`` reset
     - ends with ``apb_pslverr``, and a request already sent to the ``clk`` side is dropped and never performed after
       release

The ``pclk`` copy is a two-flop synchronizer on the reset of the ``clk`` domain, which the ``clk`` units see in cycles
a+5 to r+4. While a ``pclk`` period is longer than six ``clk`` periods, as at the rated clocks, the copy shows the reset
from the second or third ``pclk`` edge after ``rst_n`` falls until the second or third after it rises, and a transfer
whose setup phase is sampled at the third ``pclk`` edge after ``rst_n`` rises, or later, is served. With a faster
``pclk`` these ``pclk`` edges count from ``clk`` edges a+5 and r+5. Within one edge of either boundary a transfer may be
served or may end with ``apb_pslverr``, but it never hangs. A read that ends without ``apb_pslverr`` returns the value
that the register held at the ``clk`` edge that accepted the request, also when ``rst_n`` falls before the ``pclk`` side
loads the result. Release 1.0 misses this rule, because its response registers are cleared by ``rst_n`` (see the
README). A table write whose SRAM write was done before the reset reached the ``pclk`` side may still end with
``apb_pslverr``, so software reloads a table whose write overlapped a reset.

Let b be the first ``pclk`` edge at which ``presetn`` is sampled low and p the first at which it is sampled high again.
Every transfer whose setup phase is sampled from b+3 up to p+2 ends in its first access cycle (``apb_pready`` 1) with
``apb_pslverr`` and has no effect. A transfer whose setup phase is sampled at p+3 or later is served. A transfer whose
setup phase is sampled before b+3 either completes or ends with ``apb_pslverr``, and a request that reached the ``clk``
side is done whole or not at all. ``presetn`` changes nothing in the ``clk`` domain, and the switch keeps forwarding
with its last settings.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB table access and the table read-ahead on one slot SRAM
     - Cannot happen. Tables are reached only while run is 0, else the access ends with ``apb_pslverr``, and the
       read-ahead reads the SRAM only while run is 1. APB accesses are served one at a time, so a write of CTRL never
       overlaps a table command.
   * - credit return and grant on one counter in one cycle
     - Both apply. The new value is the old one less 1 plus 1. A result above 8 leaves 8 and sets CREDIT_ERR[P].
   * - two or more nominations for one output in one arbitration
     - The candidate after the input last granted by that output wins. The order after ``rst_n`` is free. The others
       are refused, and each refused input also has its nominations for that output in the next four arbitrations
       refused, then rewinds to the refused flit.
   * - static word and a nomination on one row (review finding R2)
     - The static word takes the row. The nomination of the cycle before the static word entered stage 1 is void, and
       it gives no grant, no tx credit and no packet on any tx pin. Its flit is nominated again, in order, from the
       cycle in which the static word is in stage 1 on (from the next cycle on in releases 1.0 to 2.0).
   * - flit for a full queue
     - The flit is dropped and DROP_ERR[i] is set, also when a grant frees an entry of that queue in the same cycle.
       No credit is sent for it.
   * - write and read of one queue entry in one cycle
     - Cannot happen. The read is of a stored flit and the write is into a free entry, and a full queue takes no write.
       The queue SRAM returns the old data for a read of the address written at the same edge.
   * - new flit and a grant on one queue in one cycle
     - Both apply to the count, and the flit is stored unless the queue held 8 flits.
   * - ``step_sync`` against the last slot L-1
     - Sampled 19 edges before the edge that starts slot L-1, its slot 0 follows slot L-1 and nothing is set. One edge
       earlier, slot L-1 is not run and early_sync is set. One edge later, one waiting slot follows slot L-1 and
       late_sync is set.
   * - ``step_sync`` and a CTRL write of run in the same few cycles
     - The order is free. A sync sampled while run is still 0 is ignored, and software sets run well ahead of the
       first sync.
   * - static capture and a packet nomination for one column
     - Cannot happen. An input nominates only outputs whose slot is idle for packets, and a slot with capture or send
       set is not. A nomination for such a slot would be refused.
   * - interchange write and read of one entry in one slot
     - The read sends the old word, or an idle word if the entry was invalid, and the write stores the new one.
   * - RW1C write of 1 and a hardware set of the same bit in one cycle
     - The bit stays set. Other bits written with 1 clear.
   * - status event and an APB read in the same few cycles
     - The order is free. A later read sees the bit.
   * - APB access and ``rst_n``
     - As in the reset table. An access ends with ``apb_pslverr`` or is served, and a dropped request is never
       performed after release.
   * - APB access and ``presetn``
     - As above for ``presetn``.
