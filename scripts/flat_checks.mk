# ============================================================================
# flat_checks.mk  Flat timing and clock checks of the routed unit
# ============================================================================

FLAT_LEVEL   ?= cidr
FLAT_DIR     := $(if $(BUILD),$(BUILD),build)/flat
FLAT_BUILD    = $(BUILD)/$(FLAT_LEVEL)$(FINAL)
FLAT_MODES   ?= func shift mbist
FLAT_SECONDS ?= 1800
PYTHON       ?= python3

# The specification's limits for every register and SRAM clock pin of the
# unit at the slow corner, in ps
FLAT_INSERTION_MAX := 595
FLAT_SKEW_MAX      := 100

# Register cells of the kit as the netlists name them, and the SRAM's clocks
FLAT_REGISTER_CELLS := ^(DFF|SDF)
FLAT_SRAM_CELL      := fakeregfile_128x64
FLAT_SRAM_PINS      := wclk rclk

# Spare flops have their clock pins tied low, so no clock reaches them
FLAT_UNCLOCKED      := spare_g*=spare register, tied off and on no clock until a fix takes it

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLAT_NETLIST        = $(FLAT_BUILD)/6_final.v
FLAT_BLOCK_NETLISTS = $(foreach block,$(BLOCKS_$(FLAT_LEVEL)),$(BUILD)/$(block)$(FINAL)/6_final.v)
FLAT_PARASITICS     = $(foreach corner,slow fast,$(FLAT_BUILD)/6_final_$(corner).spef \
                          $(foreach block,$(BLOCKS_$(FLAT_LEVEL)),$(BUILD)/$(block)$(FINAL)/6_final_$(corner).spef))
FLAT_INPUTS         = $(FLAT_NETLIST) $(FLAT_BLOCK_NETLISTS) $(FLAT_PARASITICS) $(CONSTRAINTS) \
                      flow/common.tcl flow/corners.tcl flow/$(FLAT_LEVEL).settings.tcl flow/$(FLAT_LEVEL).stages.tcl \
                      scripts/flat_design.tcl

# One session a corner and mode: with several corners loaded, a session
# mixes their libraries
flat_session = LEVEL=$(FLAT_LEVEL) BUILD_DIR=$(FLAT_BUILD) BLOCK_VIEWS=$(FINAL) FLAT_DIR=$(FLAT_DIR) \
               timeout $(FLAT_SECONDS) $(PNR_RUN)

# ============================================================================
# Timing
# ============================================================================
FLAT_TIMING_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(FLAT_DIR)/timing_$(mode)_$(corner).txt))

$(FLAT_DIR)/timing_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(flat_session) scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$*.log 2>&1

.PHONY: flat-timing
flat-timing: $(FLAT_TIMING_REPORTS) scripts/flat_checks.py
	$(PYTHON) scripts/flat_checks.py timing $(foreach mode,$(FLAT_MODES),--mode $(mode)) $(FLAT_TIMING_REPORTS) | tee $(FLAT_DIR)/timing_summary.txt

# ============================================================================
# Clock insertion and skew
# ============================================================================
$(FLAT_DIR)/clock_sinks.tsv: $(FLAT_INPUTS) scripts/flat_clock.tcl
	mkdir -p $(@D)
	CORNER=slow $(flat_session) scripts/flat_clock.tcl > $(FLAT_DIR)/clock.log 2>&1

flat_clock_judge = $(PYTHON) scripts/flat_checks.py clock $(1) --netlist $(2) $(foreach netlist,$(3),--block-netlist $(netlist)) \
                   --top $(4) --register-cells '$(FLAT_REGISTER_CELLS)' --sram-cell $(FLAT_SRAM_CELL) \
                   --sram-pins $(FLAT_SRAM_PINS) --insertion-max $(FLAT_INSERTION_MAX) --skew-max $(FLAT_SKEW_MAX) \
                   --unclocked '$(FLAT_UNCLOCKED)'

.PHONY: flat-clock
flat-clock: $(FLAT_DIR)/clock_sinks.tsv scripts/flat_checks.py
	$(call flat_clock_judge,$<,$(FLAT_NETLIST),$(FLAT_BLOCK_NETLISTS),$(FLAT_LEVEL)) | tee $(FLAT_DIR)/clock_summary.txt

.PHONY: flat-checks
flat-checks: flat-timing flat-clock

# ============================================================================
# Judge on doctored reports
# ============================================================================
# The cases pass as written, their spare flops named and left out. One
# negative setup slack, one sink at 700 ps, a missing report, a missing
# sink and a register of the function on no clock must each fail.
FLAT_CASES    := tests/cases/flat
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_CASE_REPORTS = $(foreach mode,func shift mbist,$(foreach corner,slow fast,$(1)/timing_$(mode)_$(corner).txt))
flat_case_clock   = $(call flat_clock_judge,$(1),$(FLAT_CASES)/top.v,$(FLAT_CASES)/block.v,unit)

.PHONY: flat-checks-selftest
flat-checks-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/slack $(FLAT_SELFTEST)/missing
	$(PYTHON) scripts/flat_checks.py timing --mode func --mode shift --mode mbist $(call FLAT_CASE_REPORTS,$(FLAT_CASES)) > $(FLAT_SELFTEST)/good_timing.txt
	$(call flat_case_clock,$(FLAT_CASES)/sinks.tsv) > $(FLAT_SELFTEST)/good_clock.txt
	grep -q 'u_part1/spare_g003_flop/CLK: spare register' $(FLAT_SELFTEST)/good_clock.txt
	cp $(call FLAT_CASE_REPORTS,$(FLAT_CASES)) $(FLAT_SELFTEST)/slack/
	cp $(call FLAT_CASE_REPORTS,$(FLAT_CASES)) $(FLAT_SELFTEST)/missing/
	sed -i -e 's/^setup_wns .*/setup_wns          -3.20/' -e 's/^setup_tns .*/setup_tns          -3.20/' \
	    -e 's/^setup_failing .*/setup_failing      1/' -e '0,/^setup_path .*/s//setup_path         -3.20 u_a\/QN u_b\/D/' \
	    $(FLAT_SELFTEST)/slack/timing_shift_slow.txt
	rm $(FLAT_SELFTEST)/missing/timing_mbist_fast.txt
	sed '3s/\t[0-9.]*$$/\t700.000/' $(FLAT_CASES)/sinks.tsv > $(FLAT_SELFTEST)/late.tsv
	sed '4d' $(FLAT_CASES)/sinks.tsv > $(FLAT_SELFTEST)/short.tsv
	sed '8s/\tclk\t[0-9.]*$$/\tnone\t-/' $(FLAT_CASES)/sinks.tsv > $(FLAT_SELFTEST)/unclocked.tsv
	! $(PYTHON) scripts/flat_checks.py timing --mode func --mode shift --mode mbist $(call FLAT_CASE_REPORTS,$(FLAT_SELFTEST)/slack) > $(FLAT_SELFTEST)/slack.txt
	grep -q 'FAIL: shift setup at slow: WNS -3.20 ps' $(FLAT_SELFTEST)/slack.txt
	! $(PYTHON) scripts/flat_checks.py timing --mode func --mode shift --mode mbist $(filter-out %/timing_mbist_fast.txt,$(call FLAT_CASE_REPORTS,$(FLAT_SELFTEST)/missing)) > $(FLAT_SELFTEST)/missing.txt
	grep -q 'FAIL: no report of mode mbist at the fast corner' $(FLAT_SELFTEST)/missing.txt
	! $(call flat_case_clock,$(FLAT_SELFTEST)/late.tsv) > $(FLAT_SELFTEST)/late.txt
	grep -q 'FAIL: insertion 700.0 ps' $(FLAT_SELFTEST)/late.txt
	! $(call flat_case_clock,$(FLAT_SELFTEST)/short.tsv) > $(FLAT_SELFTEST)/short.txt
	grep -q 'clock pins listed, the netlist has' $(FLAT_SELFTEST)/short.txt
	! $(call flat_case_clock,$(FLAT_SELFTEST)/unclocked.tsv) > $(FLAT_SELFTEST)/unclocked.txt
	grep -qF 'FAIL: u_part1/u_second$$_DFF_P_/CLK: reached by no clock' $(FLAT_SELFTEST)/unclocked.txt
	grep -h '^FAIL' $(FLAT_SELFTEST)/slack.txt $(FLAT_SELFTEST)/missing.txt $(FLAT_SELFTEST)/late.txt $(FLAT_SELFTEST)/short.txt \
	    $(FLAT_SELFTEST)/unclocked.txt
	echo "flat judge: passed the cases and failed each doctored one"
