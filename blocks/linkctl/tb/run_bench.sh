#!/bin/sh
# Build and run the link controller bench, as signoff does, for one configuration
set -e
CONFIG=${1:-linkctl}
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/bench/$CONFIG
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"
cd "$ROOT"

# Collect the files named in the design description
FILES=$(python3 -c "import json; d=json.load(open('blocks/linkctl/$CONFIG.json')); print(' '.join(d['files'] + d['bench']['files']))")
TOP=$(python3 -c "import json; print(json.load(open('blocks/linkctl/$CONFIG.json'))['bench']['top'])")
MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v"

echo "run_bench: building $TOP"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-initial unique --x-assign unique $COVERAGE \
  -Iblocks/linkctl/tb --top-module "$TOP" --Mdir "$OUT/obj" -o bench -j 2 \
  blocks/linkctl/tb/cell_models.sv $MODELS $FILES > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# Run every plusargs entry and require BENCH PASS on the last line
python3 -c "import json; [print(p) for p in json.load(open('blocks/linkctl/$CONFIG.json'))['bench']['plusargs']]" > "$OUT/runs.txt"
FAILED=0
while read -r ARGS; do
  NAME=$(echo "$ARGS" | tr -d '+' | tr ' ' ',')
  START=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/bench" $ARGS +period_ns=6.0 > "$OUT/$NAME.log" 2>&1 || true
  END=$(date +%s.%N)
  LAST=$(grep -v "^- \|^FIGURE " "$OUT/$NAME.log" | grep . | tail -n 1)
  SECONDS_TAKEN=$(echo "$END - $START" | bc)
  if [ "$LAST" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$OUT/$NAME.log"; then
    echo "run_bench: $NAME pass in $SECONDS_TAKEN s"
  else
    echo "run_bench: $NAME FAIL in $SECONDS_TAKEN s: $(grep -m1 'BENCH FAIL\|Error\|Assert' "$OUT/$NAME.log")"
    FAILED=1
  fi
done < "$OUT/runs.txt"
exit $FAILED
