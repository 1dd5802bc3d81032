#!/usr/bin/env bash
# Sign-off of release 1.1: the signoff command's whole run of both releases, then the project's own checks
# on the ECO's database, netlist and patched RTL. Every step runs; the target fails unless both runs end as
# below and every check passes.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
signoff_threads=$((threads / 2))
if [ "$signoff_threads" -lt 4 ]; then
    signoff_threads=4
fi
build=build/eco1/build/dfe_chip
netlist=$build/views/dfe_chip.v
design=build/eco1/signoff_design.json
eco_run=build/signoff/dfe_chip_eco1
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

# WHOLE RUNS
# Release 1.0's run has no --record, so its record check compares it with the committed figures. It ends
# OPEN on its pending rows alone, which is its recorded state, so OPEN passes there. Release 1.1's run
# writes its figures to runs/signoff.csv, to be committed with the results, and passes only on SIGNOFF
# PASS. Both take longest, so they run side by side and the checks run beside them; the checks read the
# same databases and write only their own folders.
verdict() {
    local log="$1"
    local accepted="$2"
    tail -40 "$log"
    grep "^SIGNOFF " "$log" | tail -1 | grep -qE "^SIGNOFF ($accepted)\b"
}

signoff_frozen() {
    wait "$frozen_pid"
    verdict build/signoff_frozen.log "PASS|OPEN"
}

signoff_whole() {
    wait "$signoff_pid"
    verdict build/signoff_run.log "PASS"
}

mkdir -p build
signoff run signoff/dfe_chip.toml -j "$signoff_threads" --out build/signoff/dfe_chip > build/signoff_frozen.log 2>&1 &
frozen_pid=$!
signoff run signoff/dfe_chip_eco1.toml --record -j "$signoff_threads" > build/signoff_run.log 2>&1 &
signoff_pid=$!

# CHECKS ON THE ECO
step xcheck make check-xcheck CHECK_DESIGN=$design XCHECK_NETLIST=$netlist
step lanes2 make check-lanes2 CHECK_DESIGN=$design
step gating make check-gating GATING_NETLIST=$netlist
step scan make check-scan SCAN_NETLIST=$netlist
step scan-exit-test make test-check-scan-exit SCAN_NETLIST=$netlist
step scan-enable make check-scan-enable SCAN_ENABLE_NETLIST=$netlist
step mbist make check-mbist MBIST_NETLIST=$netlist
step reset-crossing make check-reset-crossing RESET_NETLIST=$netlist
# Release 1.0's netlist holds the crossing that the ECO removes, so the check must fail on it.
step reset-crossing-test make test-check-reset-crossing RESET_FROZEN_NETLIST=build/dfe_chip/views/dfe_chip.v
step clock make check-clock THREADS=2 CLOCK_DB=$build/6_final.odb CLOCK_SPEF=$build/views/dfe_chip.spef
step tm2 make check-tm2 TM2_GDS=$build/6_final.gds
step signal-layers make check-signal-layers SIGNAL_DEF=$build/6_final.def
step power make check-power POWER_CONFIG=signoff/dfe_chip_eco1.toml
step signoff-frozen signoff_frozen
step signoff signoff_whole

# ir_check reads the whole run's report, so it comes after it.
step ir make check-ir IR_RUN=$eco_run IR_CONFIG=signoff/dfe_chip_eco1.toml
# Excerpts for the run record, of the same database, when make signoff is given RUN=name.
if [ -n "${RUN:-}" ]; then
    step reports make reports RUN="$RUN" DELIVERABLES_BUILD=$build IR_RUN=$eco_run IR_CONFIG=signoff/dfe_chip_eco1.toml
else
    echo "reports: run not named, no excerpts written"
fi

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
