top_08: release 1.0, with the hand-off views from their own corner's parasitics
===============================================================================

Release 1.0 delivers the block with its hand-off views, and we rebuilt and
signed off both levels once more for it. The partition's layout is that of
quad_07, byte for byte. Its timing views changed, and the top was laid out
again on them.

Views from each corner's parasitics
-----------------------------------

The kit has one extraction rule set, and the flow writes one SPEF. Until now
the timing views of both levels read that SPEF at the slow, typical and fast
corners alike, while sign-off times the slow corner with 12% more
capacitance and the fast one with 12% less. ``scripts/spef_corners.py`` now
writes the three SPEF files of a level from the flow's extraction, scaling
capacitance by 1.12, 1.0 and 0.88 and leaving resistance as extracted, and
each corner's view reads its own. The typical view is unchanged. The
partition's slow and fast views moved by a few picoseconds, which was enough
to change the top's synthesis and layout.

The new top failed sign-off's electrical check on the first try, with
1.09 ns of slew at the slow corner (limit 1.0) on the ``test_mode`` wire into
``u_quad_sw`` and four more pins of it. A slew margin of 20% in the flow, as
the partition has, did not help (1.23 ns on the next layout), because repair
leaves a net under case analysis alone, and the flow's constraints hold
``test_mode`` at 0. ``flow/top/cts_post.tcl`` now runs one
``repair_design`` with the case lifted, which put 32 buffers on 29 nets and
left timing as it was.

Output hold as the chip reads it
--------------------------------

The views read back as a chip reads them (``handoff_readback.rst``) gave
+0.004 ns of hold at the fast corner on ``reg_rdata`` and ``scan_out``. A
timing model carries no credit for the clock path that an output register
shares with the chip's flops, so the chip reads an output's hold about
0.1 ns worse than flat timing. The top's flow now asks 0.1 ns more hold at
every output than the budget, in ``cts_post.tcl`` only, so the sign-off
constraints keep the specification's 0 ns.

Release runs
------------

``make signoff SIGNOFF_ARGS=--release JOBS=12`` ran in a clean clone at
4ba628d with an empty HOME, in 71 minutes: both flows, the hand-off, both
sign-off runs under the release bars, and the project's own checks. The top's
rows of ``runs/signoff.csv`` had been renewed before, from a whole top run on
the same layout (its partition counted only as its Liberty view, so the core's
power stays at the partitions' sum of top_07)::

    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rrf_top: 32 passed; not applicable: frozen, faults

The lock check compared the locked limits, and the new ``rebuilt`` check
found the committed views equal to the ones this build wrote, at both
levels. The release bars left nothing open, so ``signoff/pending`` stays
empty. The top's mutant check caught 94 with the new directed event, and the
control draw went from 16 to 17 of 20.

A first attempt of the same command, with HOME unset rather than empty,
stopped at the partition's LVS, because the layout extractor crashed at start
(exit -11). An attempt after that stopped in synthesis with a log of one line,
and the same command then passed. Neither is understood further, and both are
listed here because they happened.

==============================  ===================  ===================
Figure                          top_07               top_08
==============================  ===================  ===================
synthesized / placed cells      12,916 / 19,586      12,961 / 19,612
setup slack, worst              +0.710 ns            +1.227 ns (shift
                                                     recovery)
hold slack, worst               +0.079 ns            +0.107 ns (fast)
output hold, sign-off, fast     +0.139 ns            +0.201 ns
flat setup / hold               +0.717 / +0.021 ns   +1.227 / +0.065 ns
output hold through the views   +0.004 ns            +0.097 ns
insertion delay, worst          2.73 ns              2.75 ns
SRAM setup slack, worst         0.993 ns             0.993 ns
IR drop                         0.154%               0.181%
power at the workload, core     88.1 mW              88.0 mW
mutants, all / control          28 of 30 / 16 of 20  28 of 30 / 17 of 20
==============================  ===================  ===================

The project's own checks on the same build all passed: flat timing, insertion
delay, SRAM slack, floorplan and scan (ten chains of 452 or 453 flops, all 532
gates on ``scan_en``), scan shift through all 54 chains, scan capture (32
patterns each level) and its replay from the exported pattern files, the
four-state reset check, the thirteen BIST fault cases, the BIST map and scan
chain checks, and the read-back of the top's views (``handoff_readback.rst``).
The stricter antenna deck found nothing on the same top layout
(``antenna_strict_08.rst``). The flow's own final report of the top shows
-0.27 ns on ``scan_en`` into the partitions, because the flow times shift at
8.62 ns; sign-off times it at 40 ns.

Hand-off
--------

``make handoff`` wrote 39 files into ``build/handoff``, the two pattern
files included, and ``MANIFEST.txt`` lists them with the commit (excerpt)::

    # Muscatel-RRF hand-off, built from commit 4ba628d48ae0e95be7293486f35be5858ddbb70d
    # sha256  bytes  file
    2f6471c4b0e5...  70413586  rrf_top.gds
    f86b8d2d3283...    157913  rrf_top.lef
    e2b3712cb0ff...  27829239  rrf_top_slow.spef

The per-corner SPEF, the budgets, the BIST map and the scan chain lists are
new in this hand-off, as are the pattern files. What was not checked: no tool
of a chip team other than the project's own read-back has read the views, and
the delivered SDC files still source a procedure of the sign-off installation.
