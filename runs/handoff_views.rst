handoff_views: Liberty views from the delivered SPEF
=====================================================

The hand-off's Liberty views of both levels used to come from the router's
own extraction, while the delivered SPEF is extracted again with the kit's
rule set, as sign-off extracts it. The top's handoff stage now extracts both
levels first and writes every view from that SPEF, one session a corner,
the top's reading the partition's hand-off views
(``flow/top/handoff_quad_views.tcl``, ``flow/top/views.tcl``). The flow's own
partition views in ``build/quad/views`` and ``build/top/quad_views``, which
the top's layout reads, are not touched. All figures below come from a copy
of the release 1.1 build (quad_10, top_10), on which
``make -f flow/top/top.mk top-handoff`` was run with ``-o`` on the
``finish.done`` and ``quad-views.done`` keys, because the branch's RTL is
release 1.2's and would have rerun synthesis.

The new partition session reads the routed DEF. Given the router's SPEF it
writes a Liberty and clock file byte for byte equal to the flow's own, so the
two sets of views differ only in their parasitics. The delivered SPEF came out
equal to release 1.1's apart from its date line.

Partition views against the netlist
-----------------------------------

``make views-arcs`` times the partition's hand-off netlist with the delivered
SPEF and the stand-alone function SDC in OpenSTA, and the Liberty view in a
wrapper, both from the ``clk`` pin at the slew that the SDC's sg13g2_buf_4
gives at each pin and at 10 fF. The first reading missed by 105 to 170 ps on
every setup and hold arc, and by nothing on clock-to-output. The cause was
the reference point: the views carry the constraints' 5% derates in their
check arcs and leave delay arcs nominal. With the netlist's checks derated,
worst difference per corner (ps), 405 arcs a corner:

======  ==================  ======  ======  ======  ======  ========
Corner  Views               c-to-o  c-to-o  setup   hold    failures
                            late    early
======  ==================  ======  ======  ======  ======  ========
slow    release 1.1 (flow)  -25.5   -27.5   +29.0   -31.8   78
typ     release 1.1 (flow)  -38.1   -38.7   +38.6   -42.5   192
fast    release 1.1 (flow)  -41.5   -42.4   +40.5   -44.7   405
slow    hand-off (new)      +3.1    -1.8    -2.3    +2.2    0
typ     hand-off (new)      +1.8    -1.7    -1.6    +1.5    0
fast    hand-off (new)      +1.1    -1.1    -2.5    +2.3    0
======  ==================  ======  ======  ======  ======  ========

The old views read clock-to-output early and hold short, so they were
optimistic for hold at the top, not pessimistic as the notes said. The
partition has no input-to-output paths. ``make views-arcs-faults`` scales
the slow view's ``cand_valid`` cell_rise and ``in_valid`` hold table by 1.1,
and the check fails on exactly those arcs::

    caught clock_to_output: ... off by +295.1 ps (bar 59.2 ps)
    caught hold: ... off by +116.0 ps (bar 23.0 ps)

A missing view or a timer that exits non-zero also fails.

Top sign-off with the hand-off partition views
----------------------------------------------

A copy of the top's configuration that read the hand-off views (a make
target at the time, since replaced by the configuration itself, which now
reads them) gave the same worst setup and hold as the
release run in every mode at every corner (func and bist +1.152 / +0.320 at
slow, +2.367 / +0.187 typical, +2.969 / +0.102 fast; shift +0.991 at slow),
because the worst paths stay inside the top. At the partition pins
(``scripts/boundary_timing.tcl``, LEVEL=top) the group slacks move by
-42 to +37 ps: inputs of the partition lose hold and gain setup, outputs the
reverse, since the partition's mean clock arrival is later on the delivered
SPEF (1.796 against 1.779 ns slow, 0.753 against 0.722 ns fast). The least
boundary hold at fast rises from +0.251 to +0.283 ns.

Open and unchecked
------------------

- The top's views checked the same way (``--design rrf_top``) keep
  clock-to-output within 22 ps (within 10 ps on a netlist with the antenna
  diodes) and most checks within 10 ps, but ``reg_addr[4..7]`` rise setup is
  5 to 9 ps high at slow and typical, above the 5 ps floor. Table
  interpolation (same gap at the breakpoints), diodes and unannotated nets
  were ruled out; the cause is not found. The top's ``rst_n`` arc is not
  compared.
- The top's views moved by up to 126 ps at slow against release 1.1 (read-back
  at fast: output hold +0.112 ns where the notes give +0.102; ``clk``
  transition bound 0.62 ns at slow where they give 0.52). The notes'
  figures still describe release 1.1's views.
- The budgets still read the flow's clock files.
- Only the operating point is compared, not the whole table.
