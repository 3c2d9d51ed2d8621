#!/bin/bash
# Start runs taken by their keys
#
# Usage: scripts/start_reused.sh COUNT LOG
# Passes when the tool's run in LOG took COUNT signoff runs of the start from
# an earlier augment-start instead of running them again.

set -u
count=$1
log=$2
[ -r "$log" ] || { echo "start_reused: FAIL: $log cannot be read"; exit 1; }
grep -q '^augment: export: ' "$log" || { echo "start_reused: FAIL: $log never reaches the export"; exit 1; }
start=$(awk '/^augment: export: /{exit} {print}' "$log")
reused=$(grep -cE '^augment: signoff [a-z,]+ into [A-Za-z0-9_]+: inputs unchanged, skipped$' <<< "$start")
ran=$(grep -cE '^augment: signoff [a-z,]+ into [A-Za-z0-9_]+: running on' <<< "$start")
if [ "$reused" -ne "$count" ] || [ "$ran" -ne 0 ]; then
    echo "start_reused: FAIL: $reused of $count start runs taken by their keys, $ran run again"
    exit 1
fi
echo "start_reused: PASS: $reused start runs taken by their keys"
