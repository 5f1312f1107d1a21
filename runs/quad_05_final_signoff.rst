quad_05: partition sign-off on the final bench
==============================================

The layout of quad_04 went through one whole sign-off run again at commit
1c31c9a, with the bench that judges outputs only once reset has acted, paces
the workload and reads the triplet counters, and with the vote lane rewrite
(c9620d8), for which synthesis gives the same netlist. DRC ran with the kit's
extra rules. The run recorded its figures in ``runs/signoff.csv``::

    OPEN  bench        12 of 13 items passed, 131 s
    OPEN  coverage     1 of 2 items passed, 133 s
    OPEN  mutants      0 of 1 items passed, 1251 s
    OPEN  gatesim      18 of 20 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 3244 s
    PASS  rtl          7 of 7 items passed, 3315 s
    SIGNOFF OPEN rrf_quad (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Every open item is the listed center-line run (plan review findings R1 and
R3), which fails on the RTL and on both netlists, and which keeps coverage
and mutants from starting. The gate-level runs that failed at cycle 0 in
quad_03 and quad_04 now pass from every start.

==============================  ===============  ===============
Figure                          quad_04          quad_05
==============================  ===============  ===============
checks passed                   24               23, 4 open
setup / hold slack              +0.733 / +0.070  +0.733 / +0.070
gate-level runs passing         none             18 of 20
bench hit rate                  7.42 Mhits/s     232.02 Mhits/s
bench triplet rate              not printed      464.04 M/s
power at the workload           27.8 mW          27.2 mW
DRC                             main rules       main and extra rules
run time                        50 minutes       55 minutes
==============================  ===============  ===============

The lock check was not applicable in this run, which ran from a clean clone
with the layout linked in. The partition's lock check passes in the working
tree and in every landing run.
