quad_03: first sign-off of the partition
========================================

The layout of the complete partition with eleven scan chains went through
every sign-off check. Timing, the clock tree, the grid, IR drop, routing, DRC,
LVS and both equivalence checks passed; the layout missed three checks of its
own, and four more failed on the bench.

Results
-------

==================================  =====================================
Figure                              Value
==================================  =====================================
Synthesis                           30,431 cells, 4,925 flops
Placed cells                        35,595 (cell area 591,257 um2)
Die / core                          1684.8 x 1190.7 um / 1675.2 x 1183.1 um
Utilization                         52.6%
Setup slack, worst mode and corner  +0.561 ns (shift, slow)
Setup slack, function, slow         +0.739 ns
Hold slack, worst                   +0.056 ns (fast)
Register clock arrival              1.48 ns slow, 0.64 ns fast (mean)
Clock skew / port skew              0.162 ns / 0.087 ns
Clock slew                          92 ps
Power / IR drop                     27.9 mW / 0.026% (0.31 mV)
DRC / LVS / router markers          0 / clean / 0
Sign-off run time                   49 minutes
==================================  =====================================

Misses of the layout
--------------------

Sign-off's report gave::

    fail nets: 1 nets break an antenna rule: net7939 on Metal4 at
      u_hit_ram.u_macro/B_BIST_ADDR[2] (ratio 204.75, at most 200.00)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_hit_ram.u_macro/A_DOUT[8] 69.22 fF (at most 64)
    fail output_delay/func: 2 outputs have no set_output_delay:
      triplet_issued, vote_done

The router's own antenna check passed the first net, which sat just over the
limit, so global routes are now repaired against ratios 30% inside it. The
memory output is a capture flop's wire on the hit RAM's port A, which only
BIST reads; sign-off extracts slow nets with about 11% more capacitance than
the flow's estimate, so repair now keeps 20% of each capacitance limit and
10% of each slew limit in hand. The two outputs were new status ports of the
partition, added to the constraints' status group.

The same changes also let the memory clock branches tap any buffer net of the
register tree, with repeaters every 500 um, after a first attempt left the
odd bank tapping the clock port through six repeaters and a lead of 0.05 ns.

=======================  ================  ================
Figure                   This run          With the fixes
=======================  ================  ================
Antenna faults           1                 0 (flow)
Capacitance over limit   1 pin             0 (flow)
Unconstrained outputs    2                 0 (early run)
Memory clock leads       0.40 to 0.54 ns   0.47 to 0.57 ns
Worst setup (flow)       +0.69 ns          +0.64 ns
=======================  ================  ================

Misses outside the layout
-------------------------

The gate-level runs fail at the bench's first check, in reset at cycle 0,
where ``hit_ready`` and ``reg_ack`` of the top's RTL still hold their random
start values, since no clock edge has passed yet. The same runs fail on the
synthesized netlist, so the bench needs to judge outputs only once the reset
has acted. Coverage and mutants stop because runs of the bench fail: the
listed center-line case, and the smoke test on the RTL as Yosys reads it,
which misses a ring that the simulator finds. The record check has no row yet.
