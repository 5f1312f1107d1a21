Muscatel-RRF integration notes
==============================

Muscatel-RRF is delivered as one hard block, ``rrf_top``, which contains four
placed instances of the hardened partition ``rrf_quad`` and the spine logic
between them. The chip sees only the ports of ``rrf_top``, which are listed
with their behaviour in *Muscatel-RRF interface*. These notes cover what the
chip team needs to connect, time, test and power the block.

Clock and reset
---------------

The block has one clock, ``clk``, used on its rising edge, and one reset,
``rst_n``. Both pins are on the south edge of the spine. Every port belongs to
the ``clk`` domain, so a source on another clock must be synchronized before
it reaches the block.

=========  ==================  ============================================================
Mode       Clock               Settings
=========  ==================  ============================================================
function   116 MHz (8.62 ns)   ``scan_en`` = 0, ``test_mode`` = 0
BIST       116 MHz (8.62 ns)   as in function, started from the register port
scan       25 MHz (40 ns)      ``test_mode`` = 1, ``scan_en`` = 1 to shift, 0 to capture
=========  ==================  ============================================================

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is at
most 5.1 ns, late-derated at the slow corner, so the link and decision blocks
can balance their clocks against it. The block's own tree brings the top's
registers and the partitions' registers to about the same arrival, and the
port budgets below count from that mean arrival.

``rst_n`` is active low and may be asserted asynchronously, with or without a
running clock. The block synchronizes its release itself, once at the top and
once in each partition, and comes out of reset two edges after ``rst_n``
rises. While ``rst_n`` is low every handshake output (``hit_ready``,
``ring_valid``, ``reg_ack``) is 0. After release the block clears its vote
memories for about 520 cycles and then raises ``hit_ready``. The register port
serves requests from the third edge after ``rst_n`` rises, and ``STATUS`` [3]
reads 1 once the block is ready. In scan mode ``test_mode`` = 1 bypasses the
synchronizers, so ``rst_n`` acts on the flops directly.

Port timing
-----------

Every port is registered inside the block. The budgets are the delays outside
the block, counted from the mean clock arrival at the block's registers, and
they hold in both directions of each handshake. Hold is checked against a
0 ns minimum outside.

==============================================  ===========  ===========  ===============
Ports                                           Outside      Inside       Edge
==============================================  ===========  ===========  ===============
``hit_data``, ``hit_sop``, ``hit_eop``,         3.9 ns       4.46 ns      west
``hit_valid``, ``hit_ready``
``ring_data``, ``ring_valid``, ``ring_ready``   3.4 ns       4.96 ns      east
``reg_req``, ``reg_we``, ``reg_addr``,          4.3 ns       4.06 ns      south
``reg_wdata``, ``reg_rdata``, ``reg_ack``
==============================================  ===========  ===========  ===============

The inside figure is what the block keeps for itself, the 8.62 ns period less
the outside delay and the 0.26 ns setup uncertainty. The test pins
(``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are timed in the scan
mode at 40 ns.

Register port
-------------

The register port is a request and acknowledge handshake on the ``clk``
domain. A request is taken at an edge where ``reg_req`` is 1 and ``reg_ack`` is
0. ``reg_ack`` is then 1 for exactly one cycle, with ``reg_rdata`` valid for a
read. The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` until it sees ``reg_ack``. The full map is in *Muscatel-RRF
interface*, and the registers the chip normally needs are these.

=======  ===============  ======  ===================================================
Address  Name             Access  Use
=======  ===============  ======  ===================================================
0x00     ``ID``           R       0x52524601, a first check of the connection
0x01     ``CONTROL``      W       write 1 to start BIST
0x02     ``THRESHOLD``    RW      vote threshold, 8 after reset
0x03     ``STATUS``       R       [0] BIST running, [1] BIST done, [2] BIST failed,
                                  [3] block ready
0x04     ``BIST_FAIL``    R       one fail bit per macro
0x05     ``EVENTS_IN``    R       counters from here to 0x0E, see the interface
0x0D     ``TRIPLETS``     R       triplets taken by the four solvers
0x0E     ``VOTE_CYCLES``  R       cycles of the partitions' voting phases
=======  ===============  ======  ===================================================

Memory BIST
-----------

BIST tests all twelve SRAMs at once at 116 MHz through their BIST ports. It
runs from the register port alone:

1. Write 1 to ``CONTROL`` (0x01). A write while a run is on is ignored.
2. Poll ``STATUS`` (0x03) until bit 1 is 1. Bit 0 is 1 while the run is on.
3. Read ``BIST_FAIL`` (0x04). A set bit names a failing macro, and
   ``STATUS`` [2] is 1 when any bit is set.

The hit input does not have to be stopped first. The block stops taking hits
at the next event boundary, finishes an event whose records are half sent, and
closes every event still inside it with one record flagged dropped. It takes
hits again once BIST and the clearing pass after it are over. A run without
events in flight takes about 14,900 cycles (128 us) and never more than 25,000.
The memory contents are undefined afterwards, which the block handles itself.

=================  =====================  ====================  ====================
Partition          Hit store              Even vote bank        Odd vote bank
=================  =====================  ====================  ====================
``u_quad_sw``      bit 0                  bit 1                 bit 2
``u_quad_se``      bit 3                  bit 4                 bit 5
``u_quad_nw``      bit 6                  bit 7                 bit 8
``u_quad_ne``      bit 9                  bit 10                bit 11
=================  =====================  ====================  ====================

The macros are ``u_hit_ram``, ``u_vote_even_ram`` and ``u_vote_odd_ram`` in
each partition. The bits stay valid until the next start, and reset clears
them.

Scan
----

The block has full scan with 54 chains, each inside one partition or the top
and at most 500 flops long. The scan ports are on the south edge, and bit i of
``scan_in`` feeds the chain that bit i of ``scan_out`` ends. The clock
gates take their test enable from ``scan_en``, so every flop shifts.

==========  ==============
Bits        Chains of
==========  ==============
[9:0]       top
[20:10]     ``u_quad_sw``
[31:21]     ``u_quad_se``
[42:32]     ``u_quad_nw``
[53:43]     ``u_quad_ne``
==========  ==============

Shift and capture run at 25 MHz with ``test_mode`` at 1. The SRAMs are not in
the chains and are tested by BIST. The flop order of every chain is delivered
as the scan map with the netlist.

The map names each flop after its RTL register bit. A register that resets
to 1 is held inverted, because the scan flop of the kit only resets to 0, so
a pattern must load the complement into every flop whose name ends in
``$_DFF_PP1_`` or ``$_DFFE_PP1P_`` (7 in each partition, 9 in the top).

Random capture patterns with their expected responses are generated for both
levels, 32 a level by default, and the routed netlists pass them against the
RTL. No ATPG has been run, and the fault coverage of the patterns has not
been measured.

Deliverables
------------

Both levels are delivered, and the chip integrates ``rrf_top``.

=================  ====================================================================
View               Content
=================  ====================================================================
GDS                ``rrf_top`` with the four partitions merged, and ``rrf_quad`` alone
LEF                abstract of ``rrf_top`` for the chip floorplan, and of ``rrf_quad``
Liberty            timing views of both levels at the slow (1.08 V, 125 C) and fast
                   (1.32 V, -40 C) corners
netlist            Verilog of both levels with the scan chains stitched
SPEF               extracted parasitics of both levels
SDC                constraints of both levels for the function, BIST and scan modes
partition budgets  port budgets and insertion delay of ``rrf_quad`` (*Muscatel-RRF
                   partition budgets*)
BIST and scan map  macro to fail bit (*Muscatel-RRF BIST map*), and the ports and flop
                   order of every chain, written and checked by ``make maps``
=================  ====================================================================

The repository's Makefile builds these views from its own checkout.

Power
-----

The block's supply pins are its TopMetal2 straps, VDD and VSS, which the chip
grid joins from above. Inside, the TopMetal2 straps reach the partitions'
TopMetal1 straps and the spine's grid, and Metal5 straps feed the SRAMs'
Metal4 supply pins (VDD!, VDDARRAY!, VSS!). The 3% static IR-drop limit (36 mV
of the 1.2 V supply) is split as 2% inside a partition and 1% in the top,
counted from the TopMetal2 pins. The chip's drop up to those pins is outside
this budget.

Measured figures
----------------

These figures come from the whole sign-off runs quad_07 and top_07, built
from a clean clone, with the flat checks on both levels' sign-off extraction
and the bench figures from the workload and BIST runs. The run records in
``runs/`` give the report lines.

======================================  ========================================
Figure                                  Value
======================================  ========================================
``rrf_top`` die                         3691.7 x 2445.7 um
``rrf_quad`` die                        1685.8 x 1190.7 um
insertion delay, slow, late-derated     2.73 ns at most (0.69 ns to a
                                        partition's clock pin, 2.05 ns inside)
setup / hold slack, partition           +0.395 ns / +0.063 ns
setup / hold slack, top                 +0.710 ns / +0.079 ns
flat setup / hold slack                 +0.717 ns / +0.021 ns
functional SRAM setup slack             +0.993 ns at worst
BIST                                    14,878 cycles
static IR drop                          0.128% partition, 0.154% top
scan chains                             11 a partition (472 flops at most),
                                        10 at the top (453 at most)
clock gates                             352 a partition, 532 at the top
cells                                   33,578 a partition, 19,586 at the top
power at the workload                   20.0 mW a partition, 88.1 mW in all
======================================  ========================================
