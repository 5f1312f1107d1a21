Mutant baseline: votes lost in the Yosys view of the partition
===============================================================

The partition's first sign-off run (quad_03) stopped its mutant check before
any mutant was drawn, because the smoke run failed on the RTL as Yosys reads
it, while it passed on the RTL itself and on the synthesized netlist::

    with no mutant on, run test=smoke of rrf_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL: [12391250 cycle 1437] event 0: MISSED RING
    (96.0, 96.0) r 10.0 with 24 hits, no record within 2 pixels

Traces of both versions first differ in the accumulator's write word
(``u_vote_accum.next_word``): with the vote in byte lane 3 and a count of 1,
the RTL writes 0x01000000 and the Yosys view writes 0. The RTL line was a
part-select write at a variable position, ``next_word[8 * lane +: 8] =
next_count``. Yosys reads it correctly and writes it back as a part-select
with a negative base, which Verilator 5.046 evaluates as if the base were 0,
so every vote in lanes 1 to 3 was lost in that simulation. A ten-line test
case showed the same. Synthesis maps the construct to gates, which is why the
netlist was right and proved equal to the RTL.

The accumulator now picks the lane by comparing with each of the four lanes,
with fixed part-selects (commit c9620d8). Synthesis gives the same netlist as
before, byte for byte, so the layout did not change.

=========================================  ===========  ===========
Run on the Yosys view                      Before       After
=========================================  ===========  ===========
smoke                                      fail         pass
other bench runs, center lines aside       not run      pass
=========================================  ===========  ===========

The mutant check still does not start, now because of the listed center-line
run (plan review findings R1 and R3). ``runs/mutant_probe.rst`` has the probe
on the other nine runs.
