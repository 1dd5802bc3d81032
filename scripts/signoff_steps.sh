#!/usr/bin/env bash
# Sign-off of the chip: the signoff command's whole run, then the project's own checks on the final database,
# netlist and RTL. Every step runs; the target fails unless the run ends SIGNOFF PASS and every check passes.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
signoff_threads=$((threads / 2))
if [ "$signoff_threads" -lt 4 ]; then
    signoff_threads=4
fi
build=build/dfe_chip
netlist=$build/views/dfe_chip.v
design=design.json
signoff_dir=build/signoff/dfe_chip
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

# WHOLE RUN
# The run writes its figures to runs/signoff.csv, to be committed with the results, and passes only on
# SIGNOFF PASS. It takes longest, so the checks run beside it; they read the same database and write only
# their own folders.
verdict() {
    local log="$1"
    local accepted="$2"
    tail -40 "$log"
    grep "^SIGNOFF " "$log" | tail -1 | grep -qE "^SIGNOFF ($accepted)\b"
}

signoff_whole() {
    wait "$signoff_pid"
    verdict build/signoff_run.log "PASS"
}

mkdir -p build
signoff run signoff/dfe_chip.toml --record -j "$signoff_threads" --out $signoff_dir > build/signoff_run.log 2>&1 &
signoff_pid=$!

# PROJECT CHECKS
step xcheck make check-xcheck CHECK_DESIGN=$design XCHECK_NETLIST=$netlist
step lanes2 make check-lanes2 CHECK_DESIGN=$design
step rate-contract make check-rate-contract CHECK_DESIGN=$design
step gating make check-gating GATING_NETLIST=$netlist
step scan make check-scan SCAN_NETLIST=$netlist
step scan-exit-test make test-check-scan-exit SCAN_NETLIST=$netlist
step scan-enable make check-scan-enable SCAN_ENABLE_NETLIST=$netlist
step mbist make check-mbist MBIST_NETLIST=$netlist
step reset-crossing make check-reset-crossing RESET_NETLIST=$netlist
# The clock check reads each corner's own extraction, as signoff's timing does (max RC at slow, min at fast).
clock_spefs=""
for corner in slow typ fast; do
    clock_spefs="$clock_spefs $corner=$build/handoff/dfe_chip_$corner.spef"
done
step clock make check-clock THREADS=2 CLOCK_DB=$build/6_final.odb CLOCK_SPEFS="$clock_spefs"
step tm2 make check-tm2 TM2_GDS=$build/6_final.gds
step signal-layers make check-signal-layers SIGNAL_DEF=$build/6_final.def
step power make check-power
step signoff signoff_whole

# ir_check and the capacitance row check read the whole run's report, so they come after it.
step ir make check-ir IR_RUN=$signoff_dir
step capacitance-row make check-capacitance-row CAPACITANCE_RUN=$signoff_dir
# Excerpts for the run record, of the same database, when make signoff is given RUN=name.
if [ -n "${RUN:-}" ]; then
    step reports make reports RUN="$RUN" DELIVERABLES_BUILD=$build IR_RUN=$signoff_dir
else
    echo "reports: run not named, no excerpts written"
fi

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
