handoff_sdc: stand-alone constraints in the hand-off
====================================================

The hand-off used to carry copies of the project's SDC files. Their port
delays take their reference from ``at_mean_arrival clk``, a procedure of the
sign-off installation that ``rrf_quad_ports.sdc`` and ``rrf_top.sdc`` source,
so chip integration could not read them. ``make handoff`` now runs
``scripts/handoff.py sdc``, which reads each mode's SDC as sign-off does, on
the routed DEF and the hand-off parasitics with the procedure in place, once
for every level, mode and corner (18 OpenROAD sessions, 4 at a time, about a
minute). It then writes the mode's constraints with every sourced file
inlined, the procedure left out, its answer written into each
``set_input_delay`` and ``set_output_delay``, and ``set_propagated_clock``
after the clock. The project's own constraints keep the procedure.

The register picked is the same in all three modes and differs at every
corner, so each level and mode has one file a corner, 18 in all
(``rrf_top_func_slow.sdc`` and so on). The sessions picked exactly the pins
that sign-off's own timing run picked (``make handoff`` at 8f5959c on a copy
of the release 1.0 build, quad_08 and top_08):

======  ======  ==========================================================
Level   Corner  Reference pin
======  ======  ==========================================================
quad    slow    ``u_hit_store.counts[99]$_DFFE_PP0P_/CLK``
quad    typ     ``u_vote_accum.last_write[3]$_DFF_P_/CLK``
quad    fast    ``u_solver.origin_v8[1]$_DFF_P_/CLK``
top     slow    ``u_distributor.g_queue[1].even_bank[11][7]$_DFFE_PP_/CLK``
top     typ     ``u_sorter.pending[20]$_DFFE_PP_/CLK``
top     fast    ``u_distributor.g_queue[2].even_bank[10][3]$_DFFE_PP_/CLK``
======  ======  ==========================================================

Parasitics
----------

The first comparison took the hand-off's SPEF as it was, the layout flow's
own extraction scaled to the corners, and missed sign-off by far more than
the constraints could explain:

==========================  ========  ==========
Figure (ns)                 Sign-off  Flow SPEF
==========================  ========  ==========
quad func slow setup        +0.9571   +0.8214
quad func fast hold         +0.0628   +0.0421
top func slow setup         +1.4227   +1.3492
top shift slow setup        +1.2274   +1.1839
quad mean arrival, slow     1.8771    1.8473
==========================  ========  ==========

The flow's extraction holds 260.6 pF of wire capacitance in the partition at
slow, against 251.1 pF in sign-off's, and the same 30-cell path of
``u_solver.product_x8[23]`` arrived 0.10 ns later on it. The reference pin
moved with the mean (``u_recount.rank[2]`` at slow). The hand-off stage now
extracts both levels from their routed DEFs with the kit's rule set in
OpenROAD (``scripts/extract_spef.tcl``), as sign-off does, and scales them
with ``scripts/spef_corners.py``. The totals then equal sign-off's to the
last digit (251.07 pF and 201.25 pF at slow). The Liberty views are still
written from the flow's extraction, so ``views/`` is unchanged and equal to
the new build.

Check
-----

``make handoff-sdc-check`` runs ``sta`` on each level, mode and corner with
the hand-off's netlist, SPEF and stand-alone SDC, and nothing of the sign-off
installation. It takes sign-off's figures from
``signoff run signoff/rrf_quad.toml --only timing --out build/signoff/quad_timing``
and the same for ``rrf_top``, both on the release 1.0 layouts (quad_08,
top_08). A mode's worst setup or hold more than 5 ps from sign-off's fails,
and so do constraints that the timer holds (``write_sdc``) other than those
of sign-off's session. The worst slack of each kind (setup, recovery, output
setup, hold, removal, output hold) is compared and listed too.

::

    level  mode   corner  SDC                      setup sign-off  setup hand-off  ps    hold sign-off  hold hand-off  ps    constraints
    quad   func   slow    rrf_quad_func_slow.sdc   +0.9571         +0.9571         -0.0  +0.1115        +0.1115        +0.0  same
    quad   func   fast    rrf_quad_func_fast.sdc   +3.2765         +3.2765         +0.0  +0.0628        +0.0618        -1.0  same
    quad   shift  slow    rrf_quad_shift_slow.sdc  +0.3954         +0.3954         -0.0  +0.1115        +0.1115        +0.0  same
    top    func   slow    rrf_top_func_slow.sdc    +1.4227         +1.4227         +0.0  +0.3277        +0.3277        +0.0  same
    top    shift  slow    rrf_top_shift_slow.sdc   +1.2274         +1.2274         +0.0  +0.3277        +0.3277        +0.0  same
    top    shift  fast    rrf_top_shift_fast.sdc   +4.1423         +4.1423         +0.0  +0.1067        +0.1067        +0.0  same
    PASS hand-off SDC against sign-off: 18 sessions, 0 failures (tolerance 5 ps)

All 18 sessions agree within 1.0 ps, and the constraints as read are the same
in each. One session (top, func, slow) was run once more under ``strace``:
it opened the kit's Liberty, the hand-off's files and Tcl's own library, and
nothing under ``/opt/signoff``. The partition's fast hold reads 1.0 ps lower. The largest gaps of a
single kind are at the top, where output setup reads up to 10.8 ps and the
shift mode's setup up to 12.1 ps better than sign-off, on paths that are not
the mode's worst. The hand-off netlists hold no antenna diodes (401 at the
top, 8 in the partition), which sign-off reads from the DEF, and the warnings
of the SPEF reader name exactly those instances. (Correction: the DEF, the
GDS and those warnings give 396 at the top and 7 in the partition, as
``runs/lvs_netlists.rst`` counts them; the first figures were miscounted.)

Faulty inputs
-------------

``make handoff-sdc-faults`` copies the hand-off with one SDC changed and
times the affected session alone. Each copy must fail with its own message,
and all four did::

    reference from another corner  rrf_quad_func_slow.sdc  exit 1  expected failure yes  quad func slow: constraints as read differ from sign-off's in 406 lines
    output hold budget missing     rrf_quad_func_slow.sdc  exit 1  expected failure yes  quad func slow: constraints as read differ from sign-off's in 168 lines
    procedure sourced              rrf_top_func_fast.sdc   exit 1  expected failure yes  rrf_top_func_fast.sdc: not stand-alone, it holds 'source'
    corner missing                 rrf_top_shift_typ.sdc   exit 1  expected failure yes  top shift typ: expected one of [...] in the hand-off, found none
    4 of 4 faulty hand-offs failed as expected

The pin of the fast corner in the slow file changes none of the worst
slacks, so only the comparison of the constraints catches it.

Not checked
-----------

- The files keep the Tcl of the project's constraints (the mode's ``switch``
  and ``if``), so a timer must read SDC through Tcl. Only OpenSTA read them.
- ``make readback`` was not run on the new hand-off, because this build holds
  no flat timing logs. Its budget reader was run on the new function-mode
  file and gave the same period, uncertainties and derates as before.
- The views are still written from the flow's extraction, which is about 4%
  heavier than the delivered SPEF.
- The whole ``make signoff`` was not run, and neither were the sign-off
  checks other than timing. It now runs ``make handoff-sdc-check`` on the
  folders of its whole sign-off runs, whose timing folders are taken to be
  laid out as those of ``--only timing``; that was not tried.
