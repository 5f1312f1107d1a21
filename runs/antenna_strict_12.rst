top_12: the stricter antenna deck on the merged top of release 1.4
==================================================================

Release 1.4 lays the top out again, so the stricter copy of the kit's antenna
deck ran once more, on the merged top GDS of the build that the top's
pre-release sign-off run read (``build/handoff/rrf_top.gds``, top cell
``rrf_top``, copied to a folder of its own, since the deck writes its report
beside the input). The deck and the commands are those of
``antenna_strict_07.rst``, run under ``nice`` beside the partition's sign-off
run.

The run took 21 min 33 s and 3.2 GB and ended with exit 0. It ran rules Ant.a
to Ant.i on every layer from Metal1 to TopMetal2, and the report holds 31
categories and no item. No gate of the merged top breaks the limit under the
stricter reading, the 400 antenna diodes of the new layout included.

As before, the deck was not run on a layout with a known violation, so this
run shows only that the merged top passes it. The release run's clean build
wrote the same merged GDS: ``scripts/gds_digest.py`` gives
dda818c3b26392e537b74c63d880b817 for both (7,685,326 records, dates
cleared), and the top's final DEF is equal byte for byte.
