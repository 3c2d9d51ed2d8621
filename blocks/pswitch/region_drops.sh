#!/bin/bash
# Drop of both grids region by region
#
# Usage: blocks/pswitch/region_drops.sh NAME BUILD
# Reads the crossbar band's x range from the owner's grid log of the flow run
# in BUILD/NAME, and gives the worst load of each region of one pitch (the
# SRAM column left of the band, the band, the column right of it) in each mode
# on the owner's grid (the start's runs in BUILD/augment_NAME/start) and on the
# platform's (BUILD/signoff_NAME_platform_grid_MODE). Fails when a region is
# worse on the owner's grid.

set -u
name=$1
build=$2
fail() { echo "region_drops: FAIL: $*"; exit 1; }

# Take the band from the grid log
log=$build/$name/logs/ihp-sg13g2/$name/base/2_4_floorplan_pdn.log
[ -r "$log" ] || fail "$log cannot be read"
band=$(sed -n 's/^pdn.tcl: TopMetal1 at [0-9.]* um over x \([0-9.]*\) to \([0-9.]*\) .*/\1 \2/p' "$log")
[ -n "$band" ] || fail "$log gives no crossbar band"
read -r left right <<< "$band"
regions=(-region "columns_left 0 0 $left 100000" -region "crossbar $left 0 $right 100000"
         -region "columns_right $right 0 100000 100000")
echo "region_drops: crossbar band from x $left to $right um"

# Judge each mode on both grids
status=0
printf 'mode\tregion\towner_mv\towner_worst\tplatform_mv\tplatform_worst\n' > "$build/${name}_region_drops.tsv"
for mode in switch loopback; do
    owner=$build/augment_$name/start/${mode}_slow
    platform=$build/signoff_${name}_platform_grid_$mode
    for run in "$owner" "$platform"; do
        tclsh scripts/worst_drop.tcl "${regions[@]}" "$run" > "$run.regions.txt" 2>&1 \
            || fail "worst_drop.tcl failed on $run, see $run.regions.txt"
    done
    for region in columns_left crossbar columns_right; do
        pattern="^worst_drop: .*: region $region: [0-9]* loads, worst \([^ ]*\) with \([0-9.]*\) mV.*"
        read -r owner_worst owner_mv <<< "$(sed -n "s/$pattern/\1 \2/p" "$owner.regions.txt")"
        read -r platform_worst platform_mv <<< "$(sed -n "s/$pattern/\1 \2/p" "$platform.regions.txt")"
        [ -n "${owner_mv:-}" ] && [ -n "${platform_mv:-}" ] || fail "no figure for $region in mode $mode"
        printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$mode" "$region" "$owner_mv" "$owner_worst" "$platform_mv" "$platform_worst" \
            >> "$build/${name}_region_drops.tsv"
        if awk -v a="$owner_mv" -v b="$platform_mv" 'BEGIN { exit !(a > b) }'; then
            echo "region_drops: FAIL: mode $mode, $region: $owner_mv mV on the owner's grid, $platform_mv mV on the platform's"
            status=1
        else
            echo "region_drops: mode $mode, $region: $owner_mv mV on the owner's grid, $platform_mv mV on the platform's"
        fi
    done
done
[ $status -eq 0 ] && echo "region_drops: PASS: no region is worse on the owner's grid"
exit $status
