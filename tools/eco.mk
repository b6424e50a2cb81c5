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
# Revision B's routed netlist against the patched RTL, in two proofs that
# meet at revision B's synthesized netlist (scan outputs dropped). The first
# proves that netlist against the RTL as revision A's proof is run, with
# revision B's synthesis stages as hints. The second proves the routed
# netlist against it from the reset on, with copies of clock gates allowed.
# Each proof runs in its own folder with its inputs one folder below.
REVB_EQUIV_DIR = $(realpath $(REVB_FLOW))/equiv
REVB_EQUIV_JOB = EQUIV_THREADS=$(FLOW_THREADS) tclsh tools/equiv_job.tcl

define revb_equiv_run
	rm -rf $(REVB_EQUIV_DIR) && mkdir -p $(REVB_EQUIV_DIR)/rtl/in $(REVB_EQUIV_DIR)/layout/in
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(REVB_EQUIV_DIR)/rtl/in/ref.findings -o $(REVB_EQUIV_DIR)/rtl/in/ref.v $(REVB_DESIGN_FILES) \
	    > $(REVB_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(REVB_EQUIV_DIR)/ref.log; exit 1)
	cp -r $(REVB_SYNTH_DIR)/stages $(REVB_EQUIV_DIR)/rtl/in/stages
	NETLIST=$(abspath $(REVB_SYNTH_NETLIST)) OUT=$(REVB_EQUIV_DIR)/rtl/in/synth \
	    $(REVB_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/tools/export_equiv.tcl RUN_LOG_NAME_STEM=equiv_synth \
	    > $(REVB_EQUIV_DIR)/export_synth.log 2>&1 || (tail -20 $(REVB_EQUIV_DIR)/export_synth.log; exit 1)
	DB=$(REVB_RESULTS)/6_final.odb OUT=$(REVB_EQUIV_DIR)/layout/in/routed $(PNR_TOOL) -exit -no_init tools/export_equiv.tcl \
	    > $(REVB_EQUIV_DIR)/export_routed.log 2>&1 || (tail -20 $(REVB_EQUIV_DIR)/export_routed.log; exit 1)
	test -s $(REVB_EQUIV_DIR)/rtl/in/synth.v || { tail -20 $(REVB_EQUIV_DIR)/export_synth.log; exit 1; }
	cp $(REVB_EQUIV_DIR)/rtl/in/synth.v $(REVB_EQUIV_DIR)/rtl/in/ref.v.boxes $(REVB_EQUIV_DIR)/layout/in/
	EQUIV_CANDIDATE=in/synth.v $(REVB_EQUIV_JOB) $(REVB_EQUIV_DIR)/rtl $(SYNTH_LIBS) > $(REVB_EQUIV_DIR)/rtl/job.yaml
	EQUIV_GOLDEN=in/synth.v EQUIV_CANDIDATE=in/routed.v EQUIV_HINTS= EQUIV_CLONED_GATES=allow \
	    EQUIV_RESET="rst_n=0 axi_rst_n=0" EQUIV_RESET_CYCLES=8 \
	    $(REVB_EQUIV_JOB) $(REVB_EQUIV_DIR)/layout $(SYNTH_LIBS) > $(REVB_EQUIV_DIR)/layout/job.yaml
	status=0; for proof in rtl layout; do \
	    ( cd $(REVB_EQUIV_DIR)/$$proof && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 ); result=$$?; \
	    tail -3 $(REVB_EQUIV_DIR)/$$proof/equiv.log; echo "equivalence: $$proof proof exit $$result"; \
	    test $$result -eq 0 || status=1; \
	done; exit $$status
endef

# The layout proof must fail on a copy of the routed netlist whose out_valid
# port buffer is swapped for an inverter.
define revb_equiv_bad
	test -s $(REVB_EQUIV_DIR)/layout/in/routed.v || { echo "FAIL revb-equiv-bad: run revb-equiv first"; exit 1; }
	rm -rf $(REVB_EQUIV_DIR)/layout_bad && mkdir -p $(REVB_EQUIV_DIR)/layout_bad/in
	cp $(REVB_EQUIV_DIR)/layout/job.yaml $(REVB_EQUIV_DIR)/layout_bad/
	cp $(REVB_EQUIV_DIR)/layout/in/synth.v $(REVB_EQUIV_DIR)/layout/in/ref.v.boxes $(REVB_EQUIV_DIR)/layout_bad/in/
	awk '{ line[NR] = $$0 } $$1 == ".Y(out_valid));" { swap = NR - 1 } \
	    END { if (sub(/^ BUFx[0-9a-z]+_ASAP7_75t_[LRS]+ /, " INVx2_ASAP7_75t_R ", line[swap]) != 1) exit 1; \
	          for (n = 1; n <= NR; n++) print line[n] }' \
	    $(REVB_EQUIV_DIR)/layout/in/routed.v > $(REVB_EQUIV_DIR)/layout_bad/in/routed.v
	! cmp -s $(REVB_EQUIV_DIR)/layout/in/routed.v $(REVB_EQUIV_DIR)/layout_bad/in/routed.v
	cd $(REVB_EQUIV_DIR)/layout_bad && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; result=$$?; \
	    tail -2 equiv.log; echo "equivalence: layout proof on the swapped buffer exit $$result"; test $$result -eq 1
endef

# ---------------------------------------------------------------- ECO stage
# Repair settings of the router's own, which the ECO script sources.
REVB_ECO_SETTINGS = $(CURDIR)/tools/eco_settings.tcl
