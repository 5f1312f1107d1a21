quad_06: partition with the ring fit, the new BIST and RECIP_BITS 10
=====================================================================

The RTL changes after the freeze (ring fit in the recount, quarter threshold
at the corner bin, BIST read-then-write and half-word masks, ``RECIP_BITS``
10; the sorter change is at the top) went through the partition flow from a
clean build at d48b2d4, and then through two whole sign-off runs. The flow
took 5 minutes 22 seconds on 4 threads, synthesis one minute of it.

The first sign-off run, at ed9c8ff, passed every check but the record, whose
figures were still those of quad_05::

    PASS  mutants      2 of 2 items passed, 2280 s
    PASS  rtl          7 of 7 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 2484 s
    FAIL  record       9 of 20 items passed, 0 s
            fail bench_bist_cycles: 14878, recorded as 6690 (within 134)
            fail synth_cells: 32761, recorded as 30428 (within 609)
    SIGNOFF FAIL rrf_quad (not signed off): 27 passed; failed: record

``scripts/record_figures.py`` wrote the new figures into
``runs/signoff.csv`` (f8576f8), and the second run, on the same layout, gave
the verdict below.

::

    PASS  mutants      2 of 2 items passed, 2723 s
    PASS  drc          3 of 3 items passed, 3226 s
    PASS  rtl          7 of 7 items passed, 3664 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rrf_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The lock check was not applicable because the run worked in a clean clone,
with no locked copy beside it; the landing checks compare the lock in every
run. DRC ran with the kit's extra rules. The second run took 61 minutes,
sharing the machine with a run of the top.

==============================  ===============  ===============
Figure                          quad_05          quad_06
==============================  ===============  ===============
synthesized cells / registers   30,428 / 4,925   32,761 / 5,188
placed cells                    35,132           37,686
die                             1684.8 x 1190.7  1717.9 x 1213.4 um
utilization at the floorplan    52.0%            52.1%
setup slack, worst              +0.733 ns        +0.819 ns (shift, slow)
setup slack, func slow          +0.733 ns        +0.942 ns
hold slack, worst               +0.070 ns        +0.059 ns (fast)
power at the workload           27.2 mW          26.0 mW
IR drop                         0.020%           0.024%
line / branch coverage          not run          99.4% / 98.9%
mutants, all / control          not run          28 of 30 / 15 of 20
gate-level runs                 18 of 20         20 of 20
BIST cycles (bench)             6,690            14,878
event rate (workload)           129.5 kHz        111.1 kHz
longest scan chain              448              472 (11 chains)
==============================  ===============  ===============

Global routing ended with an overflow of 87 tracks on 74 gcell edges (the
tightest area at 106% of what detailed routing can fill, 0.1% of the die
above 100%), against 10 in quad_05. Detailed routing cleared it with no
violation, and DRC passed. Detailed routing should still start without
overflow, so this stays a point to fix in the next partition run; a lower
placement density near the tightest area is the first change to try.

The ring fit costs about 1,800 cells and the event rate drops by 14%,
because each candidate now takes up to four walks over its hits. The BIST
change adds about 500 cells and doubles the BIST run, still well under the
25,000-cycle limit. The floorplan check met every target on the placed
partition (52.1% utilization, eleven chains of 471 or 472 flops, all three
clock gates on ``scan_en``).
