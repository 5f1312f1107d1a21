pins_release_1_1: release 1.1's pins as an input of the flow
============================================================

Release 1.1 moved 164 of the top's 259 pins by up to 129 um against release
1.0, because the stock pin placer orders the pins within the windows that
``flow/top/pins.tcl`` and ``flow/quad/pins.tcl`` give it. A new netlist or a
new seed can reorder them again, and a chip floorplan drawn on one release's
LEF then breaks on the next. From release 1.1 on, the pins are therefore an
input of the flow rather than a result.

``make pin-files`` takes each level's abstract as committed at 15ceca4
(release 1.1's ``views/rrf_quad.lef`` and ``views/rrf_top.lef``) and writes
``flow/quad/rrf_quad_pins.tcl`` (103 signal pins) and
``flow/top/rrf_top_pins.tcl`` (257 signal pins), one ``place_pin`` command a
pin with its layer, centre and size. The supply pins are left to the grid.
At the io placement step (3_2), the hook before the stock placer
(``flow/pins_from_file.tcl``) places every signal pin from the file and stops
if any is left over, so ``place_pins`` finds no pin to place
(``[INFO PPL-0002] Number of I/O 0`` at both levels). The global placement
without pins (3_1), and with it the scan stitching by location, runs before
and is untouched. ``PIN_PLACEMENT_FILE`` in each ``config.mk`` names the
file. Left empty, it gives the stock placer back for a full re-layout.

Attempts at the io placement step
---------------------------------

Each attempt ran the stock step ``do-3_2_place_iop`` on a copy of release
1.1's build, and the DEF of ``3_2_place_iop.odb`` was compared with the one
written from release 1.1's database.

=======  ==============================================  =========================================
Attempt  Hook                                            3_2 against release 1.1
=======  ==============================================  =========================================
1        ``place_pin`` from the file, nothing after      103 pins ``FIXED`` where release 1.1 has
                                                         ``PLACED``, all else equal
2        as 1, then every FIRM pin set to PLACED         ``VDD`` and ``VSS`` changed from
                                                         ``FIXED`` to ``PLACED``
3        as 2, signal pins only                          database byte for byte equal, both levels
=======  ==============================================  =========================================

``place_pin`` leaves a pin FIRM (written as ``FIXED`` in DEF), while the
placer leaves it PLACED, and the later steps carry the status into the final
DEF. The grid's supply pins are FIRM at this step too, so only signal pins
may be set back. The stock step writes its database before its closing hook,
so that hook (``flow/pins_status.tcl``) writes ``3_2_place_iop.odb`` and
``3_2_place_iop.tcl`` again.

Rebuild of release 1.1
----------------------

Both levels were built from an empty build folder at 59662a8 with 4 threads,
with ``make quad`` (5 minutes, report and picture included) and then
``make -f flow/top/top.mk top-def
TOP_JSON=designs/rrf_top_release_1_1.json`` (2 minutes), so the top was
synthesized from release 1.1's sorter and package. Every database was
compared with release 1.1's build from the first step where the pins can
differ.

====================================  ================================  ========
File                                  md5 (release 1.1 and rebuild)     Rebuild
====================================  ================================  ========
quad ``3_2_place_iop.odb``            06a0a138e31375ff5b6879b434fde3e2  equal
quad ``3_place.odb``                  e13c0dbdbfebec33cf83e8f95a1451f6  equal
quad ``6_final.def``                  a73b9794ccc1c15ff5f111e71947c202  equal
quad ``6_final.gds``, dates cleared   b71680314207a7d6d2a0cb05313b08c3  equal
quad ``rrf_quad.lef``                 f27c05b7673c152305e071fa1fa0c46f  equal
top synthesized netlist               46d2fb2fc285046ea80af5ea52646249  equal
top ``3_2_place_iop.odb``             c047957dbf3525804074017dc84d8e2b  equal
top ``3_place.odb``                   a856e922784ad06afab5c971ab676cbb  equal
top ``6_final.def``                   c8a150cc3180579fa3f18feaf81b9043  equal
top ``6_final.gds``, dates cleared    b1f870f8bfc55695f52c1258d53cf209  equal
====================================  ================================  ========

The final databases, netlists, SPEF and the top's scan map are equal too.
The GDS files differ only in the dates of their library and structure
records, which were set to zero in both before the checksum.

Pin check
---------

``make pin-check`` reads the PINS section of both levels' final DEFs and
fails on any pin that is missing, extra, or of another layer or shape than
in the file. On the rebuild::

    PASS build/quad/results/ihp-sg13g2/quad/base/6_final.def: 103 pins as in flow/quad/rrf_quad_pins.tcl
    PASS build/top/results/ihp-sg13g2/top/base/6_final.def: 257 pins as in flow/top/rrf_top_pins.tcl

``make pin-check-fault`` moves ``hit_data[0]`` up by one Metal3 track in a
copy of the top's DEF, and the check failed on it as it must::

    FAIL build/pins/rrf_top_moved.def: 1 differences from flow/top/rrf_top_pins.tcl
      hit_data[0]: Metal3 (0 1241.12 0.72 1241.32), file Metal3 (0 1240.7 0.72 1240.9)

On a copy of the rebuilt partition, the io placement step was also run with
altered files. With ``bist_done`` moved by two tracks in the file, the step
put it there and the check of that DEF against the committed file failed on
that pin alone. With ``bist_done`` left out of the file, the step stopped
(``1 pins not placed``). With ``PIN_PLACEMENT_FILE`` empty, the stock placer
placed all 103 pins and gave the same database as release 1.1.

Not checked
-----------

Sign-off, the hand-off and the top's abstract were not run on the rebuild,
because its layouts are byte for byte those of release 1.1. A
``PIN_PLACEMENT_FILE`` given on the make command line is not part of any
stage key, so a build folder does not notice the change and the place stage
must be removed by hand. ``make pin-check`` reads DEF and LEF only, and the
landing checks do not run it.
