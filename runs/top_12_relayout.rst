top_12: the top laid out again from the current RTL
===================================================

The top's RTL takes two more fixes, in the sorter, the distributor and the
register block, which are too many for the spare gates. The top therefore
gets a full re-layout from ``design.json``, and the eco and resynthesis
stages leave the build. The partition keeps release 1.1's layout (quad_10),
taken from the integration build without a rerun, and ``make base-check``
still holds it to release 1.1's checksums.

Flow
----

The top's layout stages now synthesize the sources of ``design.json``, and
their own finished layout in the stock ``base`` variant is the final one.
Pins still come from ``flow/top/rrf_top_pins.tcl``, and the spares, scan
swap and stitch, clock tree and routing settings are as before. The picture,
power sources, hand-off and final report follow the finish stage, and every
path that named the eco variant names ``base``. Sign-off's ``[files]`` take
the synthesized netlist and the final layout, and the ``[frozen]`` block is
gone, because nothing of release 1.1's base layers is kept.
``flow/top/eco.tcl``, ``scripts/eco_timing.tcl``, ``rtl/release_1_1`` and
``designs/rrf_top_release_1_1.json`` stay in the tree outside the build.

``make base-check`` compares only the partition now. With a wrong
``quad_def`` record it fails::

    FAIL  quad_def a73b9794ccc1c15ff5f111e71947c202 (release 1.1 00009794ccc1c15ff5f111e71947c202)  build/quad/results/ihp-sg13g2/quad/base/6_final.def
    pass  quad_gds b71680314207a7d6d2a0cb05313b08c3 (release 1.1 b71680314207a7d6d2a0cb05313b08c3)  build/quad/results/ihp-sg13g2/quad/base/6_final.gds
    base-check: 1 of 2 equal to release 1.1

and with the recorded file it passes, 2 of 2.

Trial on the RTL before the fixes
---------------------------------

The trial built the top at 67d9d3b, on the RTL before the two fixes, with
four threads. ``make top`` took 266 s from synthesis to the final report,
``make handoff`` 2,101 s (the top's ATPG 1,486 s of it), and the partial
sign-off run 505 s with ``-j 4``. The global route ended without overflow::

    Total          1225904        220292           17.97%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1990.8, 1524.6) (2016.0, 1549.8) um: 81% of what detailed routing can fill; 0.0% of the die is above 100%.

The detailed router ended with no violation after four iterations (548,
22, 3, 1, 0), and neither route left an antenna violation. The floorplan
and scan check passed every target (10 chains of at most 453 flops, all 532
clock gates on ``scan_en``, 58 spare groups whole and fixed), and
``make pin-check`` found all 257 pins where the pin file puts them. The
partial sign-off run passed all 21 of its checks.

Final on the fixed RTL
----------------------

The RTL fixes came in at 5fb2267 and were merged without conflict. They
change ``rrf_pkg.sv`` as well, so the partition's synthesis ran again and
wrote the same netlist (its result hash did not change), and no later
partition stage ran. ``make top`` took 271 s from the top's synthesis to the
final report, ``make handoff`` 2,206 s, and the partial sign-off run 619 s
with ``-j 4``. All 21 checks passed, the equivalence with the synthesized
netlist and with the RTL among them (67 of 67 outputs, 4,531 of 4,531
registers). The global route again ended without overflow::

    Total          1225904        219000           17.86%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1990.8, 1247.4) (2016.0, 1272.6) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The detailed router reached no violation in its fourth iteration (434, 30,
6, 0), with no antenna violation, and the floorplan and scan check, the pin
check and the hand-off's own checks (LVS cells, BIST map, scan maps, scan
capture and the pattern files) passed.

The worst setup path is the reset recovery in shift from ``rst_n`` to
``u_distributor.g_queue[3].write_pointer[1]``, timed against a 6 ns bound.
It meets it by 0.741 ns, 0.25 ns less than in top_11 and 0.88 ns less than
in the trial. The flow does not repair this bound, so its slack moves with
each placement of the reset tree's buffers::

    4.9478   data arrival time
    5.6888   data required time (6.0 ns max_delay, 0.3112 ns recovery)
    0.7410   slack (MET)

No timing missed, so the flow's settings stay as they were.

Figures
-------

Figures are sign-off's, from the partial runs (``report.json``). Placed
cells hold the 812 spare cells and the antenna diodes.

============================================  ============  ============  ============
figure                                        top_11        top_12 trial  top_12
============================================  ============  ============  ============
synthesized cells                             12,890        12,890        12,994
placed cells                                  20,312        20,681        20,679
standard-cell area, um2                       451,033       456,635       457,383
utilization, macros included                  95.3%         95.4%         95.4%
worst setup, ns                               +0.989        +1.556        +0.741
worst setup in func (and bist), ns            +1.113        +1.556        +1.520
worst setup in shift, ns                      +0.989        +1.621        +0.741
worst hold (fast corner), ns                  +0.102        +0.092        +0.098
global route overflow                         0             0             0
router violations, antenna nets               0, 0          0, 0          0, 0
spare cells in use                            6             not read      0
scan patterns, fault coverage                 1,466, 91.22% 1,461, 91.22% 1,519, 91.22%
die area, um2                                 9,028,600     9,028,594     9,028,594
============================================  ============  ============  ============

The worst hold path is ``reg_wdata[3]`` into ``u_regs.threshold[3]`` at the
fast corner in both top_12 builds.

Not checked
-----------

Power reads 8.09 mW in the trial and 8.01 mW in the final, which is the
top's own cells only. The top takes each partition's power from the
partition's sign-off run in ``build/signoff/rrf_quad``, and none lay there,
so the figure is not comparable with top_11's 85.67 mW for the core. The
static IR drop (0.098%) is low for the same reason. The partial run left out
lock, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals,
faults and record, so the kit's DRC deck and the device-level LVS did not
run on this layout. Six of the seven committed top views in ``views/``
(the LEF, the three Liberty files, the scan chains and the spare list)
differ from the ones this hand-off wrote in ``build/views``, so sign-off's
``rebuilt`` check will fail until ``make update-views`` is run on it.
