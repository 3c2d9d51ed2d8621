#!/bin/bash
# Reset-crossing check on a block's RTL as it stood before a reset mend
#
# Usage: tests/tcl/reset_before.sh DESIGN.json PATCH WAIVERS|- OUT_DIR PHRASE...
# Copies the description's sources into OUT_DIR, applies PATCH (written from the repository's
# root) to the copy, and runs scripts/reset_crossings.sh on it. Passes only if the check fails
# with exit 1 and its output holds every PHRASE.

set -u
[ $# -ge 5 ] || { echo "reset_before: FAIL: usage DESIGN.json PATCH WAIVERS OUT_DIR PHRASE..."; exit 2; }
design=$1 patch=$2 waivers=$3 out=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
waiver_arguments=()
[ "$waivers" = - ] || waiver_arguments=("$waivers")
for file in "$design" "$patch" "${waiver_arguments[@]}"; do
    [ -f "$file" ] || { echo "reset_before: FAIL: $file is missing"; exit 2; }
done

# Copy the sources and point the description at the copy
rm -rf "$out" && mkdir -p "$out/tree"
python3 - "$design" "$out" <<'PYTHON' || { echo "reset_before: FAIL: cannot copy $design"; exit 2; }
import json, os, shutil, sys
design, out = sys.argv[1], sys.argv[2]
description = json.load(open(design))
for path in description["files"]:
    target = os.path.join(out, "tree", path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
description["files"] = [os.path.join(out, "tree", path) for path in description["files"]]
json.dump(description, open(os.path.join(out, "design.json"), "w"), indent=2)
PYTHON

# Undo the mend in the copy
echo "reset_before: applying $patch"
patch -d "$out/tree" -p1 --quiet < "$patch" || { echo "reset_before: FAIL: $patch does not apply"; exit 2; }

# The check must fail and name every expected finding
scripts/reset_crossings.sh "$out/design.json" "$out/check" "${waiver_arguments[@]}" > "$out/check.log" 2>&1
status=$?
grep '^reset_crossings: [0-9]* groups' "$out/check.log"
if [ "$status" -ne 1 ]; then
    echo "reset_before: FAIL: the check exited $status on the RTL before the mend, expected 1 (see $out/check.log)"
    exit 1
fi
missing=0
for phrase in "$@"; do
    if grep -qF -- "$phrase" "$out/check.log"; then
        echo "reset_before: found: $phrase"
    else
        echo "reset_before: FAIL: not found: $phrase"
        missing=$((missing + 1))
    fi
done
[ "$missing" -eq 0 ] || exit 1
echo "reset_before: the check fails on the RTL before the mend, naming all $# expected findings"
