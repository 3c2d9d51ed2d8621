#!/bin/bash
# Frozen block manifest
#
# Usage: scripts/manifest.sh write|check BLOCK
# The manifest lists the SHA-256 of every source and flow setting of a test
# block. It is written once when the block is frozen, before the tool runs on
# it, and CI checks it, so that any later change to a frozen block shows in
# its diff together with the reason recorded in the manifest's header.

set -eu
action=$1
block=$2
manifest=blocks/$block/manifest.sha256

# List the frozen files
# A revision frozen under its own name (blocks/NAME_r2) keeps its signoff files out of its parent's list.
files() {
    local listed
    listed=$(git ls-files "blocks/$block" "signoff/$block*.toml" | grep -v "^$manifest\$")
    for other in blocks/"$block"_*/; do
        [ -d "$other" ] || continue
        other=$(basename "$other")
        listed=$(echo "$listed" | grep -v "^signoff/$other[._]" || true)
    done
    echo "$listed" | sort
}

case $action in
write)
    {
        echo "# Frozen sources and settings of $block, written by scripts/manifest.sh"
        grep '^# reason:' "$manifest" 2>/dev/null || true
        files | xargs sha256sum
    } > "$manifest.new"
    mv "$manifest.new" "$manifest"
    echo "manifest: wrote $manifest with $(grep -vc '^#' "$manifest") files"
    ;;
check)
    [ -f "$manifest" ] || { echo "manifest: FAIL: $manifest is missing"; exit 1; }
    expected=$(grep -v '^#' "$manifest" | awk '{print $2}' | sort)
    actual=$(files)
    if [ "$expected" != "$actual" ]; then
        echo "manifest: FAIL: the files of $block differ from its manifest"
        diff <(echo "$expected") <(echo "$actual") 2>/dev/null || true
        exit 1
    fi
    if ! grep -v '^#' "$manifest" | sha256sum --check --quiet; then
        echo "manifest: FAIL: a frozen file of $block changed; record the reason and write the manifest again"
        exit 1
    fi
    echo "manifest: PASS: $block matches its manifest ($(echo "$actual" | wc -l) files)"
    ;;
*)
    echo "usage: scripts/manifest.sh write|check BLOCK"
    exit 2
    ;;
esac
