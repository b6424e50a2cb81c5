# ============================================================================
# equiv_release.mk : release 1.1 RTL against release 1.0 RTL
# ============================================================================

# ---------------------------------------------------------------- sources
RELEASE_BASE      = 587ec6a
RELEASE_DIR       = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv_release
RELEASE_BASE_ROOT = $(RELEASE_DIR)/release_1_0
RELEASE_BASE_LIST = $(RELEASE_BASE_ROOT)/design.json
RELEASE_WALL      = 600
RELEASE_TOP_WALL  = 1500

# The candidate is the working tree unless another root with the same rtl/
# and design.json is given.
RELEASE_CANDIDATE_ROOT ?= $(CURDIR)

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: equiv-release-sources
equiv-release-sources:
	rm -rf $(RELEASE_BASE_ROOT) && mkdir -p $(RELEASE_BASE_ROOT)
	git show $(RELEASE_BASE):design.json > $(RELEASE_BASE_LIST)
	for file in $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_BASE_LIST)"))["files"]))'); do \
	    mkdir -p $(RELEASE_BASE_ROOT)/$$(dirname $$file) && git show $(RELEASE_BASE):$$file > $(RELEASE_BASE_ROOT)/$$file || exit 1; \
	done

# ---------------------------------------------------------------- units
# Every unit whose source changed between the releases. The top level only
# rewires scan_en and moves the CNU gate into the unit, and clkrst and vnu
# are unchanged.
RELEASE_UNITS = csr ingest cwbuf output outer_ctrl cnu redecode row_decoder

# A unit is compared with its clock free, or behind the unit clock gate of
# the top level where its group gates leave out terms that the unit gate
# already holds.
RELEASE_CLOCKING   = free
RELEASE_CLOCKS     = clk
RELEASE_RESETS     = reset=1
RELEASE_PARAMETERS =
RELEASE_CLOCKING_cnu           = gated
RELEASE_CLOCKING_output        = gated
RELEASE_CLOCKING_redecode      = gated
RELEASE_CLOCKS_csr             = clk clk_axi
RELEASE_RESETS_csr             = axi_reset=1 core_reset=1
RELEASE_PARAMETERS_outer_ctrl  = NUM_CNU=1

# A reset of minimum length holds the synchronized unit reset for three
# cycles or more, so the proof assumes two.
RELEASE_RESET_CYCLES = 2

unit_setting = $(or $(RELEASE_$(1)_$(2)),$(RELEASE_$(1)))

# The search is guided from the release 1.0 text through the release 1.1
# text to the stages of synthesis. The hints are not believed, so the proof
# stands on the two designs alone. $(1) stages folder, $(2) top.
define release_hints
	sed -i -e '1a middle release release.v $(2)' -e 's/^guide /guide release /' $(1)/hints.lec
endef

# $(1) unit. Both sides are wrapped in gcdec_UNIT_release; the candidate is
# synthesized as the block is, and the reference is the release 1.0 text.
define release_unit_run
	rm -rf $(RELEASE_DIR)/units/$(1) && mkdir -p $(RELEASE_DIR)/units/$(1)/in $(RELEASE_DIR)/units/$(1)/wrap
	tclsh tools/equiv_release_wrap.tcl golden $(call unit_setting,CLOCKING,$(1)) $(RELEASE_BASE_ROOT)/rtl/gcdec_$(1).sv $(call unit_setting,PARAMETERS,$(1)) \
	    > $(RELEASE_DIR)/units/$(1)/wrap/golden.sv
	tclsh tools/equiv_release_wrap.tcl candidate $(call unit_setting,CLOCKING,$(1)) $(RELEASE_CANDIDATE_ROOT)/rtl/gcdec_$(1).sv $(call unit_setting,PARAMETERS,$(1)) \
	    > $(RELEASE_DIR)/units/$(1)/wrap/candidate.sv
	cd $(RELEASE_CANDIDATE_ROOT) && \
	SYNTH_TOP=gcdec_$(1)_release SYNTH_FILES="$(call design_list,$(RELEASE_CANDIDATE_ROOT)/design.json) $(RELEASE_DIR)/units/$(1)/wrap/candidate.sv" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$(CURDIR)/constraints/gcdec_func.sdc SYNTH_OUT=$(RELEASE_DIR)/units/$(1)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl > $(RELEASE_DIR)/units/$(1)/synth.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/units/$(1)/synth.log; exit 1)
	cp $(RELEASE_DIR)/units/$(1)/synth/gcdec_synth.v $(RELEASE_DIR)/units/$(1)/in/net.v
	cp -r $(RELEASE_DIR)/units/$(1)/synth/stages $(RELEASE_DIR)/units/$(1)/in/stages
	cd $(RELEASE_BASE_ROOT) && $(SYNTH_TOOL) ref --top gcdec_$(1)_release $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_DIR)/units/$(1)/in/ref.findings -o $(RELEASE_DIR)/units/$(1)/in/ref.v \
	    $(call design_list,$(RELEASE_BASE_LIST)) $(RELEASE_DIR)/units/$(1)/wrap/golden.sv > $(RELEASE_DIR)/units/$(1)/ref.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/units/$(1)/ref.log; exit 1)
	cd $(RELEASE_CANDIDATE_ROOT) && $(SYNTH_TOOL) ref --top gcdec_$(1)_release $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_DIR)/units/$(1)/in/stages/release.findings -o $(RELEASE_DIR)/units/$(1)/in/stages/release.v \
	    $(call design_list,$(RELEASE_CANDIDATE_ROOT)/design.json) $(RELEASE_DIR)/units/$(1)/wrap/candidate.sv \
	    > $(RELEASE_DIR)/units/$(1)/release_ref.log 2>&1 || (tail -20 $(RELEASE_DIR)/units/$(1)/release_ref.log; exit 1)
	$(call release_hints,$(RELEASE_DIR)/units/$(1)/in/stages,gcdec_$(1)_release)
	tclsh tools/equiv_release.tcl $(RELEASE_DIR)/units/$(1) gcdec_$(1)_release "$(call unit_setting,CLOCKS,$(1))" \
	    "$(call unit_setting,RESETS,$(1))" $(RELEASE_RESET_CYCLES) $(RELEASE_WALL) $(SYNTH_LIBS) > $(RELEASE_DIR)/units/$(1)/job.yaml
	cd $(RELEASE_DIR)/units/$(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "$(1): exit $$status"; grep -E "Verdict|diagnosis" equiv.log | cut -c 44-; exit $$status
endef

.PHONY: equiv-release $(addprefix equiv-release-,$(RELEASE_UNITS))
equiv-release: $(addprefix equiv-release-,$(RELEASE_UNITS))

$(addprefix equiv-release-,$(RELEASE_UNITS)): equiv-release-%: equiv-release-sources
	$(call release_unit_run,$*)

# ---------------------------------------------------------------- whole design
# Not decided within its budget (exit 2), so it stays apart from
# equiv-release.
# Eight clk cycles are the minimum length of axi_rst_n, four clk_axi cycles.
RELEASE_TOP_RESET_CYCLES = 8

.PHONY: equiv-release-top
equiv-release-top: equiv-release-sources $(SYNTH_NETLIST)
	rm -rf $(RELEASE_DIR)/top && mkdir -p $(RELEASE_DIR)/top/in
	cd $(RELEASE_BASE_ROOT) && $(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_DIR)/top/in/ref.findings -o $(RELEASE_DIR)/top/in/ref.v \
	    $(call design_list,$(RELEASE_BASE_LIST)) > $(RELEASE_DIR)/top/ref.log 2>&1 || (tail -20 $(RELEASE_DIR)/top/ref.log; exit 1)
	cp $(SYNTH_NETLIST) $(RELEASE_DIR)/top/in/net.v
	cp -r $(SYNTH_DIR)/stages $(RELEASE_DIR)/top/in/stages
	$(SYNTH_TOOL) ref --top gcdec $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_DIR)/top/in/stages/release.findings -o $(RELEASE_DIR)/top/in/stages/release.v \
	    $(DESIGN_FILES) > $(RELEASE_DIR)/top/release_ref.log 2>&1 || (tail -20 $(RELEASE_DIR)/top/release_ref.log; exit 1)
	$(call release_hints,$(RELEASE_DIR)/top/in/stages,gcdec)
	tclsh tools/equiv_release.tcl $(RELEASE_DIR)/top gcdec clk "rst_n=0 axi_rst_n=0" $(RELEASE_TOP_RESET_CYCLES) $(RELEASE_TOP_WALL) $(SYNTH_LIBS) \
	    > $(RELEASE_DIR)/top/job.yaml
	cd $(RELEASE_DIR)/top && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "top: exit $$status"; grep -E "Verdict|diagnosis" equiv.log | cut -c 44-; exit $$status
