quad_02: first layout of the complete partition
================================================

This run took the complete partition RTL, with the accumulator and the
cluster stage in, through the whole flow. The package still declared ten scan
chains. It set the partition's scan chain count and checked the memory clock
branches at full size.

Synthesis
---------

The first synthesis of the complete RTL gave 31,918 cells and 5,820 flops.
Later revisions of the cluster stage and of the recount (which now squares
its ring limits in the pipeline instead of storing them) brought that to
30,282 cells and 4,923 flops (4,921 of them scan flops, the reset
synchronizer's two stay out). At 450 flops a
chain that needs eleven chains, and the package now declares eleven.

==============================  =============================
Unit                            Flops at the first synthesis
==============================  =============================
u_cluster                       1,520
u_triplet_gen                   1,197
u_recount                       1,077
u_solver                        863
u_hit_store                     586
u_vote_accum                    168
u_bist                          70
read capture (three wrappers)   192
ports, queue and sequencing     145
reset synchronizer              2
==============================  =============================

The partition is close to twice the planned 17,000 cells and under the
34,000 ceiling. Synthesis keeps every register by name and polarity, which
costs about 3% of cells (880) against a free register policy on this RTL.

Layout
------

==============================  ===============================
Figure                          Value
==============================  ===============================
Core                            1674.2 x 1183.1 um
Utilization, floorplan / final  52% / 52%
Cells after layout              34,989
Scan                            4,921 flops on 10 chains, 493 at most
Register clock arrival          1.54 ns (slow, mean)
Memory clock lead               0.47 to 0.51 ns
Worst setup slack (flow)        +1.02 ns
Hold violations (flow)          0, with a 0.1 ns margin
Hold buffers                    202, of which 70 at the hit RAM and 20 at the even bank
Global route overflow           10 gcell edges, 19% usage
Router violations               0
Run time, synthesis to views    8 min 48 s on 4 threads
==============================  ===============================

The floorplan check passed utilization, macro orientations and edges,
keep-outs, the memory pin edges, pin sides and layers, and every flop on a
chain. It failed the chain count against the package, which by then asked
for eleven chains.

Memory clock branch
-------------------

On the full partition the tree builder put all twelve memory clock pins on a
tree of their own, so every branch tapped that tree, and the first stage of
each branch read 0.21 to 0.23 ns of slew against the 0.2 ns clock limit. A
first fix ran the router's long-net repair on the clock, which buffered the
register tree too: its mean arrival went from 1.55 to 3.19 ns and setup fell
to -0.83 ns. The branch now gets one buf_4 halfway along any tap wire over
250 um, and the tree aims at 0.15 ns.

=========================  =========  ==============  ==========
Figure                     Before     Long-net repair  Repeater
=========================  =========  ==============  ==========
Register arrival (slow)    1.55 ns    3.19 ns         1.57 ns
Clock slew violations      6          1               0
Worst setup slack at CTS   +0.68 ns   -0.83 ns        +0.70 ns
=========================  =========  ==============  ==========

Not run here: sign-off's function, logic, power, IR drop and deck checks,
which wait for the layout with eleven chains.
