quad_06: where the global route's overflow lies
================================================

The global route of quad_06 ended with 87 tracks of overflow, which detailed
routing then cleared (see the quad_06 record). We mapped it from the router's
own congestion report of that build and the DEF of its global-route database,
with ``make -f flow/quad/quad.mk quad-congestion``. Each gcell over capacity
is colored by the report's congestion figure, over the outline, the macros,
the standard cells and the pins.

.. image:: images/quad_06_congestion.png

All 68 entries of the report lie in one patch of 230 x 166 um, from
(309.6, 439.2) to (540.0, 604.8) um. That is in the west half of the logic
band, 310 um east of the port edge, 216 um above the hit store's pin edge and
385 um below the vote banks'. So the overflow is near no macro, no pin group
and no channel. It sits in the densest logic of the partition, between the
hit store's registers and the triplet generator's (compare the partition's
picture that the README links). The standard cells cover 62% of the patch,
against 38% of the partition outside the macros.

Apart from clock nets and two port nets, the named nets among the entries'
sources are the one-hot cell selects of the recount and the triplet generator
(``u_recount.scan_cell`` 30 times, ``u_triplet_gen.scan_cell`` 8 times, 81
bits each) and the hit store's per-cell hit counts (``u_hit_store.counts``, 5
times). Each select picks one cell's count out of all 81 in a wide AND-OR
tree, which suggests that the patch holds these trees.

The worst entry is vertical::

    violation type: Vertical congestion
    	comment: capacity:10 usage:14 congestion:4
    	bbox = (439.2000, 489.6000) - (446.4000, 496.8000) on Layer -

The table counts the entries by their congestion figure (cong), the tracks
over capacity in each gcell.

==========  ======  ======  ======  ======  ======  ======
Direction   cong 1  cong 2  cong 3  cong 4  gcells  tracks
==========  ======  ======  ======  ======  ======  ======
horizontal  20      4       0       0       24      28
vertical    33      8       2       1       44      59
all         53      12      2       1       68      87
==========  ======  ======  ======  ======  ======  ======

The 87 tracks match the router's total, 49 of them on Metal2, 23 on Metal3,
10 on Metal4 and 5 on Metal5. Thirty of the 44 vertical entries have only 5
to 11 tracks, and each of them lies on a TopMetal1 strap or within 0.2 um of
one. The straps are 4 um wide, every 25 um from x = 10 um, and their via
stacks from the Metal1 rails take vertical tracks. The patch's vertical
entries away from the straps have 15 to 17. The dense logic and these columns
together give the overflow. A lower placement density over this patch stays
the first change to try in the next partition run, as the quad_06 record
says.

Three entries carry congestion 1 with a usage at or under the capacity they
give (18 of 22, 19 of 19, 17 of 17), which we cannot explain from the report
alone. The map colors them by the congestion figure, like the others.

The map script refuses bad input and leaves no picture behind. Each of these
exited with 1:

=======================================  ==============================================================
Input                                    Message
=======================================  ==============================================================
no report                                ``no congestion report``
empty report                             ``no congestion entries``
a usage of ``2x``                        ``unparsed line: comment: capacity:20 usage:2x congestion:2``
the first two lines only                 ``1 entries lack their comment or bbox line``
a header line before the first entry     ``line before the first entry``
every x moved by 2000 um                 ``68 congestion entries lie outside the die``
=======================================  ==============================================================

The top of top_06 has no map. Its global route ended without overflow, so the
router wrote no congestion report, and ``make -f flow/top/top.mk
top-congestion`` stops with "no congestion report of the last global route".
The top's rule was run once from end to end on a copy of the partition's
report in a scratch build, only to see the rule work on the top's DEF, and
that picture was not kept. The rules ran on the final builds' files in a
scratch work folder, not within a whole ``make quad``.