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

filled in from the release run
