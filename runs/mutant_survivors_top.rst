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
(measured on the design). The generator also writes the hits of the four
longer patterns of the sorter events into the same file, so the bench and the
model read one list.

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
ring of radius 8 across the vertical center    8             reference model records in every partition,
line behind three stronger rings, its weak                   one record for the ring and none for the
half 7 pixels away across the line                           weak half
BIST start while partition 3 offers a          8             held event: model records, next event
candidate behind an event held at the                        dropped, event after the run: model records
output, after a reset, output released 1 or                  and none of the dropped event's rings,
2 cycles after the write                                     TRIPLETS from the bench's own count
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
quad   seed 1  17   rrf_triplet_gen    ``current_active`` stuck at 1 before        proofs ``top_seed4_105_outputs`` (7 s),
                                       ``k_more``                                  ``seed1_17_solver_votes`` (467 s) and
                                                                                   ``quad_seed4_28_votes`` (3 s), PROVED,
                                                                                   see below
quad   seed 1  25   rrf_triplet_gen    head bypass of position 0 lost              proofs ``quad_seed1_25_held`` (74 s) and
                                                                                   ``quad_seed1_25_generator`` (4 s), PROVED,
                                                                                   see below
quad   seed 3  3    rrf_triplet_gen    bit 2 of the SE count lost in ``|n_se``     test, ``test=directed``: ``two hits and a full
                                                                                   SE cell in partition 3: TRIPLETS went up by 4,
                                                                                   the kept hits give 20``
quad   seed 3  18   rrf_triplet_gen    constant bit in ``head_below_e``            proof ``quad_seed3_18``, PROVED, 8 s
quad   seed 4  15   rrf_triplet_gen    ``right_mask[16]`` stuck at 1               proof ``quad_seed4_15``, PROVED, 12 s
quad   seed 4  28   rrf_circle_solver  ``sticky_y9`` stuck at 1                    proofs ``quad_seed4_28`` (100 s) and
                                                                                   ``quad_seed4_28_votes`` (3 s), PROVED
quad   seed 4  97   rrf_vote_accum     flush sets ``write_stage_valid``            proof ``quad_seed4_97``, PROVED, 46 s, on the
                                                                                   partition with the macro model, see below
quad   seed 4  98   rrf_vote_accum     ``wait_stage_valid`` not reset              proof ``quad_seed4_98``, PROVED, 2 s, with
                                                                                   reset taken at the clock edges
top    own     17   rrf_triplet_gen    ``!fetch_active`` lost in ``done``          open: proof ``top_default_17`` PROVED in 416
                                                                                   to 491 s before, undecided at 600 s in both
                                                                                   runs of the final scripts
top    own     91   rrf_vote_accum     ``port_b_even`` stuck at 1                  proofs ``top_own_91_masked`` (146 s) and
                                                                                   ``top_own_91_merged`` (15 s), PROVED, with
                                                                                   the macro model, see below
top    seed 1  15   rrf_top            ``sorter_hold`` stuck at 0                  proofs ``quad_offer_window`` (22 s),
                                                                                   ``quad_offer_cleared`` (2 s),
                                                                                   ``quad_ready_masked`` (1 s),
                                                                                   ``top_seed1_15_masked`` (204 s) and
                                                                                   ``top_seed1_15_merged`` (134 s), PROVED,
                                                                                   see "Sorter hold proofs"
top    seed 1  25   rrf_triplet_gen    second hit at position 0, slot 2, lost      proof ``top_seed1_25``, PROVED, 2 s
top    seed 1  27   rrf_triplet_gen    ``|n_e`` inverted in ``pair``, cell 42      test, ``test=directed``: ``one hit in an anchor
                                                                                   and one in its S cell in partition 0: TRIPLETS
                                                                                   went up by 1, the kept hits give 0``
top    seed 2  20   rrf_sorter         bit of the table write address              proof ``top_seed2_20_compare0`` to ``3``,
                                                                                   PROVED, 3 to 4 s each
top    seed 3  99   rrf_triplet_gen    first hit at position 19, slot 2, lost      proof ``top_seed3_99``, PROVED, 12 s
top    seed 2  3    rrf_sorter         ``a.quad != b.quad`` stuck at 0 in          test, ``test=directed``: ``event 84: 7
                                       ``kept_match[3]``                           records differ from the reference model's
                                                                                   6, first (94, 72) r 10 count 37 where the
                                                                                   model gives (104, 59) r 8 count 9``
top    seed 3  20   rrf_triplet_gen    ``tag1_position + 1 == p`` inverted in      test, ``test=directed``: ``event 13: 8 records
                                       ``tag2_second``, ``u_quad_sw``              differ from the reference model's 8, first
                                                                                   (37, 38) r 8 count 9 where the model gives
                                                                                   (14, 62) r 28 count 4``
top    seed 3  90   rrf_vote_accum     ``last_write_valid`` not reset,             proof ``top_seed3_90``, PROVED, 2 s, with
                                       ``u_quad_se``                               reset taken at the clock edges
top    seed 4  9    rrf_regs           ``vote_done_q[2]`` stuck at 1               test, ``test=directed``: ``three one-triplet
                                                                                   windows in partition 2: VOTE_CYCLES went up by
                                                                                   3, partition 3 took 7 for the same triplets``
top    seed 4  31   rrf_triplet_gen    ``|n_sw`` stuck at 0 in ``anchor_cells``,   test, ``test=directed``: ``two hits and one in
                                       ``u_quad_nw``                               the SW cell in partition 2: TRIPLETS went up
                                                                                   by 0, the kept hits give 1``
top    seed 4  15   rrf_top            ``hold`` stuck at 0 in ``hold & drained``,  proofs as seed 1 mutant 15, the same change,
                                       the sorter's hold                           PROVED
top    seed 4  25   rrf_sorter         ``hold`` inverted in the ``flushed`` clear  proofs ``quad_offer_window``,
                                                                                   ``quad_offer_cleared``, ``quad_ready_masked``,
                                                                                   ``top_seed4_25_masked`` (47 s) and
                                                                                   ``top_seed4_25_merged`` (86 s), PROVED,
                                                                                   see "Sorter hold proofs"
top    seed 4  105  rrf_triplet_gen    ``current_active`` stuck at 1 before        proofs as partition seed 1 mutant 17,
                                       ``k_more``                                  PROVED
=====  ======  ===  =================  ==========================================  ==============================================

The top draws of seeds 2, 3 and 4 ran the main branch's testbench. Their
survivors in our modules were rerun on benches built from each draw's
``mutated.v`` with this branch's ``tb/`` after the merge of main. Mutants 9
and 31 of seed 4 and mutant 20 of seed 3 are caught by the directed run as it
stands, by the events of the first round (the one-triplet windows with gaps
and the SW-cell anchor in every partition) and by event 13 of the directed
run, so no new event was needed for them. The seed 4 draw gains two catches
at the ports.

Proofs of this round
--------------------

Besides the two new events, survivors are answered with proofs. Most of
them are miters built by
``tests/proofs/top/run.sh``. Each one reads the original and a mutant copy of
the RTL, cuts out the units it does not need (their outputs are shared by
both sides and their inputs are compared, as in the control proofs), and
proves the miter with ABC's ``dprove``. Where a proof is split, the first
step shows that the mutated unit's outputs differ only while a valid bit is
low, and the next shows that the partition gives the same outputs when that
unit's data is arbitrary while the valid bit is low.

The two reset mutants of the vote accumulator are equivalent when reset is
taken at the clock edges (``async2sync``). ``last_write_valid`` (top seed 3
mutant 90) is proved on the accumulator alone. ``wait_stage_valid``
(partition seed 4 mutant 98) shows in ``idle`` during the reset cycle, so it
is proved on the partition with every other unit and the RAMs cut out. The
reset synchronizer keeps the partition reset low over at least one clock
edge, so this model holds outside test mode. In test mode ``rst_n`` reaches
the units directly, and a pulse between two edges is only modelled by
``clk2fflogic``. That form was tried as well and is not a proof: mutant 90
stayed undecided at the limit (574 s), and mutant 98 failed in frame 5 on a
partition whose solver is cut out. That trace was not examined, so it is not
known whether a real solver can produce it.

The index mutant (partition seed 1 mutant 17, top seed 4 mutant 105 in
``u_quad_se``) is proved in three steps. ``top_seed4_105_outputs`` runs the
original's index registers beside the mutant's and proves that the end of
the window (``current_final``) is the same in every cycle and that the
triplet is the same whenever ``triplet_valid`` is high. The indices reach
nothing else in the generator. ``seed1_17_solver_votes`` proves that the
solver gives the same ``vote_valid`` and ``busy`` in every cycle, and the
same vote whenever ``vote_valid`` is high, when its hits are arbitrary while
``triplet_valid`` is low. ``quad_seed4_28_votes`` below proves that the
partition ignores the vote fields while ``vote_valid`` is low, with the
solver cut out and its ``vote_valid`` and ``busy`` shared by both sides. The
mutant's triplets differ from the original's only while ``triplet_valid`` is
low, so by the second step its solver outputs are the original's, and by the
third the partition outputs are too. The solver and the generator both run
on the vote clock, so the steps count the same edges.

The solver step compares the real ``rrf_circle_solver`` with a second
instance whose hits are free inputs while ``triplet_valid`` is low. On this
pair ``dprove`` stayed undecided at 605 s, and k-induction with Yices was
stopped at 540 s. Scratch runs this round asserted the stage registers of
the two copies equal wherever the stage valid bit is set. ``abc pdr`` proved
a few of these assertions and kept timing out on the rest, and k-induction
with Yices at depth 2 did not finish within 15 minutes. The obstacle is that
the SAT solver must show two copies of a wide product equal when their operands
are equal only under a valid bit. One 14 x 10 product under that condition
took ABC's ``sat`` 824 s on its own.

The script therefore unrolls the pair over 13 cycles (ABC's ``frames``) from
an arbitrary state, with every register of the two copies free and
independent, and compares them in cycle 12. The data path has 12 stages and
no feedback. If the last cycle depended on the state before the window, the
independent start states would give a counterexample. The wide products
that reach cycle 12 take the hits of cycles 0 to 3, so ``triplet_valid`` is
fixed in those four cycles, one case for each of the 16 values. Where it is
1 both copies see the same hits and structural hashing merges their
products, and where it is 0 the stage is not valid in either copy. The other
cycles stay free and ``dsat`` decides what remains. The 16 cases run again
with reset in cycle 0, comparing every cycle of the window, which covers
the first 12 cycles after reset. Every later cycle is the last one of a
window that starts 12 cycles before it. All 32 cases are unsatisfiable, at 20
to 70 s each with four running at a time. Reset is taken at the clock edges
(``async2sync``), as in the other proofs.

A miter of the whole partition for the last two steps together (with
``clk2fflogic``, because the solver runs on the gated vote clock) stayed
undecided at 606 s, and its bad change did not fail within the limit
either, so it is not in the script.

``sticky_y9`` stuck at 1 (partition seed 4 mutant 28) drops the carry of an
exact negative y quotient. ``quad_seed4_28`` proves that the solver's vote
is still the same whenever ``vote_valid`` is high, so the lost carry never
moves a center across a bin edge. ``quad_seed4_28_votes`` proves that the
partition ignores the vote fields while ``vote_valid`` is low. The RAM
wrappers stay in this miter and only the array is cut, so a port address is
compared only when the port is accessed.

Partition seed 1 mutant 25
--------------------------

The mutant drops the bypass of position 0 when the head slot's last word
lands at the swap. The generator proof on its own failed at step 7, and its
trace runs as follows. At ``start`` the counts make cell 79 an anchor (2 hits
there and 2 in its E cell). One cycle later every count is zero, so the pick
takes a window with no words, the fetch issues one read at position 0 with
``tag2_last`` set, and that word lands on the head slot in the swap cycle.
With the counts limited to 4 and held at their value from ``start`` while
the generator runs, the next trace restarts the generator while it runs.
With no ``start`` while running as well, PDR stayed undecided. This round
it was stopped at 636 s, past the limit.

In the partition the counts come from the hit store's ``read_counts`` of the
full buffer, which does not change while the generator runs. The mutant is
now proved in two steps:

===========================  ================================================  ======
Proof                        Shown                                             Time
===========================  ================================================  ======
``quad_seed1_25_held``       on the partition, at every edge of the            74 s
                             generator's clock while it runs, no ``start``
                             and the counts equal to those taken at
                             ``start``
``quad_seed1_25_generator``  the mutant generator under those assumptions      4 s
                             and counts of at most 4 never takes the landing
                             word at position 0 into a swap
===========================  ================================================  ======

``quad_seed1_25_held`` is a watch on a copy of ``rrf_quad``. The generator,
solver, accumulator, cluster finder, recount, BIST engine, clock gates and
RAMs are cut out with their outputs free, and the hit store, the reset
synchronizer and the partition's own logic stay. The generator runs on the
gated vote clock, so the copy steps the generator's ``running`` and ``done``
as the generator's RTL does, but only at the edges that the gate passes, and
the controller takes that ``done``. An edge passes when ``vote_clock_on`` or
``scan_en`` is high in the cycle before, because the kit's gate latches both
while the clock is low. The end of the anchor walk is left free, so the
watch covers every way the generator can finish. Its output rises at a
passed edge when the generator runs and ``start`` is high or the counts
differ from those taken at ``start``, and ``dprove`` shows that it stays low.

``quad_seed1_25_generator`` applies the mutant to a copy of the generator
and asserts that no swap takes a landing word at position 0. Only there do
the mutant's ``head_hits`` differ from the original's, and ``head_hits``
reaches nothing but ``current_hits`` at the swap. The copy assumes the counts
at most 4 (``hit_store_counts``), and while ``running`` no ``start`` and the
counts taken at ``start``, with the same definitions as the watch. Its
plain form is the PDR run above, which did not decide, so the copy now
carries supporting invariants that are proved together with the property:

- every anchor that is walked, scanned, picked or fetched has a word after
  its first, because ``remaining`` and ``scan_cell`` stay within
  ``anchor_cells`` while the counts are held
- while a fetch runs, the bases of the cells after the anchor lie between 1
  and 28, so no read that ends a window carries position 0 in any tag stage
- the slots in use run from the head, the fetch fills the newest, and no tag
  follows the last one of its slot, so no word lands on a head slot that is
  already complete

The set is inductive, and SymbiYosys's k-induction with Yices at depth 4
proves it in 4 s. The watch and merge method was not needed.

The bad case ``bad_quad_seed1_25_held`` frees the buffer whenever the
recount's ``done`` is high, and ``dprove`` finds changed counts in frame 7.
``bad_quad_seed1_25_generator`` drops the bypass of position 1, on which a
window of two words ends (one hit in the anchor and two in its S cell). Its
base case runs to depth 14 and fails at step 8 on the swap assertion.

Survivors that needed more than a miter
---------------------------------------

``port_b_even`` stuck at 1 (top own draw mutant 91) makes the even vote bank
read on port B in every cycle. No stored word changes, and a word that an
extra read returns is never used, or the forwarding path replaces it. The
wrapper's ``no_write_a_read_b`` assertion would flag the collisions, but the
draw reads the RTL without assertions. Sign-off sets this class aside (reads
that no output uses), but its analysis does not finish at the top, and the
miters above compare every access.

The vote proofs (``tests/proofs/vote/run.sh BUILD_DIR``) therefore replace
the macro by a model in which the two copies may read differently. A port
writes under its mask with MEN and WEN, and DOUT takes a word on a read and
holds it otherwise, as in the kit's model. The array itself is left out. The
word that a read returns is one free input per port and cycle, shared by the
original and the mutant, and the wrapper with its capture register is kept.
The miter of the partition fails in any cycle where an output differs, where
either copy writes and the two writes differ in enable, address, data or
mask, or where the original reads and the mutant does not read the same
address. The hit store, generator, solver and recount are cut out as in the
control proofs (outputs shared, inputs compared). The accumulator, cluster
finder, BIST engine, RAM wrappers and the partition's own logic stay.

A pass holds for the real macro. Take the first cycle of a real run in which
the outputs or the writes of the two copies differ. Up to that cycle both
copies wrote the same words, so both arrays hold the same content, and a read
that both make at one address returns the same word. A read that only the
mutant makes returns some word, which the model leaves free. The run up to
that cycle is then also a run of the model, which the proof rules out. Free
read data only adds behaviours, so the argument needs the write check to be
part of the same proof, as it is here.

The proofs assume reset taken at the clock edges (``async2sync``) and a start
of zeros in both copies, the model's DOUT included. They also assume that a
read on one port does not disturb a write on the other port in the same
cycle, as in the kit's model. The proof engines take one clock, so the gated
units (cluster finder and BIST engine) are clocked at every edge, and the
enables of the clock gates are not modelled. That is the same treatment as
in the earlier partition miters, where the gates are cut out.

==================  ==============================  =========================================
Proof               Default or extra run            Bad run
==================  ==============================  =========================================
quad_seed4_97       PROVED, 46 s                    FAILED, 203 s, "was asserted in frame
                                                    522"
top_own_91_masked   PROVED, 146 s                   FAILED, 5 s, "was asserted in frame 5"
top_own_91_merged   PROVED, 15 s                    FAILED, 17 s, "was asserted in frame 5"
top_own_91          FAILED, undecided at 610 s      FAILED, 9 s, "was asserted in frame 5"
==================  ==============================  =========================================

In ``quad_seed4_97`` both copies make the same accesses in every cycle,
because the write stage that the flush sets is masked at MEN by
``ram_quiet``. Its bad copy lets the first read of a sweep set
``write_stage_valid`` while ``ram_quiet`` is low, so the stale write stage
writes its word. ``top_own_91`` compares the mutant with the RTL in one
miter and runs with ``extra``. There the even bank's DOUT and capture
register, and the accumulator's forwarding data, differ between the copies
in cycles where nothing reads them, so ABC finds no register correspondence
and property directed reachability did not close the proof. A scratch run
with the cluster finder also cut out (its sweep words compared only while
``sweep_data_valid``) failed in frame 6, because a free cluster finder can
sweep while ``ram_quiet`` masks the reads, which the real one does not. The
bad copy of ``top_own_91`` adds a lost older forward, so a collision takes
the word of the extra read.

We now prove the mutant in two steps, with the watch and merge of the
control proofs. The RTL's side of the partition carries copies of the
mutant's accumulator, of the even bank's wrapper and of the BIST engine,
which drive nothing. The copied bank takes the copied accumulator's port B
and the RTL's BIST pins, and its read word is tied to the RTL bank's word,
so each copy follows its counterpart in the mutant register for register.
As in ``top_own_91``, the mutant ties ``even_b.men`` and ``even_b.ren``
high, which are the only readers of ``port_b_even``.

``top_own_91_masked`` proves on the RTL's partition that no reader takes a
copy where it differs. The copied write ports equal the RTL's wherever MEN
reaches the bank, the copied sweep word equals the RTL's while
``sweep_data_valid`` is high, and the copied fail bits always equal the
RTL's. The mask alone is not inductive, so the watch proves it together
with four facts: a vote that writes without a forward sees equal read
words, the two forwarded words agree while they are valid, the bank's
BIST_EN is high only under ``ram_quiet``, and ``ram_quiet`` only in
BIST_FLUSH, BIST_RUN and BIST_SETTLE. Without the BIST_EN fact the same
watch stayed undecided at 580 s. The solver is cut out, so the watch counts
only while no vote and no sweep read comes from the flush to BIST_CLEAR.
The control proofs ``quiet_solver`` (under ``quiet_generator``) and
``quiet_sweep`` show that for the real units.

``top_own_91_merged`` is the partition miter above with the mask assumed on
the RTL's side, which reaches ABC as an AIGER constraint. Signal
correspondence with the constraint in every frame (``scorr -c -F 1``) pairs
each mutant register with its copy and every other register with its twin,
and leaves a constant output, which the CEC answers with
``UNSATISFIABLE``. The copies drive nothing, so the RTL's side is still the
RTL, and the watch holds on every trace of the real partition under the
assumptions above, so the assumed mask drops none of them. The bad twins
take the observable copy with the lost older forward. Its watch fails in
frame 5, and so does the merged miter with it on the mutant's side.

``tests/proofs/vote/run.sh BUILD_DIR`` proves the default set in 46 s and
exits 0. The bad run took 3 min 32 s and the extra run 10 min 10 s, and both
exit 1. The counterexample of ``bad_quad_seed4_97`` was found by property
directed reachability at frame 522, past the clearing pass of 512 words
that follows reset (the trace was not examined), and that of
``bad_top_own_91`` by ``dprove``'s first bounded check. For the two new
cases only, ``PROOF_ONLY='^top_own_91_(masked|merged)$' run.sh BUILD_DIR``
proved both and exits 0, and the bad run of their twins failed both and
exits 1::

    PROVED  top_own_91_masked  146 s
    PROVED  top_own_91_merged  15 s
    FAILED  bad_top_own_91_masked  5 s  (was asserted in frame 5)
    FAILED  bad_top_own_91_merged  17 s  (was asserted in frame 5)

The rest of the default and bad sets was not run again after this change.

``a.quad != b.quad`` stuck at 0 in ``kept_match`` (top seed 2 mutant 3) turns
off the plane-bin merge across partitions for the fourth kept ring. The draw
mutates one copy of the merge test, and the draw's ``mutated.v`` shows that it
is the copy for ``kept[3]``. The new event sends a ring of radius 8 across
the vertical center line, behind three stronger rings in the same partition.
In partition 3 the ring is kept fourth as (69, 113) r 8 count 26, and
partition 2 reports a weak half at (62, 113) r 6 count 5 from its bin on the
line. The centers are 7 pixels apart, and the plane bins 17 and 15 are near
across the line, so the original merges the half and keeps six records. The
mutant keeps the half as a seventh record in all four copies. Our first form
of the event, with the ring kept first, passed with the mutant on, because
the merge against ``kept[0]`` is not mutated.

The sorter's hold (top seed 1 mutant 15 and seed 4 mutant 15) and its
inverted use in the ``flushed`` clear (seed 4 mutant 25) both let
``flushed`` fall one cycle after the BIST flush, and mutant 15 also lets the
sorter leave ``S_COLLECT`` once the distributor has drained. The new flush
event builds the case that the sorter comment guards against. Event A waits
behind the held output with six of its records still in the sorter, partition
3 has the first candidate of event B in the capture register and offers the
second, and the BIST write comes with both waiting. The event passes with
each of the three mutants on, as it does with none. A run of the event on the
RTL with the partition port in view shows why:

===========  ==============  ==============  ==============  ==============  =============
Cycle after  ``cand_valid``  ``cand_valid``  ``cand_ready``  ``cand_ready``  flush in
the flush    [3], offer at   [3], offer one  [3]             [3], mutant 25  ``u_quad_ne``
             the flush       cycle later
===========  ==============  ==============  ==============  ==============  =============
0            1               0               1               1               0
1            0               1               0               0               0
2            0               0               0               0               1
3 and later  0               0               0               1               0
===========  ==============  ==============  ==============  ==============  =============

The partition registers ``bist_start`` at its port and raises its own flush
in the second cycle after the top's, which clears ``cand_valid``. The
mutants' ``cand_ready`` is registered from ``flushed`` and rises first in the
third cycle. A beat offered in the flush cycle is taken by both designs and
then cleared from the capture register by the flush, and a beat offered one
cycle later meets a low ready in both and is not offered again. After its
flush the partition is idle and the distributor is held, so no beat comes
before the run ends. Releasing the output 1 or 2 cycles after the write puts
the flush in each of the two phases of the offer (measured on the RTL), and
neither shows a difference. The hold that mutant 15 drops in ``S_COLLECT``
acts only in a cycle where the distributor is drained and the sorter is at the
boundary. The controller then flushes in the next cycle, and the sorter
leaves ``S_HEADS`` before a record is formed. A longer hold needs a partition
whose ``cleared`` is low, which happens only after reset and during BIST,
when no event can be complete.

That much is an argument from the RTL. An earlier miter of the top with the
partition units cut out failed in frame 14 (893 s, not part of ``run.sh``),
because its free partition outputs can offer a candidate during BIST that the
real units never offer. The three mutants are now proved in two steps, with
the cut partitions held to properties proved on ``rrf_quad`` first, see
"Sorter hold proofs".

Sorter hold proofs
------------------

Top seed 1 mutant 15 and seed 4 mutant 15 tie the sorter's hold to 0. Seed 4
mutant 25 clears ``flushed`` while the hold is high instead of low (the draw
names line 127, and the condition sits on line 126). In all three mutants
``flushed`` falls in the second cycle after the BIST flush, so the sorter's
``cand_ready`` rises in the third cycle and stays high through the run. The
RTL's ready rises again in the second cycle after the hold falls. Mutant 15
also lets the sorter leave ``S_COLLECT`` while the hold is high.
``tests/proofs/sorter/run.sh BUILD_DIR`` proves the three mutants in two
steps.

The first step is on the partition. ``offer_watch.sv`` reads the pins of one
``rrf_quad`` and nothing inside it, and the proofs put it on the real
partition with every input free:

======================  ===================================================  ==================
Proof                   Property of ``rrf_quad``                             Units kept
======================  ===================================================  ==================
``quad_offer_window``   ``cand_valid`` is low from the third cycle after     hit store
                        ``bist_start`` until ``in_valid`` next rises
``quad_offer_cleared``  ``cleared`` is high once a candidate has been        vote accumulator
                        offered outside the three cycles that begin with
                        ``bist_start``, until the next ``bist_start``
``quad_ready_masked``   the partition gives the same outputs and unit        none
                        inputs when it takes ``cand_ready & cand_valid``
                        in place of ``cand_ready``
======================  ===================================================  ==================

The other units, the BIST engine, the clock gates and the RAMs are cut out,
which only adds behaviours. A low ``rst_n`` ends both windows of the watch,
and the watch checks nothing while it is low.

The top needs the window from the third cycle after its flush, where the
mutants' ready first rises, to the first cycle after the hold falls. The
distributor is flushed with the partitions and keeps ``hit_ready`` low while
the controller is busy, so ``in_valid`` cannot rise before the fourth cycle
after the hold falls. That is read from the RTL, but the proofs do not rely on
it, because the window ends at ``in_valid`` and the top proofs below would
fail if it came earlier. The cleared property serves mutant 15. The RTL's
sorter waits in ``S_COLLECT`` with every list closed only after each partition
has offered its last candidate since the flush, so every ``cleared`` is high
and the controller flushes in the next cycle. The mutant's extra ``S_HEADS``
cycle then ends in that flush, and its list heads are loaded again before the
next ``S_PICK``.

The second step is a miter of the top, the RTL against the mutant, with the
four partitions cut out (their outputs shared by both sides and their inputs
compared) and the spine kept. Each partition takes ``cand_ready & cand_valid``
on both sides, which ``quad_ready_masked`` allows, and the offer watch is
assumed on the pins of every partition. A plain miter of this form for mutant
15 (not part of ``run.sh``) was stopped undecided after 7 minutes, both with
``dprove`` alone and with ``scorr -c`` first, because the mutant's ``flushed``
and ready differ from the RTL's through every BIST run. The method of the
control proofs decides it. The RTL's side carries copies of the mutant's
``flushed``, ready, state and list heads, run from the RTL's own signals. The
masked watch proves on the RTL's top that a copied ready differs from the
RTL's only while that partition's ``cand_valid`` is low, the copied state only
in a cycle with the flush and outside ``DRAIN``, and the copied heads only
outside ``S_PICK``. The merged miter assumes this, signal correspondence
(``scorr -c -F 1``) merges every register of the mutant with the RTL's or a
copy, and the CEC that follows answers UNSATISFIABLE.

The steps join as follows. By ``quad_ready_masked`` the real top gives the
same outputs with the ready masked, for the RTL and the mutant alike. By the
two watch proofs every real partition keeps the offer watch under any inputs,
so every run of the real top is a run of the cut model that meets the
assumption. The masked watch then holds on that run, which is the assumption
of the merged miter. The merged miter shows that no cycle comes in which an
output or a partition input differs, and while the partition inputs agree the
real partitions give both sides the same outputs, as the shared inputs of the
model do. All proofs take reset at the clock edges (``async2sync``) and start
from zeros, registers without reset included. The partition's own reset
synchronizer stays in step 1, with ``rst_n`` and ``test_mode`` free.

``tests/proofs/sorter/run.sh BUILD_DIR`` proves the default set in 8 min 16 s
and exits 0::

    PROVED  quad_offer_window  22 s
    PROVED  quad_offer_cleared  2 s
    PROVED  quad_ready_masked  1 s
    PROVED  top_seed1_15_masked  204 s
    PROVED  top_seed1_15_merged  134 s
    PROVED  top_seed4_25_masked  47 s
    PROVED  top_seed4_25_merged  86 s

No proof is left out of the default set, so ``extra`` runs nothing and exits
0. In bad mode every proof runs on an observable change of the same form and
fails on a counterexample, so the script exits 1 (10 min 10 s)::

    FAILED  bad_quad_offer_window_early  6 s  (was asserted in frame 12)
    FAILED  bad_quad_offer_cleared_short  54 s  (was asserted in frame 521)
    FAILED  bad_quad_ready_unmasked  2 s  (was asserted in frame 8)
    FAILED  bad_seed1_15_masked_inverted  9 s  (was asserted in frame 4)
    FAILED  bad_seed1_15_merged_inverted  301 s  (was asserted in frame 5)
    FAILED  bad_seed4_25_masked_unset  10 s  (was asserted in frame 6)
    FAILED  bad_seed4_25_merged_unset  228 s  (was asserted in frame 6)

=================================  ==========================================
Bad proof                          Change
=================================  ==========================================
``bad_quad_offer_window_early``    the window from the second cycle after
                                   ``bist_start``
``bad_quad_offer_cleared_short``   an offer in the second cycle after
                                   ``bist_start`` counted, found after the
                                   clearing pass of 512 words
``bad_quad_ready_unmasked``        ``cand_ready & ~cand_valid``
``bad_seed1_15_masked_inverted``   copies of a sorter whose ``S_COLLECT``
                                   waits for the hold instead of its fall
``bad_seed1_15_merged_inverted``   that sorter against the copies of mutant 15
``bad_seed4_25_masked_unset``      copies of a sorter whose ``flushed`` is
                                   never set
``bad_seed4_25_merged_unset``      that sorter against the copies of mutant 25
=================================  ==========================================

What was run
------------

Each test was checked on mutant benches built as the draw builds them
(``mutated.v`` with this branch's ``tb/``) for the partition draws seed 1 to
seed 4 and the top draws seed 1 to seed 4, once with the mutant on and once
without. The directed run passes on the top benches of seeds 2, 3 and 4 with
no mutant on. Every run of the twelve was tried on mutant 90 of seed 3 and
mutants 15 and 25 of seed 4, and all passed with the mutant on.

The proofs run with ``tests/proofs/top/run.sh BUILD_DIR``. With the
two-thread limit of this round, the default set was run on this branch as
committed with ``PROOF_ONLY`` naming every proof but
``seed1_17_solver_votes``, one proof at a time, and the script exits 0::

    PROVED  hit_store_counts  28 s
    PROVED  top_default_17  261 s
    PROVED  top_seed2_20_compare0  4 s
    PROVED  top_seed2_20_compare1  4 s
    PROVED  top_seed2_20_compare2  3 s
    PROVED  top_seed2_20_compare3  3 s
    PROVED  top_seed3_99  11 s
    PROVED  quad_seed3_18  7 s
    PROVED  quad_seed4_15  13 s
    PROVED  top_seed4_105_valid  3 s
    PROVED  top_seed1_25  4 s
    PROVED  top_seed4_105_outputs  5 s
    PROVED  top_seed3_90  2 s
    PROVED  quad_seed4_98  2 s
    PROVED  quad_seed4_28  104 s
    PROVED  quad_seed4_28_votes  3 s
    PROVED  quad_seed1_25_held  74 s
    PROVED  quad_seed1_25_generator  4 s

``seed1_17_solver_votes`` needs four cases at a time to stay within its
600 s limit (467 s in the last full run before this round). It was run alone
with two cases at a time (``PROOF_JOBS=2``) and a limit of 1200 s
(``PROOF_SECONDS=1200``)::

    PROVED  seed1_17_solver_votes  775 s

The runs before this round fed ``quad_seed4_28_votes`` zeros. Its
``junk_vote`` was an undriven variable, which ``read_slang`` reads as the
constant x and ``setundef -zero`` then makes 0, so the proof only showed that
zero vote fields are ignored. The junk now comes in at a port of both copies
that only the mutant reads, the 12 bits ``in_junk_vote`` are inputs of the
AIGER map, and the script stops if they are not. The proof still decides.

No proof is left out of the default set, so ``tests/proofs/top/run.sh
BUILD_DIR extra`` runs nothing.

In bad mode (``tests/proofs/top/run.sh BUILD_DIR bad``) every proof runs on
an observable change of the same form. This round's bad run was made in the
same way, with ``bad_seed1_17_solver_votes`` alone and one case at a time.
Every case fails on a counterexample (a failed assertion, unproven
equivalence cells, a miter output asserted or, for the solver window, 32
satisfiable cases) as it must, so the script exits 1::

    FAILED  bad_hit_store_counts  46 s
    FAILED  bad_default_17  5 s
    FAILED  bad_seed2_20_range  63 s
    FAILED  bad_seed3_99  19 s
    FAILED  bad_quad_seed3_18  5 s
    FAILED  bad_quad_seed4_15  15 s
    FAILED  bad_seed4_105_valid  7 s
    FAILED  bad_top_seed1_25  10 s
    FAILED  bad_seed4_105_outputs  8 s
    FAILED  bad_seed3_90  0 s
    FAILED  bad_quad_seed4_98  2 s
    FAILED  bad_quad_seed4_28  31 s
    FAILED  bad_quad_seed4_28_votes  2 s
    FAILED  bad_quad_seed1_25_held  26 s
    FAILED  bad_quad_seed1_25_generator  9 s
    FAILED  bad_seed1_17_solver_votes  167 s

``bad_quad_seed4_28_votes`` now lets the junk reach the radius of a valid
vote as well, a change that a junk of zeros would hide, and ``dprove``
answers ``Output 0 of miter "miter" was asserted in frame 1``.

The two sorter events were checked on benches built as the draw builds them,
from the ``mutated.v`` of today's top draws of seeds 1, 2 and 4 on main with
this branch's ``tb/``, in the directed run with the draw's random start
(``+verilator+rand+reset+1``):

======  ==========  ======================================================
Draw    Mutant      Directed run
======  ==========  ======================================================
seed 2  none        BENCH PASS
seed 2  3           BENCH FAIL, 8 errors, first ``event 84: 7 records
                    differ from the reference model's 6``
seed 4  none        BENCH PASS
seed 4  15          BENCH PASS
seed 4  25          BENCH PASS
seed 1  none        BENCH PASS
seed 1  15          BENCH PASS
======  ==========  ======================================================

The directed run now ends at about 215,000 cycles instead of 140,000, so its
watchdog went from 150,000 to 250,000 cycles. The bench of both levels was
run through sign-off with ``--only design,bench`` (``build/signoff/bench_top``
and ``build/signoff/bench_quad``), and every run passed at both levels. The
sign-off figure ``rtl_simulation_s`` is 14.4 s for the twelve runs at the top
and 13.6 s for the partition, against the 40 s limit. Before these events
``make bench`` took 8.7 s for the twelve runs, 2.0 s of it in the directed
run. The runs of the top's sign-off bench, one after another:

==============  ======  ==============  ======
Run             Time    Run             Time
==============  ======  ==============  ======
smoke           0.1 s   backpressure    0.2 s
workload        0.7 s   promise         1.1 s
center_lines    1.0 s   model           1.8 s
identical       0.6 s   bursts          0.5 s
bist            1.4 s   more            1.6 s
resets          0.2 s   directed        3.9 s
==============  ======  ==============  ======

The top's coverage check (``--only coverage``) passed with the new bench: lines
99.6 % (1973 of 1981) and branches 99.3 % (733 of 738), against 90 % for both.

Weaknesses
----------

The generator proofs assume that every cell count is at most 4, which the
hit store proof shows for ``read_counts``, the port that drives ``counts``.
The proofs of a changed node check it against the original expression in
the copy, so they hold for the generator alone and not beyond it. The split
proofs join their results, and the link between them (that the indices reach
only ``current_final`` and the triplet register, and that the vote fields
reach only the accumulator) was read from the RTL. Mutant 97 is proved with
the macro model of the vote proofs, in which the gated units are clocked at
every edge.

The reset proofs take reset at the clock edges. A reset pulse between edges
in test mode is not covered, and the ``clk2fflogic`` miters did not prove it.
The solver step of partition seed 1 mutant 17 and top seed 4 mutant 105 is
decided case by case, and the two facts that make the cases complete were
argued by us and not checked by a tool. The first is that fixing
``triplet_valid`` in cycles 0 to 3 over all 16 values covers every input.
The second is that the window from an arbitrary state and the window from
reset together cover every cycle. The proof takes about 500 s of the 600 s
limit with four cases at a time, so a slower machine or fewer parallel
cases can push it over the limit.

The two proofs of partition seed 1 mutant 25 are joined by us. The watch
steps a copy of the generator's ``running`` and ``done`` at the edges that
the gate passes, and the generator proof assumes the same terms at its own
edges. That the copy matches the generator's RTL, and that the gate passes
an edge exactly when ``vote_clock_on`` or ``scan_en`` is high in the cycle
before, were read from the RTL and the gate's model and not checked by a
tool. The watch also takes ``scan_en`` as one value per cycle. Until this
round ``quad_seed4_28_votes`` fed zeros, so partition seed 4 mutant 28,
partition seed 1 mutant 17 and top seed 4 mutant 105 rested on a proof that
covered only zero vote fields. This round's default run took its proofs one
at a time and the solver step with two cases at a time and twice the limit,
so the script was not run as it runs by default, with four cases.

Top own mutant 91 is proved with the macro model, and its watch needs no
vote and no sweep read from the flush to BIST_CLEAR, which the control
proofs show under ``clk2fflogic`` with the gates, while the vote proofs
clock the gated units at every edge. Mutants 15 and 25 of
seed 4 and 15 of seed 1 are proved in two steps, and the link between them
(the masked ready, the offer watch, the masked watch and the merged miter)
was argued by us and not checked by a tool. The copies of the mutant's
registers were written by hand, which can make a proof fail but not pass
wrongly, and these proofs also take reset at the clock edges. The bad runs of
the two merged miters need about 300 s of the 600 s limit, most of it in
signal correspondence. The event that catches mutant 3 of seed 2 tests the
merge across partitions against ``kept[3]`` alone, and the same change in
another slot would pass it.
