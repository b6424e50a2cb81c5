# ============================================================================
# source.mk : revision A1 sources and their bench runs
# ============================================================================

# Revision A1 is revision A's rtl/, model/, tb/, models/ and tests/ copied
# into the build folder with the patches of eco_a1/ applied. The reference
# model in the copy writes revision A1's test cases into the copy's
# tests/cases. Included after tb/bench.mk, scripts/scan_sim/scan_sim.mk and
# the Makefile's content_sum, which it reuses.

A1_BUILD     ?= $(BUILD)/a1
A1_SRC        = $(A1_BUILD)/src
A1_TB_BUILD   = $(A1_BUILD)/tb
A1_PATCHES    = eco_a1/rtl.patch eco_a1/model.patch eco_a1/tb.patch
A1_FOLDERS    = rtl model tb models tests
A1_ORIGINALS  = $(sort $(shell find $(A1_FOLDERS) -type f -not -path '*/__pycache__/*'))

# Paths in revision A1's design.json are relative to the project root, where
# the sign-off command and the bench runs start.
A1_RELATIVE   = $(shell realpath -m --relative-to=. $(A1_SRC))
A1_CASES      = $(A1_RELATIVE)/tests/cases

# ---------------------------------------------------------------- content sums
# The copy is made again only when a patch, an original file, design.json or
# this file changes in content. The sum takes the file names too, so that a
# file added, removed or renamed counts as a change.
A1_SOURCE_SUM = $(A1_BUILD)/src.sum
A1_TOP_SUM    = $(A1_TB_BUILD)/top.sum
A1_CNU_SUM    = $(A1_TB_BUILD)/cnu.sum
A1_CTRL_SUM   = $(A1_TB_BUILD)/ctrl.sum

$(A1_SOURCE_SUM): FORCE
	$(call content_sum,$(A1_PATCHES) $(A1_ORIGINALS) design.json eco_a1/source.mk <(printf '%s\n' $(A1_PATCHES) $(A1_ORIGINALS)))

# ---------------------------------------------------------------- patched copy
# A patch that does not apply exactly, with no fuzz, stops the build.
.PHONY: a1-src
a1-src: $(A1_SRC)/design.json

$(A1_SRC)/design.json: $(A1_SOURCE_SUM)
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r $(A1_FOLDERS) $(A1_SRC)/
	find $(A1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(A1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(A1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(A1_SRC) -name '*.rej' | grep .
	cd $(A1_SRC) && python3 -m model.gen_cases > gen_cases.log 2>&1 || (tail -20 gen_cases.log; exit 1)
	tail -1 $(A1_SRC)/gen_cases.log
	sed -e 's#"\(rtl\|models\|model\|tb\)/#"$(A1_RELATIVE)/\1/#' \
	    -e 's#"tests/cases"#"$(A1_CASES)"#' \
	    -e 's#"+test=framing\( +seed=2\)\?"#"+test=status\1"#' \
	    -e 's#"\(+test=[^"]*\)"#"\1 +cases=$(A1_CASES)"#' \
	    design.json > $@.new
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $@.new
	mv $@.new $@

# ---------------------------------------------------------------- runs
# The bench holds twelve runs at most. Revision A1's status run starts with
# the framing run, so the two status runs take the two framing runs' places.
A1_BENCH_RUNS = $(subst test=framing,test=status,$(BENCH_RUNS))

# ---------------------------------------------------------------- sources
A1_RTL_FILES   = $(addprefix $(A1_SRC)/,$(DESIGN_FILES))
A1_MODEL_FILES = $(addprefix $(A1_SRC)/,$(TB_MODEL_FILES))
A1_TOP_FILES   = $(A1_RTL_FILES) $(A1_MODEL_FILES) $(A1_SRC)/tb/gcdec_tb.sv
A1_CNU_FILES   = $(A1_RTL_FILES) $(A1_MODEL_FILES) $(A1_SRC)/tb/gcdec_cnu_tb.sv
A1_CTRL_FILES  = $(A1_RTL_FILES) $(A1_MODEL_FILES) $(A1_SRC)/tb/gcdec_ctrl_tb.sv

# ---------------------------------------------------------------- builds
# Each bench is compiled again only when its sources or the bench's make
# file change in content.
$(A1_TOP_SUM): $(A1_SRC)/design.json FORCE
	$(call content_sum,$(A1_TOP_FILES) tb/bench.mk eco_a1/source.mk)

$(A1_CNU_SUM): $(A1_SRC)/design.json FORCE
	$(call content_sum,$(A1_CNU_FILES) tb/bench.mk eco_a1/source.mk)

$(A1_CTRL_SUM): $(A1_SRC)/design.json FORCE
	$(call content_sum,$(A1_CTRL_FILES) tb/bench.mk eco_a1/source.mk)

$(A1_TB_BUILD)/top/gcdec_tb: $(A1_TOP_SUM)
	@mkdir -p $(A1_TB_BUILD)/top
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_tb -Mdir $(A1_TB_BUILD)/top/obj \
	  -o ../gcdec_tb $(A1_TOP_FILES) > $(A1_TB_BUILD)/top/build.log 2>&1 \
	  || (tail -30 $(A1_TB_BUILD)/top/build.log; exit 1)

$(A1_TB_BUILD)/cnu/gcdec_cnu_tb: $(A1_CNU_SUM)
	@mkdir -p $(A1_TB_BUILD)/cnu
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_cnu_tb -Mdir $(A1_TB_BUILD)/cnu/obj \
	  -o ../gcdec_cnu_tb $(A1_CNU_FILES) > $(A1_TB_BUILD)/cnu/build.log 2>&1 \
	  || (tail -30 $(A1_TB_BUILD)/cnu/build.log; exit 1)

$(A1_TB_BUILD)/ctrl/gcdec_ctrl_tb: $(A1_CTRL_SUM)
	@mkdir -p $(A1_TB_BUILD)/ctrl
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_ctrl_tb -Mdir $(A1_TB_BUILD)/ctrl/obj \
	  -o ../gcdec_ctrl_tb $(A1_CTRL_FILES) > $(A1_TB_BUILD)/ctrl/build.log 2>&1 \
	  || (tail -30 $(A1_TB_BUILD)/ctrl/build.log; exit 1)

$(A1_TB_BUILD)/top.f: $(A1_TOP_SUM)
	@mkdir -p $(A1_TB_BUILD)
	@printf '%s\n' $(A1_TOP_FILES) > $@

# ---------------------------------------------------------------- bench runs
# The runs of revision A, each reading revision A1's cases.
.PHONY: a1-bench a1-bench-cnu a1-bench-fourstate a1-bench-xcheck a1-bench-ctrl

a1-bench: $(A1_TB_BUILD)/top/gcdec_tb
	@mkdir -p $(A1_TB_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(A1_BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +cases=$(A1_CASES) +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(A1_TB_BUILD)/logs/$$run.log; \
	  $(tb_start); \
	  timeout $(TB_TIMEOUT_S) $(A1_TB_BUILD)/top/gcdec_tb $$args > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

a1-bench-cnu: $(A1_TB_BUILD)/cnu/gcdec_cnu_tb
	@mkdir -p $(A1_TB_BUILD)/logs
	@passed=0; failed=0; log=$(A1_TB_BUILD)/logs/cnu.log; \
	$(tb_start); \
	timeout $(TB_TIMEOUT_S) $(A1_TB_BUILD)/cnu/gcdec_cnu_tb +cases=$(A1_CASES) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,cnu); \
	grep '^cnu: .* compared' $$log || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

a1-bench-fourstate: $(A1_TB_BUILD)/top.f
	@mkdir -p $(A1_TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; \
	for run in $(A1_BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +cases=$(A1_CASES) +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(A1_TB_BUILD)/logs/fourstate-$$run.log; \
	  $(tb_start); \
	  $(call SIM_FOURSTATE,gcdec_tb,$(A1_TB_BUILD)/top.f,$$args) > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

a1-bench-xcheck: $(A1_TB_BUILD)/top.f
	@mkdir -p $(A1_TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; log=$(A1_TB_BUILD)/logs/xcheck.log; \
	$(tb_start); \
	$(call SIM_FOURSTATE,gcdec_tb,$(A1_TB_BUILD)/top.f,+test=xcheck +cases=$(A1_CASES) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,xcheck); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

a1-bench-ctrl: $(A1_TB_BUILD)/ctrl/gcdec_ctrl_tb
	$(call tb_ctrl_run,$<,$(A1_TB_BUILD)/logs/ctrl.log,+revision=A1 +cases=$(A1_CASES))

# ---------------------------------------------------------------- scan shift
# Revision A1's final netlist, traced and shifted like revision A's.
A1_NETLIST ?= $(A1_BUILD)/flow/final.v

.PHONY: a1-scan-sim
a1-scan-sim:
	$(call scan_sim_check,$(A1_NETLIST),$(A1_BUILD)/scan_sim/netlist)

# ---------------------------------------------------------------- model checks
.PHONY: a1-model
a1-model: $(A1_SRC)/design.json
	cd $(A1_SRC) && python3 -m model.selftest
	cd $(A1_SRC) && python3 -m model.selftest --inject > selftest_inject.log 2>&1; \
	    status=$$?; tail -1 selftest_inject.log; test $$status -eq 1
