# ============================================================================
# bist_hold.mk  Held host request through a BIST start
# ============================================================================

BIST_HOLD_DIR := $(if $(BUILD),$(BUILD),build)/bist_hold
BIST_HOLD_OLD := release/1.3/rtl/host/cidr_host_req_path.sv
BIST_HOLD_BAD := $(BIST_HOLD_DIR)/req_path_1.3.f
BIST_HOLD_WHY := ^BENCH FAIL host [0-3] lane [01] cycle [0-9]+: host[0-3]_req[01]_valid high while the ports are closed

# ----------------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------------
.PHONY: bist-hold
bist-hold:
	tests/bench/run_bist_hold.sh

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# Release 1.3's request path keeps a held valid up through BIST, so the bench
# must fail on it for that reason in all eight host lanes. A build error or
# time-out does not count.
.PHONY: bist-hold-bad
bist-hold-bad:
	mkdir -p $(BIST_HOLD_DIR)
	test -f $(BIST_HOLD_OLD)
	printf '%s\n' $(patsubst rtl/host/cidr_host_req_path.sv,$(BIST_HOLD_OLD),$(RTL_cidr)) sim/fakeregfile_128x64.sv \
	    > $(BIST_HOLD_BAD)
	grep -qx '$(BIST_HOLD_OLD)' $(BIST_HOLD_BAD)
	if tests/bench/run_bist_hold.sh $(BIST_HOLD_BAD) > $(BIST_HOLD_DIR)/bad.log 2>&1; then \
	    cat $(BIST_HOLD_DIR)/bad.log; echo "BIST hold bench passed on release 1.3's request path"; exit 1; \
	fi
	cat $(BIST_HOLD_DIR)/bad.log
	grep -E '$(BIST_HOLD_WHY)' $(BIST_HOLD_DIR)/bad.log
	test $$(grep -cE '$(BIST_HOLD_WHY)' $(BIST_HOLD_DIR)/bad.log) -eq 8
	echo "BIST hold bench fails on release 1.3's request path, as it must"
