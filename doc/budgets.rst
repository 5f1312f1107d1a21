Muscatel-RRF partition budgets
==============================

The partition ``rrf_quad`` is hardened once and timed alone against budgets at
its ports, and the top is timed against the partition's Liberty views. Every
partition port is registered inside the partition, and the top registers its
side of the functional ports too (*Muscatel-RRF specification*, section
Partition interface), so a path that crosses the boundary runs from a flop on
one side to a flop on the other. The 8.62 ns period is split
into 4.3 ns outside the partition and 8.62 - 4.3 - 0.26 = 4.06 ns inside,
after the setup uncertainty. This page gives the budgets of each port group
and the slack that each side reached in the layouts quad_08 and top_08 of
release 1.0.

Budgets
-------

================  ==================================================  ===  ============  =======
Group             Ports                                               Dir  Outside,      Hold
                                                                           setup         minimum
================  ==================================================  ===  ============  =======
ingress           ``in_valid``, ``in_data``                           in   4.3 ns        0 ns
ingress           ``in_ready``                                        out  4.3 ns        0 ns
candidates        ``cand_valid``, ``cand_data``                       out  4.3 ns        0 ns
candidates        ``cand_ready``                                      in   4.3 ns        0 ns
control           ``threshold``, ``bist_start``                       in   4.3 ns        0 ns
status            ``bist_done``, ``bist_fail``, ``cleared``,          out  4.3 ns        0 ns
                  ``hit_dropped``, ``triplet_issued``, ``vote_done``
test              ``scan_en``, ``test_mode``, ``scan_in``             in   4.3 ns        0 ns
test              ``scan_out``                                        out  4.3 ns        0 ns
reset             ``rst_n``                                           in   4.3 ns from   none
                                                                           the pin
================  ==================================================  ===  ============  =======

Every input is driven by a sg13g2_buf_4 and every output drives 10 fF, in the
constraints and in the sign-off settings alike. The Liberty views are written
without the driver, which the timing model would otherwise count into every
arc from a port. The clock uncertainty is 0.26 ns for setup and 0.05 ns for
hold, and cells and wires are derated by 5% each way. The test pins keep their budget in the shift
mode, at the 40 ns clock. ``rst_n`` has no clocked budget. It is bounded by a
4.3 ns maximum delay from the pin to every reset input and has no hold check,
because its release is synchronized inside the partition.

The delays count from the mean clock arrival at the partition's registers.
The constraints take the register nearest that mean as the reference of every
port delay, so the budgets follow the clock tree as built. In the routed
partition that register sees the clock 1.88 ns after the ``clk`` pin at the
slow corner and 0.79 ns at the fast one. The top balances its own registers
to the partitions' registers, so both sides count from nearly the same edge.
Flat at the slow corner, late-derated, the mean arrival is 2.68 ns at the
top's registers and 2.61 ns at each partition's, and the insertion
delay is 0.68 ns at most to a partition's clock pin (budget 2.2 ns) and
2.04 ns inside (budget 2.4 ns).

Slack reached
-------------

The table gives the worst setup slack at the slow corner and the worst hold
slack at the fast corner in the function mode, over all four partitions. The
BIST mode gave the same figures. The partition's side is its own run against
the budgets. The top's side is the top with the partitions as their views,
and flat is both levels together on the extracted parasitics of both.

=================  ==============  ==============  ==============  =========
Group              Partition       Top             Flat            Outside
                   setup / hold    setup / hold    setup / hold    used
=================  ==============  ==============  ==============  =========
ingress in         3.14 / 0.109    6.19 / 0.314    6.21 / 0.279    1.3 ns
ingress out        3.39 / 0.164    3.53 / 0.262    3.50 / 0.294    4.2 ns
candidates out     2.81 / 0.199    6.05 / 0.243    6.03 / 0.262    1.1 ns
candidates in      3.02 / 0.140    6.63 / 0.374    6.67 / 0.331    0.7 ns
control in         2.73 / 0.063    3.51 / 0.527    3.57 / 0.464    3.5 ns
status out         2.84 / 0.148    5.42 / 0.233    5.39 / 0.249    1.7 ns
=================  ==============  ==============  ==============  =========

All figures are in ns. The last column is the part of the 4.3 ns that the top
takes, worked out as 4.3 ns plus the partition's setup slack minus the top's.
It is approximate, because the worst paths of the two sides can end at
different pins and the launching and capturing registers sit a little off the
mean arrival.

Inside the partition every group has room. Its port paths take 0.7 to
1.3 ns of the 4.06 ns, the most on ``threshold`` (4.06 - 2.73 = 1.33 ns).
Outside, ``in_ready`` is the tight one. The distributor feeds it straight
into the load enable of its output register and queue, so the top's side has
logic before the flop, and it takes 4.2 of the 4.3 ns. The flat path still has
3.50 ns, but only because the partition's side leaves 3.4 ns unused.
``threshold`` comes from the register block at the south end of the spine and
needs 3.5 ns to reach the north partitions, which leaves 0.8 ns. The hit and
candidate buses and the status bits have 2.6 to 3.6 ns of room on the top's
side.

Hold is where the margins are thinnest. Against the 0 ns minimum outside, the
partition's inputs and outputs hold by 0.063 to 0.199 ns at the fast corner,
least on ``threshold`` (0.063 ns), ``scan_in`` (0.091 ns) and ``in_data``
(0.109 ns). The real outside path adds the top's clock-to-output and wire, so
the flat hold slack across the boundary is 0.25 to 0.46 ns on the functional
groups. In setup every functional path across the boundary keeps more than
3.5 ns flat.

Test pins and reset
-------------------

The top passes ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` between
its own pins and the partitions through buffers only, with no flop. The
tester's 4.3 ns at the top's pins and the top's buffer tree therefore both
fall outside the partition and exceed its 4.3 ns. At the 40 ns shift clock
this still leaves plenty.

=================  ==============  ==============  ==============
Shift mode         Partition       Top             Flat
                   setup / hold    setup / hold    setup / hold
=================  ==============  ==============  ==============
test in            34.50 / 0.091   31.04 / 0.235   31.03 / 0.169
test out           34.21 / 0.199   33.18 / 0.374   33.17 / 0.425
=================  ==============  ==============  ==============

In the function mode the same paths (``scan_in`` to a flop's SCD at 8.62 ns)
show 1.54 to 1.79 ns flat, the smallest setup slacks at the boundary. They carry no
data in that mode, because ``scan_en`` is 0.

The ``rst_n`` bound is the tightest budget of the partition. In the function
mode the pin only has to reach the reset synchronizer, and 1.85 ns of the
4.3 ns is left. In the shift mode ``test_mode`` hands the pin to every flop's
reset through the partition's reset tree, and 0.40 ns is left. Flat, against
the top's own bound of 6.0 ns from its pin, 3.80 ns is left in the function
mode and 2.34 ns in the shift mode.

Runs
----

The figures come from the whole sign-off runs quad_08 and top_08 of release
1.0, in a clean clone at 4ba628d. The partition's layout is that of quad_07,
so the partition's side is the same timing report as in quad_07's run. The
top's side and the flat figures come from ``scripts/boundary_timing.tcl`` on
those runs' netlists and parasitics, which finds the worst path through each
group of partition pins:

.. code-block:: sh

   LEVEL=top MODE=func CORNER=slow sta -no_init -exit scripts/boundary_timing.tcl
   LEVEL=flat MODE=shift CORNER=fast sta -no_init -exit scripts/boundary_timing.tcl

Its top figures equal the top's sign-off report wherever that report shows
the same path. It is needed for the outputs, because the sign-off report
keeps only the worst path of each endpoint, and the path from ``in_ready``
ends at registers whose worst path starts elsewhere. The insertion figures
are the flat insertion check of the same runs. The same script at the
partition level (``LEVEL=quad``) differs from the partition's column by up to
0.03 ns either way (3.165 ns against 3.14 ns on ``in_data``, 2.786 ns against
2.81 ns on the candidates), which was not looked into further.
