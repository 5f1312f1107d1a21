quad_04: partition sign-off with the layout fixes
==================================================

The same netlist as quad_03 (30,428 cells, 4,925 flops) went through the
flow again with the antenna margin, the capacitance and slew margins, the
constraints for the two status outputs and the new memory clock branches. All
24 checks of the layout, its timing and its logic passed. The three that
failed, and the open bench item, rest on the testbench, as in quad_03. This
run wrote the figures in signoff.csv.

Results
-------

==================================  =====================================
Figure                              Value
==================================  =====================================
Placed cells                        35,132 (cell area 586,033 um2)
Utilization                         52.4%
Setup slack, worst                  +0.733 ns (func, slow)
Setup slack, shift, slow            +0.957 ns
Hold slack, worst                   +0.070 ns (func, fast)
Memory read capture, worst          +0.761 ns (hit RAM port B, func, slow)
Register clock arrival              1.43 ns (slow, mean); latest 1.58 ns late-derated
Memory clock leads                  0.45 to 0.55 ns, pin slew 0.05 ns (slow)
Clock skew / port skew              0.122 ns / 0.041 ns
Clock slew                          92 ps
Hold buffers                        177, of which 74 at the hit RAM, 22 and 3 at the banks
Power / IR drop                     27.8 mW / 0.020% (0.24 mV)
DRC / LVS / router markers          0 / clean / 0
Flow run time                       7 min 51 s on 4 threads (routing 4 min 21 s)
Sign-off run time                   50 minutes
==================================  =====================================

============================  ==========  ==========
Check                         quad_03     quad_04
============================  ==========  ==========
antenna                       FAIL (1)    PASS
electrical                    FAIL (1)    PASS
constrained                   FAIL (2)    PASS
setup slack, worst            +0.561 ns   +0.733 ns
hold slack, worst             +0.056 ns   +0.070 ns
checks passed                 21          24
============================  ==========  ==========

The project's floorplan check met every target on the placed layout (52.0%
at the floorplan, eleven chains of 447 to 448 flops, all three clock gates on
``scan_en``), and the scan shift simulation passed all eleven chains on the
routed netlist.

The read capture figure comes from a timing session on the routed database
with the function mode constraints; the hold buffer count follows each hold
buffer's output to the macro pins it drives.

Open
----

The gate-level runs still stop at the bench's first check in reset, before any
clock edge has set the top's registers, and coverage and mutants stop on the
failing bench runs listed in quad_03. The partition holds 30,428 cells against
a plan of 17,000 (ceiling 34,000), so its core is 1675 x 1183 um instead of
the planned 1520 x 1080 um.
