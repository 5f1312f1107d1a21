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

Figures are sign-off's, from the partial run (``report.json``), unless the
row names the flow's final report or the router.

==========================================  ===================  ===================
figure                                      top_11 (release 1.2) top_12 trial
==========================================  ===================  ===================
synthesized cells                           12,890               12,890
placed cells (812 spares, antenna diodes)   20,312               20,681 (401 diodes)
standard-cell area                          451,033 um2          456,635 um2
utilization, macros included                95.3%                95.4%
worst setup, func / bist / shift (slow)     +1.113 / - / +0.989  +1.556 / +1.556 / +1.621 ns
worst hold, every mode (fast)               +0.102 ns            +0.092 ns
global route overflow                       0                    0
router violations, antenna nets             0, 0                 0, 0
die area                                    9,028,600 um2        9,028,594 um2
==========================================  ===================  ===================

The worst setup path in func and bist now runs from ``scan_in[49]`` into
``u_quad_ne``, and in shift it is the recovery from ``rst_n`` at
``u_distributor.g_queue[3].read_pointer[2]``, 0.63 ns better than top_11's.
The worst hold path is ``reg_wdata[3]`` into ``u_regs.threshold[3]`` at the
fast corner. Power reads 8.09 mW, which is the top's own cells only: no
partition sign-off run lay in ``build/signoff/rrf_quad``, from which the
top takes each partition's power, so it is not comparable with top_11's
85.67 mW for the core. The static IR drop (0.095%) is left out of the table
for the same reason.
