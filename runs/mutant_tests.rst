mutant_tests: better tests for the survivors of top_06 and quad_06
==================================================================

The mutant checks of the whole sign-off runs top_06 and quad_06 met their bars
with eight survivors at the top and seven in the partition. Every survivor
was looked at in the RTL. Where the change can reach a port, the bench now
has a directed case or the model run a directed event, and each new check was
seen to fail with its mutant and to pass without it. The others change nothing
that the ports show, and they stay as survivors with the reason below. No RTL,
constraint or sign-off setting changed.

New checks
----------

Each check was run on the mutant benches of both levels, built as the mutant
check builds them (Yosys view of the design with every mutant behind
``+signoff_mutant``, the new testbench, random start state), once per mutant
and once with no mutant on.

==========  ==============  ==================================================  ========================
Mutant      Run             Check                                               Specification
==========  ==============  ==================================================  ========================
top 27      ``smoke``       Twelve hits exactly on a radius-5 circle around     Recount and ring fit
                            local (30, 30), the rounded middle of the bin that  (one cycle per kept hit,
                            takes all their votes, so the fit ends after one    added), Throughput
                            walk. The same event with six lone hits added must
                            take exactly six cycles more from its last word to
                            its record.
top 97      ``identical``   Three one-triplet events at threshold 1, each       Cluster, step 1
                            voting for an odd center column at a radius of 28
                            to 35 pixels, the fourth word of a center pair,
                            must each give a ring.
top 101     ``bursts``      With the output held, the south-west partition      Throughput (31 words,
                            keeps two events, a three-hit event fills its       added)
                            input queue, and the next event's one-hit words
                            must be taken 31 times before ``hit_ready`` falls.
quad 105    ``resets``      In test mode a reset pulse between two edges,       Clocking and reset
                            while the north-east partition votes, must leave    (pulse in test mode,
                            ``TRIPLETS`` and ``VOTE_CYCLES`` at 0 and the       added), interface Reset
                            counters right for the next event.
quad 12     ``model``       Directed event ``WINDOW_TOP_HEAVY``: the window     reference model records
                            row above the best center has two centers with
                            more than 255 votes together.
quad 104    ``model``       Directed event ``FIT_OUTER_RADIUS``: the weaker     reference model records
                            candidate's first walk meets a row where the
                            inner radius counts more than the best so far and
                            the outer one more than the inner.
quad 0      ``model``       Directed event ``MOMENT_Y_NEGATIVE``: a ring in     reference model records
                            the north-east partition whose best center has 77
                            votes in the window row above and 33 in the row
                            below, so the y moment is negative and the lower
                            row's sum has bit 5 set.
top 94      ``model``       Directed event ``FIT_WALK_LIMIT``: a ring of 28     Recount and ring fit
                            hits in the north-east partition only, refined to
                            radius 11, whose fit still moves in its fourth
                            walk and must end there at radius 15.
==========  ==============  ==================================================  ========================

The four directed events are fixed hits in ``tests/cases/gen_model_events.py``,
found by running the reference model with the mutant's change written into a
copy of it, and appended after the random events, so the earlier events of
the image did not change. The generator keeps them only if their records do
not depend on the solver's rounding.

With no mutant on, all ten runs passed on both mutant benches. With each
mutant on, the first failing run printed::

    top 27    smoke      fit timing: six more kept hits delayed the event by 18 cycles, one walk takes 6
    top 97    identical  event 39: one triplet of radius 28 to 35 at threshold 1 gave no ring
    top 101   bursts     a stalled quadrant took 30 words of one hit before hit_ready fell, not 31
    quad 105  resets     event after a reset pulse in test mode TRIPLETS: register 0x0d reads
                         0x000000cb, expected 0x000000ca
    quad 12   model      event 80: 1 records differ from the reference model's 1, first (119, 96)
                         r 9 count 31 last where the model gives (119, 95) r 9 count 31
    quad 104  model      event 81: 2 records differ from the reference model's 2, first (110, 96)
                         r 8 count 20 where the model gives (120, 88) r 7 count 7
    quad 0    model      event 82: 1 records differ from the reference model's 1, first (82, 80)
                         r 13 count 40 last where the model gives (82, 81) r 13 count 40
    top 94    model      event 83: 1 records differ from the reference model's 1, first (102, 110)
                         r 16 count 24 last where the model gives (102, 110) r 15 count 21

Mutant 27 fits the stale entries 1 and 2 after the only candidate, three walks
instead of one, which shows as 18 cycles for six hits. The unmutated event
closes 871 and 877 cycles after its last word. Mutant 101 leaves the port
register empty while the partition is not ready, so the queue holds one more
hit and ``hit_ready`` falls one word earlier. Mutant 105 keeps the partition's
``triplet_issued`` through the pulse, and the top counts one triplet that was
never solved. That first failure came from the check after the next event,
because the read right after the pulse came before the count. The read now
waits four cycles.

Mutant 0 of the partition was caught by the model run until the image was
written again after the sorter's inside test for weak records changed. None
of the events of the new image reached it. The mutant drops bit 5 of the lower
row's sum where the y moment is negative. In the new event the moment is
33 - 77 = -44 with a window weight of 270, so the centroid's offset is
floor(-176 / 270) = -1, and the mutant makes it floor(-304 / 270) = -2. The
fit finds no ring nearby with more than the 40 hits of that center, so the
record stays one pixel lower in y. This mutant was checked with its change
written into a copy of the RTL, in the north-east partition's cluster only, on
the regular testbench rather than the mutant bench. Its model run passed with
the old image and failed with the new one as above, and the same run passed
on the RTL.

Mutant 94 of the top adds 0 instead of 1 to the north-east partition's walk
index, so its fit runs until the ring stays. The refined radius of the new
event is 4 pixels short, and the fit climbs (44, 53, 11) to (43, 52, 12),
(44, 52, 13), (45, 53, 14) and (46, 54, 15) in local pixels with 7, 10, 13 and
21 hits. The fourth walk must end the fit there, while a fifth would move it
to radius 16 with 24 hits. Every hit lies at x and y of 72 or more, outside
the other partitions' halos, so only the mutated recount sees the event. The
mutant was checked as mutant 0 of the partition was, with its change written
into a copy of the RTL for the ``u_quad_ne.u_recount`` instance only. Its
model run passed with the old image and failed with the new one as above,
every other run passed, and the model run passed on the RTL.

The ten runs on the RTL pass and take 14.7 s together, one after the other,
against the 40 s budget (BIST 3.8 s, model 2.5 s). With the third directed
event they took 11.2 s (BIST 2.1 s, model 2.4 s). With the fourth they took
16.5 s (BIST 3.8 s, model 2.7 s).

Survivors left
--------------

==========  ============================  =====================================================
Mutant      Place                         Why no port can see it
==========  ============================  =====================================================
top 17      ``rrf_triplet_gen.sv:275``    ``!fetch_active`` in the done condition is redundant.
                                          A fetch always holds a slot, so ``slots_used`` is not
                                          0 while it runs.
top 31      ``rrf_recount.sv:345``        ``walk_v`` is loaded in every cycle but the first of
                                          the setup. The store entry it copies only changes at
                                          the decision, so it holds the walk's center from the
                                          second setup cycle on, before any hit uses it.
top 91      ``rrf_vote_accum.sv:136``     The even bank is read in every cycle. Each use of the
                                          read data comes right after its own read, so the
                                          extra reads are never used.
top 92      ``rrf_cluster.sv:519``        ``threshold_full`` is loaded in every idle cycle. The
                                          scan leaves idle only on start, with the value of
                                          that cycle, as before.
top 106     ``rrf_recount.sv:400``        ``near_hit1`` is loaded in every cycle. A two-hit word
                                          holds the walk a cycle, and the captured read word
                                          only changes after a new read, so the value at its
                                          use is the same.
quad 10     ``rrf_clock_gate.sv:9``       The generator and solver's gate is always on. They
                                          idle with their valid flags low, so this costs power
                                          only. A check of the gate enable needs a reference
                                          into the partition, which sign-off does not allow
                                          (bench/inside).
quad 91     ``rrf_quad.sv:114``           ``in_ready`` rises one cycle early at the end of the
                                          clearing pass after BIST. The distributor keeps
                                          ``hit_ready`` low until it has registered every
                                          partition's ``cleared``, so no beat can be offered in
                                          that cycle.
quad 98     ``rrf_quad.sv:662``           ``vote_done`` without reset can only be 1 after a reset
                                          pulse in test mode, and it then sets the top's
                                          first-triplet flag, which reset has already set.
quad 100    ``rrf_recount.sv:193``        ``fit_candidate`` is cleared in every cycle of the
                                          collect state. It is cleared when the cluster is done
                                          anyway and is not read before.
==========  ============================  =====================================================

The reasons were checked against the RTL, not proved. As a further check we
traced the ports (``hit_ready``, ``ring_valid``, ``ring_data``, ``reg_ack`` and
``reg_rdata``) at every edge of all ten runs on the mutant benches, with a copy
of the testbench that is not part of the project. With each of these nine
mutants on, every trace was equal to the trace without a mutant. The trace
does see small changes: mutant 27, which only the smoke run's timing check
fails, already changed 382 lines of the workload run's trace.

Sign-off mutant checks
----------------------

Both runs worked in a clean clone of the branch at its last test commit::

    signoff run signoff/rrf_top.toml --only design,bench,coverage,mutants -j 4 --out OUT
    signoff run signoff/rrf_quad.toml --only design,bench,coverage,mutants -j 4 --out OUT

=======================  ==================  ==================  ================
Check                    top_06              top, this branch    Bar
=======================  ==================  ==================  ================
mutants, all             27 of 30 (90.0 %)   28 of 30 (93.3 %)   26 of 30 (85 %)
mutants, control         15 of 20 (75.0 %)   17 of 20 (85.0 %)   14 of 20 (70 %)
line coverage            99.48 %             99.48 %             90 %
branch coverage          98.90 %             99.04 %             90 %
=======================  ==================  ==================  ================

The top's run passed design, bench, coverage and mutants (1186 s for the
mutants). The draw is the same as in top_06, where 11, 21 and 102 were proved
equivalent and 12 and 104 set aside, each replaced by a new draw. Mutant 27
was caught by ``test=smoke``, 97 by ``test=identical`` and 101 by
``test=bursts``, and 17, 31, 91, 92 and 106 survive::

    PASS  mutants      2 of 2 items passed, 1186 s
    SIGNOFF PARTIAL rrf_top (not signed off): 4 passed; not run: lock, gatesim, ...

==========================  ==================  ======================  ================
Check                       quad_06             partition, this branch  Bar
==========================  ==================  ======================  ================
mutants, all                28 of 30 (93.3 %)   29 of 30 (96.7 %)       26 of 30 (85 %)
mutants, control            15 of 20 (75.0 %)   17 of 20 (85.0 %)       14 of 20 (70 %)
line coverage               99.45 %             99.45 %                 90 %
branch coverage             98.85 %             99.04 %                 90 %
==========================  ==================  ======================  ================

The partition's run passed the same four checks (755 s for the mutants), with
the draw of quad_06 (19 and 24 proved equivalent in "all", 94 and 95 in
"control"). Mutants 12 and 104 were caught by ``test=model`` and 105 by
``test=resets``, and 10, 91, 98 and 100 survive::

    PASS  mutants      2 of 2 items passed, 755 s
    SIGNOFF PARTIAL rrf_quad (not signed off): 4 passed; not run: lock, gatesim, ...

Gate-level runs
---------------

Sign-off's gatesim check ran the new bench on the synthesized and the final
netlists of top_06 and quad_06, whose RTL is unchanged, from three random
starts and from all ones (``--only gatesim -j 4``)::

    rrf_top    PASS  gatesim      20 of 20 items passed, 264 s
    rrf_quad   PASS  gatesim      20 of 20 items passed, 305 s

Not checked
-----------

The nine survivors left are judged from the RTL and the port traces of our
own runs, not proved. Mutants 10 and 91 of the partition
could only be caught by a check at the partition's own ports or its clock
gate, which the top's bench may not reach. 

Whole runs with the final bench
-------------------------------

The whole sign-off runs quad_07 and top_07 (clean clone at ee7531e, with the
sorter's inside test and the third directed event) drew and ran the mutants
again. The partition caught 29 of 30 and 17 of 20, with survivors 10, 91, 98
and 100. The top caught 28 of 30 and 16 of 20, with survivors 17, 32, 91, 92,
94 and 106. The sorter's new logic moved the top's draw: 32 is the former
31, and 94 is new (``top_07_clock_gating.rst``).

The fourth directed event, added after these runs, answers top mutant 94.
Sign-off's design and bench checks passed at both levels with the new image
(``--only design,bench``), but no whole mutant check has run with it yet.
