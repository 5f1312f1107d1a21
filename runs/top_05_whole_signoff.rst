top_05: whole sign-off run of the top
=====================================

The layout of top_04 went through one whole sign-off run at commit d5b0ba7,
with the partition's run quad_05 as its level below. DRC ran without the
kit's extra rules, as sign-off runs a die of this size at release. The run
recorded its figures in ``runs/signoff.csv``::

    OPEN  bench        12 of 13 items passed, 213 s
    OPEN  coverage     1 of 2 items passed, 239 s
    PASS  slack        69 of 69 items passed, 367 s
    OPEN  gatesim      18 of 20 items passed, 519 s
    OPEN  mutants      0 of 1 items passed, 1015 s
    PASS  lvs          10 of 10 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1049 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN rrf_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

Every open item goes back to the listed center-line run (plan review
findings R1 and R3): it fails on the RTL and both netlists, keeps coverage
and mutants from starting, and leaves the partition's own run open, which
the levels check waits for. Every layout, timing, logic and deck check
passed, and so did the goals (hit rate 232.02 Mhits/s, triplet rate
464.04 M/s, BIST 6,690 cycles).

=========================  ===============  ===============
Figure                     top_04 (groups)  top_05 (whole)
=========================  ===============  ===============
checks passed              22               24, 5 open
setup / hold slack         +1.011 / +0.069  +1.011 / +0.069
power at the workload      139.2 mW         136.4 mW
run time                   several runs     about 18 minutes on 10 cores
=========================  ===============  ===============

The lock check was not applicable, since the run was made from a clean clone
with the layouts linked in. Power fell with the partitions' own power from
quad_05, which the top counts for each copy.
