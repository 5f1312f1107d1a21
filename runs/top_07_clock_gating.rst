top_07: clock gating at the top, the sorter's inside test, on quad_07
======================================================================

The top was synthesized and laid out again on quad_07's views, with the RTL
change of the sorter (the inside test of weak records near a center line,
``weak_records.rst``) and the enable gates.

Clock gates
-----------

Besides the reset pin's path exception (see ``quad_07_clock_gating.rst``),
the top's ``test_mode`` had no input delay, so the clears behind the reset
synchronizer's bypass were untimed for synthesis in two ways. Synthesis
counted 1,542 bits as "late or untimed" and put in one gate, which kept its
multiplexer. ``test_mode`` now has the register port's budget in
``constraints/rrf_top.sdc`` (static in use, held by case analysis in every
sign-off mode), and ``constraints/rrf_top_synth.sdc`` times ``rst_n`` as an
input, as in the partition.

==================================  ==================  ==================
Synthesis                           top_06              top_07
==================================  ==================  ==================
clock gates                         1 (mux kept)        532
bits behind an enable gate          0                   3,948
cells / registers                   21,271 / 4,454      12,920 / 4,531
standard-cell area                  368,206 um2         314,688 um2
==================================  ==================  ==================

The sorter's inside test accounts for 77 of the registers and about 770
cells. The floorplan check finds all 532 gates on ``scan_en`` and ten chains
of 452 or 453 flops.

Layout
------

The outline follows the smaller partition: 3691.7 x 2445.7 um (1.51 : 1),
with the 300 um spine and a 41.6 um channel. The global route ended without
overflow, and the overflow gate passed. The top's hold margin in the flow
went from 0.05 to 0.1 ns, because the first layout with gates showed 5 ps of
hold at the output ports in flat timing (reg_rdata, scan_out), where the top
alone read 69 ps. The flat mean clock arrival, which the port budgets count
from, lies later once the partitions' registers count. With the margin the
flat figure is 21 ps.

The flow's own final report shows -0.20 ns of setup from ``scan_en`` to the
partitions' ``scan_en`` pins, because the flow's constraints time shift and
capture paths together at 8.62 ns. Sign-off times ``scan_en`` only in shift,
at 40 ns, where it meets.

Sign-off
--------

The whole sign-off run worked in the same clean clone at ee7531e, after the
partition's run there, with 12 jobs, in 24 minutes::

    PASS  drc          3 of 3 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The levels check read the partition's passing run in the same clone, and the
power check counts each partition with its 19.96 mW. DRC ran without the
kit's extra rules, as sign-off runs a die of this size at release. The goals
check holds the die area (9,028,600 um2 against 9,400,000) and both
throughput bars. An earlier whole run at 7123526 on the same layout also
passed with 30 checks.

The mutant draw moved with the sorter's new logic. Of the top's survivors, 17,
32 (31 before: the same load of ``walk_v``), 91, 92 and 106 are those that
``mutant_tests.rst`` explains. Mutant 94 is new in the control draw: bit 0 of
the constant in ``walk_index + 2'd1`` inverted, so the recount's walk count
never advances and a fit walks until it stops moving instead of at most four
times. That shows only for a candidate that would move more than four times,
which no bench event has yet, so it stays a survivor for a directed event to
come. The bars are met (28 of 30 and 16 of 20).

The project's own checks ran on this run's and the partition's extraction
and all passed: flat timing, insertion delay, SRAM slack, floorplan and scan
(ten chains of 452 or 453 flops, all 532 gates on ``scan_en``), scan shift
through all 54 chains, scan capture (32 patterns), the four-state reset
check, the thirteen BIST fault cases, and the BIST and scan maps.

==============================  ===================  ===================
Figure                          top_06               top_07
==============================  ===================  ===================
synthesized / placed cells      21,267 / 25,844      12,916 / 19,586
die                             3756.0 x 2491.0 um   3691.7 x 2445.7 um
setup slack, worst              +0.224 ns            +0.710 ns
hold slack, worst               +0.066 ns            +0.079 ns (fast)
flat setup / hold               +0.226 / +0.040 ns   +0.717 / +0.021 ns
insertion delay, worst          2.21 ns              2.73 ns
SRAM setup slack, worst         0.941 ns             0.993 ns
IR drop                         0.225%               0.154%
power at the workload, core     132.4 mW             88.1 mW
mutants, all / control          27 of 30 / 15 of 20  28 of 30 / 16 of 20
==============================  ===================  ===================

Hand-off views
--------------

``make handoff`` ran in the same clone after the sign-off runs and wrote
``build/handoff``: the GDS of both levels (the top's with the partitions
merged, 70.8 MB), both LEFs, Liberty of both levels at the slow, typical and
fast corners (each written in a session of its own), the final netlists,
the flow's SPEF of both levels (one extraction, not one for each corner), the
scan maps and every SDC. The views were not yet read back against the flat
figures, and no manifest is made.

The stricter antenna deck ran on the merged top GDS and found nothing
(``antenna_strict_07.rst``).
