top_content_keys: the top's stages rerun on content
===================================================

The top used to call the stock flow's stage targets, which follow file
dates. A changed setting in ``flow/top/config.mk`` reran nothing, because no
stage depends on that file, and the netlist copy was handed to the flow as
old (``-o``), so a new netlist did not rerun the layout either. Some hooks
are prerequisites of the stock flow's files and others are not, so touching
``antennas.tcl`` reran global route to GDS while an edit to ``cts_post.tcl``
reran nothing. Every call merged the GDS again.

The top now builds in keyed stages on the macro that the partition uses, which
moved to ``flow/stage.mk``. The stages are the copy of the partition's views,
synthesis, floorplan, placement, clock tree, global route, detailed route,
finish, picture and hand-off. A stage's key hashes its scripts, the SDC where
it reads it (every ``rrf_top*.sdc`` for synthesis), the tools' make files, its
own section of ``config.mk`` with every section above it, and the result
hashes of the stage before it and of the view copy. A stage runs when its key
changes or its result is missing, and its result hash (ODB and SDC, the
netlist for synthesis) is what the next stage sees. The sections above a stage
count because the stock flow reads settings again later, the routing layers
of the floorplan section up to the final report, for one. The timing repair
section therefore moved ahead of the floorplan, whose repair reads it too.

Runs
----

The top was built from the sources of 1c088c4 on the views of the
partition's last run (quad_06), with 4 threads. Every call below was
``make -f flow/top/top.mk top-def top-picture top-handoff``. The clean build
took 3 min 12 s: synthesis 28 s, floorplan 22 s, placement 25 s, clock tree
23 s, global route 10 s, detailed route 16 s, finish with the GDS merge 52 s,
picture 5 s and hand-off 10 s. The floorplan and scan check passed on it
with the figures of top_06 (outline 3756 x 2491 um, channel 41.6 um, ten
chains of 445 or 446 flops).

====  ==========================================  =====================  ==========
call  change before the call                      stages that ran        time
====  ==========================================  =====================  ==========
1     none, clean build                           all ten                3 min 12 s
2     none                                        none                   0.6 s
3     eleven inputs touched, content kept         none                   0.5 s
4     ``PLACE_DENSITY`` 0.55 to 0.56              placement to hand-off  2 min 51 s
5     ``PLACE_DENSITY`` back to 0.55              placement to hand-off  3 min 8 s
6     a comment line added to ``antennas.tcl``    global route           16 s
7     that line removed                           global route           15 s
8     a comment line added to ``rtl/rrf_top.sv``  synthesis              31 s
9     that line removed                           synthesis              38 s
10    ``build/top/rrf_top.png`` removed           picture                not timed
====  ==========================================  =====================  ==========

The touched inputs of call 3 were ``design.json``, ``rtl/rrf_top.sv``,
``rrf_top.sdc``, ``rrf_top_func.sdc``, the synthesis script, ``tools.mk``,
``config.mk``, ``antennas.tcl``, ``scan_stitch.tcl``, the copied partition LEF
and the top's netlist. Calls 2 and 3 printed no line at all. Call 4 printed
these commands and no other (paths shortened, each stock flow call given by
its targets)::

    make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=./flow/top/config.mk ... do-place
    make ... do-cts
    make ... do-5_1_grt
    make ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    make ... do-finish do-gds
    QUAD_LEF=./build/top/quad_views/rrf_quad.lef TOP_DEF=./build/top/results/ihp-sg13g2/top/base/6_final.def TOP_PNG=./build/top/rrf_top.png ...
    mkdir -p ./build/handoff && cd . && for corner in slow typ fast; do ...

Call 5 printed the same seven lines, and calls 6 and 7 only
``make ... do-5_1_grt``. The key files after call 4, against those of call 1::

    quad-views  ran=no  key=same    hash=same
    synth       ran=no  key=same    hash=same
    floorplan   ran=no  key=same    hash=same
    place       ran=yes key=changed hash=same
    cts         ran=yes key=changed hash=same
    grt         ran=yes key=changed hash=same
    route       ran=yes key=changed hash=same
    finish      ran=yes key=changed hash=changed
    picture     ran=yes key=changed hash=same
    handoff     ran=yes key=changed hash=changed

The placement came out the same byte for byte, because both densities lie
below what the placer accepts for this core. It raised the target to 0.64 in
the first global placement and to 0.62 in the second. ``PLACE_DENSITY`` thus
has no effect on the top at present. The clock tree and both routes reran all
the same, since their keys hold the placement section. Finish's hash changed
only through the GDS, which carries its write date, so the picture and the
hand-off follow every finish run. After call 5 the keys of placement to finish
equalled those of call 1, and every result but the GDS came out as in call 1.
In calls 6 to 9 the global route and the netlist came out unchanged, so no
later stage ran.

The previous rules were asked for their plans by a dry run of their stock flow
targets, on a copy of this build with its dates put in stage order:

=====================================  =====================================  ============
change                                 file-date rules                        content keys
=====================================  =====================================  ============
none                                   GDS merge                              none
``rtl/rrf_top.sv`` or SDC touched      synthesis and netlist copy, no layout  none
``antennas.tcl`` touched               global route to GDS                    none
``scan_stitch.tcl`` or config touched  GDS merge                              none
``PLACE_DENSITY`` changed              GDS merge                              placement on
comment added to ``antennas.tcl``      global route to GDS                    global route
=====================================  =====================================  ============

A missing input stops a stage. With ``QUAD_SOURCE`` on an empty folder,
``top-place`` ran synthesis without the views and then stopped at the view
copy with ``quad-views: missing .../views/rrf_quad.lef`` and make's error.
Without the partition's views, as in CI, ``top-synth-netlist`` ran synthesis
alone (42 s) and a second call ran nothing. ``top-floorplan-check`` and
``top-power-sources`` ran on the result. The partition's key files, computed
by the shared macro from the same sources, came out equal to those of quad_06
byte for byte.

Open and unchecked
------------------

- The make files themselves are not keyed. After an edit to a stage's
  commands in ``flow/top/top.mk``, that stage's key file
  (``build/top/keys/NAME.key``) must be removed to rerun it.
- Installed files (the stock flow's scripts, the kit and the sign-off helper
  that ``rrf_top.sdc`` sources) are not keyed.
- The partition's copied views count as one input, so a change to any of them
  reruns the top from synthesis.
- A setting reruns every later stage, even where its own stage's result came
  out the same, as in call 4.
- The partition keeps its own keys, each stage on its own sections only, so
  a later stage there does not see a change to an earlier section that it
  reads again. Its floorplan does not key the SDC, which reaches it through
  synthesis only by the netlist, and its heading "corners, each with the
  memory's view" matches no section name, so those lines count under
  "memories".
- The landing checks and the sign-off command did not run on this change.
