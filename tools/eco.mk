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
# Revision B's routed netlist against the patched RTL, in the two proofs of
# revision A's routed netlist.
REVB_EQUIV_DIR = $(or $(realpath $(REVB_FLOW)),$(abspath $(REVB_FLOW)))/equiv

define revb_equiv_run
	$(call routed_equiv_run,$(REVB_EQUIV_DIR),$(REVB_DESIGN_FILES),$(REVB_SYNTH_DIR),$(REVB_ORFS_MAKE),$(REVB_RESULTS)/6_final.odb)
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

# ---------------------------------------------------------------- changed end points
# $(call eco_compare_proof,FOLDER,EXIT) proves the two netlists that the
# compare wrote to FOLDER/in, each cut at the listed end points, equal
# register by register, and passes when the checker exits with EXIT. A
# change that the compare left off the list makes the proof fail.
define eco_compare_proof
	libraries=$$(printf "'%s', " $(SYNTH_LIBS)); \
	{ echo "input_paths: ['in/a.v', 'in/b.v']"; \
	  echo "verilog_design1_top: 'gcdec'"; \
	  echo "verilog_design2_top: 'gcdec'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "report_json: 'equiv.json'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; result=$$?; \
	    tail -1 equiv.log | cut -c1-240; echo "eco_compare: proof of the end points left off the list exit $$result"; \
	    test $$result -eq $(2)
endef
