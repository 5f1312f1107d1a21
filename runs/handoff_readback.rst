handoff_readback: the top's hand-off views read as the chip would
=================================================================

The chip integrates ``rrf_top`` from the hand-off views alone: a Liberty view
at each of the slow, typical and fast corners, the abstract LEF, and the GDS
with the four partitions merged. This record reads the hand-off of the
layouts quad_07 and top_07 at commit ee7531e, as ``make handoff`` wrote it,
the way a chip timer and floorplan would see it. Every port is held against
its budget in *Muscatel-RRF integration notes*, section Port timing, and the
abstract against the layout.

::

    make readback READBACK_DIR=HANDOFF          # default build/handoff
    make readback-faults READBACK_DIR=HANDOFF   # faulty copies, each of which must fail

The readback also takes the flat timing and insertion logs from the ``top``
folder beside the hand-off (``--flat`` names another one), and ``--ports
FILE`` writes the arcs and slacks of all ports as CSV. It fails on any input it
cannot read, a missing corner, table or arc included. On this hand-off it
ends with::

    PASS hand-off readback: 0 failures

How the arcs are judged
-----------------------

The views count every arc from the ``clk`` pin, so each arc holds the clock
insertion inside the block. We take it that the chip drives ``clk`` early by
the mean insertion I of the block, so that the registers on both sides see
the same edge. Each check then reads as below, with the 8.62 ns period and
the outside delay of the port group. The setup side is the inside budget,
4.46 ns for ``hit_*``, 4.96 ns for ``ring_*`` and 4.06 ns for ``reg_*`` and
``scan_*``.

=============  ======================================================
Check          Passes when
=============  ======================================================
input setup    setup arc + I <= 8.62 - outside - 0.26
input hold     hold arc - I <= 0 - 0.05
output setup   1.05 x late clock-to-output - I <= 8.62 - outside - 0.26
output hold    0.95 x early clock-to-output - I >= 0 + 0.05
=============  ======================================================

The views hold delays close to nominal. A timer derates the delay arcs of a
model as it does those of a cell and leaves the check arcs alone, so the
clock-to-output arcs get the 5% of the constraints each way and the setup and
hold arcs none. OpenSTA shows both. On the netlist and parasitics of the
routed top, ``reg_rdata[17]`` at fast takes 1.142 ns early and 1.266 ns late
with the derates and 1.202 and 1.206 ns without, against 1.215 and 1.222 ns
in the view. The view in a wrapper netlist, derated, reaches the port at
1.176 ns, which is the early arrival of the flat run. These figures come from
``scripts/views_crosscheck.tcl``::

    CORNER=fast HANDOFF=build/handoff OUT=build/readback sta -no_init -exit scripts/views_crosscheck.tcl

==========  ========  ===============================================================
Corner      I (ns)    Source
==========  ========  ===============================================================
slow        2.560     mean arrival over the 25,307 register clock pins in the
                      insertion check, 2.606 ns, less 0.046 ns that the driver
                      of the constraints adds on ``clk``
typical     1.629     estimate, 1.048 times the latest clock tree arc of the view
fast        1.100     latency of the register that the port delays count from in
                      the flat fast run, 1.121 ns, less 0.021 ns for the driver
==========  ========  ===============================================================

I is 1.048 times the latest clock tree arc of the view at slow and 1.047
times at fast, which is why the typical corner takes that ratio.
*Muscatel-RRF partition budgets*, section Budgets, gives 2.57 ns at the
registers of the top and 2.60 to 2.63 ns in the partitions at slow, with the
driver delay included.

The operating point is that of the constraints. Each input is driven by a
sg13g2_buf_4 from zero input slew into the pin capacitance (0.081 ns on
``clk`` at slow, 0.036 ns at fast), and each output drives 10 fF. Tables are
interpolated as a timer does, linearly past their edges. The late
clock-to-output arc is read at 10 fF plus the capacitance of the pin itself,
which is the load OpenSTA puts on a model output. The early arc is read at
10 fF alone, which can only lower it, to stay on the safe side for hold. The
``hit_ready`` pin has 42 fF, so its early arc is read below the table. Only the operating point is judged. The table column below is the
worst value anywhere in the table, at any ``clk`` slew up to 1 ns and any load
up to the pin's limit.

The table lookup of the readback agrees with OpenSTA on the same views, with
the same driver and load, to 0.1 ps.

=================================  ======  =========  =========
Arc (before derating)              Corner  OpenSTA    Readback
=================================  ======  =========  =========
``hit_ready`` clock-to-output      slow    4.3778     4.3777
``reg_addr[4]`` setup              slow    0.5073     0.5074
``reg_addr[4]`` hold               slow    1.6580     1.6580
``hit_ready`` clock-to-output      fast    1.8242     1.8242
``reg_rdata[17]`` clock-to-output  fast    1.2218     1.2219
``reg_addr[4]`` setup              fast    0.1743     0.1743
``reg_addr[4]`` hold               fast    0.7148     0.7148
=================================  ======  =========  =========

Release hand-off (top_08)
-------------------------

``make signoff`` read the hand-off of release 1.0 back in the clean clone at
4ba628d, after the flat timing and insertion checks of the same build
(``top_08_release.rst``). Its views come from each corner's own parasitics,
and the top's flow keeps 0.1 ns more hold at its outputs than the budget. It
ended with ``PASS hand-off readback: 0 failures``. The mean insertion I was
2.602 ns at slow, 1.064 ns at fast, and 1.621 ns estimated at typical.

======  =====  ===  =====================  =======  =====================  =======
Corner  Group  Dir  Setup                  Table    Hold                   Table
======  =====  ===  =====================  =======  =====================  =======
slow    hit    in   +2.048 hit_valid       +1.526   +0.595 hit_data[26]    +0.050
slow    hit    out  +2.454 hit_ready       +0.696   +1.332 hit_ready       +1.357
slow    ring   in   +2.705 ring_ready      +2.472   +0.865 ring_ready      +0.335
slow    ring   out  +2.744 ring_data[23]   +1.080   +0.465 ring_data[28]   +0.540
slow    reg    in   +1.545 reg_req         +1.264   +0.413 reg_we          -0.044
slow    reg    out  +3.011 reg_rdata[6]    +1.268   +0.467 reg_rdata[24]   +0.404
slow    scan   in   +1.713 scan_in[49]     +1.451   +0.462 scan_in[6]      +0.022
slow    scan   out  +1.727 scan_out[53]    -0.000   +0.479 scan_out[1]     +0.411
fast    hit    in   +3.528 hit_valid       +3.250   +0.236 hit_data[26]    -0.001
fast    hit    out  +3.752 hit_ready       +2.955   +0.419 hit_ready       +0.429
fast    ring   in   +4.097 ring_ready      +3.949   +0.362 ring_ready      +0.126
fast    ring   out  +4.248 ring_data[23]   +3.511   +0.097 ring_data[28]   +0.134
fast    reg    in   +3.011 reg_req         +2.875   +0.205 reg_we          -0.010
fast    reg    out  +3.720 reg_rdata[6]    +2.973   +0.098 reg_rdata[24]   +0.075
fast    scan   in   +3.143 scan_in[49]     +2.983   +0.209 scan_in[8]      -0.002
fast    scan   out  +3.283 scan_out[52]    +2.536   +0.103 scan_out[6]     +0.079
======  =====  ===  =====================  =======  =====================  =======

Output hold at fast, the thin margin of the earlier hand-off below, is now
+0.097 ns at least at the operating point and +0.075 ns over the whole table.
Away from the operating point the tables of a few inputs reach slightly
negative hold (-0.044 ns on ``reg_we`` at slow, -0.010 ns at fast), and the
slow table of ``scan_out[53]`` reaches -0.000 ns of setup. The readback
reports only that these lie somewhere in the tables, away from the driver and
load of the constraints, and not at which point.
The check passes on the operating point only, so these are listed, not
failed. The flat fast log now gives a per-port figure only for the setup
path from ``reg_req`` (flat +3.023 ns, views +3.011 ns), because the worst
hold endpoints of the flat run lie inside the partitions. The LEF matches
the GDS as before (259 pins, no uncovered metal).

The sections below describe the first reading, of the hand-off of quad_07
and top_07.

Port budgets
------------

Slack in ns at the operating point, with the port that sets it, and the
worst over the whole table.

======  =====  ===  =====================  =======  =====================  =======
Corner  Group  Dir  Setup                  Table    Hold                   Table
======  =====  ===  =====================  =======  =====================  =======
slow    hit    in   +2.145 hit_eop         +1.603   +0.595 hit_data[14]    +0.242
slow    hit    out  +2.424 hit_ready       +0.967   +1.343 hit_ready       +1.369
slow    ring   in   +2.713 ring_ready      +2.443   +0.911 ring_ready      +0.534
slow    ring   out  +2.945 ring_data[16]   +1.411   +0.410 ring_data[10]   +0.452
slow    reg    in   +0.992 reg_addr[4]     +0.689   +0.654 reg_wdata[4]    +0.345
slow    reg    out  +3.434 reg_rdata[16]   +1.846   +0.133 reg_rdata[17]   +0.055
slow    scan   in   +1.571 scan_in[53]     +1.300   +0.662 scan_in[7]      +0.349
slow    scan   out  +1.794 scan_out[41]    +0.175   +0.141 scan_out[3]     +0.059
fast    hit    in   +3.503 hit_eop         +3.171   +0.221 hit_data[14]    +0.032
fast    hit    out  +3.645 hit_ready       +2.991   +0.495 hit_ready       +0.510
fast    ring   in   +4.031 ring_ready      +3.885   +0.362 ring_ready      +0.163
fast    ring   out  +4.152 ring_data[16]   +3.469   +0.137 ring_data[10]   +0.160
fast    reg    in   +2.785 reg_addr[4]     +2.645   +0.251 reg_wdata[4]    +0.075
fast    reg    out  +3.817 reg_rdata[16]   +3.117   +0.004 reg_rdata[17]   -0.024
fast    scan   in   +3.037 scan_in[53]     +2.911   +0.263 scan_in[7]      +0.087
fast    scan   out  +3.134 scan_out[41]    +2.423   +0.011 scan_out[3]     -0.019
======  =====  ===  =====================  =======  =====================  =======

The typical corner lies between the two, with its least setup slack
+2.142 ns (``reg_addr[4]``) and its least hold slack +0.057 ns
(``reg_rdata[17]``). The ``reg_wdata[31:8]`` inputs have no arc at any corner,
because no instance pin of the netlist reaches them. ``rst_n`` has a setup arc
against ``clk`` (1.690 ns at slow, 0.683 ns at fast), which is not judged,
because its bound is a maximum delay from the pin and not a clocked budget.
``scan_en`` and ``test_mode`` are constant in the function mode and have no
arcs.

Where the budgets are tight
---------------------------

Output hold at the fast corner is the only thin margin. In the flat run
``reg_rdata[17]`` leaves its flop through a single buffer to the pin, so its
earliest clock-to-output at fast, 0.95 x 1.215 ns, is only 4 ps more than the
insertion plus the hold uncertainty, and ``scan_out[3]`` has 11 ps. Both pass
at 10 fF and fail by up to 24 ps with a lighter load or a sharper ``clk``
edge than the constraints assume. The flat run shows 0.021 ns on
``reg_rdata[17]``, but 0.016 ns of that is credit for the clock path that
launch and capture share inside the block, which a timing model cannot carry.
The chip should therefore keep at least 10 fF on ``reg_rdata`` and
``scan_out``, and count the hold uncertainty as the only margin for skew
between its registers and the mean insertion of the block.

In setup the inputs of the register port are the tightest, +0.992 ns at slow
on ``reg_addr[4]`` (+0.689 ns over the table), because the address decode of
the register block sits between the pins and the read data flops. Input hold at
fast keeps +0.221 ns at least, and every other setup check has more than
1.5 ns.

Views against the flat timing
-----------------------------

The flat logs give per-port figures only at the fast corner, where the setup
path from ``reg_addr[5]`` is the worst in the function mode and the output
hold paths are the five worst hold endpoints. The slow log reports no port.

======  =================  =====  ======  ======  ============
Corner  Port               Check  Flat    Views   Views - flat
======  =================  =====  ======  ======  ============
fast    ``reg_addr[5]``    setup  +2.823  +2.786  -0.037
fast    ``reg_rdata[10]``  hold   +0.03   +0.012  -0.018
fast    ``reg_rdata[11]``  hold   +0.03   +0.011  -0.019
fast    ``reg_rdata[12]``  hold   +0.03   +0.008  -0.022
fast    ``reg_rdata[17]``  hold   +0.021  +0.004  -0.017
fast    ``scan_out[3]``    hold   +0.03   +0.011  -0.019
======  =================  =====  ======  ======  ============

The views are the more pessimistic in every row. On output hold the arrival
agrees with the flat run (1.176 ns), and the gap is the 0.016 ns of shared
clock path credit. The rest, under 2 ps, comes from reading the early arc
without the pin capacitance and from the driver delay on ``clk``. The flat
figures of ``reg_rdata[10]`` to ``[12]`` and ``scan_out[3]`` are printed to
10 ps only. On the ``reg_addr[5]`` setup path the setup arc of the view
(0.174 ns, falling) is 0.058 ns larger than the data delay plus setup less
the capture clock of the flat path (0.116 ns). Two differences in the inputs
can give a gap of this size, and their shares were not measured. The views
are written from the parasitics of the layout itself at every corner
(194.7 pF in all), while the flat fast run takes the sign-off extraction at
fast (185.1 pF scaled by 0.88, 162.9 pF). The check arc of the view is also
nominal, where the flat path derates data late and clock early.

The same parasitics at every corner also mean that the slow views see about
6% less wire capacitance than the slow sign-off extraction (207.4 pF). At
slow the setup figures above may therefore be a few picoseconds optimistic
per path. The flat slow log has no port figure to measure this against.
Later hand-offs write each view from the parasitics of its own corner, which
removes this difference.

Abstract and layout
-------------------

The readback takes the layer and datatype of the drawing, pin and text
purposes of each metal, and of the prBoundary, from the KLayout layer
properties of the kit.

=========  =====================================  ========================================
Item       LEF                                    GDS
=========  =====================================  ========================================
size       3691.68 x 2445.66 um                   top cell box and prBoundary the same,
                                                  at the origin
pins       259 pins, all on the die edge          259 labels, 446 pin shapes, every label
                                                  inside its pin and every pin shape under
                                                  a LEF pin
Metal1     one obstruction, the whole die         no metal uncovered
Metal2     one obstruction, the whole die         no metal uncovered
Metal3     one obstruction, the whole die         no metal uncovered
Metal4     one obstruction, the whole die         no metal uncovered
Metal5     one obstruction, the whole die         no metal uncovered
TopMetal1  one obstruction, the whole die         no metal uncovered
TopMetal2  one obstruction, the whole die         no metal uncovered
=========  =====================================  ========================================

The signal pins are on Metal2 (187) and Metal3 (70), and VDD and VSS are
the TopMetal2 straps, one label each. Because the obstructions cover the
whole die on every metal, TopMetal2 included, the chip can route nothing
across the block, and its grid can meet VDD and VSS only on the strap shapes
themselves.

Faulty inputs
-------------

Each fault is a copy of the hand-off with one file changed and the rest
linked, and each must fail with its own message.

=================  =====================================================  ====  ====================================================
Fault              Change                                                 Exit  First matching failure
=================  =====================================================  ====  ====================================================
pin moved          LEF: ``hit_data[0]`` 5 um along the west edge          1     LEF pin hit_data[0]: no GDS label inside its
                                                                                rectangles
obstruction cut    LEF: Metal3 obstruction starts 20 um in from the west  1     LEF: Metal3 obstructions leave 1041.168 um2 of GDS
                                                                                metal uncovered
arc over budget    slow Liberty: 1.5 ns added to the setup arc of         1     slow reg input: setup slack -0.508 ns at
                   ``reg_addr[4]``                                              reg_addr[4]
table row short    typical Liberty: one value dropped from a setup row    1     typ view: ... pin hit_valid: rise_constraint has
                   of ``hit_valid``                                             rows of [6, 7, 7, 7, 7, 7, 7] values
corner missing     fast Liberty removed                                   1     fast view: Liberty: No such file or directory
=================  =====================================================  ====  ====================================================

The moved pin also fails twice more, on the LEF rectangle that is no longer on
the GDS pin datatype and on the GDS pin shape that no LEF pin covers::

    FAIL LEF pin hit_data[0]: Metal3 rectangle (0.0, 1245.7, 0.72, 1245.9) is not on the GDS pin datatype
    FAIL LEF pin hit_data[0]: no GDS label inside its rectangles (labels: Metal3 (0.36, 1240.80))
    FAIL GDS: 1 Metal3 pin shapes outside every LEF pin, first at (0,1240.7;0.72,1240.9)

Not checked
-----------

- The insertion at the typical corner is an estimate, because no insertion
  check or flat run covers that corner.
- The slow arcs have no flat per-port figure to compare with, only the
  reading of the same view in OpenSTA.
- The views are of the function mode only. The budget of the scan pins in the
  shift mode at 40 ns, the 6.0 ns bound on ``rst_n`` and the constant test
  pins are not in them.
- Liberty power, pin limits (maximum transition and capacitance), the antenna
  figures of the LEF and the views of the partition are not read.
