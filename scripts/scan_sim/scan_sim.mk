# ============================================================================
# scan_sim.mk : scan shift simulation of the gate netlist
# ============================================================================

include tools/scan_sim.mk

# ---------------------------------------------------------------- settings
# The final netlist is taken when it exists, else the placed one.
SCAN_SIM_FLOW           ?= $(or $(FLOW_BUILD),build/flow)
SCAN_SIM_NETLIST        ?= $(firstword $(wildcard $(SCAN_SIM_FLOW)/final.v) $(SCAN_SIM_FLOW)/placed.v)
SCAN_SIM_DIR            ?= build/scan_sim
SCAN_SIM_SEED           ?= 1
SCAN_SIM_HOLD_AXI_PHASE ?= 0
SCAN_SIM_CUT_CHAIN      ?= 3

# $(call scan_sim_check,NETLIST,FOLDER) traces the chains, shifts every chain
# in the simulator and prints a PASS or FAIL line a chain.
scan_sim_check = tclsh scripts/scan_sim/scan_sim.tcl prepare $(1) $(2) $(SCAN_SIM_SEED) $(SCAN_SIM_HOLD_AXI_PHASE) || exit 1; \
    start=$$(date +%s); \
    $(call SIM_NETLIST_RUN,$(2)/files.f,scan_shift_tb,$$(cat $(2)/plusargs),$(2)/sim.log); \
    status=$$?; \
    tclsh scripts/scan_sim/scan_sim.tcl judge $(2) $$status $$(( $$(date +%s) - start ))

# ---------------------------------------------------------------- targets
.PHONY: scan-sim scan-sim-bad
scan-sim:
	$(call scan_sim_check,$(SCAN_SIM_NETLIST),$(SCAN_SIM_DIR)/netlist)

# The same check on a copy with one chain cut must fail, in the trace and in
# the shift alike.
scan-sim-bad:
	tclsh scripts/scan_sim/scan_sim.tcl cut $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/cut $(SCAN_SIM_CUT_CHAIN)
	( $(call scan_sim_check,$(SCAN_SIM_DIR)/cut/gcdec_cut.v,$(SCAN_SIM_DIR)/cut) ) > $(SCAN_SIM_DIR)/cut/check.log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL|scan_sim:)" $(SCAN_SIM_DIR)/cut/check.log; \
	    test $$status -eq 1 \
	    && grep -q "^FAIL scan_sim chain $(SCAN_SIM_CUT_CHAIN) trace:" $(SCAN_SIM_DIR)/cut/check.log \
	    && grep -q "^FAIL scan_sim chain $(SCAN_SIM_CUT_CHAIN) shift:" $(SCAN_SIM_DIR)/cut/check.log \
	    && echo "scan-sim-bad: the check failed on the cut chain $(SCAN_SIM_CUT_CHAIN), as it must"
