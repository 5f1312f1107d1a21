top_01: first layout of the top on the partition's views
========================================================

This run took the top RTL as committed at a83d572 through the whole flow,
with the partition's views from its run of 12:23 (outline 1683.84 x
1190.7 um, ten scan chains). The package still declared seven top chains. It
was the first time the floorplan, grid, scan, clock tree and antenna scripts
met the real partition abstract, and it decided the top's chain count.

Results
-------

=================================  ===============================
Figure                             Value
=================================  ===============================
Synthesis                          19,648 cells, 4,265 registers
Die                                3687.8 x 2445.7 um (1.51 : 1)
Spine, channel                     300.0 um, 41.6 um
Cells after layout                 23,755 (2,904 buffers, 399 diodes)
Cell area, spine and channels      440,161 um2, 50.8% of the free rows
Scan                               4,263 flops on 7 chains, 609 each
Worst setup slack (flow, slow)     +0.63 ns
Hold violations (flow)             0, with a 0.05 ns margin
Global route overflow              0, 18% usage
Router violations                  0
Run time, synthesis to GDS         about 25 minutes on 4 threads
=================================  ===============================

The synthesized top is 60% over the planned 12,000 cells and holds 4,265
registers against the 3,000 estimated, mostly in the distributor's queues
and the sorter's candidate store. At 7 chains that is 609 flops a chain, over
the 500 limit, and the floorplan check failed all seven chains::

    FAIL chain:0: 609 flops (planned 450, limit 500), ends at scan_out[0]
    PASS chains: 4263 of 4263 scan flops on 7 chains, longest 609

At 450 a chain the top needs ten chains, and the package now declares ten
(426 flops each).

Clock tree and flat timing
--------------------------

The partition views carry their inner clock latency, and the tree balanced
the top's registers to the partitions' registers rather than to their clock
pins. The project's scripts ran flat on both levels' flow parasitics (one
extraction per level, so the fast corner's figures rest on the nominal RC
and are estimates).

==========================================  ===========  ==========
Figure                                      Value        Limit
==========================================  ===========  ==========
clk to a partition clock input (slow)       0.50-0.55    2.2 ns
inside a partition                          1.50 ns      2.4 ns
clk to any flop or SRAM clock pin           2.05 ns      5.1 ns
mean register arrival, top / partitions     1.95 / 1.95-2.00 ns
SRAM clock lead                             0.36-0.50 ns
SRAM clock slew                             0.052 ns     0.2 ns
functional SRAM read slack, worst           1.02 ns      0.6 ns
functional SRAM write slack, worst          1.80 ns      0.6 ns
flat setup slack, func slow / fast          0.96 / 2.82 ns
flat hold slack, slow / fast                0.136 / 0.068 ns
flat setup slack, shift slow                2.02 ns
==========================================  ===========  ==========

Not checked in this run: sign-off's own checks, IR drop, DRC and LVS, and
the stricter antenna deck.
