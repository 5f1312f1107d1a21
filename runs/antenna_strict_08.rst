top_08: the stricter antenna deck on the merged top of release 1.0
==================================================================

The top was laid out again for the release (``top_08_release.rst``), so the
stricter copy of the kit's antenna deck ran once more on its GDS with the four
partitions merged, top cell ``rrf_top``. The deck and the commands are those
of ``antenna_strict_07.rst``: a diode counts on a net only where it is joined
below the metal being judged.

The GDS came from a build of the release layout before the clean clone's.
KLayout's ``strmcmp`` finds no difference between it and the clean clone's
``6_final.gds`` (exit 0, no output), whose bytes differ only in the date of
the header::

    strmcmp top08.gds build/top/results/ihp-sg13g2/top/base/6_final.gds

The run took 29 minutes with two threads beside other runs, and ended with
exit 0. It evaluated the ratios of every layer from Metal1 to TopMetal2 and
ran rules Ant.a to Ant.i, and the report holds no item. No gate of the merged
top breaks the limit under the stricter reading, with the 32 buffers on the
``test_mode`` wires and the output hold buffers of this layout included.

As before, the deck was not run on a layout with a known violation, so this
run shows only that the merged top passes it.
