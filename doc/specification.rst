Muscatel-RRF specification
==========================

Muscatel-RRF finds Cherenkov rings on one 128 x 128-pixel photodetector plane
of the RICH trigger. Hits come in on the west edge, two per clock, framed into
events. A distributor in the central spine sends each hit to the quadrant
partition that owns it, and a copy to every neighbour whose halo it lies in.
Each of the four partitions forms triplets of nearby hits, solves their
circumcircles, votes for a center and radius, picks its best rings from the
votes and recounts their hits. A sorter in the spine merges the four lists and
sends up to eight ring records per event out of the east edge. The core runs
on one 116 MHz clock (8.62 ns) in IHP SG13G2, with memory BIST and full scan.

The ports, the record and hit formats, the register map and the behaviour seen
at the ports are specified in *Muscatel-RRF interface* and are not repeated
here.

Structure
---------

The top level ``rrf_top`` holds the spine logic and four identical instances of
the partition ``rrf_quad``. The partitions are hardened once and placed four
times (``u_quad_sw``, ``u_quad_se``, ``u_quad_nw``, ``u_quad_ne``, index q from
0 to 3, with bit 0 for east and bit 1 for north). They take no parameter
override, and no partition knows which quadrant it serves.

=====================  ================================================================
Top unit               Job
=====================  ================================================================
``rrf_distributor``    input register, quadrant and cell mapping with halo copies and
                       reflection, four queues of 32 hits, end-of-event beat to every
                       partition
``rrf_sorter``         collects the candidates of all four partitions for one event,
                       reflects them back, merges copies of one ring, sends the eight
                       strongest as records
``rrf_regs``           register port, threshold, counters and status
``rrf_bist_ctrl``      drains the core, starts the four BIST engines, collects the
                       twelve pass/fail bits
=====================  ================================================================

=====================  ================================================  ====================
Partition unit         Job                                               Memory
=====================  ================================================  ====================
``rrf_hit_store``      writes each hit into its cell, keeps per-cell      hit store, port A
                       counts of both event buffers in flops, drops a
                       fifth hit in a cell
``rrf_triplet_gen``    walks the anchor cells of a full buffer and        hit store, port B
                       issues one triplet per cycle
``rrf_circle_solver``  pipelined circumcircle, center and radius bins     none
``rrf_vote_accum``     saturating read-increment-write of the votes,      both vote banks
                       clearing pass
``rrf_cluster``        sweeps and clears the banks, finds and refines     vote banks through
                       up to eight candidates                             the accumulator
``rrf_recount``        counts the hits on each candidate ring, sorts      hit store, port B
                       and sends the candidates
``rrf_quad_bist``      March C- engine for the three macros               BIST pins
=====================  ================================================  ====================

Library cells that need care stand behind one wrapper each. ``rrf_sram_2p512x32``
wraps the two-port macro RM_IHPSG13_2P_512x32_c2_bm_bist (A_DLY and B_DLY tied
to 1), ``rrf_clock_gate`` wraps the latch-based gate sg13g2_slgcp_1 with its test
enable on ``scan_en``, and ``rrf_reset_sync`` is the two-flop reset synchronizer.
Inside ``rrf_quad`` the macros are ``u_hit_ram``, ``u_vote_even_ram`` and
``u_vote_odd_ram``, and the floorplan finds them by these names.

Coordinates
-----------

The plane has x from 0 (west) to 127 (east) and y from 0 (south) to 127
(north). A quadrant is east when x >= 64 and north when y >= 64. Every
partition works on a local 9 x 9 grid of 8 x 8-pixel cells with u and v from 0
to 71. The distributor reflects the west and south quadrants. In each
partition the halo is then local column 0 and row 0 and the quadrant's own 64 x 64
pixels are local cells 1 to 8.

==========  ==============
Quadrant    Local
==========  ==============
east        u = x - 56
west        u = 71 - x
north       v = y - 56
south       v = 71 - y
==========  ==============

A hit goes to its own quadrant. When x is 56 to 71 it also goes to the east or
west neighbour, when y is 56 to 71 to the north or south neighbour, and when
both hold to the diagonal one as well. So a hit has one, two or four copies,
never two in one partition, and only u and v in 0 to 71 ever reach a partition.
For example, the hit at plane (60, 70) has four copies:

==========  ======  ======  ===============
Partition   u       v       Cell (row, col)
==========  ======  ======  ===============
nw (own)    11      14      (1, 1)
ne          4       14      (1, 0)
sw          11      1       (0, 1)
se          4       1       (0, 0)
==========  ======  ======  ===============

The center line between pixels 63 and 64 lies at u = 7.5 in both reflections.
A partition votes only for centers with u and v of at least 7.5. Each center
in the plane thus belongs to one partition, and no strip between quadrants is
lost.
The sorter reflects back with x = u + 56 (east) or 71 - u (west), and y the
same way, and takes a center of u or v 72 and above, which the fit can reach
past the plane's edge, at x or y 127 (east, north) or 0 (west, south).

Partition interface
-------------------

Each partition input is captured in a flop at the port and each output is
driven from a flop. The top registers its side of these connections too, and
only flop-to-flop paths cross a partition boundary.

===============  =====  =====  ===============================================================
Port             Dir    Width  Use
===============  =====  =====  ===============================================================
``clk``          in     1      clock
``rst_n``        in     1      reset pin, synchronized inside the partition
``scan_en``      in     1      scan shift enable
``test_mode``    in     1      bypasses the reset synchronizer
``scan_in``      in     10     one bit per chain of the partition
``scan_out``     out    10     one bit per chain of the partition
``in_valid``     in     1      a beat from the distributor
``in_ready``     out    1      registered, 1 means the beat offered at this edge is taken
``in_data``      in     15     {last, v[6:0], u[6:0]}, a beat with last = 1 carries no hit
``cand_valid``   out    1      a beat to the sorter
``cand_ready``   in     1      the sorter takes the beat
``cand_data``    out    41     {last, center_x_bin, center_y_bin, radius_bin, count[7:0],
                               radius[5:0], center_v[6:0], center_u[6:0]}
``threshold``    in     8      vote threshold, a static register value
``bist_start``   in     1      one-cycle pulse, flush and run BIST
``bist_done``    out    1      BIST and the clearing pass after it are over
``bist_fail``    out    3      per macro, 0 hit store, 1 even bank, 2 odd bank
``cleared``      out    1      the clearing pass after reset or BIST is over
``hit_dropped``  out    1      one pulse per hit dropped as fifth in its cell
===============  =====  =====  ===============================================================

For every event the distributor sends the partition's hits and then one beat
with ``last`` at 1. The partition answers with 0 to 8 candidate beats in
descending ``count`` and then exactly one beat with ``last`` at 1 and all other
fields 0. Events leave a partition in the order they came in.

Memories
--------

Each partition has three RM_IHPSG13_2P_512x32_c2_bm_bist macros of
685.49 x 219.77 um with every signal pin on one long edge, twelve in the core.

The hit store holds two event buffers. A word holds two 16-bit hit slots
{2'b00, v, u}, and a cell takes two words for its four hits.

=============  ======  ==========================================
Address bits   Field   Content
=============  ======  ==========================================
[8]            buffer  event buffer, 0 or 1
[7:1]          cell    (v >> 3) * 9 + (u >> 3), 81 of 128 used
[0]            half    0 holds hits 0 and 1, 1 holds hits 2 and 3
=============  ======  ==========================================

Hit 0 of a half is in bits [15:0] and hit 1 in [31:16]. The store writes one
16-bit half per hit through the half mask. Port A writes the buffer being
filled while port B reads the buffer being processed. The per-cell counts (3
bits for each of 81 cells and two buffers) sit in flops, which lets the
generator skip empty cells without reading the macro.

The vote banks hold 16 x 16 centers by 16 radius bins of 8-bit counts, which
is 4,096 bytes, split by the parity of the center column.

=============  ==========  ======================================
Field          Bits        Content
=============  ==========  ======================================
bank           cx[0]       0 even bank, 1 odd bank
address [8:5]  cy[3:0]     center row bin
address [4:2]  cx[3:1]     center column pair
address [1:0]  r[3:2]      radius bin group
byte lane      r[1:0]      one count per byte
=============  ==========  ======================================

A vote reads its word on port B at one edge, the wrapper's capture flop takes
the data at the next edge, and in the following cycle the increment goes from
that register to the port A write. A read-increment-write therefore spans
three edges, and the two votes after it can hit the same word. The accumulator
keeps the words written at the two preceding edges, each with a valid bit that
expires after those two cycles, and forwards from them. Because the valid bits
expire, nothing is forwarded across a gap in the votes, a cluster sweep or a
clearing pass. A vote whose read would meet a write of the same word at the
same edge does not read at all, because the macro has no collision handling
and the forwarded word is used anyway. Writes are whole words with both mask
bits set. Counts saturate at 255.

After reset and after every BIST run the macros hold undefined data. The accumulator
therefore clears all 512 words of both banks before it takes the first vote,
and ``cleared`` and ``in_ready`` stay low until it is done.

The macros' clock-to-output is 6.62 ns at the slow corner, 6.95 ns with the 5%
late derate. Every DOUT pin drives exactly one capture flop placed at the pin,
and the BIST engine compares the captured word a cycle later instead of
loading DOUT. The macro inputs need up to 1.03 ns of hold at the slow corner
and 0.4 ns at the fast one, which a flop next to the pin cannot give. We
therefore clock the macro pins about 0.5 ns ahead of the flops around them, on
a shorter branch of the tree with at most 0.2 ns of slew. The read capture
gains that 0.5 ns, and the input setup paths, which have over 6 ns to spare,
lose it.

Algorithm
---------

Hit store
~~~~~~~~~

The hit store takes one beat per cycle and writes the hit into its cell's next
free slot. A cell keeps its first four hits in arrival order. A fifth or later
hit is dropped and pulses ``hit_dropped``. The ``last`` beat marks the buffer
full and hands it to the generator. A buffer is freed when the recount of its
event ends. While both buffers are taken the next beat waits in the hit
store, and the partition's input stages (the port register, the three-entry
beat queue and the hit store's held beat) take 4 beats before ``in_ready``
falls and the distributor's queue fills.

Triplets
~~~~~~~~

A triplet is three distinct hits whose cells are equal or pairwise adjacent,
so that they fit in a 2 x 2 block of cells. It is generated exactly once, at
the first of its cells in raster order (cell index order). The anchor's
forward cells are then east (E), south-west (SW), south (S) and south-east
(SE), where "south" is the next row of the local grid. With the anchor A, the
cell sets are {A}, {A, X} for each X in E, SW, S and SE with at least one hit
from each cell, and {A, E, S}, {A, E, SE}, {A, S, SE} and {A, SW, S} with one
hit from each. With four hits in every cell an anchor gives at most::

  C(4,3) + 4 (C(8,3) - 2 C(4,3)) + 4 x 4^3 = 4 + 192 + 256 = 452

triplets. The generator visits anchors in raster order, skips the cells that
give no triplet by the count flops, and prefetches cell words into a register
window so that it issues one triplet per cycle with as few bubbles as possible.
It has no backpressure from the solver and pulses ``done`` after the event's
last triplet.

Circle solver
~~~~~~~~~~~~~

The solver takes one triplet per cycle and needs at most 16 cycles from its
input register to ``vote_valid``, because the trigger's latency budget is sized
to that. It works on coordinates relative to the first hit, a = p1 - p0 and
b = p2 - p0. p0 is the triplet's earliest kept hit of the anchor cell, and p1
and p2 follow in the generator's order (anchor, SW, S, E, SE, each cell in
arrival order). All three hits lie in a 16 x 16-pixel block, which bounds each
delta to 15 in magnitude and gives::

  D = 2 (a_u b_v - a_v b_u),                       |D| <= 900
  N_u = b_v |a|^2 - a_v |b|^2,  N_v = a_u |b|^2 - b_u |a|^2,   |N| <= 13,500

The center is ``p0 + (N_u, N_v) / D`` and the radius is ``|N| / |D|``. The division
uses a reciprocal of D from a table refined by one Newton step to
``RECIP_BITS`` bits, 10 in this design (the plan's 12 and any width from 10 to
14 are accepted). A triplet is dropped when
D = 0 (collinear), when its center falls outside the bins, or when its radius
is out of range.

===========  =====================================  ========
Bin          Rule                                   Range
===========  =====================================  ========
center x     cx = floor((u_c - 7.5) / 4)            0 to 15
center y     cy = floor((v_c - 7.5) / 4)            0 to 15
radius       k for 4 + 2k <= r < 6 + 2k             0 to 15
===========  =====================================  ========

So the centers cover u and v from 7.5 to 71.5 and the radii 4 to 36 pixels. The
bin middles are u = 9.5 + 4 cx and r = 5 + 2k.

Voting
~~~~~~

Each vote adds one to the count of (cx, cy, k) in the vote banks, saturating at
255. The voting phase of an event runs from its first triplet to the point at
which the generator is done and the solver and accumulator are idle.

Cluster
~~~~~~~

After the voting phase the cluster unit samples the threshold and sweeps both
banks in address order through the accumulator, reading and clearing every
word. It never reads and writes one word at one edge. The sweep visits the
centers row by row (cy outer, cx inner), and the four words of a center pair
arrive in consecutive reads.

1. For each center it keeps the best radius bin, the one with the highest
   count, and the smaller bin on a tie. It also keeps the counts of the radius
   bins on either side. A ring whose radius lies on a bin edge splits its votes
   between two bins at one center, and this step makes it one candidate.
2. Two rows of 16 centers of best count and best radius (384 flops) serve as
   line buffers for the 3 x 3 window.
3. A center is a local maximum when its best count exceeds those of its
   neighbours that come earlier in scan order and is at least those of the
   neighbours that come later. So a plateau of equal counts, saturated ones
   included, gives one maximum, at its first center in scan order. Only a
   plateau whose separate parts join later in scan order, such as a U with its
   arms toward row 0, gives one maximum for each part. Neighbours outside the
   16 x 16 grid count as 0, and a center without votes is never a maximum.
4. The maximum must reach the threshold. A bin on a center line (cx = 0 or
   cy = 0) only needs ceil(threshold / 2), because a ring split evenly across
   the line leaves about half its votes on each side. The corner bin on both
   lines (cx = cy = 0) needs ceil(threshold / 4), because a ring centered where
   the lines cross leaves about a quarter of its votes in each partition.
5. Of the maxima the eight with the highest counts are kept, and on equal
   counts the earlier in scan order.
6. Each candidate's center is refined to the count-weighted centroid of the
   best counts in its 3 x 3 window, taken at the bin middles, and rounded to a
   whole local pixel, half up. Its radius is the count-weighted mean of the
   bin middles of the best radius bin and the two beside it, at that center,
   rounded to a whole pixel in the same way.

For example, four equal counts in the bins (6, 6), (7, 6), (6, 7) and (7, 7)
give one maximum at (6, 6) and a refined center at u = v = 35.5, which rounds
to 36. The candidate carries the refined center and radius and its three bins.
The recount fits the center and radius, and the sorter merges by the center
bins. The radius bin is carried along but not used at the top.

Recount and ring fit
~~~~~~~~~~~~~~~~~~~~

The refined center comes from 4-pixel bins and can be 2 pixels off. Twelve
hits on a radius-5 ring, for example, put every vote in one bin, whose middle
is the refined center, and only 2 of the 12 hits then lie within a pixel of
the ring. The recount therefore fits each candidate to its hits before it
counts them. A hit counts for the ring (u_c, v_c, r) when::

  (r - 1)^2 <= (u - u_c)^2 + (v - v_c)^2 <= (r + 1)^2

in whole local pixels, saturating at 255. A ring whose radius lies outside 5
to 35 counts 0.

The fit is a hill climb that starts from the refined center and radius. One
walk reads the kept hits of the event's buffer, own area and halo, and counts
them for the 27 rings that lie one pixel or less away in u, v and r at once.
It reads one kept hit a cycle, so every kept hit adds one cycle to each walk.
The current ring stays when no other ring counts more. Otherwise the candidate
moves to the ring with the highest count, taking the first in the order du,
dv, dr (each from -1 to 1, du outermost) on a tie, and the next walk starts
from there. The fit ends when the ring stays or after four walks, and the
candidate carries the last ring and its count. A candidate can so move up to 4
pixels in u, v and r, which reaches a ring centered on a center line (local
7.5) from the first bin middle.

The recount then sorts the candidates by count, in descending order (ties in
the order the cluster sent them), sends them and the end beat, and frees the
buffer.

Sorter
~~~~~~

The sorter captures the candidate beats of all four partitions and waits until
each has sent the end beat of the current event. It reflects the centers back
to the plane and forms plane center bins, 16 + cx (east) or 15 - cx (west), and
16 + cy (north) or 15 - cy (south). It takes the candidates in descending count
and keeps one unless it is the same ring as one already kept, or a weak record
inside one. Two candidates are the same ring when their radii differ by at most
2 pixels and either

- their reported centers lie within 4 pixels of each other in x and in y, or
- they come from different partitions, and their plane center bins are within
  one in x and y, where a bin on a center line reaches two bins across it.

The first rule catches two candidates that the fit has brought onto one ring,
from one partition or two. The second catches the halves of a ring that the
fit cannot join, such as a weak bin on a center line two plane bins from the
maximum across it. Which copy is kept on equal counts is free.

A bin on a center line passes at half the threshold, and there the triplets on
an arc of a large ring can vote for a smaller circle inside it. Because the
hits lie on whole pixels, three neighbouring hits of a radius-15 ring often
have a circumcircle of radius 8 to 10 that touches the ring from inside. Such a
bin reaches the halved threshold with 4 or 5 votes, and the fit gives it a
count of 6 to 9 from the arc it shares with the ring. A candidate from a bin on
a center line (cx = 0 or cy = 0 in its partition) is therefore also dropped
when it runs along the inside of a kept ring. That is the case when

- its count is at most two thirds of the kept ring's, and
- its square, the center plus and minus the radius in x and in y, lies inside
  the kept ring's square widened by 3 pixels on every side, with at least one
  of its edges within 3 pixels of the kept ring's.

Put another way, the larger of the two center offsets lies within 3 pixels of
the radius difference. For example, a kept ring at (96, 64) with radius 15 and
count 28 drops a candidate at (101, 65) with radius 10 and count 8, whose
offsets are 5 and 1 against a radius difference of 5. A ring of radius 7 at
the center of the same ring stays, because its square lies 8 pixels inside,
and so does a candidate with more than two thirds of the count.

A candidate takes four cycles. One from a bin on a center line that no kept
ring merges is then tested against the kept rings, one per cycle, so it takes
up to seven cycles more. The eight rings with the highest counts are then sent
in descending order, with ``last`` on the final record, or one empty record
when the event has no ring.

The sorter stops taking candidates once the eighth ring is kept, so what is
left in the lists is never compared. It sets ``more`` (``ring_data`` [28]) on
the last record when a list pointer is still short of its list's length after
the eighth kept ring, that is when a candidate was not yet taken. A candidate
that merged with a kept ring or was dropped as a weak record before the eighth
ring counts as taken. One still in a list sets the flag even if it would have
merged. ``more`` is 0 on every other record, on empty and dropped records, and
in an event of up to eight rings whose candidates were all taken. For example,
eight rings and a ninth candidate that is the second half of one of them on a
center line give ``more`` at 0 when the half has a higher count than the
eighth ring (it merges first) and at 1 when it has a lower one. The reference
model computes the flag by the same rule.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

With R for ``RECIP_BITS``, the solver carries F = R - 4 fraction bits in its
quotients, 6 at the design's 10 bits. It keeps half the determinant,
det = a_u b_v - a_v b_u, and divides by 2 det through the shift that scales the
quotient. The table
below gives each value at the stage that registers it, counting from the
input register.

=====  ===============================  ==================================================
Stage  Value                            Format
=====  ===============================  ==================================================
1      deltas a, b, in the input        5 bits, two's complement
       register
2      a_u b_v, a_v b_u, ``|a|^2``,     10 bits signed, 9 bits unsigned (at most 450)
       ``|b|^2``
3      det and the numerator terms      10 bits signed (at most 450 in magnitude),
                                        14 bits signed
4      N_u, N_v, ``|det|``              15 bits signed (at most 13,500), 9 bits
5      ``|det|`` normalized, seed y0    exponent e of 0 to 8, mantissa m = ``|det|``/2^e
       of 1/m                           in [1, 2) with 8 fraction bits. The seed table
                                        has 2^ceil(R/2) entries (32 at R = 10), indexed
                                        by the top mantissa fraction bits, each
                                        2 / (m_low + m_high) of its interval with
                                        ceil(R/2) + 3 bits, leading one implied
6      Newton residual 1 - m y0         12 bits signed
7      y1 = y0 + y0 (1 - m y0)          truncated to R fraction bits
8      ``|N| y1``                       14 + R bits
9      quotient ``|N| / (2 |det|)``     the product shifted right by e + 5, to F fraction
                                        bits, below 128 pixels
10     center offset u0 - 7.5 + N/D,    9 + F bits two's complement (7.5 is 15 << (F - 1)),
       radius components                6 + F bits, each below 36
11     center bin, squared radius       offset bits [F+5:F+2], inside when the bits
       components                       above F + 5 are 0, squares of 12 + 2F bits
12     radius bin, vote register        the whole part of r^2 (13 bits) compared with
                                        (4 + 2k)^2, then cx, cy and k of 4 bits each
=====  ===============================  ==================================================

A vote leaves 11 cycles after the input register, inside the 16-cycle budget.
A collinear triplet is dropped at stage 4, a center or radius out of range at
stages 10 to 12.

The center quotient is rounded so that it never falls below the exact value.
A positive quotient is taken with y1 plus two units in the last place and then
truncated, and a negative one is the floor of the negated truncated magnitude.
A center exactly on a bin edge therefore bins as the floor rule says, and a
center bin can only come out one higher than in exact arithmetic. The radius
is squared from components truncated to F fraction bits, so its bin can also
come out one lower when the exact radius lies just above an edge. A move
that crosses the edge of the vote space keeps or drops a triplet where exact
arithmetic does the opposite.

``make solver-bins`` runs the solver alone in the simulator on one million
random triplets within 2 x 2 blocks of cells and compares its votes with the
reference model's exact bins (``model/solver_bins.py``). The bins matched for
99.833%, 99.975% and 99.9994% of the triplets at ``RECIP_BITS`` of 10, 12 and
14. At 12 and 14 bits every difference was in the radius bin: 229 one bin up
and 19 one bin down at 12 bits, 6 one bin down at 14. At the design's 10 bits
0.17% of the triplets bin differently. Of the model's 691,482 votes, 1,583
move one bin over, to the center bin one higher or the radius bin one higher
or lower, as the rounding above allows (three of them in two bins at once).
In the edge bins (center bin 0 or 15, radius bin 0 or 15) 87 triplets, about
one in 11,500, are kept or dropped where exact arithmetic does the opposite:
68 of the model's votes are lost, 54 at radius bin 0 (two of them also at
center bin 15) and 14 at radius bin 15, and 19 votes are gained, all at
center bin 0. A comparison of vote counts against the model therefore
allows for about one vote in 440 moving one bin over and, in the edge bins,
about one in 8,000 lost or gained.

The cluster unit needs no divider. It keeps for each center an 8-bit best
count, a 4-bit best bin and the 8-bit counts of the bins below and above it,
and works out both refinements with compares. The results equal the weighted
means of the Cluster section rounded half up, and the reference model computes
them the same way.

=====================  ======================================================================
Value                  Format
=====================  ======================================================================
radius profile sum     S = below + best + above, 10 bits
refined radius         5 + 2k, plus 1 when 4 above >= S + 4 below, minus 1 when
                       4 below > S + 4 above. The mean never moves by more than a
                       pixel, so the radius lies from 5 to 35
window weight          W, the sum of the nine best counts with zeros outside the grid, 12 bits
first moments          M, right column minus left column and bottom row minus top row,
                       10 bits with a sign
refined center         10 + 4 cx + floor(4 M / W), and likewise in v, the quotient from
                       -4 to 4 found by comparing 4 M with W, 2W, 3W and 4W
=====================  ======================================================================

The sweep of one event takes 541 cycles from ``start`` to ``done``, plus one
cycle per candidate and up to four more when a maximum lies in the last rows.

Event flow
----------

Events move through a partition in three stages. The hit store fills one
buffer while the other is processed, and processing runs the voting phase,
the cluster sweep and the recount one after the other, because the generator
and the recount share port B of the hit store and the sweep must clear the
banks before the next event votes. So a partition holds at most two events,
and a third one waits in the distributor's queue. The sorter closes events in
arrival order, one at a time, once all four partitions have sent the event's
end beat.

Clocking and reset
------------------

There is one clock, ``clk``, used on its rising edge. The ``func`` and ``bist``
modes run it at 8.62 ns and ``shift`` at 40 ns (25 MHz). Three clock gates in
each partition stop the units that idle between events: one for the generator
and the solver (enabled while the voting phase is active or the solver is
busy), one for the cluster and the recount (enabled in the back-end phase) and
one for the BIST engine (enabled while BIST runs). Their enables come from
ungated flops, and all gates are enabled in the flush cycle, because the flush
must reach each unit.

Below and beside these unit gates, every register bank of eight bits or more
that holds its value under an enable gets a clock gate of its own, built by
synthesis from that enable. All gates are the kit's latch-based
sg13g2_slgcp_1, with the test enable on ``scan_en``, so the shift clock reaches
every flop. Registers without such a gate either load in every cycle (the
solver's pipeline, counters and state registers) or share their enable with
fewer than eight bits, where the gate and the clock tree behind it cost more
than the multiplexers they replace. The table under *Clock gating by unit*
gives the counts.

The insertion delay limit of 5.1 ns holds on late-derated arrivals at the slow
corner. We split it into at most 2.2 ns from the ``clk`` pin to each
partition's clock pin and at most 2.4 ns inside a partition, which with the 5%
derate is 4.83 ns and leaves 0.27 ns. The top's own registers are balanced to
the partitions' registers, not to the partitions' clock pins, so that the spine
and the partitions see each other with little skew. Each macro has four clock
pins (A_CLK, B_CLK and the two BIST clocks), 48 in the core, led ahead of the
flops as described under Memories.

``rst_n`` is asserted asynchronously and released through ``rrf_reset_sync``,
once at the top and once in each partition. ``test_mode`` bypasses the
synchronizers, and the flops then see ``rst_n`` itself as their reset, so a pulse
that begins and ends between two edges resets the core as a longer one does.
The top and the partitions release two edges after ``rst_n``
rises, and the levels can differ by one edge. That is harmless because every
interface between them is a valid/ready handshake and every ready is low in
reset and during the clearing pass. With one clock domain there is no reset of
a part of the core alone.

Clock gating by unit
--------------------

The table counts each unit's flops, the flops behind any clock gate (a unit
gate of the RTL or a gate of their own enable), the flops behind a gate of
their own enable, and the unit's cells and cell area, before and after the
enable gates. Both columns come from synthesis, the first at the RTL freeze's
netlist (runs quad_06 and top_06) and the second with the enable gates (runs
quad_07 and top_07). ``scripts/gating_table.py`` counts them, and puts each
logic cell in the unit of the nearest register or macro that it drives. The
macro wrappers' cells include their macro, and the top's row for its own level
leaves out the four partitions.

=================  =====  ===========  ==========  =============  =====================
Unit               Flops  Gated        Own enable  Cells          Area (um2)
=================  =====  ===========  ==========  =============  =====================
``rrf_quad``
u_hit_store          586  0 / 49       49          2,724 / 2,822  47,110 / 47,806
u_triplet_gen      1,197  1,197        673         8,027 / 6,940  120,978 / 112,232
u_solver             719  719          0           7,122 / 5,706  96,924 / 82,806
u_vote_accum         168  0 / 9        9           523 / 539      11,649 / 11,757
u_cluster            995  995          836         5,509 / 4,135  90,853 / 79,868
u_recount          1,128  1,128        886         7,483 / 6,352  115,399 / 107,590
u_bist                54  54           9           479 / 452      6,668 / 6,738
u_hit_ram             64  0            0           80 / 79        153,931 / 153,914
u_vote_even_ram       64  0            0           72 / 74        153,845 / 153,856
u_vote_odd_ram        64  0            0           70 / 70        153,831 / 153,834
u_reset_sync           2  0            0           2              98
partition's own      147  0 / 86       86          673 / 594      12,043 / 11,355
partition          5,188  4,093 /      2,548       32,764 /       963,328 / 921,855
                          4,237                    27,765
``rrf_top``
u_distributor      2,100  0 / 2,014    2,014       9,966 / 5,042  171,485 / 136,679
u_sorter           1,865  0 / 1,784    1,784       8,998 / 5,383  152,138 / 131,159
u_regs               527  8 / 136      136         2,203 / 2,154  42,153 / 42,434
u_bist_ctrl           37  0 / 14       14          86 / 71        2,239 / 2,170
u_reset_sync           2  0            0           2              98
top's own              0  0            0           12 / 264       93 / 2,148
top level          4,531  8 / 3,948    3,948       21,271 /       368,206 / 314,688
                                                   12,920
=================  =====  ===========  ==========  =============  =====================

Where one figure stands, it did not change. The sorter's 77 new flops (1,788
before) hold the kept rings' counts and the inside test of weak records near
a center line, which came in with the enable gates. The partition's gates number 352
(three unit gates and 349 enable gates) and the top's 532. Flops without a
gate of their own enable load in every cycle (the solver's pipeline, the
counters and state registers, the wrappers' registers and the
synchronizers) or share their enable with fewer than eight bits (975 bits in
a partition and 177 at the top). In the top's register block, which was
already gated for one 8-bit set, that set's multiplexer is gone too. The
solver has no enables. Its count still falls by 1,416 cells, because logic
that several units share counts in the unit of the nearest register, which
moves with the gates, so the unit rows are approximate and the level totals
exact. At the workload, power
falls from 26.0 to 20.0 mW in a partition and from 132.4 to 88.1 mW for the
core (sign-off's power check, runs quad_06, quad_07, top_06 and top_07).

Test
----

Memory BIST
~~~~~~~~~~~

A write of 1 to ``CONTROL`` [0] starts a BIST run, which is also a core-wide
flush. The BIST controller raises ``drain`` to the distributor and ``hold`` to
the sorter. The distributor accepts words up to the end of the open event, if
any, and then holds ``hit_ready`` low. The sorter finishes an event whose
records are half sent, and it keeps closing events until the distributor has
drained, because a partition that cannot hand its list to the sorter keeps
both hit buffers busy and its queue would then stop the open event's last
words. Once the distributor reports
``drained`` and the sorter ``at_boundary``, the controller pulses ``flush`` to
both and ``bist_start`` to the four partitions in the same cycle. All units
then drops its event state, and the sorter sends one record flagged dropped for
each event that was accepted but not closed. Each accepted event thus closes
once at the output.

Each partition's engine runs March C- on its three macros at once, first
writing on port A and reading on port B, then with the ports swapped. Each pass
runs the elements up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0)
and up(r0) with both half-word masks on. In a read-write element each word
gets its read and then its write, one cycle each, before the next word is
read. A coupling fault from word i into word i + 1, or back, is then read
before the next write covers it, which a pipelined schedule that writes one
word at the edge where it reads the next would miss. Every cycle holds at most
one access, so a change of address direction needs no idle cycle.

Three masked elements follow in each pass, because the hit store writes half
words and a stuck mask bit would corrupt hits that a full-word test never
shows. The BIST write mask of each port comes from two nets, one per half
word. The engine writes 1 with only the low half enabled, then 0 with only the
high half enabled, and reads back after each that the other half kept its
value. A mask bit stuck at enabled changes a half that must hold, and one stuck
at disabled blocks the full-word writes of the March elements.

A pass takes 7,168 cycles, so the two take 14,336. The macros forbid any
access in the cycle before and after a change of BIST_EN, and MEN and BIST_MEN
are low on both ports around each change. The wrapper asserts both rules and
the ban on a read and a write of one word at one edge. The data background
comes from two pattern nets per port. After the test the accumulator clears
the vote banks (512 cycles). Without events in flight the run takes 14,876
cycles from the edge that accepts the register write to the edge at which
``reg_ack`` returns the earliest read of ``STATUS`` with the done flag at 1
(*Muscatel-RRF interface*, section Memory BIST; bench run bist), well under
the 25,000-cycle limit. Events in flight add the time to finish the open input
event and a half-sent record event. The controller collects the twelve fail
bits as bit 3q + m and raises done.

Scan
~~~~

Scan flops are swapped in after the floorplan and stitched by location after
global placement. A chain stays inside one partition or the top and holds at
most 500 flops. The chain counts were set from the flop counts of the first
full synthesis, 4,925 in a partition and about 4,490 at the top, at about 450
flops a chain, which gives 11 chains per partition and 10 at the top, 54 in
all. The built partition has 5,186 scan flops in chains of 471 or 472, and the
top 4,529 in chains of 452 or 453. The two flops of each reset synchronizer
stay out of the chains.
The top's ``scan_in`` and ``scan_out`` carry the top's chains in bits [9:0] and
then eleven bits for each partition in the order sw, se, nw, ne. In the RTL the scan outputs are tied to
0, and the chains are made in layout. The clock gates take their test enable
from ``scan_en``.

Scan test coverage
~~~~~~~~~~~~~~~~~~

The tester gets one pattern file a level: the 32 random patterns of the scan
capture run, then deterministic patterns for the stuck-at faults that the
random ones leave. The coverage below is that of the delivered files on the
routed netlists of release 1.4, runs quad_10 and top_12 (``make atpg``, run
record scan_atpg, section Coverage as a test team counts it).

========  ======  =============  ================  =============  ==============  ======================
Level     Random  Deterministic  Collapsed faults  Test coverage  Fault coverage  Release 1.1 figure
                                                                                  (untestable excluded)
========  ======  =============  ================  =============  ==============  ======================
rrf_quad  32      894            177,820           98.60 %        91.27 %         100.00 %
rrf_top   32      1,487          819,005           98.82 %        91.22 %         100.00 %
========  ======  =============  ================  =============  ==============  ======================

The faults are stuck-at 0 and 1 on every pin of every standard cell, with the
top flattened over its four partitions. Faults that are equivalent through a
wire with one load or through a gate whose input value fixes its output (the
inputs of a NAND at 0 and its output at 1, say) count once.

A fault is detected when some compared flop unloads the other value than in
the fault-free circuit, in a capture cycle applied as the replay benches
apply it: chains loaded, the capture inputs of the pattern, one clock with
``scan_en`` at 0, ``test_mode`` and ``rst_n`` at 1. The SRAM outputs are
unknown in that cycle, and the SRAM inputs and primary outputs are not
observed. Faults on the clock tree, on the scan enable held at its capture
value and on each flop's scan enable at 0 stop or break the shift, so they
are detected by implication, without a pattern of their own.

We class the faults as a test team's ATPG reports them:

==============================================  ====  ========  ========
Class                                           Code  rrf_quad  rrf_top
==============================================  ====  ========  ========
detected by a pattern                           DT    140,950   640,520
detected by implication (clock, scan enable)    DT    21,339    106,560
possibly detected (first load)                  PT    1         7
ATPG-untestable, SRAM inputs                    AU    1,591     6,364
ATPG-untestable, masked read capture flops      AU    595       2,380
ATPG-untestable, SRAM clocks                    AU    6         24
ATPG-untestable, primary outputs not strobed    AU    102       134
ATPG-untestable, reset synchronizers            AU    6         29
tied                                            UT    6,403     30,786
redundant                                       UR    409       1,729
unused, spare cells                             UU    6,396     30,340
unused, open outputs                            UU    22        132
not detected                                    ND    0         0
total                                                 177,820   819,005
==============================================  ====  ========  ========

Test coverage keeps the ATPG-untestable faults in its denominator, and a
possibly detected fault earns half a detection, as test teams count by
default:

- test coverage = (DT + PT / 2) / (total - UT - UR - UU)
- fault coverage = (DT + PT / 2) / total
- release 1.1 figure = DT / (total - AU - UT - UR - UU)

The release 1.1 figure, which the release stated as its test coverage, takes
every fault without a path to a compared flop out of the denominator. It is
99.9994 % for the partition and 99.9991 % at the top, because the possibly
detected faults stay in it.

A fault is ATPG-untestable when the test procedure, not the logic, hides it.
Its pin then feeds only SRAM inputs or the masked read capture flops (the
read data is unknown at the capture edge), only the SRAM clock pins, only
primary outputs, which the patterns do not strobe, or logic of a reset
synchronizer, which ``test_mode`` at 1 bypasses. A tied pin holds the stuck
value in test mode (tie cells, ``test_mode``, ``rst_n``). A redundant fault
has no pattern, because SAT on the fault's cone finds none. The unused
faults sit on spare cells and the tie cells that hold only spares, whose
inputs are tied and whose outputs are open, and on outputs that drive
nothing. A spare that an ECO wires into the logic keeps its ``spare_`` name
and counts as logic.

The possibly detected faults are buffers of ``test_mode`` stuck at 0, one in
each partition (``hold10135/X``) and at the top its port buffer and two
buffers behind it. The tester
starts shifting straight after power-up, with no reset. In the good circuit
``test_mode`` bypasses the reset synchronizer, but with the buffer stuck at 0
the scan flops take their reset from the synchronizer, which is unknown until
its second clock edge. The first two bits loaded into a chain are then lost,
and in pattern 0 one of them reaches a compared flop (chain 0, position 470
in the partition). A chip with this fault fails pattern 0 only where the
synchronizer powers up at 0.

In each partition 2,186 faults are ATPG-untestable through the SRAMs, on the
address, data and enable logic in front of the macros and on the paths into
the 192 read capture flops. They cost 1.3 % of test coverage and 1.2 % of
fault coverage. A test-mode bypass from each macro's inputs to its read data
would make them testable, for about 350 cells a partition and about 0.17 ns
of the hit RAM's 0.894 ns read slack. The run record scan_atpg, section The
SRAMs' test path, weighs it against observe flops on the SRAM inputs.

The pattern files are rebuilt by ``make handoff`` (``make atpg`` on the
random files in ``build/atpg/random``), and
``make -f tools/scan.mk scan-fault-compare`` checks a sample of the fault
simulator's results by injecting faults into the routed netlists.

Floorplan
---------

The outline is about 3:2, with the partitions in a 2 x 2 array and the
distributor and sorter in a vertical spine between the columns. The reference
partition is the north-east one, in R0, with its port edge facing west toward
the spine. Its two vote banks sit side by side along its north edge in R0 with
their pins facing south, and the hit store sits in the south-west corner in MX
with its pins facing north. All three pin edges face the logic. The logic
fills the band between them. It runs from the hit store and the ingress near
the port edge, through the generator and the solver eastward, to the
accumulator and the cluster under the banks, and back west through the recount
to the ports. The other partitions are mirror images (north-west MY,
south-east MX, south-west R180). All port edges then face the spine, and all
vote banks lie on the die's outer edge.

The hit pins sit at the west mouth of the horizontal channel and the ring pins
at its east mouth, and both buses run in the channel to the distributor and
sorter at mid-height in the spine. The register port, clock, reset and test
pins sit on the south edge of the spine, with the registers and the BIST
controller at the spine's south end. The channels hold only routing and
repeaters.

The sizes follow from the cell estimate. A partition's 17,000 cells take about
0.40 mm2 and its three macros 3 x 0.1507 = 0.452 mm2. At 52% utilization
(standard-cell and macro area over core area, with scan flops in) that needs
0.852 / 0.52 = 1.64 mm2, which we lay out as 1520 x 1080 um. Two vote banks
side by side need 2 x 685.5 = 1371 um of the 1520 um edge.

=====================================  ======================================
Figure (estimate until first layout)   Value
=====================================  ======================================
partition core                         1520 x 1080 um, 1.64 mm2
spine                                  300 um wide, full height, 12,000 cells
horizontal channel                     40 um, each side of the spine
die                                    2 x 1520 + 300 = 3340 um wide,
                                       2 x 1080 + 40 = 2200 um high (1.52 : 1)
=====================================  ======================================

The spine's 12,000 cells take about 0.28 mm2 of its 0.66 mm2. The channels are
under the 50 um allowed for plain channels.

Spare cells
-----------

Both levels carry groups of spare cells in the base layers, so that a
functional fix after tape-out needs new metal and via masks only. A spare's
inputs are held low by tie cells of its own group and its outputs are open,
so an ECO takes a gate by moving its inputs from the tie net to the logic and
giving its output a net, all in metal.

A group holds the cells that the synthesized logic uses most, with two
inverters for an inverter pair or a buffer, and the scan flop that every
register becomes, so that an added register can join a chain. The counts on
the right are those of the release 1.0 netlists from synthesis.

=====================  =====  ==========================================  ===============
Cell                   Count  Use                                         Partition / top
=====================  =====  ==========================================  ===============
``sg13g2_sdfrbpq_1``   2      register, scan type (``dfrbpq_1`` in        5,187 / 4,531
                              synthesis, swapped in after the floorplan)
``sg13g2_inv_1``       2      inversion, inverter pair                    3,435 / 611
``sg13g2_nand2_1``     1      two-input NAND                              2,046 / 693
``sg13g2_nor2_1``      1      two-input NOR                               1,877 / 723
``sg13g2_a22oi_1``     1      AND-OR-invert, the commonest gate           4,550 / 2,068
``sg13g2_o21ai_1``     1      OR-AND-invert                               1,832 / 589
``sg13g2_mux2_1``      1      select or bypass in one cell                1 / 1
``sg13g2_buf_2``       1      buffer, a repeater on a rerouted net        903 / 211
``sg13g2_tielo``       4      hold the group's 27 inputs low, at most
                              eight pins each (the kit's fanout limit)
=====================  =====  ==========================================  ===============

A group is 30.24 um wide and two rows high (228.6 um2), one flop and half of
the gates in each row, which fits between the top's TopMetal1 straps. The
flops are held in reset with their clock, data, scan and enable pins tied
low. Their clocks have no tree, they take no part in a scan chain, and the
clock arrival figures of the flow, the partition's views and the insertion
delay check leave them out.

The groups stand on a square grid with a pitch of 140 um, so that every
point between four groups is within about 100 um of one of them. In the
partition the grid is centered on the core, 12 columns by 9 rows, and the 30
points on the memories and their keep-outs are skipped, which leaves 78
groups. At the top, two columns run along the spine, 60 um west and 80 um
east of its middle, and the rows are counted from the middle of the channel.
A third row runs along the middle of the horizontal channel at the same
pitch. The channel is a soft keep-out for repeaters, so its blockages are
lifted while the groups are placed and restored afterwards. Points on the
partitions are skipped, which leaves 58 groups, 34 in the spine and 24 in
the channel.

Each group is placed in the floorplan, once the power grid is drawn and
before global placement, at the legal spot nearest its grid point (45 um at
most) whose rows exist and that keeps 1 um clear of every supply shape above
the Metal1 rails, that is the TopMetal1 straps and their via stacks. The
top's TopMetal2 straps may pass over a group. The spares are fixed and named
``spare_NN_ROLE`` (``spare_26_inv0``, say). Their tie nets and every spare
but the flops are dont_touch, so that timing repair, buffering and the tie
repair leave them alone. The flops cannot be dont_touch, because the clock
tree builder then stops. Scan stitching leaves them out by name, and the fill
cells go around them. ``make handoff`` lists every spare of each level with
its group, master, place and orientation, and whether an ECO has used it
(``rrf_quad_spares.txt`` and ``rrf_top_spares.txt`` in the views).

==========================================  ======================  ======================
Figure (runs quad_10, top_12)               Partition               Top
==========================================  ======================  ======================
groups, cells                               78, 1,092               58, 812
spare area                                  17,832 um2              13,260 um2
share of the standard-cell area             3.0% of 592,100 um2     3.2% of 419,000 um2
utilization, with and without spares        52.8% and 51.9%         48.3% and 46.8%
farthest logic cell from a group            119 um (91 of 33,722    117 um (94 of 19,467
                                            beyond 100 um)          beyond 100 um)
==========================================  ======================  ======================

The partition's utilization is that of the floorplan check (cells and macros
over the core, with scan flops in, planned 52% with 1 point either way). The
top's is that of its standard cells after placement over the core outside
the partitions.
Both shares lie above the usual 1 to 2%, because the two scan flops take 56%
of a group and the grid holds the 100 um reach, which at the top also takes
a row of groups along the channel. The outlines are those of release 1.0.
The distances come from the spare lists of ``make handoff``.

Release 1.2 took six gates of the spine for its metal fix (the ``more`` flag
and the ``ID`` revision), which the run record of top_11 describes. Release
1.4 lays the top out again with that change in its RTL, so no spare is in
use at either level and every group is whole.

Power
-----

The partitions use Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
pins (VDD!, VDDARRAY!, VSS!), and TopMetal1 straps that are also the
partition's supply pins. The top adds TopMetal2 straps over everything, joined
to the partitions' TopMetal1 pins and to the spine's own grid. Static IR drop
in a partition adds to the drop in the top, so we share the 3% limit as 2%
inside a partition and 1% in the top.

In a partition a TopMetal1 strap stands every 50 um, VDD and VSS in turn,
and its via stacks down to the Metal1 rails are at most two cuts wide. The
stacks take Metal2 to Metal5 tracks under every strap, and with a strap every
25 um and full-width stacks the global route overflowed along the strap
columns.
The drop inside a partition stays near 0.1% of the 2% allowed.

Budgets
-------

====================================  ===================================================
Budget                                Value
====================================  ===================================================
period, ``func`` and ``bist``         8.62 ns
period, ``shift``                     40 ns
clock uncertainty                     0.26 ns setup, 0.05 ns hold
top port delays                       ``hit_*`` 3.9 ns, ``ring_*`` 3.4 ns, ``reg_*`` 4.3 ns,
                                      from the mean clock arrival at the registers, in both
                                      directions of each handshake
partition ports                       4.3 ns outside in each direction for setup, 0 ns
                                      minimum for hold
functional SRAM paths                 0.6 ns setup slack in all four partitions, BIST and
                                      scan in
insertion delay                       2.2 ns top + 2.4 ns partition, late-derated, slow
                                      corner, limit 5.1 ns
SRAM clock pins                       about 0.5 ns ahead of the flops at their pins, slew
                                      at most 0.2 ns
static IR drop                        2% partition, 1% top
solver latency                        16 cycles at most
BIST                                  under 25,000 cycles
scan chains                           450 flops planned, 500 limit (built: 472 in a
                                      partition, 453 at the top)
cells                                 17,000 a partition, 12,000 at the top, planned
                                      (synthesized for release 1.4: 27,765 and 12,998,
                                      macros and partitions included)
====================================  ===================================================

The SRAM read path sets the tightest margin. From the 8.62 ns period we take
the derated clock-to-output of 6.95 ns, a scan flop's 0.3 ns setup and the
0.26 ns uncertainty, which leaves 1.11 ns, or 0.51 ns over the required 0.6 ns
before any skew. The 0.5 ns lead of the macro clock adds to that. Inside a
partition a port path has 8.62 - 4.3 - 0.26 = 4.06 ns, far more than the flop
at the port needs, and the 4.3 ns outside covers the top's flop and the
channel wire. ``RECIP_BITS`` moves the solver's table and multiplier widths,
but only by a few hundred cells, and the throughput does not depend on it.
The cell count follows from the registers and the logic around them, unit by
unit, as the next section shows.

Power and area by unit
~~~~~~~~~~~~~~~~~~~~~~

At the workload a partition draws 20.43 mW and the core 89.38 mW (sign-off's
power check of quad_10 and top_12 in release 1.4's sign-off runs, at the
typical corner, on the activity of the bench's ``workload`` run, its events
back to back, simulated on the routed netlists). The tables split these
figures by unit, with the standard-cell area and the flops of each. A cell
without a unit name counts in the units of the register inputs that its
output reaches through logic, in proportion to the pins reached, or, where it
reaches none, in the units that feed it. The clock network is a row of its
own, and the last column adds to each unit the share of the clock network
that drives its clock pins. The SRAMs' power comes from their Liberty alone,
so every figure that holds it is an estimate (est.).
``make power-breakdown`` writes the tables from sign-off's files and checks
that every sum equals sign-off's figure. The run record *Power and area by unit
and by class, release 1.4* gives the rule in full and the trials of what a
re-layout can recover.

===========================  =====  ==========  ==========  ==========
Partition unit               Flops  Area (um2)  Power (mW)  With clock
                                                            (mW)
===========================  =====  ==========  ==========  ==========
hit store                      586      62,153       2.580       3.491
triplet generator            1,197     133,637       0.605       0.936
circle solver                  719      95,457       1.386       1.647
vote accumulator               168      16,898       0.836       1.124
cluster                        995      94,145       1.509       2.612
recount                      1,128     127,911       0.914       1.824
memory wrappers                192      15,358       0.939       1.320
BIST engine                     54       9,968       0.003       0.008
reset synchronizer               2         120       0.015       0.019
ports, queue and sequencing    147      14,444       0.478       0.723
SRAMs (est.)                     0     451,950       6.575       6.715
clock network                    0      27,214       4.587       0.007
spare cells and diodes           0      17,870       0.000       0.000
partition (est.)             5,188     615,174      20.427      20.427
===========================  =====  ==========  ==========  ==========

======================  =====  ==========  ==========  ==========
Top unit                Flops  Area (um2)  Power (mW)  With clock
                                                       (mW)
======================  =====  ==========  ==========  ==========
distributor             2,100     178,635       0.661       2.451
sorter                  1,865     167,219       0.576       2.167
register port             527      54,779       1.926       2.788
BIST controller            37       3,033       0.115       0.182
reset synchronizer          2         113       0.015       0.019
ports and test buffers      0       2,546       0.000       0.000
four partitions (est.)      0                  81.709      81.771
clock network               0      35,622       4.376       0.000
spare cells and diodes      0      15,437       0.000       0.000
total (est.)            4,531     457,383      89.377      89.377
======================  =====  ==========  ==========  ==========

The SRAMs' row gives their macro area, which the level's standard-cell area
leaves out, and the top's total area is that of its own standard cells. The
clock network's last column holds the three leaf buffers of the partition
that drive no clock pin. By class the core's power is:

==================================  ==============  =========  =========
Class                               Partition (mW)  Top (mW)   Core (mW)
==================================  ==============  =========  =========
registers                                    8.622      3.217     37.706
clock network with its gates                 4.587      4.376     22.725
combinational logic                          0.643      0.076      2.649
SRAMs (est.)                                 6.575                26.298
leakage, included above                      0.008      0.006      0.039
total (est.)                                20.427      7.669     89.377
==================================  ==============  =========  =========

Registers dominate, and most of their power is the clock pins of flops that
no gate holds: 951 flops of a partition (4.55 mW, the hit store's 486 count
flops among them with 2.34 mW) and 583 of the top (2.80 mW, mostly the
register port's counters). The plan gave no count by unit, so these tables
are the reference for the next one.

Throughput
----------

The requirements ask for 232 Mhits/s and 464 M triplets/s, sustained. The
core meets neither. With the workload's events offered back to back it
sustains 6.07 Mhits/s and 85.02 M triplets/s, 117.5 k events per second,
because each event holds its busiest partition for its triplets, the cluster
sweep, the recount and the fit. Both goals stay in sign-off and are listed as
misses. Meeting them needs a different architecture.

The input takes two hits per cycle (232 Mhits/s) into an idle core, and
within its voting phase each of the four solvers takes one triplet per cycle.
These are capacities. A partition writes one hit per cycle into its hit
store. Evenly spread hits load each quadrant with
2 x (1 + 1/8 + 1/8 + 1/64) / 4 = 0.63 hits per cycle, halo copies included. A
quadrant queue of 32 hits fills at a net one hit per cycle when every hit goes
to one quadrant, so it could absorb a burst of 64 hits into one quadrant at
the full rate. Because ``hit_ready`` is a register, the distributor lowers it
while the hits still in flight could fill a queue, which brings the burst
taken at the full rate down to 58 hits (bench bursts). That still covers any
single ring. For the same reason a quadrant whose partition has both hit
buffers taken takes 35 words of one hit each into an empty queue before
``hit_ready`` falls, and no hit is lost: the partition's input stages take 4
beats before ``in_ready`` falls (Hit store), the queue then holds 33 hits with
the distributor's port register, and two words can still be on their way. A larger burst into one quadrant, or an event that
arrives while both buffers of a partition are taken, meets backpressure.

Per event a partition needs one cycle per triplet, about 545 cycles for the
cluster sweep, and for each candidate one to four walks of the fit, each one
cycle per kept hit and about 25 cycles of setup, pipeline and selection, plus
a few dozen cycles of pipeline. The busiest partition sets the event rate. For
example, an event of four 35-hit rings at random places gives about 1,400
triplets in its busiest partition in the reference model. With three
candidates of about 45 kept hits and two walks each, that is about 2,500
cycles, 46,000 events per second and 6.5 Mhits/s sustained. The sweep alone
caps the rate at about 210,000 events per second.

The testbench reports the figures below at its clock, the rates from the
workload run. That run offers 36 events back to back, two thirds of them with
every hit in one quadrant, and its sustained figures count from the first
measured word to the last record.

================================  ================================================================
Figure                            Definition
================================  ================================================================
``sustained_hit_rate_mhz``        present hits accepted over the whole run (goal 232, not met)
``sustained_triplet_rate_mhz``    triplets entering the four solvers over the whole run (goal 464,
                                  not met)
``event_rate_khz``                events closed over the whole run, no goal
``triplet_rate_mhz``              four times the triplets entering the solvers, over the cycles of
                                  the partitions' voting phases summed over partitions, no goal
``bist_cycles``                   cycles from the edge that accepts the write that starts BIST to the
                                  edge at which ``reg_ack`` returns the earliest read of ``STATUS``
                                  with [1] at 1
================================  ================================================================

In the workload run ``triplet_rate_mhz`` reads 464.04, one triplet in every
voting cycle. The partitions vote in 18% of their cycles there, which is why
the sustained triplet rate is so much lower.

Known limits
------------

The recount of a ring sees only its partition's own quadrant and the 8-pixel
halo. A ring that reaches more than 8 pixels past a center line is
undercounted by the hits beyond the halo.

The fit moves a candidate at most 4 pixels from its refined center and radius.
A ring whose votes point further off, such as a sparse large ring, keeps a
record that can be off by more than 2 pixels with a low count.

A triplet needs three hits in one 2 x 2 block of cells, so a ring is found only
where its hits lie a few pixels apart along the arc. The reference model, with
the reset threshold of 8 and evenly spaced hits on rings inside one quadrant,
finds each ring once within 2 pixels as follows (40 rings per entry, printed by
``model/detection_table.py``).

==========  =======  =======  =======  =======  =======
Radius      16 hits  24 hits  32 hits  48 hits  64 hits
==========  =======  =======  =======  =======  =======
8           40       40       40       40       40
12          31       40       40       40       40
16          0        18       40       40       30
20          0        3        29       29       30
25          0        0        0        21       32
30          0        0        0        3        19
==========  =======  =======  =======  =======  =======

The missing entries are rings without a record, rings reported off by more
than 2 pixels, and rings with extra records.

Near a center line the sorter drops most weak records inside a ring, but not
all, and it can drop a true smaller ring that runs along the inside of a ring
with at least one and a half times its count. ``model/center_line_table.py``
prints the reference model's figures. Of 3,000 single rings of radius 8 to 20
with 24 to 56 hits, centered within 8 pixels of a center line, 1,339 gave
extra records without the sorter's rule and 125 with it. Of 2,340 smaller
rings found beside a larger ring near a center line, 103 were lost to the
rule.

RTL freeze
----------

The RTL was frozen at commit c9620d8, the RTL of the partition's sign-off run
quad_05 and of the top's layout top_04. From there an RTL change needs a
reason from a report, a review or a failing test, named in its commit. These
changes followed, each for the review case or the failing test that its
commit names:

==========  ==============================================================
Commit      Change and reason
==========  ==============================================================
41fdf97     BIST read-then-write per word (second reading S3)
b9eab76     BIST half-word masks with masked elements (second reading S4)
e709b73     quarter threshold at the corner bin (second reading S5)
54b25d6     sorter merge by reported center, two bins across a line
            (R1, second reading S2)
425c208     ``RECIP_BITS`` 10, nearest the planned cell count
d48b2d4     ring fit in the recount (R3, second reading S1)
bcfb49d     sorter drops a weak record that runs along the inside of a
            kept ring (spurious weak records beside rings near a center
            line, six center-line model tests and the bench's center-lines
            run)
d07b798     ``more`` flag on ``ring_data`` [28] and ``ID`` revision 0x02
            (an event of nine or more rings gave the same eight records as
            one of exactly eight, so a readout that counts rings per event
            undercounted without knowing it; the revision lets software
            tell the metal revisions apart)
0a2baa6     sorter clamps a center fitted past the plane's edge to 0 or
            127 (a ring just past an edge was reported at the opposite
            edge, directed top events at all four edges)
d1b5685     the input stops at the edge that accepts the BIST write
            (``hit_ready`` stayed high three more edges and an event
            offered then was dropped, bench run bist)
5fb2267     ``ID`` revision 0x03 for the two changes above
==========  ==============================================================

The RTL at d48b2d4 is the one that both levels' layouts and sign-off runs
were built from. The change at bcfb49d is in the sorter alone, so the
partition's layout stands and the top's must be built again.

The change at d07b798 is made for release 1.2 in metal only, on release 1.1's
layout of the top. The partition's layout stays release 1.1's, because the
change touches only the sorter, the register block's ``ID`` and two
package items (the record's bit 28 and ``CORE_ID``) that no module of the
partition uses.

The changes from 0a2baa6 to 5fb2267 are in the sorter, the register block,
the BIST controller and the package's ``CORE_ID``, all at the top, and are
too many for spare gates. Release 1.4 therefore lays the top out again from
the RTL, and the partition's layout stays release 1.1's.
