#!/usr/bin/env bash
# =============================================================================
# run_demos.sh : each port assertion seen to fail on its patch
# =============================================================================
# run_demos.sh WORK: runs the top testbench on a copy of the sources with each
# patch of this folder applied alone, and passes when every patched bench
# fails with an assertion error of the testbench's checks.
set -u
work=${1:?usage: run_demos.sh WORK}
status=0
for patch in tests/mutants/*.patch; do
    name=$(basename "$patch" .patch)
    tests/mutants/run_bench.sh "$work/$name" "$patch" > "$work.$name.log" 2>&1
    code=$?
    line=$(grep -h -m 1 'Assertion failed in impairment_engine_tb.u_checks' "$work/$name"/run_*.log 2>/dev/null | head -n 1)
    if [ $code -eq 1 ] && [ -n "$line" ]; then
        echo "DEMO PASS $name: $line"
    else
        echo "DEMO FAIL $name: the bench exited $code with no assertion of the checks"
        status=1
    fi
done
exit $status
