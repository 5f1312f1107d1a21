scan_shift: chain flush on the layout netlists and the RTL unknown-value check
==============================================================================

Sign-off does not trace the scan chains, so we flush them in the simulator on
the layout netlists. The bench holds ``test_mode`` and ``scan_en`` at 1 and
pushes a separate pseudo-random stream into every ``scan_in`` bit at once, for
the longest chain plus 64 edges at 40 ns. Each ``scan_out`` bit must then show
its stream delayed by exactly its chain's length, with no unknown bit. The
lengths come from the partition's scan map and, for the top's own chains,
from the stitch lines of the top's placement log. The simulator runs four-state
with the kit's cell models, timing paths off and the memory's functional
model. The partition has 11 chains of 447 and 448 flops (4,923 in all).

::

    make -f tools/scan.mk scan-shift-quad          # routed partition
    make -f tools/scan.mk scan-shift-quad-placed   # placed partition
    make -f tools/scan.mk scan-shift-top           # routed top with the partition's netlist
    make -f tools/scan.mk xcheck                   # RTL unknown-value check

Results
-------

==========================================  ===================  ====================  ======
Run                                         Netlist              Result                Time
==========================================  ===================  ====================  ======
``scan-shift-quad``                         routed partition     11 passed, 0 failed   1.1 s
``scan-shift-quad-placed``                  placed partition     11 passed, 0 failed   0.8 s
``scan-shift-top``                          routed top           stops, see below      0.9 s
top, bench sized to 7 + 4 x 10 chains       routed top           45 passed, 2 failed   3.6 s
the same, clock gates' SCE on ``scan_en``   copy of the top      47 passed, 0 failed   3.6 s
``xcheck``                                  RTL                  6 passed, 0 failed    0.7 s
==========================================  ===================  ====================  ======

The routed partition carries its clock tree and hold buffers, and the shift
still came out exactly at each chain's length. A race between tree branches in
a zero-delay run would show here as a chain one flop short.

The unknown-value check starts the top from an unknown state with every input
driven, asserts ``rst_n`` with the clock stopped, then runs the clearing pass
(``hit_ready`` rose 517 cycles after release), register accesses, five
events, a BIST run with one event in flight and one event after it, 12,051
cycles in all. Most of the 3,362 register accesses are ``STATUS`` polls
during the BIST run. ``hit_ready``, ``ring_valid`` and ``reg_ack`` were known at all
12,051 edges, ``ring_data`` at its 9 valid edges and ``reg_rdata`` at its 3,362
acknowledged ones, and all 7 events closed.

Top scan
--------

The routed top on hand was built from the earlier partition view with ten
chains, so it has 47 scan ports against the 51 of the package, and the bench
stops at once::

    FATAL: tb/scan_shift_top_tb.sv:83: the netlist has 47 scan chains, the package 51

To see what else it holds, we ran a copy of the bench with its counts set to
that netlist (7 top chains and 4 x 10 partition chains of 492 and 493). All 40
partition chains passed through the top, and two of the top's own failed::

    chain 2 (top 2): length 609, 65 bits checked, 65 wrong, FAIL
    chain 3 (top 3): length 609, 65 bits checked, 65 wrong, FAIL
    45 passed, 2 failed

Both chains pass through ``u_regs.threshold``, whose eight flops are clocked
by a clock gate that synthesis inferred (``clockgate$_1``). Its SCE is tied
low, as are those of the other four inferred gates, which clock
``u_sorter.skid``. The partition's scan swap moves every such SCE to
``scan_en``, but the top's swap only rebuilds the flops. In shift the
threshold register is never written, so its gate stays closed and its flops
hold their unknown start value. The skid's gates happened to be open in this
run, because their enable follows the function's state. With the five SCE pins
moved to ``scan_en`` in a copy of the netlist, all 47 chains passed. The top's
scan swap must do the same before its netlist can pass.

The top's own chains are 609 flops long, over the 500 that *Muscatel-RRF
integration notes* (Scan) allows.

Bad inputs
----------

Each check was run once on an input spoiled in a copy, and each failed.

==============================================  ======================================================  ======
Input                                           Result                                                  Exit
==============================================  ======================================================  ======
map with the last flop of chain 4 taken out     chain 4: 33 of 67 bits wrong, 10 passed, 1 failed       1
netlist with one SCD left open (chain 7,        chain 7: ``scan_out`` unknown at all 65 bits,           1
position 200, ``u_cluster.count_line[237]``)    10 passed, 1 failed
routed partition from before the 11-chain RTL   stops at elaboration, ``rrf_quad has no port``          1
                                                ``triplet_issued``
RTL with the reset of ``state`` taken out of    ``ring_valid`` unknown at cycle 8, ``reg_rdata`` at     1
the sorter                                      3 edges, 6 of 7 events closed, 3 passed, 3 failed
==============================================  ======================================================  ======

Not checked
-----------

The 51-chain top has not been run, since its netlist did not exist yet. The
target reads ``build/top/results/ihp-sg13g2/top/base/6_final.v`` with the
partition netlist the top was built with, and takes the partition's scan map
from ``build/quad/views`` unless the top's copy of the views holds one. Only
shift is simulated, not capture, and the map's flop order is not compared with
the netlist, only its lengths. The scan_capture run covers both. The RTL check follows the language's handling of
unknown conditions, which takes the else branch, so it can miss an unknown
that a gate-level run would show.
