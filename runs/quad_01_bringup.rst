quad_01: flow bring-up on the partial partition
===============================================

The first pass of the partition flow ran on the partition RTL as it stood
before the vote accumulator and the cluster stage were written (both were
still port lists). The netlist is therefore not the design, but the run
exercised every stage: synthesis, floorplan with the scan swap, placement with
the stitch, the clock tree with the memory branches, routing, fill, GDS and
the three timing views. It decided three things in the scripts.

Results
-------

=========================  ==============================
Figure                     Value
=========================  ==============================
Synthesis                  24,695 cells, 3,940 flops
Core                       1557.6 x 1103.8 um
Scan                       3,938 flops on 10 chains
Register clock arrival     1.48 ns (slow, mean)
Memory clock lead          0.50 to 0.53 ns
Setup slack (sign-off)     +0.470 ns
Hold slack (sign-off)      +0.055 ns
Global route overflow      97 gcell edges, 19% usage
Router violations          0
Run time, floorplan to GDS about 5 minutes on 4 threads
=========================  ==============================

Sign-off's placement, grid, macros, antenna, electrical, slack, exceptions,
constrained, clocks, sdc and routing checks passed on this layout. Function,
logic, power, IR drop and the decks were not run, since the RTL was not
complete.

Memory clock branch
-------------------

The first version took the memories' clock pins off the tree before it was
built and fed each macro from the clock port through one buffer. The leads
came out right (0.50 to 0.60 ns), but the port net then carried three long
wires across the partition, and the final report showed::

    sram_clkbuf_u_vote_odd_ram_u_macro/A    0.20    0.40   -0.20 (VIOLATED)
    clkbuf_0_clk/A                          0.20    0.38   -0.18 (VIOLATED)
    clk                                     0.20    0.37   -0.17 (VIOLATED)

The macros now stay in the tree as ordinary sinks. After the tree is built,
each macro's four clock pins move to a buffer of their own, fed from a net up
the macro's own branch, and one to four small buffers take up the rest of the
lead, since the tree's levels lie about 0.3 ns apart. With the tree's slew aim
set to 0.16 ns the clock has no slew violation left.

=====================  ==================  =================
Macro                  Lead, root branch   Lead, own branch
=====================  ==================  =================
u_hit_ram              0.60 ns             0.52 ns
u_vote_even_ram        0.53 ns             0.53 ns
u_vote_odd_ram         0.50 ns             0.53 ns
clock slew violations  5                   0
=====================  ==================  =================

Utilization
-----------

The core was sized for 52% from the netlist with every flop in its scan form,
but the floorplan reported 53.3%. The stock flow gives every tied pin its own
tie cell before the outline takes effect, and every flop without a reset ties
its RESET_B high, which added about 2,900 tie cells. The sizing now counts
them, and the floorplan comes out at 52%.

Macro halos
-----------

The stock macro step drew soft blockages of 40 um around the fixed macros,
which would have kept the read capture flops away from the memory pins. It is
now told to draw none, and the floorplan draws its own keep-outs: 10 um in
front of each pin edge and 2 um on the other open edges.
