# ============================================================================
# mutant_checks.mk  Testbench catch of mutants of new RTL lines
# ============================================================================

MUTANT_CHECKS_DIR := $(if $(BUILD),$(BUILD),build)
# Release 2.0's list leaves five survivors that the locked bench cannot
# see (README, open items), so CI runs release 1.3's list alone
MUTANT_LISTS      ?= tests/cases/mutants_1.3.txt tests/cases/mutants_2.0.txt
MUTANT_BAD_LIST   := tests/cases/mutants_1.3_bad.txt
MUTANT_JOBS       ?= 4
PYTHON            ?= python3

# $(call mutant_run,LIST,FOLDER OF THE COPIES)
mutant_run = $(PYTHON) scripts/new_line_mutants.py --list $(1) --work $(2) --jobs $(MUTANT_JOBS)

# ----------------------------------------------------------------------------
# Mutants of the new lines
# ----------------------------------------------------------------------------
# The lists run one after the other, each with the jobs of its own, and a
# failing list does not stop the next
.PHONY: new-line-mutants
new-line-mutants:
	status=0; \
	for list in $(MUTANT_LISTS); do \
	    $(call mutant_run,$$list,$(MUTANT_CHECKS_DIR)/new_line_mutants/$$(basename $$list .txt)) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The bad list holds one change that no test can see. The check must fail
# on it as a survivor, and a build error or time-out does not count.
MUTANT_BAD_DIR := $(MUTANT_CHECKS_DIR)/new_line_mutants_bad

.PHONY: new-line-mutants-bad
new-line-mutants-bad:
	rm -rf $(MUTANT_BAD_DIR)
	mkdir -p $(MUTANT_BAD_DIR)
	if $(call mutant_run,$(MUTANT_BAD_LIST),$(MUTANT_BAD_DIR)) > $(MUTANT_BAD_DIR)/check.log 2>&1; then \
	    cat $(MUTANT_BAD_DIR)/check.log; echo "Mutant check passed a list whose mutant changes nothing"; exit 1; \
	fi
	grep -E '^ +1  .* SURVIVED$$' $(MUTANT_BAD_DIR)/check.log
	grep -x 'Result: FAIL, 1 survived, 0 errors' $(MUTANT_BAD_DIR)/check.log
	echo "mutant check self-test passed"

# ----------------------------------------------------------------------------
# Proof of the equivalent marks
# ----------------------------------------------------------------------------
# The proof behind a list's equivalent marks must refuse three mutants that
# do change the design
MUTANT_PROOF_BAD_LOG := $(MUTANT_CHECKS_DIR)/new_line_equivalence_bad.log

.PHONY: new-line-equivalence-bad
new-line-equivalence-bad:
	mkdir -p $(MUTANT_CHECKS_DIR)
	formal/new_line_equivalence.sh --bad > $(MUTANT_PROOF_BAD_LOG) 2>&1; cat $(MUTANT_PROOF_BAD_LOG)
	! grep 'no verdict' $(MUTANT_PROOF_BAD_LOG)
	grep -x '3 of 3 non-equivalent mutants refused with a counterexample' $(MUTANT_PROOF_BAD_LOG)
