Whole sign-off and RTL freeze
=============================

Run 6: the whole sign-off of the depth-20 layout
------------------------------------------------

``signoff run signoff/nts.toml`` on the layout of run 5 (commit 8cf1449, ``TSI_DEPTH`` 20) ran every check in both
modes at SS, TT and FF, on eight cores in 76 minutes. 22 checks passed, among them the bench, coverage, mutants,
equivalence, rtl, placement, macros, grid, routing, DRC, LVS, parasitics, electrical, clocks, sdc, constrained and
exceptions.
The excerpt is ``runs/signoff/run6.rst``. What failed, and what was done about it:

- structure: ``apb_paddr[1:0]`` is unread. The port list ignores those bits, so they are now listed under ``[[allow]]``
  with that reason.
- crossings: the shift-mode entry for the resets matched nothing, because sign-off does not search the shift mode.
  The entry is removed.
- gatesim, power and ir: every run on the final netlist failed on the bench's check that ``scan_out`` is low. The RTL
  ties it low, but the chains drive it after stitching. There was no output mismatch, and the runs on the synthesized
  netlist passed. The bench no longer checks ``scan_out``. Power and drop could not run, because their workload is one
  of those runs.
- slack: hold in the shift mode missed by 29 ps at every corner on ``rst_n`` and ``presetn`` into the first
  synchronizer stages, which the functional mode leaves without a hold check. The tree stage now repairs hold with the
  shift mode loaded as well.
- record: no row yet. The next whole run writes it.

Setup at SS was +16.5 ps, and hold in the functional mode +5.2 ps at FF. The mean clk arrival was 275.4 ps, the
port-register skew 19.4 ps, and the clock-pin slew 30.3 ps.

Runs 7a and 7b: depth 18 on the smaller outline
-----------------------------------------------

At ``TSI_DEPTH`` 18 synthesis gives 85,033 cells. Rounding the outline rule to the nearest 2.16 um step gave a core of
466.56 by 116.64 um (56.7%).

- Run 7a: detailed routing left 637 violations. 511 of them were on M4 at the pin edges of the queue SRAMs of ports 2
  and 8, where an M5 track ran 2 nm inside the edge, against the ends of the SRAM's M4 supply pins 48 nm in. The
  floorplan now moves such a macro into its channel until the nearest M5 track inside the edge is at least 16 nm in.
- Run 7b: with that change, 51 violations were left after eight rounds, all at x = 157.5 um between y = 36 and 85 um,
  west of the centre column. Global routing had exceeded the adjusted capacity on 9,550 gcell edges, against 724 on the
  depth-20 core.

So the outline is the smallest step at or under 56%: 475.20 by 118.80 um, 54.6%.

Tree-stage trials at depth 18
-----------------------------

Each trial rebuilt the clock tree of the depth-18 placement on the frozen outline, with everything else as in the flow.
The latency comes from the tree builder's own report at the tree stage, at SS.

================================================ ============== ========= ======== ===============
tree setting                                     latency (ps)   skew (ps) levels   leaf buffers
================================================ ============== ========= ======== ===============
flow before (BUFx12f to BUFx24, M5 clock wires)  299.7 - 332.9  33.3      8 - 10   1,129
x4 clock gates                                   302.2 - 328.9  26.6      8 - 10   791
leaf clusters of 40 sinks, 60 um                 313.6 - 349.6  36.1      9 - 12   1,166
slew aim 60 ps                                   271.9 - 308.4  36.4      6 - 8    820
100 um between buffers                           328.0 - 342.9  14.9      10 - 12  1,711
slew aim 70 ps                                   289.2 - 328.6  39.4      5 - 8    731
x4 clock gates and slew aim 60 ps (taken)        285.2 - 307.6  22.4      5 - 7    627
================================================ ============== ========= ======== ===============

Run 7: the frozen layout and its whole sign-off
-----------------------------------------------

The flow at commit c087a05, from the floorplan to GDS, took 3 minutes 19 seconds on four threads.

============================= ============ ============ ============ ============
figure                        2_place      3_cts        4_groute     6_final
============================= ============ ============ ============ ============
setup WNS at SS (ps)          -7.2         +1.3         +1.5         +1.1
setup TNS (ps)                -23.6        0            0            0
hold WNS (ps)                 not run      +5.3         +6.8         +8.0
router violations             n/a          n/a          n/a          0
============================= ============ ============ ============ ============

Before the ECO stage, the routed layout missed setup by 0.53 ps and hold by 0.18 ps by the flow's own extraction. The
ECO stage changed 2,203 cells and routed them again with no violation. ``make check-layout`` gave 116,608 cells, SLVT
16.4%, utilization 60.1%, port registers within 10.0 ps of their mean arrival of 296.1 ps, clk insertion delay 304.9 ps
at an SRAM clock pin (mean 281.2 ps over 24,059 sinks), and no shape on M8, M9, V7 or V8. ``make scan-shift``,
``make xcheck`` and ``make eq`` passed on the final netlist.

The whole sign-off (71 minutes on eight cores, ``runs/signoff/run7.rst``) passed 24 checks, gatesim among them. It
wrote the first ``runs/signoff.csv``. What failed:

- gatesim and record: the pending rows for them no longer matched a miss, so they were removed.
- power and ir: the workload test runs pclk at 1.2 ns to load its tables quickly, and sign-off wants the signed-off
  10 ns. The bench now takes ``+pclk_period_ns``, and ``[power]`` names the workload with 10 ns.
- slack: hold in the shift mode still missed by 33 ps on ``rst_n``. The tree stage had loaded the shift mode without a
  scene, so it was never timed. With a scene for each corner, a slack and electrical run on the next layout still
  read -1.5 ps at TT and -7.0 ps at FF. Four fixed buffers on each reset input now add about 40 ps at FF.
- electrical: a slew of 403 ps (limit 320 ps) on the scan-enable net, at a buffer 80 um from its driver. The flow's own
  extraction read 244 ps there. The ECO stage now runs ``repair_design`` with 40% of each slew limit in hand.

Run 8: the layout for hand-off
------------------------------

The flow at commit 5dbed32 on eight threads, from the tree stage to GDS, took 3 minutes 47 seconds. The tree stage
left hold at +5.3 ps (slow) and +4.0 ps (shift, fast). Before the ECO stage, routed setup was +1.0 ps and hold
+4.6 ps. The ECO stage changed 1,901 cells. It ended at setup +3.3 ps and hold +8.1 ps with no router violation.
``make check-layout`` gave 116,433 cells, SLVT 16.7%, utilization 60.2%, and port registers within 11.0 ps of their
mean arrival of 296.6 ps. The clk insertion delay was 302.7 ps at an SRAM clock pin, with a mean of 281.6 ps. Stripes
took M5 23.3%, M6 11.3% and M7 22.1% of the tracks, and the GDS had no shape on M8, M9, V7 or V8.

The whole sign-off of run 8 (about 76 minutes on eight cores, ``runs/signoff/run8.rst``) ended in SIGNOFF PASS: 28
checks passed and six had nothing to judge. Setup was +16.1 ps and hold +5.3 ps (worst over both modes and all
corners). Static IR drop was 1.91% (13.4 mV), and power 337.8 mW at the typical corner, 265.1 mW of it from the
macros. ``make scan-shift``, ``make xcheck`` and ``make eq`` passed on its final netlist, and ``runs/signoff.csv``
holds its record.
