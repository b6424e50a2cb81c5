# ============================================================================
# bench.mk : testbench builds and runs
# ============================================================================

# The four-state simulator is reached through a make function that the tools
# include defines, $(call SIM_FOURSTATE,TOP,FILE_LIST,PLUSARGS). It compiles
# the files named in FILE_LIST, one a line, runs TOP once from the project
# root with PLUSARGS and prints the simulation's output.

comma := ,

TB_BUILD      ?= build/tb
TB_CTRL_BUILD ?= build/tb_ctrl
TB_THREADS    ?= 3
TB_PERIOD_NS  ?= 1.111
TB_TIMEOUT_S  ?= 120

# ---------------------------------------------------------------- sources
# The design's list comes from design.json where the including make file read
# it, else from the folder with the packages first.
RTL_PACKAGES   ?= $(wildcard rtl/gcdec_pkg.sv) $(filter-out rtl/gcdec_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_FILES      ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
TB_MODEL_FILES ?= $(wildcard models/*.sv)
TB_TOP_FILES    = $(RTL_FILES) $(TB_MODEL_FILES) tb/gcdec_tb.sv
TB_CNU_FILES    = $(RTL_FILES) $(TB_MODEL_FILES) tb/gcdec_cnu_tb.sv
TB_CTRL_FILES   = $(RTL_FILES) $(TB_MODEL_FILES) tb/gcdec_ctrl_tb.sv

# One entry a run; commas separate plusargs, as in the run names.
BENCH_RUNS ?= \
  test=workload \
  test=stream \
  test=outer \
  test=backpressure$(comma)seed=1 \
  test=backpressure$(comma)seed=2$(comma)case=outer \
  test=backpressure$(comma)seed=3$(comma)case=registers \
  test=uncorrectable$(comma)seed=2 \
  test=framing \
  test=framing$(comma)seed=2 \
  test=registers \
  test=resets$(comma)seed=1 \
  test=resets$(comma)seed=2$(comma)verilator+rand+reset+2

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      --build-jobs $(TB_THREADS) --threads 1

# ---------------------------------------------------------------- builds
$(TB_BUILD)/top/gcdec_tb: $(TB_TOP_FILES) tb/bench.mk
	@mkdir -p $(TB_BUILD)/top
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_tb -Mdir $(TB_BUILD)/top/obj \
	  -o ../gcdec_tb $(TB_TOP_FILES) > $(TB_BUILD)/top/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/top/build.log; exit 1)

$(TB_BUILD)/cnu/gcdec_cnu_tb: $(TB_CNU_FILES) tb/bench.mk
	@mkdir -p $(TB_BUILD)/cnu
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_cnu_tb -Mdir $(TB_BUILD)/cnu/obj \
	  -o ../gcdec_cnu_tb $(TB_CNU_FILES) > $(TB_BUILD)/cnu/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/cnu/build.log; exit 1)

$(TB_CTRL_BUILD)/gcdec_ctrl_tb: $(TB_CTRL_FILES) tb/bench.mk
	@mkdir -p $(TB_CTRL_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --top-module gcdec_ctrl_tb -Mdir $(TB_CTRL_BUILD)/obj \
	  -o ../gcdec_ctrl_tb $(TB_CTRL_FILES) > $(TB_CTRL_BUILD)/build.log 2>&1 \
	  || (tail -30 $(TB_CTRL_BUILD)/build.log; exit 1)

$(TB_BUILD)/top.f: $(TB_TOP_FILES) tb/bench.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_TOP_FILES) > $@

# ---------------------------------------------------------------- run checking
tb_start   := start=$$(date +%s%N)
tb_elapsed := seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$((seconds / 100)).$$(printf %02d $$((seconds % 100)))

# A run passes when the last line it prints is BENCH PASS and no line says
# BENCH FAIL; the simulator's closing lines start with "- " and are skipped.
define tb_judge
  last=$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    echo "PASS $(2) ($$seconds s)"; passed=$$((passed + 1)); \
  else \
    echo "FAIL $(2) ($$seconds s): $$(grep -m1 '^ERROR\|Error' $(1))"; failed=$$((failed + 1)); \
  fi
endef

# The CTRL copy point run of a revision's build,
# $(call tb_ctrl_run,BINARY,LOG,PLUSARGS).
define tb_ctrl_run
	@mkdir -p $(dir $(2))
	@passed=0; failed=0; log=$(2); \
	$(tb_start); \
	timeout $(TB_TIMEOUT_S) $(1) $(3) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,ctrl); \
	grep -E '^(revision|waiting: codeword|boundary [a-z]+: new)' $$log || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# ---------------------------------------------------------------- targets
.PHONY: bench bench-cnu bench-fourstate bench-xcheck bench-ctrl

bench: $(TB_BUILD)/top/gcdec_tb
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs/$$run.log; \
	  $(tb_start); \
	  timeout $(TB_TIMEOUT_S) $(TB_BUILD)/top/gcdec_tb $$args > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-cnu: $(TB_BUILD)/cnu/gcdec_cnu_tb
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; log=$(TB_BUILD)/logs/cnu.log; \
	$(tb_start); \
	timeout $(TB_TIMEOUT_S) $(TB_BUILD)/cnu/gcdec_cnu_tb +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,cnu); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-fourstate: $(TB_BUILD)/top.f
	@mkdir -p $(TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/logs/fourstate-$$run.log; \
	  $(tb_start); \
	  $(call SIM_FOURSTATE,gcdec_tb,$(TB_BUILD)/top.f,$$args) > $$log 2>&1; \
	  $(tb_elapsed); \
	  $(call tb_judge,$$log,$$run); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Short four-state run: no control output may be unknown once reset has acted.
bench-xcheck: $(TB_BUILD)/top.f
	@mkdir -p $(TB_BUILD)/logs
	@test -n '$(SIM_FOURSTATE)' || (echo "SIM_FOURSTATE is not defined; include the tools' make file"; exit 1)
	@passed=0; failed=0; log=$(TB_BUILD)/logs/xcheck.log; \
	$(tb_start); \
	$(call SIM_FOURSTATE,gcdec_tb,$(TB_BUILD)/top.f,+test=xcheck +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	$(tb_elapsed); \
	$(call tb_judge,$$log,xcheck); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-ctrl: $(TB_CTRL_BUILD)/gcdec_ctrl_tb
	$(call tb_ctrl_run,$(TB_CTRL_BUILD)/gcdec_ctrl_tb,$(TB_CTRL_BUILD)/logs/ctrl.log,+revision=A)
