#!/usr/bin/env bash
# The CI sequence: each step runs even when an earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "== $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "STEP PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "STEP FAIL $name ($(( $(date +%s) - start )) s)"
    fi
}

# A signoff run passes on PARTIAL or OPEN, fails on FAIL, ERROR or a missing verdict.
signoff_step() {
    local config="$1"
    local log="$2"
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
    tail -25 "$log"
    grep -qE "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log"
}

mkdir -p build/ci
step model python3 -m unittest discover -s model -q
step function signoff_step signoff/dfe_chip.toml build/ci/function.log --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_function
step check-tests make test-check-power test-power-breakdown test-power-estimate test-check-ir test-check-tm2 test-check-signal-layers test-check-reset-crossing test-check-capacitance-row
step rate-contract make check-rate-contract test-check-rate-contract
step placement make ci-place THREADS=4
step floorplan-tests make test-check-floorplan THREADS=4
step scan-enable make test-check-scan-enable
step early signoff_step signoff/dfe_chip.toml build/ci/early.log --early build/dfe_chip/4_1_global.odb -j "$threads" --out build/signoff/ci_early

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
