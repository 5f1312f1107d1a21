lvs_netlists: netlists for LVS in the hand-off
==============================================

The hand-off's netlists ``rrf_top.v`` and ``rrf_quad.v`` are copies of the
flow's ``6_final.v``. That writer leaves out every cell without a logic
function and writes no supply pins, so the netlists hold none of the antenna
diodes, fill cells or supply connections of the layout. The chip's LVS
extracts the block's GDS and compares it with the netlist it is handed, and
would find diodes in the layout that the netlist lacks.

``make handoff`` now writes a second netlist of each level for LVS beside the
logical one, from the same routed DEF (``scripts/lvs_netlist.py``, which runs
``scripts/lvs_netlist.tcl`` in OpenROAD): ``rrf_quad_lvs.v`` and
``rrf_top_lvs.v`` with ``VDD`` and ``VSS`` on every instance
(``write_verilog -include_pwr_gnd``), and ``rrf_quad_lvs.cdl`` and
``rrf_top_lvs.cdl`` for a deck that reads SPICE (``write_cdl`` with the kit's
CDL for the pin order). The top's files hold the partition's module and
subcircuit too. The manifest's header says which netlist is which.

Which cells go in is read from the kit's CDL: a cell whose subcircuit holds
a device goes in, and the others are left out. In the kit, the four fill
cells have empty subcircuits, the antenna diode ``sg13g2_antennanp`` holds
two diodes, and both decap cells hold MOS capacitors. The kit has no tap
cell. The LEF classes decap cells as spacers, as it does fill, and
``write_cdl`` leaves out spacers unless told otherwise, so the script removes
the device-less cells from the database itself and then writes every
remaining cell.

Counts
------

Cells of the routed DEF and of the GDS of release 1.1 (quad_10, top_10, on a
copy of that build), as ``make lvs-cells`` printed them. The top's column
counts the top level alone, and its GDS holds the partition's cells once
more in the merged ``rrf_quad`` cell.

===================  ==========  =======  ==============
Cells                Partition   Top      In LVS netlist
===================  ==========  =======  ==============
logic                34,814      19,916   yes
SRAM / partition     3           4        yes
antenna diodes       7           396      yes
decap                0           0        yes
tap                  0           0        (none in kit)
fill                 78,072      36,940   no
all placed           112,896     57,256
===================  ==========  =======  ==============

The logical netlists hold 34,817 and 19,920 instances, the LVS netlists
34,824 and 20,316, the difference being exactly the diodes. The README and
the earlier record of the hand-off's constraints give 401 diodes at the top
and 8 in a partition. The DEF and the GDS hold 396 and 7, and so do the
SPEF reader's warnings in the release's check of the hand-off constraints
(396 and 7 distinct instances not found). We did not find where 401 and 8
came from.

Cell check
----------

``make lvs-cells`` reads each GDS with KLayout's Python module. The flow's
GDS writer puts each instance's name into property 1, so every placed cell
is named, and only vias are not. The check holds every named cell equal to
the DEF's component in master and placement (orientation and origin), and
every one whose master holds devices equal to an instance of both LVS
netlists in name and master, with every supply pin on ``VDD`` or ``VSS``.
The GDS must also be the delivered copy byte for byte. At the top it checks
the top cell against the top's DEF and the merged ``rrf_quad`` cell against
the partition's DEF and the partition's part of the top netlist::

    lvs_cells: rrf_quad: 112896 named instances in the GDS: logic 34814  macro 3  diode 7  decap 0  tap 0  fill 78072; 284599 unnamed vias
    lvs_cells: PASS rrf_quad: GDS rrf_quad.gds against rrf_quad_lvs.cdl and .v, 0 failures, 5.0 s
    lvs_cells: rrf_top: 57256 named instances in the GDS: logic 19916  macro 4  diode 396  decap 0  tap 0  fill 36940; 178397 unnamed vias
    lvs_cells: rrf_quad: 112896 named instances in the GDS: logic 34814  macro 3  diode 7  decap 0  tap 0  fill 78072; 284599 unnamed vias
    lvs_cells: PASS rrf_top: GDS 6_final.gds against rrf_top_lvs.cdl and .v, 0 failures, 6.1 s

Writing the four netlists took 6 s and the check 11 s. ``make
lvs-cells-faults`` runs the check on faulty copies, and each failed with
its own message::

    diode removed from the CDL         rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 instances in GDS only: ANTENNA_1 (sg13g2_antennanp)
    diode removed from the Verilog     rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 instances in GDS only: ANTENNA_1 (sg13g2_antennanp)
    master swapped in the CDL          rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 instances with another master in CDL netlist than in GDS: _23373_ (sg13g2_nand2_1 / sg13g2_nand2_2)
    master swapped in the Verilog      rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 instances with another master in Verilog netlist than in GDS: _23373_ (sg13g2_nand2_1 / sg13g2_nand2_2)
    supply pins crossed in the CDL     rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 instances of the CDL netlist with a supply pin off VDD or VSS: _23373_ {'VDD': 'VSS', 'VSS': 'VDD'}
    diode removed from the top's CDL   rrf_top   exit 1  expected failure yes  lvs_cells: rrf_top: 1 instances in GDS only: antenna_u_quad_ne_bist_done_0 (sg13g2_antennanp)
    cell moved in the GDS              rrf_quad  exit 1  expected failure yes  lvs_cells: rrf_quad: 1 GDS instances placed other than in the DEF: _23373_ (m90 860640,646380)
    7 of 7 faulty copies failed as expected

A hand-off GDS other than the one named (the top's in place of the
partition's) failed as well.

Device-level LVS
----------------

``make lvs-quad`` runs the kit's KLayout LVS deck (``run_lvs.py`` under
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs``, deep mode, default
options) on the partition's GDS against ``rrf_quad_lvs.cdl``, with the kit's
CDL of the cells and of the SRAM. The stock flow's ``make lvs`` is not used,
because it fails as installed. Two traps of the kit's script are handled by
``scripts/lvs_device.py``: KLayout's SPICE reader cuts an unquoted include
path at its first dash (``ihp-sg13g2``), so every path is quoted, and the
script's summary reads ``Status PASS`` even where KLayout stopped on an
error, so only the deck's own line of a match passes.

On the release 1.1 partition the deck ran to its end and found the netlists
not matching, after 77 min on one core (1.6 GB)::

    ERROR : Netlists don't match
    LVS Total Run time 4574.898549 seconds

Of its 85 circuit pairs, 81 match, among them every standard cell of the
partition and the antenna diode. Two cells inside the kit's SRAM,
``RSC_IHPSG13_CDLYX1_DUMMY`` and ``RSC_IHPSG13_DFPQD_MSAFFX2P``, do not
match their subcircuits in the kit's SRAM CDL, so the deck skips the SRAM
and with it ``rrf_quad`` itself. The partition's own wiring was therefore
never compared, and the run neither passes nor fails the hand-off netlist.
The fault lies in the kit itself: the same deck on the kit's GDS of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` alone, against the kit's CDL of it, fails
in 1 min with exactly these two cells unmatched. We change neither.
``scripts/lvs_device.py`` gave that SRAM run as::

    lvs_device: FAIL RM_IHPSG13_2P_512x32_c2_bm_bist: netlists don't match, 1.0 min, 0.8 GB at most

and a run that KLayout stopped on an error (the SRAM's CDL read twice) as a
failure without a verdict. The kit's own summary had read ``PASS`` for a
first partition run that stopped on an unquoted include path. The partition
runs above were made by hand, before the script was written, with the
script's options and a netlist equal to ``rrf_quad_lvs.cdl`` but for its
header line; ``make lvs-quad`` itself was not run to its end. The run spends about 65 of its 77 min in a netlist purge that the deck
makes after its RF MOS mapping. A second run with that one line taken out
of a run-time copy of the deck (and ``--no_simplify --combine_devices
--top_lvl_pins``) took 11 min and stopped at the SRAM in the same way, there
with six of its cells unmatched.

The top, with four partitions merged, holds the same SRAM twelve times and
would stop at the same cells. A run of it (with the options of the second
run, on the stock deck) was in the same purge after 26 min and was stopped
after 60 min without a result. The cell check above therefore stands in for a device-level
LVS at both levels, and ``make lvs-quad`` stays as a target that fails until
the kit's SRAM passes its own deck.

Not checked
-----------

The cell check compares cells, not wires: a net of the GDS that differs
from the netlist's is not seen by it. Sign-off's own LVS holds every pin and
port on its database net, and sign-off's routing check finds no open or
short, but neither compares the GDS with these netlists at the device level.
The device-level LVS compared every standard cell but not the partition's
wiring or the SRAM (above), and the top was not run to its end. The Verilog
LVS netlists were read only by the check, not by an LVS deck.
No decap cell is placed, so the rule for decaps was read from the kit's CDL
and not seen in a netlist.
