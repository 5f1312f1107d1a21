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
