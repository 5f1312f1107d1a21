Power and area by unit and by class, release 1.4 (quad_10, top_12)
==================================================================

Sign-off gives one power figure a level, 20.43 mW for a partition and
89.38 mW for the core in release 1.4, and no record said where it goes. This
record splits both figures, with the standard-cell area and the flops, by unit
and by class, and lists what the next full re-layout can win back without
touching the function, the throughput or any target.

The record was first written on release 1.2's layouts (quad_10 and top_11,
19.42 and 85.67 mW). Its tables now hold release 1.4's figures, with the
partition's layout unchanged, the top laid out again (top_12) and the
workload's events offered back to back. The trials of what a re-layout can
recover were made on release 1.2 and were not repeated.

Source of the figures
---------------------

The figures are sign-off's own. We took the power checks of release 1.4's
sign-off runs (quad_10, the partition's release 1.1 layout signed off again,
and top_12, the top laid out again from release 1.4's RTL) and read, for each
level, the table of every instance that the check writes
(``power/instances.tsv``), the activity it annotated
(``activity/activity.tcl``), the routed netlist it powered (``layout/final.v``)
and its figures (``report.json``). No power was computed again.
``make power-breakdown`` does the split with ``scripts/power_breakdown.py``
and fails unless every sum equals sign-off's figure. It read:

.. code-block:: text

   ok   rrf_quad units against sign-off power_mw: 20.427144 against 20.427144 mW, difference +0.000000
   ok   rrf_quad classes against sign-off power_mw: 20.427144 against 20.427144 mW, difference +0.000000
   ok   rrf_quad standard-cell area against sign-off cell_area_um2: 615174.134400 against 615174.134400 um2, difference -0.000000
   ok   rrf_quad SRAM area against sign-off macro_area_um2: 451950.411900 against 451950.411900 um2, difference +0.000000
   ok   rrf_quad clock network against sign-off clock_power_mw: 4.587269 against 4.587269 mW, difference +0.000000
   ok   rrf_quad sequential cells against sign-off sequential_power_mw: 8.622174 against 8.622174 mW, difference +0.000000
   ok   rrf_quad combinational cells against sign-off combinational_power_mw: 0.643142 against 0.643142 mW, difference +0.000000
   ok   rrf_quad SRAMs and partitions against sign-off macro_power_mw: 6.574559 against 6.574559 mW, difference +0.000000
   ok   rrf_quad leakage against sign-off leakage_power_mw: 0.008406 against 0.008406 mW, difference +0.000000
   ok   rrf_top units against sign-off power_mw: 89.377369 against 89.377369 mW, difference -0.000000
   ok   rrf_top classes against sign-off power_mw: 89.377369 against 89.377369 mW, difference -0.000000
   ok   rrf_top standard-cell area against sign-off cell_area_um2: 457383.024000 against 457383.024000 um2, difference -0.000000
   ok   rrf_top clock network against sign-off clock_power_mw: 4.375704 against 4.375704 mW, difference +0.000000
   ok   rrf_top sequential cells against sign-off sequential_power_mw: 3.217128 against 3.217128 mW, difference +0.000000
   ok   rrf_top combinational cells against sign-off combinational_power_mw: 0.075960 against 0.075960 mW, difference +0.000000
   ok   rrf_top SRAMs and partitions against sign-off macro_power_mw: 81.708576 against 81.708576 mW, difference +0.000000
   ok   rrf_top leakage against sign-off leakage_power_mw: 0.005795 against 0.005795 mW, difference +0.000000
   ok   rrf_top partitions, 4 x the partition run: 81.708576 against 81.708576 mW, difference +0.000000
   power_breakdown: PASS, tables in build/power_breakdown/power_breakdown.rst

Every table below therefore sums to its level's total with no difference at
the printed precision. Cell areas are the LEF's, as the layout and sign-off
count them (the kit's Liberty gives other areas for ``sg13g2_a22oi_1`` and
``sg13g2_sdfrbpq_2``).

How the activity was made
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the bench's ``workload`` test (seed 1) in
Verilator on each level's routed netlist, with the kit's functional cell
models and zero delay and the rest of the core as RTL, and counts the transitions and the high time of every pin over the
whole run: 311 us, 36,097 cycles at 8.62 ns, 36 events, 1,858 hits and 26,046
triplets. The power itself is OpenSTA's at the typical corner (1.2 V, 25 C)
with the typical SPEF, and every pin has its simulated activity (the check's
list of pins without one is empty, of 126,296 and 74,121 pins). It leaves out:

- glitches, because the simulation has no delays;
- BIST and scan, because ``bist_start``, ``scan_en`` and ``test_mode`` never
  toggle in the workload, so the BIST engine, its gate and the scan paths
  show clock and leakage only;
- other workloads and seeds. The workload offers its events back to back,
  which the core takes at 117.5 kHz (6.07 Mhits/s against the 232 Mhits/s
  capacity), and the partitions vote in only 18% of their cycles, so the
  clocks dominate;
- the other three partitions' own activity. Sign-off runs the partition on
  ``u_quad_ne`` and the top counts each partition with that run's power;
- the SRAMs' real current. Their power is the macro's Liberty alone, so every
  figure that holds the SRAMs is an estimate (marked "est." below);
- the slow and fast corners, whose leakage was not computed.

How cells are counted
~~~~~~~~~~~~~~~~~~~~~

Registers keep the name of their unit (``u_hit_store.*``, ``u_cluster.*``),
and so do the memory wrappers' capture flops and tie cells. Registers of a level
without a unit name (ports, the candidate queue and the sequencing of the
partition) make the level's own line. The clock network is every buffer,
inverter and clock gate between the clock port and a clock pin, found by
walking back from every clock pin, together with the buffers that the tree
feeds. It is a line of its own, and its "clock share" column splits its power
by the clock pins each of its cells drives in each unit.

A combinational cell goes to the units of the register inputs (data, scan,
enable and clear) and clock gate enables that its output reaches through
other combinational cells, split in proportion to the number of such pins in
each unit. A clock gate's enable counts for the unit of most of the flops
behind the gate. A cell that reaches none of these, because it drives only
macro pins or output ports, goes the other way: to the units of the registers,
macros and input ports that reach it, split the same way, and a macro's pins
count for its wrapper. A cell with neither (a tie cell on a macro pin) goes to
the unit in its name. The reset and scan enable trees reach every unit and
are split by their loads. In the partition 1,926 cells (16,957 um2,
0.024 mW) are split over several units, at the top 303 (3,828 um2). Spare
cells and antenna diodes are lines of their own. Fill cells draw nothing and
are left out of the standard-cell area, as sign-off leaves them out.

Partition
---------

===========================  =====  =====  ==========  ========  ======  =============
Unit                         Flops  Gated  Area (um2)  Own (mW)  Clock   With clock
                                                                 (mW)    (mW)
===========================  =====  =====  ==========  ========  ======  =============
hit store                      586     49      62,153     2.580   0.911          3.491
triplet generator            1,197  1,197     133,637     0.605   0.331          0.936
circle solver                  719    719      95,457     1.386   0.261          1.647
vote accumulator               168      9      16,898     0.836   0.288          1.124
cluster                        995    995      94,145     1.509   1.103          2.612
recount                      1,128  1,128     127,911     0.914   0.910          1.824
memory wrappers                192      0      15,358     0.939   0.381          1.320
BIST engine                     54     54       9,968     0.003   0.005          0.008
reset synchronizer               2      0         120     0.015   0.004          0.019
ports, queue and sequencing    147     86      14,444     0.478   0.245          0.723
SRAMs (3, est.)                  0      0     451,950     6.575   0.140          6.715
clock network                    0      0      27,214     4.587                  0.007
spare cells                      0      0      17,832     0.000                  0.000
antenna diodes                   0      0          38     0.000                  0.000
total                        5,188  4,237     615,174    20.427                 20.427
===========================  =====  =====  ==========  ========  ======  =============

The area column is standard-cell area, and the SRAMs' row gives their macro
area, which the total leaves out. The last column adds each unit's clock
share to its own power. Three leaf buffers of the tree drive no clock pin
(``clkbuf_leaf_11_clk``, ``clkbuf_leaf_12_clk`` and ``clkbuf_leaf_14_clk``,
7 uW in all), so their power is all that stays in the clock network's row.

====================================  ======  ==========  ========  =========  =======  ==========
Class                                 Cells   Area (um2)  Internal  Switching  Leakage  Total
                                                          (mW)      (mW)       (mW)     (mW)
====================================  ======  ==========  ========  =========  =======  ==========
clock network with its 352 gates       1,954      27,214     2.208      2.379    0.001       4.587
registers                              5,188     329,466     8.517      0.101    0.004       8.622
combinational logic from synthesis    22,094     203,211     0.181      0.332    0.003       0.516
cells added in layout                  4,486      37,413     0.027      0.099    0.001       0.127
SRAMs (est.)                               3                 6.572      0.001    0.001       6.575
spare cells                            1,092      17,832     0.000      0.000    0.000       0.000
antenna diodes                             7          38     0.000      0.000    0.000       0.000
total                                 34,824     615,174    17.506      2.913    0.008      20.427
====================================  ======  ==========  ========  =========  =======  ==========

The cells added in layout are the router's repair, hold and port buffers.
Registers take 42% of the partition's power and the clock network 22%, while
the logic between them takes 3%. Most of a register's power is its clock pin,
so the registers that no gate holds dominate:

===========================  =====  ============  =================
Unit                         Flops  Power (mW)    Q changes a cycle
===========================  =====  ============  =================
hit store                      537         2.570              0.000
vote accumulator               159         0.755              0.054
memory wrappers                192         0.931              0.006
reset synchronizer               2         0.015              0.000
ports, queue and sequencing     61         0.283              0.010
===========================  =====  ============  =================

These 951 flops draw 4.55 mW, 53% of the registers' power, while their
outputs change in at most one cycle in eighteen. A gated flop with its gate
closed draws almost nothing (the BIST engine, 54 flops and their logic, takes
3 uW). The hit store's 486 count flops alone draw 2.34 mW. Each cell's 3-bit count loads
only on a kept hit into that cell, a clear or a flush, but synthesis gives
these flops no gate, not even at a 2-bit threshold (see the trials below), and
we have not found why.

Top
---

======================  =====  =====  ==========  ========  ======  ==========
Unit                    Flops  Gated  Area (um2)  Own (mW)  Clock   With clock
                                                            (mW)    (mW)
======================  =====  =====  ==========  ========  ======  ==========
distributor             2,100  2,014     178,635     0.661   1.790       2.451
sorter                  1,865  1,784     167,219     0.576   1.591       2.167
register port             527    136      54,779     1.926   0.862       2.788
BIST controller            37     14       3,033     0.115   0.067       0.182
reset synchronizer          2      0         113     0.015   0.004       0.019
ports and test buffers      0      0       2,546     0.000   0.000       0.000
partitions (4, est.)        0      0                81.709   0.062      81.771
clock network               0      0      35,622     4.376               0.000
spare cells                 0      0      13,260     0.000               0.000
antenna diodes              0      0       2,177     0.000               0.000
total                   4,531  3,948     457,383    89.377              89.377
======================  =====  =====  ==========  ========  ======  ==========

========================================  ======  ==========  ========  =========  =======  ==========
Class                                     Cells   Area (um2)  Internal  Switching  Leakage  Total
                                                              (mW)      (mW)       (mW)     (mW)
========================================  ======  ==========  ========  =========  =======  ==========
clock network with its 532 gates           2,804      35,622     2.491      1.884    0.001       4.376
registers                                  4,531     287,807     3.184      0.030    0.003       3.217
combinational logic from synthesis         8,056      78,014     0.017      0.026    0.001       0.044
cells added in layout                      4,076      40,503     0.005      0.027    0.001       0.032
partitions, 4 x 20.427 mW (est.)               4                                               81.709
spare cells                                  812      13,260     0.000      0.000    0.000       0.000
antenna diodes                               400       2,177     0.000      0.000    0.000       0.000
total                                     20,683     457,383     5.697      1.966    0.006      89.377
========================================  ======  ==========  ========  =========  =======  ==========

Over the whole core, registers take 37.7 mW (42%), the SRAMs 26.3 mW (29%,
estimate), the clock networks 22.7 mW (25%), combinational logic 2.6 mW (3%)
and leakage 0.04 mW. The top's register port holds 391 flops that no gate
holds, for 1.90 mW: its ten 32-bit counters are written
``count <= count + increment`` in every cycle, which gives synthesis no enable
to gate.

The plan gives no register or cell count by unit, only 17,000 cells a
partition and 12,000 at the top, so the units cannot be set against it one by
one. The flop counts above are the figures for the next plan to start from.

What the next re-layout can recover
-----------------------------------

Each measure keeps the function, the throughput and every target. The
trials ran on release 1.2's sources and layouts (quad_10, top_11), and their
gains are estimated from release 1.2's power tables, at the workload as it
then paced its events. Each was tried in a scratch folder of the build: synthesis of the partition or the top
with the project's synthesis script and 4 threads, the partition's placement
through ``make -f flow/quad/quad.mk quad-place quad-cts`` with a work folder
of its own, and the spare grid placed again in OpenROAD on copies of the
routed partition and top with ``flow/spares.tcl`` at another pitch. RTL changes were
made in a scratch copy of the RTL in the build folder, never in ``rtl/``. The
release's own synthesis, run the same way, gave its netlist byte for byte
(27,765 cells with the three macros, 921,855 um2 of cell and macro area,
5,188 registers, clock met with 0.04 ns to spare by synthesis' layout
estimate; the top 12,894 cells with the four partitions).

======================================  ======  ==========  ===========  ============
Trial (partition unless named)          Cells   Cell and    Flops        Clock margin
                                                macro area  gated        at synthesis
                                                (um2)                    (ns)
======================================  ======  ==========  ===========  ============
release (reference)                     27,765     921,855        4,237          0.04
hit store counts behind one gate        27,181     918,265        4,723          0.01
clock gating from 4 bits                27,226     925,021        4,237         0.001
clock gating from 2 bits                26,744     922,579        4,237          0.06
highest effort                          27,236     919,791        4,237          0.08
synthesis for area                      27,765     921,855        4,237          0.04
registers free to merge                 27,848     917,735        4,097          0.03
SRAM read data bypass                   27,652     923,876        4,237         0.007
top, release (reference)                12,894   8,148,718        3,948          0.05
top, counters with an enable            12,984   8,149,996        4,044          0.01
top, clock gating from 2 bits           13,214   8,157,941        3,866          0.01
======================================  ======  ==========  ===========  ============

The cell counts hold the three SRAMs (the top's the four partitions), and
the areas their macro area. The clock margin is synthesis' estimate of the
layout at the slow corner. The placement trial and the spare grid trials read:

=================================================  ======  ==========  ==================
Partition layout trial                             Cells   Area (um2)  Setup slack, flow
                                                                       constraints (ns)
=================================================  ======  ==========  ==================
release, after placement                           32,617     596,114              +0.420
synthesis buffers taken out, after placement       32,027     590,778              +0.616
release, after the clock tree                      34,206     612,229              +0.472
synthesis buffers taken out, after the clock tree  33,604     607,690              +0.228
=================================================  ======  ==========  ==================

===================================  ======  ==========  ==================  ==============
Spare grid (partition unless named)  Groups  Area (um2)  Farthest logic      Logic cells
                                                         cell (um)           beyond 100 um
===================================  ======  ==========  ==================  ==============
140 um, as released                      78      17,832               112.7              97
185 um                                   46      10,516               202.0           7,436
190 um                                   36       8,230               248.0           9,253
140 um, one flop a group                 78      12,879               113.2             131
140 um, no flop                          78       7,925               106.9              52
top, 140 um, as released                 58      13,260               121.3             122
top, 200 um                              42       9,602               137.8           2,980
top, 140 um, one flop a group            58       9,576               121.3             122
top, 140 um, no flop                     58       5,893               123.4             140
===================================  ======  ==========  ==================  ==============

The measures, with what the trials give and what they cost:

- **Clock gate for the hit store's counts.** One gate in front of the 486
  count flops, open when ``flush``, ``free`` or a kept hit can change a count.
  It gates 486 more flops, with 584 cells fewer. The count flops draw 2.36 mW and the gate would be open in
  about 1.2% of the workload's cycles, so we expect 2.3 mW a partition and
  9.3 mW (11%) for the core, and up to 0.75 mW a partition more from the hit
  store's clock share (estimate). It costs an RTL change after the freeze,
  with its entry and the bench, proofs and sign-off again, one more gate on
  ``scan_en``, and 0.03 ns of synthesis margin (the worst path now runs from
  ``flush`` into the counts).
- **Enables for the register port's counters.** Written
  ``if (increment != 0) count <= count + increment``, five counters gained a
  gate, but two that had one lost it, so the net gain is about 0.35 mW at the
  top and 0.8 mW if all seven kept a gate (estimate from the sign-off table).
  It costs an RTL change, 90 cells and a look at why synthesis dropped the
  two gates.
- **Lower clock gating threshold.** No flop is newly gated. The new gates
  only split sets inside units that already sit behind a gate of the RTL, and
  the hit store's counts stay ungated, so no power is to be had. At 4 bits the margin falls to 0.001 ns, and at the top 2 bits gate
  fewer bits than 8. Not worth it.
- **Synthesis settings.** The highest effort takes 529 cells and 2,064 um2
  (0.4% of the standard cells) off and improves the margin, for 70 s of
  synthesis instead of 21 s. Synthesis for area gives the release's netlist,
  and synthesis has no mapping script of its own to change beyond these.
  Registers free to merge save 160 flops (92 in the triplet generator, 43 in
  the recount, 20 in the hit store, 4 in the solver and 1 in the cluster) and
  4,120 um2, about 0.17 mW a
  partition at the units' mean flop power (estimate), but sign-off's ``rtl``
  check cannot follow merged registers, each of which would then need a proof
  and a listed module, and the scan and BIST maps change.
- **Synthesis buffers taken out at the floorplan.** ``REMOVE_ABC_BUFFERS=1``
  lets placement buffer with real wires: after the clock tree 602 cells and
  4,539 um2 (0.7%) fewer, with 0.24 ns less setup slack on the flow's
  constraints at that stage. The layout's buffers draw 0.12 mW in all, so
  the gain is area. The setting is deprecated in the stock flow, and the
  whole flow and sign-off must follow.
- **Spares at 1.5%.** The spares take 2.9% of sign-off's standard-cell area
  at both levels (the specification's 3.0% and 3.1% count against a smaller
  area). A 1.5% set of about 9,100 um2 saves 8,700 um2 a partition (1.4% of
  its standard cells) and, at the same share, 6,600 um2 at the top, but no
  power, because the spares draw 0.1 uW. Sparser grids lose the
  100 um reach (7,436 logic cells of the partition beyond it at 185 um), and
  at the top, whose columns and channel row stay, a 200 um grid still takes
  2.1%. Groups without flops keep the grid and the reach for 1.3% at both
  levels (7,925 and 5,893 um2, saving 9,900 and 7,400 um2), but then no ECO
  can add a register. One flop a group gives 2.1% at both levels.
- **SRAM read data bypass.** ``rdata <= test_mode ? din : dout`` at each
  capture flop adds 2,021 um2 (0.4% of the standard cells) and takes 0.244 ns
  off the read capture paths at synthesis (1.004 ns against 1.248 ns). Taken
  off top_11's 0.894 ns, about 0.65 ns would remain of the 0.6 ns functional
  SRAM budget. It gains test coverage, not power, and is a cost to weigh.
- **Smaller items.** Three leaf buffers of the partition's tree drive nothing
  (7 uW), which a check after the clock tree would catch. The memory
  wrappers' capture flops (0.93 mW) and the vote accumulator's ungated flops
  (0.75 mW) change in 0.5% and 5% of cycles, so gates by the read enables
  could win most of that, but the capture flops must still take every read,
  which needs a proof that nothing reads them between reads. Neither was
  tried.

The read capture slack is synthesis' timing of the paths from the three
macros to their 192 capture flops, with ideal clocks. The gains in
power come from sign-off's per-instance table of quad_10 and top_11, scaled by
the enable's share of cycles in the workload where the measure gates flops
(the hit store's write strobe ``ram_a`` is high in 1.23% of cycles). They are
estimates until a layout with the measure is signed off. The spare trials
measure the reach from every placed logic cell of the routed partition to the
middle of the nearest group, which reads 112.7 um and 121.3 um where the
specification's spare lists give 119 um and 116 um, because those lists take
another point of each cell and group.

The two clock gates together would take about 10 mW off the 85.7 mW core at
this workload, and the highest synthesis effort and the buffer removal at the
floorplan about 1% of a partition's standard-cell area each. Spares at 1.5%
save area, not power, and the SRAM bypass costs area and SRAM margin for test
coverage.

Not done
--------

No layout with any measure was routed or signed off, so no gain here is
sign-off's. Power was not computed again for any trial: the power column
comes from the released layouts. The top's buffer removal was not tried. The partitions at the top all carry ``u_quad_ne``'s
power, so the breakdown cannot tell one quadrant from another.

Weaknesses found on the way, none of which a check fails:

- three leaf buffers of the released partition's clock tree drive no clock
  pin (7 uW);
- synthesis gives the hit store's 486 count flops no gate at any threshold,
  and we have not found why;
- in the counter trial synthesis dropped the gates of two counters whose RTL
  had only changed in form.

``make power-breakdown`` was seen to fail on bad inputs, each in a copy of the
sign-off runs given as ``POWER_SIGNOFF``: a table line whose last field reads
``nan?`` (``unparsed line``, exit 2 from make), a missing ``activity.tcl``
(``missing file``), an activity line with one number (``unparsed line``), and
one register's power raised by 1 mW with its parts (three sums fail against
sign-off's figures).
