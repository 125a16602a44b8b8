Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0's routed layout: the ID register at 0x018, response registers that
keep their value through ``rst_n``, eight revision tie cells with a spare of the other polarity beside each, and 60
spare groups. Run 12 is its first whole sign-off.

===== ================================================= ============================= ===========================
run   command                                           time (eight threads)          verdict
===== ================================================= ============================= ===========================
12    ``make signoff-eco THREADS=8 SIGNOFF_JOBS=8``     93 min, clean checkout of     SIGNOFF PASS, 31 passed;
      ``SIGNOFF_FLAGS=--record``, empty build           6a03c24                       ``make eco-checks`` failed
===== ================================================= ============================= ===========================

Run 12 rebuilt release 1.0 from the committed files (``6_final.def`` MD5 e889077a76ba19f7709eec136c776f6e, as in
release 1.0), then the ECO stage, its views, the sign-off of ``signoff/nts_id_register.toml`` with ``--record``, and
the own checks on the ECO layout. The ECO stage's log:

.. code-block:: text

   eco: 103 gates of the old cone left as spares on 7 ties, 230 cells added
   eco: centre column 198.1 to 279.8 um
   eco: 60 spare groups, 555 spare cells with the revision ties
   eco: placed cone, setup slack -125.32 ps, hold slack 6.05 ps
   eco: repaired cone, setup slack -11.92 ps, hold slack 6.05 ps
   eco: 510 nets to route

The copied cone arrives at the small sizes and long fanouts of synthesis (a fanout of 24 with 219 ps of slew on the
ID decode), so it missed by 125 ps at placement. It is repaired with every start cell and every untouched net held by
dont_touch, which kept the repair inside the cone, and after routing the flow's own timing equals release 1.0's
(setup +9.12 ps, hold +7.86 ps). A first sign-off of the stage failed its parasitics check on the eight revision tie
nets, because the new tie cells were named with plain brackets while the database escapes them, so the extraction's
pin names did not match. New cells are now named as the database names its own.

======================== =============== ===============
figure                   release 1.0     release 1.1
======================== =============== ===============
setup slack, sign-off    +22.0 ps        +22.1 ps
hold slack, sign-off     +2.6 ps         +2.3 ps
power (estimate)         337.5 mW        337.6 mW
cell area                17,925 um2      18,000 um2
cells added              --              779
cells removed, moved,    --              0, 0, 0
resized
nets rerouted            --              676
======================== =============== ===============

Not yet run or failed: ``make xcheck`` did not start in run 12, because the patched RTL list reached its command line
with line breaks (fixed at 51b760a). ``make check-layout`` ran with release 1.0's port-hold script. The ``--release``
run, ``make eco-read-views``, and the output-reading and capture timing on run 12's layout were not run.
