# ============================================================================
# eco.mk : tool commands of the revision B ECO stage
# ============================================================================

# The flow's make file, pointed at revision B's own work folder.
REVB_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(abspath $(REVB_ORFS_WORK)) SYNTH_NETLIST=$(abspath $(REVB_SYNTH_NETLIST))

# $(call revb_flow_script,SCRIPT,LOG_STEM,VARIABLES) runs a script of the
# layout's in the router with the flow's settings and libraries.
define revb_flow_script
	mkdir -p $(REVB_RESULTS) $(REVB_LOGS) $(REVB_REPORTS)
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > $(REVB_ORFS_WORK)/$(2).log 2>&1 \
	    || (tail -30 $(REVB_ORFS_WORK)/$(2).log; exit 1)
endef

# ---------------------------------------------------------------- equivalence
# Revision B's routed netlist against the patched RTL, as revision A's proof
# is run, with revision B's synthesis stages as hints.
REVB_EQUIV_DIR = $(realpath $(REVB_FLOW))/equiv

define revb_equiv_run
	rm -rf $(REVB_EQUIV_DIR) && mkdir -p $(REVB_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(REVB_EQUIV_DIR)/in/ref.findings -o $(REVB_EQUIV_DIR)/in/ref.v $(REVB_DESIGN_FILES) \
	    > $(REVB_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(REVB_EQUIV_DIR)/ref.log; exit 1)
	cp -r $(REVB_SYNTH_DIR)/stages $(REVB_EQUIV_DIR)/in/stages
	DB=$(REVB_RESULTS)/6_final.odb OUT=$(REVB_EQUIV_DIR)/in/placed $(PNR_TOOL) -exit -no_init tools/export_equiv.tcl \
	    > $(REVB_EQUIV_DIR)/export.log 2>&1 || (tail -20 $(REVB_EQUIV_DIR)/export.log; exit 1)
	EQUIV_THREADS=$(FLOW_THREADS) EQUIV_RESET="rst_n=0 axi_rst_n=0" EQUIV_RESET_CYCLES=8 \
	    tclsh tools/equiv_job.tcl $(REVB_EQUIV_DIR) $(SYNTH_LIBS) > $(REVB_EQUIV_DIR)/job.yaml
	cd $(REVB_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -5 equiv.log; exit $$status
endef

# ---------------------------------------------------------------- ECO stage
# Repair settings of the router's own, which the ECO script sources.
REVB_ECO_SETTINGS = $(CURDIR)/tools/eco_settings.tcl
