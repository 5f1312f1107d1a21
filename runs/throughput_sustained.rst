throughput_sustained: the throughput goals on the workload's sustained figures
===============================================================================

The requirements ask for 232 Mhits/s and 464 M triplets/s from a sustained
workload. Sign-off used to judge them on within-window figures, the hit rate
over each event's input window and the triplet rate over the partitions'
voting phases, while the workload run started an event only when at most one
other was still open. The input then never waited, so the hit rate read
2 x 116.009 MHz = 232.02 whatever the core did after the input window. The
top's limits now put both goals on the sustained figures of the workload run,
over the whole run from the first measured word to the last record.

The workload run now offers its 36 events back to back, as a link delivers
them, and the pacing is gone from the testbench. It prints
``sustained_triplet_rate_mhz`` (the triplets entering the four solvers over
the same span as ``sustained_hit_rate_mhz``) beside ``event_rate_khz``. We
dropped ``hit_rate_mhz``, because with backpressure its windows hold the
stalls of the busy partitions and say nothing about the input. The bursts run
still shows the input capacity, two hits per cycle into an idle core up to a
58-hit burst into one quadrant. ``triplet_rate_mhz`` stays as a reported
figure with no goal. The TRIPLETS and VOTE_CYCLES counters and the counter
checks are unchanged. The run's watchdog went from 500,000 cycles to the
default 150,000, since the run takes 35,539 cycles from its first word to
its last record.

Results
-------

The bench was run with ``make -f tb/bench.mk BUILD_JOBS=2 build`` and
``make -k -f tb/bench.mk all``, before the change (the testbench of 1b8f0a8)
and after it, with the workload log reading::

    before: workload: 36 events, 1858 hits, 26046 triplets, 929 input cycles within events with 0 stall cycles in 0 events, 37597 cycles in all
    after:  workload: 36 events, 1858 hits, 26046 triplets, 32728 input cycles within events with 31799 stall cycles in 29 events, 35539 cycles in all
    after:  workload: TRIPLETS 26046, VOTE_CYCLES 26046

==================================  ==============  ================
Workload figure                     Paced (before)  Back to back
==================================  ==============  ================
``sustained_hit_rate_mhz``          5.73            6.07
``sustained_triplet_rate_mhz``      (80.37)         85.02
``event_rate_khz``                  111.08          117.51
``hit_rate_mhz``                    232.02          (not printed)
``triplet_rate_mhz``                464.04          464.04
cycles from first word to last      37,597          35,539
bench, twelve runs                  11.2 to 15.8 s  12.4 to 14.9 s
==================================  ==============  ================

The paced run printed no sustained triplet rate, and 80.37 is worked out from
its log. The bench's total time moves by a few seconds from run to run on the
shared machine (three runs before, four after, with the paced testbench built
apart in ``build/bench_old``), and the workload run itself took 0.6 to 1.2 s
either way. Sign-off's bench checks after the change gave ``rtl_simulation_s``
11.9 and 13.6 s at the top and 18.6 s in the partition's run, inside the 40 s
budget.

Back to back gains only 6%, so the core's per-event work sets the rate
either way. Each event needs its triplets, a cluster scan of about 545
cycles, the recount and the fit in its busiest partition. The partitions
voted in 26,046 of 4 x 35,539 partition cycles (18%), which is why the
triplet rate falls from 464.04 within the voting phases to 85.02 over the
run. Meeting either goal needs an architecture change, so both are listed in
``signoff/pending`` under ``rrf_top:goals:bench_sustained_hit_rate_mhz`` and
``rrf_top:goals:bench_sustained_triplet_rate_mhz``.

Sign-off
--------

``signoff run signoff/rrf_top.toml --only bench,goals -j 2 --out
build/signoff/top_goals`` before the rows were added::

    PASS  bench        15 of 15 items passed, 334 s
    FAIL  goals        1 of 4 items passed, 0 s
            fail bench_sustained_hit_rate_mhz: 6.07 (at least 232)
            fail bench_sustained_triplet_rate_mhz: 85.02 (at least 464)
            error die_area_um2: this run measured no figure die_area_um2; ...
    SIGNOFF FAIL rrf_top (not signed off): 1 passed; failed: goals; ...

``signoff run signoff/rrf_quad.toml --only bench,goals -j 2 --out
build/signoff/quad_goals`` passes the bench, and its goals hold only the die
area, which the partition's run cannot measure either::

    PASS  bench        15 of 15 items passed, 325 s
    ERROR goals        0 of 1 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    SIGNOFF FAIL rrf_quad (not signed off): 1 passed; failed: goals; ...

With the two rows in ``signoff/pending`` the same top run lists both goals
as open (report.json gives each its ``pending`` reason)::

    ERROR goals        1 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail bench_sustained_hit_rate_mhz: 6.07 (at least 232) [open: 6.07 Mhits/s sustained in the workload run ...]
            fail bench_sustained_triplet_rate_mhz: 85.02 (at least 464) [open: 85.02 M triplets/s sustained in the same run ...]
    SIGNOFF FAIL rrf_top (not signed off): 1 passed; failed: goals; ...

The verdict is still FAIL because of ``die_area_um2`` alone. The layouts are
not in this build, and an ``--only bench,goals`` run measures no die area at
either level, so the ``--only`` runs could not be seen to end PARTIAL. The
partition's rerun reads as its first run.

Figures to be recorded
----------------------

``runs/signoff.csv`` is left as it is until ``scripts/record_figures.py``
writes it from a whole sign-off run. These rows will change, at both levels:

======================================  ===========================  ===========
Row, both levels                        Now                          Next run
======================================  ===========================  ===========
``bench_event_rate_khz``                111.08                       117.51
``bench_sustained_hit_rate_mhz``        5.73                         6.07
``bench_sustained_triplet_rate_mhz``    no row                       85.02
``bench_hit_rate_mhz``                  232.02                       no figure
``power_mw``                            19.4166 (partition),         not known
                                        85.6688 (top)
======================================  ===========================  ===========

The script keeps the rows it finds and stops on a row whose figure the report
lacks, so the two ``bench_hit_rate_mhz`` rows must be taken out and the two
``bench_sustained_triplet_rate_mhz`` rows put in when the file is written
again. Until then the record check of a whole run will find the event and
sustained hit rates about 6% off their rows. Sign-off takes the activity for
power from the workload run, so the power figures will move with the denser
activity as well.

Not checked
-----------

No whole sign-off run was made, so the power at the new workload, the record
check and the die area goal are unchecked here.
