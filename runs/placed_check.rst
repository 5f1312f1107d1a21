Placed partition: legality and supply check
===========================================

The landing checks hold the placed partition (the DEF after global placement
and scan stitching) to a legal placement, macros inside the core and apart,
every supply pin of every instance on its supply net, and a grid in one piece
for VDD and VSS (``scripts/placed_check.tcl``). On the placed DEF of quad_04::

    PASS placement: check_placement is clean
    PASS macros-inside: 3 macros, outside the core: none
    PASS macros-apart: overlapping pairs: none
    PASS supplies: 0 supply pins off their supply net
    PASS grid-VDD: check_power_grid is clean
    PASS grid-VSS: check_power_grid is clean

Two spoiled copies of that DEF each failed with exit 1. With the odd vote
bank moved onto the even one::

    PASS placement: check_placement is clean
    FAIL macros-apart: overlapping pairs: u_vote_even_ram.u_macro/u_vote_odd_ram.u_macro

With the cells' VSS pins taken off the VSS net::

    FAIL supplies: 34357 supply pins off their supply net: _25690_/VSS ...
    PASS grid-VSS: check_power_grid is clean

Neither the placement checker nor the grid checker saw these faults, because
the first ignores fixed macros and the second judges the grid's own wires, so
the script's own overlap and pin checks are the ones that catch them.
