mutant_survivors_top: survivors of the triplet path and the top in release 1.3's draws
======================================================================================

The triplet generator, the circle solver and the vote accumulator of every
partition, and the distributor, sorter, registers and top glue, are answered
here for the mutant draws of both levels (own, seed 1 to seed 4). The
partition draws mutate only ``dut.u_quad_ne``, the top draws any instance.
No RTL, draw or sign-off setting changed.

New checks
----------

The directed run now sends each pattern of the top group in local
coordinates into every partition, mirrored, and every event carries the
reference model's records. The records come from ``tb/gen_directed_top_records.py``,
which writes ``tb/directed_top_records.svh`` and keeps an event only when
moving a rounding-sensitive triplet one bin up leaves its records as they are.
The one event exempt from that rule is the center just below a row edge. Its
triplet was run through the solver alone and lands in the model's bin
(measured on the design).

=============================================  ============  ===========================================
Event                                          Threshold     Expected values
=============================================  ============  ===========================================
full windows and windows of 18 hits            1             reference model records, equal in every
                                                             partition and slot phase, TRIPLETS and
                                                             VOTE_CYCLES from the bench's own count
anchors with SW, S and full SE cells           8             as above
center 0.015 pixels below a row edge, y        1             reference model records (measured on the
quotient negative                                            design)
one hit in an anchor and one in its S cell     8             TRIPLETS unchanged, empty record
=============================================  ============  ===========================================

Survivors
---------

=====  ======  ===  =================  ==========================================  ==============================================
Level  Draw    No.  Module             Change                                      Answer
=====  ======  ===  =================  ==========================================  ==============================================
quad   seed 1  0    rrf_circle_solver  ``~sticky_y9`` inverted in ``exact_y``      test, ``test=directed``: ``event 48: 1 records
                                                                                   differ from the reference model's 1, first
                                                                                   (89, 84) r 6 count 3 last where the model gives
                                                                                   (89, 83)``
quad   seed 1  17   rrf_triplet_gen    ``current_active`` stuck at 1 before        open, see top seed 4 mutant 105
                                       ``k_more``
quad   seed 1  25   rrf_triplet_gen    head bypass of position 0 lost              open: the proof that no swap takes that word
                                                                                   failed (counterexample at step 7), not yet
                                                                                   turned into a test
quad   seed 3  3    rrf_triplet_gen    bit 2 of the SE count lost in ``|n_se``     test, ``test=directed``: ``two hits and a full
                                                                                   SE cell in partition 3: TRIPLETS went up by 4,
                                                                                   the kept hits give 20``
quad   seed 3  18   rrf_triplet_gen    constant bit in ``head_below_e``            proof ``quad_seed3_18``, PROVED, 8 s
quad   seed 4  15   rrf_triplet_gen    ``right_mask[16]`` stuck at 1               proof ``quad_seed4_15``, PROVED, 12 s
quad   seed 4  28   rrf_circle_solver  ``sticky_y9`` stuck at 1                    open: no difference in 278,256 triplets through
                                                                                   the solver alone, no proof
quad   seed 4  97   rrf_vote_accum     flush sets ``write_stage_valid``            reason: the flush rises only with
                                                                                   ``ram_quiet``, which masks the extra write at
                                                                                   MEN, and BIST and the clearing pass follow
quad   seed 4  98   rrf_vote_accum     ``wait_stage_valid`` not reset              open: the miter from zeros did not run
top    own     17   rrf_triplet_gen    ``!fetch_active`` lost in ``done``          proof ``top_default_17``, PROVED, 453 s
top    own     91   rrf_vote_accum     ``port_b_even`` stuck at 1                  open
top    seed 1  15   rrf_top            ``sorter_hold`` stuck at 0                  open
top    seed 1  25   rrf_triplet_gen    second hit at position 0, slot 2, lost      proof ``top_seed1_25``, PROVED, 2 s
top    seed 1  27   rrf_triplet_gen    ``|n_e`` inverted in ``pair``, cell 42      test, ``test=directed``: ``one hit in an anchor
                                                                                   and one in its S cell in partition 0: TRIPLETS
                                                                                   went up by 1, the kept hits give 0``
top    seed 2  20   rrf_sorter         bit of the table write address              proof ``top_seed2_20_compare0`` to ``3``,
                                                                                   PROVED, 3 to 4 s each
top    seed 3  99   rrf_triplet_gen    first hit at position 19, slot 2, lost      proof ``top_seed3_99``, PROVED, 12 s
top    seed 2  3    rrf_sorter         ``a.quad != b.quad`` stuck at 0 in          open: rerun on the draw, the rings on either
                                       ``kept_match``                              side of a center line give the same records
                                                                                   with the mutant on, (58, y) r 5 count 12 and
                                                                                   (61, y + 14 or y - 14) r 10 count 5, so the
                                                                                   event never reaches the bin rule
top    seed 3  20   rrf_triplet_gen    ``tag1_position + 1 == p`` inverted in      test, ``test=directed``: ``event 13: 8 records
                                       ``tag2_second``, ``u_quad_sw``              differ from the reference model's 8, first
                                                                                   (37, 38) r 8 count 9 where the model gives
                                                                                   (14, 62) r 28 count 4``
top    seed 3  90   rrf_vote_accum     ``last_write_valid`` not reset,             open: every run of the twelve passes with the
                                       ``u_quad_se``                               mutant on the draw's bench, ``test=resets``
                                                                                   included, and no proof was run
top    seed 4  9    rrf_regs           ``vote_done_q[2]`` stuck at 1               test, ``test=directed``: ``three one-triplet
                                                                                   windows in partition 2: VOTE_CYCLES went up by
                                                                                   3, partition 3 took 7 for the same triplets``
top    seed 4  31   rrf_triplet_gen    ``|n_sw`` stuck at 0 in ``anchor_cells``,   test, ``test=directed``: ``two hits and one in
                                       ``u_quad_nw``                               the SW cell in partition 2: TRIPLETS went up
                                                                                   by 0, the kept hits give 1``
top    seed 4  15   rrf_top            ``hold`` stuck at 0 in ``hold & drained``,  open: every run of the twelve passes with the
                                       the sorter's hold                           mutant on, and the miter at the top with the
                                                                                   partition units cut out failed in frame 14,
                                                                                   trace not examined
top    seed 4  25   rrf_sorter         ``hold`` inverted in the ``flushed`` clear  open: every run of the twelve passes with the
                                                                                   mutant on, no proof was run
top    seed 4  105  rrf_triplet_gen    ``current_active`` stuck at 1 before        open: ``top_seed4_105_valid`` PROVED in 5 s
                                       ``k_more``                                  that the indices agree while a window is
                                                                                   current, which leaves the hits while
                                                                                   ``triplet_valid`` is low
=====  ======  ===  =================  ==========================================  ==============================================

The top draws of seeds 2, 3 and 4 ran the main branch's testbench. Their
survivors in our modules were rerun on benches built from each draw's
``mutated.v`` with this branch's ``tb/`` after the merge of main. Mutants 9
and 31 of seed 4 and mutant 20 of seed 3 are caught by the directed run as it
stands, by the events of the first round (the one-triplet windows with gaps
and the SW-cell anchor in every partition) and by event 13 of the directed
run, so no new event was needed for them. The seed 4 draw gains two catches
at the ports.

Mutant 3 of seed 2 is not caught. We printed the records of the bin-merge
events on the draw's bench, and they are the same with and without the
mutant. The ring at (66, y) never reaches the sorter as a separate radius 5
candidate, so the event does not exercise the bin rule at all, and the
record's earlier claim for it was wrong.

Mutants 15 and 25 of seed 4 change only when the sorter's ``flushed`` flag
clears and whether the sorter may leave ``S_COLLECT`` in the cycle before the
BIST flush. A partition clears its candidate output two cycles after the
flush and shows nothing until BIST ends, so no beat should be taken in the
window the mutants open. That is an argument from the RTL and not an answer.
A miter of the top with the units inside the partitions cut out failed for
mutant 15 (see below), so neither a proof nor a test answers it.

What was run
------------

Each test was checked on mutant benches built as the draw builds them
(``mutated.v`` with this branch's ``tb/``) for the partition draws seed 1 to
seed 4 and the top draws seed 1 to seed 4, once with the mutant on and once
without. The directed run passes on the top benches of seeds 2, 3 and 4 with
no mutant on. Every run of the twelve was tried on mutant 90 of seed 3 and
mutants 15 and 25 of seed 4, and all passed with the mutant on.

The proofs run with ``tests/proofs/top/run.sh BUILD_DIR``, after the merge of
main::

    PROVED  hit_store_counts  19 s
    PROVED  top_default_17  233 s
    PROVED  top_seed2_20_compare0  3 s
    PROVED  top_seed2_20_compare1  4 s
    PROVED  top_seed2_20_compare2  3 s
    PROVED  top_seed2_20_compare3  4 s
    PROVED  top_seed3_99  9 s
    PROVED  quad_seed3_18  7 s
    PROVED  quad_seed4_15  12 s
    PROVED  top_seed4_105_valid  4 s
    PROVED  top_seed1_25  3 s

In bad mode ``bad_top_seed1_25`` was run again and failed as it must (5 s),
so the script exits non-zero. The other bad-mode proofs were not rerun.

The miter for mutant 15 of the top's seed 4 (the top with the hit store,
generator, solver, accumulator, cluster, recount, BIST engine, clock gates and
RAMs cut out, 260,866 cells before AIG mapping) ran in a scratch folder and
is not part of ``run.sh``. It failed::

    Networks are NOT EQUIVALENT.  Time =   893.43 sec
    Output 0 of miter "miter" was asserted in frame 14.

The cut units' outputs are free on that miter, so a partition may show a
candidate during BIST there, which the real units may never do. The trace
was not examined, so it is not known whether the difference is reachable in
the design.

``make bench`` passed every run on this branch after the merge, 8.0 s
together:

==============  ======  ==============  ======
Run             Time    Run             Time
==============  ======  ==============  ======
smoke           0.1 s   backpressure    0.2 s
workload        0.6 s   promise         0.6 s
center_lines    0.7 s   model           1.1 s
identical       0.5 s   bursts          0.3 s
bist            1.2 s   more            1.0 s
resets          0.2 s   directed        1.5 s
==============  ======  ==============  ======

Weaknesses
----------

The generator proofs assume that every cell count is at most 4, which the
hit store proof shows for ``read_counts``, the port that drives ``counts``.
The proofs of a changed node check it against the original expression in
the copy, so they hold for the generator alone and not beyond it. Mutants
17 of the partition's seed 1 and 105 of the top's seed 4 still rest on the
solver and accumulator ignoring hits while ``triplet_valid`` is low, which is
not proved. Mutant 97 is answered by a reason from the RTL.

Mutant 3 of the top's seed 2 shows that a directed event written for one rule
can pass for another reason, and the bin-merge event has to be redesigned so
that two separate candidates reach the sorter. Mutants 15 and 25 of seed 4
and 90 of seed 3 rest on arguments from the RTL only, and they stay open.
