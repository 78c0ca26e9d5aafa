# ============================================================================
# unit_checks.mk  SLVT share and IR hot-spot record of the unit
# ============================================================================

UNIT_CHECKS_DIR := $(if $(BUILD),$(BUILD),build)/unit_checks
UNIT_CASES      := tests/cases/unit_checks
PYTHON          ?= python3

FINAL_DEF_cidr_host ?= $(BUILD)/cidr_host$(FINAL)/6_final.def
FINAL_DEF_cidr      ?= $(BUILD)/cidr$(FINAL)/6_final.def

# The DEFs are read where they stand and are not prerequisites, so that a
# missing one fails the check instead of starting the layout flow

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
.PHONY: slvt-share
slvt-share:
	mkdir -p $(UNIT_CHECKS_DIR)
	$(PYTHON) scripts/slvt_share.py --partition $(FINAL_DEF_cidr_host) --top $(FINAL_DEF_cidr) \
	    --out $(UNIT_CHECKS_DIR)/slvt_share.txt

# ----------------------------------------------------------------------------
# IR hot spots
# ----------------------------------------------------------------------------
# Sign-off computes static drop at the TT supply of 0.7 V
IR_SUPPLY       := 0.7
IR_NETS         := VDD VSS
IR_DIR_cidr_host ?= $(SIGNOFF_OUT)/full_cidr_host/ir
IR_DIR_cidr      ?= $(SIGNOFF_OUT)/full_cidr/ir

.PHONY: ir-record-cidr_host ir-record-cidr
ir-record-cidr_host ir-record-cidr: ir-record-%:
	$(PYTHON) scripts/ir_hot_spots.py --level $* --ir-dir $(IR_DIR_$*) --def $(FINAL_DEF_$*) \
	    --nets $(IR_NETS) --supply $(IR_SUPPLY) --out-dir $(UNIT_CHECKS_DIR)/ir
	for net in $(IR_NETS); do cp $(UNIT_CHECKS_DIR)/ir/$*_$$net.png doc/figures/ir_$*_$$net.png; done

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each script must pass its good case and fail its bad one for the
# expected reason. The truncated voltage file is cut from the good one.
# The spares of partition_spares.def would bring its SLVT share under the
# limit if they were counted with the logic.
SELFTEST_DIR := $(UNIT_CHECKS_DIR)/selftest

.PHONY: unit-checks-selftest
unit-checks-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)/truncated

	$(PYTHON) scripts/slvt_share.py --partition $(UNIT_CASES)/partition.def --top $(UNIT_CASES)/top.def \
	    --out $(SELFTEST_DIR)/slvt_good.txt > $(SELFTEST_DIR)/slvt_good.log 2>&1 \
	    || { cat $(SELFTEST_DIR)/slvt_good.log; echo "SLVT share failed its good case"; exit 1; }
	if $(PYTHON) scripts/slvt_share.py --partition $(UNIT_CASES)/partition_slvt_heavy.def --top $(UNIT_CASES)/top.def \
	    --out $(SELFTEST_DIR)/slvt_heavy.txt > $(SELFTEST_DIR)/slvt_heavy.log 2>&1; then \
	    echo "SLVT share passed a partition above the limit"; exit 1; \
	fi
	grep 'above the limit' $(SELFTEST_DIR)/slvt_heavy.log
	if $(PYTHON) scripts/slvt_share.py --partition $(UNIT_CASES)/partition_spares.def --top $(UNIT_CASES)/top.def \
	    --out $(SELFTEST_DIR)/slvt_spares.txt > $(SELFTEST_DIR)/slvt_spares.log 2>&1; then \
	    echo "SLVT share let spare cells bring a partition under the limit"; exit 1; \
	fi
	grep 'cidr_host at 50.00%' $(SELFTEST_DIR)/slvt_spares.log
	grep -E '^cidr_host +6 +0 +0 +6$$' $(SELFTEST_DIR)/slvt_spares.log

	$(PYTHON) scripts/ir_hot_spots.py --level case --ir-dir $(UNIT_CASES)/ir --def $(UNIT_CASES)/partition.def \
	    --supply $(IR_SUPPLY) --bin 1 --out-dir $(SELFTEST_DIR)/ir_good > $(SELFTEST_DIR)/ir_good.log 2>&1 \
	    || { cat $(SELFTEST_DIR)/ir_good.log; echo "IR record failed its good case"; exit 1; }
	cp $(UNIT_CASES)/ir/VSS.voltage.csv $(SELFTEST_DIR)/truncated/
	head -c -12 $(UNIT_CASES)/ir/VDD.voltage.csv > $(SELFTEST_DIR)/truncated/VDD.voltage.csv
	if $(PYTHON) scripts/ir_hot_spots.py --level case --ir-dir $(SELFTEST_DIR)/truncated --def $(UNIT_CASES)/partition.def \
	    --supply $(IR_SUPPLY) --bin 1 --out-dir $(SELFTEST_DIR)/ir_truncated > $(SELFTEST_DIR)/ir_truncated.log 2>&1; then \
	    echo "IR record passed a truncated voltage file"; exit 1; \
	fi
	grep 'cannot read' $(SELFTEST_DIR)/ir_truncated.log
	echo "unit checks self-test passed"
