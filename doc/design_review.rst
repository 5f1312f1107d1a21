Muscatel-RRF design review
==========================

The plan was reviewed before any design work, by readers who had only the
requirements and the plan. They worked concrete cases through it (normal
operation, limits, errors and mode changes, and the budgets) and reported only
faults they could show, each with its failing case. The plan was fixed for
every finding, and the specification follows the fixed plan. Bench runs are
named by their test name in the testbench, flow runs by the report they give.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring centered at plane (64, 96) with radius 15 puts about half its
       votes in the first bin column of the north-east partition and half in
       the north-west's. Both edge bins are maxima, so the ring is reported
       twice (four times near (64, 64)), or is lost when each half is under
       the threshold.
     - serious
     - The sorter merges two candidates whose radii differ by at most 2
       pixels and whose reported centers lie within 4 pixels, or whose plane
       bins are within one (two across a center line), and keeps the larger
       count. Bins on a center line are held to half the threshold and the
       corner bin on both lines to a quarter (S2, S5).
     - bench center lines, model tests of rings on, beside and across both
       lines and at the plane center
   * - R2
     - A ring whose radius lies on a bin edge votes into bins k and k + 1 at
       one center. With maxima taken per radius both are rings, and three
       such rings take six of the eight candidate slots.
     - serious
     - The cluster keeps the best radius of each center first (the smaller
       bin on a tie) and takes 3 x 3 maxima over those counts.
     - bench center lines (radius on a bin edge), model test
   * - R3
     - A 40-hit ring centered at a bin corner lies 2.83 pixels from the bin
       middle, so a recount against the bin keeps about 23% of its hits
       (about 9) and sorts it below a 20-hit ring at a bin middle, which
       keeps about 20.
     - serious
     - Each candidate's center is refined to the count-weighted centroid of
       its 3 x 3 window and its radius to the weighted mean of the best
       radius bin and the two beside it. The recount then fits the ring to
       its hits by a hill climb from those values (S1) and reports the fitted
       ring and its count.
     - bench center lines (bin corner and bin middle together), model test
   * - R4
     - The last vote of event N writes 37 to word w, the sweep clears w, and
       the first vote of event N + 1 to w reads 0, matches the stale
       forwarding entry and writes 38. A stream of identical one-triplet
       events grows the count until it passes the threshold.
     - serious
     - Forwarding only from the writes at the two preceding edges, each with
       a valid bit that expires.
     - bench identical events (thresholds 8 and 1), model test
   * - R5
     - With events paced far apart, a hit rate taken over the cycles with
       ``hit_valid`` high reads 232 whatever the design does. A 140-hit event
       needs about 1,000 cycles in its busiest partition, so the sustained
       rate is about 7% of 232, and the 512-cycle sweep alone caps it near
       27 Mhits/s.
     - serious
     - The goals of 232 Mhits/s and 464 M triplets/s are set on the sustained
       hit and triplet rates, over the whole run with events offered back to
       back. The core reaches 6.07 Mhits/s and 85.02 M triplets/s, so neither
       goal is met, and both are listed as misses in sign-off.
     - bench workload (sustained hit, triplet and event rates, events
       confined to one quadrant among them), sign-off goals
   * - R6
     - A 40-hit ring centered at plane (100, 100) sends every hit to the
       north-east partition at two per cycle, while its hit store takes one.
       With an 8-entry queue ``hit_rate_mhz`` reads about 145.
     - serious
     - Quadrant queues of 32 hits absorb a burst into one quadrant at the
       full rate, 58 hits with the registered ``hit_ready`` (the plan gave
       64). A larger concentration meets backpressure, as the specification
       states.
     - bench workload (rings inside one quadrant), bench bursts (58-hit and
       larger bursts into one quadrant)
   * - R7
     - BIST starts while the north-east partition still votes on event 1 and
       the other three have closed it. After BIST the sorter pairs the
       north-east's event 3 with the others' event 1, and every later event
       mixes two.
     - serious
     - A BIST start waits for an input event boundary, lowers ``hit_ready``,
       lets a half-sent record event finish, and clears the queues, the
       partition port registers, the partitions and the sorter together.
       Every accepted event not yet closed gets one record flagged dropped.
     - bench bist (events in every stage, each accepted event closes once,
       output in step afterwards)
   * - R8
     - At one address per cycle with writes a cycle behind reads, the turn
       from an ascending to a descending March element puts the write of
       word 511 on the same edge as the next read of word 511, and the macro
       has no collision handling. Accesses next to a BIST_EN change were
       also allowed.
     - serious
     - One idle cycle before each element that reverses direction. MEN and
       BIST_MEN low on both ports in the cycle before, at and after every
       BIST_EN change.
     - assertions in the SRAM wrapper, active in every bench run, bench bist
   * - R9
     - The SRAM read capture was given more margin than it has. Clock to
       DOUT is 6.62 ns at the slow corner and 6.95 ns derated, and a scan
       flop needs 0.3 ns setup, which leaves 1.1 ns, about 0.5 ns over the
       required 0.6 ns and about 0.4 ns after derate on the unshared clock
       path.
     - minor
     - Figures corrected, and the macro clock pins lead the flops (R10).
     - SRAM path slack report of all four partitions
   * - R10
     - DIN needs 1.03 ns of hold at the slow corner and 0.4 ns at the fast
       one, against about 0.5 ns and 0.2 ns from a flop at the pin. About
       1,000 delay cells would land on the crowded pin edge.
     - minor
     - The macro clock pins are clocked about 0.5 ns ahead of the flops at
       their pins, with at most 0.2 ns of slew.
     - partition timing at both corners after routing, with the hold buffer
       count at each pin edge in the run record
   * - R11
     - With top registers at 2.3 ns and partition registers at 4.8 ns of
       insertion delay, every partition input, scan inputs included, misses
       hold by about 1.9 ns. A partition timed alone against its input delay
       never shows it.
     - minor
     - The top's registers are balanced to the partitions' registers, and
       partition inputs have a 0 ns minimum input delay.
     - flat timing across both levels at the fast corner
   * - R12
     - 2.3 + 2.5 ns of insertion delay with the 5% late derate is 5.04 ns
       against the 5.1 ns limit, which leaves no reserve.
     - minor
     - 2.2 ns at the top and 2.4 ns in a partition, checked on derated
       arrivals.
     - insertion delay report on the routed design
   * - R13
     - A 3 x 3 window per radius in address order needs 4,096 flops of line
       buffers, which the estimates left out.
     - minor
     - The fix of R2 cuts them to 384 flops.
     - cell and flop count at the first synthesis
   * - R14
     - ``hit_ready`` and ``ring_ready`` had no port delay.
     - minor
     - Each interface's budget applies to both directions of its handshake.
     - early sign-off of the top's constraints, top timing at both corners
   * - R15
     - Both reflections put the center line at u = 7.5, and with the own
       area starting at u = 8 a center at 7.5 belonged to neither partition.
     - minor
     - The own vote area starts at u = 7.5, and the bins count from there.
     - bench center lines, model test of a ring centered on a line
   * - R16
     - Equal or saturated counts in neighbouring bins gave no maximum or
       several.
     - minor
     - A maximum must exceed its earlier neighbours in scan order and be at
       least its later ones.
     - model test of plateaus of equal and saturated counts

The same reading found these parts sound: the address maps and capacities of
the vote banks and the hit store, forwarding for back-to-back votes to one
word, the other byte and the other bank with the same-edge read suppressed,
the triplet rule (at most 452 per anchor), the halo mapping with its four-way
copies, the solver's ranges, the hand-over between the two hit store buffers,
the outline, utilization and pin counts, the top port delays against the
channel wires, the BIST cycle count, the IR-drop split and a one-cycle
difference in reset release between the levels.

The reference model showed that the first fixes of R1 and R3 were not
complete. Rings beside or across a center line got second records from the
bins held to half the threshold, and a ring at a bin corner could recount low
and sort below a smaller ring. The second reading below found the causes (S1,
S2 and S5). With the ring fit, the merge by reported center and the quarter
threshold at the corner bin, the bench's center-lines run passes. A ring near
a center line could still get a weak record of a smaller ring inside it, from
a bin on the line at half the threshold. The sorter drops such a record when
it runs along the inside of a kept ring, and the six model tests that showed
it pass.

Second reading
--------------

A second reading of the plan, also from the plan and the requirements alone,
gave five more cases. Each was first shown failing by the test in the last
column and then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - State
     - Shown by
   * - S1
     - Twelve hits on a radius-5 circle put every vote in one center bin, so
       the centroid refinement lands on the bin's middle, 2.1 pixels off,
       and the recount finds 4 of the 12 hits (the reference model, which
       rounds the center to local (30, 30), finds 2).
     - serious
     - Fixed. The recount fits each candidate by a hill climb over the 27
       rings one pixel or less away, up to four walks over the hits.
     - bench center lines (the radius-5 ring and the bin-corner order), model
       test test_radius_five_ring_in_one_center_bin (before the fix one
       record at plane (86, 86) counting 2 of the 12 hits)
   * - S2
     - With threshold 20 and votes 2, 14, 30, 40, 20 along x across the
       vertical line, the west partition reports its edge bin at half the
       threshold, two bins from the east maximum, so the sorter keeps both.
     - serious
     - Fixed. A bin on a center line reaches two plane bins across the line
       in the sorter's merge, which also merges reported centers within 4
       pixels.
     - bench center lines (event 14), model test
       test_votes_across_vertical_line_give_one_record (before the fix
       records of count 40 and 14)
   * - S3
     - The pipelined March C- writes word i at the same edge at which it
       reads word i+1, so a coupling fault from word i to word i+1 is
       overwritten before it is read, in both port directions.
     - serious
     - Fixed. Each word of a read-write element gets its read and then its
       write before the next word's read.
     - ``make -f tools/bist.mk bist-fault``, cases coupling and
       coupling_down (fail bit of the hit store set; the old engine gave
       000)
   * - S4
     - The BIST ties every write mask high, while the hit store writes half
       words, so a stuck mask bit passes BIST and corrupts hits in use.
     - serious
     - Fixed. Each port's BIST mask comes from one net per half word, and
       three masked elements with readback follow the March test. The run
       takes 14,876 cycles, to the edge at which ``reg_ack`` returns the
       earliest read of ``STATUS`` with [1] at 1.
     - ``make -f tools/bist.mk bist-fault``, cases mask, mask_high and
       mask_b (the old engine gave 000)
   * - S5
     - A ring centered where the two center lines cross splits its votes four
       ways, so each corner bin holds a quarter and misses the halved
       threshold, and the event closes empty.
     - serious
     - Fixed. The corner bin needs ceil(threshold / 4).
     - model test test_ring_at_plane_center_split_four_ways (9 votes in each
       corner bin; before the fix only the empty record), bench center lines
       (plane-center rings)
