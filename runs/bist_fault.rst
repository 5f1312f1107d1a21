bist_fault: the partition's memory BIST against injected macro faults
=====================================================================

The sign-off bench sees only the core's ports, so it can show a passing BIST
but never a failing one. This is our own test of the fail reporting, not a
sign-off check. The testbench runs one partition (``rrf_quad``) alone, resets
it, waits for the clearing pass, pulses ``bist_start`` and compares
``bist_fail`` with the expected value at ``bist_done``. The macros are replaced
by a behavioral model under the kit's module name, with one-cycle reads, bit
write masks and the same BIST multiplexing, which can carry one fault:

=========  =====================================================================
Fault      Behavior
=========  =====================================================================
stuck      one bit of one word reads as a fixed value
coupling   a 0-to-1 write of a bit in one word sets the same bit in another
           word (``+fault_victim``, the word above by default)
mask       one write mask bit is stuck at 1 (write-enabled) or, with
           ``+fault_value=0``, at 0 (write-disabled) on port A, port B or both
           (``+fault_bit``, ``+fault_port``), on the mask the array sees,
           whether it comes from BM or BIST_BM
=========  =====================================================================

The array starts unknown. With ``+memory_start=random`` every word of every
macro starts with a random value from the run's seed instead. A mask bit stuck
at 0 needs that start, because the bit it guards is never written and an
unknown bit stays unknown in a four-state run.

The fault goes into the one instance whose hierarchical name equals the
``+fault_macro`` plusarg, so the same model stands for all three macros. The
expected value follows the specification. A fault in macro m must set fail bit m
(0 hit store, 1 even vote bank, 2 odd vote bank), and a run without a fault
must give 000. The simulator runs four-state with the RTL of the partition and
the behavioral clock gate, each case as a separate run::

    make -f tools/bist.mk bist-fault

Engine
------

The first engine ran March C- pipelined at one address per cycle, with each
write a cycle behind its read, and tied every BIST mask bit high. Two cases of
the design review's second reading came from that, and both showed here as
failing runs. S3 is a coupling fault from word i into word i+1 (or the mirror
image). It is overwritten before it is read, because word i+1 was read at the
same edge at which word i was written. S4 is a stuck mask bit, which never
acts while every mask bit is high.

The engine now gives each word of a read-write element its read and then its
write, one cycle each, before the next word is read. The wrapper's BIST masks
come from one net per half word and port, and each pass ends with masked
writes and their readback. One pass, with the write port first A and then B,
is:

===  ============  ===========================  ===============  ======
#    Order         Operations                   Mask (hi, lo)    Cycles
===  ============  ===========================  ===============  ======
0    up            w0                           1, 1             512
1    up            r0, w1                       1, 1             1,024
2    up            r1, w0                       1, 1             1,024
3    down          r0, w1                       1, 1             1,024
4    down          r1, w0                       1, 1             1,024
5    up            r0, w1                       0, 1             1,024
6    up            r(0, 1), w0                  1, 0             1,024
7    up            r(0, 1)                      \-               512
===  ============  ===========================  ===============  ======

Element 5 writes ones into the low half only, so a high mask bit stuck at 1
leaves a one in the high half, which element 6 reads. Element 6 writes zeros
into the high half only, so a stuck low mask bit clears a bit of the low half,
which element 7 reads. A mask bit stuck at 0 stops the full-word writes of
elements 0 to 4 and is read there as in any March test. Every cycle has at
most one access, so no edge carries a read and a write of the same word and no
element needs an idle cycle at a change of direction.

Two passes take 2 x 7,168 = 14,336 cycles. From ``bist_start`` to
``bist_done`` the partition takes 14,870 cycles, which adds the start and guard
cycles and the 512-cycle clearing pass. The bench's ``test=bist`` gives::

    FIGURE bist_cycles 14878

which is under the 25,000-cycle limit for all twelve macros, since the
partitions run in parallel. The loaded BIST runs of the bench took 14,890
cycles with events in every stage, 16,392 with a pause at the input and
15,688 with the open event waiting for a hit buffer.

Results
-------

Three engines ran the same nine cases: the first engine, the engine with the
read-write order alone (S3), and the final one with the masked elements (S3 and
S4). The first engine's run is also the check that the test fails on an engine
that misses these faults.

=================  ====================================  ========  =====  =====  =====
Case               Fault                                 Expected  First  S3     Final
=================  ====================================  ========  =====  =====  =====
``none``           none                                  000       000    000    000
``stuck_hit``      hit store, word 100 bit 5 at 1        001       001    001    001
``stuck_even``     even bank, word 311 bit 17 at 0       010       010    010    010
``stuck_odd``      odd bank, word 0 bit 31 at 1          100       100    100    100
``coupling``       hit store, word 100 bit 5 into 101    001       000    001    001
``coupling_down``  hit store, word 101 bit 5 into 100    001       000    001    001
``mask``           hit store, mask bit 0, both ports     001       000    000    001
``mask_high``      hit store, mask bit 21, port A        001       000    000    001
``mask_b``         even bank, mask bit 8, port B         010       000    000    010
=================  ====================================  ========  =====  =====  =====

A run takes about a second. The lines printed by the target for the
final engine::

    CASE none  fault none  expected 000 got 000  14870 cycles  0 fault events  PASS
    CASE stuck_hit  fault stuck  expected 001 got 001  14870 cycles  6 fault events  PASS
    CASE stuck_even  fault stuck  expected 010 got 010  14870 cycles  4 fault events  PASS
    CASE stuck_odd  fault stuck  expected 100 got 100  14870 cycles  10 fault events  PASS
    CASE coupling  fault coupling  expected 001 got 001  14870 cycles  6 fault events  PASS
    CASE coupling_down  fault coupling  expected 001 got 001  14870 cycles  6 fault events  PASS
    CASE mask  fault mask  expected 001 got 001  14870 cycles  1024 fault events  PASS
    CASE mask_high  fault mask  expected 001 got 001  14870 cycles  512 fault events  PASS
    CASE mask_b  fault mask  expected 010 got 010  14870 cycles  512 fault events  PASS

and for the first engine::

    CASE coupling  fault coupling  expected 001 got 000  6682 cycles  4 fault events  FAIL
    CASE coupling_down  fault coupling  expected 001 got 000  6682 cycles  4 fault events  FAIL
    CASE mask  fault mask  expected 001 got 000  6682 cycles  0 fault events  FAIL

The engine with the read-write order alone took 10,774 cycles a run and missed
the three mask cases with 0 fault events.

Fault events count how often the model's fault acted: reads of the stuck bit
against a different stored value, coupled writes into the victim word, and
writes with the stuck mask bit low on the faulty port. The first engine's
coupling fault acted four times and was never read. Its mask fault never acted
at all.

Mask bits stuck at disabled
---------------------------

Four more cases start the arrays with random words: a fault-free run, and a
mask bit stuck at 0 in bit 3 on port A and bit 27 on port B of the hit store
and in bit 9 on port B of the odd bank. Such a bit keeps its start value
through every write of its port, so the first read of the March element that
expects the other value fails the macro. All four give the expected result
with seeds 1 and 2 (``BIST_SEED``)::

    CASE none_random  fault none  expected 000 got 000  14870 cycles  0 fault events  PASS
    CASE mask_off  fault mask  expected 001 got 001  14870 cycles  3072 fault events  PASS
    CASE mask_off_high  fault mask  expected 001 got 001  14870 cycles  3072 fault events  PASS
    CASE mask_off_odd  fault mask  expected 100 got 100  14870 cycles  3072 fault events  PASS

Here a fault event is a write whose mask would have enabled the faulty bit.
The case fails without the random start, which shows that it reads the
result and does not pass on an unknown one::

    CASE mask_off  fault mask  expected 001 got 00x  14870 cycles  3072 fault events  FAIL

=================  ======================================  ========  =====
Case               Fault                                   Expected  Got
=================  ======================================  ========  =====
``none_random``    none, random start                      000       000
``mask_off``       hit store, mask bit 3 at 0, port A      001       001
``mask_off_high``  hit store, mask bit 27 at 0, port B     001       001
``mask_off_odd``   odd bank, mask bit 9 at 0, port B       100       100
(no random start)  hit store, mask bit 3 at 0, port A      001       00x
=================  ======================================  ========  =====

Not checked
-----------

Faults in the address decoder, read-port faults that differ by port, coupling
faults between words that are not neighbours, and faults in more than one
macro at a time.
