Luing-NTS design review
=======================

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by working concrete
cases through it. Findings R1 to R10 come from the first review and S1 to S6 from the second, E1 to E4 from the review of the release 1.1 ECO, and M1 to M5 from the review of the release 1.2 metal-only revision below. Every finding was accepted
and the specification was changed for it, and no requirement was eased. Names of the form ``test=NAME`` are runs of the
testbench, and ``make model`` runs the Murphi models (``model/credit.m`` and ``model/nomination.m``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The preferred queue rotated together with the fallback search, so an input whose preferred queue was empty
       nominated its neighbour's preferred queue from then on. A cycle model of that rule gave 38 to 44% packet fill at
       full uniform load, against at least 60%.
     - The preferred queue is (port minus cycle) modulo 16 and the fallback searches upward from it, so a fallback
       does not follow a neighbour's preference. S5 and S3 later replaced the search order and the phase.
     - ``test=workload`` (``packet_fill_pct`` over its three schedules)
   * - R2
     - high
     - A static word entering stage 1 one cycle after a nomination took the row still tagged with that nomination. The
       output could grant it in an idle slot, a credit leaked for good, and the input advanced past a flit that was
       never sent.
     - The static word cancels the nomination of the cycle before. A row holding a static word has its nomination bit
       clear, and arbiters grant only packet rows.
     - ``test=packet_cases`` (a static word one to four cycles after a nomination), ``make model``
   * - R3
     - high
     - With one nomination in flight per queue and a five-cycle loop, one flow reached 0.2 words per cycle and a full
       permutation of flows 3.2 words per cycle for the whole switch.
     - Up to five nominations of one queue in flight on successive entries, with refusal of the later ones and rewind.
     - ``test=packet_flows`` (``packet_flow_words_per_cycle``), ``make model``
   * - R4
     - medium
     - Swapping the two route nibbles at tx left the third switch with the first switch's output as its destination, so
       a three-switch route went astray.
     - A route of three nibbles in [31:20], shifted up by one at tx, with the rx port written into [23:20].
     - scoreboard check of every packet in every run, ``test=packet_cases`` (route nibbles at their extremes)
   * - R5
     - high
     - Interchange entries had no valid bit. A static word missing in its capture slot, or an entry never written
       since reset, was sent as a static word with old data or X.
     - A valid bit per entry, set only by a static capture. An invalid entry, or a read index from ``TSI_DEPTH`` to 30,
       sends an idle word.
     - ``test=static_cases`` (missing word with hold 1 or more, first step after reset, read indexes ``TSI_DEPTH`` to
       30 at the built depth), the four-state simulation (``make sim``)
   * - R6
     - high
     - ``rst_n`` alone in mid-traffic left the neighbours' credit counters and this block's out of step. Flits were
       dropped downstream, counters could pass 8, and a flow could stop for good.
     - ``rst_n`` is a link reset with a defined first edge of acceptance, and counters saturate at 8 with a sticky
       error. S4 completed the rule.
     - ``test=reset_switch`` (mid-traffic, neighbours reset their credit state), ``test=packet_cases`` (credit
       overflow), ``make model``
   * - R7
     - high
     - The schedule had no start or change point. A table or step length write mid-step, or an early or late
       ``step_sync``, ran slots twice or never, and a table change over two words took effect across a step.
     - A run bit. Tables and step length are written only while run is 0, only ``step_sync`` starts a step, and late
       and early syncs set status bits.
     - ``test=step_sync`` (start, late, early, write while running)
   * - R8
     - medium
     - Synchronous resets sat behind closed clock gates, so queue counts survived ``rst_n`` and stayed X from power-up.
       Asynchronous assertion into every flip-flop was untimed.
     - Every clock-gate enable includes its reset, and both resets are asserted and released through synchronizers.
     - ``test=reset_switch`` (reset with queues holding flits), ``make sim``, sign-off timing of the reset paths
   * - R9
     - medium
     - An access during ``rst_n`` could not end at once with ``apb_pslverr``, because the ``pclk`` side learns of the
       reset only through a synchronizer. Accesses near either edge were lost or hung.
     - The error window is set by the ``pclk`` copy of the reset. A request already sent is dropped, and the minimum
       length covers the copy.
     - ``test=reset_switch`` (an access in each cycle of a transfer and around both edges of ``rst_n``),
       ``test=reset_apb``, ``test=regs``
   * - R10
     - medium
     - A 10% late derate on the typical-only SRAM models understated the slow-corner read by about 65 ps, because the
       kit's cells slow by about 1.4 times.
     - The macros are derated late by 40% at the slow corner, and figures resting on their models are marked as
       estimates.
     - placed and sign-off timing at the slow corner with that derate in the constraints
   * - S1
     - high
     - A static word cancelled the first of two nominations of one queue. The core had refused nothing, so it granted the
       second, and the head moved past the first flit, which was lost while the second could be sent again.
     - On cancel the input makes the nomination void and takes one off the in-flight count. The cancelled nomination
       is the youngest of its queue, so no later nomination of the queue exists. From release 3.0 the queue stays
       eligible in the cycle of the cancel and nominates the cancelled entry again. Releases 1.0 to 2.0 skip the queue
       for that cycle, which stops a backlogged flow whose free slots each follow a cancelled one.
     - ``test=packet_cases`` (static cancels in random traffic and one to four cycles after a nomination),
       ``test=cancel_backlog`` (release 3.0), ``make model``
   * - S2
     - high
     - Two nominations of one queue were refused. The first rewound the pointer, the queue was not nominated at once,
       and the second refusal rewound it to the second flit, which was then sent and the first lost.
     - A refusal rewinds to the head and makes the queue's other in-flight records void, whose results are ignored. The
       core refuses the same input and output for four more arbitrations.
     - ``test=packet_cases`` (refused flits of one queue rewind while another queue keeps going), ``make model``
   * - S3
     - medium
     - A step of 1,024 slots kept the 16-cycle preference in phase with the schedule, so an input with steady traffic to
       one output never nominated another whose only idle slots fell in those positions.
     - pref_count is loaded from the step count at slot 0, so every input prefers every output in every slot position
       within 16 steps.
     - ``test=packet_cases`` (output 5 idle only in slot 0 of a short step, output 14 always idle, every waiting
       flow served within a bound)
   * - S4
     - high
     - With ``rst_n`` on one switch alone, a neighbour of the same design had no way to restore its credit counters for
       the emptied queues, and its traffic to them stopped.
     - All switches and clusters on connected links share one ``rst_n`` window, and no packet is sent until every end
       accepts words again.
     - ``test=reset_switch`` (neighbours reset with the switch), ``make model`` (credit model, one end reset alone),
       the integration notes
   * - S5
     - high
     - With inputs 0 to 7 static to outputs 8 to 15, the upward fallback always landed on queue 0, which limited packet
       fill to 56%.
     - Queues are searched in the order port XOR pref_count XOR k, so the inputs nominate distinct outputs in every
       cycle.
     - ``test=workload`` (second schedule)
   * - S6
     - high
     - After software cleared run, reloaded the tables and set run again, an entry still valid from the old schedule was
       sent as a static word in the first step.
     - Every interchange valid bit is cleared in every cycle in which run is 0.
     - ``test=static_cases`` (words of an old schedule never leave after a reload)

The plan for release 1.1, a functional ECO on release 1.0's routed layout, was reviewed in the same way from the
requirements, the plan and release 1.0 itself. Findings E1 to E4 were accepted and the specification was changed for
each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Spare scan flip-flops would sit off every chain and clock tree. A tied clock pin leaves an unclocked register in
       both modes, and ``make scan-shift`` would count 24,113 plus the spares against the 24,113 of the chain list.
     - The spares are gates, buffers and tie cells only. A fix that needs a register is not a metal-only fix.
     - the release 1.1 sign-off (constrained, frozen clock_tree), ``make eco-checks`` (scan-shift on the ECO layout)
   * - E2
     - high
     - The frozen placement ("no start cell moved or removed") contradicted the removal of the old response cone's dead
       gates, so the frozen check would fail on every removed gate.
     - The 103 dead gates stay in place, cut from their nets with their inputs tied, as spares. Nothing is removed, so
       the frozen table needs no exception and the goal on removed cells is 0.
     - the release 1.1 sign-off (frozen, goals ``cells_removed`` and ``cells_moved`` at 0)
   * - E3
     - medium
     - A read whose response was loaded and acknowledged just before ``rst_n`` reached the register file had its response
       registers cleared while the ``pclk`` copy of the reset was still 0, so the access ended without error and returned
       0. STEP_LEN could read 0, and the ID register revision 0.0.
     - The response registers have no reset and load only at accept.
     - ``test=reset_read`` on the patched RTL, and ``make reset-read-1.0``, where release 1.0 returns 0 for 13 of 127
       offsets (listed in the README)
   * - E4
     - medium
     - Spare spacing taken from the reach of a whole ``clk`` cycle allowed about 780 um, more than the core, while the
       paths that a fix touches have +22 ps (SRAM inputs) to about 90 ps (centre column).
     - The spacing follows the slack nearby, 25 um in the port regions and 100 um in the centre column.
     - ``make eco-sample-fix`` (one status bit inverted with a spare inverter, timed at SS)


The plan for release 1.2, a metal-only revision of release 1.1's routed layout, was reviewed from the plan and release
1.1's records before the first run. The findings are M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - Applying the 0x12 patch to release 1.1's own patched copy makes release 1.1 synthesize and lay out revision
       0x12, so it no longer rebuilds to its layout, and release 1.2 would then flip bits of 0x12 and read 0x11 in place
       of 0x12. Release 1.1's revision mutant would stop applying.
     - Release 1.2 has a copy of its own (release 1.1's patches, then its own), its own synthesis and design
       description. Release 1.1's copy, netlist, mutants and layout stay at 0x11.
     - ``make layout-md5`` in ``make signoff`` (releases 1.0 and 1.1 at their MD5 in the build that makes release 1.2),
       ``make eco-mutants`` (five caught), ``make revision-mutants``, ``test=regs`` on release 1.2's copy (0x1212)
   * - M2
     - high
     - An incremental reroute in the database moves neighbouring wires and clock trunks, so held layers change,
       ``nets_rerouted`` exceeds the count of the plan and wires of release 1.0 move, with new coupling elsewhere.
     - Only the changed nets are routed, in a session opened from the DEF with every other net held as special
       wiring, and their wiring is spliced into the patched DEF. The goal on rerouted nets is the named list, held to a
       diff of the two DEFs.
     - the release 1.2 sign-off (frozen: placement, base layers; goals), ``make revision-diff``
   * - M3
     - medium
     - If the timer takes tie outputs as constants, moving bits 0 and 1 opens arcs through bit 1's gate in the ID read
       that release 1.1 never timed or repaired, in the cone of the worst capture path. A metal-only release allows no
       repair.
     - Before the first run, release 1.1's layout is timed with the release 1.2 bit values by case analysis in the
       functional, shift and capture modes at SS and FF, and capture timing runs on the release 1.2 layout.
     - ``make revision-timing`` (recorded in the specification), ``make revision-timing-checks``
   * - M4
     - medium
     - The plan called release 1.1 signed off while its ``make signoff`` ends with an error from the read-back miss,
       and a design is signed off only when the sign-off command and the own checks pass.
     - Release 1.1 is described as passing the sign-off command with one own check open.
     - the README and ``runs/release_1_1.rst``
   * - M5
     - low
     - ``make signoff`` for three layouts was put at about two hours, while run 14 alone took 126 minutes for two
       layouts, one sign-off and the own checks.
     - About 2 h 15 min for the first release 1.2 ``make signoff``. Only the newest release is signed off by
       ``make signoff``, because all three sign-offs would take about five hours.
     - the time of the first release 1.2 ``make signoff``, in its record

The recomputed budgets that held are derived in the specification: the area at 56% utilization, the macros' fit and the
pin channels beside the centre column, the crossbar tracks, the 270 um wire stage, stage 4 and the credit loop, the
static IR drop, the cell count against one sign-off level, and the Vt mix.


The plan for release 2.0, the power recovery, was reviewed from the plan and release 1.2's records before the first
run. The findings are P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A target over the whole workload run rewards gating the 21.9 us in which the third schedule's tables load over
       APB while the schedule idles, and register groups chosen from the whole run would be those that idle only
       then. The same design would read far more under full traffic.
     - The target is ``power_mw`` at most 260 mW over the third schedule's 1,600-cycle measurement window, in the
       locked limits, and register groups are chosen from that window. The whole run's figure is given beside it.
     - sign-off's power check over the window on release 2.0's layout, with the run's length in its note against
       release 1.2's 29,897.9 ns, and the whole-run figure, in release 2.0's record
   * - P2
     - high
     - A registered "memory holds a flit" flag as the read clock's enable is one cycle late for the first flit into
       an empty memory, so the row register takes stale data and the flit is lost.
     - The read clock's enable is taken from the count and ``slot_idle`` registers directly, and an assertion in each
       SRAM wrapper holds every macro enable to its gate's enable.
     - the assertions in every bench run, and ``make empty-queue``: one flit at a time into empty memories with the
       outputs idle, which fails on the mutant with the one-cycle-late flag (``make empty-queue-mutant``)
   * - P3
     - medium
     - Release 1.2's own checks include the DEF diff and the frozen table with its ECO goals, which every newly placed
       cell fails.
     - Release 2.0's configuration has no frozen table and no ECO goals, and its own checks are named.
     - the whole release 2.0 sign-off, and ``make signoff-2.0``: scan-shift, xcheck, check-layout with port hold on
       sign-off's extraction, output reading, capture timing, the read-back of its views, the comparison of its
       abstract with release 1.2's, the empty queue bench and the MD5s of the earlier layouts
   * - P4
     - medium
     - Spares taken from synthesis are placed by cell density alone and lose release 1.1's spacing, and a spare module
       that never toggles can fail the coverage check.
     - The flow inserts the spare groups at release 1.1's sites after the first global placement, and the revision
       ties come from the RTL.
     - the spare group count and distances in ``make check-layout``, and coverage in the whole sign-off

The plan for release 3.0, the 1.5625 GHz speed grade, and its limits were reviewed from the requirements and release
2.0's records before the first run, with attention to the operating cases, the limits, the mode changes and the
budgets. The findings are G1 to G5. Two of them changed the locked limits (G2, G3), and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Balancing the queue SRAM's gated clock against its feeders would remove the two hold buffers on the read
       address, but setup and hold at ``raddr`` are checked against the same ``rclk`` edge. The 27.8 ps by which the
       late macro clock relieves setup would go, the macro would still need about 55 ps of hold at FF and 10 ps of
       uncertainty, and the write gate's enable, about +15 ps at 640 ps, would fall to about -11 ps.
     - The macro clocks stay late behind their gates. Hold delay on the SRAM inputs goes only on short branches ahead
       of the search, never on the segment that the setup path shares, and the read address path (-60.9 ps) and the
       credit loop (-60.6 ps) are shortened in the RTL.
     - the read address and credit loop paths before and after each RTL change, and the gate enables' slack at SS
       and FF, in release 3.0's record
   * - G2
     - high
     - Port budgets scaled with the clock (224 and 287 ps) hand the block part of the neighbour's share, although
       250 and 320 ps are the delay outside the block at SS, which a faster clock does not shorten. A neighbour at 250
       ps would then need a 666 ps cycle.
     - The budgets stay at 250 and 320 ps in the locked limits. The port outputs come from registers at their pins
       with no logic after them, and each input's first register stands at its pin.
     - sign-off's port budgets and slack in ``func`` at SS on release 3.0, and the output reading
   * - G3
     - medium
     - Scaling all of release 2.0's 260 mW by 714/640 gave 290 mW, about 10 mW looser than release 2.0's target,
       because the 80 mW of fixed macro figures and the 4.56 mW of leakage do not grow with the clock.
     - ``power_mw`` is at most 280 mW: 84.56 mW plus 175.44 mW times 714/640.
     - sign-off's power check over the window on release 3.0, against release 2.0's layout on the same 640 ps run
   * - G4
     - medium
     - The bench draws its stimulus on every ``clk`` edge while the table loads are timed by ``pclk``, so at 640 ps
       the window holds different tables and traffic. A comparison with release 2.0's 248.2 mW or its duty table
       would compare different traffic.
     - The window at 640 ps holds a different draw of the same kind of schedule, and release 3.0 is compared with
       release 2.0's layout on the same 640 ps run.
     - a baseline run of sign-off's power check on release 2.0's layout under the release 3.0 limits, and the SRAM
       clock duty of both layouts on the 640 ps run
   * - G5
     - low
     - The spare spacing came from release 1.1's slack (+22 ps at port registers and SRAM inputs, about 90 ps in the
       centre) and the insertion-delay bound from +16.1 ps of internal slack at 714 ps. At 640 ps a metal-only fix at
       release 2.0's spacing adds 13 to 46 ps of wire to cones closed to a few picoseconds.
     - The spacing and the bound are derived again from the slack that release 3.0 closes with, and one sample
       metal-only fix is timed on the release 3.0 layout.
     - the spacing and the bound in the specification, the sample fix's slack in the record, and the spare distances
       in ``make check-layout``
