mutant_survivors_cluster: survivors in the cluster finder, the input queue and the candidate register
=====================================================================================================

Each partition sweeps its vote banks after voting, and ``rrf_cluster`` picks
up to eight local maxima from the sweep and refines them to a pixel. The
partition's input queue and candidate output register sit on either side of
it in ``rrf_quad``. Sign-off's mutants check was drawn at both levels with
sign-off's own draw and with seeds 1 to 4, and this record answers every
survivor that falls in these three places. The answers are directed events in
the bench's directed run, where a test can reach the mutant, and equivalence
proofs where the mutant changes no output. No RTL, sign-off setting or limit
changed, and no existing check was loosened.

Directed events
---------------

``directed_cluster`` sends seven fixed events, one at a time after reset,
and compares each with the records of the reference model. Each event is a
fixed list of hits placed to reach one corner of the finder. An event is
kept only when moving a triplet one bin up in the solver leaves its records
as they are, which is the rule of the model run's generator.
``tests/proofs/cluster/directed_events.py`` writes the events and their
records into ``tb/directed_cluster.svh``, and after the merge of the changed
generator it still writes the committed file unchanged.

=====================  ==========  ==========================================================
Event                  Threshold   What it reaches
=====================  ==========  ==========================================================
``NW_CROWD``           1           ten lone triplets in the north-west partition, so ten
                                   maxima of count 1, of which the finder keeps the first
                                   eight in scan order
``NE_SLOT_SHIFT``      1           small clusters in the north-east partition, eight records
                                   and more, where a later stronger maximum moves a candidate
                                   with an odd x offset from slot 4 to slot 5
``SW_ODD_RADIUS``      8           a ring of 39 hits whose best center is in an odd column,
                                   with a radius mean close to rounding up
``SE_EVEN_TOP_LANE``   8           a ring of 35 hits, even column, best radius bin 3, whose
                                   upper neighbour comes from the next sweep word
``NE_ODD_TOP_LANE``    8           a ring of 41 hits with a second candidate in an odd column
                                   whose best radius bin is the top lane of a word
``SE_ROW_ONE``         8           two rings near the horizontal center line with a weak
                                   candidate in center row 1 inside the strong ring
``NE_HEAVY_RIGHT``     8           a dense ring of 47 hits whose window's right column sums
                                   to more than 255
=====================  ==========  ==========================================================

The bench also counts the cycles from each event's last input word to its
last record. The specification fixes one cycle per kept hit and per walk of
the fit, and leaves the sweep and the fit's start open, so these counts are
measured on the design: 1612, 1761, 1389, 1340, 1439, 1729 and 2221 cycles.
They are the same with random start states (``+verilator+rand+reset+2`` with
seeds 1 to 3, and ``+verilator+rand+reset+1``). A mutant that moves a
candidate's start by a pixel often ends on the same ring after one more walk
of the fit, and then only this count shows it.

Last, the south-east partition gets the stalled-queue case that the bursts
run has for the south-west one. With the output held, two events in its hit
buffers and a three-hit event in its queue, exactly 31 words of one
south-east hit must be taken before ``hit_ready`` falls. The value is
measured on the design, as in the bursts run.

=======================================  =====================================================
New check                                Expected value from
=======================================  =====================================================
records of the seven events              the reference model (specification, "Cluster",
                                         "Recount and ring fit" and "Sorter")
cycles from last word to last record     measured on the design
words taken by the stalled south-east    measured on the design, the same count as the
partition before ``hit_ready`` falls     south-west partition's in the bursts run
=======================================  =====================================================

Survivors
---------

Mutant numbers belong to their draw. "Caught" was rechecked on the draw's
own mutated design, built as sign-off builds its bench but with this
branch's ``tb/``: the directed run fails with the mutant on and passes
without it, both from the plain start and with ``+verilator+rand+reset+1``.
Survivors answered by a proof were also run there and pass with the mutant
on, as expected.

=========  ======  ======  ==================  ==========================================  ==============================================
Level      Draw    Number  Module              Change                                      Answer
=========  ======  ======  ==================  ==========================================  ==============================================
partition  seed 2  29      rrf_cluster         flush no longer clears ``sweep_addr``       proof: ``sweep_addr_flush`` PROVED (58 s)
top        own     92      rrf_cluster (sw)    ``if (start)`` in IDLE stuck at 1 for       proof: ``threshold_full_idle`` PROVED (16 s),
                                               ``threshold_full``                          with ``sweep_in_order`` PROVED (3 s)
top        seed 2  1       rrf_cluster (sw)    ``best[37]`` inverted in the radius         test: directed, ``SW_ODD_RADIUS`` record
                                               refinement's ``up_right`` sum
top        seed 2  30      rrf_cluster (ne)    ``right_sum[8]`` stuck at 0 in the sign     test: directed, ``NE_HEAVY_RIGHT`` record and
                                               of the x moment                             latency
top        seed 2  98      rrf_cluster (nw)    ``ready_valid`` stuck at 0 in               test: directed, ``NW_CROWD`` gives 7 records
                                               ``take_ready``                              where the model gives 8
top        seed 3  1       rrf_quad (se)       bit 0 of the queue sum inverted in the      test: directed, latencies, and the stalled
                                               ``in_ready`` compare                        south-east queue takes 30 words, not 31
top        seed 3  28      rrf_quad (se)       ``cand_data[32]`` (``center_y_bin[0]``)     test: directed, ``SE_ROW_ONE`` gives 2 records
                                               stuck at 0                                  where the model gives 3
top        seed 3  102     rrf_cluster (se)    ``if (start)`` in IDLE stuck at 1 for       proof: ``threshold_half_idle`` PROVED (14 s),
                                               ``threshold_half``                          with ``sweep_in_order`` PROVED (3 s)
top        seed 3  103     rrf_cluster (ne)    ``lane == 2'd3`` stuck at 0 in bank 1's     test: directed, ``NE_ODD_TOP_LANE`` record and
                                               ``word_best_pending``                       latency
top        seed 4  20      rrf_cluster (se)    bank 0's upper neighbour count, bit 6       test: directed, ``SE_EVEN_TOP_LANE`` record and
                                               stuck at 1                                  latency
top        seed 4  30      rrf_cluster (ne)    ``slot[124]`` (slot 4's ``offset_x[0]``)    test: directed, ``NE_SLOT_SHIFT`` records
                                               stuck at 0 in the shift to slot 5
=========  ======  ======  ==================  ==========================================  ==============================================

The partition's own draw and seeds 1, 3 and 4, and the top's seed 1, left no
survivor in these places. Two mutants that survived earlier partition draws
(seed 3, 101, an inverted slot compare, and seed 4, 110, ``take_ready[7]``
stuck at 1) are caught by the bursts run in these draws, which the partition
bench now runs as the top's bench does.

The first failing lines, from the directed run with the mutant on::

    top seed 2 / 1     event 2: 1 records differ from the reference model's 1, first (21, 19) r 19 count 21
                       last where the model gives (22, 20) r 20 count 38
    top seed 2 / 30    event 6: 1 records differ from the reference model's 1, first (95, 108) r 8 count 27
                       last where the model gives (95, 109) r 8 count 27
                       NE_HEAVY_RIGHT: last record 2395 cycles after the last word, expected 2221
    top seed 2 / 98    event 0: 7 records differ from the reference model's 8, first (50, 77) r 5 count 3
                       where the model gives (2, 77) r 5 count 3
    top seed 3 / 1     SE_EVEN_TOP_LANE: last record 1357 cycles after the last word, expected 1340
                       SE_ROW_ONE: last record 1749 cycles after the last word, expected 1729
                       the stalled south-east partition took 30 words of one hit before hit_ready fell, not 31
    top seed 3 / 28    event 5: 2 records differ from the reference model's 3, first (102, 51) r 13 count 27
                       where the model gives (97, 43) r 5 count 5
    top seed 3 / 103   event 4: 2 records differ from the reference model's 2, first (103, 106) r 15 count 15
                       where the model gives (102, 113) r 12 count 9
                       NE_ODD_TOP_LANE: last record 1507 cycles after the last word, expected 1439
    top seed 4 / 20    event 3: 1 records differ from the reference model's 1, first (87, 15) r 11 count 32
                       last where the model gives (88, 15) r 11 count 32
                       SE_EVEN_TOP_LANE: last record 1402 cycles after the last word, expected 1340
    top seed 4 / 30    event 1: 8 records differ from the reference model's 8, first (86, 90) r 11 count 8
                       where the model gives (92, 85) r 5 count 5

The same lines come with ``+verilator+rand+reset+1``. Without a mutant the
directed run passes on the mutated design of every draw in the table, and
the three mutants that the proofs answer (partition seed 2, 29, top own, 92,
and top seed 3, 102) pass it too.

Proofs
------

``tests/proofs/cluster/run.sh BUILD_DIR`` writes the finder and a copy with
exactly one change (``mutate.py``), runs each proof with sby and prints one
line per proof. It exits non-zero when a proof fails, times out or gives no
result. Every proof is a k-induction from one common state with reset
asserted, and its invariants are proven along with the outputs. The formal
reader does not take the RTL's concurrent assertions, so they are left out
of the copies. The changes in ``mutate.py`` repeat the draw's descriptions in
the source, because the draw's netlist has lost the names that the
invariants need.

=========================  ==========================================================  ================
Proof                      What is compared                                            Result
=========================  ==========================================================  ================
``threshold_full_idle``    finder against the copy whose ``threshold_full`` follows    PROVED (16 s)
                           the input in IDLE, with sweep data only in SWEEP
``threshold_half_idle``    the same for ``threshold_half``                             PROVED (14 s)
``sweep_addr_flush``       finder and vote accumulator against the copy whose flush    PROVED (58 s)
                           keeps ``sweep_addr``, finder behind the kit's clock gate
                           with a free enable, memory ports compared
``sweep_in_order``         partition from reset: sweep data reaches the finder only    PROVED (3 s)
                           in SWEEP
=========================  ==========================================================  ================

The threshold registers are read only by the window test, which does nothing
in IDLE as long as no sweep word arrives there. The finder alone does not
give that, so the two threshold proofs assume it, and ``sweep_in_order``
proves it on the partition with the memories, hit store, triplet generator,
solver and BIST engine left free and ``scan_en`` low (sign-off's inserted
scan holds it at 0). Its invariant counts the sweep: the centers shifted and
on their way are two for every four words the finder has taken, so the
finder leaves SWEEP only after the last of the 512 words. The flush proof
needs the accumulator, because the changed address differs only while no
sweep read is on its way and the accumulator then does not use it.

Each proof was seen to fail on an observable change
(``run.sh BUILD_DIR bad``)::

    FAILED bad_threshold_full_always (FAIL, 3 s, build/bad/proofs/cluster/bad_threshold_full_always/sby.log)
      failed assertion cluster_miter._witness_.check_1361 at cluster_miter.sv:153.7-153.59 step 3
    FAILED bad_sweep_addr_skip (FAIL, 19 s, build/bad/proofs/cluster/bad_sweep_addr_skip/sby.log)
      failed assertion sweep_miter._witness_.check_1773 at sweep_miter.sv:246.33-246.91 step 5
    FAILED bad_sweep_after_reset (FAIL, 2 s, build/bad/proofs/cluster/bad_sweep_after_reset/sby.log)
      failed assertion quad_sweep_order._witness_.check_2733 at quad_sweep_order.sv:83.9-83.66 step 1

The three changes are ``threshold_full`` following the input in every state,
a sweep that skips every second word, and a ``sweep_read`` that comes out of
reset high. Each fails in the base case with a trace, on an invariant that
the good proofs hold (the threshold registers equal outside IDLE, the sweep
address equal while a read is on its way, no sweep read outside SWEEP), not
on the output compare itself, since the invariant breaks one or more cycles
earlier.

What was run
------------

The bench was built and run in Verilator on this branch after the merge of
``main`` (``make -k -f tb/bench.mk``). Every run passes, 6.5 s for the twelve
together, of which the directed run takes 0.2 s.

==============  ========  ===============
Run             Time      Result
==============  ========  ===============
smoke           0.1 s     BENCH PASS
workload        0.6 s     BENCH PASS
center_lines    0.7 s     BENCH PASS
identical       0.5 s     BENCH PASS
bist            1.2 s     BENCH PASS
resets          0.2 s     BENCH PASS
backpressure    0.2 s     BENCH PASS
promise         0.6 s     BENCH PASS
model           1.1 s     BENCH PASS
bursts          0.2 s     BENCH PASS
more            0.9 s     BENCH PASS
directed        0.2 s     BENCH PASS
==============  ========  ===============

``tests/proofs/cluster/run.sh build`` printed the four PROVED lines above and
exited 0, and ``run.sh build/bad bad`` printed the three FAILED lines and
exited 1. The directed run was rerun on the mutated designs of the top's own
draw and seeds 2 to 4 and of the partition's seed 2, each built as the draw
builds its bench. Neither sign-off's mutants check nor the gate-level runs
were repeated with the new events, so the catch figures of the draws above
still count these survivors until the next draw.

One run of ``make mutant-proofs`` over every group on 0d063f6 (03:58 to
04:44 UTC, with ``PROOF_JOBS=3`` and other proofs beside it) proved all 63
proofs of the default sets, the BIST fault runs passed, and the target
exited with 0 in 46 min 20 s. The cluster group's lines::

    PROVED threshold_full_idle (16 s)
    PROVED threshold_half_idle (21 s)
    PROVED sweep_addr_flush (78 s)
    PROVED sweep_in_order (5 s)

Weaknesses
----------

The proofs run on a source copy of the finder in which ``mutate.py`` makes
the change that the draw describes. The draw's own netlist has lost the
register names that the invariants need, so the copy was not compared with
it, and a wrong reading of a description would go unnoticed. The two
``if (start)`` mutants are read as the if's own match, because the draws
quote a case item's match by its label (``'CLOSE: begin'``).

``sweep_in_order`` holds ``scan_en`` low and leaves the BIST engine, the hit
store, the triplet generator, the solver and the memories free. The
partition's clock gates are modelled by the bench's model of the kit's cell.

The latency counts are the bench's own expectation, measured on this design.
A legitimate change in the sweep or the fit will move them, and they must
then be measured again. Where the fit hides a one-pixel error in a
candidate's start, these counts are the only check that sees it, as for the
top's seed 3, 1, whose records stay right.

Every other run passed with these mutants on, so the slot list past eight
maxima, the window's ninth sum bit in the x moment and the stalled
south-east queue are reached by the directed events alone. The message of a record mismatch prints the first record in output order
against the first of the model's in sorted order, so the two records it
shows need not be a pair.

Two survivors sit beside the queue but are BIST control, and are not
answered here: the partition's own draw, 91 (``bist_state == BIST_IDLE``
stuck at 1 in the queue's ``accept_enable``), and the top's seed 1, 8 (the
same term in ``cleared``).
