#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : top testbench on a patched copy of the sources
# =============================================================================
# run_bench.sh WORK [PATCH...]: copies rtl/ and tb/ to WORK, applies each
# patch there, builds the bench in Verilator and runs every run of
# designs/impairment_engine.json. Prints each run's last lines and exits 1
# when any run fails.
set -u
work=$1
shift
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/models"
cp -r rtl tb "$work/"
for patch in "$@"; do
    patch -s -p1 -d "$work" < "$root/$patch" || { echo "patch $patch does not apply"; exit 2; }
done
python3 scripts/reset_x_check.py models BENCH "$work/models" > /dev/null || exit 2

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/impairment_engine.json"))["bench"]["plusargs"]))')
mapfile -t files < <(python3 -c 'import json; d = json.load(open("designs/impairment_engine.json")); print("\n".join(d["files"] + d["bench"]["files"]))')

cd "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --top-module impairment_engine_tb --Mdir obj -o bench -j 3 -CFLAGS -O0 \
    models/fakeram7_256x34.v models/fakeram_256x128.v "$root/models/fakeram7_128x64.v" "${files[@]}" \
    > build.log 2>&1 || { grep -m 5 '%Error' build.log; exit 2; }

status=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+ ' | tr '=' '_')
    (cd "$root" && "$work/obj/bench" $run +period_ns=1.0) > "run_$name.log" 2>&1
    if ! grep -q '^BENCH PASS' "run_$name.log" || grep -q -E '%Error|BENCH FAIL' "run_$name.log"; then
        status=1
        echo "FAIL $run"
        grep -m 3 -E '%Error|^ERROR|BENCH FAIL' "run_$name.log"
    else
        echo "PASS $run"
    fi
done
exit $status
