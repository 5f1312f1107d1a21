top_03: the top with ten chains, to sign-off's layout and timing checks
======================================================================

This run took the RTL at f3d6816, with ten top chains and eleven a
partition, through the whole flow on the partition's views from its run of
12:33 (outline 1684.8 x 1190.7 um, eleven chains). It is the first top whose
layout passed sign-off's layout and timing groups.

Results
-------

=================================  ==================================
Figure                             Value
=================================  ==================================
Synthesis                          20,731 cells, 4,490 registers
Die                                3689.8 x 2445.7 um (1.51 : 1)
Spine, channel                     300.0 um, 41.6 um
Cells after layout                 24,830 (2,899 buffers, 419 diodes)
Cell area, spine and channels      464,800 um2, 53.6% of the free rows
Scan                               4,488 flops on 10 chains, 449 at most
Worst setup slack (flow, slow)     +0.19 ns
Hold violations (flow)             0, with a 0.05 ns margin
Global route overflow              0, 19% usage
Router violations                  0
=================================  ==================================

The floorplan check passed every target on the placed and on the routed
DEF, the routed one with TopMetal1 as its highest signal layer::

    PASS chains: 4488 of 4488 scan flops on 10 chains, longest 449
    PASS routing-layers: flow routes signals on Metal2 to TopMetal1, limit TopMetal2; highest layer used by signal wires and pins: TopMetal1

Sign-off
--------

With the partitions timed by their Liberty views, sign-off's placement,
macros, grid, antenna, parasitics, corners, electrical, slack, routing,
exceptions, constrained, clocks, sdc, structure and crossings checks passed.
It reported a setup slack of 0.838 ns and a hold slack of 0.067 ns over the
three modes and the slow and fast corners::

    PASS  slack        69 of 69 items passed, 219 s
    PASS  clocks       15 of 15 items passed, 348 s
    PASS  sdc          29 of 29 items passed, 204 s

The first run of the structure and crossings checks failed on two findings
that the configuration now lists with their reasons. The register port reads
only bits [7:0] of ``reg_wdata``, and the partitions' ``rst_n`` pins end at
black boxes whose synchronizers their own runs judge::

    fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
    fail reset/rst_n: rst_n reaches u_quad_ne.rst_n, which is no flip-flop, ...

Flat timing
-----------

The project's scripts ran flat on both levels' flow parasitics. The flow
extracts one RC per level, so the fast-corner figures are estimates.

==========================================  ===================  ==========
Figure                                      Value                Limit
==========================================  ===================  ==========
clk to a partition clock input (slow)       0.54 ns              2.2 ns
inside a partition                          1.56 ns              2.4 ns
clk to any flop or SRAM clock pin           2.10 ns              5.1 ns
mean register arrival, top / partitions     2.005 / 2.000-2.004
functional SRAM read slack, worst           0.953 ns             0.6 ns
flat setup slack, func slow / fast          0.774 / 2.740 ns
flat hold slack, slow / fast                0.168 / 0.062 ns
flat setup slack, shift slow                2.023 ns
==========================================  ===================  ==========

With sign-off's own slow and fast extraction of the top in place of the
flow's, and the partition's flow extraction, every check passed again. The
worst setup and hold paths lie inside the partitions and did not move, and
the insertion delay came to 2.13 ns.

Power and IR drop
-----------------

Sign-off's power check ran the bench's workload on the final netlist and gave
139.4 mW, of which 111.5 mW are the four partitions at 27.86 mW each from
their own run, and 8.1 mW the top's clock. The static drop, fed at the west
and east ends of every TopMetal2 strap, was 2.69 mV (0.224%) against the
top's 1% share of the budget::

    PASS  ir           2 of 2 items passed, 439 s
            note: static, with ideal supplies: VDD at the 64 points of power.sources; VSS at the 62 points of power.sources

The first IR run stopped with an error, because the east feed points had been
written at x = -3 um, off every strap.

Logic and gate simulation
-------------------------

The size, equiv and rtl checks passed, equivalence with scan_en held at 0 and
the scan outputs left out as the configuration's [[inserted]] entry says.
Gate simulation passed 18 of its 20 runs. The bench's center_lines run fails
alike on the synthesized and on the final netlist, from every start::

    fail final/test=center_lines: ... event 14: ring (62.0, 65.0) r 14.0 near a center line reported in 2 records

That is the open center-line finding of the RTL, not a fault of the layout.
The levels check fails until the partition's own run has judged its GDS.

Not run on this layout: DRC and LVS, which need the partition's own deck
results first, and the bench, coverage and mutants, which CI runs on the
RTL.
