RECIP_BITS: the solver's reciprocal width from the cell count
=============================================================

The plan sizes a partition at 17,000 cells and lets ``RECIP_BITS`` (10 to 14)
set its size. The first synthesis of the complete partition gave 31,918 cells
and 5,820 flops at 12 bits (quad_02), and the RTL of the first sign-off runs
30,428 cells and 4,925 flops (quad_04). The reciprocal width moves only the
solver's seed table, its Newton step and the center and radius products, so
its reach is a few hundred cells, and no setting comes near 17,000.

We synthesized the partition at the RTL of the ring fit (d48b2d4) with each
width, from the same scripts, on 4 threads:

===========  ======  =====  ============  ===================================
RECIP_BITS   Cells   Flops  Area (um2)    Clock margin, synthesis estimate
===========  ======  =====  ============  ===================================
10           32,764  5,188  963,328       0.07 ns
12           33,119  5,216  961,807       0.05 ns
14           32,796  5,244  964,609       0.06 ns
===========  ======  =====  ============  ===================================

Ten bits comes nearest the planned 17,000 cells, so ``RECIP_BITS`` is 10
(commit 425c208). The counts move by a few hundred cells from one synthesis to
the next, and 14 bits lands within 32 cells of 10. The specification accepts
the whole range: at 10 bits 99.84% of random triplets bin as in exact
arithmetic, and the model run's events keep a margin for the 10-bit
reciprocal, so the bench compares records exactly at this width.

The partition stays at about 1.9 times its planned size and under the
34,000-cell ceiling. No logic was added or removed to reach a size.
