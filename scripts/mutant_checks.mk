# ============================================================================
# mutant_checks.mk  Testbench catch of release 1.3's new RTL lines
# ============================================================================

MUTANT_CHECKS_DIR := $(if $(BUILD),$(BUILD),build)
MUTANT_LIST       := tests/cases/mutants_1.3.txt
MUTANT_BAD_LIST   := tests/cases/mutants_1.3_bad.txt
MUTANT_JOBS       ?= 4
PYTHON            ?= python3

# $(call mutant_run,LIST,FOLDER OF THE COPIES)
mutant_run = $(PYTHON) scripts/new_line_mutants.py --list $(1) --work $(2) --jobs $(MUTANT_JOBS)

# ----------------------------------------------------------------------------
# Mutants of the new lines
# ----------------------------------------------------------------------------
.PHONY: new-line-mutants
new-line-mutants:
	$(call mutant_run,$(MUTANT_LIST),$(MUTANT_CHECKS_DIR)/new_line_mutants)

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
