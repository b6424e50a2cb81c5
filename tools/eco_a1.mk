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

# Revision A1's routed netlist against the patched RTL, in three proofs that
# chain through two netlists. The routed netlist is revision A's with the
# patch on spare cells, while revision A1's synthesized netlist is made
# afresh, and a proof of the one against the other found no relation between
# their registers within its budget. So the chain meets at revision A's synthesized netlist
# with the patch written in as plain cells (scripts/patch_netlist.py):
#   rtl      the patched RTL against revision A1's synthesized netlist, with
#            the synthesis stages as hints, as revision A's;
#   patched  revision A1's synthesized netlist against the patched netlist,
#            register by register, a library clock gate standing for the
#            enable logic that the patch gives its new flops;
#   layout   the patched netlist against the routed netlist from the reset
#            on, with copies of clock gates allowed, as revision A's.
# $(call a1_equiv_chain,FOLDER,PATCH) runs the three, PATCH being the patch
# file that the patched netlist is written from.
A1_EQUIV_DIR = $(or $(realpath $(A1_FLOW)),$(abspath $(A1_FLOW)))/equiv

define a1_equiv_chain
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/patched/in $(1)/layout/in
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/rtl/in/ref.findings -o $(1)/rtl/in/ref.v $(A1_DESIGN_FILES) \
	    > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp -r $(A1_SYNTH_DIR)/stages $(1)/rtl/in/stages
	NETLIST=$(abspath $(A1_SYNTH_NETLIST)) OUT=$(1)/rtl/in/synth \
	    $(A1_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/tools/export_equiv.tcl RUN_LOG_NAME_STEM=equiv_synth \
	    > $(1)/export_synth.log 2>&1 || (tail -20 $(1)/export_synth.log; exit 1)
	NETLIST=$(abspath $(SYNTH_NETLIST)) OUT=$(1)/patched/in/base \
	    $(A1_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/tools/export_equiv.tcl RUN_LOG_NAME_STEM=equiv_base \
	    > $(1)/export_base.log 2>&1 || (tail -20 $(1)/export_base.log; exit 1)
	DB=$(A1_RESULTS)/6_final.odb OUT=$(1)/layout/in/routed $(PNR_TOOL) -exit -no_init tools/export_equiv.tcl \
	    > $(1)/export_routed.log 2>&1 || (tail -20 $(1)/export_routed.log; exit 1)
	test -s $(1)/rtl/in/synth.v && test -s $(1)/patched/in/base.v && test -s $(1)/layout/in/routed.v
	python3 scripts/patch_netlist.py $(1)/patched/in/base.v $(2) $(A1_ECO_LIST) $(1)/rtl/in/synth.v \
	    $(1)/patched/in/patched.v $(1)/rename.txt
	python3 scripts/rename_instances.py $(A1_ECO_DIR)/register_map.txt $(1)/layout/in/routed.v
	if test -s $(1)/rename.txt; then python3 scripts/rename_instances.py $(1)/rename.txt $(1)/layout/in/routed.v; fi
	cp $(1)/rtl/in/synth.v $(1)/rtl/in/ref.v.boxes $(1)/patched/in/
	cp $(1)/patched/in/patched.v $(1)/rtl/in/ref.v.boxes $(1)/layout/in/
	EQUIV_CANDIDATE=in/synth.v $(EQUIV_JOB) $(1)/rtl $(SYNTH_LIBS) > $(1)/rtl/job.yaml
	EQUIV_GOLDEN=in/synth.v EQUIV_CANDIDATE=in/patched.v EQUIV_HINTS= EQUIV_REGISTERS=paired \
	    EQUIV_CLOCK_GATES=as_enables $(EQUIV_JOB) $(1)/patched $(SYNTH_LIBS) > $(1)/patched/job.yaml
	EQUIV_GOLDEN=in/patched.v EQUIV_CANDIDATE=in/routed.v EQUIV_HINTS= EQUIV_CLONED_GATES=allow \
	    EQUIV_RESET="rst_n=0 axi_rst_n=0" EQUIV_RESET_CYCLES=8 \
	    $(EQUIV_JOB) $(1)/layout $(SYNTH_LIBS) > $(1)/layout/job.yaml
	status=0; for proof in rtl patched layout; do \
	    ( cd $(1)/$$proof && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 ); result=$$?; \
	    tail -3 $(1)/$$proof/equiv.log; echo "equivalence: $$proof proof exit $$result"; \
	    test $$result -eq 0 || status=1; \
	done; exit $$status
endef

a1_equiv_run = $(call a1_equiv_chain,$(A1_EQUIV_DIR),eco_a1/metal_patch.tcl)

# The patched proof must fail on a patch with one gate of another function
# (the NOR2 that sets the sticky bit made a NAND2); only that proof runs.
define a1_equiv_bad
	rm -rf $(A1_EQUIV_DIR)_bad && mkdir -p $(A1_EQUIV_DIR)_bad/patched/in
	sed 's/^\( *\)NOR2\(  *set  *event_valid_n\)/\1NAND2\2/' eco_a1/metal_patch.tcl > $(A1_EQUIV_DIR)_bad/patch.tcl
	! cmp -s eco_a1/metal_patch.tcl $(A1_EQUIV_DIR)_bad/patch.tcl
	test -s $(A1_EQUIV_DIR)/patched/in/base.v || { echo "FAIL a1-equiv-bad: run a1-equiv first"; exit 1; }
	python3 scripts/patch_netlist.py $(A1_EQUIV_DIR)/patched/in/base.v $(A1_EQUIV_DIR)_bad/patch.tcl $(A1_ECO_LIST) \
	    $(A1_EQUIV_DIR)/rtl/in/synth.v $(A1_EQUIV_DIR)_bad/patched/in/patched.v $(A1_EQUIV_DIR)_bad/rename.txt
	cp $(A1_EQUIV_DIR)/patched/job.yaml $(A1_EQUIV_DIR)_bad/patched/
	cp $(A1_EQUIV_DIR)/patched/in/synth.v $(A1_EQUIV_DIR)/patched/in/ref.v.boxes $(A1_EQUIV_DIR)_bad/patched/in/
	cd $(A1_EQUIV_DIR)_bad/patched && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; result=$$?; \
	    tail -2 equiv.log; echo "equivalence: patched proof on the changed gate exit $$result"; test $$result -eq 1
endef

# $(call a1_map_check,LIST,FOLDER) runs the stage's first step alone with
# another compare list, into another folder.
define a1_map_check
	rm -rf $(2) && mkdir -p $(2) && $(A1_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_a1.tcl RUN_LOG_NAME_STEM=eco_a1_check \
	    ECO_START_DB=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_DIR=$(abspath $(2)) ECO_LIST=$(abspath $(1)) \
	    > $(2)/map.log 2>&1
endef
