lvs_device: device-level LVS of both levels, the SRAM as a black box
=====================================================================

The hand-off's GDS of each level was compared with its LVS netlist by the
kit's KLayout LVS deck (``run_lvs.py`` in deep mode) on release 1.2's layouts
(quad_10 and top_11, rebuilt from a clean clone at be4b878). Both levels
match. The kit's SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist`` is a black box:
its pins and the nets on them are compared, its contents are not. At the top
the partition is a black box too, so the top's run compares the spine, the
channels and the partitions' pins, and the partition's own run covers the
rest.

Why a black box
---------------

The deck cannot judge the SRAM itself. Two cells inside the kit's SRAM
(``RSC_IHPSG13_CDLYX1_DUMMY`` and ``RSC_IHPSG13_DFPQD_MSAFFX2P``) fail it
against the kit's CDL even on the SRAM's own GDS, and the deck then skips
every circuit that holds the SRAM, the partition and the top included
(``runs/lvs_netlists.rst``). That is the kit's fault and stays open. The
deck has no black-box option of its own, so the black box is made on copies
of the inputs in ``build/lvs``, and the kit's files are neither edited nor
copied:

- In the GDS copy each black-box cell keeps only its pin shapes (also drawn
  on the layer's drawing datatype, since the deck connects only drawing) and
  its labels. Before that, the placed cell's pins and labels must equal those
  of the reference GDS (the kit's SRAM GDS, or the partition's hand-off GDS).
- KLayout purges a circuit without devices, and with it the pins of an empty
  cell. Each labelled pin therefore gets a short metal stub with the kit's
  metal resistor marker inside the cell (1 um long), and the schematic's
  black box is an empty-bodied subcircuit with the same resistors, one a pin.
  A swapped pair of pin nets then shows as a mismatch of those resistors.
- Vias and fill cells, which hold no devices, are flattened into their
  parents. The deck purges device-less circuits one reference at a time,
  which had taken over an hour on the partition alone.
- A black box passes only when the deck matches the netlists, its circuit is
  matched and every pin is paired. The one exception is a pin whose net has
  no other connection in any circuit that places the box: the extractor
  makes no pin of such a net. At the top these are ``cand_data[28..31]`` of
  every partition, which the top leaves unconnected.

``scripts/lvs_device.py`` does this and reads the verdict from the deck's own
line (``INFO : Congratulations! Netlists match.``), never from the deck's
exit status, which is 0 even where KLayout stopped on an error.

Results
-------

========  ==================================  ==================================  ========  ======
Level     Black boxes, pins paired            Devices extracted                   Time      Memory
========  ==================================  ==================================  ========  ======
rrf_quad  three SRAMs, 379 of 379 each        389,278 MOS, 14 antenna diodes,     8.0 min   1.7 GB
                                              1,137 pin stubs
rrf_top   four partitions, 101 of 105 each    279,158 MOS, 792 antenna diodes,    13.6 min  1.5 GB
          (four unconnected ``cand_data``)    420 pin stubs
========  ==================================  ==================================  ========  ======

From the partition's log::

    INFO : Congratulations! Netlists match.
    | Outcome          | Comparison mode: PASS (netlists match).                      |
    lvs_device: rrf_quad: black box RM_IHPSG13_2P_512x32_c2_bm_bist: matched, 379 of 379 pins paired
    lvs_device: PASS rrf_quad: netlists match, 8.0 min, 1.7 GB at most

and the top's::

    lvs_device: rrf_top: black box rrf_quad: matched, 101 of 105 pins paired, unconnected in every parent:
        CAND_DATA[28] CAND_DATA[29] CAND_DATA[30] CAND_DATA[31]
    lvs_device: PASS rrf_top: netlists match, 13.6 min, 1.5 GB at most

The first top run, before the exception for unconnected pins, failed on
exactly those four pins, with the deck's match line present.

Bad inputs
----------

``make lvs-faults`` runs the same deck on faulty copies of the LVS netlists,
each of which must end with the deck's mismatch line. All four did:

==========================================================  ========  ====================  ========
Fault                                                       Level     Verdict               Time
==========================================================  ========  ====================  ========
A inputs of cells ``_23373_`` and ``_23374_`` swapped       rrf_quad  netlists don't match  7.9 min
``A_ADDR<0>`` and ``A_ADDR<1>`` of the hit RAM swapped      rrf_quad  netlists don't match  7.7 min
antenna diode ``ANTENNA_1`` removed                         rrf_quad  netlists don't match  7.7 min
``in_data[0]`` and ``in_data[1]`` of ``u_quad_ne`` swapped  rrf_top   netlists don't match  13.4 min
==========================================================  ========  ====================  ========

Run time and make targets
-------------------------

``make lvs`` runs the partition and then the top (about 22 minutes on two
cores one after the other), and ``make lvs-faults`` the four faulty copies,
four at once (14 minutes). ``make signoff`` runs both side by side after the
project's other checks, which adds about 22 minutes to the release run.
``make lvs-quad`` still runs the partition with the kit's SRAM in full, and
fails as long as the kit's SRAM fails the deck.

Not covered
-----------

The SRAM's contents are not compared, which is the kit's part. The top's run
does not look inside the partitions, and checks only that the cell it places
carries the partition GDS's pins and labels. That the placed cell is the
partition's hand-off GDS in full was compared once, outside any make
target: the XOR of the two cells' flattened shapes was empty on each of the
partition GDS's 34 layers (KLayout's Python module, 2.8 minutes).

