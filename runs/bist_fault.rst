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
coupling   a 0-to-1 write of a bit in word i sets the same bit in word i+1
mask       write mask bit 0 is stuck at 1 on both ports, so bit 0 is always written
=========  =====================================================================

The fault goes into the one instance whose hierarchical name equals the
``+fault_macro`` plusarg, so the same model stands for all three macros. The
expected value follows the specification. A fault in macro m must set fail bit m
(0 hit store, 1 even vote bank, 2 odd vote bank), and a run without a fault
must give 000. The simulator runs four-state with the RTL of the partition and
the behavioral clock gate, each case as a separate run::

    make -f tools/bist.mk bist-fault

Results
-------

======================  ==================================  ========  ======  ======
Case                    Fault                               Expected  Got     Result
======================  ==================================  ========  ======  ======
``none``                none                                000       000     pass
``stuck_hit``           hit store, word 100 bit 5 at 1      001       001     pass
``stuck_even``          even bank, word 311 bit 17 at 0     010       010     pass
``stuck_odd``           odd bank, word 0 bit 31 at 1        100       100     pass
``coupling``            hit store, word 100 bit 5 to 101    001       000     fail
``mask``                hit store, mask bit 0 stuck at 1    001       000     fail
======================  ==================================  ========  ======  ======

Each run takes 6,682 cycles from ``bist_start`` to ``bist_done`` and about
0.6 s. The lines printed by the target::

    CASE none  fault none  expected 000 got 000  6682 cycles  0 fault events  PASS
    CASE stuck_hit  fault stuck  expected 001 got 001  6682 cycles  6 fault events  PASS
    CASE stuck_even  fault stuck  expected 010 got 010  6682 cycles  4 fault events  PASS
    CASE stuck_odd  fault stuck  expected 100 got 100  6682 cycles  6 fault events  PASS
    CASE coupling  fault coupling  expected 001 got 000  6682 cycles  4 fault events  FAIL
    CASE mask  fault mask  expected 001 got 000  6682 cycles  0 fault events  FAIL

Fault events count how often the model's fault acted: reads of the stuck bit
against a different stored value, coupled writes into the victim word, and
writes with mask bit 0 low.

Caught and missed
-----------------

A stuck-at bit is reported in each of the three macros, at the first and at a
middle address, stuck at 0 and at 1, so the compare pipeline and the fail bit
map are right.

The coupling fault escapes, as the design review's second reading predicts
(case S3). The fault acts four times, in the two 0-to-1 elements of each port
direction, but the engine reads word 101 at the same edge at which it writes
word 100, and writes word 101 to 1 one cycle later, so the coupled bit is never
read. The ascending element would catch it if each word got its read and write
before the next word's read.

The stuck mask bit escapes too (case S4). The engine ties every BIST mask bit
high, so a mask bit stuck at 1 never acts (0 fault events), while the hit store
writes half words in use, and every write of the upper half would then also
write bit 0 of the lower half.

Both failing runs stay in the target as listed misses until the BIST is changed.
The RTL is frozen, so neither fix is tried here. Not checked: faults in the
address decoder, read-port faults that differ by port, and faults in more than
one macro at a time.
