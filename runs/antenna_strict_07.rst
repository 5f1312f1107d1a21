top_07: the stricter antenna deck on the merged top
===================================================

Sign-off's antenna check does not see the antennas of nets that cross a
partition's edge, and the kit's ``antenna.drc`` passes most of those, because
it counts a diode that only a higher metal joins. We ran a stricter copy of
the kit's deck on the top's GDS of top_07, with the four partitions merged
(``6_final.gds`` of the clean clone at ee7531e, top cell ``rrf_top``). The
copy is made at run time, outside the repository, and differs from the kit's
deck in three lines: a diode counts on a net only where it is joined below the
metal being judged, so every gate ratio is taken without the credit of a
diode that a higher metal joins. The commands::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
        -e 's/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=rrf_top -rd report=antenna_top.lyrdb

It took 32 minutes on 15 threads and 3.2 GB. It evaluated the ratios of
every layer from Metal1 to TopMetal2 and ran rules Ant.a to Ant.i, with
Ant.b and Ant.e for each metal, and exited with 0. The report holds no item,
so no gate of the merged top breaks the limit under the stricter reading.

The antenna cells that the flow puts beside each partition input and beside
each gate that a partition drives (``flow/top/antennas.tcl``) are what the
stricter reading counts on at the partitions' edges. The deck was not run on
a layout with a known violation, so this run shows only that the merged top
passes it.
