# ============================================================================
# eco_a1.mk : tool commands of the revision A1 metal-only ECO
# ============================================================================

A1_ORFS_MAKE = $(ORFS_MAKE) WORK_HOME=$(abspath $(A1_ORFS_WORK)) SYNTH_NETLIST=$(abspath $(A1_SYNTH_NETLIST))

# $(call a1_flow_script,SCRIPT,LOG_STEM) runs a script of the layout's in the
# router with the flow's settings, on revision A's routed database.
# $(call a1_flow_run,...) is the same as one shell command, for loops.
define a1_flow_script
	mkdir -p $(A1_RESULTS) $(A1_LOGS) $(A1_REPORTS)
	$(call a1_flow_run,$(1),$(2))
endef

a1_flow_run = $(A1_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
	ECO_START_DB=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_DIR=$(abspath $(A1_ECO_DIR)) ECO_LIST=$(abspath $(A1_ECO_LIST)) \
	> $(A1_ORFS_WORK)/$(2).log 2>&1 || { tail -30 $(A1_ORFS_WORK)/$(2).log; false; }

# Revision A1's routed netlist against the patched RTL, in the two proofs of
# revision A's routed netlist.
A1_EQUIV_DIR = $(or $(realpath $(A1_FLOW)),$(abspath $(A1_FLOW)))/equiv

define a1_equiv_run
	$(call routed_equiv_run,$(A1_EQUIV_DIR),$(A1_DESIGN_FILES),$(A1_SYNTH_DIR),$(A1_ORFS_MAKE),$(A1_RESULTS)/6_final.odb,$(A1_ECO_DIR)/register_map.txt)
endef

# $(call a1_map_check,LIST,FOLDER) runs the stage's first step alone with
# another compare list, into another folder.
define a1_map_check
	rm -rf $(2) && mkdir -p $(2) && $(A1_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_a1.tcl RUN_LOG_NAME_STEM=eco_a1_check \
	    ECO_START_DB=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_DIR=$(abspath $(2)) ECO_LIST=$(abspath $(1)) \
	    > $(2)/map.log 2>&1
endef
