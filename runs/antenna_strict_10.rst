top_10: the stricter antenna deck on the merged top of release 1.1
==================================================================

Release 1.1 adds spare cells to both levels, so the stricter copy of the
kit's antenna deck ran once more on the merged top GDS of the release build
(``build/handoff/rrf_top.gds`` of the clean clone, top cell ``rrf_top``). The
deck and the commands are those of ``antenna_strict_07.rst``. The deck writes
its report beside the input GDS, so the report was moved out of the hand-off
folder before the manifest was written.

The run took 1,002 s beside two sign-off runs and ended with exit 0. It ran
rules Ant.a to Ant.i on every layer from Metal1 to TopMetal2, and the report
holds 31 categories and no item. No gate of the merged top breaks the limit
under the stricter reading, the spare cells' tie nets included.

As before, the deck was not run on a layout with a known violation, so this
run shows only that the merged top passes it.
