#!/usr/bin/env bash
# Sign-off of the built chip: the signoff command's whole run, then the project's own checks on the same
# database and netlist. Every step runs; the target fails unless signoff says PASS and every check passes.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build=build/dfe_chip
netlist=$build/views/dfe_chip.v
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

# Only SIGNOFF PASS passes; OPEN means every miss is on the pending list, which is still a miss here.
# The run writes its figures to runs/signoff.csv, to be committed with the results. It takes longest, so
# the project's checks run beside it; they read the same database and write only their own folders.
signoff_whole() {
    wait "$signoff_pid"
    tail -40 build/signoff_run.log
    grep -q "^SIGNOFF PASS" build/signoff_run.log
}

mkdir -p build
signoff run signoff/dfe_chip.toml --record -j "$threads" > build/signoff_run.log 2>&1 &
signoff_pid=$!
step xcheck make check-xcheck XCHECK_NETLIST=$netlist
step lanes2 make check-lanes2
step gating make check-gating GATING_NETLIST=$netlist
step scan make check-scan SCAN_NETLIST=$netlist
step scan-exit-test make test-check-scan-exit SCAN_NETLIST=$netlist
step scan-enable make check-scan-enable SCAN_ENABLE_NETLIST=$netlist
step mbist make check-mbist MBIST_NETLIST=$netlist
step clock make check-clock THREADS=2
step tm2 make check-tm2
step signal-layers make check-signal-layers
step power make check-power
step coverage make coverage
step signoff signoff_whole
# ir_check reads the whole run's report, so it comes after it.
step ir make check-ir
# Excerpts for the run record, of the same database, when make signoff is given RUN=name.
if [ -n "${RUN:-}" ]; then
    step reports make reports RUN="$RUN"
else
    echo "reports: run not named, no excerpts written"
fi

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
