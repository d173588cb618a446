#!/usr/bin/env bash
# =============================================================================
# sim_check.sh : one simulator run of an own check, with its verdict
# =============================================================================
# sim_check.sh LABEL LOG ARGUMENTS...: runs 'poppy sim ARGUMENTS' and ends with
# the bench's line 'LABEL PASS' or 'LABEL FAIL', or a FAIL of its own.
set -u
label=$1
log=$2
shift 2
simulator=${SIMULATOR:-poppy}

# The top's scan shift takes 440 to 500 s alone, and the release run puts it
# beside a sign-off of 12 threads, so the limit is about three times that
seconds=${SIM_CHECK_SECONDS:-1800}

if ! command -v "$simulator" > /dev/null; then
    echo "$label FAIL: the simulator $simulator is not installed"
    exit 1
fi

mkdir -p "$(dirname "$log")"
status=0
timeout "$seconds" "$simulator" sim "$@" > "$log" 2>&1 || status=$?

# The kit's memory models warn on every access with unknown pins, which the
# shift and the reset both cause; the count is kept, the lines are not
grep -v '^warning: ce_in' "$log" | grep -v -E "^$label (PASS|FAIL)" | tail -n 25
warnings=$(grep -c '^warning: ce_in' "$log")
if [ "$warnings" -gt 0 ]; then
    echo "note: $warnings memory accesses with unknown pins (log: $log)"
fi

verdict=$(grep -E "^$label (PASS|FAIL)" "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
    echo "$label FAIL: the simulation ran past $seconds s"
    exit 1
fi
if [ -z "$verdict" ]; then
    echo "$label FAIL: no verdict in $log (simulator exit $status)"
    exit 1
fi
if [ "$status" -ne 0 ] || [[ $verdict != "$label PASS"* ]]; then
    [[ $verdict == "$label PASS"* ]] && verdict="$label FAIL: simulator exit $status after a passing bench"
    echo "$verdict"
    exit 1
fi
echo "$verdict"
