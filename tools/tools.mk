# ============================================================================
# tools.mk : tool names and their command lines
# ============================================================================

# ---------------------------------------------------------------- tools
SYNTH_TOOL = gatesyn
PNR_TOOL   = /usr/local/bin/laypnr
SIM_TOOL   = poppy
EQUIV_TOOL = eqcheck

# ---------------------------------------------------------------- libraries
# Synthesis reads the SS view of every threshold voltage, the macros last,
# since the first library sets the units.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                 $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram_32x46,$(ASAP7_LIB_DIR)/$(macro).lib)

# ---------------------------------------------------------------- synthesis
# $(1) output folder, $(2) source files
define synth_run
	mkdir -p $(1)
	SYNTH_TOP=gcdec SYNTH_FILES="$(2)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=constraints/gcdec_func.sdc \
	SYNTH_OUT=$(1) SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|worst slack" $(1)/synth.log
endef

# ---------------------------------------------------------------- layout flow
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Options of single stages, kept apart so that a stage runs again only when
# its own options change.
include tools/flow_options.mk

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	"CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)" \
	GCDEC_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST))

# The constraints are read once when the netlist enters the flow; a name that
# matches nothing shows there as STA-0366.
define flow_floorplan
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/gcdec_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth > $(ORFS_WORK)/floorplan.log 2>&1 || (tail -20 $(ORFS_WORK)/floorplan.log; exit 1)
	! grep -E "STA-0366|not found" $(ORFS_LOGS)/1_synth.log
	$(ORFS_MAKE) do-floorplan >> $(ORFS_WORK)/floorplan.log 2>&1 || (tail -20 $(ORFS_WORK)/floorplan.log; exit 1)
	grep -hE "^(outline|pins|scan_swap|floorplan|taps|check_floorplan):" $(ORFS_LOGS)/2_*.log
endef

define flow_place
	$(ORFS_MAKE) do-place > $(ORFS_WORK)/place.log 2>&1 || (tail -20 $(ORFS_WORK)/place.log; exit 1)
	grep -hE "^scan_stitch:" $(ORFS_LOGS)/3_*.log
	DB=$(ORFS_RESULTS)/3_place.odb OUT=$(FLOW_BUILD)/placed $(PNR_TOOL) -exit -no_init tools/export.tcl > $(FLOW_BUILD)/export.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/export.log; exit 1)
	head -3 $(ORFS_REPORTS)/3_place_timing.rpt
endef

# ---------------------------------------------------------------- equivalence
# The proof runs in a real folder with its inputs one folder below, since the
# checker refuses links and inputs in its working folder.
EQUIV_DIR = $(or $(realpath $(FLOW_BUILD)),$(abspath $(FLOW_BUILD)))/equiv

define equiv_run
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(1) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	DB=$(ORFS_RESULTS)/3_place.odb OUT=$(EQUIV_DIR)/in/placed $(PNR_TOOL) -exit -no_init tools/export_equiv.tcl \
	    > $(EQUIV_DIR)/export.log 2>&1 || (tail -20 $(EQUIV_DIR)/export.log; exit 1)
	tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(SYNTH_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -5 equiv.log; exit $$status
endef

# $(call routed_equiv_run,FOLDER,RTL,SYNTH_DIR,FLOW_MAKE,DATABASE) proves a
# routed netlist against the RTL in two proofs that meet at the synthesized
# netlist (scan outputs dropped). The first proves that netlist against the
# RTL as the placed netlist's proof is run, with the synthesis stages as
# hints. The second proves the routed netlist against it from the reset on,
# with copies of clock gates allowed, since the clock tree stage copies group
# gates. FLOW_MAKE is the flow's make command, whose run target gives the
# netlist's export the flow's LEF files.
EQUIV_JOB = EQUIV_THREADS=$(FLOW_THREADS) tclsh tools/equiv_job.tcl

define routed_equiv_run
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/rtl/in/ref.findings -o $(1)/rtl/in/ref.v $(2) \
	    > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp -r $(3)/stages $(1)/rtl/in/stages
	NETLIST=$(abspath $(3))/gcdec_synth.v OUT=$(1)/rtl/in/synth \
	    $(4) run RUN_SCRIPT=$(CURDIR)/tools/export_equiv.tcl RUN_LOG_NAME_STEM=equiv_synth \
	    > $(1)/export_synth.log 2>&1 || (tail -20 $(1)/export_synth.log; exit 1)
	DB=$(5) OUT=$(1)/layout/in/routed $(PNR_TOOL) -exit -no_init tools/export_equiv.tcl \
	    > $(1)/export_routed.log 2>&1 || (tail -20 $(1)/export_routed.log; exit 1)
	test -s $(1)/rtl/in/synth.v || { tail -20 $(1)/export_synth.log; exit 1; }
	cp $(1)/rtl/in/synth.v $(1)/rtl/in/ref.v.boxes $(1)/layout/in/
	EQUIV_CANDIDATE=in/synth.v $(EQUIV_JOB) $(1)/rtl $(SYNTH_LIBS) > $(1)/rtl/job.yaml
	EQUIV_GOLDEN=in/synth.v EQUIV_CANDIDATE=in/routed.v EQUIV_HINTS= EQUIV_CLONED_GATES=allow \
	    EQUIV_RESET="rst_n=0 axi_rst_n=0" EQUIV_RESET_CYCLES=8 \
	    $(EQUIV_JOB) $(1)/layout $(SYNTH_LIBS) > $(1)/layout/job.yaml
	status=0; for proof in rtl layout; do \
	    ( cd $(1)/$$proof && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 ); result=$$?; \
	    tail -3 $(1)/$$proof/equiv.log; echo "equivalence: $$proof proof exit $$result"; \
	    test $$result -eq 0 || status=1; \
	done; exit $$status
endef

# Revision A's routed netlist.
ROUTED_EQUIV_DIR = $(or $(realpath $(FLOW_BUILD)),$(abspath $(FLOW_BUILD)))/equiv_routed

define equiv_routed_run
	$(call routed_equiv_run,$(ROUTED_EQUIV_DIR),$(DESIGN_FILES),$(SYNTH_DIR),$(ORFS_MAKE),$(ORFS_RESULTS)/6_final.odb)
endef

# ---------------------------------------------------------------- clock tree, routing and ECO
define flow_cts
	$(ORFS_MAKE) do-cts > $(ORFS_WORK)/cts.log 2>&1 || (tail -20 $(ORFS_WORK)/cts.log; exit 1)
	grep -hE "^(cts_pre|cts_post):|CTS-0901|^worst slack|^tns" $(ORFS_LOGS)/4_1_cts.log
endef

define flow_grt
	$(ORFS_MAKE) do-5_1_grt > $(ORFS_WORK)/grt.log 2>&1 || (tail -20 $(ORFS_WORK)/grt.log; exit 1)
	grep -hiE "overflow|GRT-0096|^worst slack|^tns" $(ORFS_LOGS)/5_1_grt.log | tail -8
endef

# Detailed routing stops after ROUTE_ITERATIONS rounds, and the whole stage
# after ROUTE_TIME_LIMIT seconds, so that a run that does not converge ends.
ROUTE_ITERATIONS = 40
ROUTE_TIME_LIMIT = 5400

define flow_route
	timeout $(ROUTE_TIME_LIMIT) $(ORFS_MAKE) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) do-5_2_route do-5_3_fillcell \
	    > $(ORFS_WORK)/route.log 2>&1 || (tail -20 $(ORFS_WORK)/route.log; exit 1)
	grep -hE "DRT-0199|violations|Elapsed" $(ORFS_LOGS)/5_2_route.log | tail -4
endef

define flow_eco
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(ORFS_WORK)/eco.log 2>&1 \
	    || (tail -20 $(ORFS_WORK)/eco.log; exit 1)
	grep -hE "^eco:" $(ORFS_LOGS)/5_4_eco.log
	cp $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS_MAKE) do-5_route.sdc >> $(ORFS_WORK)/eco.log 2>&1
endef

define flow_trim
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sram_clock_trim.tcl RUN_LOG_NAME_STEM=5_5_sram_clock_trim \
	    > $(ORFS_WORK)/trim.log 2>&1 || (tail -20 $(ORFS_WORK)/trim.log; exit 1)
	grep -h "^sram_clock_trim:" $(ORFS_LOGS)/5_5_sram_clock_trim.log | grep -v "measured in round"
	cp $(ORFS_RESULTS)/5_5_sram_clock_trim.odb $(ORFS_RESULTS)/5_route.odb
endef

define flow_finish
	$(ORFS_MAKE) do-finish > $(ORFS_WORK)/finish.log 2>&1 || (tail -20 $(ORFS_WORK)/finish.log; exit 1)
	$(ORFS_MAKE) do-gds >> $(ORFS_WORK)/finish.log 2>&1 || (tail -20 $(ORFS_WORK)/finish.log; exit 1)
	grep -hE "^(worst slack|tns)" $(ORFS_LOGS)/6_report.log || true
endef

# ---------------------------------------------------------------- presence
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ---------------------------------------------------------------- hand-off views
# One session a corner, each loading only its own corner's libraries.
define flow_views
	mkdir -p $(VIEW_DIR)
	grep -v set_driving_cell constraints/gcdec_func.sdc  > $(ORFS_RESULTS)/gcdec_views.sdc
	grep -v set_driving_cell constraints/gcdec_shift.sdc > $(ORFS_RESULTS)/gcdec_views_shift.sdc
	for corner in slow fast; do \
	    $(ORFS_MAKE) run CORNERS=$$corner VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) \
	        RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner > $(ORFS_WORK)/views_$$corner.log 2>&1 \
	        || { tail -20 $(ORFS_WORK)/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(ORFS_LOGS)/7_views_$$corner.log; \
	done
	$(ORFS_MAKE) run CORNERS=slow VIEW_DIR=$(abspath $(VIEW_DIR)) RUN_SCRIPT=$(CURDIR)/flow/views_shift.tcl \
	    RUN_LOG_NAME_STEM=7_views_shift > $(ORFS_WORK)/views_shift.log 2>&1 || (tail -20 $(ORFS_WORK)/views_shift.log; exit 1)
	grep "^views:" $(ORFS_LOGS)/7_views_shift.log
endef

# ---------------------------------------------------------------- four-state simulation
# $(call SIM_FOURSTATE,TOP,FILE_LIST,PLUSARGS) compiles the files named in
# FILE_LIST, one a line, and runs TOP once from the project root.
SIM_FOURSTATE = $(SIM_TOOL) sim -f $(2) --top $(1) --threads 3 --cache build/tb/fourstate-cache $(3)
