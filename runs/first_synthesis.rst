First synthesis and TSI_DEPTH
=============================

The first synthesis of the whole design at full size, at the slow corner with LVT and SLVT cells, was run at the
planned interchange depth of 18 and at the top of the accepted range. The design is register-heavy: the interchange
alone holds 16 x TSI_DEPTH x 33 flip-flops, and the core holds 256 credit counters and the row, column and refusal
registers.

========= ========= ======== ======= =========== ============ ==========
TSI_DEPTH instances flip-    clock   area um2    SLVT share   slack est.
                    flops    gates   with macros              (ps)
========= ========= ======== ======= =========== ============ ==========
18        78,867    21,793   676     27,841      15.0%        +13.0
20        80,728    22,849   708     28,244      14.7%        +6.1
========= ========= ======== ======= =========== ============ ==========

Each entry adds about 930 cells, so even 20 stays about 4,300 cells below the planned 85,000. TSI_DEPTH is therefore set
to 20, the accepted value that comes nearest. No logic was added to reach a size. These two runs were made on the RTL as
it stood just before it was first committed. At d8fd7b3 (run 1 of the table) the count was 80,637 at depth 20, with an
SLVT share of 13.3% and an estimated slack of -4.5 ps, the worst path ending at a link port's tx credit.

The synthesis also showed that SLVT flip-flops were taken on a few output paths (about 80 of 21,800). The plan gives the
flip-flops LVT, so SLVT flip-flops are now barred in synthesis.
