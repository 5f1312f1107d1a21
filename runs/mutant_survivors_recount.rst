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
                       in every cycle of COLLECT                   12.2 s
partition  seed1  6    rrf_recount.sv:641, count bit 4 of the      test: directed, FIFTH_COUNT, "count 3 in (99, 76)
                       fifth candidate's beat stuck at 0           r 8 count 3, the kept hits give 19"
partition  seed1  102  rrf_recount.sv:327, radius bin bit 1 of     proof at the top: quad_seed1_102, "Networks are
                       the first candidate written on every store  equivalent", 3.6 s, but a survivor of the
                                                                   partition's draw (see Weaknesses)
partition  seed2  5    rrf_recount.sv:504, gap 0 saturates at 239  proof: quad_seed2_5, "Networks are equivalent",
                                                                   26.4 s
partition  seed2  102  rrf_recount.sv:535, ring counter 4 bit 5    test: directed, WEST_STEP, "2 records differ from
                       cleared on a hit off its ring               the reference model's 2"
partition  seed4  107  rrf_recount.sv:609, recount bit 5 of the    test: directed, EIGHT_CANDIDATES, "count 41 in
                       sixth candidate written on every fit end    (108, 91) r 5 count 41, the kept hits give 9"
top        own    32   rrf_recount.sv:345, walk_v loaded outside   proof: top_own_32, "successful proof by
                       SETUP step 0                                k-induction", 24.1 s
top        own    106  rrf_recount.sv:400, near_hit1 loaded in     proof in three steps: top_own_106_phases and
                       every cycle                                 top_own_106_masked, "successful proof by
                                                                   k-induction", 2.4 s and 1.9 s, then
                                                                   top_own_106_merged, "UNSATISFIABLE", 22.1 s
top        seed1  3    rrf_recount.sv:620, rank of candidate 4     test: directed, SEVENTH_ODD_ROW_XY, "event 8: 7
                       ignores candidate 6 with seven stored       records differ from the reference model's 7"
top        seed1  91   rrf_recount.sv:163, send_index never reset  proved equivalent by sign-off (verdict
                                                                   "equivalent"), not a survivor
top        seed1  98   rrf_recount.sv:354, radius_ok loaded        proof: top_seed1_98, "successful proof by
                       outside SETUP step 1                        k-induction", 28.5 s
top        seed1  99   rrf_recount.sv:345, walk_u loaded outside   proof: top_seed1_99, "successful proof by
                       SETUP step 0                                k-induction", 24.5 s
top        seed1  106  rrf_recount.sv:494, v far test stuck at 0   test: directed, FAR_CORNERS, "event 9: 8 records
                                                                   differ from the reference model's 8"
top        seed2  0    rrf_recount.sv:620, rank of candidate 1     test: directed, SEVENTH_RANK_Y, "event 11: 8
                       ignores candidate 6 with seven stored       records differ from the reference model's 8"
top        seed2  18   rrf_recount.sv:659, beat cleared on the     proof: top_seed2_18, "Networks are equivalent",
                       last beat taken in any state                12.5 s
top        seed2  106  rrf_recount.sv:156, pipe_busy ignores the   test: directed, the top's windows of 18 hits behind
                       tag to second stages                        one of 15, "event 44: 1 records differ from the
                                                                   reference model's 1"
top        seed3  2    rrf_recount.sv:505, gap 3 saturates below   proof: top_seed3_2, "Networks are equivalent",
                       -255                                        1.3 s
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

tests/proofs/recount/run.sh BUILD_DIR proves the default set and exits
non-zero on any case that is not proved. A miter case compares the original
module with the mutant, every output in every cycle, from a start of zeros
with every input free, and is proved with ABC's ``dprove``. The watch case
top_seed2_18 proves instead that the mutated condition (``beat_taken &&
send_end``) never differs from the original one in a reachable state of the
original module, for any inputs. That holds because ``beat.last`` is set only
in SEND. The module then behaves the same with the mutant in every cycle.

The loads of ``walk_u``, ``walk_v`` and ``radius_ok`` stayed undecided as
miters, because the mutant's register really differs from the original's in
the cycles where nothing reads it. No pair of registers is then equal in
every state, and ``dprove`` finds no conditional invariant. These three are
now induction cases (tests/proofs/recount/induction.py), proved by sby with
k-induction (smtbmc and yices, depth 3). Both copies start from one common
state, either with reset asserted or with every register at zero, and every
input is free in every cycle. Every register of the two copies is asserted
equal, which covers the outputs, because every output of the recount is a
register. The changed register is
compared only where it is read, and the pipeline data that it feeds only
while the stage's valid is set:

============  ===============================  ===================================
Case          Changed register compared        Invariant of each copy
============  ===============================  ===================================
top_own_32    ``walk_v``, SETUP step 2 to      ``walk_v`` equals
              DECIDE                           ``center_v[fit_candidate]``
top_seed1_99  ``walk_u``, SETUP step 2 to      ``walk_u`` equals
              DECIDE                           ``center_u[fit_candidate]``
top_seed1_98  ``radius_ok``, SETUP step 3 to   ``radius_ok`` equals the limits of
              DECIDE                           ``walk_r`` (6 to 36)
============  ===============================  ===================================

The original holds the invariant from one step earlier than the mutant (step
1 for the walk centers, step 2 for ``radius_ok``). The supporting invariants of
the original bound ``step`` in SETUP, CLEAR and SELECT, keep it at 0 in
WALK, DRAIN and DECIDE, and keep ``remaining``, the scan and word registers
and the whole hit pipeline empty outside WALK and DRAIN. The ring counters'
assertion is taken out of both copies, as ``chformal -remove`` does for the
miter cases.

Two cases are miters of a larger level, built with the miter script of the
vote proofs (tests/proofs/vote/miter.py). Their copies share every input,
and a unit cut out gives both copies the same outputs and has its inputs
compared, as in the control proofs. The top case quad_seed1_102 runs the top
with the four partitions cut out. In the mutant copy the sorter reads the
radius bin of the north-east partition's ``cand_data`` (bits 31 to 28) from a
free input of its own, and every other bit from the shared partition
outputs. The proof shows that no output of ``rrf_top`` depends on that
field, whatever the partition sends in it. The sorter is the only reader of
``cand_data`` in the top, and it stays whole in the miter.

The partition case top_own_106_quad runs the partition with the macro model
of the vote proofs. The recount, the BIST engine, the RAM wrappers and the
partition's own logic stay, and the hit store, generator, solver,
accumulator and cluster finder are cut out. The model holds DOUT between
reads and gives each read a free word that both copies share, so it covers
the port B multiplexer, the BIST port and the capture register that the
reduced port B of top_own_106 left out. Its soundness argument and
assumptions are those given in the run record of the triplet path and the
top (section Survivors that needed more than a miter). The miter compares
every output, and fails where the two copies' writes differ or where the
original reads and the mutant does not read the same address.

Top own mutant 106 is proved in three steps, with the watch and merge of the
control proofs. The original recount carries a copy of the mutant's
``near_hit1``, loaded from ``ram_b_rdata`` in every cycle, which drives
nothing. The merged case top_own_106_merged is the partition case with the
mask ``~second_valid | (copy == near_hit1)`` assumed in the original
recount. The assumption reaches ABC as an AIGER constraint, and signal
correspondence with it in every frame (``scorr -c -F 1``) pairs the mutant's
``near_hit1`` with the copy and every other register with its twin, which
leaves a constant output.

The two watches run on the partition with the macro model, the recount, the
BIST engine, the RAM wrappers and the partition's own logic kept, and the
hit store, generator, solver and accumulator cut out with their outputs free
in every cycle. tests/proofs/recount/watch.py writes a copy of ``rrf_quad``
that brings out the facts of each watch, and a wrapper that asserts each of
them. sby proves them together by k-induction (Yices, depth 4), from a start
of zeros with every input free, as in the other cases.

============================  ===============================================  ===================
Watch                         Facts                                            Cluster finder
============================  ===============================================  ===================
top_own_106_phases            ``cluster_done`` only in BACK and never with     kept
                              ``recount_done``. The cluster finder busy
                              (not IDLE, or ``cand_valid`` or ``done`` high)
                              only in BACK with the recount in COLLECT and
                              its done low. ``cluster_start`` only in BACK
                              with the finder idle. Outside BACK the recount
                              in COLLECT with its done low.
top_own_106_masked            The mask. In the recount, the held word is the   cut out, its done
                              one captured a cycle earlier, the capture        assumed as the
                              register holds still after a word with two       phases watch proves
                              hits, the three tag stages after such a word
                              carry no read, ``ram_b.men`` equals
                              ``tag0_valid``, the hit pipeline runs only in
                              WALK and DRAIN, and the walk is over in DRAIN.
                              In the partition, ``tag1_valid`` only in BACK
                              with BIST_EN low, the recount busy only in BACK
                              or a flush, the BIST engine's flags as its
                              state gives them and the engine running only
                              in BIST_RUN, ``ram_quiet`` exactly in
                              BIST_FLUSH, BIST_RUN and BIST_SETTLE, and the
                              back-end sequence out of BACK_IDLE only while
                              the BIST sequence is idle or in its flush
                              cycle.
============================  ===============================================  ===================

The steps join as follows. Every run of the real partition meets the fact of
the phases watch, so it is a run of the masked watch's model that meets its
assumption, and the mask holds on it. The merged miter cuts the cluster
finder out with its outputs free, which covers the real one, and assumes the
mask. The assumed expression of the masked watch is the asserted one of the
phases watch, taken from one constant in watch.py.

An earlier form of the masked watch kept the cluster finder and went to PDR
after signal correspondence. It stayed undecided at 553 s. The kept finder
sweeps all of its centers before its done starts the first walk, so PDR had
to reach hundreds of cycles deep, and the bad case lay beyond ``bmc3``'s
frame 184. Cut out under the proved fact about its done, the finder no
longer sets the depth, and k-induction decides both watches in seconds. The
masked watch also needed the fact that the walk is over in DRAIN, without
which a state in DRAIN with ``scan_valid`` set passes ten steps of induction
and fails in SELECT.

In the bad run (``run.sh BUILD_DIR bad``) every case proves an observable
change at the same place instead and must fail. The changes of the miter
cases reach the outputs only after a whole fit, some 40 cycles, which
neither ``dprove`` nor ``bmc3`` reaches. Their bad copies therefore also
bring the changed register out as one more output (``gap`` or
``fit_candidate``), and the bad copy of quad_seed2_5 saturates gap 4 at 60
rather than gap 0, because the limit of gap 4 is squared four cycles sooner.
In the bad run an induction case only searches for a trace, with sby's
``abc bmc3`` engine to depth 26. The bad copy of top_own_106 (``near_hit1``
loaded with ``tag1_valid``, a cycle early) shows first at the second hit of
the first walk, in step 23, and yices had reached only step 22 after ten
minutes. top_own_106_quad and top_own_106_merged have the same bad copy. A
watch case's bad run also only searches for a trace, with ``abc bmc3`` to
depth 60. The bad copy of top_own_106_phases starts the cluster finder a
cycle early, on the last drain cycle, and that of top_own_106_masked loads
the recount's copy of ``near_hit1`` with ``tag1_valid``. The bad copy of
quad_seed1_102 frees the ``last`` flag of the north-east partition's
``cand_data`` (bit 40), which the sorter reads, in place of the radius bin.

==================  ===============================  ===========================================
Case                Default run                      Bad run
==================  ===============================  ===========================================
quad_seed2_5        proved, 30.1 s                   failed, undecided after 250.4 s, "was
                                                     asserted in frame 13" by ``bmc3``
quad_own_100        proved, 18.2 s                   failed, "was asserted in frame 1", 0.1 s
top_seed3_2         proved, 1.5 s                    failed, undecided after 267.2 s, "was
                                                     asserted in frame 14" by ``bmc3``
top_seed2_18        proved, 14.5 s                   failed, "was asserted in frame 0", 0.1 s
top_own_32          proved, 35.5 s                   failed, ``walk_v`` compared in step 12,
                                                     95.9 s
top_seed1_99        proved, 31.1 s                   failed, ``walk_u`` compared in step 12,
                                                     83.7 s
top_seed1_98        proved, 45.8 s                   failed, ``radius_ok`` compared in step 13,
                                                     184.8 s
quad_seed1_102      proved, 2.5 s                    failed, "was asserted in frame 3", 0.5 s
top_own_106         proved by name, 25.6 s           failed, ``near_hit1`` compared in step 23,
                                                     193.7 s
top_own_106_quad    undecided by name, 600.0 s       undecided, 269.0 s, and ``bmc3`` reached
                                                     frame 21 in its 300 s
top_own_106_phases  proved, 2.5 s                    failed, "cluster start" fact in step 5,
                                                     8.0 s
top_own_106_masked  proved, 1.7 s                    failed, the mask in step 29, 9.4 s
top_own_106_merged  proved, 24.3 s                   undecided, 327.5 s, and ``bmc3`` reached
                                                     frame 21 in its 300 s
==================  ===============================  ===========================================

The default column is this round's run of ``make mutant-proofs`` (see the
run record of the triplet path and the top, section What was run), in which
every case of the default set, now eleven, was proved and run.sh exited with
0. That run took the scripts of 0d063f6 with two changes of the bad mode
already in the working copy, the fold before ``bmc3`` and a probe of
``near_hit1`` tried on the merged case's bad copy and then dropped, and the
default cases reach neither. The bad column of the first eight cases is the
earlier round's, in which the bad run of the eight failed on every case in
16 min 31 s, and their scripts have not changed since. top_own_106 and
top_own_106_quad run only by name, and their lines are those of the earlier
rounds. The bad copy of top_own_106_quad shows first some 23 steps deep, as
for top_own_106, so its undecided bad run does not show that this miter can
fail.

The three cases of mutant 106 were run by name twice more, once alone and
once beside the full run. The run beside it gave::

    PROVED top_own_106_phases (rrf_recount.sv:400, the cluster finder's done only in the back-end phase, never with the recount's): successful proof by k-induction, 3.3 s
    PROVED top_own_106_masked (rrf_recount.sv:400, copy of the mutant's near_hit1 equal wherever second_valid reads it): successful proof by k-induction, 2.3 s
    PROVED top_own_106_merged (rrf_recount.sv:400, near_hit1 loaded in every cycle, mask assumed, in the partition): UNSATISFIABLE  Time =     0.00 sec, 22.1 s

and the run alone 2.4 s, 1.9 s and 35.0 s. In the bad mode both watches
fail on a trace::

    FAILED top_own_106_phases (rrf_recount.sv:400, the cluster finder's done only in the back-end phase, never with the recount's): FAIL, 8.0 s
      failed assertion watch_top._witness_.assert_2992 at watch.sv:32.5-32.29 step 5
    FAILED top_own_106_masked (rrf_recount.sv:400, copy of the mutant's near_hit1 equal wherever second_valid reads it): FAIL, 9.4 s
      failed assertion watch_top._witness_.assert_2547 at watch.sv:33.5-33.29 step 29

Line 32 of the phases watch is its ``cluster_start`` fact, which fails where
the early start comes while the partition is still in DRAIN. Line 33 of the
masked watch is the mask. In the trace of its first bad run,
``second_valid`` reads ``near_hit1`` (0x200) in step 29 while the copy holds
the word before it (0x008).

An induction case's bad run
fails on the comparison of the changed register where it is read, and on
its own invariant in the same step::

    FAILED top_own_32 (rrf_recount.sv:345, walk_v loaded in every cycle but SETUP step 0): FAIL, 95.9 s
      failed assertion miter._witness_.check_3506 at miter.sv:190.101-190.143 step 12
      failed assertion miter._witness_.check_3727 at miter.sv:258.99-258.163 step 12

Runs
----

Every run below was made on this branch after the previous merge with main.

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
measured apart.

Weaknesses
----------

Partition seed 1 mutant 102 writes bit 1 of every stored candidate's radius
bin into candidate 0 as well, so candidate 0 leaves with the bit of the last
candidate stored. That shows only in the radius bin of ``cand_data``, and
quad_seed1_102 proves that no output of the top depends on that field of the
north-east partition, so no test at the top's ports can catch it. It stays a
survivor of the partition's draw all the same, because sign-off proves at
the partition, where ``cand_data`` is an output, as it does for the other
proofs at the top. Because the partitions are cut out, the top proof holds
whatever the partitions send in the field.

Top own mutant 106 loads ``near_hit1`` in every cycle, where the original
loads it only with ``tag2_valid``. It is read in the cycle after a word with
two hits, and that word's second cycle issues no read, so the wrapper's
capture register still holds the same word. The named case top_own_106
(``run.sh BUILD_DIR top_own_106``) proves this for the recount with a reduced
port B: the read word comes through a capture register from a macro output
that changes only on a read of port B, and only the recount drives port B.
That proof leaves out the partition's port B multiplexer (the recount owns
port B only in the back-end phase), the BIST port and the macro's hold of
DOUT, which the three default cases take in. The partition case
top_own_106_quad, a plain miter of the same, stayed undecided at the limit
(600 s), because its ``near_hit1`` differs between the copies in every cycle
where it is not read, so ABC finds no register correspondence for the
recount.

The three cases of mutant 106 use the macro model of the vote proofs, in
which the gated recount, cluster finder and BIST engine are clocked at every
edge, and its soundness argument is that of the run record of the triplet
path and the top. The join of the three steps is our argument, though the
expression assumed in the masked watch is the one proved in the phases
watch by construction. The bad copy of the merged case, like that of
top_own_106_quad, shows first some 23 steps deep and reaches the outputs
only after a whole fit. Its bad run stays undecided (327.5 s), and
``bmc3``, which had stopped on the case's constraint before it was folded,
now runs but reaches only frame 21 in its 300 s, so the merged miter has not
been seen to fail. The two watches have.

The bad runs of the miter cases show that a changed register reaches the
miter and that ``dprove`` or ``bmc3`` then fails, but through the extra
output. None of them has been seen to fail on a difference at the real
outputs, which lies some 40 cycles deep. The induction cases fail in their
bad runs on the changed register where it is read, also ahead of the
outputs.

The partition benches were not rebuilt with this branch's final testbench,
so the partition lines above are those of the first round. The partition
seed 4 mutant 107 fails in EIGHT_CANDIDATES and not in SEVENTH_ODD_ROW: the
record it spoils is the sixth candidate of the north-east partition at local
(52, 35) r 5, whose 9 hits become 41 with the stale bit 5, and SEVENTH_ODD_ROW
has no such candidate. The bench runs above were not repeated after this
round's merge with main, which changed neither tb/ nor rtl/.
