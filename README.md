# Muscatel-RRF

Muscatel-RRF is the ring finder of the RICH trigger ASIC, one core per
128 x 128-pixel photodetector plane, in IHP SG13G2 at 116 MHz. Hits come in on
the west edge two per clock, a distributor in the central spine sends them to
four identical quadrant partitions (`rrf_quad`, three two-port 512x32 SRAMs
each), each partition votes for circle centers and radii from triplets of
nearby hits and fits each candidate ring to its hits, and a sorter sends up to
eight rings per event out of the east edge, flagging an event that had more. The core has memory BIST, started
from its register port, full scan and clock gating throughout.

![The routed top: four partitions around the central spine, with their macros and registers](doc/images/rrf_top.png)

The routed top of run top_12, release 1.4's top laid out from its RTL, with
each partition drawn from its own routed layout (quad_10, release 1.1's) in
its placement. Registers are colored by unit and the
other cells are gray. The spare cell groups are magenta. The SRAMs are
blue-gray with a dark line along their pin edge, and the pins outside the
outline are colored by port group.
`make picture` writes this picture and the partition's own
([doc/images/rrf_quad.png](doc/images/rrf_quad.png)) from the last builds.

**Release 1.4.** Release 1.4 mends two faults of the top (a ring center fitted past the plane's edge was reported at the opposite edge, and `hit_ready` stayed high for three edges after a BIST start), lays the top out again from its RTL (run top_12) on release 1.1's partition (quad_10), reads `ID` 0x52524603, sets the throughput goals on the workload's sustained figures and corrects the documents (*Changes since release 1.3* below). `make signoff SIGNOFF_ARGS=--release` ran in one command from a clean clone at 5b0f60a (release run 1.4, `runs/release_1_4.rst`): it rebuilt both layouts (`make base-check` found the partition equal to release 1.1's), wrote the hand-off and ran both levels' sign-off and every project check. The partition ends in SIGNOFF PASS under the release bars. The top passes 31 of its checks, its record check within 2% of `runs/signoff.csv` among them, and fails only `goals`, on the two throughput goals that `signoff/pending` lists as misses, so under the release bars, which admit no open item, it ends SIGNOFF FAIL and is not signed off. Of the project checks only the views' read-back failed in that run, for want of a fast-corner insertion figure in the flat timing; commit e346208 mends the check, and it passes on the release run's build (0 failures). The device-level LVS of both levels matched, and its four faulty netlists failed. The run took 129 minutes on eight sign-off threads. The figures on this page come from that run or, where a row names them, from the build of the same sources whose sign-off runs gave `runs/signoff.csv` (layouts quad_10 and top_12; the release run's top DEF is equal to it byte for byte). The landing checks passed in a fresh clone with an empty HOME at 6df227f and again at 5bff786 (10 of 10 steps in about 19 minutes) and at 90c9396 with the solver's bins added (11 of 11 in 17 minutes). The commits after 5b0f60a change only checks of the project's own, proof scripts, records, documents and the testbench's BIST test, which now reads `STATUS` in both poll phases (*After release 1.4* below). Release 1.4 is rebuilt by the same command in a clean clone of 5b0f60a or of any later commit of this release. Release 1.3 is commit bed0fbe, release 1.2 baa7d53 (figures from a92585c), release 1.1 15ceca4 and release 1.0 2c474ba; *Changes since release 1.3* says how to rebuild them.

## Targets and results

Figures come from the runs named in the last column. [runs/](runs/) has
their records, [runs/runs.csv](runs/runs.csv) the run table and
[runs/signoff.csv](runs/signoff.csv) the sign-off figures. The bench figures
are from both levels' bench and goals checks in those runs, and the flat
checks from both levels' sign-off extraction in the same runs.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup slack in func, bist and shift at slow, typical and fast | 116 MHz (8.62 ns), 0.26 ns uncertainty | partition +0.327 ns (shift recovery; +0.901 ns in func), top +0.741 ns (shift recovery from `rst_n`; +1.520 ns in func, `reg_addr` into the read data register) | quad_10, top_12 (release 1.4 sign-off) |
| hold slack at every corner | 0.05 ns uncertainty | partition +0.062 ns, top +0.098 ns (`reg_wdata[0]` into `u_regs.bist_start`, fast) | quad_10, top_12 (release 1.4 sign-off) |
| flat timing across both levels on sign-off's extraction | no negative slack | setup +0.894 ns (func, slow, hit RAM read; +0.738 ns in shift), hold +0.043 ns (fast, `reg_wdata[0]` into `u_regs.bist_start`) | top_12, `make -f flow/top/top.mk top-flat-timing` (`scripts/flat_timing.tcl`) |
| port budgets | hit 3.9 ns, ring 3.4 ns, reg 4.3 ns | met, both directions of each handshake; the top's views read as a chip reads them keep +0.179 ns of hold at the outputs at fast | top_12 (sign-off sdc, slack), `make readback` |
| insertion delay, late-derated, slow | 5.1 ns (2.2 top + 2.4 partition) | 2.96 ns at most, at the top's own registers (0.77 ns to a partition's clock pin, 2.10 ns inside); SRAM clock pins lead their capture flops by 0.52 to 0.67 ns with 0.05 ns of slew | top_12, `scripts/insertion_delay.tcl` |
| functional SRAM setup slack, all four partitions | at least 0.6 ns | 0.894 ns (hit RAM read) | top_12, `scripts/sram_slack.tcl` |
| static IR drop | 2% partition, 1% top | 0.126%, 0.156% | quad_10, top_12 (release 1.4 sign-off) |
| BIST of all twelve macros | 25,000 cycles, to the edge at which `reg_ack` returns the earliest `STATUS` read with [1] at 1 (interface, *Memory BIST*) | 14,876 cycles | bench bist, which reads `STATUS` in both poll phases (`runs/bist_figure_phases.rst`); the release 1.4 sign-off's bench read one phase and printed 14,876 as well |
| scan chain length | 500 flops | 472 partition (11 chains), 453 top (10 chains), spare flops left out | quad_10, top_12, `scripts/floorplan_check.tcl` |
| clock gating | every bank of 8 bits or more that holds under an enable | 352 gates a partition (3 unit gates and 349 enable gates for 2,549 bits), 532 at the top (3,948 bits); no enable left late or untimed | synthesis of quad_07 (352 and 532 gates again in quad_10 and top_12), specification *Clock gating by unit* |
| global route before detailed routing | no overflow | 0 at both levels | quad_10, top_12, `tools/route_overflow.py` |
| sustained hit rate, events back to back | 232 Mhits/s | 6.07 Mhits/s, not met (listed in `signoff/pending`) | bench workload (`runs/throughput_sustained.rst`) |
| sustained triplet rate, events back to back | 464 M/s | 85.02 M/s, not met (listed in `signoff/pending`) | bench workload (`runs/throughput_sustained.rst`) |
| solver latency | 16 cycles | 11 cycles, asserted on every vote | every bench run |
| line and branch coverage | 90% | partition 99.4% and 99.0%, top 99.6% and 99.3% | quad_10 and top_12 coverage (release 1.4 sign-off) |
| mutants caught | 26 of 30, 14 of 20 in control logic | sign-off's own draw on release 1.4's sources: partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20, with the same survivors as release 1.3, each answered by a proof; seeds 1 to 4 on release 1.3's sources: partition 27, 27, 29 and 27 of 30 and 18, 20, 18 and 16 of 20, top 27 of 30 in each and 17, 19, 17 and 18 of 20, and all 76 survivors of release 1.2's bench answered, 2 of them listed with a reason (`runs/mutant_draws.rst`) | own draw: release 1.4's sign-off runs; seeds: release run 1.3 |
| partition utilization at the floorplan | 52% | 52.8% (51.9% without the spare cells) | quad_10, `scripts/floorplan_check.tcl` |
| die area | at most 2,100,000 um2 a partition, 9,400,000 um2 the top | 1685.8 x 1190.7 um (2,007,200 um2), 3691.7 x 2445.7 um (9,028,600 um2) | quad_10, top_12 (sign-off goals) |
| outline, channels | about 3:2, at most 50 um | 1.51 : 1, channel 41.6 um | top_12, `scripts/floorplan_check.tcl` |
| cells | about 17,000 a partition and 12,000 at the top (ceilings 34,000 and 24,000) | 27,762 and 12,994 synthesized, 34,821 and 20,679 placed (1,092 and 812 of them spares, none in use) | quad_10, top_12 |
| power at the workload | none | 20.4 mW a partition, 89.4 mW for the core: registers 42%, SRAMs 29% (an estimate from their Liberty), clock network 25%, logic 3%, by unit and class in the specification's *Power and area by unit* | quad_10, top_12 (release 1.4 sign-off), `make power-breakdown` (`runs/power_breakdown.rst`) |
| DRC, LVS, router, antennas | none | none at either level (partition DRC with the kit's extra rules, top DRC without them, as sign-off runs a die of this size at release); the stricter antenna deck found nothing on release 1.1's merged top GDS and has not been run on top_12 | quad_10, top_12 (release 1.4 sign-off), `runs/antenna_strict_10.rst` |
| device-level LVS of the hand-off | the kit's deck matches | both levels match with the SRAM as a black box (its pins compared), the top with the partition as a black box as well, in 7.6 and 13.9 minutes; four faulty netlists each fail | release run 1.4, `make lvs`, `make lvs-faults` (`runs/lvs_device.rst`, `runs/release_1_4.rst`) |
| hand-off | views of both levels, checked | LEF, Liberty (3 corners, from the delivered SPEF, the partition's within 3.1 ps of OpenSTA on its netlist), SPEF (3 corners), GDS, netlists for simulation and for LVS (their cells equal the GDS's), stand-alone SDC (each mode and corner), budgets, BIST map, scan chains, scan patterns, spare cell lists, manifest; committed text views equal to the build. OpenSTA on the hand-off alone gives sign-off's worst setup and hold in all 18 sessions within 5 ps | top_12, `make handoff`, `make views-arcs`, `make lvs-cells`; release run 1.4, `make handoff-sdc-check` (`runs/handoff_sdc.rst`, `runs/handoff_views.rst`, `runs/lvs_netlists.rst`) |
| stuck-at test coverage of the scan patterns | 95% a level, or every fault left classed | counted as a test team counts it (faults that only an SRAM or a masked flop would show in the denominator), 98.60% and 98.82%; 100% with every untestable fault out of the denominator; fault coverage 91.27% and 91.22% (926 and 1,519 patterns) | quad_10, top_12, `make atpg` in `make handoff` (`runs/scan_atpg.rst`) |
| spare cells | a group within about 100 um of every logic cell | 78 groups a partition, 58 at the top; farthest logic cell 119 and 117 um from a group; no spare is in use, so every group of both levels is whole | quad_10, top_12, spare lists of `make handoff`, specification *Spare cells* |

## After release 1.4

These commits change no RTL and no layout; release 1.4's figures stand.

- **The BIST figure's end edge.** The 14,876 cycles are counted to the edge
  at which `reg_ack` returns the earliest read of `STATUS` with [1] at 1,
  given once with its edges in the interface (*Memory BIST*). Counted to the
  accepting edge, a program that reads `STATUS` at every second edge sees
  14,875 or 14,876 by the phase of its reads. The bench's BIST test now reads
  in both phases (`runs/bist_figure_phases.rst`).
- **The vote allowance at 10 bits.** The specification (*Fixed-point
  formats*) now says that besides about one vote in 440 moving one bin over,
  about one triplet in 11,500 is kept or dropped in the edge bins where exact
  arithmetic does the opposite. `make solver-bins` measures both on one
  million triplets with the solver alone against the model, and is a landing
  check step (`runs/solver_bins.rst`).

## Changes since release 1.3

Release 1.4 mends two faults of the top, lays the top out again from its
RTL, sets the throughput goals on sustained figures and corrects the
documents. The partition is release 1.1's layout, unchanged.

- **Ring centers at the plane's edge.** The fit can carry a center up to 4
  pixels past the plane, and the sorter formed plane pixels in 7 bits, so a
  ring just past an edge was reported at the opposite edge and escaped the
  merge with its other half. The sorter and the reference model now report
  such a center at 0 or 127 on its own side, and the merge and the inside
  test compare values that do not wrap (interface, *Ring output*). The
  directed run sends a ring around (43.0, 128.2) into every partition,
  mirrored and transposed, which gave the opposite edge on release 1.3's RTL
  (`runs/top_faults_1_4.rst`).
- **hit_ready at a BIST start.** With no event open, `hit_ready` stayed high
  for three edges after the edge that accepted the start, and a word offered
  then opened an event that the flush dropped. The input now stops at that
  edge, and the event waits for the end of the run. A run without events in
  flight takes 14,876 cycles to the edge at which `reg_ack` returns the
  earliest `STATUS` read with [1] at 1, two fewer than before.
- **ID revision 0x03.** `ID` reads 0x52524603, so a readout can tell release
  1.4's behaviour from release 1.3's (0x02).
- **The top laid out again.** The changes are too many for spare gates, so
  the top's layout stages read `design.json` and their own finished layout
  is the released one (run top_12). The pins come from release 1.1's pin
  file, and the LEF's pins, shapes and outline equal release 1.1's; only its
  antenna figures changed. No spare gate is in use, so all 58 of the top's
  spare groups are whole again. Sign-off's `frozen` check no longer applies
  to the top, and `make base-check` holds only the partition to release
  1.1's checksums. Release 1.2's metal fix (`flow/top/eco.tcl`), release
  1.1's top sources (`rtl/release_1_1`, `designs/rrf_top_release_1_1.json`)
  and `scripts/eco_timing.tcl` stay in the tree outside the build, and run
  at release 1.3's commit bed0fbe.
- **Throughput goals on sustained figures.** The requirements' 232 Mhits/s
  and 464 M triplets/s are now judged over the whole workload run with its
  events offered back to back. The core sustains about 6 Mhits/s and 85 M
  triplets/s, so both goals are listed misses in `signoff/pending`, and the
  top's sign-off cannot end in SIGNOFF PASS until an architecture change
  meets them (`runs/throughput_sustained.rst`, *Open* below).
- **Documents.** The interface's single-ring promise now says what the
  reference model measures (`model/promise_rate.py`), and the specification
  gives 35 words for a blocked quadrant, the solver at its 10 bits, the
  cluster's tie order and the solver's first hit. The interface gives the
  counters' timing, the BIST figure's end edge and bound, the first word after
  reset (the 518th rising edge) and `ring_valid` held until taken.
- **`make signoff`** runs both sign-off runs and every project check once the
  hand-off is built, and fails at the end with the list of what failed.

To rebuild an earlier release, check out its commit in a clean clone and run
`make signoff SIGNOFF_ARGS=--release`. Release 1.3 is bed0fbe (its records
and proofs went on to 2cc664f), release 1.2 baa7d53, with its figures from
a92585c, release 1.1 15ceca4, with its layouts and figures from a38e638, and
release 1.0 2c474ba, with its figures from 4ba628d.

## Changes in release 1.3

The layouts, their RTL and the flow are release 1.2's, so every figure of
the layouts, the hand-off and the power stays as it was. What changed:

- **The bench across mutant draws.** Sign-off draws 30 mutants over all
  modules and 20 more in control logic from a seed. Its own draw passed in
  release 1.2, but the draw with seed 2 caught 23 of 30 at the top. We drew
  again with seeds 1 to 4 at both levels and took every survivor of each
  draw, and of sign-off's own draw, to a test at the ports, a proof that it
  changes no output or a stated reason, leaving none open. The bench's twelfth run,
  `directed`, now holds fixed events with the reference model's records and
  cycle counts pinned for the control and BIST, recount, cluster and top
  units, and the partition's bench runs it too. `make -k mutant-draws` runs
  the draws, and `make mutant-proofs` the proofs (`tests/proofs`). The
  record is `runs/mutant_draws.rst`, with one record a group of units.

  | draw | partition, release 1.2's bench | partition, release 1.3 | top, release 1.2's bench | top, release 1.3 |
  |---|---|---|---|---|
  | sign-off's own | 29 and 17 | 29 and 17 | 28 and 17 | 28 and 17 |
  | seed 1 | 25 and 17 | 27 and 18 | 25 and 16 | 27 and 17 |
  | seed 2 | 26 and 18 | 27 and 20 | 23 and 17 | 27 and 19 |
  | seed 3 | 28 and 17 | 29 and 18 | 24 and 16 | 27 and 17 |
  | seed 4 | 27 and 15 | 27 and 16 | 23 and 16 | 27 and 18 |

  Each cell gives the mutants caught of 30 over all modules and of 20 in
  control logic, against bars of 26 and 14. Of the 76 survivors on release
  1.2's bench, 28 are now caught by the bench, 39 are proved to change no
  output (7 of them only at the top, as the partition's ports do change), 5 are
  caught by BIST runs with a faulty macro outside sign-off's bench, 2 are
  listed with a reason, and 2 stay open. Many proofs are split into steps
  (a watch that shows that a mutant's register differs only where nothing
  reads it, then a miter that assumes it), and the group records state each step's assumptions.

- **The `more` flag in every run.** The bursts and identical runs now take
  their events from generated images with the model's records, so the flag
  of every event's last record is compared exactly in every run, not only
  where it may appear (`runs/more_flag.rst`).
- **Device-level LVS.** `make lvs` runs the kit's KLayout LVS deck on each
  level's hand-off GDS against its LVS netlist, with the kit's SRAM as a
  black box whose pins and nets are compared, and at the top the partition
  as a black box once the partition has matched. Both levels match, in 8
  and 14 minutes and under 2 GB, and `make lvs-faults` shows four faulty
  netlists (two cell inputs swapped, two SRAM address pins swapped, an
  antenna diode removed, two partition pins swapped at the top) each failing.
  The deck takes no black box of its own, so it runs on copies of the GDS
  and the schematic in `build/lvs` (`runs/lvs_device.rst`). `make signoff`
  runs both.
- **The top's `reg_addr` setup arcs.** The view writer times each input
  with every other input at the 1.0 ns slew limit, and the register
  address decode passes the neighbours' slew on. Timed the same way, the
  netlist agrees within 0.6 ps, so the views stay as they are and the item
  stays open (`runs/handoff_views.rst`).
- **Power and area by unit.** `make power-breakdown` splits each level's
  sign-off power at the workload by unit and by class, with the standard-cell
  area and flops by unit, and the specification's *Power and area by unit*
  gives the tables. `runs/power_breakdown.rst` lists what the next full
  re-layout can recover, each measure tried in synthesis or placement: one
  clock gate over a partition's hit store counts (about 2.3 mW a partition,
  9.3 mW for the core), spare groups without their two scan flops (the spares
  from 3.0% to 1.3% of the cell area), and the SRAM read-data test path
  (2,021 um2 a partition, read-capture slack from 1.248 to 1.004 ns).

## Changes in release 1.2

- **The `more` flag.** `ring_data[28]`, reserved until now, is set on the
  last record of an event that the sorter cut at eight kept rings while a
  partition list still held a candidate that it had not taken, so a readout
  can tell a full event from a cut one (specification *Sorter*, interface).
  `ID` [7:0] is the revision and reads 0x02 (0x52524602), against 0x01 in
  releases 1.0 and 1.1. The reference model gives the flag first, and the
  bench checks it on every record, with a new run of events at the
  eight-ring limit and a BIST start during one (`runs/more_flag.rst`).
- **Made in metal only.** The partition is release 1.1's layout, unchanged.
  The top's layout stages build release 1.1's top again from release 1.1's
  package and sorter (`rtl/release_1_1`), and `make base-check` shows both
  rebuilt layouts equal to release 1.1's clean rebuilds (DEF byte for byte,
  GDS with the stream's dates cleared). The eco stage
  (`flow/top/eco.tcl`) then wires six spare gates of the spine into that
  routed top: a NOR-NOR-NAND tree of the four list comparisons and a mux
  give `outgoing[28]` the flag, and two muxes change the ID's low bits. It
  moves only pins of spare cells and of the flops they feed, destroys the
  wires of the 21 nets whose pins changed, and lets an incremental global
  route and the detailed router route them again, with no violation and no
  antenna violation. No spare flop is used, because release 1.1's netlist
  already holds the four registers of bit 28, so the scan chains are
  unchanged. The stock final report and GDS steps run on the result, which
  is the released top (`runs/top_11_eco.rst`).
- **How it is judged.** Sign-off's `frozen` check holds `base_layers`,
  `pins` and `outline` against the rebuilt release 1.1 top: no cell added,
  removed, moved or resized, and 22 nets rerouted (the 21 and one neighbour
  that the router moved). Its `equiv` check proves the eco netlist equal to
  release 1.2's sources resynthesized (the `resynth` stage), and `rtl` to
  the RTL, and the whole release run passes on the eco layout.
  `make -f flow/top/top.mk top-eco-timing` times the flops and ports that
  the spares feed.
- **Hand-off netlists for LVS.** Each level's hand-off adds a netlist with
  every cell of the layout that holds devices, the 396 antenna diodes of
  the top and 7 of a partition included, with supply pins, in Verilog and
  CDL (`rrf_top_lvs.v`, `rrf_top_lvs.cdl` and the partition's). The logical
  netlists for simulation stay as they were. `make lvs-cells` shows each
  GDS's cells equal to its LVS netlist's (`runs/lvs_netlists.rst`).
- **Views from one extraction.** The Liberty views of both levels are now
  written from the delivered SPEF, the extraction that sign-off uses, each
  corner in a session of its own, and the top's sign-off times the partition
  through them. `make views-arcs` holds every port arc of the partition's
  views within 2% or 5 ps of OpenSTA on its netlist and SPEF (worst 3.1 ps;
  release 1.1's views missed by up to 45 ps) (`runs/handoff_views.rst`).
- **Coverage as a test team counts it.** Faults that only an SRAM or a
  masked read-capture flop would show are now counted as ATPG-untestable in
  the denominator of the test coverage, beside the fault coverage. The fault
  model follows the reset synchronizers from power-up, so the `test_mode`
  buffer faults are classed possibly detected, as the replay bench shows
  them, and the comparison with the replay bench passes at both levels
  (`runs/scan_atpg.rst`).
- **Pins fixed.** Both levels place every signal pin from a committed pin
  file written from release 1.1's abstract (`make pin-files`), so a re-layout
  keeps every pin where release 1.1 put it, and `make pin-check` compares a
  layout's pins with the files. The base rebuild with the files gives
  release 1.1's layouts byte for byte (`runs/pins_release_1_1.rst`), and the
  eco keeps them by the `frozen` check.

| figure | release 1.1 (quad_10, top_10) | release 1.2 (quad_10, top_11) |
|---|---|---|
| placed cells, partition / top | 34,821 / 20,312 | unchanged |
| spare cells in use, top | none, 58 of 58 groups whole | 6 gates in 5 groups, 53 of 58 groups whole (partition: none) |
| cells, flops and nets changed at the top against release 1.1 | (the reference) | none added, removed, moved or resized; 22 nets rerouted |
| synthesized cells, top | 12,986 | 12,890 (release 1.2's sources resynthesized, which sign-off proves the layout against; the layout keeps release 1.1's netlist) |
| worst setup slack, partition / top | +0.327 / +0.991 ns | +0.327 / +0.989 ns (shift recovery) |
| worst setup slack in func, top | +1.152 ns | +1.113 ns (the `ID` read, `reg_addr[5]` to `reg_rdata[1]` through a spare mux) |
| worst hold slack, partition / top | +0.062 / +0.102 ns | +0.062 / +0.102 ns |
| power at the workload, partition / core | 19.42 / 85.67 mW | 19.42 / 85.67 mW |
| scan patterns, partition / top | 926 / 1,508 | 926 / 1,466 |
| stuck-at test coverage, memory-blocked faults in the denominator, partition / top | not stated (98.60% / 98.82% counted so afterwards) | 98.60% / 98.82% |
| stuck-at test coverage, every untestable fault out of the denominator (release 1.1's figure) | 100.0% / 100.0% | 100.0% / 100.0% |
| stuck-at fault coverage, partition / top | 91.27% / 91.21% | 91.27% / 91.22% |
| Liberty views | from the flow's extraction, up to 45 ps off OpenSTA on the delivered SPEF | from the delivered SPEF, within 3.1 ps |
| hand-off netlists | logical only | logical, and for LVS with 396 diodes at the top and 7 in a partition |

The next full re-layout takes the change in from the RTL: the top's layout
stages then read `design.json` in place of
`designs/rrf_top_release_1_1.json`, and the eco stage and `rtl/release_1_1`
go.


## Changes in release 1.1

- **Spare cells.** Both levels carry groups of spare cells in the base
  layers, fixed on a 140 um grid before global placement: 78 groups in a
  partition, and 58 at the top, 34 in the spine and 24 along the horizontal
  channel (specification *Spare cells*, `runs/spares_09.rst`). Each group
  holds two scan flops, two inverters, a NAND, a NOR, an AOI, an OAI, a mux
  and a buffer, tied low by four tie cells of its own. The hand-off lists
  every spare with its master and place (`rrf_quad_spares.txt`,
  `rrf_top_spares.txt`), and `make eco-trial` wires a spare inverter pair
  into a copy of the routed partition in metal only, which sign-off's
  `frozen` check with `base_layers` passes against the released partition
  (`runs/eco_trial_09.rst`).
- **Stuck-at coverage.** A fault simulator of the scan capture cycle and an
  ATPG on SAT (`dft/`, `make atpg`) measure and top up the coverage of the
  delivered pattern files, which now hold 926 patterns for the partition and
  1,508 for the top (specification *Scan test coverage*,
  `runs/scan_atpg.rst`).
- **Hand-off constraints.** The SDC of each level, mode and corner stands
  alone, with the register that sign-off takes as the port delays'
  reference written in, and the delivered SPEF is extracted as sign-off
  extracts it (`runs/handoff_sdc.rst`). The integration notes give the
  `clk` transition, input transition and load within which every port meets
  its budget (`runs/port_ranges.rst`).
- **The flow's final report** times `func`, `bist` and `shift` at each corner
  with sign-off's constraints, so its worst figures are sign-off's
  (`runs/final_report_modes.rst`).
- **The top's pins.** The south pins keep their span (1706.5 to 1985.3 um
  from the west edge) and the hit and ring pins their height range (1204.3
  to 1240.8 um), but the new placement ordered the pins differently within
  them: 164 of the 259 pins moved, by up to 129 um. A chip floorplan must
  take the LEF of release 1.1.

| figure | release 1.0 (quad_08, top_08) | release 1.1 (quad_10, top_10) |
|---|---|---|
| placed cells, partition / top | 33,578 / 19,612 | 34,821 / 20,312 |
| synthesized cells, partition / top | 27,762 / 12,961 | 27,762 / 12,986 |
| standard-cell area, partition / top | 598,649 / 443,604 um2 | 615,174 / 451,033 um2 |
| partition utilization at the floorplan | 51.9% | 52.8% (51.9% without spares) |
| top standard cells over the core outside the partitions | 47.1% | 48.6% (47.1% without spares) |
| die area, partition / top | 2,007,200 / 9,028,600 um2 | unchanged |
| power at the workload, partition / core | 20.0 / 88.1 mW | 19.4 / 85.7 mW |
| worst setup slack, partition / top | +0.395 / +1.227 ns | +0.327 / +0.991 ns |
| worst hold slack, partition / top | +0.063 / +0.107 ns | +0.062 / +0.102 ns |
| stuck-at test coverage, partition / top | not measured (32 random patterns) | 100.0% / 100.0% (fault coverage 91.3% / 91.2%) |
| worst slack in the flow's final report, top | -0.27 ns (`scan_en`, flow constraints) | setup +0.991 ns, hold +0.102 ns, each mode at each corner, equal to sign-off's |

The worst setup slack at both levels is still the recovery of the reset
tree in shift mode, timed against a 6 ns bound that the flow does not
repair. At the top it follows the placement closely. With the spares in place
it reads 0.24 ns below release 1.0's, and `runs/spares_09.rst` compares
builds of the top with and without them. The partition's power reads
0.54 mW (2.7%) lower, though its area grew. Release 1.0's power breakdown
was not kept, so we have not traced the cause; the spares themselves hold
still and draw leakage only.


## Hand-off

`make handoff` writes `build/handoff` from the last build of both levels:
the GDS of `rrf_top` with the partitions merged and of `rrf_quad` alone, the
LEF of both, Liberty of both at the slow, typical and fast corners (each
written in a session of its own from that corner's delivered SPEF, the one
sign-off extracts, without input drivers; `make views-arcs` holds the
partition's views to OpenSTA on its netlist within 2% or 5 ps), the final
netlists with the scan chains for simulation, netlists for LVS with every
cell that holds devices (antenna diodes included) and supply pins, in
Verilog and CDL, SPEF of both levels for each corner (extracted as sign-off extracts
them), stand-alone SDC of both levels for `func`, `bist` and `shift` at each
corner, with the register that sign-off takes as the port delays' reference
written in, the partition budgets, the BIST map, the scan chain lists with
each flop's polarity, the scan patterns (random and deterministic) with
their expected responses, the spare cell lists of both levels with the
spares in use, and
`MANIFEST.txt` with each file's size, checksum and the commit it was built
from. The text views (both LEFs, the six Liberty files, the budgets, the BIST
map, the chain lists and the spare lists) are committed in [views/](views/),
and both sign-off runs hold them equal to the ones just built. *Muscatel-RRF
integration notes* ([doc/integration.rst](doc/integration.rst)) covers
placement, supply, clock, reset, the register port, BIST and scan, the views
and the known limits.

## Closed and open

Closed, with a passing sign-off check or project check at each level: the
bench (twelve runs), gate-level runs, coverage and mutants; setup, hold, clocks,
constraints, exceptions and port budgets in all three modes at every corner;
the electrical limits; placement, grid, routing, antennas, power and IR drop;
DRC and LVS; equivalence of the final netlists with the synthesized ones and
with the RTL; crossings and structure; the BIST cycle count and the die area
goals; the committed hand-off views, which equal this build's; the project's
flat timing, insertion delay, SRAM slack, floorplan and scan, global-route
overflow, scan shift (all 54 chains on the routed netlists), scan capture (32 random patterns at each level on the routed
netlists against the RTL's next state) and its replay from the exported
pattern files, four-state unknown-value and BIST fault-injection checks
(thirteen cases), the solver's bins against the model's exact bins at
`RECIP_BITS` 10, 12 and 14 (`make solver-bins`), the BIST map and scan chain checks against the routed
netlists, the read-back of the top's views against the port budgets and of
its LEF against its GDS, the stricter antenna deck on the merged top GDS
(top_12, `runs/antenna_strict_12.rst`), the partition's layout against release 1.1's
checksums, the pins against the pin files, the GDS cells
against the LVS netlists, the device-level LVS of both levels with the SRAM
as a black box, and the partition's views against its netlist.

Closed for release 1.0 (`runs/top_08_release.rst`,
`runs/handoff_readback.rst`, `runs/scan_capture.rst`, `runs/maps_07.rst`,
`runs/mutant_tests.rst`):

- The hand-off. The timing views of both levels are written from their own
  corner's parasitics, each corner in a session of its own. `make handoff`
  adds SPEF for each corner, the partition budgets, the BIST map, the scan
  chain lists with the polarity of each flop (7 inverted flops a partition,
  37 in all), random scan patterns with expected responses and a manifest.
  The text views are committed in `views/`.
- The top's outputs keep 0.1 ns more hold than their budget in the flow, so
  the chip, which reads the block through its Liberty views without the
  credit of a shared clock path, sees +0.097 ns at the fast corner
  where it saw 0.004 ns.
- The `test_mode` wires into the partitions get their slew repaired, which
  the flow had skipped because the pin is held by case analysis.
- Top mutant 94 (the recount's walk count never advancing) is caught by a
  directed event whose fit still moves in its fourth walk.

Closed for release 1.1 (`runs/top_10_release.rst`, `runs/spares_09.rst`,
`runs/eco_trial_09.rst`, `runs/scan_atpg.rst`, `runs/handoff_sdc.rst`,
`runs/final_report_modes.rst`, `runs/port_ranges.rst`):

- Spare cells at both levels, listed in the hand-off, and a metal-only trial
  that uses one, judged by sign-off's `frozen` check against the released
  partition (*Changes since release 1.0* above).
- The stuck-at test coverage of the delivered scan patterns is 100% at both
  levels, measured by a fault simulator of the capture cycle and topped up
  by deterministic patterns, which the replay bench passes on the routed
  netlists of both levels. The fault simulator agrees with the replay bench
  on a sample of injected faults at each level, with one listed exception
  (`runs/scan_atpg.rst`).
- The hand-off's SDC stands alone. The sign-off procedure that picks the
  port delays' reference register is resolved for each level, mode and
  corner when the hand-off is written, and the SPEF is extracted as sign-off
  extracts it. OpenSTA with nothing but the hand-off gives sign-off's worst
  setup and hold in all 18 sessions within 2 ps.
- The flow's final report times `func`, `bist` and `shift` at slow, typical
  and fast, as sign-off does, in a stage of its own at each level, and its
  worst figures are sign-off's: partition setup +0.327 ns (shift, slow) and
  hold +0.062 ns (fast), top setup +0.991 ns (shift, slow) and hold
  +0.102 ns (fast). Before, it timed the flow's own constraints and showed
  -0.29 ns on `scan_en` at the top.
- The integration notes state the range within which every port meets its
  budget: a `clk` transition up to 0.5 ns, an input transition up to 0.9 ns
  and an output load up to 0.2 pF. Input hold at `reg_we` binds, at a `clk`
  transition of 0.56 ns (typical) with a sharp data edge.

Closed for release 1.2 (`runs/top_11_eco.rst`, `runs/more_flag.rst`,
`runs/lvs_netlists.rst`, `runs/handoff_views.rst`, `runs/scan_atpg.rst`,
`runs/pins_release_1_1.rst`):

- The `more` flag and the `ID` revision, in the specification, the model,
  the bench (eleven runs) and the RTL, made in metal only on release 1.1's
  top and judged by sign-off's `frozen`, `equiv` and `rtl` checks and the
  whole release run on the eco layout (*Changes since release 1.1* above).
  Eight hand-made mutants of the new logic each fail the bench.
- The hand-off's netlists for LVS hold every cell with devices, and each
  level's GDS holds exactly their cells (`make lvs-cells`; seven faulty
  copies each fail it).
- The Liberty views of both levels come from the delivered SPEF, and the
  partition's port arcs agree with OpenSTA on its netlist within 3.1 ps at
  every corner (`make views-arcs`, faulty copies fail it).
- Coverage is stated as a test team counts it, and the fault model agrees
  with the replay bench on every sampled fault at both levels, the
  `test_mode` buffer faults included.
- The pins of both levels are a committed input of the flow, and the base
  rebuild with them gives release 1.1's layouts (`make base-check`,
  `make pin-check`).

Closed for release 1.3 (`runs/mutant_draws.rst`, `runs/lvs_device.rst`,
`runs/more_flag.rst`, `runs/power_breakdown.rst`, `runs/handoff_views.rst`):

- Sign-off's mutant check meets both bars in its own draw and in the draws
  with seeds 1 to 4 at both levels, and every survivor of those draws on
  release 1.2's bench has a test, a proof or a stated reason.
- The `more` flag is compared exactly on every event's last record in every
  run of the bench.
- Each level's hand-off GDS matches its LVS netlist at device level in the
  kit's deck, with the SRAM, and at the top the partition, as black boxes,
  and faulty netlists fail (`make lvs`, `make lvs-faults`).
- The power and area of both levels by unit and by class, and the list of
  what the next full re-layout can recover, each measure from a trial.
- The cause of the top's high `reg_addr[4..7]` setup arcs is found (the views
  stay a bound, see *Open*).

Closed for release 1.4 (`runs/top_faults_1_4.rst`, `runs/top_12_relayout.rst`,
`runs/release_1_4.rst`, `runs/antenna_strict_12.rst`,
`runs/throughput_sustained.rst`):

- A ring center fitted past the plane's edge is reported at the edge on its
  own side, and `hit_ready` falls at the edge that accepts a BIST start when
  no event is open. Each has a test that failed on release 1.3's RTL.
- The top is laid out again from its RTL, with release 1.1's pins, and
  passes every sign-off check but the throughput goals, with the device-level
  LVS, the stricter antenna deck and every project check.
- The two surviving mutants that release 1.3 left without an answer (top own
  17 and 106) are proved, and all 63 proofs pass on release 1.4's sources.
- The throughput goals are judged on the workload's sustained figures, and
  their misses are listed.
- The documents' corrections: the single-ring promise as the model measures
  it, the blocked-quadrant figure, the solver's width, the waiver reason of
  the partition's reset crossing in scan, and the counters', BIST and reset
  timing at the ports.

Open:

- **Surviving mutants.** Every draw meets both bars, and every one of the
  76 survivors of the five draws on release 1.2's bench is answered.
  Partition own 10 (the vote gate always on) and seed 2 8 (an extra hit
  write that the BIST overwrites) are listed with a reason, their proofs
  undecided. Most proofs take reset at clock edges only, the split proofs
  join their steps by an argument from the RTL, and five BIST survivors of
  the top are caught only by BIST runs with a faulty macro, which are not
  part of sign-off's bench (`runs/mutant_draws.rst` and its group records).
  On release 1.4's sources sign-off's own draws keep the same survivors,
  and `make mutant-proofs` proved all 63 proofs (`runs/release_1_4.rst`),
  its edits mapped from release 1.3's lines through a diff where the new
  top moved them. The seeded draws were not run again on release 1.4's
  top, whose sorter, register block and BIST controller changed. In an
  earlier run the solver window of partition seed 1 mutant 17 took 585 s of
  its 600 s limit with three cases at a time. The merged miter of top own
  mutant 106 has not been seen to fail on its bad copy, whose change shows
  only after a whole fit.
- **Weak records, what is left.** With the sorter's inside test, 125 of 3,000
  single rings near a center line still give an extra record, mostly where
  the ring itself is reported more than 2 pixels off, and 103 of 2,340 true
  smaller rings found beside a larger one near a line are dropped
  (`runs/weak_records.rst`).
- **Size.** A partition holds 27,762 cells against the planned 17,000
  (within its 34,000 ceiling), so the core is about 154,000 placed cells
  rather than 80,000 and the die is 3.7 x 2.4 mm. `RECIP_BITS` is 10, the
  width that comes nearest the plan, but it moves only a few hundred cells
  (`runs/recip_bits.rst`).
- **Ring detection.** A triplet draws from one 16 x 16-pixel block, so large
  sparse rings give few votes. The interface holds the core to single rings
  of radius 8 to 12 with 24 to 40 hits, and the specification gives the
  model's detection rates for the rest.
- **Throughput.** Neither throughput goal is met. With the workload's events
  offered back to back the core sustains 6.07 Mhits/s against 232 and
  85.02 M triplets/s against 464, because each event needs its triplets, a
  cluster scan of about 545 cycles, the recount and the fit in its busiest
  partition. Meeting the goals needs an architecture change. Both stand in
  `signoff/pending`, and the top's sign-off lists them as open items
  (`runs/throughput_sustained.rst`).
- **Thin margins.** Hold at the fast corner has 62 ps in the partition, at
  the hit RAM's data inputs, and 43 ps flat, from `reg_wdata[0]` into the
  new BIST start decode, and the chip reads +0.179 ns of hold at the top's
  outputs through the views (`make readback`). On top_12 no port budget
  fails before the views' `clk` transition tables end (0.995 ns), but the
  input transition tables of `scan_in[40]` and `scan_in[41]` end at 0.865
  to 0.893 ns, short of the 0.9 ns that the integration notes state, so
  `make port-ranges` fails on those two pins (`runs/port_ranges.rst` holds release
  1.1's run).
- **Scan patterns.** The files hold 926 patterns for the partition and
  1,519 for the top, more than a compacting ATPG would need. The SRAMs'
  read data cannot be set by a tester, so the 192 read-capture flops of each
  partition are masked in every expected response (`runs/scan_capture.rst`),
  and the faults that reach only the macros or those flops are
  ATPG-untestable. Counted as a test team counts them, the test coverage is
  98.60% (partition) and 98.82% (top), and the fault coverage 91.27% and
  91.22%. A bypass of each SRAM's read data to its capture flops in test
  mode would raise the test coverage to about 99.9% for about 1% of a
  partition's area, and is proposed for the next full re-layout
  (`runs/scan_atpg.rst`). The `test_mode` buffer faults are detected only if
  a reset synchronizer powers up at 0, because the pattern files' procedure
  has no reset pulse ahead of the first load, so they count as possibly
  detected (half credit).
- **Parasitic corners.** The kit has one extraction rule set, so the slow
  and fast SPEF and views differ from the typical ones by a capacitance
  scale (1.12 and 0.88) only.
- **The kit's SRAM in the kit's LVS deck.** Two cells inside the kit's SRAM
  (`RSC_IHPSG13_CDLYX1_DUMMY` and `RSC_IHPSG13_DFPQD_MSAFFX2P`) fail the kit's
  own KLayout LVS deck against the kit's CDL, even on the SRAM's GDS alone,
  and the deck then skips every circuit that holds the SRAM. This is the
  kit's fault. Our device-level verdict of both levels therefore takes the
  SRAM as a black box and compares only its pins (`make lvs`), and
  `make lvs-quad`, with the SRAM in full, fails until the kit is corrected
  (`runs/lvs_netlists.rst`, `runs/lvs_device.rst`).
- **The top's own views.** Checked like the partition's, the top's Liberty
  keeps clock-to-output within 22 ps of OpenSTA on its netlist, but the rise
  setup of `reg_addr[4]` and `reg_addr[6]` reads 5.9 and 6.2 ps high at
  slow in top_11, above the 5 ps floor (not checked again on top_12). The view writer times each input
  with the others at the 1.0 ns slew limit, and the address decode passes
  their slew on. Timed the same way, the netlist agrees within 0.6 ps. No
  Liberty arc can follow a neighbour's slew, so the views stay a bound and
  the check keeps the two failures (`runs/handoff_views.rst`).
- **Spare cells.** They take 3.0% of the partition's standard-cell area and
  3.2% of the top's, above the usual 1 to 2%, because two scan flops are
  more than half of a group and the grid keeps every cell within about
  100 um (119 um at most in the partition, 117 um at the top). Release 1.4's
  top uses none, so all 58 of its groups are whole. Using a spare flop would move
  its clock pin onto the tree by a metal change alone, without a tree
  repair, which no change has tried yet.
- **Smaller points.** A burst into one quadrant runs at the full rate up to
  58 hits (the plan gave 64), because `hit_ready` is registered. A stage of
  the flow reruns on its inputs' content, but an edit to the stage rules
  themselves is not seen, nor a pin file named on make's command line in
  place of the settings' `PIN_PLACEMENT_FILE`.

## Building

The project needs the installed `signoff` command, which is its sign-off,
the four tools described in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation, equivalence), OpenROAD, OpenSTA, Verilator,
KLayout and Magic as installed on the build machine, the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. The ATPG needs
python-sat for the system's `/usr/bin/python3`, which `make atpg` installs
with pip when it is missing, and g++ for the fault simulator. `build/` holds
every result and is never committed.

| command | what it does |
|---|---|
| `make test` | the landing checks, which CI runs through `.ci/run` |
| `make bench` | every testbench run in Verilator |
| `make model` | the reference model's tests |
| `make solver-bins` | the circle solver alone in the simulator at `RECIP_BITS` 10, 12 and 14 on one million random triplets, its votes against the reference model's exact bins (`model/solver_bins.py`), and six faulty vote files, each of which the comparison must fail |
| `make quad` | the partition from RTL to GDS, its LEF and Liberty views, and its final report by mode and corner |
| `make top` | the top from its sources to GDS on the partition's views, and its final report by mode and corner |
| `make signoff` | both levels from a clean build, the hand-off, the sign-off command at each level (`SIGNOFF_ARGS=--release` for the release bars) and the project's own checks |
| `make handoff` | the hand-off of both levels in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDC, budgets, BIST map, scan chains and patterns, manifest), and the text views in `build/views` |
| `make update-views` | copies the text views of the last hand-off into `views/` |
| `make picture` | the picture above and the partition's, from the last builds |
| `make congestion` | maps of each level's global-route overflow, from the router's report (a route that ends without overflow writes none, and the map then fails) |
| `make maps` | the BIST map's check and the scan maps of all 54 chains, checked against the routed netlists, in `build/maps` |
| `make scan-patterns` | the random scan patterns of both levels for the tester, from the scan capture runs and the chain lists, each read back against its run, in `build/handoff/patterns` |
| `make atpg` | the stuck-at fault simulation of both levels and the deterministic patterns added to the random ones (from `build/atpg/random`, as `make handoff` writes them), with a coverage report per level in `build/atpg` |
| `make readback` | the top's hand-off views read as the chip would, each port against its budget and the LEF against the GDS (`READBACK_DIR`, default `build/handoff`) |
| `make readback-faults` | the same on faulty copies of a hand-off, each of which must fail |
| `make handoff-sdc-check` | the hand-off's netlists, SPEF and stand-alone SDC in OpenSTA alone, against sign-off's timing of the same layout (`signoff run ... --only timing --out build/signoff/quad_timing`, and `top_timing`) |
| `make handoff-sdc-faults` | the same on faulty copies of the SDC, each of which must fail |
| `make base-check` | the rebuilt partition layout against release 1.1's checksums (`runs/release_1_1_layouts.txt`) |
| `make pin-check` | the pins of the partition and of the released top against the pin files (`make pin-files` writes the files from release 1.1's abstracts) |
| `make lvs-cells` | the cells of both GDS against the DEF and the LVS netlists (`make lvs-cells-faults` on faulty copies) |
| `make lvs` | the kit's device-level LVS of both levels' hand-off GDS against their LVS netlists, the SRAM and at the top the partition as black boxes (`make lvs-faults` on faulty netlists; `make lvs-quad` runs the partition with the kit's SRAM in full, which stops at the kit's SRAM) |
| `make -k mutant-draws` | sign-off's mutant check at both levels in the draws of `MUTANT_SEEDS` (sign-off's own, 2, 3 and 4), each in `build/signoff/rrf_<level>_mutants_<seed>` |
| `make mutant-proofs` | the proofs that the answered mutants change no output (`tests/proofs/*/run.sh`, in `build/proofs`), and the core BIST with a stuck bit in one macro at a time (`tests/proofs/control/faults.sh`) |
| `make power-breakdown` | power, area and flops by unit and by class from both levels' sign-off power runs (`POWER_SIGNOFF`, default `build/signoff`) |
| `make views-arcs` | the partition's hand-off Liberty, arc by arc at each corner, against OpenSTA on its netlist, SPEF and SDC (`make views-arcs-faults` on faulty copies) |
| `make eco-trial` | a spare inverter pair wired into a copy of the routed partition in metal only, judged by sign-off's `frozen` check against the partition in `build/quad` |
| `make faultsim-bad-input` | the fault simulator and its model writer on corrupted inputs, each of which must fail |
| `make -f tools/scan.mk scan-fault-compare` | sampled faults injected into the routed netlists and replayed, against the fault simulator's classes |
| `make port-ranges` | the `clk` transition, input transition and load within which each port of the top's views meets its budget |

`make test` runs the reference model's tests, the solver's bins against the
model's (`make solver-bins`, with its faulty vote files), the sign-off command's lock,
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
| `rtl/` | the RTL, one module per file, and in `rtl/release_1_1` release 1.1's package and sorter, which releases 1.2 and 1.3 built the top's base layout from (no longer part of the build) |
| `designs/` | the partition's design file and the list of release 1.1's top sources (no longer part of the build) |
| `tb/` | the top-level testbench with its directed events, the scan shift, scan capture, pattern replay, unknown-value and BIST fault testbenches and the faulty memory model |
| `model/` | the reference model, its tests and the detection table |
| `tests/cases/` | generated test inputs with their generator |
| `tests/proofs/` | the mutant proofs of each group of units, with their scripts |
| `constraints/` | SDC by level and mode |
| `flow/quad/`, `flow/top/` | the layout scripts and settings of each level with their pin files, release 1.2's metal fix of the top (`flow/top/eco.tcl`, no longer part of the build), and in `flow/stage.mk` the content keys of their stages |
| `dft/` | the stuck-at fault model writer, the fault simulator (C++), the ATPG, the faulty netlist copies for the comparison with the replay bench and its make include |
| `scripts/` | the project's own checks (flat timing, boundary slack by port group, insertion delay, SRAM slack, floorplan and scan, placed legality, the BIST and scan maps), the scan pattern export, the landing checks, the figure record and the layout pictures |
| `signoff/` | the sign-off configurations, the specification's limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names a particular tool |
| `doc/` | the specification, the interface, the design review, the integration notes, the partition budgets and the BIST map |
| `runs/` | the run table, the records of the runs that decided something, and the sign-off figures |
| `views/` | the hand-off's text views (LEFs, Liberty, budgets, BIST map, scan chains), generated by `make handoff` and held equal to each build by sign-off |
