# ============================================================================
# Makefile  Build, flow and check targets of Heimaey-CIDR
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SECONDEXPANSION:
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/netlist_sim.mk

BUILD  := build
LEVELS := cidr_host cidr
MODES  := func shift mbist
PYTHON ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages ahead of the modules that import them
rtl_files      = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_cidr_host := $(call rtl_files,rtl/common) $(call rtl_files,rtl/host)
RTL_cidr      := $(RTL_cidr_host) $(call rtl_files,rtl/top)

# The top takes each partition as a hardened block, by the views of its
# routed build (_route) or, in CI, of its placement (empty)
BLOCKS_cidr_host :=
BLOCKS_cidr      := cidr_host
BLOCK_VIEWS      ?= _route
export BLOCK_VIEWS

# The released layouts: release 1.3, the metal-only ECO of both levels on
# release 1.2's spares (flow/release.mk), in the folders of this suffix
FINAL         := _metal
FINAL_TARGET  := release-1.3

# Release 1.0's layout flow, from which releases 1.1 to 1.3 are made, or
# release 2.0's (flow/release20.mk), whose settings the flow's scripts read
FLOW_RELEASE ?= 1.0
export FLOW_RELEASE

# Sign-off runs stand in build/signoff, which the configurations name, and
# where the top's run finds the partition's
SIGNOFF_BUILD ?= build
SIGNOFF_OUT   ?= $(SIGNOFF_BUILD)/signoff

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/$$*.settings.tcl $(wildcard tools/hooks/*.tcl)

# ============================================================================
# Layout flow
# ============================================================================
define level_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) report-$(1) pictures-$(1) flow-$(1) check-floorplan-$(1) check-modes-$(1) equivalence-$(1)
synth-$(1):           $(BUILD)/$(1)/1_synth.v
floorplan-$(1):       $(BUILD)/$(1)/2_floorplan.odb
place-$(1):           $(BUILD)/$(1)/3_place.odb
report-$(1):          $(BUILD)/$(1)/reports/place_summary.txt
pictures-$(1):        $(BUILD)/$(1)/images/3_place.png
flow-$(1):            report-$(1) pictures-$(1) check-floorplan-$(1) check-modes-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/reports/check_floorplan.txt
check-modes-$(1):     $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/check_setup_$(mode).txt)
equivalence-$(1):         $(BUILD)/$(1)/equivalence.pass
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each level's layout is release 1.0's, built from its own sources
$(BUILD)/%/1_synth.v: $$(call release_files,$$(RTL_$$*)) $(CONSTRAINTS) tools/synth.tcl $$(foreach block,$$(BLOCKS_$$*),$(BUILD)/$$(block)$(BLOCK_VIEWS)/$$(block)_slow.lib)
	mkdir -p $(@D)
	SYNTH_BLACKBOXES="$(BLOCKS_$*)" \
	SYNTH_BLOCK_LIBS="$(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)$(BLOCK_VIEWS)/$(block)_slow.lib)" \
	$(SYNTHESIZE) $* constraints/$*.func.sdc $(@D) $(THREADS) $(call release_files,$(RTL_$*)) > $(@D)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan, pins, taps, power grid and scan flops
# ----------------------------------------------------------------------------
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
                            flow/$$*.floorplan.tcl flow/$$*.pins.tcl flow/$$*.pdn.tcl \
                            $$(foreach block,$$(BLOCKS_$$*),$(BUILD)/$$(block)$(BLOCK_VIEWS)/$$(block).lef)
	LEVEL=$* BUILD_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1

# ----------------------------------------------------------------------------
# Placement, scan chains and the congestion check
# ----------------------------------------------------------------------------
$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spare_place.tcl flow/spares.tcl
	LEVEL=$* BUILD_DIR=$(@D) $(PNR_RUN) flow/place.tcl > $(@D)/3_place.log 2>&1

$(BUILD)/%/reports/place_summary.txt: $(BUILD)/%/3_place.odb $(FLOW_COMMON) flow/report.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PNR_RUN) flow/report.tcl > $(BUILD)/$*/3_report.log 2>&1

# ----------------------------------------------------------------------------
# Views of a placed partition for the top's floorplan
# ----------------------------------------------------------------------------
define block_views
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib &: \
        $(BUILD)/$(1)/3_place.odb flow/common.tcl flow/$(1).settings.tcl flow/views.tcl constraints/boundary.sdc
	for corner in slow typical fast; do \
	    LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_CORNER=$$$$corner $$(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1; \
	done
endef
$(foreach block,$(sort $(foreach level,$(LEVELS),$(BLOCKS_$(level)))),$(eval $(call block_views,$(block))))

# ----------------------------------------------------------------------------
# Netlists of the placed design
# ----------------------------------------------------------------------------
$(BUILD)/%/3_place.v $(BUILD)/%/3_place.functional.v &: $(BUILD)/%/3_place.odb flow/common.tcl flow/netlist.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PNR_RUN) flow/netlist.tcl > $(BUILD)/$*/netlist.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree, routing, GDS and routed views
# ----------------------------------------------------------------------------
include flow/stages.mk
include flow/release.mk
include flow/release20.mk

# ============================================================================
# Checks of the flow
# ============================================================================
# Names in the constraints that match nothing, in any step's log
$(BUILD)/%/reports/unmatched.txt: $(BUILD)/%/reports/place_summary.txt
	! grep -E '$(UNMATCHED_MESSAGES)' $(BUILD)/$*/1_synth.log $(BUILD)/$*/2_floorplan.log \
	    $(BUILD)/$*/3_place.log $(BUILD)/$*/3_report.log | tee $@

# Each sign-off mode's constraints on the placed design: every name found,
# every endpoint and port constrained
$(BUILD)/%/reports/check_setup_func.txt \
$(BUILD)/%/reports/check_setup_shift.txt \
$(BUILD)/%/reports/check_setup_mbist.txt &: $(BUILD)/%/3_place.odb $(CONSTRAINTS) flow/modes.tcl
	for mode in $(MODES); do \
	    LEVEL=$* BUILD_DIR=$(BUILD)/$* MODE=$$mode $(PNR_RUN) flow/modes.tcl > $(BUILD)/$*/modes_$$mode.log 2>&1; \
	    if grep -E '$(UNMATCHED_MESSAGES)' $(BUILD)/$*/modes_$$mode.log; then exit 1; fi; \
	done

# Floorplan and scan targets of the placed design
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
$(BUILD)/%/reports/check_floorplan.txt: $(BUILD)/%/3_place.odb scripts/check_floorplan.py flow/$$*.settings.tcl
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/3_place.def \
	    --settings flow/$*.settings.tcl --limits signoff/$*.limits.toml \
	    --synth-counts $(BUILD)/$*/reports/synth_counts.txt \
	    $(foreach vt,L R SL,--lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef \
	    $(foreach block,$(BLOCKS_$*),--lef $(BUILD)/$(block)$(BLOCK_VIEWS)/$(block).lef) --unchained 'spare_g*_flop' | tee $@.part
	mv $@.part $@

# Equivalence of the placed netlist with the RTL it was built from
$(BUILD)/%/equivalence.pass: $(BUILD)/%/3_place.functional.v $$(call release_files,$$(RTL_$$*)) tools/$$*.equivalence.yaml
	$(call equivalence,$*,$(BUILD)/$*,$(call release_files,$(RTL_$*)))
	tail -1 $(BUILD)/$*/equivalence.log | tee $@

# ----------------------------------------------------------------------------
# Continuous integration: the partition through placement, checked
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) report-cidr_host $(BUILD)/cidr_host/reports/unmatched.txt
	$(MAKE) check-floorplan-cidr_host check-modes-cidr_host
	$(MAKE) equivalence-cidr_host
	cat $(BUILD)/cidr_host/reports/place_summary.txt $(BUILD)/cidr_host/reports/check_floorplan.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Small pictures of the placement density, the top's congestion and the
# routed levels for the documents
.PHONY: figures
figures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/images/3_place.png $(BUILD)/$(level)$(FINAL)/images/6_final.png)
	mkdir -p doc/figures
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/images/3_place_density_small.png doc/figures/$(level)_placed.png;)
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)$(FINAL)/images/6_final_density_small.png doc/figures/$(level)_routed.png;)
	cp $(BUILD)/cidr/images/3_place_congestion_small.png doc/figures/cidr_congestion.png

$(BUILD)/%/images/3_place.png: $(BUILD)/%/3_place.odb $(FLOW_COMMON) flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=2_floorplan $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=3_place     $(PICTURE_RUN) flow/picture.tcl >> $(BUILD)/$*/picture.log 2>&1

# ============================================================================
# Verification
# ============================================================================
SIGNOFF_CORES ?= 8

# Runs of the testbench in the simulator
.PHONY: sim
sim:
	tb/run_tests.sh

# Reference model's own tests
.PHONY: model-tests
model-tests:
	$(PYTHON) -m pytest -q tests

# Equivalence of the partition's surviving response-queue mutant, and the
# same proof on entry 6, which the queue reads and for which it must fail
.PHONY: mutant-equivalence mutant-equivalence-bad
mutant-equivalence:
	formal/run_equivalence.sh

mutant-equivalence-bad:
	mkdir -p $(BUILD)
	! formal/run_equivalence.sh --bad > $(BUILD)/mutant_equivalence_bad.log 2>&1
	cat $(BUILD)/mutant_equivalence_bad.log
	grep -q '^FAIL rsp_queue search: FAIL' $(BUILD)/mutant_equivalence_bad.log

# Proofs that release 2.0's clock gates and ports_closed copies keep the
# function of release 1.3's modules, and their failing cases
CHANGE_PROOF_DIR := $(BUILD)/change_proofs
.PHONY: change-proofs change-proofs-bad
change-proofs:
	formal/gating_equivalence.sh
	formal/ports_closed_equivalence.sh

change-proofs-bad:
	mkdir -p $(CHANGE_PROOF_DIR)
	! formal/gating_equivalence.sh --bad > $(CHANGE_PROOF_DIR)/gating_bad.log 2>&1
	! formal/ports_closed_equivalence.sh --bad > $(CHANGE_PROOF_DIR)/ports_closed_bad.log 2>&1
	cat $(CHANGE_PROOF_DIR)/gating_bad.log $(CHANGE_PROOF_DIR)/ports_closed_bad.log
	! grep -h 'no verdict' $(CHANGE_PROOF_DIR)/gating_bad.log $(CHANGE_PROOF_DIR)/ports_closed_bad.log
	grep -x 'Both proofs fail on the bad enables, as they must' $(CHANGE_PROOF_DIR)/gating_bad.log
	grep -x 'The proof fails on the bad reset, as it must' $(CHANGE_PROOF_DIR)/ports_closed_bad.log

# Protocol models, outside CI
.PHONY: model
model:
	formal/run_models.sh

# Sign-off of the sources: lock, design description, bench and mutants
.PHONY: signoff-function-%
signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_$*

# The SRAM's Liberty view counted at the specified 3 mW a macro, which the
# sign-off configurations name
SRAM_VIEW := $(BUILD)/views/fakeregfile_128x64_3mw.lib
$(SRAM_VIEW): scripts/sram_power_view.py
	mkdir -p $(@D)
	$(PYTHON) scripts/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

.PHONY: sram-view
sram-view: $(SRAM_VIEW)

# Feed points of the top's bumps, from the bump list of its power grid and
# the M9 straps of its final layout
BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py --bumps $(BUILD)/cidr/bumps.tsv \
               --def $(BUILD)/cidr$(FINAL)/6_final.def --out signoff/cidr.bumps.toml

.PHONY: bump-sources check-bump-sources
bump-sources: $(BUILD)/cidr$(FINAL)/6_final.odb
	$(BUMP_SOURCES)

check-bump-sources: $(BUILD)/cidr$(FINAL)/6_final.odb
	$(BUMP_SOURCES) --check

# Constraints and taps before routing: the partition on its placement, the
# top on its netlist with the partition's placed timing view
.PHONY: signoff-early-cidr_host signoff-early-cidr
signoff-early-cidr_host: $(BUILD)/cidr_host/3_place.def $(SRAM_VIEW)
	signoff run signoff/cidr_host.toml --early $(firstword $^) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_cidr_host

signoff-early-cidr: $(BUILD)/cidr/1_synth.v $(SRAM_VIEW)
	signoff run signoff/cidr.toml --early $(firstword $^) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_cidr \
	    -D host_views=$(BUILD)/cidr_host$(BLOCK_VIEWS) \
	    $(foreach corner,slow typical fast,-D host_lib_$(corner)=$(BUILD)/cidr_host$(BLOCK_VIEWS)/cidr_host_$(corner).lib)

# Coverage of the bench's runs at each level
include tb/coverage.mk

# Scan shift and four-state reset runs of the final netlists
include scripts/netlist_checks.mk
include scripts/unit_checks.mk
include scripts/flat_checks.mk
include scripts/spare_checks.mk
include scripts/pin_checks.mk
include scripts/mask_checks.mk
include scripts/mutant_checks.mk
include scripts/stage_fail.mk
include scripts/power_checks.mk
include scripts/bist_hold.mk

# Hand-off folders of both signed-off levels (make handoff)
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 2.0 is laid out anew at both levels (flow/release20.mk) and the
# sign-off command runs on it in full, the partition first since the top's
# run reads its report. The project's own checks follow on release 2.0's
# build. Each step runs whatever failed before it, and the target fails at
# the end if any step did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_SCRIPTS := check-bump-sources check-top-pins netlist-checks flat-checks slvt-share cell-stages-cidr \
                   $(foreach level,$(LEVELS),ir-record-$(level) check-floorplan-$(level) spare-report-$(level) \
                                             power-breakdown-$(level))

.PHONY: signoff
signoff:
	rm -rf $(R20_BUILD) $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/full_$(level))
	status=0; \
	$(MAKE) release-2.0 || status=1; \
	signoff run signoff/cidr_host.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_cidr_host || status=1; \
	signoff run signoff/cidr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_cidr || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do $(R20_MAKE) $$target || status=1; done; \
	exit $$status

# Releases 1.0 to 1.3 are rebuilt in build/: release 1.0 from its sources
# to GDS at both levels and checked against its recorded digests, 1.1 by
# the partition's functional ECO and the top's merge, 1.2 by the spare
# stage of each level and 1.3 by the metal-only stage, with the checks of
# each ECO. Release 1.3 stays judged by its sign-off run R8 and its own
# configurations (signoff/release-1.3).
RELEASE_PRODUCTS := $(foreach level,$(LEVELS),$(BUILD)/$(level) $(BUILD)/$(level)_route $(BUILD)/$(level)_eco $(BUILD)/$(level)_spare \
                                      $(BUILD)/$(level)_metal $(BUILD)/$(level)_1.3) \
                    $(BUILD)/cidr_host_1.1 $(BUILD)/views
RELEASE_SCRIPTS  := check-top-kept $(foreach level,$(LEVELS),mask-diff-$(level) metal-paths-$(level))

.PHONY: signoff-releases
signoff-releases:
	rm -rf $(RELEASE_PRODUCTS)
	status=0; \
	$(MAKE) sram-view release-1.0 check-release-1.0 || status=1; \
	$(MAKE) release-1.3 || status=1; \
	for target in $(RELEASE_SCRIPTS); do $(MAKE) $$target || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	$(MAKE) model-tests
	$(MAKE) bist-hold bist-hold-bad
	$(MAKE) check-release-sources kept-selftest
	$(MAKE) unit-checks-selftest flat-checks-selftest spare-report-selftest mask-diff-selftest power-checks-selftest pin-check-selftest
	$(MAKE) mutant-equivalence mutant-equivalence-bad
	$(MAKE) change-proofs change-proofs-bad
	$(MAKE) new-line-mutants MUTANT_LISTS=tests/cases/mutants_1.3.txt
	$(MAKE) new-line-mutants-bad new-line-equivalence-bad
	$(MAKE) signoff-function-cidr_host
	$(MAKE) signoff-function-cidr
	$(MAKE) coverage-cidr_host
	$(MAKE) coverage-cidr
	$(MAKE) ci-flow
	$(MAKE) signoff-early-cidr_host
	$(MAKE) signoff-early-cidr BLOCK_VIEWS=
