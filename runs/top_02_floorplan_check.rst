top_02: the floorplan check on a bad input
==========================================

The floorplan and scan check reads a placed DEF of either level and holds it
to the floorplan targets (utilization, macro orientations and edges,
keep-outs, the memories' pin edges, pin sides, chains and routing layers).
To see it fail, it ran on a copy of the partition's placed DEF from 12:17 in
which the hit store was turned from MX to R0, and then on the DEF itself.

====================  ================================  ===========
Input                 Result                            Exit code
====================  ================================  ===========
hit store in R0       11 targets missed                 1
as placed             10 targets missed                 1
====================  ================================  ===========

The bad copy gave::

    FAIL macro:u_hit_ram: R0 (planned MX), on the south core edge: yes, fixed: 1

The ten misses that both runs share are the chains. That placement had
5,818 scan flops on the package's ten chains::

    FAIL chain:0: 581 flops (planned 450, limit 500), ends at scan_out[0]
    PASS chains: 5818 of 5818 scan flops on 10 chains, longest 582

The partition has eleven chains since. On the top's first layout (top_01)
the check found its chains 609 flops long in the same way, and passed the
outline, spine (300.0 um), channel (41.6 um), partition orientations, keep-outs
(2.4 um at the closest cell), pin sides and routing layers.
