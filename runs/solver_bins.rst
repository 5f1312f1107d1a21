Solver bins against the model's exact bins
==========================================

``make solver-bins`` (``tools/sim.mk``) writes one million random triplets
within 2 x 2 blocks of cells of the local grid (``model/solver_bins.py``,
seed 1), runs the circle solver alone in the four-state simulator at
``RECIP_BITS`` 10, 12 and 14 (``tests/solver_bins/solver_bins_tb.sv``, one
triplet a cycle, the vote delay of 11 edges measured first), and compares
each vote with the reference model's exact ``solve``. A difference that the
solver's rounding cannot give (specification, Fixed-point formats), a line
that does not parse or a missing vote fails the run. The solver is that of
release 1.4 (unchanged since 425c208), the scripts those of commit bd4365d.
The three simulations took about a second each and the comparison
15 seconds.

Excerpt of ``build/solver_bins/compare.txt``::

    build/solver_bins/votes_10.txt: 998330 of 1000000 equal (99.8330%), 1670 differ; the model votes for 691482
      moved one bin over: 1583; lost at the solver: 68; gained at the solver: 19
          1465  both vote, radius +1
            59  both vote, center y +1
            48  both vote, center x +1
            46  exact votes, solver drops (exact at radius bin 0)
            13  exact votes, solver drops (exact at radius bin 15)
            10  exact drops, solver votes (solver at center y bin 0)
             8  both vote, radius -1
             8  exact drops, solver votes (solver at center x bin 0)
             3  exact votes, solver drops (exact at center x bin 0 and radius bin 0)
             3  exact votes, solver drops (exact at center y bin 0 and radius bin 0)
             2  both vote, center y +1, radius +1
             1  both vote, center x +1, radius +1
             1  exact drops, solver votes (solver at center x bin 0 and center y bin 0)
             1  exact votes, solver drops (exact at center x bin 15 and center y bin 0 and radius bin 0)
             1  exact votes, solver drops (exact at center y bin 0 and radius bin 15)
             1  exact votes, solver drops (exact at center y bin 15 and radius bin 0)
    PASS build/solver_bins/votes_10.txt: every difference is one the specification allows

    build/solver_bins/votes_12.txt: 999752 of 1000000 equal (99.9752%), 248 differ; the model votes for 691482
      moved one bin over: 248; lost at the solver: 0; gained at the solver: 0
           229  both vote, radius +1
            19  both vote, radius -1

    build/solver_bins/votes_14.txt: 999994 of 1000000 equal (99.9994%), 6 differ; the model votes for 691482
      moved one bin over: 6; lost at the solver: 0; gained at the solver: 0
             6  both vote, radius -1

At 10 bits, then, 1,583 of the model's 691,482 votes (one in 437) move one
bin over, and 87 triplets (one in 11,494) are kept or dropped against exact
arithmetic, all in the edge bins: 68 votes lost, 54 at radius bin 0 (two of
them also at center bin 15) and 14 at radius bin 15, and 19 gained, all at
center bin 0. Per vote of the model the 87 are one in 7,948.

The comparison on faulty copies of the 10-bit vote file, each of which must
fail::

    center_x_lower       line 1: fails as it must
    center_y_two_higher  line 1: fails as it must
    lost_inside          line 1: fails as it must
    gained_inside        line 3: fails as it must
    unparsed             line 1: fails as it must
    short                line 1000000: fails as it must
    PASS all 6 faulty vote files fail the comparison
