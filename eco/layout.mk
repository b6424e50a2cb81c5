# ============================================================================
# layout.mk : revision B synthesis, ECO stage, views and checks
# ============================================================================

# ---------------------------------------------------------------- folders
REVB_BUILD         ?= $(BUILD)/revb
REVB_SRC           ?= $(REVB_BUILD)/src
REVB_FLOW           = $(REVB_BUILD)/flow
REVB_SYNTH_DIR      = $(REVB_FLOW)/synth
REVB_SYNTH_NETLIST  = $(REVB_SYNTH_DIR)/gcdec_synth.v
REVB_ORFS_WORK      = $(REVB_FLOW)/orfs
REVB_RESULTS        = $(REVB_ORFS_WORK)/results/asap7/gcdec/base
REVB_LOGS           = $(REVB_ORFS_WORK)/logs/asap7/gcdec/base
REVB_REPORTS        = $(REVB_ORFS_WORK)/reports/asap7/gcdec/base
REVB_FINAL_DEF      = $(REVB_FLOW)/final.def
REVB_FINAL_GDS      = $(REVB_FLOW)/final.gds
REVB_VIEW_DIR       = $(REVB_FLOW)/views

# The sources of revision B are the ones that its own design.json lists.
REVB_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_SRC)/design.json"))["files"]))' 2>/dev/null)

# ---------------------------------------------------------------- revision A
# The ECO starts from revision A's routed database. These point at the
# project's own build unless a copy of an earlier run is named instead, in
# which case REVA_DONE is set empty so that revision A is not rebuilt.
REVA_FLOW          ?= $(FLOW_BUILD)
REVA_RESULTS       ?= $(REVA_FLOW)/orfs/results/asap7/gcdec/base
REVA_SYNTH_NETLIST ?= $(REVA_FLOW)/synth/gcdec_synth.v
REVA_FINAL_DEF     ?= $(REVA_FLOW)/final.def
REVA_PIN_ORDER     ?= $(REVA_FLOW)/views/gcdec_pin_order.txt
REVA_DONE          ?= $(FLOW_BUILD)/views.done

include tools/eco.mk

# ---------------------------------------------------------------- content sums
# Each stage of revision B runs again only when the content of its inputs
# changes, as revision A's do. Revision A's netlist and database are summed
# themselves, so that a copy of an earlier run counts by its content too.
REVB_ECO_DIR  = $(REVB_FLOW)/eco
REVB_ECO_LIST = $(REVB_ECO_DIR)/changed.txt

REVB_SYNTH_INPUTS   = $(REVB_SRC)/design.json $(REVB_DESIGN_FILES) constraints/gcdec_func.sdc tools/synth.tcl
REVB_COMPARE_INPUTS = $(REVA_SYNTH_NETLIST) $(REVB_SYNTH_NETLIST) flow/eco_compare.py
REVB_ECO_INPUTS     = $(REVB_ECO_LIST) $(REVB_SYNTH_NETLIST) $(REVA_RESULTS)/6_final.odb \
                      flow/eco_revb.tcl flow/eco_revb_netlist.tcl $(REVB_ECO_SETTINGS)
REVB_FINISH_INPUTS  = $(REVB_FLOW)/eco.sum tools/export.tcl
REVB_VIEWS_INPUTS   = $(REVB_FLOW)/finish.sum $(REVA_PIN_ORDER) flow/views.tcl flow/views_shift.tcl \
                      constraints/gcdec_func.sdc constraints/gcdec_shift.sdc

$(REVB_FLOW)/synth.sum: $(REVB_SRC)/design.json FORCE
	$(call content_sum,$(REVB_SYNTH_INPUTS))
$(REVB_FLOW)/compare.sum: $(REVB_SYNTH_NETLIST) $(REVA_DONE) FORCE
	$(call content_sum,$(REVB_COMPARE_INPUTS))
$(REVB_FLOW)/eco.sum: $(REVB_ECO_LIST) FORCE
	$(call content_sum,$(REVB_ECO_INPUTS))
$(REVB_FLOW)/finish.sum: $(REVB_FLOW)/eco.sum FORCE
	$(call content_sum,$(REVB_FINISH_INPUTS))
$(REVB_FLOW)/views.sum: $(REVB_FLOW)/finish.sum FORCE
	$(call content_sum,$(REVB_VIEWS_INPUTS))

# ---------------------------------------------------------------- synthesis
.PHONY: revb-synth
revb-synth: $(REVB_SYNTH_NETLIST)

$(REVB_SYNTH_NETLIST): $(REVB_FLOW)/synth.sum
	test -n "$(REVB_DESIGN_FILES)" || (echo "no sources in $(REVB_SRC)/design.json"; exit 1)
	$(call synth_run,$(REVB_SYNTH_DIR),$(REVB_DESIGN_FILES))

# ---------------------------------------------------------------- changed end points
# Registers, clock gates, macro inputs and output ports whose function over
# the register outputs and ports differs between revision A's synthesized
# netlist and revision B's, and the new ones. The compare sweeps a miter of
# every end point pair with SAT, and the equivalence checker then proves
# both netlists, cut at the listed end points, equal. The list is written
# only when that proof passes. A later ECO reuses the same two calls.
define eco_compare
	mkdir -p $(dir $(3))proof/in
	python3 flow/eco_compare.py --cut $(dir $(3))proof/in $(4) $(1) $(2) $(3).new $(SYNTH_LIBS) \
	    > $(dir $(3))compare.log 2>&1 || { tail -20 $(dir $(3))compare.log; exit 1; }
	grep -v -E "^eco_compare: (new|changed) " $(dir $(3))compare.log
endef

.PHONY: revb-compare
revb-compare: $(REVB_ECO_LIST)

$(REVB_ECO_LIST): $(REVB_FLOW)/compare.sum
	$(call eco_compare,$(REVA_SYNTH_NETLIST),$(REVB_SYNTH_NETLIST),$@)
	$(call eco_compare_proof,$(REVB_ECO_DIR)/proof,0)
	mv $@.new $@

# A copy of revision A's netlist with the data input of its first flop tied
# to that flop's own output must give exactly that end point, and the proof
# must pass. Left off the list, the same end point must fail the proof.
REVB_COMPARE_TEST = $(REVB_ECO_DIR)/test

.PHONY: revb-test-compare
revb-test-compare: $(REVA_DONE)
	rm -rf $(REVB_COMPARE_TEST) && mkdir -p $(REVB_COMPARE_TEST)/found $(REVB_COMPARE_TEST)/missed
	awk -v expected=$(REVB_COMPARE_TEST)/expected.txt \
	    '!done && $$1 ~ /^DFFHQN/ { name = $$2; sub(/^\\/, "", name) } \
	     !done && name != "" && /\.QN\(/ { output = $$0; sub(/.*\.QN\(/, "", output); sub(/\).*/, "", output) } \
	     !done && name != "" && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" output ")"); done = 1; print "changed " name "/D" > expected } \
	     { print }' $(REVA_SYNTH_NETLIST) > $(REVB_COMPARE_TEST)/mutant.v
	cat $(REVB_COMPARE_TEST)/expected.txt
	$(call eco_compare,$(REVA_SYNTH_NETLIST),$(REVB_COMPARE_TEST)/mutant.v,$(REVB_COMPARE_TEST)/found/changed.txt)
	cmp $(REVB_COMPARE_TEST)/expected.txt $(REVB_COMPARE_TEST)/found/changed.txt.new
	$(call eco_compare_proof,$(REVB_COMPARE_TEST)/found/proof,0)
	$(call eco_compare,$(REVA_SYNTH_NETLIST),$(REVB_COMPARE_TEST)/mutant.v,$(REVB_COMPARE_TEST)/missed/changed.txt, \
	    --omit "$$(cut -d' ' -f2 $(REVB_COMPARE_TEST)/expected.txt)")
	test ! -s $(REVB_COMPARE_TEST)/missed/changed.txt.new
	$(call eco_compare_proof,$(REVB_COMPARE_TEST)/missed/proof,1)

# ---------------------------------------------------------------- ECO stage
# Revision A's final database is the start: 6_final.odb is the routed and
# filled database that revision A's finish wrote its DEF, netlist and GDS
# from, the layout that its sign-off judged.
REVB_ECO_VARIABLES = ECO_START_DB=$(abspath $(REVA_RESULTS))/6_final.odb \
                     ECO_NETLIST=$(abspath $(REVB_SYNTH_NETLIST)) \
                     ECO_LIST=$(abspath $(REVB_ECO_LIST)) ECO_DIR=$(abspath $(REVB_ECO_DIR)) \
                     ECO_TOOL_SETTINGS=$(REVB_ECO_SETTINGS)

.PHONY: revb-eco
revb-eco: $(REVB_FLOW)/eco.done

$(REVB_FLOW)/eco.done: $(REVB_FLOW)/eco.sum
	$(call revb_flow_script,flow/eco_revb.tcl,5_4_eco_revb,$(REVB_ECO_VARIABLES))
	grep "^eco_revb:" $(REVB_LOGS)/5_4_eco_revb.log
	touch $@

# ---------------------------------------------------------------- finish
# The flow's finish and GDS steps run in revision B's own work folder.
.PHONY: revb-finish
revb-finish: $(REVB_FLOW)/finish.done

$(REVB_FLOW)/finish.done: private ORFS_WORK = $(REVB_ORFS_WORK)
$(REVB_FLOW)/finish.done: $(REVB_FLOW)/finish.sum $(REVB_FLOW)/eco.done
	$(flow_finish)
	cp $(REVB_RESULTS)/6_final.def $(REVB_FINAL_DEF)
	cp $(REVB_RESULTS)/6_final.gds $(REVB_FINAL_GDS)
	cp $(REVB_RESULTS)/6_final.v $(REVB_FLOW)/final.v
	touch $@

# ---------------------------------------------------------------- equivalence
.PHONY: revb-equiv
revb-equiv: $(REVB_FLOW)/finish.done
	$(revb_equiv_run)

# ---------------------------------------------------------------- hand-off views
# The same views as revision A's. The pins are frozen, so the pin order file
# is revision A's.
.PHONY: revb-views
revb-views: $(REVB_FLOW)/views.done

$(REVB_FLOW)/views.done: private ORFS_WORK = $(REVB_ORFS_WORK)
$(REVB_FLOW)/views.done: private VIEW_DIR = $(REVB_VIEW_DIR)
$(REVB_FLOW)/views.done: $(REVB_FLOW)/views.sum $(REVB_FLOW)/finish.done
	$(flow_views)
	cp $(REVB_FINAL_GDS) $(REVB_VIEW_DIR)/gcdec.gds
	cp $(REVA_PIN_ORDER) $(REVB_VIEW_DIR)/gcdec_pin_order.txt
	ls $(REVB_VIEW_DIR)
	touch $@

# ---------------------------------------------------------------- checks on revision B's layout
# The final-layout checks of revision A on revision B's files, the macro
# places against revision A, the scan shift, the four-state bench and the
# equivalence proof of the routed netlist against the patched RTL. The
# C2V write stage kept 350 ps in revision A for the threshold logic, which
# revision B now holds, so its paths need only meet the clock there.
REVB_CHECK_VARIABLES = FINAL_DEF=$(REVB_FINAL_DEF) FINAL_NETLIST=$(REVB_FLOW)/final.v \
                       VIEW_DIR=$(REVB_VIEW_DIR) CHECK_DIR=$(REVB_FLOW)/checks \
                       CHECKED_LAYOUT=$(REVB_FLOW)/finish.done CHECKED_VIEWS=$(REVB_FLOW)/views.done \
                       C2V_REQUIRED=0 REVA_DONE= SPARE_START_DEF=$(REVA_FINAL_DEF)

.PHONY: revb-checks revb-macros revb-test-checks
revb-checks: $(REVB_FLOW)/views.done
	status=0; \
	for target in final-checks revb-macros revb-scan-sim revb-bench-fourstate revb-bench-ctrl revb-equiv; do \
	    $(MAKE) --no-print-directory -k $$target $(REVB_CHECK_VARIABLES) || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

revb-macros: $(REVB_FLOW)/finish.done
	tclsh flow/eco_revb_macros.tcl $(REVA_FINAL_DEF) $(REVB_FINAL_DEF)

# The macro check must fail on a copy of the final DEF with one macro moved
# by one placement site, and the layout proof on a faulty netlist.
revb-test-checks: $(REVB_FLOW)/finish.done
	@mkdir -p $(REVB_FLOW)/checks
	awk '!moved && $$3 ~ /^fakeram/ && $$5 == "FIXED" { $$7 += 54; moved = 1 } { print }' $(REVB_FINAL_DEF) \
	    > $(REVB_FLOW)/checks/macro_moved.def
	tclsh flow/eco_revb_macros.tcl $(REVA_FINAL_DEF) $(REVB_FLOW)/checks/macro_moved.def; test $$? -eq 1
	$(revb_equiv_bad)

# ---------------------------------------------------------------- sign-off
# The sign-off command on revision B's configuration, which writes its
# figures under the configuration's own name, then the checks above.
REVB_SIGNOFF_OUT = $(BUILD)/signoff/gcdec_eco

.PHONY: revb-signoff
revb-signoff: $(REVB_FLOW)/views.done
	status=0; \
	signoff run signoff/gcdec_eco.toml -j $(SIGNOFF_JOBS) --record --out $(REVB_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	exit $$status
