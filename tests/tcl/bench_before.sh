#!/bin/bash
# Link controller bench on its RTL as it stood before a mend
#
# Usage: tests/tcl/bench_before.sh CONFIG PATCH OUT_DIR RUN... -- PHRASE
# Copies the link controller's sources and bench into OUT_DIR, applies PATCH (written from the
# repository's root) to the copy and runs blocks/linkctl/tb/run_bench.sh CONFIG there. Passes only
# if the bench fails, every named RUN fails with a line holding PHRASE, and every other run passes.

set -u
[ $# -ge 6 ] || { echo "bench_before: FAIL: usage CONFIG PATCH OUT_DIR RUN... -- PHRASE"; exit 2; }
config=$1 patch=$2 out=$3
shift 3
runs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do runs+=("$1"); shift; done
[ $# -eq 2 ] || { echo "bench_before: FAIL: give one PHRASE after --"; exit 2; }
phrase=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ -f "$patch" ] || { echo "bench_before: FAIL: $patch is missing"; exit 2; }
[ -n "${PDK_ROOT:-}" ] || { echo "bench_before: FAIL: PDK_ROOT is not set"; exit 2; }

# Copy the block and undo the mend in the copy
rm -rf "$out" && mkdir -p "$out/tree/blocks"
cp -r blocks/linkctl "$out/tree/blocks/"
echo "bench_before: applying $patch"
patch -d "$out/tree" -p1 --quiet < "$patch" || { echo "bench_before: FAIL: $patch does not apply"; exit 2; }

# Run every case of the configuration
echo "bench_before: running the $config bench on the copy"
"$out/tree/blocks/linkctl/tb/run_bench.sh" "$config" > "$out/bench.log" 2>&1
status=$?
cat "$out/bench.log"
grep -q "^run_bench: .* \(pass\|FAIL\) in" "$out/bench.log" \
    || { echo "bench_before: FAIL: the bench did not run (see $out/bench.log)"; exit 2; }
[ "$status" -eq 1 ] || { echo "bench_before: FAIL: the bench exited $status on the RTL before the mend, expected 1"; exit 1; }

# Each named run must fail with the phrase, and no other run may fail
wrong=0
for run in "${runs[@]}"; do
    if grep "^run_bench: $run FAIL" "$out/bench.log" | grep -qF -- "$phrase"; then
        echo "bench_before: $run fails as expected"
    else
        echo "bench_before: FAIL: $run does not fail with '$phrase'"
        wrong=$((wrong + 1))
    fi
done
while read -r line; do
    name=$(echo "$line" | awk '{print $2}')
    printf '%s\n' "${runs[@]}" | grep -qxF -- "$name" && continue
    echo "bench_before: FAIL: $name fails too: $line"
    wrong=$((wrong + 1))
done < <(grep "^run_bench: .* FAIL in" "$out/bench.log")
[ "$wrong" -eq 0 ] || exit 1
echo "bench_before: the bench fails on the RTL before the mend in exactly ${#runs[@]} runs"
