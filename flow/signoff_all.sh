#!/usr/bin/env bash
# Both levels from the sources to sign-off, with the project's own checks. Every part runs, and
# the script fails at the end if any part failed. Parts that read nothing the running flow writes
# go beside it. Only one make with stage prerequisites runs at a time, since each such make
# rewrites the stages' checksum files. Each part's output goes to BUILD/logs/PART.log.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
build=${BUILD:-build}

# CORES
# Fifteen in all: a top's sign-off run takes eight, the own checks three and the scan shift or a
# hand-off four. The checks-selftest, seven sessions side by side, runs once only a sign-off run
# is left beside it.
signoff_jobs=8

# With SIGNOFF_RECORD=1 both sign-off runs write their figures to runs/signoff.csv, which is then
# committed. Without it the runs compare their figures with that file. SIGNOFF_RELEASE=1 makes
# both runs release runs (--release), which compare with the committed figures and hold the
# release bars; the two options exclude each other.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other" >&2
    exit 2
fi
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && record=(--release)
logs=$build/logs
mkdir -p "$logs"
failed=""

stamp() { date -u '+%H:%M:%S'; }

# part NAME COMMAND...: runs COMMAND with its output in logs/NAME.log and a line at its start and
# end; the exit status is the command's.
part() {
    local name=$1 start status
    shift
    start=$(date +%s)
    echo "signoff: $(stamp) $name started"
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "signoff: $(stamp) $name passed in $(( $(date +%s) - start )) s"
    else
        echo "signoff: $(stamp) $name failed in $(( $(date +%s) - start )) s, see $logs/$name.log"
        tail -20 "$logs/$name.log"
    fi
    return $status
}

# Background parts: NAME and PID pairs, collected by collect.
background=()
start_part() {
    local name=$1
    part "$@" &
    background+=("$name" "$!")
}

# start_after "PART..." NAME COMMAND...: a background part that starts once the named background
# parts have ended, whatever their result.
start_after() {
    local after=$1 name=$2 i pids=()
    shift
    for (( i = 0; i < ${#background[@]}; i += 2 )); do
        case " $after " in *" ${background[i]} "*) pids+=("${background[i+1]}") ;; esac
    done
    {
        for pid in "${pids[@]}"; do
            tail --pid="$pid" -f /dev/null
        done
        part "$@"
    } &
    background+=("$name" "$!")
}
wait_part() {
    local i kept=()
    for (( i = 0; i < ${#background[@]}; i += 2 )); do
        if [ "${background[i]}" = "$1" ]; then
            wait "${background[i+1]}" || failed="$failed ${background[i]}"
        else
            kept+=("${background[i]}" "${background[i+1]}")
        fi
    done
    background=("${kept[@]}")
}
collect() {
    local i
    for (( i = 0; i < ${#background[@]}; i += 2 )); do
        wait "${background[i+1]}" || failed="$failed ${background[i]}"
    done
    background=()
}

# The flows' own stage lines go to the terminal and to logs/flow.log.
flow() {
    echo "signoff: $(stamp) flow $* started"
    make "$@" THREADS="$threads" 2>&1 | tee -a "$logs/flow.log"
    local status=${PIPESTATUS[0]}
    echo "signoff: $(stamp) flow $* ended with status $status"
    return $status
}

# PARTITION AND TOP
# The four-state check and the partition's sign-off go beside the flow.
start_part xcheck make xcheck
if flow final-lbs_port; then
    start_part signoff_lbs_port signoff run signoff/lbs_port.toml "${record[@]}" -j 4 --out "$build/signoff/lbs_port"
    if flow final-murcia_lbs handoff; then
        start_part checks make checks CHECK_JOBS=3

        # SIGN-OFF RUN OF THE TOP
        # It waits for the partition's run: the top's run reads the partition's report (its levels
        # check and the partition's power), which the partition's run empties and writes again, and
        # two recording runs must never write runs/signoff.csv at once.
        wait_part signoff_lbs_port
        start_part signoff_murcia_lbs signoff run signoff/murcia_lbs.toml "${record[@]}" -j $signoff_jobs \
            --out "$build/signoff/murcia_lbs"

        # SCAN SHIFT, HAND-OFF AND HOLD BUFFERS
        # One make with stage prerequisites at a time, on four cores. The hold-buffer account reads
        # both levels' sign-off runs.
        part scan_shift make scan-shift || failed="$failed scan-shift"
        part handoff_check make handoff-check || failed="$failed handoff-check"
        part mac_hold make mac-hold || failed="$failed mac-hold"
        start_after "signoff_lbs_port signoff_murcia_lbs" hold_account make hold-account
        start_after checks checks_selftest make checks-selftest CHECK_JOBS=1
    else
        failed="$failed flow"
    fi
else
    failed="$failed flow"
fi
collect

if [ -n "$failed" ]; then
    echo "signoff: $(stamp) failed:$failed"
    exit 1
fi
echo "signoff: $(stamp) every part passed"
