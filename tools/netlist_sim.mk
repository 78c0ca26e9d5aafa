# ============================================================================
# netlist_sim.mk  Simulator command for gate-level netlist runs
# ============================================================================

NETSIM_TOOL    := poppy
NETSIM_THREADS ?= 4
# The top's scan shift with release 1.2's spares took 590 s in run R6, and
# timed out at 600 s on a loaded machine
NETSIM_SECONDS ?= 1200

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Four-state, from X, with the cell models' specify blocks off. The run
# exits non-zero on compile errors, $error and $fatal, and timeout ends a
# run that hangs with status 124.
# $(call netlist_sim,TOP_MODULE,FILE_LIST,LOG,PLUSARGS)
netlist_sim = timeout $(NETSIM_SECONDS) $(NETSIM_TOOL) sim -nospecify \
              --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
              --top $(1) -f $(2) $(4) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------
# Lines of a run's log that fail a check whatever the exit status: compile
# errors, $error and $fatal
NETSIM_FAIL_MESSAGES := : error:|^ERROR:|^FATAL:
