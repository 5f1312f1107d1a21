# Proofs and fault runs of the control survivors, from the project root:
#   make -f tests/proofs/control/proofs.mk          every proof
#   make -f tests/proofs/control/proofs.mk bad      observable mutants on the same miters, each must fail
#   make -f tests/proofs/control/proofs.mk faults   core BIST runs with a stuck macro bit, in Verilator

PROOF_DIR ?= build/proofs/control
BAD := bad_bist_enable_reset bad_flush_missing bad_settle_short bad_bist_enable_idle bad_vote_done_high \
  bad_quiet_never bad_quiet_kept bad_quiet_flush bad_quiet_engine_run bad_quiet_generator_idle \
  bad_quiet_solver_free bad_quiet_sweep_idle bad_quiet_accum_clear bad_quiet_accum_free bad_quiet_cleared_idle \
  bad_cleared_masked_early bad_cleared_merged_early bad_accept_masked_early bad_accept_merged_early \
  bad_hit_quiet_flush

.PHONY: all bad faults

all:
	tests/proofs/control/run.sh $(PROOF_DIR)

# a counterexample for each, not a time-out
bad:
	mkdir -p $(PROOF_DIR)
	tests/proofs/control/run.sh $(PROOF_DIR) $(BAD) > $(PROOF_DIR)/bad.txt; cat $(PROOF_DIR)/bad.txt
	test $$(grep -c '^FAILED   ' $(PROOF_DIR)/bad.txt) -eq $(words $(BAD))

faults:
	tests/proofs/control/faults.sh $(PROOF_DIR)/faults
