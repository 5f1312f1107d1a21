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
                                                                               ``vote_gate``: ``FAILED (undecided)``, 600 s.
partition  own     91      ``rrf_quad``            ``accept_enable`` without   Listed, redundant in the core. ``in_ready`` can
                                                   ``bist_state ==             rise one cycle early at the end of a BIST run,
                                                   BIST_IDLE``                 where the distributor has no beat to send. Proof
                                                                               ``accept_enable`` at the top: ``FAILED
                                                                               (undecided)``, 600 s. With the accumulator's
                                                                               cleared assumed (``accept_split``): ``FAILED
                                                                               (undecided)``, 600 s.
partition  own     98      ``rrf_quad``            ``vote_done`` never reset   Listed, redundant in the core. ``vote_done`` stays
                                                                               high from an asserted reset to the next edge.
                                                                               Proof ``vote_done_reset`` at the top: ``PROVED
                                                                               quad_own_m98_seed1_m4``, 114 s.
partition  seed 1  4       ``rrf_quad``            ``vote_done`` never reset   As own draw, mutant 98.
partition  seed 1  95      ``rrf_quad_bist``       case match of CLOSE         Test ``directed``: control: hit_ready rose 14874
                                                   inverted in ``done``        cycles after the BIST write, expected 14878.
partition  seed 1  103     ``rrf_quad``            flush on every              Listed, redundant in the core, as seed 4, mutant
                                                   ``bist_start_port``         100.
partition  seed 2  8       ``rrf_sram_2p512x32``   A_MEN of the hit store      Listed, redundant. The only extra access is a hit
                                                   macro tied high             write in the flush cycle, and the BIST's first
                                                                               element overwrites every word before any read.
                                                                               Proof ``hit_men`` fails on that write.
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
top        seed 1  8       ``rrf_quad``            ``cleared`` without the     Open. ``cleared`` can only rise early in the
                                                   BIST state term (nw)        start cycle and the flush cycle, where the
                                                                               controller is busy and the distributor's stop
                                                                               holds hit_ready low. Proof ``cleared_split``
                                                                               (that assumed, proved by ``quiet_cleared``):
                                                                               ``FAILED (undecided)``, 600 s.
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
this group's survivors there are caught only by the fault runs or are open.
The seed 3 row of the top is the draw's own count, because its mutant bench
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

``tests/proofs/control/run.sh build/proofs/control`` passed its fourteen
proofs (exit 0)::

    PROVED   top_seed4_m6             34 s  rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them
    PROVED   top_seed2_m93             5 s  rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top
    PROVED   quad_seed4_m100_seed1_m103   13 s  rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top
    PROVED   quad_seed3_m106          11 s  rrf_quad.sv:564 bist_fail not cleared at the start, every partition, at the top
    PROVED   quad_seed3_m102          59 s  rrf_quad.sv:598 bist_wait 7 instead of 3 into the clearing pass, partition
    PROVED   quad_seed4_m7            15 s  rrf_quad_bist.sv:142 BIST_EN three cycles early, partition
    PROVED   quad_own_m98_seed1_m4   114 s  rrf_quad.sv:667 vote_done never reset, every partition, at the top
    PROVED   quad_seed4_m91_engine    10 s  rrf_quad.sv:597 engine idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_hit_store   10 s  rrf_quad.sv:375 hit store port A idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_generator   41 s  rrf_quad.sv:382 generator idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_solver    28 s  rrf_quad.sv:225 solver idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_sweep      5 s  rrf_quad.sv:295 cluster sweep idle from the flush to BIST_CLEAR, partition
    PROVED   quad_seed4_m91_accum      0 s  rrf_quad.sv:407 accumulator ports idle in BIST_SETTLE, partition
    PROVED   quad_seed4_m91_split      0 s  rrf_quad.sv:597 ram_quiet released at the first BIST_SETTLE cycle, units cut, partition

The observable twins (``make -f tests/proofs/control/proofs.mk bad``) all
failed with a counterexample, as they must::

    FAILED   bad_bist_en_reset         0 s  rrf_quad_bist.sv:121 bist_en never reset (observable)
    FAILED   bad_flush_missing         0 s  rrf_quad.sv:567 no flush at the BIST start (observable)
    FAILED   bad_settle_short          0 s  rrf_quad.sv:588 no settle cycles (observable)
    FAILED   bad_bist_en_idle          0 s  rrf_quad_bist.sv:121 BIST_EN high from reset (observable)
    FAILED   bad_vote_done_high        0 s  rrf_quad.sv:672 vote_done stuck at 1 (observable)
    FAILED   bad_quiet_never           0 s  rrf_quad.sv:568 ram_quiet never set (observable)
    FAILED   bad_quiet_kept            0 s  rrf_quad.sv:600 ram_quiet never released (observable)
    FAILED   bad_quiet_flush           0 s  rrf_quad.sv:375 hit store port A in BIST_FLUSH (observable)
    FAILED   bad_quiet_engine_run      0 s  rrf_quad.sv:597 engine active in BIST_RUN (observable)
    FAILED   bad_quiet_generator_idle    1 s  rrf_quad.sv:382 generator in BIST_IDLE (observable)
    FAILED   bad_quiet_solver_free     0 s  rrf_quad.sv:225 solver with free triplets (observable)
    FAILED   bad_quiet_sweep_idle      0 s  rrf_quad.sv:295 cluster sweep in BIST_IDLE (observable)
    FAILED   bad_quiet_accum_clear     0 s  rrf_quad.sv:407 accumulator ports in BIST_CLEAR (observable)
    FAILED   bad_quiet_accum_free      0 s  rrf_quad.sv:407 accumulator with free votes (observable)
    FAILED   bad_quiet_cleared_idle   34 s  rrf_quad.sv:669 accum_cleared in BIST_IDLE (observable)

Six proofs ran by name and stayed undecided at their limits, which counts as
failed: ``quiet_early`` (701 s), ``accept_enable``, ``cleared_term`` and
``vote_gate`` (600 s each) in the round before, and ``cleared_split`` and
``accept_split`` (600 s each) in this one. ``quiet_cleared``, which only
serves the two split miters, was proved in 27 s::

    PROVED   top_seed1_m8_cleared     27 s  rrf_quad.sv:669 accum_cleared low from the flush to bist_finish, partition
    FAILED (undecided) top_seed1_m8_split      600 s  rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, accum_cleared assumed, at the top
    FAILED (undecided) quad_own_m91_split      600 s  rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, accum_cleared assumed, at the top

The split miters were run from this round's script before
``accept_split`` was added to it; the function is the same. The proof ``hit_men`` was not run again, since its miter fails
on the flush-cycle write by construction.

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
One of them (own 91) has no decided proof, and neither has top seed 1 mutant
8. The miters that hold the distributor (``accept_enable``, ``accept_split``,
``cleared_term``, ``cleared_split``) have over 5,000 latches. Signal correspondence merges
almost none of the two sides' flops, because the cycles in which the
mutant's output differs are masked only by the controller's and the
distributor's state, and PDR did not close that within the limit.

Partition seed 4 mutant 91 is proved in parts, so its result rests on the
assumptions of ``quiet_split`` being exactly what the six watches prove. The
script builds both from the same expressions, and a solver or accumulator
assumption is implied by the generator, solver and sweep results. Sign-off's
own proof of that mutant runs on the whole partition and will still leave it a
survivor.

The own draw's partition mutant 10 (the vote gate) and seed 2 mutant 8 (hit
store A_MEN) are listed as redundant from the RTL, without a proof.
