mutant_draws: the bench against five mutant draws at both levels
================================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from each expression's text, and a seed picks the draw. The
bench must catch 26 and 14 of them. Release 1.2's bench passed sign-off's own
draw at both levels, but the top's draw with seed 2 caught only 23 of 30. We
therefore ran the check at both levels with sign-off's own draw and with the
seeds 1, 2, 3 and 4, and answered every survivor by a test at the ports, a
proof that it changes no output, or a stated reason. Seed 1 is not sign-off's
own draw, which has no seed, so it was kept as a fifth draw. The draws are
made by ``make -k mutant-draws`` (``MUTANT_SEEDS`` gives the seeds, ``own``
being sign-off's own draw). No RTL, sign-off setting, limit or existing check
changed.

The check cannot run alone under ``--release``, which runs every check, so
the seeded draws ran with ``--only mutants``. Their bars are the release's, as
no extra bench is configured, and sign-off's own draw also ran inside both
release runs.

What changed in the bench
-------------------------

The bench's twelfth run, ``directed``, calls one group of tasks for each group
of units, and the partition's bench now runs it as well. Each group's record
gives its events, their expected values and the first failing line of every
mutant that they catch:

===============  ==========================================  ==================================
Group            Units                                       Record
===============  ==========================================  ==================================
control          BIST engine and controller, flush and        ``runs/mutant_survivors_control.rst``
                 reset control, clock gates, reset
                 synchronizer, SRAM wrapper
cluster          cluster finder, the partition's input        ``runs/mutant_survivors_cluster.rst``
                 queue and candidate register
recount          recount and ring fit                         ``runs/mutant_survivors_recount.rst``
top              distributor, sorter, register port, hit      ``runs/mutant_survivors_top.rst``
                 store, triplet generator, solver, vote
                 accumulator
===============  ==========================================  ==================================

The events take their expected records from the reference model through
generator scripts committed beside them, and pin cycle counts where the
specification leaves them open (measured on the design, and the same with
random start states). The bench's twelve runs take about 9 seconds in
Verilator, against sign-off's 40.

The proofs run with ``make mutant-proofs`` (``tests/proofs/GROUP/run.sh``).
Each compares the RTL with a copy that carries the one mutant, with Yosys and
ABC's ``dprove`` or with sby, and a proof that is not decided within its
limit fails the script. Proofs that stayed undecided are left out of the
default set and run by name, and their survivors stay open. A proof "at the
top" shows that no output of the top changes where the partition's ports do
change, under partition inputs that the top never gives. Such a mutant stays
a survivor of the partition's draw, since sign-off proves at the partition.
The control group also runs the core's BIST with a stuck bit or a stuck mask
bit in one macro at a time (``tests/proofs/control/faults.sh``), which catches
three BIST survivors that fault-free macros hide. It is not part of sign-off's
bench, so it moves no figure.

Figures
-------

The caught counts of each draw, on release 1.2's bench (the partition's bench
already running every run of the top's, the directed run with its groups
still empty) and on release 1.3's, from the clean-clone release run at
bed0fbe (``runs/release_1_3.rst``). Sign-off replaces a mutant that it proves
equivalent, or sets aside by its own rule, by another, so each count is of 30
and 20.

=========  =======  ==============  ==============  ==============  ==============  ========
Level      Draw     1.2, all        1.2, control    1.3, all        1.3, control    Bars
=========  =======  ==============  ==============  ==============  ==============  ========
partition  own      29              17              29              17              met
partition  seed 1   25              17              27              18              met
partition  seed 2   26              18              27              20              met
partition  seed 3   28              17              29              18              met
partition  seed 4   27              15              27              16              met
top        own      28              17              28              17              met
top        seed 1   25              16              27              17              met
top        seed 2   23              17              27              19              met
top        seed 3   24              16              27              17              met
top        seed 4   23              16              27              18              met
=========  =======  ==============  ==============  ==============  ==============  ========

Every draw meets both bars at both levels. Proofs move no count, since
sign-off proves only what it can within its own limit, and neither do the
fault runs. Every survivor of the release run's draws is a survivor of the
same draw on release 1.2's bench, so the table below holds them all. An
earlier run on an earlier state of release 1.3's bench (at 7a399ed) gave 19
for the partition's seed 3 control count, where this run gives 18 with
mutants 102 and 106 surviving, both answered by proofs. The survivor lists
of that run were not kept, so the cause of the difference was not found.

Survivors
---------

Every survivor of the draws on release 1.2's bench (the partition already
running the directed run with its groups still empty), with its answer. "test"
is a check of the bench that now fails with the mutant on, "proof" a proof in
``tests/proofs``, "listed" a stated reason, and "open" a survivor without an
answer. The change is the draw's own text, shortened.

=====  ====  ===  ========================  ============================================  ========  ====================================
Level  Draw  No.  Module and line           Change                                        Group     Answer
=====  ====  ===  ========================  ============================================  ========  ====================================
quad   own   10   rrf_clock_gate:9          vote_clock_on stuck at 1 at pin GATE of       control   listed, redundant (clocks idle
                                            u_cell                                                  logic); proof undecided
quad   own   91   rrf_quad:114              'bist_state == BIST_IDLE' stuck at 1          control   proof at the top, in two steps
                                                                                                    (watch and merged miter)
quad   own   98   rrf_quad:662              vote_done is never reset                      control   proof at the top
quad   own   100  rrf_recount:193           cluster_done stuck at 1 as the condition of   recount   proof
                                            'if (cluster_done) begin'
quad   1     0    rrf_circle_solver:392     '~sticky_y9' inverted                         top       test, directed
quad   1     4    rrf_quad:662              vote_done is never reset                      control   proof at the top
quad   1     6    rrf_recount:641           recount[36] stuck at 0 in 'if (4'(c) <        recount   test, directed
                                            stored && 4'(rank[c]) == next_index) begin'
quad   1     17   rrf_triplet_gen:559       current_active stuck at 1 as the condition    top       proof in three steps
                                            of 'if (k_more) begin'
quad   1     25   rrf_triplet_gen:519       'head_landing && tag2_first[p]' stuck at 0    top       proof in two steps (counts held,
                                            as the condition of 'head_hits[p] =                     then the generator)
                                            {ram_b_rdata[9:7], ram_b_rdata[2:0]};'
quad   1     95   rrf_quad_bist:179         the case match for 'CLOSE: begin' inverted    control   test, directed
quad   1     102  rrf_recount:327           bit 0 of 'bin_fields[stored[2:0]] <=          recount   proof at the top (the sorter never
                                            {cand_center_x_bin, cand_center_y_bin,                  reads the radius bin)
                                            cand_radius_bin}' stuck at 1 as the
                                            condition of 'bin_fields[stored[2:0]] <=
                                            {cand_center_x_bin, cand_center_y_bin,
                                            cand_radius_bin}'
quad   1     103  rrf_quad:564              the case match for 'if (bist_start_port)      control   proof at the top
                                            begin' stuck at 1
quad   2     5    rrf_recount:504           bit 4 of a constant inverted in 'gap[k] <=    recount   proof
                                            9'd255;'
quad   2     8    rrf_sram_2p512x32:48      a_men stuck at 1 at pin A_MEN of u_macro      control   listed, a write in the flush cycle
                                                                                                    that BIST overwrites; proof
                                                                                                    undecided
quad   2     9    rrf_reset_sync:12         stages[0] stuck at 1                          control   test, directed
quad   2     29   rrf_cluster:77            flush stuck at 0 as the condition of 'end     cluster   proof
                                            else if (flush) begin'
quad   2     91   rrf_quad_bist:162         swapped stuck at 0 as the condition of 'if    control   test, bist and directed
                                            (swapped) begin'
quad   2     102  rrf_recount:535           ring_count[37] stuck at 0 in 'ring_count[i]   recount   test, directed
                                            <= ring_count[i] + 8'd1;'
quad   3     3    rrf_triplet_gen:85        read_counts[158] stuck at 0 in '|n_se'        top       test, directed
quad   3     18   rrf_triplet_gen:49        bit 2 of a constant inverted in '5'(p) <      top       proof
                                            bound'
quad   3     102  rrf_quad:598              bit 2 of a constant inverted in 'end else if  control   proof
                                            (!engine_active) begin'
quad   3     106  rrf_quad:564              the case match for 'if (bist_start_port)      control   proof at the top
                                            begin' stuck at 0
quad   3     108  rrf_quad:662              vote_done stuck at 1                          control   test, directed
quad   4     7    rrf_quad_bist:142         'wait_count == 2'd0' inverted in 'if          control   proof
                                            (wait_count == 2'd0) begin'
quad   4     15   rrf_triplet_gen:540       right_mask[16] stuck at 1 in 'if (swap)       top       proof
                                            begin'
quad   4     28   rrf_circle_solver:359     sticky_y9 stuck at 1                          top       proof in two steps
quad   4     91   rrf_quad:597              'bist_wait != 3'd0' inverted as the           control   proof in seven parts
                                            condition of 'bist_wait <= bist_wait -
                                            3'd1;'
quad   4     97   rrf_vote_accum:92         bit 0 of a constant inverted in 'end else if  top       proof with the macro model
                                            (flush) begin'
quad   4     98   rrf_vote_accum:87         wait_stage_valid is never reset               top       proof, reset at clock edges
quad   4     100  rrf_quad:564              the case match for 'if (bist_start_port)      control   proof at the top
                                            begin' stuck at 1
quad   4     107  rrf_recount:609           bit 5 of 'recount[fit_candidate] <=           recount   test, directed
                                            best_count' stuck at 1 as the condition of
                                            'recount[fit_candidate] <= best_count'
top    own   17   rrf_triplet_gen:275       se fetch_active stuck at 0 in                 top       proof, k-induction with the slot
                                            '!fetch_active'                                         ring's invariants
top    own   32   rrf_recount:345           'state == SETUP && step == 4'd0' inverted as  recount   proof, k-induction
                                            the condition of 'if (state == SETUP && step
                                            == 4'd0) begin'
top    own   91   rrf_vote_accum:136        nw port_b_even stuck at 1                     top       proof with the macro model, in two
                                                                                                    steps (watch and merged miter)
top    own   92   rrf_cluster:519           the case match for 'if (start) begin' stuck   cluster   proof
                                            at 1
top    own   106  rrf_recount:400           ne tag2_valid stuck at 1 as the condition of  recount   proof in three steps (two watches
                                            'if (tag2_valid) begin'                                 and merged miter)
top    1     3    rrf_recount:620           nw stored[2] stuck at 0 in '4'(d) < stored'   recount   test, directed
top    1     8    rrf_quad:669              '(bist_state == BIST_IDLE) &                  control   proof, in two steps (watch and
                                            ~bist_start_port' stuck at 1                            merged miter)
top    1     15   rrf_top:114               hold stuck at 0 in 'hold & drained'           top       proof, partition offer window and
                                                                                                    merged miter
top    1     25   rrf_triplet_gen:414       'tag2_valid && tag2_slot == SLOT_BITS'(s)'    top       proof
                                            stuck at 0 in 'tag2_valid && tag2_slot ==
                                            SLOT_BITS'(s) && tag2_second[p]'
top    1     27   rrf_triplet_gen:87        '|n_e' inverted                               top       test, directed
top    1     98   rrf_recount:354           'state == SETUP && step == 4'd1' inverted as  recount   proof, k-induction
                                            the condition of 'for (int d = 0; d < 3;
                                            d++) begin'
top    1     99   rrf_recount:345           'state == SETUP && step == 4'd0' inverted as  recount   proof, k-induction
                                            the condition of 'if (state == SETUP && step
                                            == 4'd0) begin'
top    1     106  rrf_recount:494           'size_v >= 7'(FAR_DISTANCE)' stuck at 0       recount   test, directed
top    1     109  rrf_quad_bist:185         the case match for 'FINISH: begin' stuck at   control   fault runs (outside the bench)
                                            0
top    2     0    rrf_recount:620           '4'(d) < stored' inverted                     recount   test, directed
top    2     1    rrf_cluster:216           sw best[37] inverted in '12'(profile_sum) +   cluster   test, directed
                                            {2'b00, best[bank].below, 2'b00}'
top    2     3    rrf_sorter:245            'a.quad != b.quad' stuck at 0                 top       test, directed
top    2     18   rrf_recount:659           'state == SEND' stuck at 1 in 'state == SEND  recount   proof
                                            && beat_taken'
top    2     20   rrf_sorter:139            bit 3 of 'candidates[q][list_length[q][2:0]]  top       proof
                                            <= capture[q][39:0]' stuck at 0 in
                                            'candidates[q][list_length[q][2:0]] <=
                                            capture[q][39:0]'
top    2     29   rrf_quad_bist:160         the value after 'if (last_element) begin'     control   fault runs (outside the bench)
                                            inverted
top    2     30   rrf_cluster:389           ne right_sum[8] stuck at 0 in 'right_sum <    cluster   test, directed
                                            left_sum'
top    2     93   rrf_quad:564              the case match for 'if (bist_start_port)      control   proof
                                            begin' stuck at 1 in 'if (bist_start_port)
                                            begin'
top    2     98   rrf_cluster:468           nw ready_valid stuck at 0 in 'ready_valid &   cluster   test, directed
                                            ~ahead[index]'
top    2     106  rrf_recount:156           'tag0_valid | tag1_valid | tag2_valid |       recount   test, directed
                                            near_valid | second_valid' stuck at 0
top    3     0    rrf_quad_bist:104         nw write_phase inverted in '~write_phase'     control   fault runs (outside the bench),
                                                                                                    coupling fault
top    3     1    rrf_quad:125              bit 0 of '3'(queue_next) + 3'(in_ready)'      cluster   test, directed
                                            inverted in '3'(queue_next) + 3'(in_ready)
                                            <= 3'(QUEUE_DEPTH - 1)'
top    3     2    rrf_recount:505           bit 0 of a constant inverted in               recount   proof
                                            '$signed(gap_full[k]) < -13'sd256'
top    3     14   rrf_clock_gate:9          ne clk inverted at pin CLK of ne u_cell       control   fault runs (outside the bench),
                                                                                                    coupling fault
top    3     20   rrf_triplet_gen:368       'tag1_position + 5'd1 == 5'(p)' inverted in   top       test, directed
                                            'tag1_two & (tag1_position + 5'd1 == 5'(p))'
top    3     28   rrf_quad:653              se cand_data[32] stuck at 0                   cluster   test, directed
top    3     90   rrf_vote_accum:179        se last_write_valid is never reset            top       proof, reset at clock edges
top    3     99   rrf_triplet_gen:412       'tag2_valid && tag2_slot == SLOT_BITS'(s) &&  top       proof
                                            tag2_first[p]' stuck at 0 as the condition
                                            of 'slot_hits[s][p] <= {ram_b_rdata[9:7],
                                            ram_b_rdata[2:0]};'
top    3     102  rrf_cluster:519           the case match for 'if (start) begin' stuck   cluster   proof
                                            at 1 as the condition of 'if (start) begin'
top    3     103  rrf_cluster:187           'lane == 2'd3' stuck at 0                     cluster   test, directed
top    4     6    rrf_quad_bist:115         nw element is never reset                     control   proof
top    4     9    rrf_regs:144              vote_done_q[2] stuck at 1                     top       test, directed
top    4     15   rrf_top:114               hold stuck at 0 in 'hold & drained'           top       proof, as seed 1 mutant 15
top    4     20   rrf_cluster:197           se g_bank[0].counts[6] stuck at 1 in 'end     cluster   test, directed
                                            else if (best_pending[bank]) begin'
top    4     25   rrf_sorter:127            hold inverted in 'flushed <= 1'b0;'           top       proof, partition offer window and
                                                                                                    merged miter
top    4     30   rrf_cluster:488           ne slot[124] stuck at 0 in 'slot[index] <=    cluster   test, directed
                                            slot[(index + SLOTS - 1) % SLOTS];'
top    4     31   rrf_triplet_gen:85        '|n_sw' stuck at 0                            top       test, directed
top    4     97   rrf_recount:325           bit 6 of 'center_v[stored[2:0]] <=            recount   test, directed
                                            cand_center_v' stuck at 0 as the condition
                                            of 'center_v[stored[2:0]] <= cand_center_v'
top    4     98   rrf_quad_bist:179         the case match for 'CLOSE: begin' inverted    control   fault runs (outside the bench)
top    4     105  rrf_triplet_gen:559       se current_active stuck at 1 as the           top       proof in three steps, as partition
                                            condition of 'if (k_more) begin'                        seed 1 mutant 17
top    4     108  rrf_recount:570           nw third_over_first stuck at 0                recount   test, directed
=====  ====  ===  ========================  ============================================  ========  ====================================

What stays open
---------------

Of the 76 survivors, 28 are caught by a test, 41 are proved to change no
output (7 of them only at the top, as the partition's ports do change), 5 are
caught by BIST runs with a faulty macro outside sign-off's bench, and 2 are
listed with a reason. None stays open.

The last two to be proved were top own mutants 17 and 106. The proof of
mutant 17 (``!fetch_active`` lost in the generator's ``done``) had been left
to PDR, which took 416 to 491 s of its 600 s limit and then ran out of it.
It is now a k-induction with the invariants of the prefetch slots, which
decides in seconds. Mutant 106 (``near_hit1`` loaded in every cycle) was
proved by a merged miter under a mask whose watch stayed undecided, because
the kept cluster finder put the first walk hundreds of cycles deep. A third
step now proves on the partition that the cluster finder's done comes only
in the back-end phase, the watch cuts the cluster finder out under that
fact, and both watches decide by k-induction in seconds.

- Listed: partition own mutant 10 (the vote gate always on, which clocks
  idle logic) and partition seed 2 mutant 8 (an extra hit write in the flush
  cycle, which the BIST's first element overwrites before any read). Their
  proofs stay undecided, and for mutant 8 a reset right after the flush ends
  the run before the BIST reaches the word, so a proof also needs the
  generator and recount never to read a stale word after a reset.

Most proofs take reset at the clock edges, and several are split into steps
whose link was argued from the RTL and not checked by a tool. The group
records give each proof's steps, assumptions, times and bad cases.

The proofs were run by group as each was written, mostly with only the
changed cases and with other runs on the machine. The last run of ``make
mutant-proofs`` over every group, on 0d063f6 with the solver window at three
cases at a time (``PROOF_JOBS=3``), proved all 63 proofs of the default sets
and passed the BIST fault runs, and the target exited with 0 in 46 min 20 s.
The group records list its lines. The solver window of partition seed 1
mutant 17 took 585 s of its 600 s limit there, the slowest proof of the run
and the one nearest its limit.
