# ============================================================================
# release20.mk  Release 2.0, both levels laid out anew
# ============================================================================

# Release 2.0 runs the layout flow of both levels from the RTL in rtl/, in
# a build folder of its own, with the settings that the flow's scripts
# take for FLOW_RELEASE=2.0. Its final layouts are the _route folders.
R20_BUILD := $(BUILD)/2.0
R20_MAKE   = $(MAKE) BUILD=$(R20_BUILD) FLOW_RELEASE=2.0 FINAL=_route FINAL_TARGET=release-2.0

.PHONY: release-2.0 release-2.0-cidr_host release-2.0-cidr
release-2.0: release-2.0-cidr_host release-2.0-cidr

release-2.0-cidr_host:
	$(MAKE) sram-view
	$(R20_MAKE) sram-view routed-cidr_host

release-2.0-cidr: release-2.0-cidr_host
	$(R20_MAKE) routed-cidr

# Hand-off folders and pictures of release 2.0
.PHONY: handoff-2.0 figures-2.0
handoff-2.0:
	$(R20_MAKE) handoff

figures-2.0:
	$(R20_MAKE) figures
