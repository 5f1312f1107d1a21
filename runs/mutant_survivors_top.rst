mutant_survivors_top: survivors of the triplet path and the top in release 1.3's draws
=====================================================================================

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
top    seed 2  3    rrf_sorter         ``a.quad != b.quad`` stuck at 0             directed check of rings on either side of a
                                                                                   center line, not rerun on the draw
top    seed 3  99   rrf_triplet_gen    first hit at position 19, slot 2, lost      proof ``top_seed3_99``, PROVED, 12 s
top    seed 3  20   rrf_triplet_gen    ``tag1_position + 1 == p`` inverted in      open
                                       ``tag2_second``
top    seed 3  90   rrf_vote_accum     ``last_write_valid`` not reset              open
top    seed 4  9    rrf_regs           ``vote_done_q[2]`` stuck at 1               open
top    seed 4  15   rrf_top            ``sorter_hold`` stuck at 0                  open, the change of top seed 1 mutant 15
top    seed 4  25   rrf_sorter         ``hold`` inverted in the ``flushed`` clear  open
top    seed 4  31   rrf_triplet_gen    ``|n_sw`` stuck at 0 in ``anchor_cells``    open
top    seed 4  105  rrf_triplet_gen    ``current_active`` stuck at 1 before        open: ``top_seed4_105_valid`` PROVED in 5 s
                                       ``k_more``                                  that the indices agree while a window is
                                                                                   current, which leaves the hits while
                                                                                   ``triplet_valid`` is low
=====  ======  ===  =================  ==========================================  ==============================================

The top draws of seeds 2, 3 and 4 finished only as this record was closed.
The numbers of the earlier survivors (seed 2 mutants 3 and 20, seed 3 mutant
99, seed 4 mutant 105) were checked against their ``mutants.csv``. Their new
survivors are listed as open and no bench was built for them. Those draws ran
the main branch's testbench, so mutant 3 of seed 2 has not yet met the new
bin-merge check.

What was run
------------

Each test was checked on mutant benches built as the draw builds them
(``mutated.v`` with this branch's ``tb/``) for the partition draws seed 1 to
seed 4 and the top draw seed 1, once with the mutant on and once without.
Every run passed on all four partition benches with no mutant on. The proofs
run with ``tests/proofs/top/run.sh BUILD_DIR``::

    PROVED  hit_store_counts  22 s
    PROVED  top_default_17  453 s
    PROVED  top_seed2_20_compare0  4 s
    PROVED  top_seed3_99  12 s
    PROVED  quad_seed3_18  8 s
    PROVED  quad_seed4_15  12 s
    PROVED  top_seed4_105_valid  5 s
    PROVED  top_seed1_25  2 s

``make bench`` passed every run on this branch after the merge, 7.7 s
together (BIST 1.2 s, directed 1.2 s, model 1.1 s).

In bad mode only ``bad_top_seed1_25`` was run this time, and it failed as it
must (4 s). The other bad-mode proofs were not rerun.

Weaknesses
----------

The generator proofs assume that every cell count is at most 4, which the
hit store proof shows for ``read_counts``, the port that drives ``counts``.
The proofs of a changed node check it against the original expression in
the copy, so they hold for the generator alone and not beyond it. Mutants
17 of the partition's seed 1 and 105 of the top's seed 4 still rest on the
solver and accumulator ignoring hits while ``triplet_valid`` is low, which is
not proved. Mutant 97 is answered by a reason from the RTL.
