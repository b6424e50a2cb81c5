# ============================================================================
# Makefile : gcdec build from synthesis to GDS, views and checks
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD        = build
FLOW_THREADS = 6

# ---------------------------------------------------------------- speed grade
# GCDEC_GRADE names the speed grade: 900 (900 MHz, the default) or 1ghz
# (1 GHz). The constraints and the flow settings read it from the
# environment. Each grade builds in its own folder: the 900 MHz grade in
# $(BUILD), the 1 GHz grade in $(BUILD)/1ghz, and each has its own sign-off
# configuration. Revision B is built in the 900 MHz grade only.
GCDEC_GRADE ?= 900
export GCDEC_GRADE

# ---------------------------------------------------------------- outline
# GCDEC_OUTLINE names the outline: wide (2:1, the default) or square, the
# square-outline derivative of revision A in the 900 MHz grade (level
# gcdec_sq), which builds in $(BUILD)/sq. The floorplan stage reads it.
GCDEC_OUTLINE ?= wide
export GCDEC_OUTLINE
ifeq ($(GCDEC_OUTLINE),square)
ifneq ($(GCDEC_GRADE),900)
$(error the square outline is built in the 900 MHz grade only)
endif
endif

ifeq ($(GCDEC_GRADE)-$(GCDEC_OUTLINE),900-wide)
GRADE_BUILD   = $(BUILD)
GRADE_LEVEL   = gcdec
TB_PERIOD_NS  = 1.111
else ifeq ($(GCDEC_GRADE)-$(GCDEC_OUTLINE),900-square)
GRADE_BUILD   = $(BUILD)/sq
GRADE_LEVEL   = gcdec_sq
TB_PERIOD_NS  = 1.111
TB_BUILD      = $(GRADE_BUILD)/tb
SCAN_SIM_DIR  = $(GRADE_BUILD)/scan_sim
else ifeq ($(GCDEC_GRADE)-$(GCDEC_OUTLINE),1ghz-wide)
GRADE_BUILD   = $(BUILD)/1ghz
GRADE_LEVEL   = gcdec_1ghz
TB_PERIOD_NS  = 1.0
TB_BUILD      = $(GRADE_BUILD)/tb
SCAN_SIM_DIR  = $(GRADE_BUILD)/scan_sim
else
$(error GCDEC_GRADE must be 900 or 1ghz and GCDEC_OUTLINE wide or square, not '$(GCDEC_GRADE)' and '$(GCDEC_OUTLINE)')
endif

# The RTL sources are the ones that design.json lists.
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include scripts/scan_sim/scan_sim.mk
include tb/bench.mk

# ---------------------------------------------------------------- folders
FLOW_BUILD    = $(GRADE_BUILD)/flow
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
                   $(addprefix flow/,outline.tcl pins.tcl floorplan.tcl scan_swap.tcl taps.tcl pdn.tcl check_floorplan.tcl \
                   route_layers.tcl)
PLACE_INPUTS     = $(FLOW_BUILD)/floorplan.sum flow/global_place_post.tcl flow/spares.tcl flow/clock_domain.tcl flow/scan_stitch.tcl flow/report_place.tcl tools/export.tcl
CTS_INPUTS       = $(FLOW_BUILD)/place.sum flow/cts_pre.tcl flow/clock_gates.tcl flow/cts_post.tcl tools/flow_options.mk
GRT_INPUTS       = $(FLOW_BUILD)/cts.sum flow/route_layers.tcl
ROUTE_INPUTS     = $(FLOW_BUILD)/grt.sum
ECO_INPUTS       = $(FLOW_BUILD)/route.sum flow/eco.tcl
TRIM_INPUTS      = $(FLOW_BUILD)/eco.sum flow/sram_clock_trim.tcl
FINISH_INPUTS    = $(FLOW_BUILD)/trim.sum tools/export.tcl

$(FLOW_BUILD)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS))
$(FLOW_BUILD)/floorplan.sum: $(FLOW_BUILD)/synth.sum FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/place.sum: $(FLOW_BUILD)/floorplan.sum FORCE
	$(call content_sum,$(PLACE_INPUTS))
$(FLOW_BUILD)/cts.sum: $(FLOW_BUILD)/place.sum FORCE
	$(call content_sum,$(CTS_INPUTS))
$(FLOW_BUILD)/grt.sum: $(FLOW_BUILD)/cts.sum FORCE
	$(call content_sum,$(GRT_INPUTS))
$(FLOW_BUILD)/route.sum: $(FLOW_BUILD)/grt.sum FORCE
	$(call content_sum,$(ROUTE_INPUTS))
$(FLOW_BUILD)/eco.sum: $(FLOW_BUILD)/route.sum FORCE
	$(call content_sum,$(ECO_INPUTS))
$(FLOW_BUILD)/trim.sum: $(FLOW_BUILD)/eco.sum FORCE
	$(call content_sum,$(TRIM_INPUTS))
$(FLOW_BUILD)/finish.sum: $(FLOW_BUILD)/trim.sum FORCE
	$(call content_sum,$(FINISH_INPUTS))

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

# ---------------------------------------------------------------- clock tree, routing and ECO
# Each stage leaves its database in the flow's results folder; the stage's
# log lines and a timing summary are printed.
.PHONY: cts grt route eco trim finish
cts: $(FLOW_BUILD)/cts.done
grt: $(FLOW_BUILD)/grt.done
route: $(FLOW_BUILD)/route.done
eco: $(FLOW_BUILD)/eco.done
trim: $(FLOW_BUILD)/trim.done
finish: $(FLOW_BUILD)/finish.done

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.sum $(FLOW_BUILD)/place.done
	$(flow_cts)
	touch $@

$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/grt.sum $(FLOW_BUILD)/cts.done
	$(flow_grt)
	touch $@

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.sum $(FLOW_BUILD)/grt.done
	$(flow_route)
	touch $@

$(FLOW_BUILD)/eco.done: $(FLOW_BUILD)/eco.sum $(FLOW_BUILD)/route.done
	$(flow_eco)
	touch $@

# The SRAM clock leads are measured on the routed, extracted layout and
# trimmed there, after the last timing repair.
$(FLOW_BUILD)/trim.done: $(FLOW_BUILD)/trim.sum $(FLOW_BUILD)/eco.done
	$(flow_trim)
	touch $@

# The final database, DEF, netlist and GDS go where the sign-off
# configuration expects them.
FINAL_DEF     = $(FLOW_BUILD)/final.def
FINAL_GDS     = $(FLOW_BUILD)/final.gds
FINAL_NETLIST = $(FLOW_BUILD)/final.v

$(FLOW_BUILD)/finish.done: $(FLOW_BUILD)/finish.sum $(FLOW_BUILD)/trim.done
	$(flow_finish)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	touch $@

# ---------------------------------------------------------------- hand-off views
# GDS, LEF abstract, Liberty and SPEF for each corner, netlist, and the
# constraints of each mode as the routed block reads them, for revision A
# here and for revision B in its own flow folder (eco/layout.mk).
VIEW_DIR = $(FLOW_BUILD)/views

# In the 900 MHz grade's wide outline, make views builds the views of
# revisions B and A1, the 1 GHz grade's and the square outline's as well;
# grade-views builds the views of the level named alone.
.PHONY: views grade-views
grade-views: $(FLOW_BUILD)/views.done
ifeq ($(GRADE_LEVEL),gcdec)
views: $(FLOW_BUILD)/views.done revb-views a1-views
	$(MAKE) --no-print-directory GCDEC_GRADE=1ghz grade-views
	$(MAKE) --no-print-directory GCDEC_OUTLINE=square grade-views
else
views: grade-views
endif

$(FLOW_BUILD)/views.done: $(FLOW_BUILD)/finish.done flow/views.tcl flow/views_shift.tcl \
                          constraints/gcdec_func.sdc constraints/gcdec_shift.sdc
	$(flow_views)
	cp $(FINAL_GDS) $(VIEW_DIR)/gcdec.gds
	cp $(ORFS_REPORTS)/pin_order.txt $(VIEW_DIR)/gcdec_pin_order.txt
	ls $(VIEW_DIR)
	touch $@

# ---------------------------------------------------------------- checks on the placed design
.PHONY: equiv equiv-routed early check-layout check-slvt check-spares-placed flow-checks
equiv: $(FLOW_BUILD)/place.done
	$(call equiv_run,$(DESIGN_FILES))

# The routed netlist against the RTL, through the synthesized netlist.
equiv-routed: $(FLOW_BUILD)/finish.done
	$(equiv_routed_run)

early: $(FLOW_BUILD)/place.done
	signoff run signoff/$(GRADE_LEVEL).toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/signoff_early

check-layout: $(FLOW_BUILD)/place.done
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_OUTLINE=$(GCDEC_OUTLINE) FLOW_CONFIG=flow/config.mk openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_layout.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/check_layout.log | grep -E "^(check_layout|FAIL|PASS)"

check-slvt: $(FLOW_BUILD)/place.done
	tclsh scripts/slvt_share.tcl $(SYNTH_NETLIST)
	tclsh scripts/slvt_share.tcl $(FLOW_BUILD)/placed.v

check-spares-placed: $(FLOW_BUILD)/place.done
	LAYOUT_DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_spares.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/check_spares.log | grep -E "^(check_spares|FAIL|PASS)"

flow-checks: check-layout check-slvt

# ---------------------------------------------------------------- layout picture
# The picture in runs/ is drawn by this target from the final DEF, with the
# run named in its caption (make picture RUN_NAME=route-5). The script needs
# a Python with KLayout's modules.
LAYOUT_PICTURE = $(CURDIR)/runs/$(GRADE_LEVEL)_layout.png
PYTHON_EXE    ?= python3

.PHONY: picture
picture: $(FLOW_BUILD)/finish.done
	@test -n "$(RUN_NAME)" || { echo "picture: name the run, as in make picture RUN_NAME=route-5"; exit 1; }
	LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(LAYOUT_PICTURE) RUN_NAME=$(RUN_NAME) $(PYTHON_EXE) scripts/layout_picture.py
	ls -la $(LAYOUT_PICTURE)

# ---------------------------------------------------------------- checks on the final layout
# Targets of the specification that the sign-off command does not measure.
# The constraints set no clock-path slew limit (set_max_transition
# -clock_path), so no clock pin slew check of the project's own is made.
CHECK_DIR = $(FLOW_BUILD)/checks
OPENROAD  = openroad -exit -no_init -threads $(FLOW_THREADS)

# The checked layout and views are revision A's unless a caller names
# another revision's (the ECO make include does). The C2V write stage keeps
# its reserve for revision B's threshold logic.
CHECKED_LAYOUT ?= $(FLOW_BUILD)/finish.done
CHECKED_VIEWS  ?= $(FLOW_BUILD)/views.done
C2V_REQUIRED   ?= 350

.PHONY: final-checks check-clocks check-c2v check-final-layout check-final-slvt check-spares
final-checks: check-clocks check-c2v check-final-layout check-final-slvt check-spares

check-clocks: $(CHECKED_VIEWS)
	@mkdir -p $(CHECK_DIR)
	status=0; for mode in func shift; do for corner in slow fast; do \
	    CORNER=$$corner MODE=$$mode SDC=constraints/gcdec_$$mode.sdc LAYOUT_DEF=$(FINAL_DEF) \
	    SPEF=$(VIEW_DIR)/gcdec_$$corner.spef $(OPENROAD) scripts/clock_tree.tcl \
	        > $(CHECK_DIR)/clock_tree_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|clock_tree)" $(CHECK_DIR)/clock_tree_$${mode}_$$corner.log \
	        || { echo "FAIL clock_tree: $$mode $$corner printed no result"; status=1; }; \
	done; done; exit $$status

check-c2v: $(CHECKED_VIEWS)
	@mkdir -p $(CHECK_DIR)
	SDC=constraints/gcdec_func.sdc LAYOUT_DEF=$(FINAL_DEF) SPEF=$(VIEW_DIR)/gcdec_slow.spef C2V_REQUIRED=$(C2V_REQUIRED) \
	    $(OPENROAD) scripts/c2v_slack.tcl > $(CHECK_DIR)/c2v_slack.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|c2v_slack)" $(CHECK_DIR)/c2v_slack.log || status=1; exit $$status

check-final-layout: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_OUTLINE=$(GCDEC_OUTLINE) FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_layout.tcl \
	    > $(CHECK_DIR)/check_layout.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|check_layout)" $(CHECK_DIR)/check_layout.log || status=1; exit $$status

check-final-slvt: $(CHECKED_LAYOUT)
	tclsh scripts/slvt_share.tcl $(FINAL_NETLIST)

# After an ECO, SPARE_START_DEF names the layout that it started from.
SPARE_START_DEF ?=

check-spares: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(FINAL_DEF) START_DEF=$(SPARE_START_DEF) openroad -exit -no_init scripts/check_spares.tcl \
	    > $(CHECK_DIR)/check_spares.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|check_spares)" $(CHECK_DIR)/check_spares.log || status=1; exit $$status

# ---------------------------------------------------------------- sign-off
# grade-signoff rebuilds every stage of the grade named by GCDEC_GRADE that is
# out of date (from a clean checkout, all of them), runs the sign-off command
# whole on that grade's configuration, then the project's own checks, the
# equivalence proof of the routed netlist, the scan shift simulation, the
# four-state check and the CTRL copy point bench. make signoff does that for
# the 900 MHz grade, then for revision B, then for revision A1, whose cells
# and held layers are judged against revision A's routed layout, then for the
# 1 GHz grade, whose outline, pins and pin order are judged against the 900
# MHz grade's routed layout, and last for the square outline, whose pin order
# is judged against revision A's. Every part runs even when an earlier one
# fails, and the target fails if any did.
SIGNOFF_OUT  = $(BUILD)/signoff/$(GRADE_LEVEL)
SIGNOFF_JOBS = 8

.PHONY: signoff grade-signoff
grade-signoff: $(FLOW_BUILD)/views.done
	status=0; \
	signoff run signoff/$(GRADE_LEVEL).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	for target in final-checks equiv-routed scan-sim bench-fourstate bench-ctrl; do \
	    $(MAKE) --no-print-directory -k $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

ifeq ($(GRADE_LEVEL),gcdec)
signoff: $(FLOW_BUILD)/views.done
	status=0; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory -k revb-signoff || { echo "FAIL revb-signoff"; status=1; }; \
	$(MAKE) --no-print-directory -k a1-signoff || { echo "FAIL a1-signoff"; status=1; }; \
	$(MAKE) --no-print-directory GCDEC_GRADE=1ghz grade-signoff || { echo "FAIL 1 GHz grade-signoff"; status=1; }; \
	$(MAKE) --no-print-directory GCDEC_OUTLINE=square grade-signoff || { echo "FAIL square grade-signoff"; status=1; }; \
	exit $$status
else
signoff: grade-signoff
endif

# ---------------------------------------------------------------- release
# The release bars of the sign-off command for revisions A, B and A1, the
# 1 GHz grade and the square outline, one run after the other: every check,
# and nothing may stand open.
.PHONY: release grade-release
grade-release: $(FLOW_BUILD)/views.done
	signoff run signoff/$(GRADE_LEVEL).toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(GRADE_LEVEL)_release

ifeq ($(GRADE_LEVEL),gcdec)
release: $(FLOW_BUILD)/views.done revb-views a1-views a1-synth
	status=0; \
	$(MAKE) --no-print-directory grade-release || status=1; \
	signoff run signoff/gcdec_eco.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gcdec_eco_release || status=1; \
	signoff run signoff/gcdec_a1.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gcdec_a1_release || status=1; \
	$(MAKE) --no-print-directory GCDEC_GRADE=1ghz grade-release || status=1; \
	$(MAKE) --no-print-directory GCDEC_OUTLINE=square grade-release || status=1; \
	exit $$status
else
release: grade-release
endif

# ---------------------------------------------------------------- bad inputs of the own checks
# Each check is run on a case that breaks it; the target passes only if the
# check fails there. The spare cell check must also pass on a sound island
# and fail on a DEF that is missing.
.PHONY: test-checks
test-checks:
	@mkdir -p $(FLOW_BUILD)
	tclsh scripts/slvt_share.tcl tests/cases/slvt_over_limit.v; test $$? -eq 1
	LAYOUT_DEF=tests/cases/layout_bad.def LAYOUT_OUTLINE=wide FLOW_CONFIG=tests/cases/layout_bad_config.mk \
	    openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_BUILD)/check_layout_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_layout)" $(FLOW_BUILD)/check_layout_bad.log; \
	    test $$status -eq 1 && grep -q "^check_layout: .* failed" $(FLOW_BUILD)/check_layout_bad.log
	LAYOUT_DEF=tests/cases/outline_square_bad.def LAYOUT_OUTLINE=square FLOW_CONFIG=tests/cases/layout_bad_config.mk \
	    openroad -exit -no_init scripts/check_layout.tcl > $(FLOW_BUILD)/check_layout_square_bad.log 2>&1; \
	    status=$$?; grep -E "^FAIL (outline|macros)" $(FLOW_BUILD)/check_layout_square_bad.log; \
	    test $$status -eq 1 && grep -q "^FAIL outline: die 180.00 x 180.00 um, square" $(FLOW_BUILD)/check_layout_square_bad.log \
	    && grep -q "^FAIL macros: codeword buffer SRAMs in 2 band" $(FLOW_BUILD)/check_layout_square_bad.log
	CORNER=slow MODE=case SDC=tests/cases/clock_bad.sdc NETLIST=tests/cases/clock_bad.v \
	    openroad -exit -no_init scripts/clock_tree.tcl > $(FLOW_BUILD)/clock_tree_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|clock_tree)" $(FLOW_BUILD)/clock_tree_bad.log; \
	    test $$status -eq 1 && grep -q "^FAIL case slow clk insertion" $(FLOW_BUILD)/clock_tree_bad.log \
	    && grep -q "^FAIL case slow SRAM u_ram" $(FLOW_BUILD)/clock_tree_bad.log
	python3 scripts/slack_groups.py tests/cases/slack_cut.log > $(FLOW_BUILD)/slack_groups_bad.log 2>&1; \
	    status=$$?; cat $(FLOW_BUILD)/slack_groups_bad.log; \
	    test $$status -ne 0 && grep -q "no endpoint_slack_count line" $(FLOW_BUILD)/slack_groups_bad.log
	SDC=tests/cases/c2v_bad.sdc NETLIST=tests/cases/c2v_bad.v \
	    openroad -exit -no_init scripts/c2v_slack.tcl > $(FLOW_BUILD)/c2v_slack_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|c2v_slack)" $(FLOW_BUILD)/c2v_slack_bad.log; \
	    test $$status -eq 1 && grep -q "^FAIL c2v_slack: CNU 0" $(FLOW_BUILD)/c2v_slack_bad.log
	LAYOUT_DEF=tests/cases/spares_good.def openroad -exit -no_init scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_good.log 2>&1 || { grep -E "^(FAIL|check_spares)" $(FLOW_BUILD)/check_spares_good.log; exit 1; }
	LAYOUT_DEF=tests/cases/spares_bad.def openroad -exit -no_init scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|check_spares: [0-9])" $(FLOW_BUILD)/check_spares_bad.log; test $$status -eq 1 \
	    && for item in fixed ties flop_ties clocks chains "flop_reach clk" island_reach; do \
	        grep -q "^FAIL $$item:" $(FLOW_BUILD)/check_spares_bad.log || { echo "check_spares passed $$item"; exit 1; }; \
	    done
	LAYOUT_DEF=tests/cases/no_such.def openroad -exit -no_init scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_missing.log 2>&1; \
	    status=$$?; grep "^FAIL read" $(FLOW_BUILD)/check_spares_missing.log; test $$status -eq 1
	SDC=tests/cases/hold_buffers_bad.sdc NETLIST=tests/cases/hold_buffers_bad.v \
	    openroad -exit -no_init scripts/hold_buffers.tcl > $(FLOW_BUILD)/hold_buffers_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|hold_buffers)" $(FLOW_BUILD)/hold_buffers_bad.log; \
	    test $$status -eq 1 && grep -q "^FAIL hold_buffers: hold2: end point stray_q/D fits no class" $(FLOW_BUILD)/hold_buffers_bad.log
	sed 's/^\(    - spare_c00r00_nand2 .* ( \)20000 /\120054 /' tests/cases/spares_good.def > $(FLOW_BUILD)/spares_moved.def
	! cmp -s tests/cases/spares_good.def $(FLOW_BUILD)/spares_moved.def
	LAYOUT_DEF=tests/cases/spares_good.def START_DEF=$(FLOW_BUILD)/spares_moved.def openroad -exit -no_init \
	    scripts/check_spares.tcl > $(FLOW_BUILD)/check_spares_moved.log 2>&1; \
	    status=$$?; grep "^FAIL spares_kept" $(FLOW_BUILD)/check_spares_moved.log; test $$status -eq 1

# ---------------------------------------------------------------- checks made elsewhere
# The scan shift simulation and the four-state check belong to the
# testbench's make include. Until a make file read here defines them, these
# targets stand in for them and fail.
ifeq ($(shell grep -ls '^scan-sim:' $(filter-out Makefile,$(MAKEFILE_LIST))),)
.PHONY: scan-sim
scan-sim:
	@echo "FAIL scan-sim: the scan shift simulation is missing"; exit 1
endif
ifeq ($(shell grep -ls '^bench-fourstate:' $(filter-out Makefile,$(MAKEFILE_LIST))),)
.PHONY: bench-fourstate
bench-fourstate:
	@echo "FAIL bench-fourstate: the four-state check is missing"; exit 1
endif

# ---------------------------------------------------------------- clean
.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/synth $(FLOW_BUILD)/*.sum $(FLOW_BUILD)/*.done \
	    $(FLOW_BUILD)/final.* $(FLOW_BUILD)/views

# ---------------------------------------------------------------- landing checks
.PHONY: ci
ci:
	scripts/ci.sh

# ---------------------------------------------------------------- sizing trial
# Synthesis of the top with one to three check-node units, for the record of
# the choice of NUM_CNU.
SIZE_BUILD = $(BUILD)/size

define size_trial_rule
$(SIZE_BUILD)/cnu$(1)/gcdec_synth.v: $(DESIGN_FILES) constraints/gcdec_func.sdc tools/synth.tcl
	mkdir -p $(SIZE_BUILD)/cnu$(1)/src
	sed 's/parameter int NUM_CNU = [0-9]/parameter int NUM_CNU = $(1)/' rtl/gcdec.sv > $(SIZE_BUILD)/cnu$(1)/src/gcdec.sv
	$$(call synth_run,$(SIZE_BUILD)/cnu$(1),$(patsubst rtl/gcdec.sv,$(SIZE_BUILD)/cnu$(1)/src/gcdec.sv,$(DESIGN_FILES)))
endef
$(foreach count,1 2 3,$(eval $(call size_trial_rule,$(count))))

.PHONY: size-trial
size-trial: $(foreach count,1 2 3,$(SIZE_BUILD)/cnu$(count)/gcdec_synth.v)
	@for count in 1 2 3; do \
	    printf 'NUM_CNU=%s ' $$count; grep -hE "^cells|^area" $(SIZE_BUILD)/cnu$$count/synth.log | tr '\n' ' '; echo; \
	done

# ---------------------------------------------------------------- ECS loop report
# Worst loop path of each ECS unit on the routed layout at SS, for the loop
# restructuring record.
.PHONY: report-ecs-loop
report-ecs-loop: $(FLOW_BUILD)/views.done
	SDC=constraints/gcdec_func.sdc LAYOUT_DEF=$(FINAL_DEF) SPEF=$(VIEW_DIR)/gcdec_slow.spef \
	    $(OPENROAD) scripts/ecs_loop_slack.tcl 2>&1 | grep "^ecs_loop"

# ---------------------------------------------------------------- setup end points by group
# The worst setup path to each end point within SLACK_BELOW ps of failing at
# SS, sorted into the block's path groups, with the worst ten. REPORT_FLOW
# names another flow folder, so that a layout of one grade can be timed with
# the constraints of the other (GCDEC_GRADE=1ghz REPORT_FLOW=build/flow).
REPORT_FLOW ?= $(FLOW_BUILD)
SLACK_BELOW ?= 0

.PHONY: report-slack-groups
report-slack-groups:
	@mkdir -p $(CHECK_DIR)
	SDC=constraints/gcdec_func.sdc LAYOUT_DEF=$(REPORT_FLOW)/final.def SPEF=$(REPORT_FLOW)/views/gcdec_slow.spef \
	    SLACK_BELOW=$(SLACK_BELOW) $(OPENROAD) scripts/endpoint_slack.tcl > $(CHECK_DIR)/endpoint_slack.log 2>&1
	python3 scripts/slack_groups.py $(CHECK_DIR)/endpoint_slack.log

# ---------------------------------------------------------------- hold buffers by end point
# The buffers of hold repair in a final layout, classed by the end points
# that they serve, with HOLD_SAMPLE paths of each class timed at FF as they
# would be without them. The functional constraints are read with scan_en
# free, as the flow's repair reads them, so that the shift paths are timed
# too. The count must equal the repair lines of the flow's logs.
HOLD_SAMPLE ?= 40

.PHONY: report-hold-buffers
report-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	FLOW_SCAN_EN_FREE=1 SDC=constraints/gcdec_func.sdc LAYOUT_DEF=$(REPORT_FLOW)/final.def \
	    SPEF=$(REPORT_FLOW)/views/gcdec_fast.spef CORNER=fast REPAIR_LOGS=$(REPORT_FLOW)/orfs/logs/asap7/gcdec/base \
	    SAMPLE=$(HOLD_SAMPLE) $(OPENROAD) scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|hold_buffers)" $(CHECK_DIR)/hold_buffers.log || status=1; exit $$status

# ---------------------------------------------------------------- clock gate activity
# The workload run with a probe bound into every clock gate, and the flops
# behind each gate in the synthesized netlist.
ACTIVITY_BUILD = $(BUILD)/activity

$(ACTIVITY_BUILD)/gcdec_tb: $(TB_TOP_FILES) scripts/gate_activity/gate_activity.sv
	@mkdir -p $(ACTIVITY_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_tb -Mdir $(ACTIVITY_BUILD)/obj -o ../gcdec_tb \
	    $(TB_TOP_FILES) scripts/gate_activity/gate_activity.sv > $(ACTIVITY_BUILD)/build.log 2>&1 \
	    || (tail -30 $(ACTIVITY_BUILD)/build.log; exit 1)

.PHONY: gate-activity
gate-activity: $(ACTIVITY_BUILD)/gcdec_tb $(SYNTH_NETLIST)
	$(ACTIVITY_BUILD)/gcdec_tb +test=workload +period_ns=$(TB_PERIOD_NS) > $(ACTIVITY_BUILD)/workload.log 2>&1
	grep -q '^BENCH PASS' $(ACTIVITY_BUILD)/workload.log
	python3 scripts/gate_activity/gate_report.py $(SYNTH_NETLIST) $(ACTIVITY_BUILD)/workload.log \
	    | tee $(ACTIVITY_BUILD)/gates.txt

# ---------------------------------------------------------------- revision B
# The threshold ECO: the patched sources and their bench runs, then the
# synthesis of the patched RTL, the ECO stage on revision A's routed
# database, its views and checks, and its sign-off.
include eco/source.mk
include eco/layout.mk

# ---------------------------------------------------------------- revision A1
# STATUS bit 3 and the new ID: the patched sources and their bench runs.
include eco_a1/source.mk
include eco_a1/layout.mk

# ---------------------------------------------------------------- release 1.1 against release 1.0
# Each unit of the release 1.1 RTL proved equal to its release 1.0 RTL
# (make equiv-release).
include tools/equiv_release.mk
