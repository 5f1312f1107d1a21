Mutant survivors in the BIST, flush and reset control
=====================================================

Each partition runs its own March engine (``rrf_quad_bist``) on its three
macros, and ``rrf_quad`` sequences the flush, the engine and the clearing pass
around it. The top's BIST controller starts all four partitions in one cycle
and waits for the slowest. The clock gates, the reset synchronizer and the
SRAM wrapper belong to the same group. This record answers the survivors of
that group in sign-off's mutant check at both levels, in the own draw and the
draws with seeds 1 to 4. No RTL, draw, sign-off setting or limit changed, and
no existing check was loosened.

A partition mutant sits in all four partition copies of the testbench, which
sees only the top's ports. A top mutant sits in the one copy that the table
names.

Survivors
---------

A test answer names the run that now fails and its first failing line, from
the draw's mutant bench rebuilt with this branch's testbench and run with
``+signoff_mutant`` set to the mutant. Every such run passed with no mutant
on. A proof answer names the proof in ``tests/proofs/control/run.sh``, its
result line and its run time.

=========  ======  ======  ======================  ==========================  ==================================================
Level      Draw    Mutant  Module                  Change                      Answer
=========  ======  ======  ======================  ==========================  ==================================================
partition  own     10      ``rrf_clock_gate``      vote gate enable tied high  Listed, redundant. The generator and the solver
                                                                               clock while idle, which changes only the
                                                                               generator's port B address with MEN low and the
                                                                               solver's stage data with the valid bits low. Proof
                                                                               ``vote_gate``: ``FAILED (undecided)``, 600 s (see
                                                                               *Still undecided*). The vote proofs
                                                                               (``tests/proofs/vote/run.sh``) now hold this
                                                                               survivor, but have no proof of it yet, because
                                                                               their one-clock model does not gate the vote
                                                                               clock.
partition  own     91      ``rrf_quad``            ``accept_enable`` without   Listed, redundant in the core. ``in_ready`` can
                                                   ``bist_state ==             rise one cycle early at the end of a BIST run,
                                                   BIST_IDLE``                 where the distributor has no beat to send. Proof
                                                                               ``accept_merged`` at the top: ``PROVED
                                                                               quad_own_m91_merged``, 15 s, under
                                                                               ``accept_masked`` (``PROVED quad_own_m91_masked``,
                                                                               143 s), see *Mask and merge*.
partition  own     98      ``rrf_quad``            ``vote_done`` never reset   Listed, redundant in the core. ``vote_done`` stays
                                                                               high from an asserted reset to the next edge.
                                                                               Proof ``vote_done_reset`` at the top: ``PROVED
                                                                               quad_own_m98_seed1_m4``, 114 s.
partition  seed 1  4       ``rrf_quad``            ``vote_done`` never reset   As own draw, mutant 98.
partition  seed 1  95      ``rrf_quad_bist``       case match of CLOSE         Test ``directed``: control: hit_ready rose 14874
                                                   inverted in ``done``        cycles after the BIST write, expected 14878.
partition  seed 1  103     ``rrf_quad``            flush on every              Listed, redundant in the core, as seed 4, mutant
                                                   ``bist_start_port``         100.
partition  seed 2  8       ``rrf_sram_2p512x32``   A_MEN of the hit store      Listed. The only extra access is a hit write in
                                                   macro tied high             the flush cycle, which the BIST's first element
                                                                               overwrites before any read unless a reset ends the
                                                                               run first. Proof ``hit_men`` fails on that write,
                                                                               and the one-word watch ``hit_overwrite`` stayed
                                                                               undecided (see *The extra hit word*).
partition  seed 2  9       ``rrf_reset_sync``      ``stages[0]`` stuck at 1    Test ``directed``: control: hit_ready rose at edge
                                                                               516 after the reset release, expected 517.
partition  seed 2  91      ``rrf_quad_bist``       ``wait_count`` not set at   Test ``bist``: BIST: done seen 14880 cycles after
                                                   the drain                   the write, the specification gives 14878. Also
                                                                               ``directed``.
partition  seed 3  102     ``rrf_quad``            ``bist_wait`` 7 instead of  Proof ``clear_wait``: ``PROVED quad_seed3_m102``,
                                                   3 into BIST_CLEAR           61 s.
partition  seed 3  106     ``rrf_quad``            ``bist_fail`` not cleared   Listed, redundant in the core. The controller
                                                   at the BIST start           reads the fail bits only at done. Proof
                                                                               ``fail_kept`` at the top: ``PROVED
                                                                               quad_seed3_m106``, 10 s.
partition  seed 3  108     ``rrf_quad``            ``vote_done`` stuck at 1    Test ``directed``: control: VOTE_CYCLES reads 2
                                                                               after one event, expected 3.
partition  seed 4  7       ``rrf_quad_bist``       BIST_EN at the first        Proof ``bist_enable_early``: ``PROVED
                                                   PREPARE cycle               quad_seed4_m7``, 14 s.
partition  seed 4  91      ``rrf_quad``            ``ram_quiet`` released at   Proof ``quiet_split``: ``PROVED
                                                   the first BIST_SETTLE       quad_seed4_m91_split``, 0 s, under the six
                                                   cycle                       properties proved before it (see *ram_quiet in
                                                                               parts*).
partition  seed 4  100     ``rrf_quad``            flush on every              Listed, redundant in the core. The controller
                                                   ``bist_start_port``         never starts a partition inside a run. Proof
                                                                               ``flush_all`` at the top: ``PROVED
                                                                               quad_seed4_m100_seed1_m103``, 12 s.
top        seed 1  8       ``rrf_quad``            ``cleared`` without the     Proof ``cleared_merged``: ``PROVED
                                                   BIST state term (nw)        top_seed1_m8_merged``, 18 s, under
                                                                               ``cleared_masked`` (``PROVED
                                                                               top_seed1_m8_masked``, 3 s), see *Mask and merge*.
top        seed 1  109     ``rrf_quad_bist``       case match of FINISH stuck  Test, fault runs: se hit store word 100 bit 5
                                                   at 0 in ``done`` (se)       stuck at 0, first run, STATUS: register 0x03 reads
                                                                               0x0000000a, expected 0x0000000e.
top        seed 2  29      ``rrf_quad_bist``       ``swapped`` inverted at     Test, fault runs: sw hit store mask bit 21 stuck
                                                   the last element (sw)       at enabled on port A, STATUS: register 0x03 reads
                                                                               0x0000000a, expected 0x0000000e.
top        seed 2  93      ``rrf_quad``            flush on every              Proof ``flush_south_west``: ``PROVED
                                                   ``bist_start_port`` (sw)    top_seed2_m93``, 5 s.
top        seed 3  0       ``rrf_quad_bist``       read in the write cycle of  Test, fault runs: nw hit store word 0 bit 5
                                                   a word (nw)                 cleared by a write of 0 into bit 21, STATUS:
                                                                               register 0x03 reads 0x0000000a, expected
                                                                               0x0000000e.
top        seed 3  14      ``rrf_clock_gate``      BIST gate clock inverted    Test, fault runs: the same fault in the ne hit
                                                   (ne)                        store, STATUS: register 0x03 reads 0x0000000a,
                                                                               expected 0x0000000e.
top        seed 4  6       ``rrf_quad_bist``       ``element`` never reset     Proof ``bist_element_reset``: ``PROVED
                                                   (nw)                        top_seed4_m6``, 33 s.
top        seed 4  98      ``rrf_quad_bist``       case match of CLOSE         Test, fault runs: sw hit store word 100 bit 5
                                                   inverted in ``done`` (sw)   stuck at 1, first run, STATUS: register 0x03 reads
                                                                               0x0000000a, expected 0x0000000e.
=========  ======  ======  ======================  ==========================  ==================================================

"Redundant in the core" means that the partition's ports do change, but only
under partition inputs that the top never gives, or in the part of a cycle
between an asserted reset and the next edge, which no flop of the top takes
in. No test at the top's ports can show such a mutant, and sign-off's own
proof is made at the partition, so the mutant stays a survivor there. The
proof named beside it shows that no output of the top changes. Seed 1 and the
own draw number their mutants apart. Where a draw's list names a Yosys cell,
the change in the table is read from the draw's view of the design.

ram_quiet in parts
------------------

Partition seed 4 mutant 91 releases ``ram_quiet`` in the first cycle of
BIST_SETTLE that has the engine idle, and then never at the end of it. The
one miter that holds every unit (``quiet_early``) stays undecided, so we
split it. ``ram_quiet`` does nothing but mask the functional MEN of the six
macro ports, so the mutant is harmless if those MEN are low and the engine is
idle all through BIST_SETTLE. That is proved as six properties of the RTL,
each on ``rrf_quad`` with one unit in and the others cut out, where a cut
unit's outputs are free. The last miter (``quiet_split``) cuts out every unit
and the engine and assumes the six properties on the RTL's side. Every trace
of the real partition meets them, so the assumption drops none of its traces.

======================  ==========================================================  ======
Proof                   Shown, from the flush to BIST_CLEAR unless stated            Time
======================  ==========================================================  ======
``quiet_engine``        ``engine_active`` low in BIST_SETTLE                         10 s
``quiet_hit_store``     hit store port A MEN low in BIST_SETTLE                      10 s
``quiet_generator``     hit store port B MEN and ``triplet_valid`` low               41 s
``quiet_solver``        ``vote_valid`` and ``solver_busy`` low, assuming the         28 s
                        generator's result
``quiet_sweep``         ``sweep_read`` low                                           5 s
``quiet_accum``         bank MEN low in BIST_SETTLE, assuming no vote or sweep       0 s
``quiet_split``         the mutant equal to the RTL, with units and engine cut and   0 s
                        the six results above assumed
======================  ==========================================================  ======

The window starts after the flush cycle, because the flush itself takes a unit
back to idle. ``solver_busy`` is in the solver's property because it makes the
property inductive. Without it the same watch stayed undecided.

A cut engine can end BIST_RUN at any time, which only adds traces. An
assumption is folded into the output (a property counts only while its
assumption has held in every cycle so far), and the miter's assumption goes
to ABC as an AIGER constraint, which ``fold`` does the same with. Each part
has an observable twin (``bad_quiet_*``, listed under *What was run*), and
every one of them failed with a counterexample.

``bad_quiet_kept`` fails in frame 11 and ``bad_quiet_accum_clear`` in frame
12, after BIST_SETTLE, so neither assumption empties the traces that pass
through it.

Mask and merge
--------------

Top seed 1 mutant 8 and partition own mutant 91 each change one register of a
partition. The two sides of the whole-top miter then differ in that register
and in the spine's registered copies of it, but only in cycles where every
reader ignores the difference. Signal correspondence merges only registers
that are equal in every reachable cycle, so it merged almost nothing, and PDR
was left to find the equalities of over 2,500 register pairs on its own.

We now prove each of them in two steps. The RTL's side carries a copy of the
mutant's register, built from the mutant's expression, which drives nothing
else. For mutant 8 this is ``mutant_cleared`` in ``u_quad_nw`` (the
registered ``accum_cleared``), and for mutant 91 it is the mutant's
``in_ready`` and ``in_ready_before`` in every partition. A watch on the top
then proves that wherever a copy differs from the RTL's register, its readers
ignore it:

- ``cleared`` is taken only into registers of the distributor and of the
  controller, so one edge later the distributor's ``stop`` must be high and
  the controller busy outside DRAIN. These mask ``hit_ready``, ``core_ready``
  and the DRAIN exit.
- ``in_ready`` is read by its own feedback, by ``in_ready_before`` and by the
  distributor's load, and ``in_ready_before`` only by the push. The partition's
  ``in_valid`` must be low where ``in_ready`` differs, and ``in_valid_port``
  where ``in_ready_before`` differs. The feedback is in the copy itself.

The miter of the whole top assumes that mask on the RTL's side. ABC's signal
correspondence runs first with the assumption in every frame of its induction
(``scorr -c``). It merges each mutant register with its copy, and then every
other register with its twin on the RTL's side, which leaves a miter output
that is constant. The CEC that follows answers ``UNSATISFIABLE``, which the
script counts as proved. Without ``-c``, ``fold`` hides the assumption inside
the output, and the sweep cannot use it.

The copies drive nothing, so the RTL's side is still the RTL. Each watch holds
on every trace of the top with the units cut out, which includes every trace
of the real top, so the assumption drops none of them. The mask holds even
with a free accumulator, because a partition reports ``accum_cleared`` early
only inside its run, where the controller is in WAIT_LOW or WAIT_DONE. So
``quiet_cleared`` is not needed here.

======================  ==========================================================  ======
Proof                   Shown                                                        Time
======================  ==========================================================  ======
``cleared_masked``      registered copy of the mutant's ``cleared`` equal to the     3 s
                        spine's copy of ``cleared``, or ``stop`` high and the
                        controller busy outside DRAIN
``cleared_merged``      the top with the mutant ``u_quad_nw`` equal to the RTL,      18 s
                        with the mask assumed
``accept_masked``       in every partition, the copy of the mutant's ``in_ready``    143 s
                        equal or ``in_valid`` low, and the copy of its
                        ``in_ready_before`` equal or ``in_valid_port`` low
``accept_merged``       the top with every partition mutant equal to the RTL, with   15 s
                        the mask assumed
======================  ==========================================================  ======

Each has an observable twin that fails: the watch on a copy of a mutant
without the ``accum_cleared`` term (``bad_cleared_masked_early``,
``bad_accept_masked_early``), and the miter with that mutant
(``bad_cleared_merged_early``, ``bad_accept_merged_early``). The miters' twins
take 47 s and 40 s, because the sweep with the constraint runs before BMC finds
the counterexample.

The extra hit word
------------------

Partition seed 2 mutant 8 ties A_MEN of the hit store macro high, so port A
writes wherever the hit store's WEN is high and BIST_EN is low, under
``ram_quiet`` too. ``hit_quiet`` proves on the partition that port A writes
with MEN and WEN equal, never reads, and writes under ``ram_quiet`` only in the
flush cycle, with a write issued in the start cycle (12 s, twin
``bad_hit_quiet_flush``). The mutant's one extra write lands there.

``hit_overwrite`` then follows one word of the array, at an address that is a
free input held constant, with the engine and the BIST clock gate in and every
unit cut out under ``hit_quiet``'s result. A half of the word turns dirty at
the mutant's extra write and clean at any write that covers it, and a read of
the word while it is dirty breaks the watch. A reset while the word is dirty
ends the watch for that word. PDR stopped undecided at 500 s, after 671
frames. We take that to mean it was stepping the engine's address counter
through the first element instead of relating it to the watched address.

The reset case is real. ``hit_outlived`` looks for a dirty half when the
partition is back in BIST_IDLE and fails in frame 11, which is half cycles
under clk2fflogic. There a reset follows the flush cycle before the engine
starts, and the array keeps its data through reset. The extra half word then
differs from the RTL's until the hit store writes that half again. Whether the
generator or the recount can read it first depends on how they use the hit
counts, and no proof here covers that. The mutant stays listed.

Still undecided
---------------

The vote gate miter (``vote_gate``) has 9,485 latches under clk2fflogic. We
ran the old miter once more with ``scorr -F 2``, which kept 7,449 of them,
and then with ``ind -F 24``, which stopped undecided after 56 s. We did not
list the latches that stay apart. As we read the RTL, they are mostly the
generator's tag pipeline and port B address and the solver's stage data,
which move on every edge of the free-running clock while the vote phase is
idle and are masked only by the valid and MEN bits, the same kind of masking
as above. Copies of those registers on the RTL's side would be the next step,
but they take most of the data path of both units, and we did not start them
in this round.

Sign-off's figures
------------------

The draws ran on the main branch's testbench. With this branch's directed
control checks the caught counts move as follows (the fault runs are not a
sign-off bench and move nothing).

=========  ======  ==================  ==================
Level      Draw    All, of 30          Control, of 20
=========  ======  ==================  ==================
partition  own     29                  17
partition  seed 1  25                  17 to 18
partition  seed 2  26 to 27            18 to 19
partition  seed 3  28                  17 to 18
partition  seed 4  27                  15
top        own     28                  17
top        seed 1  25                  16
top        seed 2  23                  17
top        seed 3  24                  16
top        seed 4  23                  16
=========  ======  ==================  ==================

The bars are 26 and 14. Partition seed 1 stays one short of the overall bar,
and its only survivor of this group in that pool (mutant 4) is redundant in
the core. The top's draws with seeds 1 to 4 stay short by one to three, and
this group's survivors there are caught only by the fault runs or answered
by a proof. The seed 3 row of the top is the draw's own count, because its mutant bench
was not rebuilt with this branch's testbench (only the fault runs were).

New checks
----------

The directed run's control part pins three cycle counts at the ports and
checks the specification's BIST figure in the ``bist`` run. It was committed
before this record and is unchanged. New here are the fault runs
(``tests/proofs/control/faults.sh``), a testbench of the core that puts one
fault into one macro of the kit's model and runs BIST from the register port.
A stuck bit is written back into the model's array at every falling edge, and
a stuck write mask bit is forced on the mask that the array sees. Each stuck
bit gets a faulty run, a run after the fault has gone and a faulty run again,
so that a fail bit can neither go missing nor outlive its run.

==================================  ==================  ==============================================
Check                               Value               Support
==================================  ==================  ==============================================
BIST_FAIL after a faulty run        bit 3q + m only     specification, *Memory BIST*
STATUS after a run                  0xE with a fault,   *Muscatel-RRF BIST map*, registers, and
                                    0xA without         ``core_ready`` in bit 3, measured on the design
hit_ready after the BIST write      14,878 cycles,      measured on the design, as in the directed
                                    fault or not        check
mask bit stuck at enabled           found on port A     specification, *Memory BIST*, masked elements
                                    and on port B
coupling fault in word 0            found in each hit   the element order of ``rrf_quad_bist``
                                    store
stuck bit after a reset             found               the arrays keep their data through reset
==================================  ==================  ==============================================

The coupling fault is a disturb fault in word 0: a write of 0 into bit 21
also clears bit 5 of the same word. It is seen on the model's muxed pins at
the clock edge and put into the array at the falling edge after it. The
full-word writes of the March elements clear bit 5 themselves, so a wrong bit
is left only by the high-half write of ``UP_RLOW_W0_HIGH``, and only the
read-only last element (``UP_RLOW``) finds it, with its first read.

This is what top seed 3 mutants 0 and 14 lose, as we read the RTL. Mutant 0
moves the reads of the nw engine into the write cycle of each word, where the
kit's model still returns the old word, so every read-write element compares
as before, but the last element has no write cycle and so no read at all.
Mutant 14 inverts the clock of the ne engine's gate, so the engine runs on the
falling edge, half a cycle ahead of the macros. A read-write element still compares the right
word, because the capture register holds it through the following write
cycle. In the last element, which reads every cycle, each compare takes the
next word's data, so word 0 is never compared. With either mutant every
other fault of the fault runs is still found, and hit_ready still rises
14,878 cycles after the BIST write, because the top waits for the slowest
partition.

The fault runs reach inside the design by hierarchical name, which sign-off's
bench rules forbid, so they are a test of their own and not one of the bench
runs. The fault has to be put into the macro, because no input at the ports
makes the kit's model fail.

What was run
------------

The testbench did not change in this round, so ``make bench`` was not run
again. After the merge of main its twelve runs had passed in 7.0 s together:

==============  =======  ==============  =======
Run             Seconds  Run             Seconds
==============  =======  ==============  =======
smoke           0.1      backpressure    0.2
workload        0.6      promise         0.7
center_lines    0.7      model           1.2
identical       0.5      bursts          0.4
bist            1.2      more            1.0
resets          0.2      directed        0.2
==============  =======  ==============  =======

``tests/proofs/control/run.sh build/proofs/control`` passed its 19
proofs (exit 0) in 814 s, while the bad mode ran beside it::

    PROVED   top_seed4_m6             41 s  rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them
    PROVED   top_seed2_m93             5 s  rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top
    PROVED   quad_seed4_m100_seed1_m103   14 s  rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top
    PROVED   quad_seed3_m106          13 s  rrf_quad.sv:564 bist_fail not cleared at the start, every partition, at the top
    PROVED   quad_seed3_m102          69 s  rrf_quad.sv:598 bist_wait 7 instead of 3 into the clearing pass, partition
    PROVED   quad_seed4_m7            20 s  rrf_quad_bist.sv:142 BIST_EN three cycles early, partition
    PROVED   quad_own_m98_seed1_m4   157 s  rrf_quad.sv:667 vote_done never reset, every partition, at the top
    PROVED   quad_seed4_m91_engine    12 s  rrf_quad.sv:597 engine idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_hit_store   10 s  rrf_quad.sv:375 hit store port A idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_generator   69 s  rrf_quad.sv:382 generator idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_solver    48 s  rrf_quad.sv:225 solver idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_sweep      7 s  rrf_quad.sv:295 cluster sweep idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_accum      0 s  rrf_quad.sv:407 accumulator ports idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_split      0 s  rrf_quad.sv:597 ram_quiet released at the first BIST_SETTLE cycle, units cut, partition
    PROVED   top_seed1_m8_masked       3 s  rrf_quad.sv:669 cleared of u_quad_nw masked in the spine wherever it differs, at the top
    PROVED   top_seed1_m8_merged      18 s  rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, mask assumed, at the top
    PROVED   quad_own_m91_masked     143 s  rrf_quad.sv:114 in_ready of the mutant masked wherever it differs, every partition, at the top
    PROVED   quad_own_m91_merged      15 s  rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, mask assumed, at the top
    PROVED   quad_seed2_m8_quiet      12 s  rrf_quad.sv:375 hit store port A writes with MEN, never reads, and under ram_quiet only in the flush cycle, partition

The observable twins (``make -f tests/proofs/control/proofs.mk bad``) all
failed with a counterexample, as they must (20 of 20, exit 0,
249 s)::

    FAILED   bad_bist_en_reset         0 s  rrf_quad_bist.sv:121 bist_en never reset (observable)
    FAILED   bad_flush_missing         0 s  rrf_quad.sv:567 no flush at the BIST start (observable)
    FAILED   bad_settle_short          0 s  rrf_quad.sv:588 no settle cycles (observable)
    FAILED   bad_bist_en_idle          0 s  rrf_quad_bist.sv:121 BIST_EN high from reset (observable)
    FAILED   bad_vote_done_high        1 s  rrf_quad.sv:672 vote_done stuck at 1 (observable)
    FAILED   bad_quiet_never           0 s  rrf_quad.sv:568 ram_quiet never set (observable)
    FAILED   bad_quiet_kept            0 s  rrf_quad.sv:600 ram_quiet never released (observable)
    FAILED   bad_quiet_flush           0 s  rrf_quad.sv:375 hit store port A in BIST_FLUSH (observable)
    FAILED   bad_quiet_engine_run      0 s  rrf_quad.sv:597 engine active in BIST_RUN (observable)
    FAILED   bad_quiet_generator_idle    1 s  rrf_quad.sv:382 generator in BIST_IDLE (observable)
    FAILED   bad_quiet_solver_free     1 s  rrf_quad.sv:225 solver with free triplets (observable)
    FAILED   bad_quiet_sweep_idle      0 s  rrf_quad.sv:295 cluster sweep in BIST_IDLE (observable)
    FAILED   bad_quiet_accum_clear     0 s  rrf_quad.sv:407 accumulator ports in BIST_CLEAR (observable)
    FAILED   bad_quiet_accum_free      0 s  rrf_quad.sv:407 accumulator with free votes (observable)
    FAILED   bad_quiet_cleared_idle   39 s  rrf_quad.sv:669 accum_cleared in BIST_IDLE (observable)
    FAILED   bad_cleared_masked_early    0 s  rrf_quad.sv:669 cleared mask on cleared without accum_cleared (observable)
    FAILED   bad_cleared_merged_early   47 s  rrf_quad.sv:669 cleared of u_quad_nw without accum_cleared (observable)
    FAILED   bad_accept_masked_early    0 s  rrf_quad.sv:114 in_ready mask on in_ready without accum_cleared (observable)
    FAILED   bad_accept_merged_early   40 s  rrf_quad.sv:114 accept_enable without accum_cleared (observable)
    FAILED   bad_hit_quiet_flush       1 s  rrf_quad.sv:375 hit store port A writes under ram_quiet (observable)

Three proofs ran by name in this round. ``hit_outlived`` fails as described
above, and ``hit_overwrite`` stopped undecided with PDR limited to 500 s::

    FAILED   quad_seed2_m8_outlived    2 s  rrf_sram_2p512x32.sv:50 the mutant's extra hit word left after the run, partition
    FAILED (undecided) quad_seed2_m8_overwrite  527 s  rrf_sram_2p512x32.sv:50 no read of the mutant's extra hit word before the BIST overwrites it, no reset, partition

One run of ``make mutant-proofs`` over every group on 0d063f6 (03:58 to
04:44 UTC, with ``PROOF_JOBS=3`` and other proofs beside it) proved all 63
proofs of the default sets, the BIST fault runs passed, and the target
exited with 0 in 46 min 20 s. The control group's lines, and the fault runs' last line::

    PROVED   top_seed4_m6             43 s  rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them
    PROVED   top_seed2_m93             6 s  rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top
    PROVED   quad_seed4_m100_seed1_m103   17 s  rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top
    PROVED   quad_seed3_m106          14 s  rrf_quad.sv:564 bist_fail not cleared at the start, every partition, at the top
    PROVED   quad_seed3_m102          79 s  rrf_quad.sv:598 bist_wait 7 instead of 3 into the clearing pass, partition
    PROVED   quad_seed4_m7            23 s  rrf_quad_bist.sv:142 BIST_EN three cycles early, partition
    PROVED   quad_own_m98_seed1_m4   168 s  rrf_quad.sv:667 vote_done never reset, every partition, at the top
    PROVED   quad_seed4_m91_engine    14 s  rrf_quad.sv:597 engine idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_hit_store   10 s  rrf_quad.sv:375 hit store port A idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_generator   56 s  rrf_quad.sv:382 generator idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_solver    30 s  rrf_quad.sv:225 solver idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_sweep      7 s  rrf_quad.sv:295 cluster sweep idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_accum      1 s  rrf_quad.sv:407 accumulator ports idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_split      0 s  rrf_quad.sv:597 ram_quiet released at the first BIST_SETTLE cycle, units cut, partition
    PROVED   top_seed1_m8_masked       2 s  rrf_quad.sv:669 cleared of u_quad_nw masked in the spine wherever it differs, at the top
    PROVED   top_seed1_m8_merged      15 s  rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, mask assumed, at the top
    PROVED   quad_own_m91_masked     101 s  rrf_quad.sv:114 in_ready of the mutant masked wherever it differs, every partition, at the top
    PROVED   quad_own_m91_merged      15 s  rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, mask assumed, at the top
    PROVED   quad_seed2_m8_quiet      11 s  rrf_quad.sv:375 hit store port A writes with MEN, never reads, and under ram_quiet only in the flush cycle, partition
    faults  7 s  BENCH PASS

The vote gate miter was built once more from the unchanged script and given
to ABC by hand (``scorr -v -F 2`` and then ``ind -v -F 24 -T 500``), with the
results under *Still undecided*. The whole-top miters without a mask
(``accept_enable``, ``accept_split``, ``cleared_term``, ``cleared_split``) and
``quiet_early`` were not run again. They stayed undecided at 600 s (701 s for
``quiet_early``) in the rounds before. ``quiet_cleared``, which served the
split miters, passed in 27 s then and was not run again. The proof
``hit_men`` was not run again either, since its miter fails on the
flush-cycle write by construction.

The fault runs (``tests/proofs/control/faults.sh``) passed on the RTL in 6 s,
36 BIST runs. The top's seed 3 draw was built with them from its own view of
the design and run with no mutant (pass) and with mutants 0 and 14, which
both failed::

    top 3 faults mutant 0    nw hit store word 0 bit 5 cleared by a write of 0 into bit 21, STATUS: register 0x03 reads 0x0000000a, expected 0x0000000e
    top 3 faults mutant 0    nw hit store word 0 bit 5 cleared by a write of 0 into bit 21, BIST_FAIL: register 0x04 reads 0x00000000, expected 0x00000040
    top 3 faults mutant 14   ne hit store word 0 bit 5 cleared by a write of 0 into bit 21, STATUS: register 0x03 reads 0x0000000a, expected 0x0000000e
    top 3 faults mutant 14   ne hit store word 0 bit 5 cleared by a write of 0 into bit 21, BIST_FAIL: register 0x04 reads 0x00000000, expected 0x00000200

The top's seed 1 draw was rebuilt the same way. With no mutant it passed, and
mutant 109 still fails at its first check (se hit store word 100 bit 5 stuck
at 0, first run, STATUS: register 0x03 reads 0x0000000a, expected
0x0000000e). The fault runs of the top's own draw and seeds 2 and 4 were not
rebuilt with the coupling cases. Their catches come before those cases in the
run, so they stand, but the new cases were not run on those draws.

Weaknesses
----------

The fault runs are not part of sign-off's bench, so the catches of top seed 1
mutant 109, seed 2 mutant 29 and seed 4 mutant 98 do not raise sign-off's
figures. A test in the bench itself would have to reach into the macro model,
which sign-off's bench rules forbid, and without a faulty macro every March
compare passes.

The fault runs cover stuck bits in six of the twelve macros, mask bits in one
and one coupling fault in each hit store, all at fixed words and bits. A change
that only weakens the order of reads and writes inside an element, or the
down-counting elements alone, is still not covered, and the banks have no
coupling fault.

Six partition survivors are redundant in the core and stay survivors of the
partition draws, because sign-off's proof is made at the partition's ports.
Every one of them now has a decided proof at the top. The whole-top miters
without a mask (``accept_enable``, ``accept_split``, ``cleared_term``,
``cleared_split``) are still undecided and stay in the extra set.

The mask and merge proofs rest on the watch proving exactly the expression
that the miter assumes. The script builds both from one copy module and one
expression. The copies are written by hand from the mutant's line, but a
wrong copy cannot give a wrong pass, because the watch then holds of the RTL
all the same and the miter still compares the real mutant with the RTL. It
would only leave the miter undecided. The verdict of those two miters comes
from the CEC line ``UNSATISFIABLE``, which the script now counts as proved
for a miter that the sweep leaves without latches.

Partition seed 4 mutant 91 is proved in parts, so its result rests on the
assumptions of ``quiet_split`` being exactly what the six watches prove. The
script builds both from the same expressions, and a solver or accumulator
assumption is implied by the generator, solver and sweep results. Sign-off's
own proof of that mutant runs on the whole partition and will still leave it a
survivor.

The own draw's partition mutant 10 (the vote gate) stays listed as redundant
from the RTL, without a decided proof. Seed 2 mutant 8 (hit store A_MEN) is
not shown to be redundant. A reset inside a run leaves its extra half word in
the array (``hit_outlived``), and ``hit_overwrite``, which covers only runs
without such a reset, is undecided. Even a decided ``hit_overwrite`` would not
answer the mutant without a proof that the generator and the recount never
use a stale half word after a reset.
