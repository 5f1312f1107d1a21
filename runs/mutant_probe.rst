Coverage and mutant probe of the top on nine bench runs
=======================================================

Sign-off starts its coverage and mutant checks only when every bench run
passes. The center-line run is a listed miss (plan review findings R1 and R3),
so the project has no sign-off figures for either check yet. To get an early
reading, we ran both checks on the RTL at 0dc6031 with a copy of the design
description that lists the other nine runs, and a copy of the top's
configuration that names it and keeps the top's limits::

    signoff run build/mutprobe/rrf_top_probe.toml --only coverage,mutants -j 4 --out build/mutprobe/out

This is not the sign-off check. The center-line run was left out, and the
probe configuration is not part of the project. Both checks passed their bars.
Each also failed one item, because the pending rows for coverage and mutants
had nothing left to excuse once the missing run was gone. Those rows stay,
because the real configuration still has the miss. The coverage check took
135 s and the mutant check 1371 s.

Coverage
--------

=================  ========================  =====
Figure             Value                     Bar
=================  ========================  =====
Lines              99.46 % (1841 of 1851)    90 %
Branches           98.53 % (668 of 678)      90 %
=================  ========================  =====

The ten branches not reached are state-machine defaults, count and gap
saturations, the scan bypass of the reset synchronizer and three idle arms
(``coverage/uncovered.txt`` of the run).

Mutants
-------

=========  ======  ========  ======  =========  ==========  ==============
Draw       Caught  Survived  Proved  Set aside  Score       Bar
=========  ======  ========  ======  =========  ==========  ==============
all        26      4         2       1          86.7 %      26 of 30
control    14      6         2       1          70.0 %      14 of 20
=========  ======  ========  ======  =========  ==========  ==============

Proved and set-aside mutants were replaced by new draws. The two set aside
are a clock gate's test enable (mutant 12) and a BIST memory enable
(mutant 99). Note that the control draw meets its bar with no margin.

=======  ==============================  ==================================================  ===================
Mutant   Place                           Judgement at the ports                              Action
=======  ==============================  ==================================================  ===================
8        ``rrf_quad_bist.sv:191``        ``pending_write`` stuck at 1 gives extra BIST       none
                                         writes of the value just read. A March run on
                                         good macros passes either way.
14       ``rrf_top.sv:114``              ``drained`` stuck at 1 holds the sorter from the    BIST case added,
                                         BIST write on. An event that finishes while the     survivor stays
                                         open event still arrives is then dropped instead
                                         of closed, which the specification leaves free.
16, 112  ``rrf_triplet_gen.sv:275``      ``!fetch_active`` in the done condition is          none
                                         redundant, because a fetch always holds a slot,
                                         so ``slots_used`` is not 0 while it runs.
32       ``rrf_triplet_gen.sv:412``      Row bit 2 of one position of one prefetch slot      caught after the
                                         (north-east) stuck at 1 moves that hit's votes.     bench change
91       ``rrf_vote_accum.sv:136``       Even vote bank read on every cycle. The extra       none
                                         reads are never used.
92       ``rrf_cluster.sv:512``          ``threshold_full`` loaded on start in any state.    none
                                         Start only arrives while the scan is idle.
94       ``rrf_cluster.sv:248``          ``odd_count`` loaded in the cycles without a pair.  open
                                         It differs only if ``best[1]`` changes in the
                                         cycle before a pair, which no port stimulus
                                         is known to force.
97       ``rrf_distributor.sv:223``      An empty queue stage waits for the partition's      none
                                         ready before loading, one cycle lost after a
                                         stall. The specification sets no cycle-exact
                                         rule for ``hit_ready`` after a stall.
103      ``rrf_cluster.sv:194``          The odd bank's best bin in the top lane never       open
                                         learns its upper neighbour, which moves a
                                         refined center or radius within a bin. Only the
                                         model run's exact records can see it, and its
                                         events do not reach that case.
=======  ==============================  ==================================================  ===================

Two bench changes followed. The identical-event run now repeats an event of
six full cells (up to 20 hits in a window) at threshold 1, between one-triplet
events, so that the same windows are fetched into every prefetch slot. A
wrong hit in one slot then changes the records of an identical event. The
BIST run gained a start while the open event waits at the input for a hit
buffer, so the output side must keep taking an older event's candidates until
the input has stopped. Mutant 14 passes that case too, because the sorter
still collects the partitions' lists while it is held.

We built the mutant bench again from the same mutated netlist with the new
testbench, and repeated the identical run for every survivor and the BIST
run for mutants 8, 14 and 32.
Mutant 32 is now caught by test=identical (event 31 gave other records than
the first such event). The others still survive.

With no mutant, both changed runs pass on the mutated netlist. The nine runs
on the RTL all pass and take about 11 s together (identical 1.2 s, BIST 1.4 s).
The center-line run still fails on the same two findings. The full mutant
check was not run again with the new bench, so the scores above are those of
the old bench. Mutant 103 would need new model events near a bin edge in an
odd center column, and mutant 94 a targeted case in the cluster scan.
