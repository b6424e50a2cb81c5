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

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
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
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv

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
