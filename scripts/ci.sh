#!/usr/bin/env bash
# ============================================================================
# ci.sh : the landing checks, one line a step and a closing count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 "build/ci/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# ---------------------------------------------------------------- model and cases
step model-selftest python3 -m model.selftest
step cases-current  python3 -m model.gen_cases --check
step grade-design   python3 scripts/grade_design.py --check

# ---------------------------------------------------------------- function
step signoff-function signoff run signoff/gcdec.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
step signoff-1ghz     signoff run signoff/gcdec_1ghz.toml --only lock,design --out build/signoff/ci_1ghz
step bench-cnu make bench-cnu
step bench-ctrl make bench-ctrl

# ---------------------------------------------------------------- revision B function
step revision-b      make revb-src revb-model revb-bench revb-bench-cnu
step revision-b-ctrl make revb-bench-ctrl

# ---------------------------------------------------------------- revision A1 function
step revision-a1      make a1-src a1-model a1-bench a1-bench-cnu
step revision-a1-ctrl make a1-bench-ctrl
step signoff-a1       signoff run signoff/gcdec_a1.toml --only lock,design --out build/signoff/ci_a1

# ---------------------------------------------------------------- flow through placement
step place        make place
step equivalence  make equiv
step early        make early
step layout-rules make check-layout check-slvt
step spare-cells  make check-spares-placed
step scan-chains  make scan-sim
step own-checks   make test-checks scan-sim-bad
step eco-compare  make revb-test-compare REVA_DONE=build/flow/synth/gcdec_synth.v

# ---------------------------------------------------------------- 1 GHz grade through placement
step place-1ghz   make place GCDEC_GRADE=1ghz
step early-1ghz   make early GCDEC_GRADE=1ghz

# ---------------------------------------------------------------- square outline through placement
step place-sq     make place GCDEC_OUTLINE=square
step early-sq     make early GCDEC_OUTLINE=square
step layout-sq    make check-layout check-slvt check-spares-placed GCDEC_OUTLINE=square

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
