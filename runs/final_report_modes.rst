final_report_modes: the flow's final report by mode and corner
==============================================================

The finishing step of the stock flow reports timing in one session, on the
flow's own constraints. Read alone, ``rrf_top.sdc`` leaves ``scan_en`` free
and times it at 8.62 ns, so that placement and repair see the shift paths
too, and the flow's last report of the release 1.0 top (top_08) ended on a
path that the chip never runs::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_quad_ne (rising edge-triggered flip-flop clocked by clk)
                                     -0.29   slack (VIOLATED)

The partition's report read +0.49 ns of setup, against sign-off's +0.395 ns,
because it also took the flow's own extraction and one corner's view of the
constraints.

Both levels now end on a stage of their own after the layout, ``quad-report``
and ``top-report``. It extracts the routed DEF as sign-off does
(``scripts/extract_spef.tcl``, the kit's rule set, scaled to the corners) and
runs one OpenROAD session for each mode and corner through
``scripts/level_load.tcl``, which now reads the flow's DEF and SPEF where
they are given. As in sign-off, the parasitics are read before the mode's SDC,
so that the reference register of the port delays is picked on them, and
again after it. ``scripts/final_summary.py`` writes the summary and the worst
paths of every session into ``6_finish.rpt`` and puts the worst slack, TNS
and violation counts into the timing figures of the finishing step's metrics
(``6_report.json``). Nothing of the layout is touched.

The stages ran on the release 1.0 layouts (quad_08, top_08) of a copy of that
build, with the stages before them left as built. Sign-off's figures are from
``signoff run --only timing`` on the same layouts.

======  =====  ======  =============  ===============  ============  ==============
Level   Mode   Corner  Setup, report  Setup, sign-off  Hold, report  Hold, sign-off
======  =====  ======  =============  ===============  ============  ==============
quad    func   slow    +0.9571        +0.9571          +0.1115       +0.1115
quad    func   fast    +3.2765        +3.2765          +0.0628       +0.0628
quad    shift  slow    +0.3954        +0.3954          +0.1115       +0.1115
quad    shift  typ     +1.8231        +1.8231          +0.0808       +0.0808
top     func   slow    +1.4227        +1.4227          +0.3278       +0.3277
top     func   fast    +3.0071        +3.0071          +0.1067       +0.1067
top     shift  slow    +1.2274        +1.2274          +0.3278       +0.3277
top     shift  fast    +4.1423        +4.1423          +0.1067       +0.1067
======  =====  ======  =============  ===============  ============  ==============

The other ten sessions (``bist`` everywhere, and the remaining corners) agree
to the same 0.1 ps. No session shows a negative slack, and the worst figures
are those of sign-off: partition setup +0.395 ns and hold +0.063 ns, top
setup +1.227 ns and hold +0.107 ns.

A report stage is no check and does not fail on a negative slack; it fails
when a session or the extraction does not finish, or when a summary line
cannot be read. The summary marks a negative slack as VIOLATED.

Not checked
-----------

- The stages ran with the earlier stages held as built (``make -o``), so the
  run did not go through a whole ``make quad`` or ``make top``.
- The finishing step's other metrics (the maximum frequency among them)
  still come from its own session on the flow's constraints.
- If the finishing step runs again and gives the same layout, the report
  stage does not run again, and the stock ``6_finish.rpt`` is back. Removing
  ``build/<level>/keys/report.done`` redoes it.
