#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : picture of a layout without its power grid
# ============================================================================
set -euo pipefail
def=$1
picture=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the straps are special nets; the cells and macros stay
awk '/^SPECIALNETS/ { skip = 1 } !skip { print } /^END SPECIALNETS/ { skip = 0 }' "$def" > "$work/cells.def"
QT_QPA_PLATFORM=offscreen LAYOUT_DEF="$work/cells.def" PICTURE="$picture" \
  openroad -no_init -exit "$(dirname "$0")/layout_picture.tcl" > "$work/picture.log" 2>&1 \
  || { tail -20 "$work/picture.log"; exit 1; }
test -s "$picture"
