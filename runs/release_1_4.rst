release_1_4: release 1.4 from a clean clone
===========================================

Release 1.4 keeps release 1.1's partition layout (quad_10) and lays the top
out again from its RTL (top_12), with the two mended faults of the top and
``ID`` 0x03. It was run in one command in a fresh clone of commit 5b0f60a,
with ``build/`` empty::

    make signoff SIGNOFF_ARGS=--release JOBS=8

The run took 129 minutes (06:48 to 08:57 UTC), with the proof runs
below in another checkout on the same machine. It rebuilt both layouts
(``base-check: 2 of 2 equal to release 1.1`` for the partition, the pins of
both levels equal to the pin files), wrote the hand-off and ran both levels'
sign-off and every project check. The top's final DEF equals byte for byte
the one of the build that gave ``runs/signoff.csv``, and its merged GDS the
same with the stream's dates cleared.

Sign-off
--------

::

    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL rrf_top (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

The partition is signed off under the release bars. At the top every check
passed but ``goals``, whose two throughput goals are the listed misses of
``signoff/pending`` (6.07 Mhits/s against 232 and 85.02 M triplets/s against
464, ``runs/throughput_sustained.rst``). The release bars admit no open item,
so the top ends SIGNOFF FAIL and is not signed off. Its record check passed
(20 of 20 within 2%), as did ``levels`` on the partition's passing run.
Sign-off's own mutant draw caught 29 of 30 and 17 of 20 at the partition
and 28 of 30 and 17 of 20 at the top, with the survivors of release 1.3's
draws, each answered by a proof. The bench's twelve runs took 13.2 s at the
partition. The make target ended with ``signoff: failed: sign-off rrf_top;readback``.

Project checks
--------------

============================  ==================================================================
Check                         Result
============================  ==================================================================
base layouts, pins            the partition 2 of 2 equal to release 1.1, both levels' pins equal
scan shift and unknown value  11 partition chains and 54 top chains, 6 of 6 four-state cases
flat timing                   setup +0.894 ns (func, slow), +0.738 ns (shift), hold +0.043 ns (fast)
insertion delay               2.961 ns to any flop or SRAM clock pin (limit 5.1)
SRAM slack                    0.894 ns at the hit RAM's read (limit 0.6)
floorplan and scan            every item passed, 10 top chains of at most 453 flops, 58 spare groups
read-back                     failed: no mean insertion for the fast corner (see below)
hand-off SDC                  18 sessions within 5 ps of sign-off
BIST fault injection          13 of 13 cases, 14,870 cycles in that bench
scan replay                   926 and 1,519 patterns, none failed
device-level LVS              both levels match, the partition in 7.6 min, the top in 13.9 min
LVS on faulty netlists        4 of 4 faulty netlists fail
============================  ==================================================================

The read-back failed because the flat timing at fast listed no path from a
clocked input port into a register, whose launch latency it takes as the
fast corner's mean insertion. Commit e346208 makes the flat timing always
list such a path and the read-back take the latency only from clocked ports.
With it, ``make -f flow/top/top.mk top-flat-timing`` and ``make readback``
ran again on this run's build after the run (exit 0 and ``PASS hand-off readback: 0 failures``, the fast corner's mean insertion 1.092 ns from the ``reg_req`` path).

Proofs on release 1.4's sources
-------------------------------

``make mutant-proofs`` ran first with the proof scripts of release 1.3, whose
edits name lines of release 1.3's sources. It stopped on four sorter cases
and some control cases, because the BIST request's wiring moved lines of
``rrf_top.sv`` (181 to 184) and ``rrf_bist_ctrl.sv``. Commit 42435db lets the
edit tool map such a line through a diff against release 1.3's commit, and the
second run (07:39 to 08:14 UTC, three proofs at a time, beside this release
run) proved all 63 proofs and passed the BIST fault runs, exit 0.
