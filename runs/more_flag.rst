more_flag: the more flag and the ID revision in the model and the bench
=======================================================================

Release 1.2 sets ``ring_data`` [28] (``more``) on the last record of an event
that the sorter ended with a candidate still untaken after the eighth kept
ring, and ``ID`` reads 0x52524602 (specification, section Sorter, and the
changes after the RTL freeze). We gave the reference model the flag first and
then checked the RTL against it. No RTL was changed here, and the bench found
no event where the RTL's flag differs from the model's.

Model and test inputs
---------------------

The model's sorter stops at the eighth kept ring and sets the flag when any
candidate is left in its sorted list at that point. Its tests cover nine
rings, exactly eight, fewer than eight, a merged copy taken before the eighth
and left after it (four counts), a weak record taken before and left after,
and the record word. Each of the two mutated models (flag never set, always
set) fails four of these eleven tests. ``python3 -m pytest -q model`` passes
61 tests.

With the flag in the model, two of the 84 events of the model run now carry
it (``tests/cases/model_events.hex``, regenerated, two words changed). The
generator also writes ``tests/cases/more_events.hex``, eight events at the
eight-ring limit that the model picked from random draws of rings by the
order in which its sorter takes their candidates:

==============================  ==========  ====  =========================================
Event                           Candidates  more  Candidates after the eighth kept ring
==============================  ==========  ====  =========================================
nine rings                      9           1     one new ring
twelve rings                    16          1     eight
eight rings                     8           0     none
copy merged before the eighth   9           0     none (the copy merged first)
copy left after the eighth      9           1     the copy, which would merge
weak record before the eighth   9           0     none (the weak record was dropped first)
weak record after the eighth    9           1     the weak record, which would be dropped
weak records on both sides      10          1     one weak record
==============================  ==========  ====  =========================================

The generator stops when an event no longer gives eight records and the
planned flag, or when its records depend on the solver's rounding.

Bench
-----

Every record of every run is checked: ``more`` may only be 1 on the last of
eight ring records, never on an empty or dropped record, and never unknown.
Where the model's records are known (the model and more runs) the flag on the
last record must equal the model's. An event of eight records outside those
runs can hold either value, because the bench does not see the candidates.

The new run ``+test=more`` reads ``ID``, sends the eight events back to back
and again with a random ``ring_ready``, and then starts BIST while the nine
rings event holds the output after its first record and the twelve rings
event waits behind it. The first must finish with its flag and the second
must give a dropped record, after which both are sent again. It ends with the
counters and a second ``ID`` read:

::

  BIST during an event of nine rings: 14934 cycles
  more: 19 events checked against the model's flag, 13 last records with more set
  more              1.2 s  BENCH PASS

``make -k -f tb/bench.mk`` passes all eleven runs, the four-state runs
``sim-more`` and ``sim-model`` of ``tools/sim.mk`` pass, and the unknown-value
bench, which now compares ``ID`` with 0x52524602 rather than the package's
constant, passes 6 of 6.

Hand-made mutants
-----------------

Each mutant is a scratch copy of ``rtl/`` with one change, built by
``make -k -f tb/bench.mk RTL_ROOT=... BENCH_DIR=...`` and run through all
eleven runs. Every one fails the bench:

================  ===========================================  ==========================  ========================================
Mutant            Change                                       Failing runs (errors)       First failure
================  ===========================================  ==========================  ========================================
never             flag held at 0                               more (13), model (2)        event 0: more 0 on the last of 8
                                                                                           records where the model gives 1
always            flag at 1 on every eighth-ring record        more (6)                    event 2: more 1 ... model gives 0
total             flag from more than eight candidates in      more (4)                    event 3: more 1 ... model gives 0
                  all, without the eighth-ring condition
early             lists compared before the eighth ring's      more (6)                    event 2: more 1 ... model gives 0
                  pointer step
wrong list        each pointer compared with the length of     more (4)                    event 3: more 1 ... model gives 0
                  the other list of its row (q ^ 1)
no north-east     the north-east list left out                 more (10), model (1)        event 0: more 0 ... model gives 1
every record      flag also set on the records before the      ten runs of eleven          event 1: more set in record 0 of 3
                  last
ID 0x01           ``CORE_ID`` left at 0x52524601               smoke (2), more (2)         register 0x00 reads 0x52524601,
                                                                                           expected 0x52524602
================  ===========================================  ==========================  ========================================

Only the more run catches the mutants that set the flag wrongly on events
with eight rings and no other candidate, because the random runs rarely reach
eight rings. The model run catches only those that lose a flag, since its two
flagged events are its only events at the limit.

Sign-off
--------

``signoff run signoff/rrf_top.toml --only bench,coverage,mutants`` and the
same for ``signoff/rrf_quad.toml``, on commit 2536bde (the later bench commit
adds only a printed line), against the bars of 90% line and branch coverage
and 26 of 30 and 14 of 20 mutants. Both pass, close to release 1.1's figures
(last column, runs quad_10 and top_10):

=========  ===========  ===========  ===========  ===========  ==============  =============
Level      Bench        Lines        Branches     Mutants      Control         Release 1.1
=========  ===========  ===========  ===========  ===========  ==============  =============
top        14 of 14     99.6%        99.3%        28 of 30     17 of 20        99.6%, 99.2%,
                        (1973/1981)  (733/738)                                 28/30, 17/20
partition  14 of 14     99.4%        99.0%        29 of 30     17 of 20        99.4%, 99.0%,
                        (1436/1444)  (518/523)                                 29/30, 17/20
=========  ===========  ===========  ===========  ===========  ==============  =============

The survivors are those of release 1.1, five at the top (17, 32, 91, 92,
106) and four in the partition (10, 91, 98, 100). No mutant of the default
draw falls on the new logic, so the hand-made mutants above stand for it. The
sign-off report names the more run as the catching run for four drawn mutants
at the top, among them 111 (the inside test's count bound), and eight in the
partition.

A second draw at the top (``--only mutants --seed 2``, a review draw and no
sign-off) also puts no mutant on the new logic, and it fails its bar for all
modules with 23 of 30 caught (control 17 of 20):

::

  FAIL  mutants      1 of 2 items passed, 1020 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The seven survivors of that draw lie in logic that this change does not
touch: the recount's rank compare (0) and send handshake (18), the cluster's
window sums (1, 30), the sorter's cross-partition bin merge (3, ``a.quad !=
b.quad`` stuck at 0) and a bit of its table write address (20), and the
BIST's element swap (29). They are listed here as misses of the bench and
have no new test yet. The same draw on release 1.1's RTL was not finished, so we do not
know whether these survivors are new.

What was not checked
--------------------

The gate-level runs, the other sign-off checks and the release 1.2 layout were
not run here. The more run holds only the eight events above, and a bench event
of eight records with unknown candidates is checked for framing only.

The flag compared in every run
------------------------------

Until now the identical and bursts runs sent events of eight records whose
candidates the bench did not know, so their flag was checked only for where
it may appear. With the release 1.2 bench these were the four full windows
of the identical run (24 hits in six north-east cells at threshold 1) and
the 120-hit burst of the bursts run.

The generator now also writes ``tests/cases/bursts_events.hex`` and
``tests/cases/window_events.hex`` with the model's records, kept like the
other images only when moving the triplets just below a bin edge one bin up
leaves the records as they are. The bursts image holds every event of the
bursts run in the order sent: the five bursts of 40, 58, 60, 64 and 120 hits
into the north-east quadrant (the first with a ring of radius 16 and 40
hits), the two south-west rings that fill the partition's hit buffers, the
three lone hits and the 40 south-west hits at most four a cell that meet
the stalled quadrant. Two draws were left out for their rounding. The
window image holds the full window, which the bench still builds itself and
compares with the image's hits before it takes the records. The bench
checks each event's size and quadrant against the plan and holds the two
rings to the promise as before. The stall counts are those of release 1.2
(0, 0, 1, 3 and 31 cycles, and 31 words of one hit before ``hit_ready``
falls), as are the counter and triplet checks.

What is lost is the bench's own draw of the bursts. Their hits now come from
the generator's fixed seed and are the same in every simulation, and the
rounding filter leans slightly towards events whose votes lie clear of bin
edges. The hits of the two south-west rings also differ from the bench's
own drawing (rounded half up and shuffled, no angular jitter).

An event of eight records without an expected flag is now a bench failure
(``bench: event N: eight records and no expected flag``). Every run prints
how many events had their flag compared with the model's:

=============  ======================  ===========================
Run            Events of eight         Flag compared (of eight
               records, framing only   records), this branch
               in release 1.2
=============  ======================  ===========================
identical      4                       4 (4)
bursts         1                       9 (1)
model          0                       84 (2)
more           0                       19 (19)
other seven    0                       0 (0)
=============  ======================  ===========================

Each of the eleven runs was repeated with ``+verilator+seed+N`` for N from
1 to 8 and ``+verilator+rand+reset`` at 0, 1 and 2 (264 runs), first with
the note in place and again with the failure. No run printed the note, all
264 passed, and the counts above did not change. The gate-level runs of
sign-off were not run here.

The new check was seen to fail on bad inputs. A scratch copy of the bench
whose full windows carry no model records fails the identical run with four
errors (``bench: event 28: eight records and no expected flag``). Copies of
the images with one window hit moved a pixel, or one hit of the 58-hit
burst moved to x = 10, fail with ``the full window ... differs from the
planned one`` and ``burst 1 ... 1 of them outside the north-east quadrant``.

Mutants against the stronger check
----------------------------------

The hand-made mutants above were built again from scratch copies of
``rtl/`` and run through all eleven runs, with the release 1.2 bench and with
this branch's. Two new ones were added that the release 1.2 bench does not
catch. Errors per failing run:

===============  ==========================================  =====================  ==========================
Mutant           Change                                      Release 1.2 bench      This branch
===============  ==========================================  =====================  ==========================
never            flag held at 0                              model (2), more (13)   the same
always           flag at 1 on every eighth-ring record       more (6)               identical (4), bursts (1),
                                                                                    more (6)
total            more than eight candidates in all           more (4)               the same
early            lists compared before the eighth ring's     more (6)               identical (4), bursts (1),
                 pointer step                                                       more (6)
wrong list       pointer compared with the length of list    more (4)               identical (4), bursts (1),
                 ``q ^ 1``                                                          more (4)
no north-east    north-east list left out                    model (1), more (10)   the same
every record     flag also on the records before the last    ten runs of eleven     ten runs of eleven
ID 0x01          ``CORE_ID`` left at 0x52524601              smoke (2), more (2)    the same
full list        a partition's list of eight counts as a     none                   identical (4), bursts (1)
                 candidate left (``|| list_length[q][3]``)
pointer wrap     list pointer stepped in three bits, so a    none                   identical (4), bursts (1)
                 list of eight taken in full reads as left
===============  ==========================================  =====================  ==========================

The two new mutants differ from the design only when one partition sends
eight candidates and all of them are kept, which no event of the model or
more runs does. Both changed runs fail on the flag itself (``event 28: more
1 on the last of 8 records where the model gives 0`` in the identical run,
event 4 in the bursts run).

The eight-record events of the identical and bursts runs all come from one
partition's list of eight and all carry the flag at 0, so these runs cannot
catch a mutant that loses a flag (never, no north-east) or one that counts
candidates in all (total). Those are still caught only by the model and
more runs.

``signoff run signoff/rrf_top.toml --only bench,coverage`` and the same for
``signoff/rrf_quad.toml`` (``-j 4``), on commit 8cd5f82, both pass. The
eleven runs took 9.2 s in the top's run and 7.8 s in the partition's
(``rtl_simulation_s``, against 11.8 s and 9.9 s in release 1.2's sign-off
runs on another load), under the 40 s of the bench's budget:

=========  ===========  =====================  =====================
Level      Bench        Lines                  Branches
=========  ===========  =====================  =====================
top        14 of 14     99.6% (1973/1981)      99.3% (733/738)
partition  14 of 14     99.4% (1436/1444)      99.0% (518/523)
=========  ===========  =====================  =====================

Coverage is that of release 1.2. The four-state runs ``sim-bursts`` and
``sim-identical`` of ``tools/sim.mk`` also pass, with the same counts of
compared flags. The mutants check and the gate-level runs were not run here,
and neither were the hand-made mutants in the four-state simulator.
