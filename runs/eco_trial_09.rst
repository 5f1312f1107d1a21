eco_trial_09: a metal-only change on the partition of quad_09
==============================================================

Release 1.2 will make its functional change in metal only, so we tried one
such change on the routed partition of quad_09 before any is needed. The
trial is not released. ``make eco-trial`` runs it on whatever
``build/quad`` holds, and fails unless sign-off's frozen check passes.

The target copies ``6_final.odb`` into ``build/quad/eco_trial`` and works on
the copy alone (the released database kept its result hash). The script
(``flow/quad/eco_trial.tcl``) reads the final constraints and parasitics at
the slow corner, finds the nets where one cell drives one data input of
another within 40 um of a free spare inverter pair, and takes the nearest
one with more than 2 ns of setup slack. It starts an incremental global
route, moves both inverters' inputs from their tie net, wires the net
through the pair to the load, destroys the wires of the net and of the tie
net, ends the incremental route and runs the detailed router, which then
routes only what has no wire. It writes the DEF and the netlist, and
``signoff/rrf_quad_eco_trial.toml`` holds the base layers frozen against the
released DEF (``build/quad/views/rrf_quad.def``).

The spares' dont_touch flag forbids any change of their pins
(ODB-0370 on the first try), so the script lifts it on the two inverters
and their tie net for the rewiring and sets it again after, on the new nets
too.

Result
------

::

    eco_trial: _12864_ to _35076_/B1, setup slack 2.758 ns, through spare_26_inv0 and spare_26_inv1
    nets_rewired 4 _12864_ spare_26_tie0_lo eco_trial_middle eco_trial_out
    [INFO DRT-0199]   Number of violations = 0.
    PASS  frozen       1 of 1 items passed, 33 s
    eco-trial: exit 0 after 36 s

==========================  ======
Figure (report.json)        Value
==========================  ======
cells_added                 0
cells_removed               0
cells_resized               0
cells_moved                 0
nets_rerouted               4
==========================  ======

The whole target took 36 s: 2 s for the edit and both routes, 33 s for the
frozen check. No cell was added because the spares were placed in the
release, and the four rerouted nets are the cut net, the group's tie net and
the two new nets. On the same result, sign-off's routing check passed (6 of
6, every net routed with no open or short) and its equiv check proved the
netlist equal to the synthesized one, inverter pair included, once the
trial configuration had the partition's scan entry.

The frozen check was seen to fail: with ``spare_40_buf0`` given the master
``sg13g2_buf_4`` in a copy of the trial's DEF, it failed with two changes
(the ``buf_2`` gone and a ``buf_4`` new at the same place).

On the release 1.1 partition
----------------------------

``make eco-trial`` ran again on the partition of the release build
(quad_10, in the clean clone's build). It took the same net and spares, and
ended in 40 s::

    nets_rewired 4 _12864_ spare_26_tie0_lo eco_trial_middle eco_trial_out
    PASS  frozen       1 of 1 items passed, 37 s
    eco-trial: exit 0 after 40 s

Sign-off's report gives ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 4.

Not checked
-----------

Timing after the change was not run at sign-off. The net had 2.76 ns of
setup slack and the pair adds two inverter delays and some wire. The
antenna, DRC and LVS checks were not run on the trial, and no GDS was
written. The detailed router did not stop on a pin without access point
(DRT-1231); had it done so, the target would have failed, since the script
does not yet destroy and reroute the wires of the nets that the router
names.
