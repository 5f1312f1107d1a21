top_04: clock gates on scan_en, and the top through sign-off's checks
====================================================================

The scan shift test of the routed top (top_03's layout) failed on two of the
top's ten chains, with scan_out unknown from the first bit::

    chain 4 (top 4): scan_out x at shift 449, expected 0
    chain 4 (top 4): length 449, 65 bits checked, 65 wrong, FAIL
    chain 5 (top 5): length 448, 66 bits checked, 66 wrong, FAIL
    scan-shift-top           exit 1    3.4 s  52 passed, 2 failed

Synthesis had put the enables of five register groups on clock gates of its
own (``clockgate$_1`` to ``$_5``), with their test enable tied low. In shift
their gated clocks then follow functional enables that are unknown, so the
flops behind them never shift. Those flops lie in the middle of the spine, in
the columns of chains 4 and 5. The scan swap now moves the test enable of
every clock gate that is not on ``scan_en`` there, and removes its tie cell.
The floorplan check got a target for it, which fails on the old layout and
passes on the new one, where repair has put the enable behind a buffer and an
inverter pair::

    FAIL clock-gates: 5 of 5 not on scan_en: {clockgate$_1} {clockgate$_2} ...
    PASS clock-gates: all 5 take SCE from scan_en

The run took the RTL at 4e227f6 and the partition's views from its run of
13:33 (same outline as before).

=================================  ==============  ==============
Figure                             top_03          top_04
=================================  ==============  ==============
Scan shift, top chains passing     8 of 10         10 of 10
Scan shift, all 54 chains          52              54
Cells after layout                 24,830          24,869
Worst setup slack (flow, slow)     +0.19 ns        +0.61 ns
Setup slack (sign-off)             0.838 ns        1.011 ns
Hold slack (sign-off)              0.067 ns        0.069 ns
Global route overflow              0               0
Router violations                  0               0
Power (sign-off)                   139.4 mW        139.2 mW
Static IR drop (sign-off)          0.224%          0.217%
=================================  ==============  ==============

Sign-off passed 20 checks on this layout: size, placement, structure, equiv,
antenna, crossings, grid, rtl, macros, parasitics, electrical, slack,
corners, routing, exceptions, constrained, clocks, sdc, power and ir. Its
clock figures were 1.87 ns of latency, 79 ps of skew, 41 ps of port skew and
66 ps of clock slew at the typical corner.

The project's flat checks passed on both levels' flow parasitics:

==========================================  ===================  ==========
Figure                                      Value                Limit
==========================================  ===================  ==========
clk to a partition clock input (slow)       0.57-0.58 ns         2.2 ns
inside a partition                          1.48 ns              2.4 ns
clk to any flop or SRAM clock pin           2.06 ns              5.1 ns
mean register arrival, top / partitions     1.975 / 1.994-2.001
SRAM clock lead                             0.40-0.53 ns
functional SRAM read slack, worst           0.761 ns             0.6 ns
flat setup slack, func slow / fast          0.761 / 2.801 ns
flat hold slack, slow / fast                0.166 / 0.063 ns
flat setup slack, shift slow                1.256 ns
==========================================  ===================  ==========

The same checks ran again from the make targets on sign-off's own
extraction of both levels (max RC at the slow corner, min RC at the fast
one), with the partition's parasitics from its sign-off run of the same
layout. Everything passed, with less margin at the fast corner:

==========================================  ===================  ==========
Figure                                      Value                Limit
==========================================  ===================  ==========
clk to any flop or SRAM clock pin           2.15 ns              5.1 ns
mean register arrival, top / partitions     1.963 / 2.076-2.089
functional SRAM read slack, worst           0.733 ns             0.6 ns
flat setup slack, func slow / fast          0.733 / 2.789 ns
flat hold slack, slow / fast                0.197 / 0.012 ns
==========================================  ===================  ==========

The 12 ps of flat hold are on the top's own ``scan_out[7]``, whose last
flop (``u_regs.reg_rdata[19]``) is clocked 0.14 ns ahead of the register
that the port budget counts from, now that the partitions' registers join
the mean.

DRC (without the kit's extra rules, as a release run of this size) and LVS
then passed too, with the partitions as black boxes that the partition's own
run had passed on the same GDS::

    PASS  lvs          10 of 10 items passed, 897 s
    PASS  drc          3 of 3 items passed, 930 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rrf_quad: build/signoff/rrf_quad/report.json says FAIL

The levels check stays open while the partition's own verdict is FAIL on its
bench items. The stricter antenna deck ran on top_03's GDS, partitions
included, for about an hour and found no marker. Not run on the top: the
bench, coverage and mutants (CI runs them on the RTL), and gate simulation on
this layout.
