# Muscatel-RRF

Muscatel-RRF is the ring finder of the RICH trigger ASIC, one core per
128 x 128-pixel photodetector plane, in IHP SG13G2 at 116 MHz. Hits come in on
the west edge two per clock, a distributor in the central spine sends them to
four identical quadrant partitions (`rrf_quad`, three two-port 512x32 SRAMs
each), each partition votes for circle centers and radii from triplets of
nearby hits, and a sorter sends up to eight rings per event out of the east
edge. The core has memory BIST, started from its register port, and full scan.

![The routed top: four partitions around the central spine](doc/images/rrf_top.png)

The routed top of run top_04, a generated picture that `make picture` writes
from the last top build.

**Status: not signed off.** The whole sign-off runs end SIGNOFF OPEN, with
23 checks passed on the partition and 24 on the top. Every layout, timing,
logic and deck check passes at both levels. One listed testbench miss (rings
near the center lines, plan review findings R1 and R3) holds up the
gate-level, coverage and mutant checks at both levels and with them the top's
levels check. The project's own checks pass, apart from two BIST
fault-injection cases that show open cases of a second reading of the plan.
See *Closed and open* below. The RTL is frozen at commit c9620d8
(specification, *RTL freeze*).

## Targets and results

Figures come from the runs named in the last column. [runs/](runs/) has
their records, [runs/runs.csv](runs/runs.csv) the run table and
[runs/signoff.csv](runs/signoff.csv) the sign-off figures. The partition's
figures are from its whole sign-off run quad_05 at commit 1c31c9a, on the
layout of quad_04. The top's are from its whole sign-off run top_05 at commit
d5b0ba7, on the layout of top_04 (RTL at 4e227f6), and the flat checks from
both levels' sign-off extraction in top_04. The bench figures are from the
top's bench and goals checks at commit 14cc8c7, and top_05 gave the same.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup slack in func, bist and shift at slow and fast | 116 MHz (8.62 ns), 0.26 ns uncertainty | partition +0.733 ns, top +1.011 ns | quad_05, top_05 |
| hold slack at slow and fast | 0.05 ns uncertainty | partition +0.070 ns, top +0.069 ns | quad_05, top_05 |
| flat timing across both levels on sign-off's extraction | no negative slack | setup +0.733 ns (func, slow), hold +0.012 ns (fast, on `scan_out[7]`) | top_04, `scripts/flat_timing.tcl` |
| port budgets | hit 3.9 ns, ring 3.4 ns, reg 4.3 ns | met, both directions of each handshake | top_05 (sign-off sdc, slack) |
| insertion delay, late-derated, slow | 5.1 ns (2.2 top + 2.4 partition) | 2.15 ns on sign-off's extraction (0.58 ns to a partition, 1.56 ns inside) | top_04, `scripts/insertion_delay.tcl` |
| functional SRAM setup slack, all four partitions | at least 0.6 ns | 0.733 ns | top_04, `scripts/sram_slack.tcl` |
| SRAM clock lead and pin slew | about 0.5 ns, at most 0.2 ns | 0.45 to 0.55 ns, 0.05 ns | quad_04 |
| static IR drop | 2% partition, 1% top | 0.020%, 0.216% | quad_05, top_05 |
| BIST of all twelve macros | 25,000 cycles | 6,690 cycles | bench bist |
| scan chain length | 500 flops | 448 partition (11 chains), 449 top (10 chains) | quad_04, top_04, `runs/scan_shift.rst` |
| hit rate within events | 232 Mhits/s | 232.02 Mhits/s | bench workload |
| triplet rate over voting phases | 464 M/s | 464.04 M/s | bench workload |
| solver latency | 16 cycles | 11 cycles, asserted on every vote | every bench run |
| partition utilization at the floorplan | 52% | 52.0% | quad_04 |
| outline, channels | about 3:2, at most 50 um | 3689.8 x 2445.7 um (1.51 : 1), 41.6 um | top_03 |
| cells | about 17,000 a partition and 12,000 at the top (ceilings 34,000 and 24,000) | 30,428 and 20,713 synthesized, 35,132 and 24,869 placed | quad_04, top_04 |
| DRC, LVS, router, antennas | none | none at either level (partition DRC with the kit's extra rules, top DRC without them, as sign-off runs a die of this size at release) | quad_05, top_05 |


## Closed and open

Closed, with a passing sign-off check or project check at each level: setup,
hold, clocks, constraints, exceptions and port budgets in all three modes at
both corners; the electrical limits; placement, grid, routing, antennas,
power and IR drop; DRC and LVS; equivalence of the final netlists with the
synthesized ones and with the RTL; crossings and structure; both throughput
goals and the BIST cycle count; the project's flat timing, insertion delay,
SRAM slack, floorplan and scan, scan shift (all 54 chains on the routed
netlists) and four-state unknown-value checks.

Open:

- **Rings near the center lines (plan review R1 and R3).** A ring beside a
  center line can leave a weak second record that the sorter's merge rule
  does not join, and a ring centered at a bin corner can recount low and sort
  below a smaller ring. The RTL gives exactly the reference model's records
  in those cases, so this is a limit of the planned algorithm. The bench's
  center-lines run fails on it and is listed in `signoff/pending`. A fix changes
  the algorithm and needs its own review.
- **Gate-level, coverage and mutant checks.** On both netlists of each level
  every bench run passes but the center-line run. Coverage and mutants start
  only when every bench run passes, so the miss holds them up at both levels.
  A probe on the nine
  passing runs, which is not the sign-off check, reached 99.5% of lines,
  98.5% of branches, and 26 of 30 and 14 of 20 mutants caught
  (`runs/mutant_probe.rst`), with two survivors still without a test.
- **Levels.** The top's check of its partition stays open while the
  partition's own verdict is open.
- **Size.** A partition holds 30,428 cells against the planned 17,000 (within
  its 34,000 ceiling), so the core is about 165,000 placed cells rather than
  80,000 and the die is 3.7 x 2.4 mm. Synthesis infers no clock gates behind
  the reset synchronizer's test bypass, so a partition is gated only by its
  three RTL clock gates (`tools/README.rst`).
- **Ring detection.** A triplet draws from one 16 x 16-pixel block, so large
  sparse rings give few votes. The interface holds the core to single rings
  of radius 8 to 12 with 24 to 40 hits, and the specification gives the
  model's detection rates for the rest.
- **Thin margins.** Flat hold at the fast corner has 12 ps on the top's
  `scan_out[7]`, and both throughput goals are met exactly at their bars.
- **Second reading of the plan.** Five more cases (S1 to S5 in
  `doc/design_review.rst`) are open without a fix: refinement from bin
  counts, a second record beside a center line, BIST coupling faults between
  consecutive words, untested half-word write masks, and a ring split four
  ways at the plane center. They stand in `signoff/pending`. The model's tests
  show S1, S2 and S5 as expected misses, and the BIST fault-injection runs
  (`make -f tools/bist.mk bist-fault`, `runs/bist_fault.rst`) catch a stuck
  bit in each of the three macros but let the coupling fault of S3 and the
  stuck mask bit of S4 pass. `RECIP_BITS` stays at 12, because at 10 the
  solver is only about 300 cells smaller.
- **Smaller points.** A burst into one quadrant runs at the full rate up to
  58 hits (the plan gave 64), because `hit_ready` is registered. The scan
  tests simulate shift only, not capture, and no test patterns are
  generated.


## Building

The project needs the installed `signoff` command, which is its sign-off,
the four tools described in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation, equivalence), OpenROAD, OpenSTA, Verilator,
KLayout and Magic as installed on the build machine, the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
result and is never committed.

| command | what it does |
|---|---|
| `make test` | the landing checks, which CI runs through `.ci/run` |
| `make bench` | every testbench run in Verilator |
| `make model` | the reference model's tests |
| `make quad` | the partition from RTL to GDS and its LEF and Liberty views |
| `make top` | the top from RTL to GDS on the partition's views |
| `make signoff` | both levels from a clean build, the sign-off command at each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make picture` | the picture above, from the last top build |

`make test` runs the reference model's tests, the sign-off command's lock,
design and bench checks, the partition flow through global placement with a
legality and supply check of the placed DEF, the equivalence proof of the
synthesized partition netlist (not yet of the placed one, which the open list
names) and the floorplan and scan check, and the early constraint checks of
both levels. It closes with a line of passed and failed steps.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the scan shift and unknown-value testbenches |
| `model/` | the reference model and its tests |
| `tests/cases/` | generated test inputs with their generator |
| `constraints/` | SDC by level and mode |
| `flow/quad/`, `flow/top/` | the layout scripts and settings of each level |
| `scripts/` | the project's own checks (flat timing, insertion delay, SRAM slack, floorplan and scan) and the landing checks |
| `signoff/` | the sign-off configurations, the specification's limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names a particular tool |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table, the records of the runs that decided something, and the sign-off figures |
