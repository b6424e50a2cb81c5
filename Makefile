# ============================================================================
# Makefile : gcdec build from synthesis to placed layout, and its checks
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD        = build
FLOW_THREADS = 6

# The RTL sources are the ones that design.json lists.
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# ---------------------------------------------------------------- folders
FLOW_BUILD    = $(BUILD)/flow
SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/gcdec_synth.v
ORFS_WORK     = $(FLOW_BUILD)/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/asap7/gcdec/base
ORFS_LOGS     = $(ORFS_WORK)/logs/asap7/gcdec/base
ORFS_REPORTS  = $(ORFS_WORK)/reports/asap7/gcdec/base
PLACED_DEF    = $(FLOW_BUILD)/placed.def

# ---------------------------------------------------------------- content sums
# A stage runs again only when the content of its inputs changes. Each sum
# file is rewritten only when the sum differs, so its date moves only then.
.PHONY: FORCE
define content_sum
	@mkdir -p $(@D)
	@cat $(1) | sha256sum | cmp -s - $@ 2>/dev/null || (cat $(1) | sha256sum > $@)
endef

SYNTH_INPUTS     = $(DESIGN_FILES) constraints/gcdec_func.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.sum constraints/gcdec_func.sdc flow/config.mk \
                   $(addprefix flow/,outline.tcl pins.tcl floorplan.tcl scan_swap.tcl taps.tcl pdn.tcl check_floorplan.tcl)
PLACE_INPUTS     = $(FLOW_BUILD)/floorplan.sum flow/scan_stitch.tcl flow/report_place.tcl tools/export.tcl

$(FLOW_BUILD)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS))
$(FLOW_BUILD)/floorplan.sum: $(FLOW_BUILD)/synth.sum FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/place.sum: $(FLOW_BUILD)/floorplan.sum FORCE
	$(call content_sum,$(PLACE_INPUTS))

# ---------------------------------------------------------------- synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.sum
	$(call synth_run,$(SYNTH_DIR),$(DESIGN_FILES))

# ---------------------------------------------------------------- floorplan and placement
.PHONY: floorplan place
floorplan: $(FLOW_BUILD)/floorplan.done
place: $(FLOW_BUILD)/place.done

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.sum $(SYNTH_NETLIST)
	$(flow_floorplan)
	touch $@

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.sum $(FLOW_BUILD)/floorplan.done
	$(flow_place)
	touch $@

# ---------------------------------------------------------------- checks on the placed design
.PHONY: equiv early check-layout check-slvt flow-checks
equiv: $(FLOW_BUILD)/place.done
	$(call equiv_run,$(DESIGN_FILES))

early: $(FLOW_BUILD)/place.done
	signoff run signoff/gcdec.toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/signoff_early

check-layout: $(FLOW_BUILD)/place.done
	LAYOUT_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_layout.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/check_layout.log | grep -E "^(check_layout|FAIL|PASS)"

check-slvt: $(FLOW_BUILD)/place.done
	tclsh scripts/slvt_share.tcl $(SYNTH_NETLIST)
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/placed.v

flow-checks: check-layout check-slvt

# ---------------------------------------------------------------- bad inputs of the own checks
# Each check is run on a case that breaks it; the target passes only if the
# check fails there.
.PHONY: test-checks
test-checks:
	@mkdir -p $(FLOW_BUILD)
	tclsh scripts/slvt_share.tcl tests/cases/slvt_over_limit.v; test $$? -eq 1
	LAYOUT_DEF=tests/cases/layout_bad.def FLOW_CONFIG=tests/cases/layout_bad_config.mk \
	    openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_BUILD)/check_layout_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_layout)" $(FLOW_BUILD)/check_layout_bad.log; \
	    test $$status -eq 1 && grep -q "^check_layout: .* failed" $(FLOW_BUILD)/check_layout_bad.log

# ---------------------------------------------------------------- clean
.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(FLOW_BUILD)/*.sum $(FLOW_BUILD)/*.done
