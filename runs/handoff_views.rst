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

The top's reg_addr setup arcs
-----------------------------

On a copy of the release 1.2 build (quad_10, top_11), the top's views
checked like the partition's (``python3 scripts/views_arcs.py build/handoff
--design rrf_top``, 916 arcs a corner) fail on two arcs at slow,
``reg_addr[4]`` rise setup by +5.9 ps and ``reg_addr[6]`` by +6.2 ps. The
other two bits of the nibble read +3.4 and +3.7 ps, typical and fast stay
within 4.7 ps, and every fall arc of the register port is within 3.4 ps.
The 5 to 9 ps recorded before came from release 1.1's top.

The worst setup path from ``reg_addr[4]`` rising ends at
``u_regs.reg_rdata[1]`` through ``spare_01_mux0``, the ``ID`` read of
release 1.2, as does the worst path of every bit from 3 to 7 in either
direction, and it is the same in the netlist and in the view session. It
runs through the decode of ``reg_addr[7:4]``, whose first gates all four
bits share (``remap8474`` is a NOR of ``reg_addr[7]`` and ``reg_addr[4]``,
``_08929_`` joins the nibble to ``reg_addr[1]``). OpenSTA on the netlist
gives 2.2410 ns of arrival, 11.0513 ns at the flop's clock pin and a setup
time of 0.3538 ns, so 0.1635 ns. The view's table, interpolated at the
check's 0.0455 ns on ``clk`` and 0.0350 ns on the pin, gives 0.1694 ns. At
the table's 16 breakpoints from 0 to 0.174 ns on either pin the gap is the
same 5.9 ps, so the interpolation is not at fault. We then tested the candidates one at a time:

- The path ends at a flop of the top, not at a partition pin. No partition
  pin is among its 15 worst endpoints.
- With the derates taken off on both sides the gap is 5.7 ps, and with
  ideal clocks on both sides it is 5.7 ps as well. The view's rows, which
  follow the ``clk`` slew, match the netlist's, and no pessimism is removed
  on an input path. The gap lies in the data path.
- ``report_checks`` in a copy of the view session, at the breakpoint of
  0.0186 ns, reads 0.1703 ns against OpenSTA's 0.1697 ns on the same path.
- A driving cell or an input transition on the data inputs of the view
  session leaves the written Liberty the same, byte for byte.

The cause is that ``write_timing_model`` times the setup of each input with
every other data input held at the design's slew limit, the SDC's 1.0 ns
(the last point of its tables). A gate's output takes the slowest slew of its inputs,
so the nibble's gates pass the other three bits' slew on. With the other
inputs held so, ``report_checks`` in the view session gives 0.17574 ns at
the breakpoint, where the table holds 0.17566. OpenSTA on the netlist,
``reg_addr[4]`` rising, other inputs at the drivers' slews and then at
1.0 ns::

    0.0055    0.0359    0.0509    0.1617 v remap8474/Y (sg13g2_nor2_2)
    0.0093    0.0527    0.0618    0.3534 ^ _08929_/Y (sg13g2_nand2_2)
                                  2.2410   data arrival time

    0.0055    0.0414    0.0509    0.1617 v remap8474/Y (sg13g2_nor2_2)
    0.0093    0.0579    0.0618    0.3561 ^ _08929_/Y (sg13g2_nand2_2)
                                  2.2463   data arrival time

How much an arc grows depends on where its path meets slower neighbours.
``reg_addr[4]`` falling does not grow, because its own slews are the slower
ones on that path. The new option ``--others-at-limit`` times the netlist's
setup the same way, with the other inputs at the SDC's limit, and leaves the
hold and clock-to-output arcs as the plain reading has them, which the
views' agree with. Worst difference of the 16 ``reg_addr`` setup arcs (ps),
and the whole top check:

======  ===============  ===========  ===============  ===========
Corner  other inputs at  top check    other inputs at  top check
        drivers' slews                1.0 ns
======  ===============  ===========  ===============  ===========
slow    +6.2             2 failures   +0.6             pass
typ     +4.7             pass         -0.5             pass
fast    +3.4             pass         +0.1             pass
======  ===============  ===========  ===============  ===========

So the view is a bound and not a fault. A Liberty check arc is indexed by
its own pin's slew and the clock's only, and cannot follow a neighbour's,
so the writer takes the slowest that the limit allows. The only setting of
the view session that moves it is the design's slew limit, which also sets
every input's ``max_transition`` and the range of every table. At 0.3 ns it
brought ``reg_addr[4]`` to +2.0 ps, but the views would then forbid
transitions that the layout allows. The views stay as written, the plain
check keeps its two failures at slow, and the item stays open. Against a
chip that drives the register port as the stand-alone SDC does, the views
read these setups up to 6.2 ps high, where the top's worst setup slack is
+0.989 ns (top_11).

The partition's figures are the same in both readings (``make views-arcs``,
worst 3.1 ps), and ``--others-at-limit --faults`` catches both faulty copies
as the plain check does. The held reading leaves the larger differences at
the top's ``scan_in`` pins (up to +9.9 ps at slow against a bar of 10.3 ps)
unchanged. Those paths end at partition pins whose nets carry an antenna
diode in the layout (6.5 fF at ``u_quad_ne/scan_in[5]``) and not in the
logical netlist (5.3 fF). We did not follow them further.

The candidate tests and the readings in the view session were run by hand
in copies of the two sessions, which are not kept. The figures of the table
rebuild with ``scripts/views_arcs.py``, with and without
``--others-at-limit``.

Open and unchecked
------------------

- The top's views checked the same way (``--design rrf_top``) keep
  clock-to-output within 22 ps (within 10 ps on a netlist with the antenna
  diodes) and most checks within 10 ps, but ``reg_addr[4]`` and
  ``reg_addr[6]`` rise setup read 5.9 and 6.2 ps high at slow, above the
  5 ps floor, because the writer holds the other inputs at the slew limit
  (*The top's reg_addr setup arcs* above). The top's ``rst_n`` arc is not
  compared.
- The top's views moved by up to 126 ps at slow against release 1.1 (read-back
  at fast: output hold +0.112 ns where the notes give +0.102; ``clk``
  transition bound 0.62 ns at slow where they give 0.52). The notes'
  figures still describe release 1.1's views.
- The budgets still read the flow's clock files.
- Only the operating point is compared, not the whole table.
