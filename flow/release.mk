# ============================================================================
# release.mk  Releases 1.1 to 1.3, ECOs on release 1.0
# ============================================================================

# Each release is built from its own copies of the files that later
# releases changed: release/1.0 holds those of 1.0, release/1.2 those of
# 1.1 and 1.2, which share them, and release/1.3 those of 1.0 to 1.3 that
# release 2.0 changed, the request path with its closing fix among them.
# Release 2.0 reads rtl/ alone (FLOW_RELEASE=2.0).
# Release 1.0's routed databases are the
# start of the ECO. Release 1.1 is the partition patched by the ECO and
# the top merged with it.
RELEASE_BASE   := release/1.0
released_files  = $(foreach file,$(2),$(firstword $(foreach release,$(1),$(wildcard release/$(release)/$(file))) $(file)))
release_files   = $(if $(filter 2.0,$(FLOW_RELEASE)),$(1),$(call released_files,1.0 1.2 1.3,$(1)))
RTL_1.1         = $(call released_files,1.2 1.3,$(RTL_$(1)))
RTL_1.3         = $(call released_files,1.3,$(RTL_$(1)))

ECO_LEVEL     := cidr_host
ECO_SYNTH     := $(BUILD)/$(ECO_LEVEL)_1.1
ECO_DIR       := $(BUILD)/$(ECO_LEVEL)_eco
ECO_START     := $(BUILD)/$(ECO_LEVEL)_route
TOP_ECO_DIR   := $(BUILD)/cidr_eco
TOP_START     := $(BUILD)/cidr_route

.PHONY: release-1.0 synth-1.1 eco-patch eco-cidr_host eco-cidr release-1.1
release-1.0: routed-cidr_host routed-cidr
synth-1.1:   $(ECO_SYNTH)/1_synth.v
eco-patch:   $(ECO_DIR)/patch.tcl
eco-cidr_host: $(ECO_DIR)/6_final.gds $(ECO_DIR)/$(ECO_LEVEL)_slow.lib $(ECO_DIR)/images/6_final.png
eco-cidr:    $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_DIR)/cidr_slow.lib $(TOP_ECO_DIR)/images/6_final.png
release-1.1: eco-cidr_host eco-cidr

# ----------------------------------------------------------------------------
# Partition: the changed RTL, synthesized as the released one was
# ----------------------------------------------------------------------------
$(ECO_SYNTH)/1_synth.v: $(call RTL_1.1,$(ECO_LEVEL)) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= \
	$(SYNTHESIZE) $(ECO_LEVEL) constraints/$(ECO_LEVEL).func.sdc $(@D) $(THREADS) $(call RTL_1.1,$(ECO_LEVEL)) > $(@D)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Partition: the patch and its layout stage
# ----------------------------------------------------------------------------
# The patch is the difference between the released and the new netlist,
# read against the netlist of the released layout
$(ECO_DIR)/patch.tcl: $(BUILD)/$(ECO_LEVEL)/1_synth.v $(ECO_SYNTH)/1_synth.v $(ECO_START)/6_final.odb scripts/eco_patch.py
	mkdir -p $(@D)/reports
	$(PYTHON) scripts/eco_patch.py --old $(BUILD)/$(ECO_LEVEL)/1_synth.v --new $(ECO_SYNTH)/1_synth.v \
	    --layout $(ECO_START)/6_final.v --tcl $@.part --report $(@D)/reports/patch.txt
	mv $@.part $@

$(ECO_DIR)/6_start.odb: $(ECO_START)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_START)/6_final.def $(@D)/6_start.def
	cp $< $@

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_start.odb $(ECO_DIR)/patch.tcl $(call STAGE_COMMON,$(ECO_LEVEL)) flow/functional_eco.tcl flow/eco_common.tcl $(CONSTRAINTS)
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(@D) $(PNR_RUN) flow/functional_eco.tcl > $(@D)/6_final.log 2>&1

$(eval $(call product_targets,$(ECO_LEVEL),$(ECO_DIR),_route))

# ----------------------------------------------------------------------------
# Top: the released database, merged with the patched partition
# ----------------------------------------------------------------------------
# The top's netlist, placement, tree and wires are those of 1.0. Its
# parasitics are copied with it, since nothing of its own changed.
TOP_FINAL_FILES := 6_final.odb 6_final.def 6_final.v $(foreach corner,slow typical fast,6_final_$(corner).spef)
$(TOP_ECO_DIR)/6_final.odb: $(TOP_START)/6_final.odb
	mkdir -p $(@D)
	$(foreach file,$(TOP_FINAL_FILES),cp $(TOP_START)/$(file) $(@D)/$(file);)

$(eval $(call product_targets,cidr,$(TOP_ECO_DIR),_eco))

# ----------------------------------------------------------------------------
# Release 1.0 as rebuilt
# ----------------------------------------------------------------------------
# The digests of the rebuilt 1.0 layouts are recorded, so that a change of
# the flow or a tool that alters them stops the ECO's start from passing as
# release 1.0. make record-release-1.0 writes them after a rebuild whose
# figures equal the sign-off run's.
RELEASE_DIGESTS := release/1.0/layout.sha256
RELEASE_LAYOUT  := $(foreach level,$(LEVELS),$(BUILD)/$(level)_route/6_final.def $(BUILD)/$(level)_route/6_final.v)

# Releases 1.0 and 1.1 must be synthesized from their own copies. The
# commands go to a file first: grep -q on a pipe can end make with SIGPIPE,
# which the shell's pipefail turns into a failure, or into a pass under !.
RELEASE_SOURCES := $(BUILD)/release_sources
.PHONY: check-release-sources
check-release-sources:
	mkdir -p $(RELEASE_SOURCES)
	$(MAKE) -n -B $(BUILD)/cidr_host/1_synth.v > $(RELEASE_SOURCES)/cidr_host_1.0.txt
	$(MAKE) -n -B $(ECO_SYNTH)/1_synth.v > $(RELEASE_SOURCES)/cidr_host_1.1.txt
	$(MAKE) -n -B $(BUILD)/cidr/1_synth.v BLOCK_VIEWS= > $(RELEASE_SOURCES)/cidr_1.0.txt
	grep -q ' $(RELEASE_BASE)/rtl/host/cidr_host_regs.sv ' $(RELEASE_SOURCES)/cidr_host_1.0.txt
	! grep -q ' rtl/host/cidr_host_regs.sv ' $(RELEASE_SOURCES)/cidr_host_1.0.txt
	grep -q ' release/1.2/rtl/host/cidr_host_regs.sv ' $(RELEASE_SOURCES)/cidr_host_1.1.txt
	! grep -q ' rtl/host/cidr_host_regs.sv ' $(RELEASE_SOURCES)/cidr_host_1.1.txt
	grep -q ' release/1.2/rtl/top/cidr_regs.sv ' $(RELEASE_SOURCES)/cidr_1.0.txt
	! grep -q ' rtl/top/cidr_regs.sv ' $(RELEASE_SOURCES)/cidr_1.0.txt
	$(MAKE) -n -B $(BUILD)/cidr_host_1.3/1_synth.v > $(RELEASE_SOURCES)/cidr_host_1.3.txt
	$(MAKE) -n -B $(BUILD)/2.0/cidr/1_synth.v BUILD=$(BUILD)/2.0 FLOW_RELEASE=2.0 BLOCK_VIEWS= > $(RELEASE_SOURCES)/cidr_2.0.txt
	$(foreach release,1.0 1.1 1.3,grep -q ' release/1.3/rtl/host/cidr_host_outstanding.sv ' $(RELEASE_SOURCES)/cidr_host_$(release).txt;)
	$(foreach release,1.0 1.1 1.3,! grep -q ' rtl/host/cidr_host_outstanding.sv ' $(RELEASE_SOURCES)/cidr_host_$(release).txt;)
	$(foreach release,1.0 1.1 1.3,grep -q ' release/1.3/rtl/host/cidr_host_req_path.sv ' $(RELEASE_SOURCES)/cidr_host_$(release).txt;)
	$(foreach release,1.0 1.1 1.3,! grep -q ' rtl/host/cidr_host_req_path.sv ' $(RELEASE_SOURCES)/cidr_host_$(release).txt;)
	grep -q ' release/1.3/rtl/top/cidr_port_ctrl.sv ' $(RELEASE_SOURCES)/cidr_1.0.txt
	grep -q ' rtl/top/cidr_port_ctrl.sv ' $(RELEASE_SOURCES)/cidr_2.0.txt
	! grep -q ' release/' $(RELEASE_SOURCES)/cidr_2.0.txt
	echo "releases 1.0 to 1.3 are synthesized from their own copies under release/, release 2.0 from rtl/"

.PHONY: record-release-1.0 check-release-1.0
record-release-1.0:
	$(PYTHON) scripts/check_kept.py --digests $(RELEASE_DIGESTS) \
	    --write "Generated by make record-release-1.0 (flow/release.mk, scripts/check_kept.py)" \
	    --write "from the layouts of release 1.0 rebuilt by make release-1.0 at $(THREADS) threads" \
	    $(RELEASE_LAYOUT)

check-release-1.0:
	$(PYTHON) scripts/check_kept.py --digests $(RELEASE_DIGESTS)

# ----------------------------------------------------------------------------
# Top: what it keeps
# ----------------------------------------------------------------------------
# The sign-off command's frozen check takes the top's netlist only (it
# refuses a start layout equal to the final one). Placement, pins, outline,
# tree and wires are kept when the layout files equal release 1.0's.
.PHONY: check-top-kept kept-selftest
check-top-kept:
	$(PYTHON) scripts/check_kept.py --start $(TOP_START) --final $(TOP_ECO_DIR) $(TOP_FINAL_FILES)

# One changed line and one missing file must each fail, against the
# start and against a digest
KEPT_SELFTEST := $(BUILD)/unit_checks/kept_selftest
KEPT_CASE     := tests/cases/unit_checks/partition.def
kept-selftest:
	rm -rf $(KEPT_SELFTEST)
	mkdir -p $(KEPT_SELFTEST)/start $(KEPT_SELFTEST)/moved $(KEPT_SELFTEST)/missing
	cp $(KEPT_CASE) $(KEPT_SELFTEST)/start/case.def
	cp $(KEPT_CASE) $(KEPT_SELFTEST)/missing/other.def
	sed '0,/ PLACED ( [0-9]* /s// PLACED ( 1 /' $(KEPT_CASE) > $(KEPT_SELFTEST)/moved/case.def
	! cmp -s $(KEPT_CASE) $(KEPT_SELFTEST)/moved/case.def
	$(PYTHON) scripts/check_kept.py --start $(KEPT_SELFTEST)/start --final $(KEPT_SELFTEST)/start case.def
	! $(PYTHON) scripts/check_kept.py --start $(KEPT_SELFTEST)/start --final $(KEPT_SELFTEST)/moved case.def
	! $(PYTHON) scripts/check_kept.py --start $(KEPT_SELFTEST)/start --final $(KEPT_SELFTEST)/missing case.def
	$(PYTHON) scripts/check_kept.py --digests $(KEPT_SELFTEST)/case.sha256 --write case $(KEPT_SELFTEST)/start/case.def
	$(PYTHON) scripts/check_kept.py --digests $(KEPT_SELFTEST)/case.sha256
	sed 's,/start/,/moved/,' $(KEPT_SELFTEST)/case.sha256 > $(KEPT_SELFTEST)/moved.sha256
	! $(PYTHON) scripts/check_kept.py --digests $(KEPT_SELFTEST)/moved.sha256
	echo "kept-files check: passed its cases and failed each changed one"

# ============================================================================
# Release 1.2: spare cells on release 1.1
# ============================================================================
# Each level's stage starts from its release 1.1 database. The top's stage
# reads the partition views of release 1.2, and its GDS is merged with the
# partition's new GDS.
SPARE_START_cidr_host := $(ECO_DIR)
SPARE_START_cidr      := $(TOP_ECO_DIR)
SPARE_VIEWS_cidr_host := _route
SPARE_VIEWS_cidr      := _spare
SPARE_INPUTS_cidr_host :=
SPARE_INPUTS_cidr      := $(foreach corner,slow typical fast,$(BUILD)/cidr_host_spare/cidr_host_$(corner).lib) \
                          $(BUILD)/cidr_host_spare/cidr_host.lef

.PHONY: spare-cidr_host spare-cidr release-1.2
spare-cidr_host: $(BUILD)/cidr_host_spare/6_final.gds $(BUILD)/cidr_host_spare/cidr_host_slow.lib $(BUILD)/cidr_host_spare/images/6_final.png
spare-cidr:      $(BUILD)/cidr_spare/6_final.gds $(BUILD)/cidr_spare/cidr_slow.lib $(BUILD)/cidr_spare/images/6_final.png
release-1.2:     spare-cidr_host spare-cidr

define spare_targets
$(BUILD)/$(1)_spare/6_start.odb: $(SPARE_START_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(SPARE_START_$(1))/6_final.def $$(@D)/6_start.def
	cp $$< $$@

$(BUILD)/$(1)_spare/6_final.odb: $(BUILD)/$(1)_spare/6_start.odb $(SPARE_INPUTS_$(1)) $(call STAGE_COMMON,$(1)) \
        flow/spare_eco.tcl flow/spares.tcl flow/eco_common.tcl $(CONSTRAINTS)
	LEVEL=$(1) BUILD_DIR=$$(@D) BLOCK_VIEWS=$(SPARE_VIEWS_$(1)) $$(PNR_RUN) flow/spare_eco.tcl > $$(@D)/6_final.log 2>&1

$(call product_targets,$(1),$(BUILD)/$(1)_spare,$(SPARE_VIEWS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call spare_targets,$(level))))

# ============================================================================
# Failure of the ECO stages on a bad input
# ============================================================================
# Each stage runs on its own copy of its start with constraints that no
# layout meets, and must stop on the final layout's negative slack
ECO_FAIL_DIR := $(BUILD)/eco_fail
ECO_FAIL_SDC := tests/cases/eco/cidr_host.tight.sdc

.PHONY: eco-fail-functional eco-fail-spare eco-fail-spare-wires eco-fail
eco-fail: eco-fail-functional eco-fail-spare eco-fail-spare-wires

eco-fail-functional: $(ECO_DIR)/6_start.odb $(ECO_DIR)/patch.tcl
	rm -rf $(ECO_FAIL_DIR)/functional
	mkdir -p $(ECO_FAIL_DIR)/functional
	cp $(ECO_DIR)/6_start.odb $(ECO_DIR)/patch.tcl $(ECO_FAIL_DIR)/functional/
	$(call expect_eco_failure,functional_eco.tcl,$(ECO_FAIL_DIR)/functional,_route)

eco-fail-spare: $(BUILD)/cidr_host_spare/6_start.odb
	rm -rf $(ECO_FAIL_DIR)/spare
	mkdir -p $(ECO_FAIL_DIR)/spare
	cp $< $(ECO_FAIL_DIR)/spare/
	$(call expect_eco_failure,spare_eco.tcl,$(ECO_FAIL_DIR)/spare,_route)

# With the clock tree's root left free, the router moves some of its
# wires, and the stage must stop on the changed wires
eco-fail-spare-wires: $(BUILD)/cidr_host_spare/6_start.odb
	rm -rf $(ECO_FAIL_DIR)/spare_wires
	mkdir -p $(ECO_FAIL_DIR)/spare_wires
	cp $< $(ECO_FAIL_DIR)/spare_wires/
	if LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_FAIL_DIR)/spare_wires BLOCK_VIEWS=_route SPARE_HOLD_NDR=0 \
	        $(PNR_RUN) flow/spare_eco.tcl > $(ECO_FAIL_DIR)/spare_wires/6_final.log 2>&1; then \
	    echo "spare_eco.tcl passed with the clock root free"; exit 1; \
	fi
	grep -E 'spares: [0-9]+ nets other than the tie nets changed their wires' $(ECO_FAIL_DIR)/spare_wires/6_final.log
	echo "spare_eco.tcl failed on the changed wires, as it must"

# $(call expect_eco_failure,SCRIPT,FOLDER,BLOCK_VIEWS)
define expect_eco_failure
	if LEVEL=$(ECO_LEVEL) BUILD_DIR=$(2) BLOCK_VIEWS=$(3) ECO_SDC=$(ECO_FAIL_SDC) \
	        $(PNR_RUN) flow/$(1) > $(2)/6_final.log 2>&1; then \
	    echo "$(1) passed constraints that no layout meets"; exit 1; \
	fi
	grep -E 'ECO: the final layout fails: .*setup slack -' $(2)/6_final.log
	echo "$(1) failed on the bad input, as it must"
endef

# ============================================================================
# Release 1.3: a metal-only ECO on release 1.2's spares
# ============================================================================
# The patch of each level is written in eco/1.3 and found on release 1.2's
# layout netlist; the stage takes spares for it and routes only the nets
# that it touches. The top's stage reads the partition views of release
# 1.3, and its GDS is merged with the partition's new GDS.
METAL_START_cidr_host  := $(BUILD)/cidr_host_spare
METAL_START_cidr       := $(BUILD)/cidr_spare
METAL_VIEWS_cidr_host  := _route
METAL_VIEWS_cidr       := _metal
METAL_INPUTS_cidr_host :=
METAL_INPUTS_cidr      := $(foreach corner,slow typical fast,$(BUILD)/cidr_host_metal/cidr_host_$(corner).lib) \
                          $(BUILD)/cidr_host_metal/cidr_host.lef

.PHONY: metal-patch-cidr_host metal-patch-cidr metal-cidr_host metal-cidr release-1.3
metal-patch-cidr_host: $(BUILD)/cidr_host_metal/patch.tcl
metal-patch-cidr:      $(BUILD)/cidr_metal/patch.tcl
metal-cidr_host: $(BUILD)/cidr_host_metal/6_final.gds $(BUILD)/cidr_host_metal/cidr_host_slow.lib $(BUILD)/cidr_host_metal/images/6_final.png
metal-cidr:      $(BUILD)/cidr_metal/6_final.gds $(BUILD)/cidr_metal/cidr_slow.lib $(BUILD)/cidr_metal/images/6_final.png
release-1.3:     metal-cidr_host metal-cidr

# The mask compare of the hand-off reads release 1.2's GDS of each level,
# which the metal-only stage itself does not need
release-1.3:     release-1.2

# Each level's RTL of release 1.3, synthesized as the released one was,
# for the equivalence of the final netlist. The top takes the partition as
# a block, by release 1.0's views, as its own synthesis did.
define synth_1.3
$(BUILD)/$(1)_1.3/1_synth.v: $(call RTL_1.3,$(1)) $(CONSTRAINTS) tools/synth.tcl $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)_route/$(block)_slow.lib)
	mkdir -p $$(@D)
	SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	SYNTH_BLOCK_LIBS="$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)_route/$(block)_slow.lib)" \
	$$(SYNTHESIZE) $(1) constraints/$(1).func.sdc $$(@D) $(THREADS) $(call RTL_1.3,$(1)) > $$(@D)/1_synth.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call synth_1.3,$(level))))

.PHONY: synth-1.3
synth-1.3: $(foreach level,$(LEVELS),$(BUILD)/$(level)_1.3/1_synth.v)
release-1.3: synth-1.3

define metal_targets
$(BUILD)/$(1)_metal/patch.tcl: $(METAL_START_$(1))/6_final.odb eco/1.3/$(1).patch scripts/metal_patch.py scripts/eco_patch.py flow/spares.tcl
	mkdir -p $$(@D)/reports
	$(PYTHON) scripts/metal_patch.py --layout $(METAL_START_$(1))/6_final.v --patch eco/1.3/$(1).patch --spares flow/spares.tcl \
	    --tcl $$@.part --report $$(@D)/reports/patch.txt
	mv $$@.part $$@

$(BUILD)/$(1)_metal/6_start.odb: $(METAL_START_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(METAL_START_$(1))/6_final.def $$(@D)/6_start.def
	cp $$< $$@

$(BUILD)/$(1)_metal/6_final.odb: $(BUILD)/$(1)_metal/6_start.odb $(BUILD)/$(1)_metal/patch.tcl $(METAL_INPUTS_$(1)) \
        $(call STAGE_COMMON,$(1)) flow/metal_eco.tcl flow/spares.tcl flow/eco_common.tcl $(CONSTRAINTS)
	LEVEL=$(1) BUILD_DIR=$$(@D) BLOCK_VIEWS=$(METAL_VIEWS_$(1)) $$(PNR_RUN) flow/metal_eco.tcl > $$(@D)/6_final.log 2>&1

$(call product_targets,$(1),$(BUILD)/$(1)_metal,$(METAL_VIEWS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call metal_targets,$(level))))

# ----------------------------------------------------------------------------
# Failure of the metal-only stage on a bad input
# ----------------------------------------------------------------------------
# A patch whose gate is a kind that the spare mix lacks must stop the patch
# script and the stage, and one whose gate leaves an input out the script. With the spares' tie nets counted as switching, the
# top's stage meets the tie wires inside a clock root's rule spacing that
# release 1.2 left, and must stop on the breach.
# Each run's folder stands beside the level's builds, where the top finds
# the partition's views
METAL_FAIL_DIR := $(BUILD)/metal_fail

.PHONY: metal-fail metal-fail-kind metal-fail-pins metal-fail-spacing
metal-fail: metal-fail-kind metal-fail-pins metal-fail-spacing metal-paths-fail

# A gate that leaves an input unnamed would be proved without it, while the
# stage leaves that input tied low: the script must refuse it
metal-fail-pins: $(METAL_START_cidr_host)/6_final.odb
	rm -rf $(METAL_FAIL_DIR)_pins
	mkdir -p $(METAL_FAIL_DIR)_pins
	sed 's/^\(gate logged1_next *AO22 *A1=logged1_set A2=rst_high\) B1=0 B2=0/\1/' eco/1.3/cidr_host.patch \
	    > $(METAL_FAIL_DIR)_pins/cidr_host.patch
	! cmp -s eco/1.3/cidr_host.patch $(METAL_FAIL_DIR)_pins/cidr_host.patch
	if $(PYTHON) scripts/metal_patch.py --layout $(METAL_START_cidr_host)/6_final.v --patch $(METAL_FAIL_DIR)_pins/cidr_host.patch \
	        --spares flow/spares.tcl --tcl $(METAL_FAIL_DIR)_pins/patch.tcl --report $(METAL_FAIL_DIR)_pins/patch.txt \
	        > $(METAL_FAIL_DIR)_pins/patch.log 2>&1; then \
	    echo "metal_patch.py took a gate with an input left out"; exit 1; \
	fi
	grep 'gate logged1_next names pins A1 A2, where AO22 has A1 A2 B1 B2' $(METAL_FAIL_DIR)_pins/patch.log
	echo "the patch script failed on a gate with an input left out, as it must"

metal-fail-kind: $(BUILD)/cidr_host_metal/6_start.odb $(BUILD)/cidr_host_metal/patch.tcl
	rm -rf $(METAL_FAIL_DIR)_kind
	mkdir -p $(METAL_FAIL_DIR)_kind/reports
	sed 's/^gate \(read30 *\)AO22 /gate \1OAI21 /' eco/1.3/cidr_host.patch > $(METAL_FAIL_DIR)_kind/cidr_host.patch
	! cmp -s eco/1.3/cidr_host.patch $(METAL_FAIL_DIR)_kind/cidr_host.patch
	if $(PYTHON) scripts/metal_patch.py --layout $(METAL_START_cidr_host)/6_final.v --patch $(METAL_FAIL_DIR)_kind/cidr_host.patch \
	        --spares flow/spares.tcl --tcl $(METAL_FAIL_DIR)_kind/script_patch.tcl --report $(METAL_FAIL_DIR)_kind/patch.txt \
	        > $(METAL_FAIL_DIR)_kind/patch.log 2>&1; then \
	    echo "metal_patch.py took a gate that no spare gives"; exit 1; \
	fi
	grep 'gate read30 needs a OAI21, which no spare gives' $(METAL_FAIL_DIR)_kind/patch.log
	cp $(BUILD)/cidr_host_metal/6_start.odb $(BUILD)/cidr_host_metal/6_start.def $(METAL_FAIL_DIR)_kind/
	sed 's/{read30 AO22 AO22x1_ASAP7_75t_R /{read30 OAI21 OAI21x1_ASAP7_75t_R /' $(BUILD)/cidr_host_metal/patch.tcl > $(METAL_FAIL_DIR)_kind/patch.tcl
	! cmp -s $(BUILD)/cidr_host_metal/patch.tcl $(METAL_FAIL_DIR)_kind/patch.tcl
	if LEVEL=cidr_host BUILD_DIR=$(METAL_FAIL_DIR)_kind BLOCK_VIEWS=_route \
	        $(PNR_RUN) flow/metal_eco.tcl > $(METAL_FAIL_DIR)_kind/6_final.log 2>&1; then \
	    echo "metal_eco.tcl took a gate that no spare gives"; exit 1; \
	fi
	grep 'metal: read30 needs a OAI21 (OAI21x1_ASAP7_75t_R), which no spare gives' $(METAL_FAIL_DIR)_kind/6_final.log
	echo "the patch script and the stage failed on a kind that the mix lacks, as they must"

metal-fail-spacing: $(BUILD)/cidr_metal/6_start.odb $(BUILD)/cidr_metal/patch.tcl $(METAL_INPUTS_cidr)
	rm -rf $(METAL_FAIL_DIR)_spacing
	mkdir -p $(METAL_FAIL_DIR)_spacing/reports
	cp $(BUILD)/cidr_metal/6_start.odb $(BUILD)/cidr_metal/6_start.def $(BUILD)/cidr_metal/patch.tcl $(METAL_FAIL_DIR)_spacing/
	if LEVEL=cidr BUILD_DIR=$(METAL_FAIL_DIR)_spacing BLOCK_VIEWS=_metal METAL_CHECK_TIES=1 \
	        $(PNR_RUN) flow/metal_eco.tcl > $(METAL_FAIL_DIR)_spacing/6_final.log 2>&1; then \
	    echo "metal_eco.tcl passed with wires inside a clock root's rule spacing"; exit 1; \
	fi
	grep -E "metal: [0-9]+ switching wires inside a clock root's rule spacing" $(METAL_FAIL_DIR)_spacing/6_final.log
	echo "metal_eco.tcl failed on the spacing breach, as it must"

# Slack through each net of the patch, at the slow and the fast corner,
# against the patch margins
.PHONY: metal-paths-cidr_host metal-paths-cidr
metal-paths-cidr_host metal-paths-cidr: metal-paths-%: $(BUILD)/%_metal/6_final.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$*_metal BLOCK_VIEWS=$(METAL_VIEWS_$*) $(PNR_RUN) flow/metal_paths.tcl > $(BUILD)/$*_metal/metal_paths.log 2>&1 \
	    || { tail -3 $(BUILD)/$*_metal/metal_paths.log; exit 1; }
	cat $(BUILD)/$*_metal/reports/metal_paths.txt

# The partition's new scan links have about 21 ps of hold: with a hold
# margin of 30 ps the check must fail on them
.PHONY: metal-paths-fail
metal-paths-fail: $(BUILD)/cidr_host_metal/6_final.odb
	rm -rf $(METAL_FAIL_DIR)_paths
	mkdir -p $(METAL_FAIL_DIR)_paths/reports
	cp $(BUILD)/cidr_host_metal/6_final.odb $(METAL_FAIL_DIR)_paths/
	cp $(BUILD)/cidr_host_metal/6_final_*.spef $(METAL_FAIL_DIR)_paths/
	if LEVEL=cidr_host BUILD_DIR=$(METAL_FAIL_DIR)_paths METAL_HOLD_MARGIN=30 \
	        $(PNR_RUN) flow/metal_paths.tcl > $(METAL_FAIL_DIR)_paths/metal_paths.log 2>&1; then \
	    echo "metal_paths.tcl passed nets under a hold margin of 30 ps"; exit 1; \
	fi
	grep -E 'metal paths: under a margin: .*metal_[a-z0-9]+_scan hold [0-9.]+ ps' $(METAL_FAIL_DIR)_paths/metal_paths.log
	echo "metal_paths.tcl failed on nets under the margin, as it must"
