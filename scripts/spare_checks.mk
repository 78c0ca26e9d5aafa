# ============================================================================
# spare_checks.mk  Spare group report and list of each level
# ============================================================================

SPARE_CHECKS_DIR := $(if $(BUILD),$(BUILD),build)/unit_checks/spares
SPARE_CASES      := tests/cases/spares
PYTHON           ?= python3

SPARE_DEF_cidr_host ?= $(BUILD)/cidr_host$(FINAL)/6_final.def
SPARE_DEF_cidr      ?= $(BUILD)/cidr$(FINAL)/6_final.def

# The DEFs are read where they stand and are not prerequisites, so that a
# missing one fails the check instead of starting the layout flow

# The lattice pitch of each level is read from the stage's own settings
spare_pitch = $(shell printf 'set level %s\nsource flow/spares.tcl\nputs $$SPARE_PITCH\n' $(1) | tclsh)
SPARE_PITCH_cidr_host := $(call spare_pitch,cidr_host)
SPARE_PITCH_cidr      := $(call spare_pitch,cidr)
# Reach of a spare in um, set by the spare flop's drive
# Reach of a spare gate and of a spare flop, in um
SPARE_REACH           := 17.8
SPARE_FLOP_REACH      := 28

SPARE_LEFS   = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_MACROS := fakeregfile_128x64 cidr_host
SPARE_CELLS   = $(addprefix --lef ,$(SPARE_LEFS)) $(addprefix --macro ,$(SPARE_MACROS))

# An included fragment must build without a warning in a document of its own
define spare_rst_check
	printf 'Spare groups\n============\n\n.. include:: %s\n' $(abspath $(1)) > $(2)
	$(PYTHON) -m docutils --halt=warning $(2) > /dev/null
endef

# ----------------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------------
.PHONY: spare-report-cidr_host spare-report-cidr
spare-report-cidr_host spare-report-cidr: spare-report-%:
	mkdir -p $(SPARE_CHECKS_DIR)
	$(PYTHON) scripts/spare_report.py --level $* --def $(SPARE_DEF_$*) --pitch $(SPARE_PITCH_$*) --reach $(SPARE_REACH) --flop-reach $(SPARE_FLOP_REACH) \
	    $(SPARE_CELLS) --out $(SPARE_CHECKS_DIR)/$*.txt

.PHONY: spare-list-cidr_host spare-list-cidr
spare-list-cidr_host spare-list-cidr: spare-list-%:
	mkdir -p $(SPARE_CHECKS_DIR) doc/generated
	$(PYTHON) scripts/spare_report.py --level $* --def $(SPARE_DEF_$*) --pitch $(SPARE_PITCH_$*) --reach $(SPARE_REACH) --flop-reach $(SPARE_FLOP_REACH) \
	    $(SPARE_CELLS) --out $(SPARE_CHECKS_DIR)/$*.txt --list doc/generated/spares_$*.rst --taken-list doc/generated/metal_$*.rst
	$(call spare_rst_check,doc/generated/spares_$*.rst,$(SPARE_CHECKS_DIR)/spares_$*_check.rst)
	$(call spare_rst_check,doc/generated/metal_$*.rst,$(SPARE_CHECKS_DIR)/metal_$*_check.rst)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The report must pass the good case and fail each bad one for its own
# reason. The cases are written by make_cases.py beside them, at the
# partition's pitch. With a group left out, every cell is still within
# reach of each kind and within the bar of the nearest group, so only the
# check of the lattice points catches it.
SPARE_SELFTEST_DIR := $(SPARE_CHECKS_DIR)/selftest

spare_case = $(PYTHON) scripts/spare_report.py --level cidr_host --def $(SPARE_CASES)/$(1).def \
    --pitch $(SPARE_PITCH_cidr_host) --reach $(SPARE_REACH) --flop-reach $(SPARE_FLOP_REACH) $(SPARE_CELLS) --out $(SPARE_SELFTEST_DIR)/$(1).txt $(2) \
    > $(SPARE_SELFTEST_DIR)/$(1).log 2>&1

.PHONY: spare-report-selftest
spare-report-selftest:
	rm -rf $(SPARE_SELFTEST_DIR)
	mkdir -p $(SPARE_SELFTEST_DIR)

	$(call spare_case,good,--list $(SPARE_SELFTEST_DIR)/good.rst) \
	    || { cat $(SPARE_SELFTEST_DIR)/good.log; echo "Spare report failed its good case"; exit 1; }
	$(call spare_rst_check,$(SPARE_SELFTEST_DIR)/good.rst,$(SPARE_SELFTEST_DIR)/good_check.rst)

	if $(call spare_case,group_missing); then echo "Spare report passed a layout with a group left out"; exit 1; fi
	grep 'FAIL lattice point' $(SPARE_SELFTEST_DIR)/group_missing.log
	! grep -E 'FAIL (reach|nearest group)' $(SPARE_SELFTEST_DIR)/group_missing.log

	if $(call spare_case,input_floating); then echo "Spare report passed a floating spare input"; exit 1; fi
	grep 'FAIL floating input' $(SPARE_SELFTEST_DIR)/input_floating.log

	if $(call spare_case,output_on_net); then echo "Spare report passed a spare output on a net"; exit 1; fi
	grep 'FAIL output on a net' $(SPARE_SELFTEST_DIR)/output_on_net.log
	echo "spare report self-test passed"
