port_ranges: where the top's ports meet their budgets
=====================================================

The read-back of the release 1.0 hand-off judges every port at the
constraints' operating point and passes, but it also found input hold below
zero elsewhere in the views' tables (-0.044 ns at ``reg_we`` at slow,
-0.010 ns at fast) without saying where (``handoff_readback.rst``). Rather
than give the inputs hold margin in the layout, the integration notes now
state the range within which every port meets its budget, and
``make port-ranges`` (``scripts/port_ranges.py``) computes it from the views
and fails where a port misses inside it.

For each port, check and corner it reads the view's tables with the ``clk``
transition as one variable and the pin's own transition (inputs) or load
(outputs) as the other, with the budgets and derates of the hand-off's
function-mode SDC and the read-back's conventions otherwise. The mean clock
arrival is sign-off's own figure from the top's timing run, less the delay
that the constraints' driver adds on ``clk``. The tables are bilinear, so
the slack is linear in the ``clk`` transition between two of their indices
for each data value, and the script finds the largest ``clk`` transition at
which a check meets over the port's whole data range exactly.

Results
-------

On the release 1.0 views (top_08, ``build/handoff`` of the same layout) with
the mean arrival of ``signoff run signoff/rrf_top.toml --only timing``
(2.548 ns at slow, 1.577 ns typical, 1.037 ns fast, with the driver)::

    corner  direction  check  clk limit  table end  binding port
    fast    input      hold   0.617      0.999      reg_we
    slow    input      hold   0.615      0.999      reg_we
    slow    output     setup  0.748      0.999      scan_out[53]
    typ     input      hold   0.565      0.999      reg_we
    PASS port ranges: 1374 port checks up to a clk transition of 0.5 ns, an input transition of 0.9 ns and a load of 0.2 pF, 0 failures

Every other direction and check meets up to the end of the tables. At the
constraints' own ``clk`` edge (0.053 ns at slow, 0.034 ns typical, 0.022 ns
at fast) every input meets its budget over its whole table of input
transitions and every output up to its pin's capacitance limit. The
shortest tables end at an input transition of 0.946 ns and at an output load
of 0.214 pF (``scan_out``, less the pin's own capacitance on the late arc),
which sets the stated 0.9 ns and 0.2 pF.

========================  ====================  ==================
Bound stated in the       Before                After
integration notes
========================  ====================  ==================
``clk`` transition        none                  0 to 0.5 ns
input transition          none                  0 to 0.9 ns
output load               10 fF (constraints)   0 to 0.2 pF
========================  ====================  ==================

The negative values of the read-back lie at a ``clk`` transition of 1.0 ns
with a sharp data edge. The read-back takes a later mean arrival (2.602 ns at
slow and 1.064 ns at fast from the pin, over every register of both levels
in the flat insertion check), while the budgets count from the top's own
registers, as sign-off's procedure picks the reference (2.527 ns and
1.028 ns from the pin). The read-back's input hold figures are therefore
0.075 ns (slow) and 0.036 ns (fast) kinder than the budget, and its output
hold figures as much harsher.

Faulty inputs
-------------

A copy of the hand-off with 1.5 ns added to the slow setup arc of
``reg_addr[4]`` (the read-back's own fault) fails::

    FAIL slow reg_addr[4] setup: met only up to a clk transition of 0.000 ns, below the stated 0.5 ns
    FAIL port ranges: 1374 port checks up to a clk transition of 0.5 ns, an input transition of 0.9 ns and a load of 0.2 pF, 1 failures

and so does the release hand-off with a stated ``clk`` bound of 0.6 ns
(``--clk-transition 0.6``), at ``reg_we`` hold at typical (0.565 ns).

Not checked
-----------

- The mean arrival is held where sign-off measures it, although a slower
  ``clk`` edge delays the block's registers too, which gives hold back. The
  limits are therefore on the safe side, by an amount not measured.
- Only the function-mode budgets are judged, as in the read-back. The scan
  pins' shift-mode timing at 40 ns is not in the views.
- The table values beyond each table's end are not used, so nothing is said
  about slower edges or heavier loads than the tables hold.
