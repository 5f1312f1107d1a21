scan_atpg: stuck-at coverage of the scan test, and deterministic patterns
=========================================================================

Release 1.0 went out with 32 random scan patterns a level and no measured
coverage. Here we fault-simulate the capture cycle of the routed netlists
under those patterns, generate patterns for the faults they leave, and check
the fault simulator's verdicts on a sample of faults in the simulator's
replay bench. All runs are on the release 1.0 build (routed partition
netlist, the top's routed netlist with four copies of the partition, the
chain lists of ``make maps`` and the random pattern files of
``make scan-patterns``).

How it works
------------

``dft/fault_model.py`` reads the routed netlist and the cell functions of the
kit's typical Liberty and writes a flat model of the capture cycle. Each scan
flop becomes a next-state gate (reset, clock-gate enables on its clock path,
scan mux), each clock gate an enable gate (GATE or SCE, the latch being open
when ``scan_en`` falls), the SRAM outputs and the reset synchronizer flops
sources (the latter settle at 1 during the shift), and ``scan_in`` holds the
last bit shifted in, as in the replay bench. The faults are stuck-at 0 and 1
on every cell pin, collapsed through wires with one load and through gates
whose input value fixes the output (found from each cell's truth table). The
model writer classes the clock network, the scan enable held at its capture
value, tied pins and pins without a path to a compared flop before any
simulation. A fault on the scan data path cuts its chain: the cells after it
load the stuck value and the flops ahead of it unload it, which the
simulator applies on top of the capture.

``dft/faultsim.cpp`` is the fault simulator: 64 patterns a word in three
values, the good machine levelized and each fault propagated alone through
its fanout, with fault dropping. It compares its good machine with every
unload bit of the pattern file and exits 3 on a difference. ``dft/atpg.py``
builds, for each fault left, a CNF of its fanout cone (the nearest 16
compared flops first, then the whole cone) and of the fanin of that cone,
three-valued where an SRAM output reaches, and solves it with Glucose in
python-sat. The conflict core of the solution's source values gives a small
cube, cubes are merged into a pattern until 40 targets in a row conflict,
the rest is filled at random, and the simulator drops whatever each batch of
64 detects. An unsatisfiable whole cone proves the fault redundant. Reverse
fault simulation then keeps only patterns that are first to detect a fault
(all of them were, at both levels). The expected unloads of the new patterns
come from the simulator's good machine.

::

    make scan-patterns PATTERN_DIR=build/atpg/random   # as make handoff runs it
    make atpg                                          # both levels, into build/handoff/patterns
    make faultsim-bad-input
    make -f tools/scan.mk scan-replay-quad scan-replay-top
    make -f tools/scan.mk scan-fault-compare

Results
-------

=========================================  ========  ========  ==========  ==========
Class (collapsed faults)                   Partition           Top
-----------------------------------------  ------------------  ----------------------
\                                          random    all       random      all
=========================================  ========  ========  ==========  ==========
detected in the capture cycle              90,037    140,948   388,836     640,380
detected by the shift, clock network       14,498    14,498    72,858      72,858
detected by the shift, scan enable         6,586     6,586     32,485      32,485
untestable, tied                           6,380     6,380     30,702      30,702
untestable, blocked by constants           19        19        85          85
untestable, blocked, SRAM or masked flop   2,175     2,175     8,700       8,700
untestable, blocked, output only           102       102       134         134
untestable, blocked, open output           17        17        111         111
untestable, redundant                      401       401       1,706       1,706
not detected                               50,911    0         251,544     0
total                                      171,126   171,126   787,161     787,161
test coverage                              68.58 %   100.00 %  66.27 %     100.00 %
fault coverage                             64.94 %   94.69 %   62.78 %     94.74 %
=========================================  ========  ========  ==========  ==========

Uncollapsed, the partition has 244,860 faults and the top 1,121,378. No fault
is left undecided, and every targeted fault that the SAT solver found a
pattern for was detected by the simulator. The "all" column holds the random
patterns followed by the deterministic ones.

==========  ======  =============  =====  ==================  =================  ============
Level       Random  Deterministic  Total  Model writer        ATPG and final     Fault sim of
                                                              simulation         the file
==========  ======  =============  =====  ==================  =================  ============
rrf_quad    32      903            935    5.4 s               385 s              0.9 s
rrf_top     32      1,439          1,471  24 s (153,503       1,490 s            6.4 s
                                          cells)
==========  ======  =============  =====  ==================  =================  ============

``make -j2 atpg`` took 25 min 18 s of wall time with both levels side by
side, one thread each. A second run from an empty folder, with the committed
simulator and ATPG as they stand after the fixes below, wrote both pattern
files again byte for byte (top in 1,474 s). The pattern count is high for the coverage, because
the cubes come from the conflict core of one solution and are not
minimized further, and the last batches detect under two faults a
pattern.

The simulator's good machine matched every compared unload bit of both
delivered files (4,669,390 bits at the partition, 36,046,855 at the top).
The replay bench passed both files on the routed netlists:

::

    scan-replay-quad         exit 0   38.0 s  935 passed, 0 failed
    scan-replay-top          exit 0  171.1 s  1471 passed, 0 failed

The SRAMs
---------

The 2,175 blocked faults of each partition sit on logic whose only sinks are
the three macros' inputs (address, data, write enable and mask, with the
BIST muxes in front of them) or the 192 masked read capture flops. They are
8,700 at the top, all inside the partitions. They cost 1.3 % of fault
coverage, but test coverage stays at 100 %, so the coverage needs no
test-mode path in the memory wrappers. No fault was proved untestable only
because the read data is unknown: a second SAT run with the SRAM outputs
free, made for every redundant fault, found a pattern for none of them.

Fault simulator against the replay bench
----------------------------------------

``scan-fault-compare`` injects each sampled fault into a copy of the routed
netlist (an input pin tied to 1'b0 or 1'b1, an output pin cut and its net
driven by an assign, the faulty partition as a module of its own at the top)
and replays it. A detected fault runs with its first detecting pattern alone
and must fail, a fault detected by the shift runs with pattern 0, and an
untestable one runs with the whole file and must pass. A clean run of the
first case's pattern must pass too.

=========================================  ===========  ===========
Sample (seed 1)                            Partition    Top
=========================================  ===========  ===========
detected in the capture cycle, must fail   50 of 50     50 of 50
detected by the shift, clock, must fail    5 of 5       5 of 5
detected by the shift, scan enable, fail   5 of 5       5 of 5
untestable, must pass                      49 of 50     24 of 24
clean netlist, must pass                   1 of 1       1 of 1
=========================================  ===========  ===========

The runs took 787 s (partition, 111 replays) and 1,908 s (top, 85 replays)
in the simulator, three at a time. The partition's miss is ``input5154/X`` stuck at 0, the buffer of
``test_mode``, classed blocked. With ``test_mode`` at 0 the resets come from
the reset synchronizer, which starts unknown in the simulation and is at 1
after two clocks, so the replay unloads X at the first position of chains 0
and 9 in pattern 0 only. The fault simulator takes the synchronizer's settled
state, which it reaches after two shift clocks, so we leave the class as it
is and list the case. The first comparison also found a real fault in the
model: ``scan_in`` had been taken as unknown in the capture cycle, which
classed the scan enable of each chain's first flop stuck at 1 as untestable
(11 faults a partition); the bench holds the last shifted bit there, and the
model now does too. The top samples 24 untestable faults rather than 50,
because each replay of its whole file takes about three minutes.

``make faultsim-bad-input`` passed 11 of 11 cases: a flipped unload bit
(exit 3), a short load line, a capture line without a port, a wrong chain
count, a truncated pattern file, a model without its end line and one with a
bad operator (exit 2 each) fail the simulator, and a netlist with an unknown
cell or with a scan flop of the chain list missing fails the model writer,
while the clean files pass.

On the release 1.1 layouts
--------------------------

The release 1.1 layouts (runs quad_10 and top_10) add the spare cells, so
the pattern files were made again by ``make atpg`` on that build's routed
netlists and random patterns, with both levels side by side
(``make -j2 atpg``, about 27 minutes of wall time). The spares' pins and the tie
cells that hold only spares are classed apart.

=========================================  ========  ========  ==========  ==========
Class (collapsed faults)                   Partition           Top
-----------------------------------------  ------------------  ----------------------
\                                          random    all       random      all
=========================================  ========  ========  ==========  ==========
detected in the capture cycle              88,112    140,950   383,188     640,298
detected by the shift, clock network       14,754    14,754    73,786      73,786
detected by the shift, scan enable         6,585     6,585     32,492      32,492
untestable, tied                           6,403     6,403     30,793      30,793
untestable, blocked by constants           19        19        84          84
untestable, blocked, SRAM or masked flop   2,186     2,186     8,744       8,744
untestable, blocked, output only           102       102       134         134
untestable, blocked, open output           16        16        108         108
untestable, redundant                      409       409       1,713       1,713
untestable, spare cell                     6,396     6,396     30,340      30,340
not detected                               52,838    0         257,110     0
total                                      177,820   177,820   818,492     818,492
test coverage                              67.44 %   100.00 %  65.56 %     100.00 %
fault coverage                             61.55 %   91.27 %   59.80 %     91.21 %
=========================================  ========  ========  ==========  ==========

The partition's file holds 926 patterns (32 random, 894 deterministic) and
the top's 1,508 (32 and 1,476). ATPG took 416 s for the partition and
1,588 s for the top, and no targeted fault went unconfirmed by the fault
simulation. The replay bench passed both files on the routed netlists::

    scan-replay-quad         exit 0   42.7 s  926 passed, 0 failed
    scan-replay-top          exit 0  204.9 s  1508 passed, 0 failed

``make faultsim-bad-input`` passed its 11 cases on this build (each
corrupted input fails, the clean ones pass).

``scan-fault-compare-quad`` ran on the partition of this build, four
replays at a time, in 660 s of simulation. 110 of its 111 cases went as the
fault simulator predicted. The miss is the one listed above, on this layout's
buffer of ``test_mode`` (``hold10135/X`` stuck at 0, classed blocked), which
unloads one wrong bit in pattern 0::

    MISS case065: expected the replay to pass, got fail: untestable, blocked:hold10135/X sa0
    detected in the capture cycle                        50 faults,   50 as predicted
    untestable, blocked                                  10 faults,    9 as predicted
    110 passed, 1 failed

``scan-fault-compare-top`` ran on the top of this build in 1,714 s of
simulation, with 24 untestable faults sampled. 84 of its 85 cases went as
predicted, and the miss is the same fault in one partition of the top::

    MISS case071: expected the replay to pass, got fail: untestable, blocked:u_quad_se/hold10135/X sa0
    detected in the capture cycle                        50 faults,   50 as predicted
    84 passed, 1 failed

Both comparison targets therefore end with exit 2, and the miss stays
listed.

Coverage as a test team counts it
---------------------------------

Release 1.1 stated 100 % test coverage at both levels, because the model
writer classed every fault without a path to a compared flop as untestable,
which takes it out of the denominator. A test team's ATPG counts faults that
a memory or a masked flop blocks as ATPG-untestable (AU), and those stay in
the denominator. The coverage report of ``make atpg`` now gives both. The
model writer splits the blocked faults by cause (SRAM inputs, masked read
capture flops, SRAM clocks, unstrobed outputs, reset synchronizers, and open
outputs, which include clock leaves that drive nothing), and ``dft/atpg.py``
maps its classes onto the test team's codes:

- test coverage = (DT + PT / 2) / (total - UT - UR - UU)
- fault coverage = (DT + PT / 2) / total
- release 1.1 figure = DT / (total - AU - UT - UR - UU)

``make -j2 atpg`` ran on a copy of the release 1.1 build (runs quad_10 and
top_10, the random files in ``build/atpg/random``) in 24 min 24 s of wall
time, 410 s for the partition and 1,423 s for the top. It wrote both pattern
files again byte for byte, 926 and 1,508 patterns, and every unload bit of
both matched the fault simulator's good machine. From its reports:

==============================================  ====  ========  ========
Class                                           Code  rrf_quad  rrf_top
==============================================  ====  ========  ========
detected by a pattern                           DT    140,950   640,298
detected by implication (clock, scan enable)    DT    21,339    106,278
possibly detected (first load)                  PT    1         7
ATPG-untestable, SRAM inputs                    AU    1,591     6,364
ATPG-untestable, masked read capture flops      AU    595       2,380
ATPG-untestable, SRAM clocks                    AU    6         24
ATPG-untestable, primary outputs not strobed    AU    102       134
ATPG-untestable, reset synchronizers            AU    6         29
tied                                            UT    6,403     30,793
redundant                                       UR    409       1,713
unused, spare cells                             UU    6,396     30,340
unused, open outputs                            UU    22        132
not detected                                    ND    0         0
total                                                 177,820   818,492
test coverage                                         98.60 %   98.82 %
fault coverage                                        91.27 %   91.21 %
release 1.1 figure                                    100.00 %  100.00 %
==============================================  ====  ========  ========

Unrounded, the release 1.1 figure is 99.9994 % and 99.9991 %, since the
possibly detected faults now stay in its denominator. Half a detection for a
possibly detected fault is the usual default of a test team's ATPG, and at
these counts it moves no figure in the second decimal. The 19 faults
"blocked by constants" of the earlier table are now the 6 of the reset
synchronizers, the 6 SRAM clock faults, 6 clock leaves without loads (unused)
and the possibly detected fault.

The test_mode buffer
--------------------

With ``hold10135/X`` stuck at 0 the replay fails in pattern 0 only, on one
bit: chain 0, the first bit unloaded, which is position 470
(``u_recount.ring_count[25]``). That flop is loaded on the second shift edge
(chain 0 has 471 flops and the file shifts 472, so the first bit is a pad),
its enable is low in the capture, and it unloads what it loaded, a 1 in the
good circuit. With the fault, the reset mux of the partition's synchronizer
selects ``stages[1]`` in place of ``rst_n``. The procedure of the pattern
file has no reset (``test_mode`` and ``rst_n`` at 1 from the start), so the
synchronizer is unknown until its second clock edge, and so is the reset of
every scan flop. The two bits that pass the first flops of each chain in
that time are lost, and the one in chain 0 reaches a compared flop.

The fault simulator had classed the fault blocked by constants, because the
model takes the synchronizer's settled value (1, after two shift edges) for
every capture, and with ``stages[1]`` at 1 the mux output is the same as with
``rst_n``. That holds for every pattern but the first, so the model was
wrong, not the bench. The bench applies the file as a tester would after
power-up, with the unknown synchronizer in place of one that powers up at 0
or 1, and changing it (a reset pulse, or clocks before the first load)
would test a procedure that the file does not give.

The model writer now follows the synchronizers from power-up over the first
six shift edges in three values, for each fault whose site reaches a scan
flop's reset, and writes the load bits of the first pattern that the fault
makes unknown (``first`` on its line, 12 bits for the partition's fault).
The fault simulator makes them X in pattern 0 and classes a fault possibly
detected (PT) where an X meets a known good bit at a compared flop. Exactly
the ``test_mode`` buffers are found: ``hold10135/X`` in each partition, and
at the top the port buffer ``port_buffer8967/X`` and its loads
``load_slew8969/X`` and ``load_slew8970/X``. A reset pulse before the first
load would make them detected outright, because the faulty chip then holds
its flops in reset for the first two edges, but that changes the hand-off's
procedure and is left open.

The fault comparison now samples up to five possibly detected faults, each
replayed with its pattern alone, which must fail. On the same files and
netlists, ``scan-fault-compare-quad`` first ran with two replays at a time
(1,145 s) and passed 112 of 112 cases, among them the ``test_mode`` buffer
(pattern 0: chain 0 shift 0 X, expected 1) and the six reset synchronizer
faults, which must pass::

    possibly detected, first load                         1 faults,    1 as predicted
    untestable, blocked                                   6 faults,    6 as predicted
    untestable, blocked_clock                             6 faults,    6 as predicted
    untestable, blocked_masked                            7 faults,    7 as predicted
    112 passed, 0 failed

``make -f tools/scan.mk scan-fault-compare`` then ran on the files of the
``make atpg`` run above, four replays at a time, in 38 min 26 s of wall time.
The partition passed 112 of 112 cases in 745 s of simulation, the same
sample as the first run. The top passed 90 of 90 in 1,542 s, among them five
possibly detected faults (each failing its pattern 0, as predicted) and
three reset synchronizer faults, which passed. Both targets exit 0, so the
miss of release 1.1 is closed::

    possibly detected, first load                         5 faults,    5 as predicted
    untestable, blocked                                   3 faults,    3 as predicted
    90 passed, 0 failed

The SRAMs' test path
--------------------

Two test paths in the memory wrappers were weighed for the next full
re-layout. A bypass would feed each of the 192 read capture flops of a
partition, in test mode, from a mux on the macro's read data whose other
input folds the port's inputs (352 distinct nets reach the three macros'
address, data, mask, enable and BIST pins, so 160 XOR gates fold them into
192 bits). Observe flops would fold the same 352 nets through XOR trees of
16 into 22 new scan flops. Areas are the kit's Liberty areas, and the delay
of the bypass is read from the slow corner's tables, with no timing run:

============================  =========  ===============  =====================  ===============  ===============
Path                          Cells a    Area a           Hit RAM read slack     Test coverage    Fault coverage
                              partition  partition, um2   (slow, limit 0.6 ns)   quad / top       quad / top
============================  =========  ===============  =====================  ===============  ===============
none (release 1.1)            0          0                0.894 ns               98.60 / 98.82 %  91.27 / 91.21 %
bypass on the read data       352        5,806 (0.94 %)   about 0.72 ns          99.93 / 99.97 %  92.50 / 92.28 %
observe flops on the inputs   352        6,187 (1.01 %)   0.894 ns               99.57 / 99.66 %  92.16 / 91.99 %
============================  =========  ===============  =====================  ===============  ===============

The shares are of the partition's standard-cell area, 615,175 um2 (design
area 1,067,125 um2 less three macros of 150,650 um2). The bypass mux
(``mux2_1``, 18.1 um2, 192 of them) takes 0.28 to 0.31 ns at the slow corner
with the 0.46 ns slew that reaches the capture flop today, and gives back
about 0.13 ns of setup time, because the flop's D then sees a 0.06 to
0.07 ns slew (setup 0.467 ns today). Placed at the macro, where it would
drive the 73 fF wire, it would take about 0.49 ns and leave about 0.4 ns,
under the limit. The vote RAMs' read paths have 1.143 and 1.517 ns. Observe
flops cost no read-path time, load the input nets, whose write paths have
1.71 ns or more, and lengthen each chain by two flops.

The bypass makes all 2,186 faults a partition testable, the observe flops
the 1,591 on the SRAM inputs, leaving the 595 on the masked read capture
flops. Of those 1,591, 310 lie on logic that reaches only the BIST pins,
which the BIST run exercises anyway, and 1,285 on the functional side. The
added cells bring testable faults of their own, which raise either figure a
little. We judge the bypass worth its cost at the next full re-layout if the
mux sits at the capture flop, because it takes the untested share of the
testable faults from 1.40 % to 0.07 % for under 1 % of the cell area and
about 0.17 ns of read slack, while the hit RAM keeps some 0.12 ns above its
limit. Observe flops are the choice if the read path is to stay untouched.
A test team whose ATPG writes patterns through the macros with several
capture cycles could cover the same faults with no hardware, but our fault
simulator and the replay bench apply one capture cycle only, so that was
not tried.

Spare cells in use and the top's variant
----------------------------------------

The release 1.2 top is a metal ECO of release 1.1's top, which wires a few
spine spares into the logic. The model writer now takes a ``spare_`` cell
for an unused spare only while all its inputs are tied or open and none of
its outputs has a load, and a spare tie cell only while it holds nothing but
unused spares. Anything else is modelled as logic. ``make faultsim-bad-input``
gains two cases: a copy of the partition netlist with ``spare_00_inv0`` and
``spare_00_inv1`` wired in as an inverter pair behind the first delay buffer
must report two spares in use (it does, and their 8 faults leave the spare
class), and the clean netlist run through the same test must fail, which it
does. All 13 cases passed on this build.

The top's netlist in ``dft/dft.mk`` and ``tools/scan.mk`` follows
``FLOW_VARIANT`` (through ``TOP_VARIANT``), which defaults to the released
eco variant, ``build/top/results/ihp-sg13g2/top/eco/6_final.v``. The stitch
log and scan map fall back to base's, whose chains the ECO keeps, and
``make maps`` reads the eco netlist too.

Release 1.2's top
-----------------

On the eco netlist of top_11 the model writer finds the six wired spares in
use and models them as logic, so 44 faults leave the spare class (30,296
left of 30,340). ``make atpg`` in the hand-off of the release build:

========================================  ===========  ===========
figure, top                               top_10       top_11
========================================  ===========  ===========
patterns (32 random)                      1,508        1,466
test coverage, blocked faults counted     98.82%       98.82%
test coverage, release 1.1's definition   100.00%      100.00%
fault coverage                            91.21%       91.22%
========================================  ===========  ===========

The partition's netlist is unchanged, and its 926 patterns came out byte for
byte equal to release 1.1's. Both pattern files came out the same in the
release build and in the working build. The replay bench passes every
pattern of both files on the routed netlists, and
``make -f tools/scan.mk scan-fault-compare`` on the working build of release
1.2 passed 112 of 112 cases in the partition and 90 of 90 at the top, where
the sample holds 65 faults that must fail the replay, the possibly detected
``test_mode`` buffer faults among them, and 24 that must leave it passing.

What was not checked
--------------------

- Faults detected by the shift (clock network, scan enable at its capture
  value, each flop's scan enable at 0) are classed by structure, not
  simulated through the shift. The samples above are their only check.
- The model takes the reset synchronizer's settled value and the clock
  gates' latch as transparent at the capture edge, as the scan capture run
  shows. Faults that upset the shift through the reset are simulated in the
  capture cycle only, but for the first load after power-up, which the model
  writer follows over the first six flops of each chain and the first six
  shift edges. A synchronizer that needs more edges would go unseen.
- A possibly detected fault fails the replay on an unknown bit. On a chip it
  fails only where its synchronizer powers up at 0, which no run here can
  show.
- The spare classes rest on the cells' names (``spare_``) and on tie cells
  that hold only spares. They were first tried on a copy of the partition
  netlist with a few spares added by hand, and then ran on the release 1.1
  netlists above. The rule for spares in use was tried on one
  partition copy with an inverter pair wired in by hand. No ECO netlist of
  the top existed to run it on at first; the eco top above is the second.
- The SRAM test path figures are estimates from the kit's Liberty areas and
  delay tables. No RTL, synthesis or timing run was made for them.
