# ============================================================================
# source.mk : revision B sources and their bench runs
# ============================================================================

# Revision B is revision A's rtl/, model/, tb/, models/ and tests/ copied into
# the build folder with the patches of eco/ applied. The reference model in
# the copy writes revision B's test cases into the copy's tests/cases.
# Included after tb/bench.mk and scripts/scan_sim/scan_sim.mk, whose run list,
# judging and simulator functions it reuses.

REVB_BUILD    ?= $(BUILD)/revb
REVB_SRC       = $(REVB_BUILD)/src
REVB_TB_BUILD  = $(REVB_BUILD)/tb
REVB_PATCHES   = eco/rtl.patch eco/model.patch eco/tb.patch
REVB_FOLDERS   = rtl model tb models tests
REVB_ORIGINALS = $(shell find $(REVB_FOLDERS) -type f -not -path '*/__pycache__/*')

# Paths in revision B's design.json are relative to the project root, where
# the sign-off command and the bench runs start.
REVB_RELATIVE  = $(shell realpath -m --relative-to=. $(REVB_SRC))
REVB_CASES     = $(REVB_RELATIVE)/tests/cases

# ---------------------------------------------------------------- content sums
# As in revision A's flow, a stage runs again only when the content of its
# inputs changes. The copy's own files are summed after it is made, so a
# change that leaves them alike stops there.
REVB_SRC_INPUTS = $(REVB_PATCHES) $(REVB_ORIGINALS) design.json eco/source.mk
REVB_TB_INPUTS  = $(REVB_SRC)/design.json tb/bench.mk \
                  $(filter-out $(REVB_SRC)/tb/gcdec_ctrl_tb.sv,$(sort $(shell find $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/models -type f)))

$(REVB_BUILD)/src.sum: FORCE
	$(call content_sum,$(REVB_SRC_INPUTS))
$(REVB_BUILD)/tb.sum: $(REVB_SRC)/design.json FORCE
	$(call content_sum,$(REVB_TB_INPUTS))

# The CTRL bench has a sum of its own, so that a change to it alone does not
# build the other benches again.
$(REVB_BUILD)/tb_ctrl.sum: $(REVB_SRC)/design.json FORCE
	$(call content_sum,$(REVB_CTRL_FILES) tb/bench.mk eco/source.mk)

# ---------------------------------------------------------------- patched copy
# A patch that does not apply exactly, with no fuzz, stops the build.
.PHONY: revb-src
revb-src: $(REVB_SRC)/design.json

$(REVB_SRC)/design.json: $(REVB_BUILD)/src.sum
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r $(REVB_FOLDERS) $(REVB_SRC)/
	find $(REVB_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REVB_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(REVB_SRC) -name '*.rej' | grep .
	cd $(REVB_SRC) && python3 -m model.gen_cases > gen_cases.log 2>&1 || (tail -20 gen_cases.log; exit 1)
	tail -1 $(REVB_SRC)/gen_cases.log
	sed -e 's#"\(rtl\|models\|model\|tb\)/#"$(REVB_RELATIVE)/\1/#' \
	    -e 's#"tests/cases"#"$(REVB_CASES)"#' \
	    -e 's#"\(+test=[^"]*\)"#"\1 +cases=$(REVB_CASES)"#' \
	    design.json > $@.new
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $@.new
	mv $@.new $@

# ---------------------------------------------------------------- sources
REVB_RTL_FILES   = $(addprefix $(REVB_SRC)/,$(DESIGN_FILES))
REVB_MODEL_FILES = $(addprefix $(REVB_SRC)/,$(TB_MODEL_FILES))
REVB_TOP_FILES   = $(REVB_RTL_FILES) $(REVB_MODEL_FILES) $(REVB_SRC)/tb/gcdec_tb.sv
REVB_CNU_FILES   = $(REVB_RTL_FILES) $(REVB_MODEL_FILES) $(REVB_SRC)/tb/gcdec_cnu_tb.sv
REVB_CTRL_FILES  = $(REVB_RTL_FILES) $(REVB_MODEL_FILES) $(REVB_SRC)/tb/gcdec_ctrl_tb.sv

# ---------------------------------------------------------------- builds
$(REVB_TB_BUILD)/top/gcdec_tb: $(REVB_BUILD)/tb.sum
	@mkdir -p $(REVB_TB_BUILD)/top
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_tb -Mdir $(REVB_TB_BUILD)/top/obj \
	  -o ../gcdec_tb $(REVB_TOP_FILES) > $(REVB_TB_BUILD)/top/build.log 2>&1 \
	  || (tail -30 $(REVB_TB_BUILD)/top/build.log; exit 1)

$(REVB_TB_BUILD)/cnu/gcdec_cnu_tb: $(REVB_BUILD)/tb.sum
	@mkdir -p $(REVB_TB_BUILD)/cnu
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_cnu_tb -Mdir $(REVB_TB_BUILD)/cnu/obj \
	  -o ../gcdec_cnu_tb $(REVB_CNU_FILES) > $(REVB_TB_BUILD)/cnu/build.log 2>&1 \
	  || (tail -30 $(REVB_TB_BUILD)/cnu/build.log; exit 1)

$(REVB_TB_BUILD)/ctrl/gcdec_ctrl_tb: $(REVB_BUILD)/tb_ctrl.sum
	@mkdir -p $(REVB_TB_BUILD)/ctrl
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_ctrl_tb -Mdir $(REVB_TB_BUILD)/ctrl/obj \
	  -o ../gcdec_ctrl_tb $(REVB_CTRL_FILES) > $(REVB_TB_BUILD)/ctrl/build.log 2>&1 \
	  || (tail -30 $(REVB_TB_BUILD)/ctrl/build.log; exit 1)

$(REVB_TB_BUILD)/top.f: $(REVB_BUILD)/tb.sum
	@mkdir -p $(REVB_TB_BUILD)
	@printf '%s\n' $(REVB_TOP_FILES) > $@

# ---------------------------------------------------------------- bench runs
# The runs of revision A, each reading revision B's cases.
.PHONY: revb-bench revb-bench-cnu revb-bench-fourstate revb-bench-xcheck revb-bench-ctrl

revb-bench: $(REVB_TB_BUILD)/top/gcdec_tb
	@mkdir -p $(REVB_TB_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +cases=$(REVB_CASES) +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(REVB_TB_BUILD)/logs/$$run.log; \
	  $(tb_start); \
	  timeout $(TB_TIMEOUT_S) $(REVB_TB_BUILD)/top/gcdec_tb $$args > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

revb-bench-cnu: $(REVB_TB_BUILD)/cnu/gcdec_cnu_tb
	@mkdir -p $(REVB_TB_BUILD)/logs
	@passed=0; failed=0; log=$(REVB_TB_BUILD)/logs/cnu.log; \
	$(tb_start); \
	timeout $(TB_TIMEOUT_S) $(REVB_TB_BUILD)/cnu/gcdec_cnu_tb +cases=$(REVB_CASES) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,cnu); \
	grep '^cnu: .* compared' $$log || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

revb-bench-fourstate: $(REVB_TB_BUILD)/top.f
	@mkdir -p $(REVB_TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +cases=$(REVB_CASES) +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(REVB_TB_BUILD)/logs/fourstate-$$run.log; \
	  $(tb_start); \
	  $(call SIM_FOURSTATE,gcdec_tb,$(REVB_TB_BUILD)/top.f,$$args) > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

revb-bench-xcheck: $(REVB_TB_BUILD)/top.f
	@mkdir -p $(REVB_TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; log=$(REVB_TB_BUILD)/logs/xcheck.log; \
	$(tb_start); \
	$(call SIM_FOURSTATE,gcdec_tb,$(REVB_TB_BUILD)/top.f,+test=xcheck +cases=$(REVB_CASES) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,xcheck); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

revb-bench-ctrl: $(REVB_TB_BUILD)/ctrl/gcdec_ctrl_tb
	$(call tb_ctrl_run,$<,$(REVB_TB_BUILD)/logs/ctrl.log,+revision=B +cases=$(REVB_CASES))

# ---------------------------------------------------------------- scan shift
# Revision B's final netlist, traced and shifted like revision A's.
REVB_NETLIST ?= $(REVB_BUILD)/flow/final.v

.PHONY: revb-scan-sim
revb-scan-sim:
	$(call scan_sim_check,$(REVB_NETLIST),$(REVB_BUILD)/scan_sim/netlist)

# ---------------------------------------------------------------- model checks
.PHONY: revb-model
revb-model: $(REVB_SRC)/design.json
	cd $(REVB_SRC) && python3 -m model.selftest
	cd $(REVB_SRC) && python3 -m model.selftest --inject > selftest_inject.log 2>&1; \
	    status=$$?; tail -1 selftest_inject.log; test $$status -eq 1
