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
                                                   ``bist_state ==             rise inside a BIST run, where the distributor has
                                                   BIST_IDLE``                 no beat to send. Proof ``accept_enable`` at the
                                                                               top: ``FAILED (undecided)``, 600 s.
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
partition  seed 4  91      ``rrf_quad``            ``ram_quiet`` released at   Open. Every unit is idle from the flush on, but
                                                   the first BIST_SETTLE       proof ``quiet_early`` gave ``FAILED (undecided)``
                                                   cycle                       at 701 s.
partition  seed 4  100     ``rrf_quad``            flush on every              Listed, redundant in the core. The controller
                                                   ``bist_start_port``         never starts a partition inside a run. Proof
                                                                               ``flush_all`` at the top: ``PROVED
                                                                               quad_seed4_m100_seed1_m103``, 12 s.
top        seed 1  8       ``rrf_quad``            ``cleared`` without the     Open. ``cleared`` can only rise early inside a
                                                   BIST state term (nw)        run, where the distributor's stop holds hit_ready
                                                                               low. Proof ``cleared_term``: ``FAILED
                                                                               (undecided)``, 600 s. PDR alone, after a signal
                                                                               correspondence pass, was still open at 850 s.
top        seed 1  109     ``rrf_quad_bist``       case match of FINISH stuck  Test, fault runs: se hit store word 100 bit 5
                                                   at 0 in ``done`` (se)       stuck at 0, first run, STATUS: register 0x03 reads
                                                                               0x0000000a, expected 0x0000000e.
top        seed 2  29      ``rrf_quad_bist``       ``swapped`` inverted at     Test, fault runs: sw hit store mask bit 21 stuck
                                                   the last element (sw)       at enabled on port A, STATUS: register 0x03 reads
                                                                               0x0000000a, expected 0x0000000e.
top        seed 2  93      ``rrf_quad``            flush on every              Proof ``flush_south_west``: ``PROVED
                                                   ``bist_start_port`` (sw)    top_seed2_m93``, 5 s.
top        seed 3  0       ``rrf_quad_bist``       read in the write cycle of  Open. The seed 3 draw of the top had not finished
                                                   a word (nw)                 at the time of this record. Not run against the
                                                                               fault runs.
top        seed 3  14      ``rrf_clock_gate``      BIST gate clock inverted    Open, as mutant 0.
                                                   (ne)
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
top        seed 3  not finished        not finished
top        seed 4  23                  16
=========  ======  ==================  ==================

The bars are 26 and 14. Partition seed 1 stays one short of the overall bar,
and its only survivor of this group in that pool (mutant 4) is redundant in
the core. The top's draws with seeds 1, 2 and 4 stay short by one or three,
and this group's survivors there are caught only by the fault runs or are open.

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
stuck bit after a reset             found               the arrays keep their data through reset
==================================  ==================  ==============================================

The fault runs reach inside the design by hierarchical name, which sign-off's
bench rules forbid, so they are a test of their own and not one of the bench
runs. The fault has to be put into the macro, because no input at the ports
makes the kit's model fail.

What was run
------------

The testbench ran in Verilator (``make bench``) after the merge of main. All
twelve runs passed in 7.0 s together:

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

``tests/proofs/control/run.sh build/proofs/control`` passed its seven proofs
(exit 0)::

    PROVED   top_seed4_m6             33 s  rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them
    PROVED   top_seed2_m93             5 s  rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top
    PROVED   quad_seed4_m100_seed1_m103   12 s  rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top
    PROVED   quad_seed3_m106          10 s  rrf_quad.sv:564 bist_fail not cleared at the start, every partition, at the top
    PROVED   quad_seed3_m102          61 s  rrf_quad.sv:598 bist_wait 7 instead of 3 into the clearing pass, partition
    PROVED   quad_seed4_m7            14 s  rrf_quad_bist.sv:142 BIST_EN three cycles early, partition
    PROVED   quad_own_m98_seed1_m4   114 s  rrf_quad.sv:667 vote_done never reset, every partition, at the top

The same miters with an observable mutant each
(``make -f tests/proofs/control/proofs.mk bad``) all failed with a
counterexample, as they must::

    FAILED   bad_bist_en_reset         0 s  rrf_quad_bist.sv:121 bist_en never reset (observable)
    FAILED   bad_flush_missing         0 s  rrf_quad.sv:567 no flush at the BIST start (observable)
    FAILED   bad_settle_short          0 s  rrf_quad.sv:588 no settle cycles (observable)
    FAILED   bad_bist_en_idle          0 s  rrf_quad_bist.sv:121 BIST_EN high from reset (observable)
    FAILED   bad_vote_done_high        0 s  rrf_quad.sv:672 vote_done stuck at 1 (observable)

Four proofs ran by name and stayed undecided at their limits, which counts as
failed: ``quiet_early`` (701 s), ``accept_enable``, ``cleared_term`` and
``vote_gate`` (600 s each). The proof ``hit_men`` was not run again, since
its miter fails on the flush-cycle write by construction.

The fault runs (``tests/proofs/control/faults.sh``) passed on the RTL in 5 s,
28 BIST runs. Each draw's mutant bench was rebuilt with this branch's
testbench, and the fault runs with the draw's view of the design, and every
answer in the table was run with its mutant on and with none. Without a
mutant, ``directed`` passed on every draw rebuilt (partition own and seeds 1
to 4, top own and seed 1), and the fault runs passed on top own and seeds 1,
2 and 4. The top's seed 3 draw was not run.

Weaknesses
----------

The fault runs are not part of sign-off's bench, so the catches of top seed 1
mutant 109, seed 2 mutant 29 and seed 4 mutant 98 do not raise sign-off's
figures. A test in the bench itself would have to reach into the macro model,
which sign-off's bench rules forbid, and without a faulty macro every March
compare passes.

The fault runs cover stuck bits in six of the twelve macros and mask bits in
one. They have no coupling fault, so a change that only weakens the order of
reads and writes in an element is not covered.

Six partition survivors are redundant in the core and stay survivors of the
partition draws, because sign-off's proof is made at the partition's ports.
One of them (own 91) has no decided proof, and neither have partition seed 4
mutant 91 and top seed 1 mutant 8. The miters that hold the distributor (accept_enable,
cleared_term) have over 5,000 latches, and quiet_early holds every unit of the
partition.

The own draw's partition mutant 10 (the vote gate) and seed 2 mutant 8 (hit
store A_MEN) are listed as redundant from the RTL, without a proof.
