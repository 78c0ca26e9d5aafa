# ============================================================================
# mask_checks.mk  Changed masks of a metal-only revision
# ============================================================================

MASK_CHECKS_DIR := $(if $(BUILD),$(BUILD),build)/unit_checks/masks
MASK_PYTHON     ?= $(or $(PYTHON_EXE),python3)
PYTHON          ?= python3
MASK_LAYERS     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_CASE_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
MASK_JOBS       ?= 8

MASK_OLD_cidr_host ?= build/cidr_host_spare/6_final.gds
MASK_NEW_cidr_host ?= build/cidr_host_metal/6_final.gds
MASK_OLD_cidr      ?= build/cidr_spare/6_final.gds
MASK_NEW_cidr      ?= build/cidr_metal/6_final.gds

# The GDS files are read where they stand and are not prerequisites, so that
# a missing one fails the check instead of starting the layout flow

# Layers the GDS merge writes that the kit's layer properties leave unnamed.
# The die area goes to 235/0 by the kit's DEF layer map. The placement
# blockages and the fence of the top's DEF go to the next free numbers,
# which were 31/0 and 32/0 in release 1.2. A new kind of DEF object can take
# another number and then fails the check as an unnamed layer.
MASK_FLOW_NAMES := 235/0=DIEAREA 31/0=PLACEMENT_BLK 32/0=REGIONS

# The change may route on each level's signal layers and their vias. The
# supply straps above them and every base layer must stay.
MASK_METAL_cidr_host := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
MASK_METAL_cidr      := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

mask_diff = $(MASK_PYTHON) scripts/mask_diff.py --old $(1) --new $(2) --top $(3) --layers $(MASK_LAYERS) \
    $(addprefix --name ,$(MASK_FLOW_NAMES)) --jobs $(MASK_JOBS) --out $(4)

# An included fragment must build without a warning in a document of its own
define mask_rst_check
	printf 'Changed masks\n=============\n\n.. include:: %s\n' $(abspath $(1)) > $(2)
	$(PYTHON) -m docutils --halt=warning $(2) > /dev/null
endef

# ----------------------------------------------------------------------------
# Compare and list
# ----------------------------------------------------------------------------
.PHONY: mask-diff-cidr_host mask-diff-cidr
mask-diff-cidr_host mask-diff-cidr: mask-diff-%:
	mkdir -p $(MASK_CHECKS_DIR)
	$(call mask_diff,$(MASK_OLD_$*),$(MASK_NEW_$*),$*,$(MASK_CHECKS_DIR)/$*.txt) --metal "$(MASK_METAL_$*)"

.PHONY: mask-list-cidr_host mask-list-cidr
mask-list-cidr_host mask-list-cidr: mask-list-%:
	mkdir -p $(MASK_CHECKS_DIR) doc/generated
	$(call mask_diff,$(MASK_OLD_$*),$(MASK_NEW_$*),$*,$(MASK_CHECKS_DIR)/$*.txt) --metal "$(MASK_METAL_$*)" \
	    --list doc/generated/masks_$*.rst
	$(call mask_rst_check,doc/generated/masks_$*.rst,$(MASK_CHECKS_DIR)/masks_$*_check.rst)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The cases are built from the kit's cells at run time: two rows of placed
# cells with M2 tracks, the same with one more M2 track and the cells
# renamed, the same with one cell moved by a site, and the same with a
# shape on a layer the kit does not name. The case with one more track is
# run again with M2 left out of the layers that the change may use.
MASK_SELFTEST_DIR := $(MASK_CHECKS_DIR)/selftest
MASK_CASE_TOP     := mask_case

# $(call mask_case,CASE,OPTIONS,TOP,NAME OF THE RUN)
mask_case = $(call mask_diff,$(MASK_SELFTEST_DIR)/base.gds,$(MASK_SELFTEST_DIR)/$(1).gds,$(or $(3),$(MASK_CASE_TOP)),$(MASK_SELFTEST_DIR)/$(or $(4),$(1)).txt) \
    $(2) > $(MASK_SELFTEST_DIR)/$(or $(4),$(1)).log 2>&1

.PHONY: mask-diff-selftest
mask-diff-selftest:
	rm -rf $(MASK_SELFTEST_DIR)
	mkdir -p $(MASK_SELFTEST_DIR)
	$(MASK_PYTHON) scripts/mask_diff.py --make-cases $(MASK_SELFTEST_DIR) --cells $(MASK_CASE_CELLS)

	$(call mask_case,metal,--list $(MASK_SELFTEST_DIR)/metal.rst) \
	    || { cat $(MASK_SELFTEST_DIR)/metal.log; echo "Mask compare failed a change of M2 alone"; exit 1; }
	grep -x 'Result: PASS, no base layer differs, changed masks: M2 drawing (20/0)' $(MASK_SELFTEST_DIR)/metal.log
	$(call mask_rst_check,$(MASK_SELFTEST_DIR)/metal.rst,$(MASK_SELFTEST_DIR)/metal_check.rst)

	! $(call mask_case,metal,--metal "M1 V1",,metal_outside)
	grep 'FAIL metal layers outside the change.s stack (M1 V1) differ: M2 drawing (20/0)' $(MASK_SELFTEST_DIR)/metal_outside.log

	! $(call mask_case,moved)
	grep 'FAIL base layers differ: .*Gate drawing (7/0)' $(MASK_SELFTEST_DIR)/moved.log
	grep 'FAIL base layers differ: .*Active drawing (11/0)' $(MASK_SELFTEST_DIR)/moved.log
	! grep -E 'FAIL (cannot|no name|top cell)' $(MASK_SELFTEST_DIR)/moved.log

	! $(call mask_case,missing)
	grep 'FAIL cannot read .*missing.gds' $(MASK_SELFTEST_DIR)/missing.log

	! $(call mask_case,unnamed)
	grep 'FAIL no name in .* for 63/0' $(MASK_SELFTEST_DIR)/unnamed.log
	! grep 'FAIL base layers differ' $(MASK_SELFTEST_DIR)/unnamed.log

	! $(call mask_case,base,,other_top)
	grep 'FAIL top cell other_top is missing' $(MASK_SELFTEST_DIR)/base.log
	echo "mask compare self-test passed"
