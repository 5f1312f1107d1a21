Muscatel-RRF integration notes
==============================

Muscatel-RRF is delivered as one hard block, ``rrf_top``, which the chip
places as a macro. It contains four placed instances of the hardened
partition ``rrf_quad`` in a 2 x 2 array, and between their columns a spine
that holds the distributor, the sorter, the register block and the BIST
controller. The block has one clock, one reset and one supply. It takes hits
on its west edge, gives ring records on its east edge and has a register port
on its south edge, with the behaviour described in *Muscatel-RRF interface*.
Every figure that can change with a new build is listed once under Figures
at the end, with the run it comes from.

Release 1.4 lays the top out again from its RTL, with ``ID`` revision 0x03
(*Muscatel-RRF interface*), and keeps release 1.1's partition. The abstract's
outline, pins and shapes are release 1.1's, and only its antenna figures
changed, so a chip floorplan and power grid built for release 1.1 take
release 1.4 unchanged. The chip's antenna repair must read the new abstract.

Placement
---------

The notes assume the block in R0. Its outline is a rectangle of about 3:2,
and its size follows from the partition's size. Every signal pin lies on the
west, east or south edge, and the north edge has none.

=====  =============================================  ======  ================================
Edge   Ports                                          Layer   Where
=====  =============================================  ======  ================================
west   ``hit_data``, ``hit_sop``, ``hit_eop``,        Metal3  mouth of the horizontal channel,
       ``hit_valid``, ``hit_ready``                           at mid-height
east   ``ring_data``, ``ring_valid``, ``ring_ready``  Metal3  mouth of the channel, at the
                                                              height of the hit pins
south  ``clk``, ``rst_n``, ``reg_*``, ``scan_en``,    Metal2  under the spine, near the middle
       ``test_mode``, ``scan_in``, ``scan_out``               of the edge
=====  =============================================  ======  ================================

The Metal2 pins are 0.20 x 0.72 um and the Metal3 pins 0.72 x 0.20 um, each
touching the outline. The 36 hit pins and the 34 ring pins each sit in a
narrow window at the mouth of the channel (under Figures), so the chip's
buses have to narrow down to it at the edge. The abstract gives the antenna
areas of every signal pin, so the chip's antenna repair can count the
block's side. The exceptions are ``reg_wdata`` [31:8], which no register
uses and which are left unconnected inside.

The pins are fixed from release 1.1 on. Both the block and its partitions
place every signal pin from a committed pin file written from release 1.1's
abstract, and a layout whose pins differ from that file fails the flow's pin
check, so a chip floorplan drawn on the LEF of release 1.1 holds for every
later release.

The abstract puts an obstruction over the whole outline on every layer from
Metal1 to TopMetal2, so chip signals and the chip's grid never cross the
block. Inside, signals are routed on Metal2 to TopMetal1, and TopMetal2 only
carries the supply straps. The block's rows stop 10.08 um inside the west and
east edges and 11.34 um inside the south and north edges, and that margin
holds only pins and strap ends. The block needs no halo for its own sake. The
chip's halo only has to leave room for its router to reach the pins and for
the supply connection at the west and east edges. As a reference, the top
places the partitions with a 2 um halo, and its router reaches their Metal2
and Metal3 pins with it.

The GDS contains no metal fill, so the chip's density fill has to treat the
block's area as its own.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. The
SRAMs' array supply is joined to ``VDD`` inside the partitions. Both nets are
pins made of horizontal TopMetal2 straps, 6.0 um wide at a pitch of 75.6 um,
with a gap of 4.0 um from each ``VDD`` strap up to its ``VSS`` strap. Every
strap runs the full width of the block and ends on the west and east edges.
The numbers of straps and the height of the lowest one are under Figures.

Because TopMetal2 is the top metal of the kit and the abstract blocks it, the
chip cannot strap over the block. Its grid meets the straps at their ends
instead. A ring around the block with its west and east sides on TopMetal1
can pick up every strap end with a short TopMetal2 stub and a via to the side
of the same net. The block's IR drop was checked with the supply applied at
both ends of every strap and nowhere else, so the chip must feed both ends.

Inside the block the TopMetal2 straps land on the partitions' TopMetal1
straps, which are the partitions' own supply pins, and on TopMetal1 straps in
the spine and the channels, which feed the Metal1 rails of the cell rows. In a
partition the TopMetal1 straps stand every 50 um, ``VDD`` and ``VSS`` in turn,
and Metal5 straps reach the SRAMs' Metal4 supply pins.

The static IR-drop limit is 3% of 1.2 V (36 mV). We split it as 2% inside a
partition and 1% in the top, counted from the strap ends. The chip's own drop
up to the strap ends comes on top of this and is the chip's budget. The
measured drop and the power at the workload are under Figures.

Clock
-----

The block has one clock, ``clk``, used on its rising edge. Every port belongs
to its domain, so a source on another clock must be synchronized before it
reaches the block.

=========  ==================  =========================================================
Mode       Clock               Pins
=========  ==================  =========================================================
function   116 MHz (8.62 ns)   ``scan_en`` = 0, ``test_mode`` = 0
BIST       116 MHz (8.62 ns)   as in function, started from the register port
scan       25 MHz (40 ns)      ``test_mode`` = 1, ``scan_en`` = 1 to shift and 0 to capture
=========  ==================  =========================================================

The block's clock tree reaches every flop and SRAM clock pin from the ``clk``
pin within the 5.1 ns insertion-delay limit, late-derated at the slow corner.
It brings the top's registers and the partitions' registers to nearly the
same arrival, and the port budgets below count from the mean arrival at the
block's registers. The chip should therefore balance the flops that talk to
the block against the block's registers, not against its ``clk`` pin. The
chip's clock then reaches the ``clk`` pin earlier than those flops by the
block's mean arrival. The maximum insertion, its split between the top and a
partition, and the mean arrivals are under Figures.

The Liberty views count every arc from the ``clk`` pin, with the block's
insertion included, and they give the insertion as the pin's minimum and
maximum clock-tree path. A chip timed with these views needs no extra latency
for the block.

Port timing
-----------

Every functional port is registered inside the block. The budgets are the
delays outside the block for setup, counted from the mean clock arrival at
the block's registers, and they hold in both directions of each handshake.
Hold is checked against a 0 ns minimum outside. The inside figure is what the
block keeps for itself, the 8.62 ns period less the outside delay and the
0.26 ns setup uncertainty.

==============================================  =======  =======  =====
Ports                                           Outside  Inside   Edge
==============================================  =======  =======  =====
``hit_data``, ``hit_sop``, ``hit_eop``,         3.9 ns   4.46 ns  west
``hit_valid``, ``hit_ready``
``ring_data``, ``ring_valid``, ``ring_ready``   3.4 ns   4.96 ns  east
``reg_req``, ``reg_we``, ``reg_addr``,          4.3 ns   4.06 ns  south
``reg_wdata``, ``reg_rdata``, ``reg_ack``
==============================================  =======  =======  =====

The constraints drive every input with a sg13g2_buf_4 and load every output
with 10 fF. The hold uncertainty is 0.05 ns, and cells and wires are derated
by 5% each way. The test pins (``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``) have the register port's 4.3 ns and are timed in the scan mode
at 40 ns. ``test_mode`` is static within a test. ``rst_n`` has no clocked
budget and is described under Reset.

Range of the budgets
~~~~~~~~~~~~~~~~~~~~

The budgets are met at the constraints' operating point, and over a range
around it. Read through the Liberty views, every port meets its budget at
every corner within these bounds:

================================  =================
Quantity, at the block's pin      Range
================================  =================
``clk`` transition                0 to 0.5 ns
input transition                  0 to 0.9 ns
output load                       0 to 0.2 pF
================================  =================

In release 1.4's views no port fails before its ``clk`` table ends
(under Figures), so the 0.5 ns bound keeps a wide margin. At the
constraints' own ``clk`` edge, every input meets its budget over the views'
whole tables and every output up to its pin's capacitance limit. The input
and load bounds above are where the shortest tables end, not where a check
fails. Note that the input transition tables of ``scan_in[40]`` and
``scan_in[41]`` in release 1.4's views end below the 0.9 ns above (0.865 to
0.893 ns, depending on the corner), so ``make port-ranges`` fails these two
ports until the views are written with longer tables.

The ranges hold the block's mean clock arrival at the value that sign-off
measures with the constraints' driver on ``clk``. A slower ``clk`` edge also
delays the block's own registers, by several tenths of a nanosecond over the
tables, which gives hold back, so the bounds are on the safe side.
``make port-ranges`` computes the limits of every port from the views and
fails where a port misses within the bounds above. The tables are bilinear,
so it finds each crossing exactly.

Reset
-----

``rst_n`` is active low. It may be asserted asynchronously, with the clock
running or stopped, and it stops everything at once. ``hit_ready``,
``ring_valid`` and ``reg_ack`` go to 0, events in flight are lost without a
record, the counters return to 0 and ``THRESHOLD`` to 8. The block
synchronizes the release itself, once at the top and once in each partition,
so the chip may release ``rst_n`` asynchronously too. After ``rst_n`` rises
the block comes up in this order:

=====================================  ===============================================
When                                   What the block does
=====================================  ===============================================
second edge after ``rst_n`` rises      the top and the partitions leave reset, the
                                       levels possibly one edge apart
third edge                             the register port serves requests
517th edge (518th with the levels      ``hit_ready`` rises after the clearing pass (512
one edge apart)                        cycles) and ``STATUS`` [3] reads 1, so a word
                                       offered from the start is taken at the next edge
=====================================  ===============================================

A hit word offered before ``hit_ready`` rises simply waits. Inside the block
``rst_n`` is bounded by 6.0 ns from the pin to the synchronizers (in scan, to
every flop's reset), with no removal or hold check against the clock.

In scan, ``test_mode`` = 1 bypasses the synchronizers, and ``rst_n`` acts on
every flop directly. The tester then changes ``rst_n`` only while the clock
is stopped.

Register port
-------------

The register port is a request and acknowledge handshake in the ``clk``
domain. A request is taken at an edge where ``reg_req`` is 1 and ``reg_ack`` is
0. ``reg_ack`` is then 1 for exactly the next cycle, with ``reg_rdata`` valid
for a read. The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` until it sees ``reg_ack``. An address outside the map reads 0
and ignores writes. The full map with reset values and counter rules is in
*Muscatel-RRF interface*, section Register port. These are the registers the
chip normally needs.

=======  ===============  ======  ======================================================
Address  Name             Access  Use
=======  ===============  ======  ======================================================
0x00     ``ID``           R       0x52524603 (revision 0x03 in [7:0]), a first check of
                                  the connection; releases 1.0 and 1.1 read 0x52524601,
                                  releases 1.2 and 1.3 0x52524602
0x01     ``CONTROL``      W       [0] write 1 to start BIST
0x02     ``THRESHOLD``    RW      [7:0] vote threshold, 8 after reset
0x03     ``STATUS``       R       [0] BIST running, [1] BIST done, [2] BIST failed,
                                  [3] block ready
0x04     ``BIST_FAIL``    R       [11:0] one fail bit per macro
0x05     ``EVENTS_IN``    R       the first of ten 32-bit counters, up to 0x0E
=======  ===============  ======  ======================================================

Memory BIST
-----------

BIST tests all twelve SRAMs at once, on the functional clock, with
``scan_en`` and ``test_mode`` at 0. It needs only the register port:

1. Write 1 to ``CONTROL``. A write while a run is on is ignored.
2. Poll ``STATUS`` until bit 1 reads 1. Bit 0 is 1 while the run is on.
3. Read ``BIST_FAIL``. A value of 0 passes all twelve macros, and
   ``STATUS`` [2] is 1 when any bit is set.

The hit input does not have to be stopped first. The block stops taking hits
at the next event boundary, finishes an event whose records are half sent,
and closes every event still inside it with one record flagged dropped. It
takes hits again once BIST and the clearing pass after it are over. A run
without events in flight takes a fixed number of cycles (under Figures), and
the limit is 25,000. An open event adds the time to finish it, so a test
program should poll with a time-out of 25,000 cycles plus its own traffic. The
memory contents are undefined afterwards, which the block handles itself.

``BIST_FAIL`` bit 3q + m belongs to partition q (0 ``u_quad_sw``,
1 ``u_quad_se``, 2 ``u_quad_nw``, 3 ``u_quad_ne``) and macro m (0 hit store,
1 even vote bank, 2 odd vote bank). The bits stay valid until the next start,
and reset clears them. *Muscatel-RRF BIST map*, section Macros and fail bits,
ties every bit to its macro instance in the routed layout.

Scan
----

The block has full scan with 54 chains, each inside one partition or the
top and at most 500 flops long. Bit i of ``scan_in`` feeds the chain that bit
i of ``scan_out`` ends.

==========  ==============
Bits        Chains of
==========  ==============
[9:0]       top
[20:10]     ``u_quad_sw``
[31:21]     ``u_quad_se``
[42:32]     ``u_quad_nw``
[53:43]     ``u_quad_ne``
==========  ==============

Chain c of partition q is on bit 10 + 11q + c. A test runs at 40 ns
throughout:

1. Set ``test_mode`` to 1 and hold ``rst_n`` at 1.
2. Set ``scan_en`` to 1 and shift for as many edges as the longest chain.
3. Set ``scan_en`` to 0 and give the capture edge.
4. Set ``scan_en`` to 1 again and shift the response out while the next
   pattern shifts in.

Every clock gate takes its test enable from ``scan_en``, so all flops shift,
and in the capture cycle the gates follow their functional enables. The
SRAMs and the two flops of each reset synchronizer are not in the chains. The
SRAMs are tested by BIST.

The chain lists give, for both levels, each chain's ports and its flops in
order, position 0 next to ``scan_in``. Each flop is named after its RTL
register bit, so ``u_regs.protocol_errors[23]$_DFF_PP0_`` is bit 23 of
``u_regs.protocol_errors``. A register that resets to 1 is built from the
kit's reset-to-0 scan flop holding its complement, so its chain carries the
bit inverted. These flops (names ending in ``$_DFF_PP1_`` or
``$_DFFE_PP1P_``) are marked ``inv`` in the polarity column of the chain
lists, and a pattern must load the complement of the RTL bit into them. The
counts are under Figures.

The scan patterns come with their expected responses: 32 random ones a level,
which the routed netlists of both levels pass against the RTL, followed by
deterministic ones for the stuck-at faults that the random ones leave.
They are delivered as one text file a level, in shift order, with the bits
driven on ``scan_in``, the primary inputs of the capture cycle and the bits
expected on ``scan_out``. The bits are the flops' own values, so the
inverted flops need no further handling. The read capture flops of the
SRAMs (64 a macro) are masked in the expected responses, because the macros'
outputs at the capture edge depend on reads made during the shift, which a
tester cannot control. Each file's header gives the format and the
procedure. Counted as a test team's ATPG counts it, with the faults that
only an SRAM or a masked read capture flop would show left in the
denominator as ATPG-untestable, the stuck-at test coverage of the delivered
files is 98.60 % for the partition and 98.82 % for the top, and the fault
coverage 91.27 % and 91.22 %, as *Muscatel-RRF specification*, section Scan
test coverage, gives it. The ``test_mode`` buffer faults count as possibly
detected, because the procedure has no reset ahead of the first load.

Delivered views
---------------

The chip integrates ``rrf_top``. The partition's views are delivered as well,
because the top's netlist instantiates ``rrf_quad`` and a flat timing or
simulation of the block needs both levels.

==================  ===========================================================================
View                Content
==================  ===========================================================================
GDS                 ``rrf_top`` with the four partitions and their SRAMs merged, and ``rrf_quad``
                    alone
LEF                 abstracts of ``rrf_top`` and ``rrf_quad``
Liberty             both levels at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                    (1.32 V, -40 C) corners
netlist             final Verilog of both levels (``rrf_top.v``, ``rrf_quad.v``), with the scan
                    chains, clock trees and buffers, for simulation and timing
LVS netlist         the same levels with every cell that holds devices and with supply pins, in
                    Verilog (``rrf_top_lvs.v``, ``rrf_quad_lvs.v``) and CDL (``rrf_top_lvs.cdl``,
                    ``rrf_quad_lvs.cdl``)
SPEF                parasitics of both levels for each corner, extracted as sign-off extracts them
SDC                 stand-alone function, BIST and shift constraints of both levels, one file for
                    each corner
partition budgets   *Muscatel-RRF partition budgets*
BIST map            *Muscatel-RRF BIST map*
scan maps           the flow's scan maps and the chain lists of both levels
scan patterns       random and deterministic patterns with expected responses for both levels
spare cells         every spare of both levels by group, with master, place and orientation, for
                    a metal-only fix (specification *Spare cells*)
manifest            every file with its size and checksum, and the commit it was built from
==================  ===========================================================================

Each Liberty view is written from the routed layout with the delivered SPEF
of its corner, in a session of its own so that it holds only its own
corner's delays, and the top's views read the partition's delivered views.
The constraints for the views have no driving cells, because the timing
model would otherwise count the driver into every arc from a port. Read in
OpenSTA, the partition's views give every port arc within 2% or 5 ps of a
timing of its netlist with the delivered SPEF and the stand-alone SDC
(``make views-arcs``, under Figures).

The delivered SPEF is extracted again from the routed layout with the kit's
rule set, as sign-off extracts it, so that a flat timing of the block gives
sign-off's figures. The kit gives one set of extraction rules,
so the SPEF of the typical corner is the extraction itself. The slow corner
has its capacitance scaled by 1.12 and the fast corner by 0.88, and the
resistance stays as extracted at all three.

The SDC files stand alone and need nothing but a timer that reads SDC
through Tcl. There is one file for each level, mode and corner, for example
``rrf_top_func_slow.sdc``. The port delays count from the clock pin of the
register nearest the block's mean clock arrival (``-reference_pin``), as
sign-off picks it, and that register differs from corner to corner, so a
timing run must read the file of its own corner. The clock is propagated in
every file. OpenSTA, with nothing else read than these files, the netlists
and the SPEF, gives sign-off's worst setup and hold slack in every mode at
every corner (under Figures).

Netlists for LVS
~~~~~~~~~~~~~~~~

The netlists ``rrf_top.v`` and ``rrf_quad.v`` are the logical ones, for
simulation and timing. They carry no supply pins and leave out every cell
without a logic function, the antenna diodes among them, so an LVS run
against them finds devices in the layout that the netlist lacks. The
hand-off therefore has a second netlist of each level for LVS, written from
the same routed DEF: ``rrf_top_lvs.v`` and ``rrf_quad_lvs.v`` in Verilog,
with ``VDD`` and ``VSS`` as ports and on every instance as OpenROAD's
``write_verilog -include_pwr_gnd`` writes them, and the same netlists in CDL
(``rrf_top_lvs.cdl``, ``rrf_quad_lvs.cdl``) for a deck that reads SPICE, such
as the kit's KLayout LVS deck. The top's files hold the ``rrf_quad`` module
and subcircuit as well, because the top's GDS has the partitions merged. The
kit's cells and SRAM are not in the files, and the LVS run reads them from
the kit's CDL.

A cell goes into the LVS netlists when its subcircuit in the kit's CDL holds
a device. The counts are those of release 1.4 (quad_10, top_12):

=====================================  ================  ===========  ======  =========
Cells                                  Devices           LVS netlist  Top     Partition
=====================================  ================  ===========  ======  =========
logic cells                            transistors       yes          20,279  34,814
SRAM macros, partitions                transistors       yes          4       3
antenna diodes (``sg13g2_antennanp``)  two diodes        yes          400     7
decap cells (``sg13g2_decap_*``)       MOS capacitors    yes          0       0
fill cells (``sg13g2_fill_*``)         none              no           36,133  78,072
tap cells                              the kit has none  none         0       0
=====================================  ================  ===========  ======  =========

The kit's cells carry their own well and substrate ties, so the rows hold no
tap cells. No decap cell is placed at either level, but note that the kit's
LEF classes decap cells as spacers, as it does fill, so a netlist writer that
leaves out spacers would drop them too. The writer of the hand-off keeps
them. Every supply pin is on ``VDD`` or ``VSS``: ``VDD`` of the cells and
``VDD!`` and ``VDDARRAY!`` of the SRAMs on ``VDD``, and ``VSS`` and ``VSS!``
on ``VSS``.

``make handoff`` checks that each delivered GDS holds exactly the LVS
netlists' cells (``make lvs-cells``). Every named cell of the GDS must be in
the routed DEF with the same master and placement, and every one whose
master holds devices must be in both LVS netlists under its name with the
same master and with its supply pins on ``VDD`` and ``VSS``. The top's GDS is
checked at both levels. The check does not compare wiring.

``make lvs-quad`` runs the kit's KLayout LVS deck on the partition's GDS
against ``rrf_quad_lvs.cdl``. It matches every standard cell, the diodes
among them, but the kit's 2-port SRAM fails the same deck on its own (two of
its inner cells do not match the kit's CDL), so the deck skips the SRAM and
the partition and gives no verdict on the partition's wiring. A chip LVS
with this deck must treat the SRAM as a black box or take a corrected SRAM
netlist from the kit. The run record *lvs_netlists* gives the runs.

Rebuilding
~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff`` from the last build
of both levels (``make quad`` and ``make top``, or ``make signoff``). The
committed folder ``views/`` holds the text views: both LEFs, the six Liberty
files, the scan chain lists, the spare cell lists, the BIST map and the
partition budgets.
``make handoff`` also writes them into ``build/views``, ``make update-views``
copies them into ``views/``, and the sign-off runs hold the committed files
equal to the ones of their own fresh build, so a change to the layout that
moves a view fails sign-off until the views are renewed.

Known limits
------------

The README (section Closed and open) lists every open point of the release.
These are the ones that concern the chip.

- **Thin hold margins.** Hold at the fast corner has under 0.1 ns at both
  levels, and flat timing across both levels is thinnest at the register
  port's input ``reg_wdata[0]`` (+0.043 ns into ``u_regs.bist_start``),
  because the port budgets count from the mean arrival over both levels'
  registers. The chip's side must keep its
  hold at or above the 0 ns minimum. *Muscatel-RRF partition budgets*,
  section Slack reached, gives the margins at the partition boundary.
- **Throughput.** With events offered back to back the core sustains
  6.07 Mhits/s and 85.02 M triplets/s in the testbench's workload run, against
  goals of 232 Mhits/s and 464 M triplets/s. Neither is met, and the link
  must hold its events while ``hit_ready`` is low. Into an idle core the input
  takes two hits per cycle, and a burst into one quadrant runs at that rate
  up to 58 hits, because ``hit_ready`` is registered.
- **Ring detection.** The block is held to single rings of radius 8 to 12
  with 24 to 40 hits. Large sparse rings give few votes, and near a center
  line some weak records remain and some true smaller rings are dropped
  (*Muscatel-RRF specification*, section Known limits).
- **Scan patterns.** The files hold 926 patterns for the partition and
  1,519 for the top, more than a compacting ATPG tool would need. The
  faults behind the SRAMs (2,175 a partition) are untestable by scan.
- **Parasitic corners.** The slow and fast SPEF differ from the typical one
  by a capacitance scale only.
- **Antenna diodes.** The netlists hold no antenna diodes, so a flat timing
  with them leaves out the diodes' load, and some port paths read a few
  picoseconds better than sign-off, though every mode's worst setup and hold
  agree with it.
- **Clock edge.** The port budgets hold for a ``clk`` transition of up to
  0.5 ns at the block's pin (Port timing, Range of the budgets).
- **Surviving mutants.** The mutants of the RTL that survive the benches
  change nothing that the ports show, which is reasoned from the RTL but not
  proved.

Figures
-------

The figures come from the whole sign-off runs of release 1.4, quad_10 (the
partition's layout of release 1.1, signed off again) and top_12 (the top laid
out again from release 1.4's RTL), from the hand-off written in the same
build with its scan capture, scan map and ATPG runs, from the project's timing
checks and read-back on that build, and from the bench's BIST run in both
sign-off runs. The
run records give the report lines.

======================================  =====================================  ============================
Figure                                  Value                                  Run
======================================  =====================================  ============================
``rrf_top`` outline                     3691.7 x 2445.7 um (9,028,600 um2)     top_12
``rrf_quad`` outline                    1685.8 x 1190.7 um (2,007,200 um2)     quad_10
hit and ring pins, height above         1204.3 to 1240.8 um                    top_12, hand-off LEF
the south edge
south pins, distance from the           1706.5 to 1985.3 um                    top_12, hand-off LEF
west edge
TopMetal2 straps                        32 ``VDD`` and 31 ``VSS``, the lowest  top_12, hand-off LEF
                                        ``VDD`` strap centered 80.83 um above
                                        the south edge
insertion delay, slow, late-derated     2.96 ns at most, at the top's own      top_12
                                        registers
``clk`` pin to a partition's clock pin  0.77 ns at most (limit 2.2 ns)         top_12
inside a partition                      2.10 ns at most (limit 2.4 ns)         top_12
mean clock arrival at the registers,    2.86 ns at the top, 2.66 to 2.68 ns    top_12
slow                                    in the partitions
setup / hold slack, top                 +0.741 ns / +0.098 ns                  top_12
setup / hold slack, partition           +0.327 ns / +0.062 ns                  quad_10
flat setup / hold slack, both levels    +0.894 ns / +0.043 ns                  top_12
output hold read through the views,     +0.179 ns at least                     top_12, ``make readback``
fast
``clk`` transition at which a port      none up to the tables' end (0.995      top_12, ``make port-ranges``
budget first fails                      or 0.996 ns)
stand-alone SDC in OpenSTA against      worst setup and hold within 5 ps in    quad_10, top_12,
sign-off                                every mode at every corner             ``make handoff-sdc-check``
partition Liberty against its netlist   every arc within 3.1 ps at slow,       quad_10,
and delivered SPEF in OpenSTA           typical and fast                       ``make views-arcs``
static IR drop                          0.156% top, 0.126% partition           top_12, quad_10
power at the workload                   89.4 mW for the block (about 74 mA     top_12, quad_10
                                        at 1.2 V), 20.4 mW a partition
BIST run without events in flight       14,876 cycles (128.2 us) to the edge   bench run bist (both
                                        at which ``reg_ack`` returns the       poll phases)
                                        earliest ``STATUS`` read with [1]
                                        at 1
scan chains, partition                  11 of 471 or 472 flops (5,186)         quad_10, scan maps
scan chains, top                        10 of 452 or 453 flops (4,529), and    top_12, scan maps
                                        25,273 flops in all 54 chains
inverted scan flops                     7 in each partition, 9 at the top,     top_12, scan maps
                                        37 in all
scan capture on the routed netlists     32 of 32 patterns at each level        top_12, scan capture
against the RTL
scan patterns and their coverage        926 (partition) and 1,519 (top),       quad_10, top_12,
                                        stuck-at test coverage 98.60% and      ``make atpg``
                                        98.82% with memory-blocked faults in
                                        the denominator
scan patterns replayed on the routed    926 of 926 (partition) and 1,519 of    top_12, scan replay
netlists                                1,519 (top)
antenna diodes in the LVS netlists      400 at the top, 7 in a partition       top_12, quad_10,
                                                                               ``make lvs-cells``
GDS cells against the LVS netlists      equal at both levels, fill aside       top_12, quad_10,
                                                                               ``make lvs-cells``
======================================  =====================================  ============================

The pins and straps of top_12's abstract are release 1.1's, shape for shape.
On top_12 ``make readback`` judges every port within its budget at all three
corners.
