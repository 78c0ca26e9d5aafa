# ============================================================================
# stages.mk  Clock tree, routing, finishing and routed views
# ============================================================================

# The stages after placement run in a folder of their own, LEVEL_route,
# from a copy of the level's placement, so that a new placement or netlist
# never lands under a routing run that is going on.
STAGE_LEVELS := cidr_host cidr
STAGE_COMMON  = flow/common.tcl flow/corners.tcl flow/$(1).settings.tcl flow/$(1).stages.tcl $(wildcard tools/hooks/*.tcl)

KLAYOUT      ?= klayout
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
CELL_GDS      = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Views of a level's hardened blocks, from the builds of the suffix given
BLOCK_LEFS = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)$(2)/$(block).lef)
BLOCK_GDS  = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)$(2)/6_final.gds)

# The register file has no layout: its cell stays empty in the GDS
GDS_ALLOW_EMPTY := fake.*

# GDS, routed views and picture of a level's final database
# $(call product_targets,LEVEL,FOLDER,BLOCK_SUFFIX)
define product_targets
# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# A run-time copy of the kit's layer technology with absolute LEF paths:
# the kit's paths count from the DEF's folder, and a DEF streamed from
# elsewhere loses its vias with warnings only.
$(2)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(call BLOCK_LEFS,$(1),$(3))
	mkdir -p $$(@D)
	sed -e 's,<base-path>.*</base-path>,<base-path>$(PLATFORM_DIR)/KLayout/</base-path>,' \
	    -e 's,<lef-files>.*</lef-files>,$(foreach lef,$(GDS_LEFS) $(abspath $(call BLOCK_LEFS,$(1),$(3))),<lef-files>$(lef)</lef-files>),' $$< > $$@
	test $$$$(grep -o '<lef-files>' $$@ | wc -l) -eq $(words $(GDS_LEFS) $(call BLOCK_LEFS,$(1),$(3)))

# The hardened partitions are merged from their own GDS
$(2)/6_final.gds: $(2)/6_final.odb $(2)/klayout.lyt $(call BLOCK_GDS,$(1),$(3))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(CELL_GDS) $(call BLOCK_GDS,$(1),$(3))" \
	    -rd tech_file=$(2)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(2)/6_final_gds.log 2>&1
	! grep -q '^\[ERROR\]' $(2)/6_final_gds.log

# ----------------------------------------------------------------------------
# Views for the top, one session a corner
# ----------------------------------------------------------------------------
# The hardened blocks' views come from the builds of the suffix given
$(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(2)/$(1).lef &: \
        $(2)/6_final.odb $(CONSTRAINTS) $(call STAGE_COMMON,$(1)) flow/route_views.tcl \
        $(foreach block,$(BLOCKS_$(1)),$(foreach corner,slow typical fast,$(BUILD)/$(block)$(3)/$(block)_$(corner).lib))
	rm -f $(2)/views.log
	for corner in slow typical fast; do \
	    LEVEL=$(1) BUILD_DIR=$(2) BLOCK_VIEWS=$(3) VIEW_CORNER=$$$$corner $$(PNR_RUN) flow/route_views.tcl >> $(2)/views.log 2>&1; \
	done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(2)/images/6_final.png: $(2)/6_final.odb flow/common.tcl flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(2) BLOCK_VIEWS=$(3) STAGE=6_final $$(PICTURE_RUN) flow/picture.tcl > $(2)/picture.log 2>&1
endef

# $(call stage_targets,LEVEL,FOLDER)
define stage_targets
.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1) routed-views-$(1) routed-$(1)
cts-$(1):          $(2)/4_cts.odb
route-$(1):        $(2)/5_route.odb
eco-$(1):          $(2)/5_eco.odb
finish-$(1):       $(2)/6_final.odb
gds-$(1):          $(2)/6_final.gds
routed-views-$(1): $(2)/$(1)_slow.lib
routed-$(1):       finish-$(1) gds-$(1) routed-views-$(1) $(2)/images/6_final.png

# ----------------------------------------------------------------------------
# Placement copy
# ----------------------------------------------------------------------------
$(2)/3_place.odb: $(BUILD)/$(1)/3_place.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/3_place.def $(2)/3_place.def
	cp $$< $$@

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
$(2)/4_cts.odb: $(2)/3_place.odb $(call STAGE_COMMON,$(1)) flow/cts.tcl $(CONSTRAINTS)
	LEVEL=$(1) BUILD_DIR=$(2) $$(PNR_RUN) flow/cts.tcl > $(2)/4_cts.log 2>&1

$(2)/5_route.odb: $(2)/4_cts.odb $(call STAGE_COMMON,$(1)) flow/route.tcl
	LEVEL=$(1) BUILD_DIR=$(2) $$(PNR_RUN) flow/route.tcl > $(2)/5_route.log 2>&1

# The last timing and clock misses are mended on the routed database
$(2)/5_eco.odb: $(2)/5_route.odb $(call STAGE_COMMON,$(1)) flow/eco.tcl
	LEVEL=$(1) BUILD_DIR=$(2) $$(PNR_RUN) flow/eco.tcl > $(2)/5_eco.log 2>&1

$(2)/6_final.odb: $(2)/5_eco.odb $(call STAGE_COMMON,$(1)) flow/finish.tcl
	LEVEL=$(1) BUILD_DIR=$(2) $$(PNR_RUN) flow/finish.tcl > $(2)/6_final.log 2>&1

$(call product_targets,$(1),$(2),_route)
endef
$(foreach level,$(STAGE_LEVELS),$(eval $(call stage_targets,$(level),$(BUILD)/$(level)_route)))
