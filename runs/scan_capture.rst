scan_capture: random-pattern capture on the routed netlists of both levels
==========================================================================

The chain flush shows that every chain shifts, but not that the flops capture
the function. Here we load a random state through the chains of the routed
netlist, give one capture edge with ``scan_en`` at 0, unload, and compare
every scan flop with the next state of the RTL from the same state and the
same primary inputs. ``test_mode`` stays at 1 throughout, so the reset
synchronizers are bypassed and ``rst_n`` (held at 1) drives the resets
directly. The clock gates keep their functional enables in the capture cycle,
because ``scan_en`` falls half a period ahead of the edge while their latches
are open.

No ATPG was run, and the fault coverage of these patterns is not measured.
They are random patterns with expected responses, for the same use as a
hand-off's random-pattern tests.

How a pattern is built
----------------------

A pattern holds one bit for every flop of the scan map, 26 or 78 random bits
for the primary inputs of the level, and two 32-bit words for each SRAM. The
generator draws them from a seeded stream and writes them to ``load.hex``,
``inputs.hex`` and ``macros.hex``. From the same scan map it writes the
bench code that deposits a pattern into the RTL registers and reads them back.

The reference is the RTL itself, not the synthesized netlist. The RTL run
starts with one reset, then deposits each pattern, checks that every
deposited bit reads back, gives the capture edge and writes the registers to
``expected.hex``. The netlist run shifts each pattern in while the previous
one shifts out, captures, and compares the unloaded bits with
``expected.hex``. A flop's name in the map is the name of its RTL register
bit, so ``u_recount.ring_count\[58\]$_DFFE_PP0P_`` is bit 58 of
``u_recount.ring_count``. Three details of the naming had to be handled:

- a vector with a nonzero low index (``stage_valid [11:1]``) is named by its
  declared bit, and a packed array (``count_line [LINE:1][7:0]``) by its
  flattened bit from 0;
- in ``candidates [4][8]`` of the sorter the inner unpacked dimension is
  flattened with the element, so ``candidates[2][204]`` counts over all eight
  entries of row 2. The bench streams such a row to a vector, entry 0 at the
  top. With the entries in the reverse order, 5 of 8 top patterns failed with
  16 to 57 wrong flops, all in ``u_sorter``;
- a register that resets to 1 is built from the kit's reset-to-0 scan flop
  holding its complement, so the chain carries its bits inverted (see below).

Synthesis removed 18 register bits in each partition (in ``u_triplet_gen``:
the upper bits of ``current_row_below``, ``current_column_left`` and
``current_column_right`` and the bits of ``triplet_hit1`` and
``triplet_hit2`` built from them, and one bit each of four position masks)
and 52 at the top (in ``u_sorter``: ``capture``, ``winner`` and
``candidates``). The RTL run deposits 0 into them. Left unknown, they turned
whole sums of ``u_solver`` unknown in the RTL, where the netlist has a
constant.

::

    make -f tools/scan.mk scan-capture-quad    # routed partition
    make -f tools/scan.mk scan-capture-top     # routed top with its partitions

``CAPTURE_PATTERNS`` (32), ``CAPTURE_SEED`` (1) and the netlist and map
variables of the shift targets set the inputs, and ``TOP_SCAN_MAP`` the top's
own map. ``CAPTURE_EXPECTED`` compares with a stored response file in place
of the RTL run.

Results
-------

Both runs used the routed netlists and scan maps of the current build, the
partition alone and the top with the partition netlist it was built with.

=====================  ======  =======  ========  ======================  ===================  ======
Run                    Chains  Flops    Inverted  Changed by capture      Result               Time
=====================  ======  =======  ========  ======================  ===================  ======
``scan-capture-quad``  11      5,186    7         271 to 1,842 (986)      32 passed, 0 failed  6.9 s
``scan-capture-top``   54      25,273   37        2,124 to 5,456 (3,870)  32 passed, 0 failed  25.1 s
=====================  ======  =======  ========  ======================  ===================  ======

The changed flops are those whose unloaded value differs from the loaded one,
over the 32 patterns, with the mean in parentheses. With ``CAPTURE_SEED`` at
2, 3 and 4 the partition passed 32 patterns each, and with 2 the top did too.

::

    11 chains, 5186 flops (7 inverted) in 361 registers, 3 SRAMs, 32 patterns, seed 1
    scan-capture-quad        exit 0    6.9 s  32 passed, 0 failed
    54 chains, 25273 flops (37 inverted) in 1667 registers, 12 SRAMs, 32 patterns, seed 1
    scan-capture-top         exit 0   25.1 s  32 passed, 0 failed

Over the 32 patterns, 4,569 of the partition's 5,186 flops and 19,040 of the
top's 25,273 took a value other than the one loaded at least once, so the
compare covers the function and not just the hold of the flops.

Inverted flops
--------------

Before their polarity was handled, the partition run failed all 8 patterns,
with 707 to 1,099 of 5,186 flops wrong. All three clock gates of the partition had the opposite enable
in the netlist, because ``vote_clock_on``, ``back_clock_on`` and
``bist_clock_on`` reset to 1. The kit has no scan flop with a set, so
synthesis keeps the complement of such a register in a reset-to-0 flop with
inverters around it. The scan map lists these flops under their RTL names
(cell types ``$_DFF_PP1_`` and ``$_DFFE_PP1P_``) without their polarity. The
bench now inverts their bits on the RTL side.

==================================  ==============================
Flops loaded as their RTL bit        Result, 8 partition patterns
==================================  ==============================
all 5,186                            0 passed, 8 failed
all but the 7 set registers          8 passed, 0 failed
==================================  ==============================

A pattern written for the hardware must load the complement into these
flops: seven in each partition (``vote_clock_on``, ``back_clock_on``,
``bist_clock_on``, ``u_vote_accum.clear_active``, ``threshold_port[3]`` and
``u_bist.write_mask[1:0]``) and nine at the top (``u_regs.threshold[3]``,
four bits of ``u_regs.first_triplet`` and four of ``u_regs.since_triplet``).

Bad inputs
----------

Each was run once on a spoiled copy, and each failed.

==========================================  ======================================================  ====
Input                                       Result                                                  Exit
==========================================  ======================================================  ====
partition map with chains 2 and 4 swapped   66 to 626 wrong flops a pattern, 0 passed, 32 failed    1
top map with the top's chains 1 and 2       66 to 160 wrong flops a pattern, 0 passed, 32 failed    1
swapped
partition responses with one bit flipped    one wrong flop, 31 passed, 1 failed                     1
(pattern 5, flop 2000)
partition netlist missing                   ``scan-capture-quad: missing ...``, no run              1
==========================================  ======================================================  ====

The flipped bit was reported at its own flop::

    pattern 5: chain 4 position 115 u_cluster.cand_center_v\[5\]$_DFF_P_: 1, expected 0

Not covered
-----------

- Fault coverage. No ATPG was run, and no fault simulation grades these
  patterns.
- Memory contents. The SRAM arrays are not loaded, because in one capture
  cycle only the macros' output words reach a flop (each through its read
  capture register). Both runs deposit the same random word on every read
  port's output, so the 192 read capture flops of each partition are compared
  like the rest. The SRAMs themselves are tested by BIST.
- Primary outputs. Only the flops are compared, not the level's outputs in
  the capture cycle.
- The two flops of each reset synchronizer, which are not in the chains and
  which ``test_mode`` bypasses.
- Unknown values. The netlist starts unknown, every scan flop is loaded, and
  an unknown bit unloaded or expected counts as a miss. None was seen. The
  18 and 52 removed register bits are set to 0 in the RTL, which matches the
  netlist only where synthesis found them constant or unused. This held in
  all 64 patterns.
- Assertions of the RTL are off in the reference run, because a random state
  breaks the protocol rules they check.
- Timing. The runs are zero-delay with timing checks off, at the 40 ns scan
  period. Capture timing is for the sign-off's scan mode.

Exported patterns
-----------------

The test team gets the same patterns as tester files, one a level, in
``build/handoff/patterns`` (``rrf_quad_patterns.txt``,
``rrf_top_patterns.txt``). They are written from the capture run's own folder
and the chain lists of ``make maps``::

    make scan-patterns                          # both files, each read back against its run
    make -f tools/scan.mk scan-replay-quad      # the partition's file on the routed partition
    make -f tools/scan.mk scan-replay-top       # the top's file on the routed top

``CAPTURE_DIR``, ``MAPS_DIR``, ``CAPTURE_SEED`` and the map netlists point the
export at another build, and ``REPLAY_PATTERNS`` the replay at another folder.
Each file begins with a header that gives its format, the shift and capture
procedure, the seed, the inverted flops and the masked ones, and that says no
ATPG was run. A pattern holds, for every chain, the bits driven on
``scan_in`` in shift order (472 a chain, with 0 pads in front of the shorter
chains), the primary inputs of the capture cycle by port name, and the bits
expected on ``scan_out`` in shift order, with X where nothing is compared.
The procedure is the bench's: ``test_mode`` and ``rst_n`` at 1, shift with
``scan_en`` at 1, and one capture edge with ``scan_en`` and the inputs set
half a cycle ahead of it, so that the clock gates take their functional
enables from the loaded state.

The polarity needed no conversion. ``load.hex`` and ``expected.hex`` already
hold the flops' own values, because the RTL run deposits and reads the 7
(37 at the top) inverted flops through a complement while the netlist run shifts the bits as
they are. The export checks that the RTL run inverted exactly the flops that
the chain lists mark ``inv``, and that the patterns were drawn from the seed
it writes in the header.

The SRAM outputs are another matter. ``macros.hex`` is not loaded into the
arrays. The benches deposit its words on the read data registers of the
macro models (``dr_a_r``, ``dr_b_r``) half a cycle before the capture edge.
A tester can do nothing of the kind, and during the shift the macros are
clocked with whatever enables and addresses the chains hold, so the read data
at the capture edge is unknown. The export traces the routed netlists forward
from every ``A_DOUT`` and ``B_DOUT`` pin through logic (and through clock
gates, to the flops they clock) and masks every scan flop reached. That gives
exactly the read capture registers, 64 flops a macro, so 192 in the partition
and 768 at the top, and no flop of the top's own chains. Three runs back the
mask, with the top's figures in parentheses:

- with every word of ``macros.hex`` complemented, in a copy of each capture
  folder run with the capture rules' commands, the RTL run changed exactly
  192 (768) bits in every pattern, all of them masked, and the netlist run
  unloaded the same responses as that RTL run in all 32 patterns;
- the replay leaves the macro models alone, and 1,125 of the 6,144 masked
  bits (3,686 of 24,576) came out unknown;
- the partition's file with the masked bits filled from ``expected.hex``
  failed all 32 patterns in the replay, with 80 to 185 wrong bits each.

Note that the shift also writes random words into the arrays, so the memory
contents are lost after a scan test.

Export results
~~~~~~~~~~~~~~

Both files come from the capture runs of the Results section above (seed 1,
32 patterns) and the chain lists of the same netlists.

==========================  ======  ======  ========  ======  =================================  ============
Run                         Chains  Shifts  Inverted  Masked  Result                             Time
==========================  ======  ======  ========  ======  =================================  ============
export, partition           11      472     7         192     read back, 0 errors                1.7 + 0.7 s
export, top                 54      472     37        768     read back, 0 errors                5.4 + 3.2 s
``scan-replay-quad``        11      472     7         192     32 passed, 0 failed (4,994 bits)   4.6 s
``scan-replay-top``         54      472     37        768     32 passed, 0 failed (24,505 bits)  22.4 s
==========================  ======  ======  ========  ======  =================================  ============

The export's time is that of the writer and then the read-back check. The
compared bits are those of one pattern.

The read-back check parses the file again and rebuilds every load and
response vector through the capture run's own chain offsets and the bench's
shift order, then compares them with ``load.hex``, ``expected.hex`` and
``inputs.hex``. It also requires X exactly at the pads and at the mask, and
the mask to be exactly the SRAMs' read capture flops. The replay benches read
the file alone and drive the routed netlist cycle by cycle as the header
says, comparing every bit that is not X.

::

    build/handoff/patterns/rrf_quad_patterns.txt: 11 chains, 472 shifts, 32 patterns, 7 inverted flops, 192 flops masked for SRAM data
    PASS build/handoff/patterns/rrf_quad_patterns.txt: 32 patterns of 11 chains against build/scancheck/capture_quad, 7 inverted flops, 192 masked, 0 errors
    build/handoff/patterns/rrf_top_patterns.txt: 54 chains, 472 shifts, 32 patterns, 37 inverted flops, 768 flops masked for SRAM data
    PASS build/handoff/patterns/rrf_top_patterns.txt: 32 patterns of 54 chains against build/scancheck/capture_top, 37 inverted flops, 768 masked, 0 errors
    scan-replay-quad         exit 0    4.6 s  32 passed, 0 failed
    scan-replay-top          exit 0   22.4 s  32 passed, 0 failed

Bad inputs of the export
~~~~~~~~~~~~~~~~~~~~~~~~

Each was run once on a spoiled copy of the partition's inputs or file, and
each failed.

===============================================  ==============================================================  ====
Input                                            Result                                                          Exit
===============================================  ==============================================================  ====
capture folder without ``expected.hex``          ``scan-patterns: missing ...``, no file written                 2
one unload bit flipped (pattern 5, chain 4,      read-back: 1 error, at chain 4 position 371;                    1
shift 100)                                       replay: 31 passed, 1 failed
load vectors written in reverse shift order      read-back: 162 errors                                           1
mask line of chain 2 removed                     read-back: X outside the mask in every pattern, 64 errors       1
one more flop masked, X in every unload          read-back: 193 flops masked, 192 read capture flops             1
two flops swapped in the chain list              export: flop 1424 differs from the capture run                  2
``clear_active`` marked ``true``                 export: 6 flops inverted in the chain lists, 7 in the run       2
seed 2 given for the seed 1 run                  export: pattern 0 was not drawn with seed 2                     2
masked bits filled from ``expected.hex``         replay: 0 passed, 32 failed, 80 to 185 wrong bits a pattern     1
the 7 inverted flops written as their RTL bit    replay: 0 passed, 32 failed, 707 to 1,357 wrong bits            1
replay with no pattern file                      ``scan-replay-quad: missing ...``, no run                       2
===============================================  ==============================================================  ====

Not covered by the export
~~~~~~~~~~~~~~~~~~~~~~~~~

- The tester's own format. The files are plain text in shift order, and no
  STIL or WGL is written. Timing beyond the 40 ns cycle of the benches is
  left to the test program.
- The primary outputs, which are not compared, and the primary inputs
  during the shift, which are held at 0.
- The mask rests on the routed netlists' structure. A flop reached through
  logic that happens not to depend on the read data would also be masked,
  but none of the 192 is, because each takes one ``DOUT`` bit through
  buffers alone and no other cell loads a ``DOUT`` pin.
