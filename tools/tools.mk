# ============================================================================
# tools.mk  Programs and options that run each step of the flow
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
PICTURE_TOOL := openroad
EQUIV_TOOL   := eqcheck

# ----------------------------------------------------------------------------
# Step commands
# ----------------------------------------------------------------------------
# Synthesis: tools/synth.tcl LEVEL SDC OUT_DIR THREADS FILES..
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout: a script of OpenROAD commands, run to its end
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Pictures: the router draws none, so OpenROAD reads the stage's DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-picture \
              $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Power by cell on a sign-off run's layout: OpenROAD reads the database
# that the sign-off command wrote, whose schema the router refuses
POWER_RUN = $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Router options beyond OpenROAD's, spliced into the layout steps
# ----------------------------------------------------------------------------
# repair_design leaves the nets of ports under case analysis alone unless
# told, and scan_en is one of them in the functional constraints.
export REPAIR_DESIGN_OPTIONS := -case_ports

# Scripts of the router's own commands that the flow's steps run at set
# points (flow/common.tcl, tool_hook)
export FLOW_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Constraint names that match nothing
# ----------------------------------------------------------------------------
# Lines of the synthesis and layout logs that tell of a name in the SDC
# that matched no object
UNMATCHED_MESSAGES := Warning: \[SDC-|\[WARNING STA-03[0-9][0-9]\] .* not found

# ----------------------------------------------------------------------------
# Equivalence of a placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the build folder's real path with its inputs in in/: the
# reference from the RTL, the functional netlist, the synthesis stages as
# hints and unpacked slow-corner libraries.
# $(call equivalence,LEVEL,BUILD_DIR,RTL_FILES)
define equivalence
	rm -rf $(realpath $(2))/equivalence
	mkdir -p $(realpath $(2))/equivalence/in/lib
	for lib in $(EQUIV_LIBS); do \
	    zcat -f $$lib > $(realpath $(2))/equivalence/in/lib/$$(basename $$lib .gz); \
	done
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(realpath $(2))/equivalence/in/ref.findings -o $(realpath $(2))/equivalence/in/ref.v $(3) \
	    > $(2)/equivalence.log 2>&1
	cp $(2)/3_place.functional.v $(realpath $(2))/equivalence/in/net.v
	cp -r $(2)/stages $(realpath $(2))/equivalence/in/stages
	{ cat tools/$(1).equivalence.yaml; \
	  echo "liberty_files: [$$(cd $(realpath $(2))/equivalence && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	} > $(realpath $(2))/equivalence/job.yaml
	cd $(realpath $(2))/equivalence && $(EQUIV_TOOL) --config job.yaml >> $(abspath $(2))/equivalence.log 2>&1
endef

EQUIV_LIBS = $(filter-out %_FAKE.lib,$(sort $(foreach vt,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
