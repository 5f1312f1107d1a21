top_faults_1_4: ring centers past the plane's edge, and hit_ready after a BIST start
====================================================================================

Two faults of the top's RTL, both found with events at the ports. Each got a
test first, which failed on the RTL of release 1.3, and then the mend in the
RTL and, for the first, in the reference model.

Centers past the edge
---------------------

The fit moves a candidate up to 4 pixels from its refined center, so a ring
whose true center lies just past the plane is fitted to local 72 to 74, plane
128 to 130 or -1 to -3. The sorter formed plane pixels as u + 56 and 71 - u
in 7 bits, which wrapped such a center to the opposite edge, and the merge and
the inside test then compared wrapped values. The model masked its centers to
7 bits the same way, so the bench's comparisons agreed with the RTL.

The sorter now reports a local coordinate of 72 and above at 127 (east,
north) or 0 (west, south), and the model clamps to 0 and 127. The new test
sends the 45 hits inside the plane of the ring of radius 22.4 around
(43.0, 128.2) into every partition, mirrored, and its transpose, so that the
eight events reach every edge twice, and compares the records with the
model's (directed run, ``top_edge_rings``). On release 1.3's sorter::

    BENCH FAIL: ... a ring fitted past the north edge in partition 3: record 0 is (84, 0) r 22 count 35, the model gives (84, 127) r 22 count 35
    BENCH FAIL: ... a ring fitted past the north edge in partition 0: record 0 is (43, 127) r 22 count 35, the model gives (43, 0) r 22 count 35

and so on for all eight events. With the clamp the records matched, but the
scoreboard's own count check failed, because it recounted the hits around
the reported edge pixel and got 34 where the fitted ring holds 35. It now also
tries fitted centers up to 4 pixels past an edge pixel. The model's new test
``test_center_past_the_edge_stays_on_its_side`` failed 4 of 4 on the masking
model and passes on the clamping one. The model's event images for the bench
(``make -f tb/bench.mk cases``) came out unchanged, as none of their rings
reaches past an edge.

hit_ready after a BIST start
----------------------------

The start passed three registers before it reached ``hit_ready``: the
``bist_start`` flop, ``busy`` of the BIST controller (its drain) and the
distributor's ``hit_ready`` flop. With no event open, a word offered right
after the write was taken, opened an event, and the flush dropped it. The
bench allowed this, because it let an event start up to four cycles after the
write and marked every event accepted before its own bookkeeping began as one
that may be dropped.

The register block now decodes the start request, and the controller drives
the drain with the request, ``bist_start`` and ``busy``, so the input stops at
the edge that accepts the write. The bench's idle BIST run offers its event
from that edge, no event may start after it until the run is over, and only
events begun by it may be dropped. On release 1.3's RTL::

    BENCH FAIL: [4728070 cycle 548] event 0: dropped with no BIST start while it was open
    BENCH FAIL: [132950670 cycle 15423] BIST: event started at cycle 529, 1 cycles after the edge that accepted the write

With the mend the run passes, and the event is processed after the run. The
run without events in flight now takes 14,876 cycles where it took 14,878,
because ``drained`` follows the earlier fall of ``hit_ready``, and ``hit_ready``
rises 14,876 cycles after the write. A write while a run is on is still
ignored, since the request is decoded with ``busy`` low as before.

======================================  ===========  ===========
Figure                                  release 1.3  release 1.4
======================================  ===========  ===========
BIST cycles without events in flight    14,878       14,876
hit_ready high after the write, edges   3            0
ring center fitted to plane y = 129     y = 0        y = 127
======================================  ===========  ===========

Both changes and the ``ID`` revision 0x03 are in the top's RTL only, so the
partition's layout stays release 1.1's and the top is laid out again (run
top_12). All twelve bench runs pass on the merged sources.
