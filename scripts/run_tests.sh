#!/bin/sh
# Test runner with listed misses
#
# A test that fails and is listed in tests/expected_misses.txt is reported as a
# listed miss and does not fail the run. Any other failure does, and so does a
# listed miss that now passes, since its entry must then be removed.

set -u
build=${1:-build/engine}
misses=tests/expected_misses.txt
log=$build/test_results.txt
mkdir -p "$build"
: > "$log"

# Run the ctest suite
echo "== ctest in $build"
if [ ! -f "$build/CTestTestfile.cmake" ]; then
    echo "FAIL: no ctest suite in $build (was the engine configured?)"
    exit 1
fi
(cd "$build" && ctest --output-on-failure --timeout 600 -j 4) > "$build/ctest.log" 2>&1
status=$?
cat "$build/ctest.log"
grep -E '^ *[0-9]+/[0-9]+ Test +#[0-9]+: ' "$build/ctest.log" | while read -r line; do
    name=$(echo "$line" | sed -E 's/.*Test +#[0-9]+: ([^ ]+) .*/\1/')
    case "$line" in
        *Passed*) echo "pass $name" ;;
        *) echo "fail $name" ;;
    esac
done >> "$log"
if [ $status -ne 0 ] && ! grep -q '^fail ' "$log"; then
    echo "FAIL: ctest exited $status without naming a failed test"
    exit 1
fi

# Run the Tcl layer's script tests
if [ -x tests/tcl/run.sh ]; then
    echo "== tests/tcl/run.sh"
    tests/tcl/run.sh > "$build/tcl_tests.log" 2>&1
    tcl_status=$?
    cat "$build/tcl_tests.log"
    sed -n 's/^PASS \([^ ]*\).*/pass tcl:\1/p; s/^FAIL \([^ ]*\).*/fail tcl:\1/p' "$build/tcl_tests.log" >> "$log"
    if [ $tcl_status -ne 0 ] && ! grep -q '^fail tcl:' "$log"; then
        echo "FAIL: tests/tcl/run.sh exited $tcl_status without naming a failed test"
        exit 1
    fi
fi

# Compare with the listed misses
listed() { [ -f "$misses" ] && grep -v '^#' "$misses" | awk '{print $1}' | grep -qx "$1"; }
passed=0; failed=0; unexpected=0; stale=0
while read -r verdict name; do
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        if listed "$name"; then echo "STALE: $name passes but is listed as a miss"; stale=$((stale + 1)); fi
    else
        failed=$((failed + 1))
        if listed "$name"; then echo "listed miss: $name"; else echo "UNEXPECTED FAIL: $name"; unexpected=$((unexpected + 1)); fi
    fi
done < "$log"
if [ $((passed + failed)) -eq 0 ]; then
    echo "FAIL: no test ran"
    exit 1
fi
echo "unexpected failures: $unexpected, stale listed misses: $stale"
echo "$passed passed, $failed failed"
[ $unexpected -eq 0 ] && [ $stale -eq 0 ]
