# Proofs for the sign-off mutants that no test can reveal (tests/proofs/README.rst)

PROOFS_DIR := $(BUILD)/proofs
PROOF_MAX_STEPS := 40
PROOF_SAT_TIMEOUT := 600
proof_timed = /usr/bin/time -q -f "$(1) %e s %M kB" -a -o $(PROOFS_DIR)/$(2)/runtimes.txt timeout 900

.PHONY: mutant-proofs mutant-proofs-selftest

# Mutant 18 over every stage7_re value, mutant 93 by temporal induction
mutant-proofs:
	rm -rf $(PROOFS_DIR)/proved && mkdir -p $(PROOFS_DIR)/proved
	STUCK_BIT=1 RTL_FILES="$(RTL_FILES)" $(call proof_timed,clamp_compare_bit1,proved) \
	  yosys -c tests/proofs/clamp_compare.tcl -l $(PROOFS_DIR)/proved/clamp_compare_bit1.log > /dev/null
	grep -qx 'Add input constant 0 at clamp_compare_mutant\.\$$[0-9]*\.A\[1\]\.' $(PROOFS_DIR)/proved/clamp_compare_bit1.log
	grep -qx 'SAT proof finished - no model found: SUCCESS!' $(PROOFS_DIR)/proved/clamp_compare_bit1.log
	@echo "mutant 18 proved, stage7_re > 13'sd511 is unchanged for all 8192 values with bit 1 at 0"
	MUTATION=stuck1 MAX_STEPS=$(PROOF_MAX_STEPS) SAT_TIMEOUT=$(PROOF_SAT_TIMEOUT) RTL_FILES="$(RTL_FILES)" \
	  TRACE=$(PROOFS_DIR)/proved/below_bound_stuck1.vcd $(call proof_timed,below_bound_stuck1,proved) \
	  yosys -c tests/proofs/below_bound.tcl -l $(PROOFS_DIR)/proved/below_bound_stuck1.log > /dev/null
	grep -qx 'Add input constant 1 at below_bound_check\.\$$procmux\$$[0-9]*\.S\[0\]\.' $(PROOFS_DIR)/proved/below_bound_stuck1.log
	grep -qx 'Induction step proven: SUCCESS!' $(PROOFS_DIR)/proved/below_bound_stuck1.log
	@echo "mutant 93 proved, below_bound agrees with the mutant's in phases 0 to 5 of every solving slot"
	cat $(PROOFS_DIR)/proved/runtimes.txt

# Each proof must fail with a counterexample on a mutant that a test can reveal
mutant-proofs-selftest:
	rm -rf $(PROOFS_DIR)/selftest && mkdir -p $(PROOFS_DIR)/selftest
	! STUCK_BIT=9 RTL_FILES="$(RTL_FILES)" $(call proof_timed,clamp_compare_bit9,selftest) \
	  yosys -c tests/proofs/clamp_compare.tcl -l $(PROOFS_DIR)/selftest/clamp_compare_bit9.log > /dev/null
	grep -qx 'SAT proof finished - model found: FAIL!' $(PROOFS_DIR)/selftest/clamp_compare_bit9.log
	grep -E '^ +\\in_' $(PROOFS_DIR)/selftest/clamp_compare_bit9.log
	for mutation in stuck0 phase6; do \
	  log=$(PROOFS_DIR)/selftest/below_bound_$$mutation.log; \
	  ! MUTATION=$$mutation MAX_STEPS=$(PROOF_MAX_STEPS) SAT_TIMEOUT=$(PROOF_SAT_TIMEOUT) RTL_FILES="$(RTL_FILES)" \
	    TRACE=$(PROOFS_DIR)/selftest/below_bound_$$mutation.vcd $(call proof_timed,below_bound_$$mutation,selftest) \
	    yosys -c tests/proofs/below_bound.tcl -l $$log > /dev/null || exit 1; \
	  grep -qx 'SAT temporal induction proof finished - model found for base case: FAIL!' $$log || exit 1; \
	  step=$$(sed -n '/model found for base case/,$$p' $$log | awk '$$1 ~ /^[0-9]+$$/ { step = $$1 } END { print step }'); \
	  test -n "$$step" || exit 1; \
	  echo "below_bound $$mutation: counterexample in step $$step"; \
	  sed -n '/model found for base case/,$$p' $$log | grep -E "^ +$$step \\\\(lane_|mutant_)" || exit 1; \
	done
	@echo "both proofs fail with a counterexample on mutants that can be revealed"
	cat $(PROOFS_DIR)/selftest/runtimes.txt
