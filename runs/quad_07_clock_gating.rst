quad_07: clock gating throughout and a global route without overflow
=====================================================================

The partition's RTL is that of quad_06. What changed is what synthesis was
told about the reset and what the floorplan gives the router.

Clock gates
-----------

Synthesis kept the enable multiplexer of every register whose clear comes
through the reset synchronizer's ``test_mode`` bypass, and took no enable
gate at all. Its clock-gating note counted 418 bits as "late or untimed",
and the wider banks did not show up in it at all. A trial showed the cause.
The flow's bound on ``rst_n`` (``set_max_delay -ignore_clock_latency``) is a
path exception, and synthesis takes a clear behind an exception for untimed.
With the exception taken off, the same synthesis gave 349 gates for 2,549
bits. Synthesis now reads ``constraints/rrf_quad_synth.sdc``, which sources
the flow's constraints and times ``rst_n`` as an input from the clock edge,
tighter than the bound. Layout and sign-off keep the bound.

==================================  =========================  =========================
Synthesis                           quad_06                    quad_07
==================================  =========================  =========================
clock gates                         3 (unit gates of the RTL)  352 (3 + 349 enable gates)
bits behind an enable gate          0                          2,549
cells / registers                   32,764 / 5,188             27,765 / 5,188
cell and macro area                 963,328 um2                921,855 um2
==================================  =========================  =========================

The specification's *Clock gating by unit* table gives the counts by unit.
Flops without a gate of their own enable either load in every cycle or share
their enable with fewer than eight bits (975 bits). The scan stage moves
every gate's test enable to ``scan_en``. Its loop deleted the tie cells while
it still walked the instance list, which failed once several gates shared
one tie, so the gates are now collected first. The synthesized netlist and
the placed netlist with its chains are proved equal to the RTL
(``quad-equiv``, ``quad-equiv-placed``), and the floorplan check finds all 352
gates on ``scan_en``.

The clock tree takes the gates with a latency of 1.77 to 1.97 ns by the
tree builder's own report, and the flat insertion check on sign-off's
extraction reads 2.04 ns inside a partition (limit 2.4 ns). The SRAM clock
pins lead their capture flops by 0.51 to 0.63 ns.

Global route
------------

quad_06 ended its global route with 87 tracks of overflow on 74 gcell edges
(map in ``quad_06_congestion.rst``). Most of the vertical entries sat on the
columns of the TopMetal1 straps, whose via stacks down to the Metal1 rails
take Metal2 to Metal5 tracks, and the rest in a cluster of small cells. We
judged each change at global route and kept those that helped:

========================================  =====================================
Trial (each on the one before)            Overflow after global route
========================================  =====================================
quad_06, before clock gating              87 tracks on 74 edges
clock gating, straps every 25 um          4 tracks on 4 edges
straps every 50 um (VDD, VSS in turn)     1 track on 1 edge
placement density 0.56 (was 0.60)         1 track on 1 edge, on a strap column
via stacks at most two cuts wide          0
========================================  =====================================

With the straps every 50 um the Metal2 tracks after derating rose from
118,828 to 133,771, and with the narrow stacks to 144,618 (Metal4 from
293,283 to 349,877). The remaining single edge had 7 tracks left under a
strap. The density target of 0.56 lies just above the 53% utilization, so
that no area packs tighter than the rest. The static IR drop rose from
0.024% to 0.128%, against the 2% budget.

The global-route stage now clears old congestion reports before it runs,
because the router writes none when no overflow is left, and stops on
overflow (``tools/route_overflow.py``, seen to fail on quad_06's log and on
the trial with one edge). This run's route wrote no congestion report, so it
has no map.

The routed partition, with registers colored by unit, the three SRAMs and
their pin edges, and the pins by port group (``make quad-picture`` draws it):

.. image:: images/quad_07_routed.png

Sign-off
--------

The whole sign-off run worked in a clean clone at ee7531e, which rebuilt the
partition with its content keys (the DEF came out byte for byte that of the
earlier builds of the same sources), with 7 jobs, in 39 minutes::

    PASS  mutants      2 of 2 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  rtl          7 of 7 items passed, 2324 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rrf_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals check now holds the die area (2,007,200 um2 against 2,100,000).
DRC ran with the kit's extra rules. The lock check was not applicable in the
clean clone; the landing checks compare the lock. An earlier whole run at
7123526, on the same layout before the last bench event was added, also
passed (29 checks) with mutant 0 surviving; the bench case in
``mutant_tests.rst`` catches it now.

==============================  ===================  ===================
Figure                          quad_06              quad_07
==============================  ===================  ===================
synthesized / placed cells      32,761 / 37,686      27,762 / 33,578
die                             1717.9 x 1213.4 um   1685.8 x 1190.7 um
utilization at the floorplan    52.1%                51.9%
global-route overflow           87 tracks            0
setup slack, worst              +0.819 ns            +0.395 ns (shift, slow)
setup slack, func slow          +0.942 ns            +0.957 ns
hold slack, worst               +0.059 ns            +0.063 ns (fast)
power at the workload           26.0 mW              20.0 mW
IR drop                         0.024%               0.128%
wire length                     1.71 m               1.58 m
line / branch coverage          99.4% / 98.9%        99.4% / 99.0%
mutants, all / control          28 of 30 / 15 of 20  29 of 30 / 17 of 20
==============================  ===================  ===================

The worst setup slack is now a recovery check in shift, where ``test_mode``
hands every clear to ``rst_n``, which has 4.3 ns to reach the 5,188 flops.
