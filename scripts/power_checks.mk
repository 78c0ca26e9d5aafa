# ============================================================================
# power_checks.mk  Workload power by group and cells by stage
# ============================================================================

POWER_DIR   := $(if $(BUILD),$(BUILD),build)/power
POWER_CASES := tests/cases/power
PYTHON      ?= python3

# The sign-off runs are read where they stand and are not prerequisites,
# so that a missing one fails the check instead of starting a run
power_mw = $(shell $(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(1) 2>/dev/null)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# The top's partitions count at the power of the partition's own run
POWER_BLOCKS_cidr_host :=
POWER_BLOCKS_cidr       = --block-power cidr_host=$(call power_mw,$(SIGNOFF_OUT)/full_cidr_host/report.json)

.PHONY: power-breakdown-cidr_host power-breakdown-cidr
power-breakdown-cidr_host power-breakdown-cidr: power-breakdown-%:
	mkdir -p $(POWER_DIR)
	SIGNOFF_DIR=$(SIGNOFF_OUT)/full_$* POWER_GROUPS_OUT=$(POWER_DIR)/$*_cells.tsv \
	    $(POWER_RUN) flow/power_groups.tcl > $(POWER_DIR)/$*_cells.log 2>&1 || { tail -3 $(POWER_DIR)/$*_cells.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --level $* --run "$(SIGNOFF_OUT)/full_$*" --cells $(POWER_DIR)/$*_cells.tsv \
	    --netlist $(BUILD)/$*$(FINAL)/6_final.v $(POWER_BLOCKS_$*) --out $(POWER_DIR)/$*.txt

# ----------------------------------------------------------------------------
# Cells of the top by the stage that added them
# ----------------------------------------------------------------------------
CELL_STAGES_cidr = --stage floorplan=$(BUILD)/cidr/2_floorplan.def \
                   --stage "global placement=$(BUILD)/cidr/3_1_global_place.def" \
                   --stage placement=$(BUILD)/cidr/3_place.def \
                   --stage "clock tree=$(BUILD)/cidr_route/4_cts.def" \
                   --stage "global route=$(BUILD)/cidr_route/5_1_global_route.def" \
                   --stage routing=$(BUILD)/cidr_route/5_route.def \
                   --stage "routed ECO=$(BUILD)/cidr_route/5_eco.def" \
                   --stage finish=$(BUILD)/cidr_route/6_final.def

.PHONY: cell-stages-cidr
cell-stages-cidr:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/cell_stages.py --synth $(BUILD)/cidr/1_synth.v $(CELL_STAGES_cidr) --out $(POWER_DIR)/cidr_stages.txt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The breakdown must pass its small case and fail on a row it cannot read
# and on a fill cell that draws power, which no group takes; the stage
# count must pass its case and fail
# on a DEF whose component count is wrong
POWER_SELFTEST := $(POWER_DIR)/selftest

.PHONY: power-checks-selftest
power-checks-selftest:
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)
	$(PYTHON) scripts/power_breakdown.py --level case --run case --cells $(POWER_CASES)/cells.tsv \
	    --netlist $(POWER_CASES)/netlist.v > $(POWER_SELFTEST)/good.log
	grep -E '^Clock network: registers. clock pins +2 +0\.200' $(POWER_SELFTEST)/good.log
	sed '3s/0\.0001/none/' $(POWER_CASES)/cells.tsv > $(POWER_SELFTEST)/unread.tsv
	! cmp -s $(POWER_CASES)/cells.tsv $(POWER_SELFTEST)/unread.tsv
	! $(PYTHON) scripts/power_breakdown.py --level case --run case --cells $(POWER_SELFTEST)/unread.tsv \
	    --netlist $(POWER_CASES)/netlist.v > $(POWER_SELFTEST)/unread.log 2>&1
	grep 'unreadable row' $(POWER_SELFTEST)/unread.log
	sed '$$s/\t0\.0\t0\.0\t0\.0\t0\.0\t0\.0$$/\t0.001\t0.0\t0.0\t0.001\t0.0/' $(POWER_CASES)/cells.tsv > $(POWER_SELFTEST)/fill.tsv
	! cmp -s $(POWER_CASES)/cells.tsv $(POWER_SELFTEST)/fill.tsv
	! $(PYTHON) scripts/power_breakdown.py --level case --run case --cells $(POWER_SELFTEST)/fill.tsv \
	    --netlist $(POWER_CASES)/netlist.v > $(POWER_SELFTEST)/fill.log 2>&1
	grep 'groups add to' $(POWER_SELFTEST)/fill.log
	$(PYTHON) scripts/cell_stages.py --synth $(POWER_CASES)/synth.v --stage place=$(POWER_CASES)/stage.def > $(POWER_SELFTEST)/stages.log
	grep -E '^place +2 +0 +clock tree 1, hold buffers 1' $(POWER_SELFTEST)/stages.log
	sed 's/^COMPONENTS 8 ;/COMPONENTS 9 ;/' $(POWER_CASES)/stage.def > $(POWER_SELFTEST)/short.def
	! cmp -s $(POWER_CASES)/stage.def $(POWER_SELFTEST)/short.def
	! $(PYTHON) scripts/cell_stages.py --synth $(POWER_CASES)/synth.v --stage place=$(POWER_SELFTEST)/short.def \
	    > $(POWER_SELFTEST)/short.log 2>&1
	grep 'components read of 9' $(POWER_SELFTEST)/short.log
	echo "power checks: passed their cases and failed each bad one"
