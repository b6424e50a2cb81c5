# ============================================================================
# layout.mk : revision A1 synthesis, metal-only ECO, views and checks
# ============================================================================

# ---------------------------------------------------------------- folders
A1_FLOW          = $(A1_BUILD)/flow
A1_SYNTH_DIR     = $(A1_FLOW)/synth
A1_SYNTH_NETLIST = $(A1_SYNTH_DIR)/gcdec_synth.v
A1_ORFS_WORK     = $(A1_FLOW)/orfs
A1_RESULTS       = $(A1_ORFS_WORK)/results/asap7/gcdec/base
A1_LOGS          = $(A1_ORFS_WORK)/logs/asap7/gcdec/base
A1_REPORTS       = $(A1_ORFS_WORK)/reports/asap7/gcdec/base
A1_ECO_DIR       = $(A1_FLOW)/eco
A1_FINAL_DEF     = $(A1_FLOW)/final.def
A1_FINAL_GDS     = $(A1_FLOW)/final.gds
A1_VIEW_DIR      = $(A1_FLOW)/views

A1_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_SRC)/design.json"))["files"]))' 2>/dev/null)

include tools/eco_a1.mk

# ---------------------------------------------------------------- synthesis
# The patched RTL synthesized as revision A's, for the equivalence proofs.
$(A1_FLOW)/synth.sum: $(A1_SRC)/design.json FORCE
	$(call content_sum,$(A1_DESIGN_FILES) constraints/gcdec_func.sdc tools/synth.tcl)

$(A1_SYNTH_NETLIST): $(A1_FLOW)/synth.sum
	test -n "$(A1_DESIGN_FILES)" || (echo "no sources in $(A1_SRC)/design.json"; exit 1)
	$(call synth_run,$(A1_SYNTH_DIR),$(A1_DESIGN_FILES))

.PHONY: a1-synth
a1-synth: $(A1_SYNTH_NETLIST)

# ---------------------------------------------------------------- changed end points
# Revision A's and revision A1's synthesized netlists compared by proof.
A1_ECO_LIST = $(A1_FLOW)/compare/changed.txt

$(A1_FLOW)/compare.sum: $(A1_SYNTH_NETLIST) $(FLOW_BUILD)/finish.done FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(A1_SYNTH_NETLIST) flow/eco_compare.py)

.PHONY: a1-compare
a1-compare: $(A1_ECO_LIST)

$(A1_ECO_LIST): $(A1_FLOW)/compare.sum
	$(call eco_compare,$(SYNTH_NETLIST),$(A1_SYNTH_NETLIST),$@)
	$(call eco_compare_proof,$(A1_FLOW)/compare/proof,0)
	mv $@.new $@

# ---------------------------------------------------------------- metal-only ECO
# The patch's gates and registers go onto spare cells of revision A's routed
# database, the touched nets are routed on M2 to M4 in a copy where every
# other net is held, and their routes are copied into the patched layout.
A1_ECO_INPUTS = $(FLOW_BUILD)/finish.sum $(A1_ECO_LIST) eco_a1/metal_patch.tcl flow/eco_a1.tcl flow/eco_a1_route.tcl \
                flow/eco_a1_finish.tcl scripts/def_splice.py scripts/def_wires.py tools/eco_a1.mk

$(A1_FLOW)/eco.sum: $(FLOW_BUILD)/finish.sum $(A1_ECO_LIST) FORCE
	$(call content_sum,$(A1_ECO_INPUTS))

.PHONY: a1-eco
a1-eco: $(A1_FLOW)/eco.done

$(A1_FLOW)/eco.done: $(A1_FLOW)/eco.sum $(FLOW_BUILD)/finish.done
	rm -rf $(A1_ECO_DIR) && mkdir -p $(A1_ECO_DIR)
	$(call a1_flow_script,flow/eco_a1.tcl,5_4_eco_a1)
	grep "^eco_a1:" $(A1_LOGS)/5_4_eco_a1.log
	python3 scripts/def_wires.py trim $(A1_ECO_DIR)/patched.def $(A1_ECO_DIR)/cut_pins.txt $(A1_ECO_DIR)/patched_trimmed.def
	for round in 1 2 3 4; do \
	    $(call a1_flow_run,flow/eco_a1_route.tcl,5_4_eco_a1_route) || exit 1; \
	    grep "^eco_a1_route:" $(A1_LOGS)/5_4_eco_a1_route.log; \
	    python3 scripts/def_splice.py $(A1_ECO_DIR)/patched_trimmed.def $(A1_ECO_DIR)/routed_scratch.def \
	        $(A1_ECO_DIR)/touched_nets.txt $(A1_ECO_DIR)/spliced.def $(A1_ECO_DIR)/branches.txt || exit 1; \
	    python3 scripts/def_wires.py held $(A1_ECO_DIR)/patched.def $(A1_ECO_DIR)/spliced.def \
	        $(A1_ECO_DIR)/kept_nets.txt M1 V4 M5 V5 M6 V6 M7 || exit 1; \
	    $(call a1_flow_run,flow/eco_a1_finish.tcl,5_4_eco_a1_finish) || exit 1; \
	    grep "^eco_a1:" $(A1_LOGS)/5_4_eco_a1_finish.log; \
	    test -e $(A1_ECO_DIR)/clean && break; \
	done; test -e $(A1_ECO_DIR)/clean
	touch $@

# ---------------------------------------------------------------- finish
.PHONY: a1-finish
a1-finish: $(A1_FLOW)/finish.done

$(A1_FLOW)/finish.done: private ORFS_WORK = $(A1_ORFS_WORK)
$(A1_FLOW)/finish.done: $(A1_FLOW)/eco.done
	$(flow_finish)
	cp $(A1_RESULTS)/6_final.def $(A1_FINAL_DEF)
	cp $(A1_RESULTS)/6_final.gds $(A1_FINAL_GDS)
	cp $(A1_RESULTS)/6_final.v $(A1_FLOW)/final.v
	touch $@

# ---------------------------------------------------------------- masks
# Layers of revision A's and revision A1's GDS that differ, by XOR. Only the
# masks of V1 to M4 may.
A1_MASKS = V1 M2 V2 M3 V3 M4

.PHONY: a1-masks
a1-masks: $(A1_FLOW)/finish.done $(FLOW_BUILD)/finish.done
	$(PYTHON_EXE) scripts/gds_layer_xor.py $(FINAL_GDS) $(A1_FINAL_GDS) $(A1_MASKS) > $(A1_FLOW)/masks.txt; \
	    status=$$?; grep -v " 0.0000 um2" $(A1_FLOW)/masks.txt; exit $$status

# ---------------------------------------------------------------- bad inputs of the stage's checks
# The held-wire check must fail on a copy of the spliced layout with one
# held M5 wire of a kept net moved by one unit, the mask check on the same
# two GDS files with M2 alone allowed, the patch check on a compare list
# without one of its end points (the stage and the script that writes the
# patched netlist for the proof), and the equivalence chain's patched proof
# on a patch with one gate changed.
.PHONY: a1-test-checks
a1-test-checks: $(A1_FLOW)/finish.done
	@mkdir -p $(A1_FLOW)/test
	head -1 $(A1_ECO_DIR)/kept_nets.txt > $(A1_FLOW)/test/net.txt
	awk -v net="$$(cat $(A1_FLOW)/test/net.txt)" '$$1 == "-" { inside = ($$2 == net) } \
	    inside && !moved && $$2 == "M5" && $$3 == "(" { $$4 += 1; moved = 1 } { print }' \
	    $(A1_ECO_DIR)/spliced.def > $(A1_FLOW)/test/moved.def
	! cmp -s $(A1_ECO_DIR)/spliced.def $(A1_FLOW)/test/moved.def
	! python3 scripts/def_wires.py held $(A1_ECO_DIR)/patched.def $(A1_FLOW)/test/moved.def \
	    $(A1_FLOW)/test/net.txt M1 V4 M5 V5 M6 V6 M7
	! $(PYTHON_EXE) scripts/gds_layer_xor.py $(FINAL_GDS) $(A1_FINAL_GDS) M2 > $(A1_FLOW)/test/masks.txt
	grep "^FAIL" $(A1_FLOW)/test/masks.txt
	sed 1d $(A1_ECO_LIST) > $(A1_FLOW)/test/short_list.txt
	if $(call a1_map_check,$(A1_FLOW)/test/short_list.txt,$(A1_FLOW)/test/eco); then \
	    echo "FAIL a1-test-checks: the patch check passed a short compare list"; exit 1; fi
	grep "eco_a1: the patch" $(A1_FLOW)/test/eco/map.log
	! python3 scripts/patch_netlist.py $(A1_EQUIV_DIR)/patched/in/base.v eco_a1/metal_patch.tcl \
	    $(A1_FLOW)/test/short_list.txt $(A1_EQUIV_DIR)/rtl/in/synth.v $(A1_FLOW)/test/patched.v \
	    $(A1_FLOW)/test/rename.txt 2> $(A1_FLOW)/test/patch_netlist.log
	grep "patch_netlist: .*end point" $(A1_FLOW)/test/patch_netlist.log
	$(a1_equiv_bad)

# ---------------------------------------------------------------- hand-off views
.PHONY: a1-views
a1-views: $(A1_FLOW)/views.done

$(A1_FLOW)/views.done: private ORFS_WORK = $(A1_ORFS_WORK)
$(A1_FLOW)/views.done: private VIEW_DIR = $(A1_VIEW_DIR)
$(A1_FLOW)/views.done: $(A1_FLOW)/finish.done flow/views.tcl flow/views_shift.tcl \
                       constraints/gcdec_func.sdc constraints/gcdec_shift.sdc
	$(flow_views)
	cp $(A1_FINAL_GDS) $(A1_VIEW_DIR)/gcdec.gds
	cp $(REVA_PIN_ORDER) $(A1_VIEW_DIR)/gcdec_pin_order.txt
	ls $(A1_VIEW_DIR)
	touch $@

# ---------------------------------------------------------------- checks
# Revision A's final-layout checks on revision A1's files, with the C2V
# reserve kept, then the scan shift, the four-state bench, the equivalence
# proof of the routed netlist and the masks.
A1_CHECK_VARIABLES = FINAL_DEF=$(A1_FINAL_DEF) FINAL_NETLIST=$(A1_FLOW)/final.v \
                     VIEW_DIR=$(A1_VIEW_DIR) CHECK_DIR=$(A1_FLOW)/checks \
                     CHECKED_LAYOUT=$(A1_FLOW)/finish.done CHECKED_VIEWS=$(A1_FLOW)/views.done \
                     C2V_REQUIRED=350 REVA_DONE= SPARE_START_DEF=$(REVA_FINAL_DEF)

.PHONY: a1-checks a1-equiv
a1-equiv: $(A1_FLOW)/finish.done $(A1_SYNTH_NETLIST)
	$(a1_equiv_run)

a1-checks: $(A1_FLOW)/views.done
	status=0; \
	for target in final-checks a1-scan-sim a1-bench-fourstate a1-bench-ctrl a1-equiv a1-masks a1-test-checks; do \
	    $(MAKE) --no-print-directory -k $$target $(A1_CHECK_VARIABLES) || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------- sign-off
A1_SIGNOFF_OUT = $(BUILD)/signoff/gcdec_a1

.PHONY: a1-signoff
a1-signoff: $(A1_FLOW)/views.done $(A1_SYNTH_NETLIST)
	status=0; \
	signoff run signoff/gcdec_a1.toml -j $(SIGNOFF_JOBS) --record --out $(A1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory a1-checks || status=1; \
	exit $$status
