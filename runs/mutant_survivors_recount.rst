Mutant survivors in the recount
===============================

The recount (``rrf_recount``) fits each candidate by a hill climb over the
kept hits and sends the candidates in descending count. This record covers
its survivors in every partition and top draw (own, seeds 1 to 4). Each was
answered with a directed event checked against the reference model, with an
equivalence proof, or is left open below.

Survivors
---------

=========  =====  ===  ==========================================  ==================================================
Level      Draw   No.  Change                                      Answer
=========  =====  ===  ==========================================  ==================================================
partition  own    100  rrf_recount.sv:193, fit_candidate cleared   proof: quad_own_100, "Networks are equivalent",
                       in every cycle of COLLECT                   11.1 s
partition  seed1  6    rrf_recount.sv:641, count bit 4 of the      test: directed, FIFTH_COUNT, "count 3 in (99, 76)
                       fifth candidate's beat stuck at 0           r 8 count 3, the kept hits give 19"
partition  seed1  102  rrf_recount.sv:327, radius bin bit 1 of     open: changes only the radius bin of ``cand_data``,
                       the first candidate written on every store  and no run at the partition ports sees it
partition  seed2  5    rrf_recount.sv:504, gap 0 saturates at 239  proof: quad_seed2_5, "Networks are equivalent",
                                                                   25.5 s
partition  seed2  102  rrf_recount.sv:535, ring counter 4 bit 5    test: directed, WEST_STEP, "2 records differ from
                       cleared on a hit off its ring               the reference model's 2"
partition  seed4  107  rrf_recount.sv:609, recount bit 5 of the    test: directed, EIGHT_CANDIDATES, "count 41 in
                       sixth candidate written on every fit end    (108, 91) r 5 count 41, the kept hits give 9"
top        own    32   rrf_recount.sv:345, walk_v loaded outside   open: proof top_own_32 undecided after 168.8 s
                       SETUP step 0
top        own    106  rrf_recount.sv:400, near_hit1 loaded in     open: the read capture holds the word, so no test
                       every cycle                                 at the ports sees it; not proved
top        seed1  3    rrf_recount.sv:620, rank of candidate 4     test: directed, SEVENTH_ODD_ROW_XY, "event 8: 7
                       ignores candidate 6 with seven stored       records differ from the reference model's 7"
top        seed1  91   rrf_recount.sv:163, send_index never reset  proved equivalent by sign-off (verdict
                                                                   "equivalent"), not a survivor
top        seed1  98   rrf_recount.sv:354, radius_ok loaded        open: proof top_seed1_98 undecided after 161.9 s
                       outside SETUP step 1
top        seed1  99   rrf_recount.sv:345, walk_u loaded outside   open: proof top_seed1_99 undecided after 161.0 s
                       SETUP step 0
top        seed1  106  rrf_recount.sv:494, v far test stuck at 0   test: directed, FAR_CORNERS, "event 9: 8 records
                                                                   differ from the reference model's 8"
top        seed2  0    rrf_recount.sv:620, rank of candidate 1     test: directed, SEVENTH_RANK_Y, "event 11: 8
                       ignores candidate 6 with seven stored       records differ from the reference model's 8"
top        seed2  18   rrf_recount.sv:659, beat cleared on the     proof: top_seed2_18, "Networks are equivalent",
                       last beat taken in any state                11.8 s
top        seed2  106  rrf_recount.sv:156, pipe_busy ignores the   test: directed, the top's windows of 18 hits behind
                       tag to second stages                        one of 15, "event 44: 1 records differ from the
                                                                   reference model's 1"
top        seed3  2    rrf_recount.sv:505, gap 3 saturates below   proof: top_seed3_2, "Networks are equivalent",
                       -255                                        1.4 s
top        seed4  28   rrf_recount.sv:374, ram_b enables ignore    set aside by sign-off (RAM pins only)
                       flush
top        seed4  97   rrf_recount.sv:325, center_v of candidate   test: directed, the top's full windows in
                       7 keeps bit 0 on the store                  partition 1, "event 27: 8 records differ from the
                                                                   reference model's 8"
top        seed4  108  rrf_recount.sv:570, third_over_first stuck  test: directed, OUTER_RADIUS, "event 12: 8 records
                       at 0                                        differ from the reference model's 8"
=========  =====  ===  ==========================================  ==================================================

The top draws of seeds 2 to 4 were drawn before the directed recount events
and the top's second directed events were added, which is why three of their
survivors (seed 2 106, seed 4 97 and 108) are caught by events already on the
branch. Each failing line of a top survivor above was taken from the draw's
bench built with this branch's testbench and run with ``+test=directed`` and
the mutant on. The same bench passes with no mutant on. The seed 2 and seed 4
lines were taken before SEVENTH_ODD_ROW_XY was added, which moves every later
event of the directed run on by one (SEVENTH_RANK_Y is now event 12). The partition lines
were taken in the same way with the testbench of the first round.

Tests
-----

The directed events are fixed hits whose expected records are the reference
model's (tests/proofs/recount/directed_events.py writes them into
tb/directed_recount.svh). They are taken at a random ``ring_ready``, so the
port check of the interface's Ring output section (a record held stable
while ``ring_valid`` is 1 and ``ring_ready`` 0) runs on every record.

SEVENTH_RANK is now also sent reflected in y, into the south-west partition.
There seven candidates recount 16, 11, 11, 29, 5, 6 and 12 hits in arrival
order (measured on the design's model), so the seventh ranks ahead of the
second, and a rank that ignores the seventh gives two candidates the same
place and loses one record. SEVENTH_ODD_ROW is also sent reflected in x and
y, into the north-west partition, where the seven candidates recount 37, 10,
10, 6, 7, 8 and 9 hits, so the seventh ranks ahead of the fifth, whose 7 hits
still make the eight records sent. The expected records are the model's.

Proofs
------

tests/proofs/recount/run.sh BUILD_DIR proves the default set with ABC's
``dprove`` and exits non-zero on any case that is not proved. A miter case
compares the original module with the mutant, every output in every cycle,
from a start of zeros with every input free. The watch case top_seed2_18
proves instead that the mutated condition (``beat_taken && send_end``) never
differs from the original one in a reachable state of the original module,
for any inputs. That holds because ``beat.last`` is set only in SEND. The
module then behaves the same with the mutant in every cycle.

The undecided cases top_seed1_98, top_seed1_99 and top_own_32 are left out
of the default set and run by name (``run.sh BUILD_DIR top_seed1_98``).

==============  ===========================  ======================================
Case            Default run                  Bad run (``run.sh BUILD_DIR bad``)
==============  ===========================  ======================================
quad_seed2_5    proved, 25.5 s               failed, undecided after 164.8 s
quad_own_100    proved, 11.1 s               failed, undecided after 175.7 s
top_seed3_2     proved, 1.4 s                failed, undecided after 161.5 s
top_seed2_18    proved, 11.8 s               failed, "was asserted in frame 0", 0.1 s
==============  ===========================  ======================================

The bad run exits with 1, as it must, but only the watch case failed with a
trace. The three miter cases gave no answer: their observable changes (gap 0
saturating at 60, ``fit_candidate`` set to 1, gap 3 saturating below -20)
show only after a candidate has been stored, cleared, walked and sent, and
``dprove`` does not reach that depth. A ``bmc3`` search of the first of them
passed frame 20 after 94 s with no trace and was stopped. So the miters of
these three cases have not been seen to rise on a real difference, and their
proofs rest on the miter flow alone. The bad run now tries ``bmc3`` for up
to 300 s after an undecided ``dprove``; that path has not been run to the
end.

Runs
----

Every run below was made on this branch after the merge with main.

============  ======  ==========
Run           Time    Result
============  ======  ==========
smoke         0.2 s   BENCH PASS
workload      0.6 s   BENCH PASS
center_lines  0.7 s   BENCH PASS
identical     0.5 s   BENCH PASS
bist          1.2 s   BENCH PASS
resets        0.2 s   BENCH PASS
backpressure  0.2 s   BENCH PASS
promise       0.6 s   BENCH PASS
model         1.1 s   BENCH PASS
bursts        0.2 s   BENCH PASS
more          1.0 s   BENCH PASS
directed      2.0 s   BENCH PASS
============  ======  ==========

The twelve runs of ``make bench`` take 8.5 s together. The directed run
holds every group's events, so the recount's share of its 2.0 s was not
measured apart. tests/proofs/recount/run.sh build/proofs exits with 0 and
proves the four default cases in 90 s, builds included.

Weaknesses
----------

Three proofs stay undecided and their survivors stay open. Partition seed 1
mutant 102 and top own mutant 106 have no test at the ports and no proof.
The partition benches were not rebuilt with this branch's final testbench,
so the partition lines above are those of the first round. The partition
seed 4 mutant 107 fails in EIGHT_CANDIDATES and not in SEVENTH_ODD_ROW: the
record it spoils is the sixth candidate of the north-east partition at local
(52, 35) r 5, whose 9 hits become 41 with the stale bit 5, and SEVENTH_ODD_ROW
has no such candidate.

The miter proofs have not been seen to fail on an observable change, as the
Proofs section describes, and the ``bmc3`` step of the bad run is untried.
