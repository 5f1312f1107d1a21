Weak records beside rings near a center line
============================================

Six of the reference model's center-line tests were strict expected misses.
A ring of radius 15 with 40 hits, on the horizontal line, at the plane center,
or across or beside either line, gave a second record of a smaller ring a few
pixels from its center (radius 8 to 10, count 6 to 9).

Cause
-----

The second record comes from a bin on a center line, which the cluster passes
at half the threshold. Take the ring at (96, 64), seed 0. In the north-east
partition the bin cx = 10, cy = 0, radius bin 1 holds 5 votes. Four of them are
the four triplets of the hits (110, 59), (111, 61), (111, 66) and (110, 68) on
the ring's east side. Rounded to whole pixels, these four hits lie on one
circle of radius 7.9 centered at (103.5, 63.5), right on the line. The fifth
comes from three hits further round the same arc. Every neighbour of the bin
has 5 votes or fewer, so the bin is a maximum. The 5 votes pass the halved
threshold of 4, while a bin off the line would need 8. The fit then moves the
candidate to (103, 65) radius 9 and counts 8 hits on the arc it shares with
the ring. Its radius differs from the ring's by 6 pixels, so neither of the
sorter's merge rules joins it to the ring's record at (96, 64) radius 15
count 28.

The eight such records in the 35 model events all look alike. The weak
candidate comes from a bin on a line, touches the ring from inside, and has
less than half of the ring's count.

Fix
---

The sorter drops a candidate from a bin on a center line when it runs along
the inside of a kept ring. That holds when its count is at most two thirds of
the ring's and its square (center plus and minus radius) lies inside the
ring's square widened by 3 pixels, with one of its edges within 3 pixels of
the ring's. The specification's *Sorter* section gives the rule and
*RTL freeze* lists the change (bcfb49d).

Three other rules were weighed first. Dropping a candidate of a
halved bin whose count stays under the full threshold removes only the weak
records of count 6 and 7, and 8 and 9 remain. Using the halved threshold only
when the partner partition's bin across the line has votes needs vote data
that no partition sees of another. A plain nesting rule (the candidate inside
the ring's disc, up to a margin) also drops small rings deep inside a larger
one. The band of 3 pixels and the two-thirds count were chosen in the model
over 3,000 single rings and 3,000 ring pairs near the lines, the populations
of ``model/center_line_table.py``.

=========================================  =============  ==================
Rule variant                               Extra records  Smaller rings lost
=========================================  =============  ==================
none                                       1,339          0
band 3, two thirds (chosen)                125            103
band 3, no lower edge, two thirds          122            114
band 3, two thirds left out                120            168
band 2, two thirds                         167            91
Euclidean band, 3 out, 2 in, two thirds    153            78
=========================================  =============  ==================

The Euclidean form needs squares of the offsets, which cost far more in the
sorter for a small gain. The chosen square form needs only differences.

The first RTL form compared the challenger with all seven kept rings at once.
With absolute offsets it missed the 8.62 ns clock by 0.72 ns in synthesis and
added 1,177 cells. With a registered plane center it met timing but added
1,428 cells. The sorter now tests a line-bin candidate that no kept ring
merges against one kept ring per cycle, with a one-hot select, which takes one
comparator. Other candidates keep their four cycles, and the bench's rate
figures did not move.

Results
-------

=========================================  ====================  ====================
Check                                      RTL, model 73d1cd7    After
=========================================  ====================  ====================
model tests                                41 passed, 6 xfailed  51 passed
model, 7 center-line cases x 5 seeds       8 with 2 records      all one record
bench center_lines, Verilator              FAIL, 5 events        PASS
bench center_lines, simulator              FAIL, 5 events        PASS
bench model run, new image                 FAIL, 8 events        PASS
all ten bench runs, Verilator, simulator   not run               PASS, PASS
sign-off design and bench                  not run               PASS (14, 13 items)
sign-off coverage                          not run               PASS, lines 99.6%
sign-off mutants, all and control          not run               PASS, 27/30, 15/20
four-state reset check                     not run               6 passed
detection table                            as specified          unchanged
top synthesis, cells                       21,388                22,155 (+767)
top synthesis, registers                   4,454                 4,531 (+77)
duplicate flag slack, synthesis estimate   +2.00 ns              +0.69 ns
=========================================  ====================  ====================

The five bench failures on the RTL before the change were::

  event 28: ring (96.0, 66.0) r 15.0 near a center line gave 2 records,
            first (96, 66) r 15 count 29, second (99, 61) r 10 count 8
  event 30: ring (96.0, 64.0) r 15.0 near a center line gave 2 records,
            first (96, 64) r 15 count 28, second (101, 65) r 10 count 8
  event 38: ring (64.0, 64.0) r 15.0 near a center line gave 2 records,
            first (63, 63) r 14 count 17, second (71, 68) r 8 count 7
  event 48: ring (66.0, 96.0) r 15.0 near a center line gave 2 records,
            first (66, 96) r 15 count 30, second (61, 93) r 10 count 8
  event 49: ring (96.0, 66.0) r 15.0 near a center line gave 2 records,
            first (96, 66) r 15 count 29, second (90, 62) r 9 count 7

Two of the drawn mutants fell in the new logic, the line-bin condition and
the count compare, and the model run and the center-lines run caught them.
The eight survivors lie in the partition's generator, accumulator, cluster
and recount and in the distributor, none in the sorter.

Each of the model's three guard cases (more than two thirds of the count,
deep inside the ring, off the center lines) failed when its own condition was
taken out of the rule.

Open
----

The top's layout and sign-off run top_06 predate the change. The top was
synthesized, laid out and signed off again in top_07, with the enable gates
(``top_07_clock_gating.rst``). The 77 new flops take the top's ten scan chains
to 452 or 453 flops each, over the planned 450 and under the limit of 500. The
partition is unchanged.

The rule leaves 125 of the 3,000 single rings with an extra record, mostly
where the ring itself is reported more than 2 pixels off, and it loses a true
smaller ring that runs along the inside of one with one and a half times its
count or more.
