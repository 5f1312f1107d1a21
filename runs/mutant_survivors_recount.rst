Mutant survivors in the recount
===============================

The recount (``rrf_recount``) fits each candidate by a hill climb over the
kept hits and sends the candidates in descending count. Its survivors in the
partition draws (own, seeds 1 to 4) and the top draws (own, seed 1) were
answered with directed events checked against the reference model, or with
equivalence proofs of the module's outputs. The top draws of seeds 2 to 4 were
not finished in time and are not covered here.

=========  =====  ===  ==========================================  ==================================================
Level      Draw   No.  Change                                      Answer
=========  =====  ===  ==========================================  ==================================================
partition  seed1  6    rrf_recount.sv:641, count bit 4 of the      test: directed, FIFTH_COUNT, "count 3 in (99, 76)
                       fifth candidate's beat stuck at 0           r 8 count 3, the kept hits give 19"
partition  seed1  102  rrf_recount.sv:327, radius bin bit 1 of     open: changes only ``cand_data`` radius_bin, which
                       the first candidate written on every store  the top never reads (specification, Cluster)
partition  seed2  5    rrf_recount.sv:504, gap 0 saturates at 239  proof: "Networks are equivalent", 28.2 s
partition  seed2  102  rrf_recount.sv:535, ring counter 4 bit 5    test: directed, WEST_STEP, "2 records differ from
                       cleared on a hit off its ring               the reference model's 2"
partition  seed4  107  rrf_recount.sv:609, recount bit 5 of the    test: directed, EIGHT_CANDIDATES, "count 41 in
                       sixth candidate written on every fit end    (108, 91) r 5 count 41, the kept hits give 9"
partition  own    100  rrf_recount.sv:193, fit_candidate cleared   proof: "Networks are equivalent", 11.4 s
                       in every cycle of COLLECT
top        seed1  3    rrf_recount.sv:620, rank of candidate 4     open: the directed events give seven candidates in
                       ignores candidate 6 with seven stored       the north-west partition, but candidate 4's record
                                                                   is not among the eight sent
top        seed1  98   rrf_recount.sv:354, radius_ok loaded        open: proof undecided after 161.9 s
                       outside SETUP step 1
top        seed1  99   rrf_recount.sv:345, walk_u loaded outside   open: proof undecided after 161.0 s
                       SETUP step 0
top        seed1  106  rrf_recount.sv:494, v far test stuck at 0   test: directed, FAR_CORNERS, "count 16 in (120, 6)
                                                                   r 9 count 16, the kept hits give 14"
top        own    32   rrf_recount.sv:345, walk_v loaded outside   open: proof undecided after 168.8 s
                       SETUP step 0
top        own    106  rrf_recount.sv:400, near_hit1 loaded in     open: the read capture holds the word, so no test
                       every cycle                                 at the ports sees it; not proved
=========  =====  ===  ==========================================  ==================================================

The directed events are fixed hits found with the reference model, and their
expected records are the model's (tests/proofs/recount/directed_events.py
writes them into tb/directed_recount.svh). They are taken at a random
``ring_ready``, so the bench's port check (a record held stable while
``ring_valid`` is 1 and ``ring_ready`` 0, as the interface's Ring output
section requires, and ``ring_valid`` never dropped before the record is
taken) runs on every record. Each failing line above is from the draw's
bench built with this branch's testbench and run with the mutant on; every
run passes with no mutant on.

The proofs (tests/proofs/recount/run.sh BUILD_DIR) compare the original
module with the mutant, every output in every cycle, from a start of zeros
with every input free, with ABC's ``dprove``. Cases 98, 99 and 32 are
undecided, so run.sh exits with 1; its bad mode was not run.

``make bench`` passes on this branch (directed run 0.5 s, all twelve runs
7.4 s).
