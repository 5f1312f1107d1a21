Muscatel-RRF BIST map
=====================

The core holds twelve SRAM macros (RM_IHPSG13_2P_512x32_c2_bm_bist), three in
each of the four ``rrf_quad`` partitions. Each partition's engine tests its
own three at once through their BIST pins, and the top's BIST controller
starts the four engines together and collects one fail bit per macro into
``BIST_FAIL``. This page ties each macro of the routed layout to its bit and
gives the register sequence of a run. The algorithm is described in
*Muscatel-RRF specification*, section Memory BIST.

Macros and fail bits
--------------------

Fail bit 3q + m belongs to partition q (0 ``u_quad_sw``, 1 ``u_quad_se``,
2 ``u_quad_nw``, 3 ``u_quad_ne``) and macro m (0 hit store, 1 even vote bank,
2 odd vote bank). A path below names the partition instance in ``rrf_top``
and then the macro as it is named in the routed partition, where synthesis
has flattened the wrapper instance and its ``u_macro`` into one name. In the
partition alone the path starts after the slash.

===  =======================================  ====================================
Bit  Macro in ``rrf_top``                      Memory
===  =======================================  ====================================
0    ``u_quad_sw/u_hit_ram.u_macro``           hit store
1    ``u_quad_sw/u_vote_even_ram.u_macro``     vote bank, even center columns
2    ``u_quad_sw/u_vote_odd_ram.u_macro``      vote bank, odd center columns
3    ``u_quad_se/u_hit_ram.u_macro``           hit store
4    ``u_quad_se/u_vote_even_ram.u_macro``     vote bank, even center columns
5    ``u_quad_se/u_vote_odd_ram.u_macro``      vote bank, odd center columns
6    ``u_quad_nw/u_hit_ram.u_macro``           hit store
7    ``u_quad_nw/u_vote_even_ram.u_macro``     vote bank, even center columns
8    ``u_quad_nw/u_vote_odd_ram.u_macro``      vote bank, odd center columns
9    ``u_quad_ne/u_hit_ram.u_macro``           hit store
10   ``u_quad_ne/u_vote_even_ram.u_macro``     vote bank, even center columns
11   ``u_quad_ne/u_vote_odd_ram.u_macro``      vote bank, odd center columns
===  =======================================  ====================================

The bit number is also the field bit of ``BIST_FAIL``. A set bit means that
at least one read of that macro, on either port, returned a word other than
the one written.

Registers
---------

All three registers are on the register port described in *Muscatel-RRF
interface*, section Register port.

=======  ===============  ======  =======  ==========================================
Address  Name             Access  Bits     Use
=======  ===============  ======  =======  ==========================================
0x01     ``CONTROL``      W       [0]      write 1 to start a run, ignored while one
                                           is running
0x03     ``STATUS``       R       [0]      run in progress, from the accepted write to
                                           the end of the clearing pass
                                  [1]      run done, cleared by the next start
                                  [2]      at least one ``BIST_FAIL`` bit set
0x04     ``BIST_FAIL``    R       [11:0]   one fail bit per macro, as above, valid
                                           while ``STATUS`` [1] is 1
=======  ===============  ======  =======  ==========================================

Running BIST
------------

A run needs only the register port at the functional clock (8.62 ns), with
``scan_en`` and ``test_mode`` at 0:

1. Write 0x1 to ``CONTROL``.
2. Poll ``STATUS`` until bit 1 reads 1.
3. Read ``BIST_FAIL``. A value of 0 passes all twelve macros.

The hit input need not be stopped first. The core stops taking hits at the
next event boundary and closes every event still inside it with one record
flagged dropped.

With no event in flight a run takes 14,876 cycles (128.2 us at 116 MHz) from
the edge that accepts the write to the edge at which ``reg_ack`` returns the
earliest read of ``STATUS`` with [1] at 1, as *Muscatel-RRF interface*,
section Memory BIST, counts it. Of these, the two March C- passes take
2 x 7,168 = 14,336 cycles and the clearing pass of the vote banks after them
512 cycles. The other 28 cycles go to the steps around them, from the flush
and start to the done flag's way back to ``STATUS`` and the read that returns
it. The limit is 25,000 cycles. An open input event or a half-sent record
event adds the time to finish it. A test program should therefore poll with a
time-out of 25,000 cycles plus its own traffic, not wait a fixed count.

The macro contents are undefined after a run, and the core clears the vote
banks itself. Reset clears ``BIST_FAIL``.

Check against the layout
------------------------

``scripts/bist_map.py`` reads the table above and checks it against the
routed netlists of both levels:

.. code-block:: sh

   python3 scripts/bist_map.py --doc doc/bist_map.rst \
       --quad-netlist build/quad/views/rrf_quad.v \
       --top-netlist build/top/results/ihp-sg13g2/top/eco/6_final.v

It fails unless the table has the twelve bits once each, every path names a
partition instance of ``rrf_top`` and a macro of the partition, and the bit
is wired as stated. For the wiring it traces each engine fail flop back
through logic to the capture flops on the macro outputs, which must all
belong to the one macro of the row. It then follows that fail bit out of the
partition to the controller's capture flop of bit 3q + m.
