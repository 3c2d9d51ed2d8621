#!/bin/bash
# Reset-crossing check of one block

set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/reset_crossings.sh DESIGN.json OUT_DIR [WAIVERS.tsv]"
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
out=$2
waivers=${3:-}

fail() {
    echo "reset_crossings: ERROR: $1"
    exit 2
}

# Check the inputs
[ -r "$design" ] || fail "cannot read the design description $design"
[ -z "$waivers" ] || [ -r "$waivers" ] || fail "cannot read the waivers $waivers"
command -v yosys > /dev/null || fail "yosys is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot create $out"

# Read the block description
fields=$(python3 - "$design" <<'PYTHON'
import json
import sys

try:
    design = json.load(open(sys.argv[1]))
    print(design["top"])
    print(" ".join(design["files"]))
    print(" ".join(design.get("inc") or []))
    print(" ".join(design.get("macros") or []))
except (ValueError, KeyError, TypeError) as error:
    print(f"reset_crossings: {error!r}", file=sys.stderr)
    sys.exit(1)
PYTHON
) || fail "cannot parse the design description $design"
top=$(sed -n 1p <<< "$fields")
read -r -a files <<< "$(sed -n 2p <<< "$fields")"
read -r -a includes <<< "$(sed -n 3p <<< "$fields")"
read -r -a macros <<< "$(sed -n 4p <<< "$fields")"
[ -n "$top" ] || fail "$design names no top module"
[ ${#files[@]} -gt 0 ] || fail "$design lists no source file"

# Collect the kit libraries
liberties=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in "${macros[@]}"; do
    liberties+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for liberty in "${liberties[@]}"; do
    [ -r "$liberty" ] || fail "missing kit library $liberty"
done

# Collect the sources, relative to the repository unless absolute
in_repository() {
    case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
    esac
}
slang_args=(-D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top "$top")
for include in "${includes[@]}"; do
    include=$(in_repository "$include")
    [ -d "$include" ] || fail "missing include folder $include"
    slang_args+=(-I "$include")
done
for file in "${files[@]}"; do
    file=$(in_repository "$file")
    [ -r "$file" ] || fail "missing source file $file"
    slang_args+=("$file")
done

# Synthesize to flat generic cells
script=$out/synth.ys
{
    for liberty in "${liberties[@]}"; do
        echo "read_liberty -lib $liberty"
    done
    echo "read_slang ${slang_args[*]}"
    echo "hierarchy -check -top $top"
    echo "proc"
    echo "flatten -scopename"
    echo "memory"
    echo "techmap"
    echo "opt_clean"
    echo "write_json $out/netlist.json"
} > "$script"
echo "reset_crossings: synthesizing $top from $design"
rm -f "$out/netlist.json"
start=$(date +%s%N)
if ! yosys -q -l "$out/synth.log" -s "$script" > /dev/null 2>&1; then
    grep -i "error" "$out/synth.log" | head -5
    fail "synthesis of $top failed, see $out/synth.log"
fi
elapsed=$((($(date +%s%N) - start) / 100000000))
echo "reset_crossings: synthesized $top in $((elapsed / 10)).$((elapsed % 10)) s"

# Run the check
check_args=(--netlist "$out/netlist.json" --top "$top" --report "$out/reset_crossings.tsv")
for liberty in "${liberties[@]}"; do
    check_args+=(--liberty "$liberty")
done
[ -z "$waivers" ] || check_args+=(--waivers "$waivers")
python3 "$root/tools/reset_crossings.py" "${check_args[@]}"
