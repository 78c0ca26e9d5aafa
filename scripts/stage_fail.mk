# ============================================================================
# stage_fail.mk  Metal-only stage: stops on bad inputs, layer trial
# ============================================================================

# ----------------------------------------------------------------------------
# Stops on a bad input
# ----------------------------------------------------------------------------
# Each run copies release 1.3's partition start and patch into a folder of
# its own beside the level builds, and spoils the start or the constraints.
# The stage moves no cell whatever its input, so the cell run has the stage
# move one itself (METAL_FAIL_INJECT).
METAL_STOP_SDC   := tests/cases/metal/cidr_host.tight.sdc
METAL_BAD_START  := tests/cases/metal/bad_start.tcl
METAL_STOPS      := slack marker blockage wire cell
comma            := ,

.PHONY: metal-stops-fail $(addprefix metal-fail-,$(METAL_STOPS))
metal-stops-fail: $(addprefix metal-fail-,$(METAL_STOPS))

# $(call expect_metal_stop,NAME,STAGE SETTINGS,ERROR LINE,START FAULT)
define expect_metal_stop
	rm -rf $(METAL_FAIL_DIR)_$(1)
	mkdir -p $(METAL_FAIL_DIR)_$(1)/reports
	cp $(BUILD)/cidr_host_metal/6_start.odb $(BUILD)/cidr_host_metal/6_start.def $(BUILD)/cidr_host_metal/patch.tcl \
	    $(METAL_FAIL_DIR)_$(1)/
	$(if $(4),BUILD_DIR=$(METAL_FAIL_DIR)_$(1) BAD_START=$(4) $(PNR_RUN) $(METAL_BAD_START) \
	    > $(METAL_FAIL_DIR)_$(1)/bad_start.log 2>&1 || { tail -3 $(METAL_FAIL_DIR)_$(1)/bad_start.log; exit 1; })
	$(if $(4),grep '^bad start: ' $(METAL_FAIL_DIR)_$(1)/bad_start.log)
	if LEVEL=cidr_host BUILD_DIR=$(METAL_FAIL_DIR)_$(1) BLOCK_VIEWS=_route $(2) \
	        $(PNR_RUN) flow/metal_eco.tcl > $(METAL_FAIL_DIR)_$(1)/6_final.log 2>&1; then \
	    echo "metal_eco.tcl passed a bad input ($(1))"; exit 1; \
	fi
	grep -E '^Error: metal_eco.tcl, [0-9]+ $(3)' $(METAL_FAIL_DIR)_$(1)/6_final.log
	echo "metal_eco.tcl stopped on the $(1) check, as it must"
endef

METAL_STOP_INPUTS := $(BUILD)/cidr_host_metal/6_start.odb $(BUILD)/cidr_host_metal/patch.tcl

# Constraints that the layout misses at the slow corner's setup and the
# fast corner's hold
metal-fail-slack: $(METAL_STOP_INPUTS)
	$(call expect_metal_stop,slack,ECO_SDC=$(METAL_STOP_SDC),ECO: the final layout fails: setup slack -[0-9.]+ ps at slow.* hold slack -[0-9.]+ ps at fast)

# The router leaves faults among supplies and blockages uncounted, so only
# the final check can see a blockage across a strap
metal-fail-marker: $(METAL_STOP_INPUTS)
	$(call expect_metal_stop,marker,,ECO: the final layout fails: [1-9][0-9]* router DRC markers,strap_blockage)

# A blockage clear of the stage's own must count among the other markers
metal-fail-blockage: $(METAL_STOP_INPUTS)
	$(call expect_metal_stop,blockage,,metal: [1-9][0-9]* router markers not against the blockages$(comma) such as .* on M3 at .*obstruction,wire_blockage)

# hold_nets holds routed nets only, so the router wires an open net
metal-fail-wire: $(METAL_STOP_INPUTS)
	$(call expect_metal_stop,wire,,metal: 1 held nets changed their wires$(comma) such as ,open_net)

metal-fail-cell: $(METAL_STOP_INPUTS)
	$(call expect_metal_stop,cell,METAL_FAIL_INJECT=cell,metal: cells changed: \{\S+ moved\}$$)

# ----------------------------------------------------------------------------
# Layer trial
# ----------------------------------------------------------------------------
# Release 1.3's patches on release 1.2, with the touched nets held to the
# lowest layers that route them with no marker and meet the patch margins.
# The top's folder reads the partition views of the trial.
LAYERS_TOP_cidr_host    := M3
LAYERS_TOP_cidr         := M3
LAYERS_VIEWS_cidr_host  := _route
LAYERS_VIEWS_cidr       := _layers
LAYERS_INPUTS_cidr_host :=
LAYERS_INPUTS_cidr      := $(foreach corner,slow typical fast,$(BUILD)/cidr_host_layers/cidr_host_$(corner).lib) \
                           $(BUILD)/cidr_host_layers/cidr_host.lef

define layers_targets
$(BUILD)/$(1)_layers/6_start.odb: $(METAL_START_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(METAL_START_$(1))/6_final.def $$(@D)/6_start.def
	cp $$< $$@

$(BUILD)/$(1)_layers/patch.tcl: $(BUILD)/$(1)_metal/patch.tcl
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)_layers/6_final.odb: $(BUILD)/$(1)_layers/6_start.odb $(BUILD)/$(1)_layers/patch.tcl $(LAYERS_INPUTS_$(1)) \
        $(call STAGE_COMMON,$(1)) flow/metal_eco.tcl flow/spares.tcl flow/eco_common.tcl $(CONSTRAINTS)
	LEVEL=$(1) BUILD_DIR=$$(@D) BLOCK_VIEWS=$(LAYERS_VIEWS_$(1)) METAL_ROUTE_TOP_LAYER=$(LAYERS_TOP_$(1)) \
	    $$(PNR_RUN) flow/metal_eco.tcl > $$(@D)/6_final.log 2>&1

$(call product_targets,$(1),$(BUILD)/$(1)_layers,$(LAYERS_VIEWS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call layers_targets,$(level))))

# Masks against release 1.2's GDS, and slack through the patch's nets
.PHONY: metal-layers-trial metal-layers-cidr_host metal-layers-cidr
metal-layers-trial: metal-layers-cidr_host metal-layers-cidr

metal-layers-cidr_host metal-layers-cidr: metal-layers-%: $(BUILD)/%_layers/6_final.gds
	$(call mask_diff,$(BUILD)/$*_spare/6_final.gds,$(BUILD)/$*_layers/6_final.gds,$*,$(BUILD)/$*_layers/reports/masks.txt) \
	    --metal "$(MASK_METAL_$*)" > $(BUILD)/$*_layers/masks.log 2>&1 || { tail -3 $(BUILD)/$*_layers/masks.log; exit 1; }
	LEVEL=$* BUILD_DIR=$(BUILD)/$*_layers BLOCK_VIEWS=$(LAYERS_VIEWS_$*) $(PNR_RUN) flow/metal_paths.tcl \
	    > $(BUILD)/$*_layers/metal_paths.log 2>&1 || { tail -3 $(BUILD)/$*_layers/metal_paths.log; exit 1; }
	grep '^Result:' $(BUILD)/$*_layers/reports/masks.txt
	cat $(BUILD)/$*_layers/reports/metal_paths.txt
