# ============================================================================
# handoff.mk  Hand-off folders of the signed-off levels
# ============================================================================

# build/handoff/LEVEL holds each level's GDS, abstract, timing views,
# netlists, SPEF, constraints, power-virus activity and IR results, with a
# manifest. The flow's products are prerequisites through their own rules,
# so after 'make signoff' nothing is rebuilt. Sign-off's report, activity
# and IR files and the IR maps of 'make ir-record-LEVEL' are not made here:
# their rules only fail, so that a missing or stale one stops the hand-off.
# Only build/handoff is written.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_NETS    := VDD VSS

# A copy never writes through a hard link into the file that it replaces
handoff_copy = mkdir -p $(@D) && cp --remove-destination $< $@

# $(call handoff_targets,LEVEL,ROUTE FOLDER,HANDOFF FOLDER,SIGN-OFF FOLDER)
define handoff_targets
.PHONY: handoff-$(1)
handoff-$(1): $(3)/MANIFEST.rst

HANDOFF_FILES_$(1) := \
    $(3)/$(1).activity.tcl $(foreach net,$(HANDOFF_NETS),$(3)/$(1)_$(net).voltage.csv $(3)/$(1)_$(net).png) \
    $(3)/$(1).gds $(3)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib $(3)/$(1)_$(corner).spef) \
    $(3)/$(1).v $(3)/$(1).pg.v $(foreach mode,$(MODES),$(3)/$(1).$(mode).sdc)

# ----------------------------------------------------------------------------
# Sign-off's files, from its run on this layout
# ----------------------------------------------------------------------------
$(4)/report.json $(4)/activity/activity.tcl $(foreach net,$(HANDOFF_NETS),$(4)/ir/$(net).voltage.csv) \
$(foreach tag,SS TT FF,$(4)/parasitics/$(tag).spef): $(2)/6_final.odb
	@echo "handoff: $$@ is missing or older than $$<; sign-off writes it (signoff run signoff/$(1).toml, in make signoff)" >&2; exit 1

$(foreach net,$(HANDOFF_NETS),$(UNIT_CHECKS_DIR)/ir/$(1)_$(net).png): $(UNIT_CHECKS_DIR)/ir/$(1)_%.png: $(4)/ir/%.voltage.csv
	@echo "handoff: $$@ is missing or older than $$<; make ir-record-$(1) writes it" >&2; exit 1

# The final stage writes the SPEF of each corner beside the final database
$(foreach corner,$(HANDOFF_CORNERS),$(2)/6_final_$(corner).spef): $(2)/6_final.odb
	@echo "handoff: $$@ is missing or older than $$<; the final stage writes it with the final database (make $(FINAL_TARGET))" >&2; exit 1

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(3)/$(1).activity.tcl: $(4)/activity/activity.tcl
	$$(handoff_copy)

$(foreach net,$(HANDOFF_NETS),$(3)/$(1)_$(net).voltage.csv): $(3)/$(1)_%.voltage.csv: $(4)/ir/%.voltage.csv
	$$(handoff_copy)

$(foreach net,$(HANDOFF_NETS),$(3)/$(1)_$(net).png): $(3)/$(1)_%.png: $(UNIT_CHECKS_DIR)/ir/$(1)_%.png
	$$(handoff_copy)

$(3)/$(1).gds: $(2)/6_final.gds
	$$(handoff_copy)

$(3)/$(1).lef: $(2)/$(1).lef
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib): $(3)/$(1)_%.lib: $(2)/$(1)_%.lib
	$$(handoff_copy)

# Sign-off's own extraction, the parasitics that it timed
$(3)/$(1)_slow.spef: $(4)/parasitics/SS.spef
	$$(handoff_copy)

$(3)/$(1)_typical.spef: $(4)/parasitics/TT.spef
	$$(handoff_copy)

$(3)/$(1)_fast.spef: $(4)/parasitics/FF.spef
	$$(handoff_copy)

# ----------------------------------------------------------------------------
# Netlists and constraints, written from the final database
# ----------------------------------------------------------------------------
$(3)/$(1).v $(3)/$(1).pg.v &: $(2)/6_final.odb $(call STAGE_COMMON,$(1)) flow/handoff.tcl
	mkdir -p $(3) $(HANDOFF_DIR)/logs
	LEVEL=$(1) BUILD_DIR=$(2) BLOCK_VIEWS=$(FINAL) HANDOFF_DIR=$(3) \
	    $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_netlists.log 2>&1

# Each mode in a session of its own, at sign-off's corners with the SPEFs
$(foreach mode,$(MODES),$(3)/$(1).$(mode).sdc): $(3)/$(1).%.sdc: \
        $(2)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(2)/6_final_$(corner).spef) \
        $(foreach block,$(BLOCKS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(block)$(FINAL)/$(block)_$(corner).lib)) \
        $(CONSTRAINTS) $(call STAGE_COMMON,$(1)) flow/handoff.tcl
	mkdir -p $(3) $(HANDOFF_DIR)/logs
	LEVEL=$(1) BUILD_DIR=$(2) BLOCK_VIEWS=$(FINAL) HANDOFF_DIR=$(3) HANDOFF_MODE=$$* \
	    $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*.log 2>&1
	grep ' clock .*reference pin' $(HANDOFF_DIR)/logs/$(1)_$$*.log || true

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Sign-off's files come first, so that a missing one stops the hand-off
# before anything else is made. The manifest checks each file against the
# sign-off reports of this level and of the levels that read its views.
HANDOFF_REPORTS_$(1) := $(foreach level,$(1) $(foreach other,$(LEVELS),$(if $(filter $(1),$(BLOCKS_$(other))),$(other))),$(SIGNOFF_OUT)/full_$(level)/report.json)

$(3)/MANIFEST.rst: $$(HANDOFF_REPORTS_$(1)) $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --build $(BUILD) --signoff-build $(SIGNOFF_BUILD) --final $(2) --make-target $(FINAL_TARGET) \
	    --dir $(3) --signoff $(4) \
	    --blocks $(BLOCKS_$(1)) $$(foreach report,$$(HANDOFF_REPORTS_$(1)),--report $$(report)) --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_targets,$(level),$(BUILD)/$(level)$(FINAL),$(HANDOFF_DIR)/$(level),$(SIGNOFF_OUT)/full_$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))
