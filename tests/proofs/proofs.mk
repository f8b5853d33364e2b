# ----------------------------------------------------------------------
# proofs.mk
# Formal proofs of lane survivors 93, 94 and 95
# ----------------------------------------------------------------------

# The .sby files read the planted copies from this folder, so it is fixed.
PROOFS_BUILD := build/proofs
PROOFS_RUN    = $(PYTHON) tests/proofs/run_proof.py --build $(PROOFS_BUILD)

PROOFS_MUTANTS := $(addprefix $(PROOFS_BUILD)/, \
  chirp_generator_index_valid_reset.sv chirp_generator_index_valid_step.sv \
  load_pass_valid_odd_reset.sv load_pass_valid_odd_stage.sv \
  product_pass_high_enable.sv product_pass_high_wrong_half.sv \
  complex_multiplier_result_feedback.sv)

MULTIPLIER_RTL := rtl/lane/lane_pkg.sv rtl/lane/path_multipliers.sv rtl/lane/complex_multiplier.sv \
                  rtl/lane/carry_save_tree.sv

# proof file:task, survivor by survivor
PROOF_RUNS := consume_in_reset:prove index_valid_reset:reset index_valid_reset:hold \
              valid_odd_reset:reset valid_odd_reset:hold \
              multiplier_operands:product multiplier_operands:load multiplier_operands:post \
              multiplier_operands:load_post high_hold_enable:prove

# proof file:task:expected verdict. A two-cycle reset clears index_valid
# as well, so its window run must pass; every other run is a bad input.
FAULT_RUNS := index_valid_reset:window_two:pass \
              index_valid_reset:window_one:fail=index_valid_equal \
              index_valid_reset:free_consume:fail=index_valid_equal \
              index_valid_reset:functional:fail=index_valid_equal \
              consume_in_reset:first_cycle:fail=consume_low \
              valid_odd_reset:window_two:fail=valid_odd_equal \
              valid_odd_reset:exact:fail=odd_low_equal \
              valid_odd_reset:functional:fail=valid_odd_equal \
              multiplier_operands:unshared:fail=first_operands_equal \
              high_hold_enable:wrong_half:fail=written_equal

.PHONY: survivor-proofs survivor-proofs-faults

# ----------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------

$(PROOFS_BUILD)/chirp_generator_%.sv: rtl/lane/chirp_generator.sv tests/proofs/mutate.py
	$(PYTHON) tests/proofs/mutate.py $* $< $@

$(PROOFS_BUILD)/load_pass_%.sv: rtl/lane/load_pass.sv tests/proofs/mutate.py
	$(PYTHON) tests/proofs/mutate.py $* $< $@

$(PROOFS_BUILD)/product_pass_%.sv: rtl/lane/product_pass.sv tests/proofs/mutate.py
	$(PYTHON) tests/proofs/mutate.py $* $< $@

$(PROOFS_BUILD)/complex_multiplier_%.sv: rtl/lane/complex_multiplier.sv tests/proofs/mutate.py
	$(PYTHON) tests/proofs/mutate.py $* $< $@

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

# Every run goes on after a failure, so that one pass reports them all.
survivor-proofs: $(PROOFS_MUTANTS)
	@status=0; \
	$(PYTHON) tests/proofs/flop_cover.py chirp_generator tests/proofs/index_valid_reset.sv $(PROOFS_BUILD)/cover \
	  rtl/lane/lane_pkg.sv rtl/lane/chirp_generator.sv || status=1; \
	$(PYTHON) tests/proofs/flop_cover.py load_pass tests/proofs/valid_odd_reset.sv $(PROOFS_BUILD)/cover \
	  rtl/lane/lane_pkg.sv rtl/lane/load_pass.sv || status=1; \
	$(PYTHON) tests/proofs/multiplier_stages.py $(PROOFS_BUILD)/stages $(MULTIPLIER_RTL) || status=1; \
	for run in $(PROOF_RUNS); do \
	  IFS=: read -r proof task <<< "$$run"; \
	  $(PROOFS_RUN) tests/proofs/$$proof.sby $$task || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-proofs: PASS, every proof of survivors 93, 94 and 95 holds"; \
	else echo "survivor-proofs: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each check passes only if its run ends as expected: a counterexample
# on the named assertion, or for the two-cycle window a proof. A run
# without an answer counts as missed.
survivor-proofs-faults: $(PROOFS_MUTANTS)
	@status=0; \
	sed 's/ && `SAME(partial)//' tests/proofs/index_valid_reset.sv > $(PROOFS_BUILD)/index_valid_reset_short.sv; \
	if $(PYTHON) tests/proofs/flop_cover.py chirp_generator $(PROOFS_BUILD)/index_valid_reset_short.sv \
	     $(PROOFS_BUILD)/cover rtl/lane/lane_pkg.sv rtl/lane/chirp_generator.sv | grep -q "FAIL .*partial"; \
	then echo "FAULT flop_cover: caught, partial left out"; \
	else echo "FAULT flop_cover: MISSED a register left out"; status=1; fi; \
	if $(PYTHON) tests/proofs/multiplier_stages.py $(PROOFS_BUILD)/stages_fault rtl/lane/lane_pkg.sv \
	     rtl/lane/path_multipliers.sv $(PROOFS_BUILD)/complex_multiplier_result_feedback.sv \
	     rtl/lane/carry_save_tree.sv | grep -q "FAIL u_first.p_re is formed from u_first.p_re"; \
	then echo "FAULT multiplier_stages: caught, a result fed back"; \
	else echo "FAULT multiplier_stages: MISSED a result fed back"; status=1; fi; \
	for run in $(FAULT_RUNS); do \
	  IFS=: read -r proof task expect <<< "$$run"; \
	  $(PROOFS_RUN) tests/proofs/$$proof.sby $$task --expect $$expect || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-proofs-faults: PASS, every bad input ends as expected"; \
	else echo "survivor-proofs-faults: FAIL"; fi; \
	exit $$status
