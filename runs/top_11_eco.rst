top_11: release 1.2's change in metal only
==========================================

Release 1.2 sets ``ring_data[28]`` (``more``) on the last record of an event
that the sorter cut at eight kept rings while a partition list still held a
candidate, and makes ``ID`` [7:0] read 0x02 (specification, *Changes after
the freeze*). The change is made on release 1.1's top as a change after masks
would be: the base layers stay as they are, and spare gates of the spine are
wired in by metal and vias. The partition is not changed. top_11 is that
layout, an ECO of top_10 on quad_10.

Base
----

The top's layout stages build release 1.1's top from release 1.1's package
and sorter, which ``rtl/release_1_1`` keeps and
``designs/rrf_top_release_1_1.json`` lists. Synthesis writes the same netlist
from them as from release 1.1's ``rtl/`` (same checksum), and the partition's
synthesis writes release 1.1's netlist with release 1.2's package, whose
changes it does not use. ``make base-check`` compares the rebuilt layouts
with the checksums of release 1.1's two clean rebuilds
(``runs/release_1_1_layouts.txt``): the DEF byte for byte, and the GDS with
the dates that the stream writer stamps into its headers cleared. A copy of
the top's DEF with one changed byte, and one of its GDS with one changed
coordinate, each fail it.

Resynthesis
-----------

Release 1.2's sources were synthesized beside release 1.1's before the ECO
was written (the ``resynth`` stage, which sign-off's ``equiv`` reads):

==================  ===========  ===========
figure              release 1.1  release 1.2
==================  ===========  ===========
cells               12,986       12,890
registers           4,531        4,531
clock gates         532          532
==================  ===========  ===========

The change needs no register. Release 1.1's netlist already holds
``outgoing[28]``, ``pending[28]``, ``skid[28]`` and ``ring_data[28]``, which
synthesis kept because their power-up value is unknown, and which carry the
reserved bit, 0 after the first record, to the port. The new function is the
next state of ``outgoing[28]`` on the last record of a cut event, a 4-input
OR of the four list comparisons, and two constant bits of the ID read. The
mapper's other 96 cells of difference come from restructuring elsewhere, not
from the change.

Mapping
-------

The change was mapped by hand from the RTL difference onto release 1.1's
netlist. The nets that it needs were traced there and their function checked
by evaluating their cones (the ID decode ``_03892_`` is exactly
``reg_addr == 0``):

==========================  ==================================================
net                         function
==========================  ==================================================
``_05562_`` ... ``_05576_``  ``list_pointer[q] != list_length[q]``, the D pins of
                            ``head_valid[3:0]``
``_00872_``                 low on the take of the last record of an event cut
                            at eight (``S_EMIT``, record taken, eight kept)
``_06016_``                 release 1.1's next state of ``outgoing[28]``
``_03892_``                 ``reg_addr == REG_ID``
``net7625``                 the read strobe of the register port
``_03905_``, ``_03924_``    release 1.1's next state of ``reg_rdata[1:0]``
==========================  ==================================================

``flow/top/eco.tcl`` checks each of these nets by its driver, takes for each
gate the free spare of its master nearest the pins that it joins, and wires:

===================  ==============  ======================================
spare                master          function
===================  ==============  ======================================
``spare_13_nor0``    nor2            lists 0 and 1 both empty
``spare_29_nor0``    nor2            lists 2 and 3 both empty
``spare_13_nand0``   nand2           a candidate is left (``candidates_left``)
``spare_11_mux0``    mux2            ``outgoing[28]`` takes it on the last
                                     record of a cut event
``spare_03_mux0``    mux2            ID bit 0 cleared (A1 stays on its tie)
``spare_01_mux0``    mux2            ID bit 1 set from the read strobe
===================  ==============  ======================================

No spare flop is used, so the scan chains are unchanged. The script starts an
incremental global route, moves the pins, destroys the wires of every net
whose pins changed (21, with the spares' tie nets and six new nets), ends the
incremental route and runs the detailed router, which routes only what has no
wire and clears its own violations. It then checks that every net is routed
and that ``check_antennas`` finds nothing, and writes the eco variant's filled
database, on which the stock final report and GDS steps run. The script takes
2 s.

Judged by sign-off
------------------

``signoff/rrf_top.toml`` names the eco layout as the top's final layout,
release 1.2's resynthesized sources as its synthesized netlist, and holds
``base_layers``, ``pins`` and ``outline`` frozen against the rebuilt base
DEF. The partition was signed off again first, because its sources (the
package) changed, and its figures came out equal to release 1.1's. Both
whole runs under the release bars::

    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  drc          3 of 3 items passed, 591 s
    PASS  lvs          10 of 10 items passed, 544 s
    PASS  antenna      1 of 1 items passed, 118 s
    SIGNOFF PASS rrf_top: 33 passed; not applicable: faults

==========================  ======
frozen figure               value
==========================  ======
cells_added                 0
cells_removed               0
cells_resized               0
cells_moved                 0
nets_rerouted               22
==========================  ======

The 22 nets are the 21 whose pins changed and ``u_sorter.pending[3]``, a
neighbour that the detailed router moved to clear a spacing violation of
its first pass. The abstract of the top is release 1.1's, byte for byte.

Release run from a clean clone
------------------------------

``make signoff SIGNOFF_ARGS=--release JOBS=8`` ran in a clean clone at
a92585c and ended with exit 0 after 6,194 s. It rebuilt both levels from
scratch (release 1.1's layouts, then the eco stage), and ``make base-check``
found them equal to release 1.1's::

    pass  quad_def a73b9794ccc1c15ff5f111e71947c202 (release 1.1 a73b9794ccc1c15ff5f111e71947c202)
    pass  quad_gds b71680314207a7d6d2a0cb05313b08c3 (release 1.1 b71680314207a7d6d2a0cb05313b08c3)
    pass  top_def c8a150cc3180579fa3f18feaf81b9043 (release 1.1 c8a150cc3180579fa3f18feaf81b9043)
    pass  top_gds b1f870f8bfc55695f52c1258d53cf209 (release 1.1 b1f870f8bfc55695f52c1258d53cf209)
    base-check: 4 of 4 equal to release 1.1
    SIGNOFF PASS rrf_quad: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rrf_top: 33 passed; not applicable: faults

The eco layout came out the same as in the working build (DEF md5
29f2e49a8e618b8f5122535f1fcb7deb, GDS 09cc78e06b0eed3144d27207f3eff6c8 with
its dates cleared), and so did the hand-off's views, pattern files and LVS
netlists. Both record checks passed, and the figures of both runs equal
``runs/signoff.csv`` to 0.1%. The project's checks in the same command:

================================  ==============================================
check                             result
================================  ==============================================
base layouts, pins                4 of 4 checksums equal; 103 and 257 pins as
                                  in the pin files
GDS cells against LVS netlists    equal at both levels
scan shift                        11 and 54 chains passed
unknown values (xcheck)           6 of 6 passed
flat timing, both levels          setup +0.894 ns (func, slow), hold +0.061 ns
                                  (fast), no negative slack in any mode
insertion delay                   2.79 ns at most (limit 5.1)
SRAM setup slack                  0.894 ns at least (limit 0.6)
slack at the fix                  the table below
hand-off read-back                0 failures
stand-alone SDC against sign-off  18 sessions, 0 failures
BIST fault injection              every case passed
scan replay                       926 and 1,466 patterns passed
================================  ==============================================

``make views-arcs`` (worst 2.5 ps), ``make port-ranges`` (0 failures, the
first at a ``clk`` transition of 0.62 ns) and the fault comparison ran by
hand on the working build, whose layouts and hand-off are the same.

Slack at the fix
----------------

``make -f flow/top/top.mk top-eco-timing``, func mode, on the parasitics of
the final report, which are extracted as sign-off extracts them:

====================================  ================  ================
endpoint                              slow setup/hold   fast setup/hold
====================================  ================  ================
``u_sorter.outgoing[28]`` D           +4.373 / +0.830   +6.932 / +0.300
``u_sorter.skid[28]`` D               +5.956 / +0.652   +7.422 / +0.230
``u_sorter.ring_data[28]`` D          +5.747 / +0.626   +7.354 / +0.211
``ring_data[28]`` port                +3.143 / +1.506   +4.268 / +0.540
``u_regs.reg_rdata[0]`` D             +1.122 / +0.857   +2.900 / +0.301
``u_regs.reg_rdata[1]`` D             +1.113 / +0.868   +2.896 / +0.303
``reg_rdata[0]`` port                 +3.124 / +0.767   +3.701 / +0.266
``reg_rdata[1]`` port                 +3.139 / +0.747   +3.718 / +0.249
====================================  ================  ================

The ``ID`` read is now the worst setup path of func mode at the top
(``reg_addr[5]`` to ``reg_rdata[1]``, +1.113 ns against +1.152 ns before),
because the spare mux adds its delay and a wire to the nearest group. The top's
worst setup stays the shift-mode recovery of the reset tree, +0.989 ns
against +0.991 ns.

Scan and spares
---------------

No spare flop is used, so the chains, their lengths and lists are those of
release 1.1. The fault model treats the six wired spares as logic. On the
eco netlist, ``make atpg`` needs 1,466 patterns for the top (1,508 before),
and the test coverage is 98.82% counted with memory-blocked faults in the
denominator, 100% without them, and the fault coverage 91.22%
(``runs/scan_atpg.rst``). ``make handoff`` writes the patterns from the eco
netlist, and the replay bench passes them on it. The spare list of the top
names the six cells in use, and 53 of its 58 groups stay whole (29 of the
spine's 34).

Not checked
-----------

The change was not simulated at gate level on its own beyond sign-off's
gate-level runs of the bench, which include the more run. The stricter
antenna deck was run on release 1.1's merged GDS, not on the eco GDS, whose
new wires sign-off's ``antenna`` check and the router's own check pass.
