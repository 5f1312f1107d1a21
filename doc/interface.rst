Muscatel-RRF interface
======================

Muscatel-RRF is the ring finder of one 128 x 128-pixel photodetector plane.
It takes hits on its west edge, two per clock, framed into events, and gives
for every event up to eight ring records on its east edge, strongest first.
A register port on the south edge holds control, the vote threshold, status
counters and the memory BIST. Everything runs on the rising edge of ``clk``
at 116 MHz (8.62 ns). This page states what can be seen at the ports, which is
what the testbench checks.

Ports
-----

=================  =====  =====  ====  ==============================================
Port               Dir    Width  Edge  Use
=================  =====  =====  ====  ==============================================
``clk``            in     1      S     clock, rising edge
``rst_n``          in     1      S     reset, active low, asserted asynchronously
``hit_data``       in     32     W     two hits, slot 0 in [15:0], slot 1 in [31:16]
``hit_sop``        in     1      W     first word of an event
``hit_eop``        in     1      W     last word of an event
``hit_valid``      in     1      W     ``hit_data`` and markers are valid
``hit_ready``      out    1      W     the core accepts the word at this edge
``ring_data``      out    32     E     one ring record
``ring_valid``     out    1      E     ``ring_data`` is valid
``ring_ready``     in     1      E     the receiver takes the record at this edge
``reg_req``        in     1      S     register request
``reg_we``         in     1      S     1 for a write
``reg_addr``       in     8      S     register word address
``reg_wdata``      in     32     S     write data
``reg_rdata``      out    32     S     read data, valid with ``reg_ack``
``reg_ack``        out    1      S     request done
``scan_en``        in     1      S     scan shift enable, 0 in function and BIST
``test_mode``      in     1      S     scan test, bypasses the reset synchronizers
``scan_in``        in     54     S     one bit per scan chain
``scan_out``       out    54     S     one bit per scan chain
=================  =====  =====  ====  ==============================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is ignored. The scan chains are described in the integration notes.

Hit input
---------

A word is transferred at a rising edge where ``hit_valid`` and ``hit_ready``
are both 1. The source keeps the word and its markers stable while
``hit_valid`` is 1 and ``hit_ready`` is 0. ``hit_ready`` can fall in any cycle,
also inside an event.

Each 16-bit slot holds one hit:

======  =========  ================================================
Bits    Field      Meaning
======  =========  ================================================
[6:0]   x          column, 0 (west) to 127 (east)
[13:7]  y          row, 0 (south) to 127 (north)
[14]    present    the slot holds a hit
[15]    masked     the hit is from a masked pixel
======  =========  ================================================

A slot with ``present`` at 0 is padding and is ignored, so an event can end on
a half-filled word. A present hit with ``masked`` at 1 is dropped and counted
in ``HITS_MASKED``. Slot 0 is taken before slot 1.

An event is the words from one with ``hit_sop`` to the next one with
``hit_eop``. One word can carry both markers. The first word after reset, after
an ``hit_eop`` word or after a BIST run starts an event whether or not it
carries ``hit_sop``. A word with ``hit_sop`` inside an open event is counted in
``PROTOCOL_ERRORS`` and otherwise treated as an ordinary word. An event may hold
no present hit at all.

Each partition keeps at most four hits per 8 x 8-pixel cell of its local grid
(own area and halo). Further hits in that cell are dropped in arrival order
and counted in ``HITS_DROPPED`` when they reach the partition's hit store.
Hits that a BIST start discards in the queues are not counted. The 128 x 128 plane is split at x = 64 and
y = 64 into four quadrants. A hit whose column is 56 to 71 also goes to the
partition across the vertical center line, and one whose row is 56 to 71 to the
partition across the horizontal one, so a hit in the 16 x 16 pixels around the
plane center reaches all four.

The input takes two hits per cycle as long as each quadrant's queue (32 hits)
has room. A partition writes one hit per cycle, so a burst of more than 58 hits
into one quadrant, or an event that arrives while a partition still holds two
unfinished events, lowers ``hit_ready``. ``hit_ready`` is also 0 during reset,
during the clearing pass that follows reset and every BIST run, and during a
BIST run from the end of the open event to the end of the run. After reset a
word offered from the start is first taken at the 518th rising edge after
``rst_n`` rises, or at the 519th when the levels leave reset one edge apart.

Ring output
-----------

A record is transferred at a rising edge where ``ring_valid`` and
``ring_ready`` are both 1. ``ring_valid`` stays 1 until the record is taken,
and ``ring_data`` is stable while ``ring_valid`` is 1 and ``ring_ready`` is 0.

=======  ========  =======================================================
Bits     Field     Meaning
=======  ========  =======================================================
[6:0]    x         ring center column, in plane pixels (1)
[13:7]   y         ring center row, in plane pixels (1)
[19:14]  radius    ring radius in pixels
[27:20]  count     hits within one pixel of the ring, 255 at most
[28]     more      the event had more rings than its eight records, see below
[29]     empty     the event has no ring, other fields 0
[30]     dropped   the event was discarded by a BIST start, other fields 0
[31]     last      last record of the event
=======  ========  =======================================================

(1) A center that the fit carried past the plane's edge is reported at 0 or
127, the edge pixel on its own side.

Every accepted event closes exactly once at the output, with one to eight
records of which only the last has ``last`` at 1. Events close in the order
in which they were accepted. The records of an event are in descending
``count``. The order of records with equal counts is free.

An event can give more than eight rings, and only the eight strongest are
sent. ``more`` tells the receiver that rings were left out. It is 1 only on the
last record of an event with eight ring records, and only when the core still
held a candidate it had not yet considered when it kept the eighth ring. Such a
candidate sets ``more`` even when it would have turned out to be a copy of a
kept ring. ``more`` is 0 on every other record, on empty and dropped records,
and in an event whose candidates were all considered by the eighth ring, for
example one with exactly eight rings. A readout that counts rings per event
can therefore count an event with ``more`` as one of nine or more, and the
specification, section Sorter, gives the exact rule.

``count`` is the number of hits of the event, as kept by the partition that
found the ring, whose distance d from the reported center satisfies
(radius - 1)^2 <= d^2 <= (radius + 1)^2 in whole pixels. The reported center
and radius are the ring that the partition's fit found with the most such
hits. The partition is normally the one whose own quadrant holds the reported
center, but the fit can carry a center up to 4 pixels into a neighbouring
quadrant, and the count is then still the finding partition's. The hits it
keeps are those of its quadrant and its 8-pixel halo, after the four-per-cell
limit. A ring that reaches more than 8 pixels beyond a center line therefore
counts only the hits up to the halo's edge.

A ring is found when enough of its triplets vote for one center bin and
radius bin. A triplet takes its three hits from one 16 x 16-pixel block, so
detection depends on how densely the ring's hits lie along it, and large
sparse rings give few votes. The core is held to this: a single ring per event
with radius 8 to 12 pixels and 24 to 40 hits spread evenly along it, lying
wholly inside one quadrant with the whole ring at least 12 pixels from both
center lines, is reported with a record whose center lies within 2 pixels of
the true one (as a distance) and whose radius is within 2 pixels of the true
one. Most such events give that record alone, but triplets of neighbouring
hits on one arc can pass the threshold in another bin and add a second
record. The reference model gives one for 18 of 20,000 such rings, and for 19
of 12,000 when only the center keeps 12 pixels from both lines
(``model/promise_rate.py``). Other rings are reported as the algorithm finds
them. The
specification gives the detection rates of the reference model over radius and
hit count, and the known effects near the center lines. Reported radii lie
between 5 and 35 pixels. A center bin without votes is never reported, so a
threshold of 0 acts as 1.

Register port
-------------

A request is accepted at a rising edge where ``reg_req`` is 1 and ``reg_ack``
is 0. ``reg_ack`` is then 1 for exactly the next cycle, with ``reg_rdata``
valid for a read (0 for a write). The requester holds ``reg_req``,
``reg_we``, ``reg_addr`` and ``reg_wdata`` until it sees ``reg_ack`` and lowers
``reg_req`` (or presents the next request) at that edge. Requests are not
accepted during reset and are first accepted at the third rising edge after
``rst_n`` rises. An address not in the map reads 0 and ignores writes.

=======  ====================  ======  ============  ===============================
Address  Name                  Access  Reset         Content
=======  ====================  ======  ============  ===============================
0x00     ``ID``                R       0x52524603    core identity, [7:0] the revision
0x01     ``CONTROL``           W       0             [0] write 1 to start BIST
0x02     ``THRESHOLD``         RW      8             [7:0] vote threshold
0x03     ``STATUS``            R       0             see below
0x04     ``BIST_FAIL``         R       0             [11:0] one bit per macro
0x05     ``EVENTS_IN``         R       0             events accepted
0x06     ``EVENTS_OUT``        R       0             events closed at the output
0x07     ``RINGS_OUT``         R       0             records with a ring
0x08     ``HITS_IN``           R       0             present hits accepted, masked ones
                                                         included
0x09     ``HITS_MASKED``       R       0             present hits with ``masked``
0x0A     ``HITS_DROPPED``      R       0             hits over four in a cell
0x0B     ``EVENTS_FLUSHED``    R       0             records flagged dropped
0x0C     ``PROTOCOL_ERRORS``   R       0             ``hit_sop`` inside an event
0x0D     ``TRIPLETS``          R       0             triplets taken by the solvers
0x0E     ``VOTE_CYCLES``       R       0             cycles of voting phases
=======  ====================  ======  ============  ===============================

``ID`` [7:0] is 0x01 in releases 1.0 and 1.1, 0x02 in releases 1.2 and 1.3,
which added ``more``, and 0x03 from release 1.4, whose centers stop at the
plane's edge and whose BIST start stops the input at once. The upper bytes
read ``RRF``.

The counters are 32 bits, wrap, and are cleared only by reset. ``EVENTS_IN``,
``HITS_IN``, ``HITS_MASKED`` and ``PROTOCOL_ERRORS`` count at the second edge
after the word's transfer, ``EVENTS_OUT``, ``RINGS_OUT`` and ``EVENTS_FLUSHED``
at the edge after the record's transfer, and ``HITS_DROPPED``, ``TRIPLETS``
and ``VOTE_CYCLES`` a few edges after the partition's hit or triplet, before
the event's first record. ``TRIPLETS`` counts the triplets entering the four solvers. ``VOTE_CYCLES`` adds
up, over the four partitions, the cycles of each voting phase, counted from a
partition's first triplet of an event to its last, both included. So
4 x ``TRIPLETS`` / ``VOTE_CYCLES`` is the solvers' triplet rate in triplets per
cycle, 4.0 at full rate. Both are exact for events that end normally. An
event cut short by a BIST start can add the gap up to the next event's first
triplet. ``CONTROL`` reads 0. ``THRESHOLD`` is read by a partition when it starts the cluster scan
of an event, so a write during an event takes effect in that event or the next
one, and which of the two is free.

``STATUS`` bits: [0] BIST running, from the accepted write to the end of its
clearing pass; [1] BIST done, set at the end of a run and cleared by the next
start; [2] at least one ``BIST_FAIL`` bit is set; [3] the core is ready, that
is every partition has finished its clearing pass and no BIST is running.

``BIST_FAIL`` bit 3q + m belongs to partition q (0 south-west, 1 south-east,
2 north-west, 3 north-east) and macro m (0 hit store, 1 vote bank for even
center columns, 2 vote bank for odd ones). It is valid while ``STATUS`` [1] is
1 and cleared by the next start.

Memory BIST
-----------

Writing 1 to ``CONTROL`` [0] starts a BIST run. A write while one is running is
ignored. The run first brings the core to a clean state:

1. The input stops at the next event boundary. If an event is open, words are
   still accepted up to and including its ``hit_eop`` word, then ``hit_ready``
   falls. If no event is open, ``hit_ready`` falls at the edge that accepts
   the write, and no word is taken until the run is over.
2. If the output is in the middle of an event's records, it finishes that
   event. An event whose first record is on the port counts as begun.
3. All events still inside the core are discarded. Each gives one record with
   ``dropped`` and ``last`` at 1, in acceptance order, and is counted in
   ``EVENTS_FLUSHED`` and ``EVENTS_OUT``.
4. All twelve macros are tested at once with March C- and masked half-word
   writes, first writing on port A and reading on port B, then the other way
   round.
5. The vote banks are cleared, ``STATUS`` [1] rises with the results in
   ``BIST_FAIL``, and ``hit_ready`` rises again.

Without events in flight a run takes 14,876 cycles, counted from the edge
that accepts the write to the edge at which ``reg_ack`` returns the earliest
read of ``STATUS`` with [1] at 1. That read is accepted one edge earlier, the
14,875th edge after the write. A program that reads ``STATUS`` at every
second edge has its first read returning [1] at 1 accepted 14,875 or 14,876
edges after the write, by the phase of its reads, and returned one edge
later. The limit is 25,000 cycles, counted the same way. The testbench reads
``STATUS`` in both phases in two runs and prints the figure as
``FIGURE bist_cycles``.

An open input event is finished only as the receiver takes the records of the
events ahead of it, and a record already on the port is finished, so
receiver stalls add to the run. For example, in the testbench's BIST run a
start with ``ring_ready`` at 0 up to the 20th read of ``STATUS``, one event
waiting at the output, three more inside the core and the open one stalled
behind them took about 16,590 cycles, counted as above. A start written during the clearing pass after
reset waits for its end. A BIST run leaves every memory content undefined, which is why
the clearing pass follows it.

Reset
-----

There is one clock and one reset. Asserting ``rst_n`` stops everything at once:
``hit_ready``, ``ring_valid`` and ``reg_ack`` go to 0, events in flight are
lost without a record, counters return to 0 and ``THRESHOLD`` to 8. The top and
each partition release two edges after ``rst_n`` rises, possibly one edge
apart. Then the vote banks are cleared (512 cycles), and ``hit_ready`` rises
once every partition is ready, at the 517th rising edge after ``rst_n`` rises
(the 518th when the levels release one edge apart), so that a word offered
from the start is taken at the next edge. A word offered in the first cycle after reset
waits until then. A register request is served from the third edge after
``rst_n`` rises.

Throughput
----------

The input takes two hits per cycle (232 Mhits/s) into an idle core while the
queues have room, up to a burst of 58 hits into one quadrant. The sustained
rate is far lower and is set by the work that each event needs in its busiest
partition: one cycle per triplet, about 545 cycles for the cluster scan and
one more per candidate, and for the fit of each candidate one to four walks of
one cycle per kept hit and about 25 cycles each. With events offered back to
back the core sustains about 6 Mhits/s and 85 M triplets/s (the testbench's
workload run), against the 232 Mhits/s and 464 M triplets/s that the
requirements ask for, which are not met. A link that delivers events faster
sees ``hit_ready`` low until a partition has room, and must hold its words
until then.
