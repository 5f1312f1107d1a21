# Muscatel-RRF

Muscatel-RRF is the ring finder of the RICH trigger ASIC, one core per
128 x 128-pixel photodetector plane, in IHP SG13G2 at 116 MHz. Hits come in on
the west edge two per clock, a distributor in the central spine sends them to
four identical quadrant partitions (`rrf_quad`, three two-port 512x32 SRAMs
each), each partition votes for circle centers and radii from triplets of
nearby hits and fits each candidate ring to its hits, and a sorter sends up to
eight rings per event out of the east edge. The core has memory BIST, started
from its register port, and full scan.

![The routed top: four partitions around the central spine, with their macros and registers](doc/images/rrf_top.png)

The routed top of run top_06, with each partition drawn from its own routed
layout in its placement. Registers are colored by unit and the other cells
are gray. The SRAMs are blue-gray with a dark line along their pin edge, and
the pins outside the outline are colored by port group. `make picture` writes
this picture and the partition's own
([doc/images/rrf_quad.png](doc/images/rrf_quad.png)) from the last builds.

**Status: signed off.** Both levels end their whole sign-off runs with
SIGNOFF PASS, the partition with 28 checks passed and the top with 30, and
the landing checks pass (a fresh clone at afef10b with an empty HOME, 10
of 10 steps in 26 minutes on 6 cores). See *Closed and open* below. The figures on this page
come from the whole sign-off runs quad_06 (commit f8576f8) and top_06
(commit afef10b), both on the layouts built from the RTL at d48b2d4 and
the flow at 73ff249.

## Targets and results

Figures come from the runs named in the last column. [runs/](runs/) has
their records, [runs/runs.csv](runs/runs.csv) the run table and
[runs/signoff.csv](runs/signoff.csv) the sign-off figures. The bench figures
are from both levels' bench and goals checks in those runs, and the flat
checks from both levels' sign-off extraction in the same runs.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup slack in func, bist and shift at slow, typical and fast | 116 MHz (8.62 ns), 0.26 ns uncertainty | partition +0.819 ns, top +0.224 ns | quad_06, top_06 |
| hold slack at every corner | 0.05 ns uncertainty | partition +0.059 ns, top +0.066 ns | quad_06, top_06 |
| flat timing across both levels on sign-off's extraction | no negative slack | setup +0.226 ns (shift, slow; +0.940 ns in func), hold +0.040 ns (fast) | top_06, `scripts/flat_timing.tcl` |
| port budgets | hit 3.9 ns, ring 3.4 ns, reg 4.3 ns | met, both directions of each handshake | top_06 (sign-off sdc, slack) |
| insertion delay, late-derated, slow | 5.1 ns (2.2 top + 2.4 partition) | 2.21 ns at most (0.91 ns to a partition's clock pin, 1.30 ns inside); SRAM clock pins lead their capture flops by 0.46 to 0.52 ns with 0.05 ns of slew | top_06, `scripts/insertion_delay.tcl` |
| functional SRAM setup slack, all four partitions | at least 0.6 ns | 0.941 ns (hit RAM read) | top_06, `scripts/sram_slack.tcl` |
| static IR drop | 2% partition, 1% top | 0.024%, 0.225% | quad_06, top_06 |
| BIST of all twelve macros | 25,000 cycles | 14,878 cycles | bench bist, quad_06 and top_06 |
| scan chain length | 500 flops | 472 partition (11 chains), 446 top (10 chains) | quad_06, top_06, `scripts/floorplan_check.tcl` |
| hit rate within events | 232 Mhits/s | 232.02 Mhits/s | bench workload |
| triplet rate over voting phases | 464 M/s | 464.04 M/s | bench workload |
| solver latency | 16 cycles | 11 cycles, asserted on every vote | every bench run |
| line and branch coverage | 90% | 99.4% and 98.9% | quad_06 coverage |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 15 of 20, top 27 of 30 and 15 of 20 | quad_06, top_06 |
| partition utilization at the floorplan | 52% | 52.1% | quad_06, `scripts/floorplan_check.tcl` |
| outline, channels | about 3:2, at most 50 um | 3756.0 x 2491.0 um (1.51 : 1), 41.6 um | top_06 |
| cells | about 17,000 a partition and 12,000 at the top (ceilings 34,000 and 24,000) | 32,761 and 21,267 synthesized, 37,686 and 25,844 placed | quad_06, top_06 |
| DRC, LVS, router, antennas | none | none at either level (partition DRC with the kit's extra rules, top DRC without them, as sign-off runs a die of this size at release) | quad_06, top_06 |

## Closed and open

Closed, with a passing sign-off check or project check at each level: the
bench (ten runs), gate-level runs, coverage and mutants; setup, hold, clocks,
constraints, exceptions and port budgets in all three modes at every corner;
the electrical limits; placement, grid, routing, antennas, power and IR drop;
DRC and LVS; equivalence of the final netlists with the synthesized ones and
with the RTL; crossings and structure; both throughput goals and the BIST
cycle count; the project's flat timing, insertion delay, SRAM slack,
floorplan and scan, scan shift (all 54 chains on the routed netlists),
four-state unknown-value and BIST fault-injection checks (nine cases).

The design review's findings R1 to R16 and the five cases of its second
reading (S1 to S5) are fixed and covered by tests (`doc/design_review.rst`).
The RTL changes after the freeze are listed with their reasons in the
specification (*RTL freeze*).

Open:

- **Top layout behind the RTL.** The sorter now drops a weak record that a
  bin on a center line adds inside a ring (specification, *Sorter*), a change
  made after the top's layout top_06. The partition is unchanged, but the top
  must be synthesized, laid out and signed off again. Synthesis gives it 767
  more cells and 77 more flops, so its ten scan chains grow to about 453
  flops, over the planned 450 and under the limit of 500
  (`runs/weak_records.rst`).
- **Size.** A partition holds 32,761 cells against the planned 17,000
  (within its 34,000 ceiling), so the core is about 180,000 placed cells
  rather than 80,000 and the die is 3.8 x 2.5 mm. `RECIP_BITS` is 10, the
  width that comes nearest the plan, but it moves only a few hundred cells
  (`runs/recip_bits.rst`). Synthesis infers no clock gates behind the reset
  synchronizer's test bypass, so a partition is gated only by its three RTL
  clock gates (`tools/README.rst`).
- **Ring detection.** A triplet draws from one 16 x 16-pixel block, so large
  sparse rings give few votes. The interface holds the core to single rings
  of radius 8 to 12 with 24 to 40 hits, and the specification gives the
  model's detection rates for the rest.
- **Thin margins.** Both throughput goals are met exactly at their bars, and
  hold at the fast corner has 59 ps in the partition, 66 ps in the top and
  40 ps across both levels.
- **Smaller points.** A burst into one quadrant runs at the full rate up to
  58 hits (the plan gave 64), because `hit_ready` is registered. The scan
  tests simulate shift only, not capture, and no test patterns are
  generated. Two mutants of the top's draw "all" and three of its control
  draw survive, and one and three of the partition's, none of them seen at
  the ports (`runs/mutant_tests.rst`).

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
| `make picture` | the picture above and the partition's, from the last builds |
| `make congestion` | maps of each level's global-route overflow, from the router's report (a route that ends without overflow writes none, and the map then fails) |

`make test` runs the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutants checks of the top, the partition flow
through global placement with a legality and supply check of the placed DEF,
the equivalence proof of that placed netlist (scan chains stitched, `scan_en`
and `test_mode` at 0) against the RTL, the floorplan and scan check, and the
early constraint checks of both levels. It closes with a line of passed and
failed steps. `scripts/record_figures.py` writes a level's rows of
`runs/signoff.csv` from a sign-off run's report, for the record check.

Both levels build stage by stage (`flow/stage.mk`), and a stage reruns only
when the content of its inputs changes. These are its scripts and
constraints, its settings, the tools' make files and the results of the
stages before it, and at the top the copy of the partition's views as well.
A changed setting reruns its own stage and every later stage that reads it
or gets a new result, while a file that was only touched reruns nothing
(`runs/top_content_keys.rst`). An edit to the stage rules themselves is not
seen, so the stage's key file in `build/<level>/keys` must then be removed.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the scan shift, unknown-value and BIST fault testbenches and the faulty memory model |
| `model/` | the reference model, its tests and the detection table |
| `tests/cases/` | generated test inputs with their generator |
| `constraints/` | SDC by level and mode |
| `flow/quad/`, `flow/top/` | the layout scripts and settings of each level, and in `flow/stage.mk` the content keys of their stages |
| `scripts/` | the project's own checks (flat timing, boundary slack by port group, insertion delay, SRAM slack, floorplan and scan, placed legality, the BIST and scan maps), the landing checks, the figure record and the layout pictures |
| `signoff/` | the sign-off configurations, the specification's limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names a particular tool |
| `doc/` | the specification, the interface, the design review, the integration notes, the partition budgets and the BIST map |
| `runs/` | the run table, the records of the runs that decided something, and the sign-off figures |
