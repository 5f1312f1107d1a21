release_1_3: release 1.3 from a clean clone
===========================================

Release 1.3 keeps release 1.2's layouts (quad_10 and top_11) and changes the
bench, the proofs, the LVS flow and the records. It was signed off by one
command in a fresh clone of commit bed0fbe, with ``build/`` empty::

    make signoff SIGNOFF_ARGS=--release JOBS=8

The run took 148 minutes (17:40 to 20:08 UTC), with the mutant draws
below running beside it in the same clone and proof runs in another
checkout on the same machine. It rebuilt release 1.1's layouts
(``base-check: 4 of 4 equal to release 1.1``), applied release 1.2's eco
stage, wrote the hand-off and ran both levels' sign-off and every project
check, the device-level LVS of both levels last.

Sign-off
--------

::

    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rrf_top: 33 passed; not applicable: faults

Both record checks passed (20 of 20 items each), so every figure of
``runs/signoff.csv`` came back within 2%. The bench's twelve runs, coverage
and the gate-level runs passed at both levels. Sign-off's own mutant draw
caught 29 of 30 and 17 of 20 at the partition and 28 of 30 and 17 of 20 at
the top, the figures of release 1.2. The bench's twelve runs took 13.4 s at
the partition and 12.4 s at the top, against sign-off's 40. Coverage is
unchanged: lines 99.4% and
branches 99.0% at the partition, 99.6% and 99.3% at the top.

Project checks
--------------

============================  ==================================================================
Check                         Result
============================  ==================================================================
base layouts, pins            4 of 4 equal to release 1.1, pins equal to the pin files
scan shift and unknown value  11 partition chains and 54 top chains, 6 of 6 four-state cases
flat timing                   setup +0.894 ns (func, slow), hold +0.061 ns (fast)
insertion delay               2.788 ns to any flop or SRAM clock pin (limit 5.1)
SRAM slack                    0.894 ns at the hit RAM's read (limit 0.6)
floorplan and scan            every item passed
read-back, hand-off SDC       0 failures, 18 sessions within 5 ps of sign-off
BIST fault injection          13 of 13 cases
scan replay                   926 and 1,466 patterns, none failed
device-level LVS              both levels match, the partition in 10.1 min, the top in 16.9 min
LVS on faulty netlists        4 of 4 faulty netlists fail with the deck's mismatch line
============================  ==================================================================

Mutant draws
------------

``make -k mutant-draws MUTANT_SEEDS="own 1 2 3 4" MUTANT_JOBS=2`` ran in the
same clone, two draws at a time (17:41 to 19:36 UTC), and every draw passed:

=========  ===============  ===============  ===============  ===============  ===============
Level      own              seed 1           seed 2           seed 3           seed 4
=========  ===============  ===============  ===============  ===============  ===============
partition  29 and 17        27 and 18        27 and 20        29 and 18        27 and 16
top        28 and 17        27 and 17        27 and 19        27 and 17        27 and 18
=========  ===============  ===============  ===============  ===============  ===============

Each cell gives the caught mutants of 30 over all modules and of 20 in
control logic. ``runs/mutant_draws.rst`` answers the survivors.

An earlier run of the same command at 7a399ed, on an earlier state of the
bench, passed as well. It gave the same figures except seed 2 at the top (26
and 19, before the event for mutant 3) and seed 3 at the partition (29 and
19).

After the release commit
------------------------

The commits after bed0fbe change no input of the layouts, the hand-off or
the sign-off runs. They add proofs in ``tests/proofs`` and the records.
``make mutant-proofs`` ran once over every group on e5817eb (the proof
scripts of this release, 19:46 to 20:41 UTC, beside the end of the release
run). Of its 60 proofs 59 were proved and the BIST fault runs passed, but
``top_default_17`` stayed undecided at its 600 s limit, so the target exited
non-zero::

    FAILED  top_default_17  600 s

That proof took 416 to 491 s in the group runs before. Run again alone on a
quieter machine (``PROOF_ONLY='^top_default_17$' tests/proofs/top/run.sh``),
it stayed undecided at 601 s as well, so top own mutant 17 is counted as open
(``runs/mutant_draws.rst``).

The landing checks passed in a fresh clone with an empty HOME (``.ci/run``
at e5817eb, 10 of 10 steps in 17 minutes).
