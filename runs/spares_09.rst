quad_09 and top_09: spare cells at both levels
===============================================

Release 1.0 has no spare cells, so any fix after tape-out would need a full
mask set. Both levels now carry groups of spares in the base layers, placed
and fixed in the floorplan (specification, *Spare cells*). The RTL,
constraints and outlines are those of release 1.0, and nothing else in the
flow changed but what the spares need: the scan stitching, the clock arrival
figures of the tree report and of the partition's views, and the insertion
delay check leave the spare flops out by name.

Both levels were built in their own worktree with ``make quad`` and
``make top`` from the synthesized netlists of release 1.0 (the partition's
synthesis did not rerun, and the top's reran on the partition's new views).
The whole flow from the floorplan took about two minutes a level. ``make
handoff`` then wrote the spare lists, and the views were renewed with
``make update-views``.

Placement of the top's columns
------------------------------

The first top had its two columns 70 um either side of the spine's middle.
Sign-off's slack check read +0.270 ns of recovery slack in shift mode, from
``rst_n`` through the distributor's reset tree, where release 1.0 read
+1.227 ns. To see whether the spares cost that, the same top was built
without them, and twice more with the grid moved. The path is timed against
a 6 ns bound that the flow's constraints do not give, so the flow does not
repair it, and its slack follows the placement closely:

=============================================  ====================  ============  =========
Top on the partition of quad_09                shift recovery, slow  setup, func   hold
=============================================  ====================  ============  =========
no spares                                      +1.701 ns             +1.375 ns     +0.103 ns
columns 70 um either side of the middle        +0.270 ns             +1.185 ns     +0.094 ns
the same, rows moved 70 um north               +0.298 ns             +1.283 ns     +0.095 ns
columns 60 um west and 80 um east (kept)       +1.056 ns             +1.236 ns     +0.102 ns
=============================================  ====================  ============  =========

We kept the last position. The spares still cost this path about 0.65 ns
against the top without them, but it reads near release 1.0's figure, and
no other bar moved.

Results
-------

Slack is from sign-off's slack check (``--only slack``) on each level, and
the flat figures from ``scripts/flat_timing.tcl`` on those runs' netlists and
parasitics.

========================================  ==================  ==================
Figure                                    release 1.0         with spares
                                          (quad_08, top_08)   (quad_09, top_09)
========================================  ==================  ==================
partition setup (shift recovery, slow)    +0.395 ns           +0.327 ns
partition setup in func                   +0.957 ns           +0.901 ns
partition hold (hit RAM data, fast)       +0.063 ns           +0.062 ns
top setup (shift recovery from rst_n)     +1.227 ns           +1.056 ns
top setup in func                         +1.423 ns           +1.236 ns
top hold (fast)                           +0.107 ns           +0.102 ns
flat func, setup slow / hold fast         +0.957 / +0.065 ns  +0.894 / +0.061 ns
partition utilization, floorplan check    51.9%               52.8% (51.9%
                                                              without spares)
top standard cells over the core outside  not recorded        48.0% (47.1%
the partitions, at the floorplan                              without spares)
placed cells                              33,578 / 19,612     34,821 / 20,125
cell area                                 598,649 / 443,604   615,174 / 448,189
                                          um2                 um2
die area                                  2,007,234 /         unchanged
                                          9,028,594 um2
global route overflow, router DRC         0, 0                0, 0
========================================  ==================  ==================

Each of these passed at both levels with ``--only``: slack, equiv,
structure, placement, clocks, constrained, electrical and rebuilt. The
structure check names nothing on the spares (their outputs are open and
their inputs tied), so nothing was added under ``[[allow]]``. The floorplan
checks of both levels pass, with 11 and 10 chains that hold every scan flop
but the spares, and the new spares item finds 78 and 34 complete, fixed
groups, none under a strap or via stack. Of the landing checks, the
partition's placed check, the placed netlist's equivalence with the RTL
(``quad-equiv-placed``, spare flops included) and the early sign-off run on
the placed DEF passed; the function steps were not run. ``make handoff``
passed its BIST
map, scan map, scan capture (32 patterns a level) and pattern checks, and
``make readback`` passed once the flat timing and insertion delay logs of
these layouts were written. Those two scripts ran on the slack runs'
netlists and parasitics (``TOP_OUT`` and ``QUAD_OUT``), with the
place-and-route tool as ``TIMING_RUNNER``, and insertion delay stays within
its limits (2.92 ns at most, limit 5.1).

Both checks that this change adds were seen to fail. The floorplan check's
spares item failed on a copy of the placed partition DEF with
``spare_00_tie0`` moved 4.8 um west, under a TopMetal1 strap, and
``scripts/spares_view.py`` exited 1 on a copy with ``spare_05_mux0`` set to
PLACED.

Channel groups (top_10)
-----------------------

The top's horizontal channel first held no group, because its grid points
lie on soft blockages, so its 170 or so repeaters were up to 1.7 mm from a
spare. The top's spares hook now lifts the four channel blockages while the
groups are placed and restores them, so the grid row through the channel's
middle gains 24 groups and every point of the channel is within about 75 um
of one. Only the top was rebuilt (``make top``). The floorplan log reads::

  spares: 58 groups of 14 cells on a 140 um grid, 384 grid points skipped, 13260 um2 (3.14% of 421676 um2 of cells)

The figures below are from the flow's final report of top_10, not from
sign-off, whose slack, placement, electrical and structure checks were not
run on this build. ``tools/route_overflow.py`` passed on the global route
log (no overflow), and the router reported 0 violations.

===========================  ===========================  ===================
Figure                       top_09 (sign-off slack)      top_10 (flow report)
===========================  ===========================  ===================
setup, shift, slow           +1.056 ns                    +0.992 ns
setup, func, slow            +1.236 ns                    +1.152 ns
hold, fast                   +0.102 ns                    +0.102 ns
spare groups at the top      34                           58
===========================  ===========================  ===================

Not run
-------

No whole sign-off was run on these builds; the release runs quad_10 and
top_10 (``top_10_release.rst``) later ran every check on the same layouts
and passed. Here the die area goals were not run as a check
(their outlines are those of release 1.0, and the placement figures give the
same die areas), nor were the bench, coverage, mutants, gatesim, rtl,
crossings, macros, grid, routing, antenna, power, IR drop, DRC and LVS at
either level. The flat timing ran in func mode only.

Weak points
-----------

- The partition's spares take 3.0% of its standard-cell area, above the
  usual 1 to 2%, because the two scan flops are more than half of a group.
- The top_10 figures above compare the flow's report with sign-off's, so
  they are not like for like. Sign-off's own figures of top_10 (setup
  +0.991 ns, hold +0.102 ns) are in ``top_10_release.rst``, and the flow's
  final report of that build equals them.
- The shift-mode reset path at the top moves by a nanosecond with small
  changes of placement. Its slack is positive, but the grid position was
  chosen on one build of each kind.
- The spare flops sit in reset with their clock tied low. Using one takes
  its clock, reset and scan enable off the tie net too, and its clock pin
  then joins the tree by a metal change alone, without a tree repair.
