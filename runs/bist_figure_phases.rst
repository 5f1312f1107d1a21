BIST figure: STATUS read in both poll phases
============================================

The BIST figure is counted from the edge that accepts the write to
``CONTROL`` to the edge at which ``reg_ack`` returns the earliest read of
``STATUS`` with [1] at 1 (*Muscatel-RRF interface*, section Memory BIST). The
testbench reads ``STATUS`` at every second edge. Read in one phase only, the
first read returning [1] at 1 is accepted either at the earliest edge that
can return it or one edge later, so a one-phase run cannot tell the two
apart. Since commit 38adf1c the bench's BIST test runs the idle BIST twice,
the second time with its first read one edge later, takes the earlier of the
two accepting edges and adds one.

Runs, on the RTL of release 1.4 (unchanged since 5b0f60a), bench of 38adf1c:

``make -f tb/bench.mk bist`` (Verilator)::

    BIST: first read returning done accepted 14876 and 14875 cycles after the write in the two poll phases
    FIGURE bist_cycles 14876
    bist              1.9 s  BENCH PASS

``make -f tools/sim.mk sim-bist`` (the four-state simulator) printed the same
two lines and passed. The other eleven bench tests passed in Verilator with
the same bench.

Faulty inputs, each run once in a scratch copy outside the repository:

* The RTL with ``STATUS`` [1:0] taken through one more register, so that
  busy and done reach a read one edge later. The bench failed with 51 errors,
  among them the figure::

      BIST: first read returning done accepted 14876 and 14877 cycles after the write in the two poll phases
      FIGURE bist_cycles 14877
      BENCH FAIL: [269000130 cycle 31206] BIST: the earliest read returning done returned 14877 cycles after the write, the specification gives 14876

  In the first phase that copy still gives 14,876, the value that the bench
  of release 1.4 read. Its first ``STATUS`` read after the write also fails
  the older check that it shows the run as running.

* The bench with the second run's reads in the same phase as the first (two
  edges later instead of one). It failed with 2 errors::

      BIST: first read returning done accepted 14876 and 14876 cycles after the write in the two poll phases
      BENCH FAIL: [268991510 cycle 31205] BIST: the two poll phases saw done 14876 and 14876 cycles after the write, not one edge apart
      FIGURE bist_cycles 14877
