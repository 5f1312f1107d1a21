quad_10 and top_10: release 1.1
===============================

Release 1.1 adds the spare cells to both layouts (``spares_09.rst``), so both
levels were built again from a clean clone and signed off under the release
bars. The partition's synthesis and its layout are those of quad_09: its
views came out byte for byte equal to the committed ones. The top is top_10,
the build with the row of spare groups along the channel.

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone at a38e638, on
four threads for each flow and eight for sign-off. It built both levels and
the hand-off in about 10 minutes, and the partition's whole sign-off run then
passed every check but ``record``, because ``runs/signoff.csv`` still held
release 1.0's figures::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 6.1517e+05, recorded as 5.9865e+05 (within 1.2e+04)
            fail power_mw: 19.417, recorded as 19.96 (within 0.399)

``make`` stops at the first failure, so the top's run and the project's own
checks were started by hand on the same build, in a second clone at the
commit that renewed the record and the top's views. The partition's second
whole run passed. The top's first whole run went beside it and failed
``levels`` and ``lvs``, which ask for a passing run of the partition on its
GDS, and ``record``. Its figures went into the record, with the core's power
as the top's own 8.00 mW and the four partitions' 19.42 mW each, which is how
sign-off counts it once the partition has passed (a ``--only power`` run read
85.669 mW). The top's second whole run followed::

    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rrf_top: 32 passed; not applicable: frozen, faults

The ``record`` check of both second runs found every main figure within 2%
of the renewed ``runs/signoff.csv``, and ``rebuilt`` found the committed
views equal to the ones that the clean clone's hand-off wrote. The release
bars left nothing open, so ``signoff/pending`` stays empty.

Project checks
--------------

The project's own checks ran by hand on the same build, at the commit that
holds this record's figures, since ``make signoff`` had stopped before them:

================================  ==============================================
check                             result
================================  ==============================================
scan shift                        11 and 54 chains passed
unknown values (xcheck)           6 of 6 passed
top floorplan and scan            passed; 10 chains of up to 453 flops, the
                                  spare flops left out
BIST fault injection              13 cases passed
flat timing, both levels          setup +0.894 ns (func, slow), hold +0.061 ns
                                  (fast), no negative slack in any mode
insertion delay                   2.79 ns at most (limit 5.1)
SRAM setup slack                  0.894 ns at least (limit 0.6)
hand-off read-back                0 failures, output hold +0.102 ns at fast
stand-alone SDC against sign-off  18 sessions within 1.9 ps
port ranges                       1,374 checks passed up to a ``clk``
                                  transition of 0.5 ns
ATPG and replay                   926 and 1,508 patterns replayed, 0 failed
fault comparison with the replay  110 of 111 and 84 of 85 as predicted; the
                                  miss is the listed ``test_mode`` buffer
                                  (``scan_atpg.rst``), so both targets fail
metal-only trial                  frozen passed, 4 nets rerouted, 40 s
stricter antenna deck             nothing on the merged top
                                  (``antenna_strict_10.rst``)
================================  ==============================================

The ATPG ran on the random patterns of this build into a folder of its own,
beside the sign-off runs, and its files were then copied into the
hand-off, whose manifest was written again (46 files). A whole ``make
handoff`` at the final commit would run the same ATPG, which rewrote its
files byte for byte in ``scan_atpg.rst``.

Figures
-------

=====================================  ====================  ====================
Figure                                 release 1.0           release 1.1
                                       (quad_08, top_08)     (quad_10, top_10)
=====================================  ====================  ====================
placed cells, partition / top          33,578 / 19,612       34,821 / 20,312
standard-cell area, partition / top    598,649 / 443,604     615,174 / 451,033
                                       um2                   um2
partition utilization, floorplan       51.9%                 52.8%
setup slack, partition, worst          +0.395 ns             +0.327 ns
setup slack, partition, func           +0.957 ns             +0.901 ns
hold slack, partition                  +0.063 ns             +0.062 ns
setup slack, top, worst                +1.227 ns             +0.991 ns
setup slack, top, func                 +1.423 ns             +1.152 ns
hold slack, top                        +0.107 ns             +0.102 ns
IR drop, partition / top               0.128% / 0.181%       0.126% / 0.118%
power, partition / core                19.96 / 88.08 mW      19.42 / 85.67 mW
stuck-at test coverage                 not measured          100% / 100%
=====================================  ====================  ====================

The worst setup slack of both levels is the recovery of the reset tree in
shift mode, as in release 1.0.

Not run
-------

- The first clean clone's ``make signoff`` stopped at the partition's
  ``record`` check, as it must while the record holds the figures of another
  layout, and the rest ran by hand on that build as described above.
- A second clean clone at 046c403 then ran
  ``make signoff SIGNOFF_ARGS=--release JOBS=12`` in one command, in 4,250 s:
  ``SIGNOFF PASS rrf_quad: 31 passed`` and ``SIGNOFF PASS rrf_top: 32
  passed``, both record checks within 2%, flat timing, read-back, the
  stand-alone SDC check, BIST faults and both replays (926 and 1,508
  patterns) passing, and its ATPG files byte for byte equal to the first
  build's.
- The landing checks ran in a fresh clone with an empty HOME at d9b72db and
  passed 10 of 10 steps in 11 minutes; the commits after it change only
  documents.
