maps_07: BIST map and scan maps against the routed netlists of quad_07 and top_07
=================================================================================

The test team gets two maps with the netlists: the BIST map (*Muscatel-RRF
BIST map*), which ties each of the twelve macros to its ``BIST_FAIL`` bit, and
the scan maps, which give the ports and flop order of every chain at both
levels. The flow writes a scan map for each level when it stitches the chains
after global placement, so the names could drift from the routed netlist, and
the stitch itself could leave a broken link. Both maps are therefore checked
against the routed netlists of the layouts quad_07 and top_07 (the partition's
``rrf_quad.v`` and the top's ``6_final.v``, whose ``rrf_quad`` instances are
the same partition netlist).

::

    make maps        # both checks on the last build, scan maps into build/maps

The scan check walks every chain in the netlist. Each flop in the map must be
a scan flop, its SCD must come from the previous flop's Q, or for the first
flop from the chain's ``scan_in`` port, and its SCE from ``scan_en``, through
buffers, delay cells or inverter pairs only. The last Q must reach
``scan_out``, and every scan flop of the netlist must be in exactly one chain.
At the top each partition chain must also join its own bits of the top's
ports, 10 + 11q + c for chain c of partition q in the order sw, se, nw, ne,
and each partition's ``scan_en`` pin must come from the top's.

The BIST check reads the table of the BIST map. Each path must name a
partition instance and a macro of the routed partition. Each engine fail flop
is traced back through logic to the capture flops on the macro outputs, which
must all belong to the row's macro, and the partition's ``bist_fail`` output
for that flop must reach the controller's capture flop of bit 3q + m.

Results
-------

=========================================  =======================================  ====
Input                                      Result                                   Exit
=========================================  =======================================  ====
BIST map, routed netlists                  PASS, 12 macros, 0 errors                0
BIST map, bits 4 and 5 swapped in a copy   FAIL, 2 errors                           1
of the table
BIST map, odd vote bank renamed in a copy  FAIL, 4 errors                           1
of the partition netlist
BIST map, partition netlist missing        cannot read the inputs                   2
scan maps, routed netlists                 PASS, 11 partition chains, 54 top        0
                                           chains, 25,273 flops, 0 errors
scan maps, two flops swapped in a copy of  FAIL, 3 errors                           1
the partition's map
scan maps, ``scan_in`` bits 12 and 13      FAIL, 2 errors                           1
crossed at ``u_quad_sw`` in a copy of the
top netlist
scan maps, partition map missing           cannot read the inputs                   2
=========================================  =======================================  ====

The failures name what was wrong::

    FAIL bit 4: u_quad_se/u_vote_odd_ram.u_macro is engine bit 2 of partition 1, so bit 5
    FAIL bit 2: u_quad_sw/u_vote_odd_ram.u_macro is not a RM_IHPSG13_2P_512x32_c2_bm_bist in the routed partition
    FAIL rrf_quad chain 3: SCD of u_triplet_gen.fetch_cell[34]$_DFFE_PP_ comes from
         u_triplet_gen.fetch_cell[31]$_DFFE_PP_/Q, not u_triplet_gen.fetch_cell[32]$_DFFE_PP_/Q
    FAIL rrf_top chain 12: u_quad_sw/scan_in[2] comes from scan_in[13], not scan_in[12]

On a failure the scan check writes no maps, so the test team never gets a
map that does not match its netlist.

The partition has 11 chains of 471 and 472 flops (5,186) and the top 10
chains of 452 and 453 (4,529), with 20,744 partition flops in the top's other
44 chains. The first version of the check reported 9,810 errors, on SCE pins
and on chain links, because the router's repair drives ``scan_en`` and some
links through pairs of inverters. The check now passes through pairs and
fails on an odd count. In the partition 111 chain links and
all 11 chain inputs pass through such cells (buffers, 10 delay cells and
17 inverter pairs), and at the top 88 links and the 10 chain inputs.

Not checked here: the clock gates' test enable, and whether the chains
actually shift. The scan shift bench covers both (run record
*scan_shift*).

Polarity
--------

Some flops hold the complement of their RTL register bit (run record
*scan_capture*, section Inverted flops), so a tester must load and read them
inverted. The chain lists now carry two more columns for that. The polarity
is ``inv`` for a register with an asynchronous set (synthesis names
``$_DFF_PP1_`` and ``$_DFFE_PP1P_``) and ``true`` for every other flop. The
evidence is ``traced`` where the routed netlist shows the polarity as well,
and ``name`` where only the name gives it.

For the trace, the check follows a flop's Q forward and its D back through
buffers and inverters alone, up to pins that the RTL and the netlist share:
the ports, the macro pins, the partition pins at the top and the three
instantiated clock gates of each partition. An odd number of inverters on the
way means the flop holds the complement. Scan pins are left out, because the
chain carries the flop's own bit, and so are the clock gates that synthesis
inferred, whose enables are built logic. A flop whose traced polarity differs
from its name fails the check, and so does a flop that reaches one such pin
inverted and another one as it is.

================================  ========  ======  =======  ======  ======
Level                             Inverted  Traced  By name  True    Traced
================================  ========  ======  =======  ======  ======
``rrf_quad``                      7         6       1        5,179   341
``rrf_top`` with its partitions   37        25      12       25,236  1,725
``rrf_top``, own chains only      9         1       8        4,520   361
================================  ========  ======  =======  ======  ======

In each partition ``vote_clock_on``, ``back_clock_on`` and ``bist_clock_on``
reach the GATE pin of their clock gate through an inverter,
``threshold_port[3]`` takes the ``threshold[3]`` input inverted, and
``u_bist.write_mask[1:0]`` reach the macros' ``A_BIST_BM`` and ``B_BIST_BM``
pins inverted. At the top ``u_regs.threshold[3]`` drives the ``threshold[3]``
pin of every partition through an inverter and takes ``reg_wdata[3]``
inverted. ``u_vote_accum.clear_active`` and the eight bits of
``u_regs.first_triplet`` and ``u_regs.since_triplet`` feed only logic, so
their polarity rests on the name alone. The scan capture run backs all 37,
because it inverts exactly these flops on the RTL side and passes every
pattern at both levels. Note that the trace confirms few of the true flops
(most feed only logic), and it cannot see a complement that synthesis folded
into a gate.

::

    rrf_quad polarity: 7 inverted (6 traced, 1 by name alone), 5179 true (341 traced)
    rrf_top polarity: 37 inverted (25 traced, 12 by name alone), 25236 true (1725 traced)
    rrf_top own chains: 9 inverted (1 traced, 8 by name alone), 4520 true (361 traced)
    PASS scan maps: 11 partition chains, 54 top chains, 25273 flops at the top, 220 scan inputs through buffers, 0 errors

Each spoiled copy of the partition netlist failed, and no chain lists were
written:

===========================================================  ===============  ====
Input                                                        Result           Exit
===========================================================  ===============  ====
GATE of ``u_vote_gate.u_cell`` wired to ``vote_clock_on``'s   FAIL, 1 error    1
Q, without the inverter
GATE of ``u_back_gate.u_cell`` wired to ``vote_clock_on``'s   FAIL, 1 error    1
Q as well
``u_vote_odd_ram.a_rdata[0]`` renamed as a set register, in   FAIL, 1 error    1
the netlist and the map
===========================================================  ===============  ====

::

    FAIL rrf_quad: vote_clock_on$_DFF_PP1_ is named as a set register, but the netlist shows its own bit at u_vote_gate.u_cell/GATE
    FAIL rrf_quad: vote_clock_on$_DFF_PP1_ reaches u_vote_gate.u_cell/GATE inverted and u_back_gate.u_cell/GATE as it is
    FAIL rrf_quad: u_vote_odd_ram.a_rdata[0]$_DFF_PP1_ is named as a set register, but the netlist shows its own bit at u_vote_odd_ram.u_macro/A_DOUT[0]
