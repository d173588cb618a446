#!/usr/bin/env bash
# =============================================================================
# run_formal_demos.sh : each partition-input property seen to fail on a patch
# =============================================================================
# run_formal_demos.sh WORK: runs the proofs of formal/ on a copy of the
# sources with one patch applied, for each patch of tests/mutants/formal (the
# top's proof, with the flow-state patch of the testbench's checks) and of
# tests/mutants/formal_partitions (the partitions' proofs) and of
# tests/mutants/formal_ports (the descriptor port's gap rule). Passes when
# every patched run ends with a counterexample.
set -u
work=${1:?usage: run_formal_demos.sh WORK}
root=$(pwd)
status=0
for patch in tests/mutants/formal/*.patch tests/mutants/flow_state_before_init.patch tests/mutants/formal_partitions/*.patch tests/mutants/formal_ports/*.patch; do
    name=$(basename "$patch" .patch)
    job=top_interfaces.sby
    [[ $patch == */formal_partitions/* ]] && job=partition_guarantees.sby
    [[ $patch == */formal_ports/* ]] && job=descriptor_port.sby
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp -r rtl formal "$work/$name/"
    patch -s -p1 -d "$work/$name" < "$root/$patch" || { echo "FORMAL DEMO FAIL $name: the patch does not apply"; status=1; continue; }
    # The bounded job writes no trace here, because replaying a long trace
    # takes minutes; the failed output is named from the witness map instead.
    sed -i 's/^multiclock on$/multiclock on\nvcd off/' "$work/$name/formal/top_interfaces.sby"
    # Each task runs in a call of its own. With one CPU, a task that fails
    # beside another can keep the job server's only lease, and the other waits.
    tasks="lane_pair statistics"
    [[ $job == top_interfaces.sby ]] && tasks=bounded
    [[ $job == descriptor_port.sby ]] && tasks=bounded
    (cd "$work/$name/formal" && for task in $tasks; do sby -f "$job" "$task"; done > sby.log 2>&1)
    line=$(grep -m 1 'failed assertion' "$work/$name/formal/sby.log" | sed 's/.*summary: *//')
    if [ -z "$line" ]; then
        line=$(python3 - "$work/$name/formal" <<'PYTHON'
import json, re, sys
from pathlib import Path
folder = Path(sys.argv[1]) / "top_interfaces_bounded"
found = re.search(r"Output (\d+) of miter .* asserted in frame (\d+)", (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else (folder.parent / "sby.log").read_text())
if found:
    name = json.loads((folder / "model/design_aiger.ywa").read_text())["asserts"][int(found[1])][-1]
    text = (folder / "model/design.il").read_text()
    place = re.search(r'attribute \\src "([^"]+)"\n(?:  attribute .*\n)*  cell \$check \\_witness_\.' + re.escape(name[1:]) + r"\b", text)
    print(f"failed assertion at {place[1] if place else name} frame {found[2]}")
PYTHON
)
    fi
    # At 512 flows the witness map of the top's model misses an input, and the
    # conversion of the bounded engine's trace then stops with an error after
    # the counterexample is found. The engine's own verdict is taken there.
    failed=0
    grep -q 'DONE (FAIL' "$work/$name/formal/sby.log" && failed=1
    [[ $job == top_interfaces.sby ]] && grep -q '(abc bmc3) returned FAIL$' "$work/$name/formal/sby.log" && failed=1
    if [ $failed -eq 1 ] && [ -n "$line" ]; then
        echo "FORMAL DEMO PASS $name: $line"
    else
        echo "FORMAL DEMO FAIL $name: $(tail -n 1 "$work/$name/formal/sby.log")"
        status=1
    fi
done
exit $status
