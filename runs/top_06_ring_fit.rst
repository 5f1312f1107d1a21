top_06: top on the ring-fit partition
=====================================

The top went through its flow on the views of quad_06, from the RTL at
d48b2d4 with the sorter's new merge rule. The partition is 33 um wider and
23 um taller than before, so the outline grew to 3756.0 x 2491.0 um
(1.51 : 1); the channel stayed at 41.6 um. The flow took about nine minutes
on 4 threads.

The first whole sign-off run of this layout failed one electrical item::

    FAIL  electrical   27 of 28 items passed, 686 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: hit_data[28], hit_data[29], hit_valid

The timing repair after the clock tree had removed 1,030 buffers and rebuilt
cones of logic, and three input buffers went with them. Keeping buffers
through the repair (7ddd04e) was not enough, because the cone rebuild folds
them in as well, so the hook after the repair now gives every signal input
that reaches anything but a buffer or inverter a buffer again (73ff249). On
the rebuilt layout it buffered hit_valid, hit_data[28], hit_data[29] and
test_mode, and the electrical check passed. A second run on that layout found
two more items, both from the larger outline and the new figures::

    FAIL  ir           error drop/VSS: power.sources: ['TopMetal2', 3.0, 90.83] lies on no wire of VSS
    FAIL  record       12 of 20 items passed, 0 s

``make -f flow/top/top.mk top-power-sources`` wrote the ring's points for the
new outline into the configuration, and ``scripts/record_figures.py`` the new
figures; the IR check alone then passed (0.225%). The final run, at afef10b,
gave::

    PASS  ir           2 of 2 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rrf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The levels check read the partition's passing run quad_06. DRC ran without
the kit's extra rules, as sign-off runs a die of this size at release, and
the lock check was not applicable in the clean clone the run worked in.

==============================  ===============  ===============
Figure                          top_05           top_06
==============================  ===============  ===============
synthesized / placed cells      20,713 / 24,869  21,267 / 25,844
setup slack, worst              +1.011 ns        +0.224 ns (shift, slow)
setup slack, func slow          +1.011 ns        +0.988 ns
hold slack, worst               +0.069 ns        +0.066 ns
flat setup / hold               +0.733 / +0.012  +0.226 / +0.040 ns
insertion delay, worst          2.15 ns          2.21 ns
SRAM setup slack, worst         0.733 ns         0.941 ns
IR drop                         0.216%           0.225%
power at the workload           136.4 mW         132.4 mW
mutants, all / control          not run          27 of 30 / 15 of 20
==============================  ===============  ===============

The project's own checks ran on this layout and both levels' sign-off
extraction: flat timing in every mode (worst setup +0.226 ns in shift at the
slow corner, worst hold +0.040 ns at the fast one), insertion delay (2.21 ns
at most, SRAM clock pins 0.46 to 0.52 ns ahead of their capture flops with
0.05 ns of slew), SRAM slack (0.941 ns at worst, a hit RAM read), the
floorplan and scan check (ten chains of 445 or 446 flops, channel 41.6 um),
scan shift through all 54 chains, the four-state reset check and the nine
BIST fault cases. All passed.

Three mutants of the top's draw "all" survive: 17 (the triplet generator's
done with its fetch flag stuck), 27 and 31 (the recount's last-candidate
compare and the load of its walk center). 27 only refits stale candidate
entries, which changes the run time and no output. 31 can stop a fit one
radius low, and no directed case for it was found yet. In the control draw
91, 92, 97, 101 and 106 survive. Both bars are met (27 of 30 and 15 of 20),
and the survivors stay listed here for better tests.
