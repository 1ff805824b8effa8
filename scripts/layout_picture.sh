#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : picture of a layout without its power grid
# ============================================================================
set -euo pipefail
def=$1
picture=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the straps are special nets, and the block's supply pins cover the
# TopMetal1 straps; both go, the cells, macros and signal wires stay
awk '
  /^SPECIALNETS/ { skip = 1 }
  /^PINS/ { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && /^ *- / { supply = ($0 ~ /[+] USE (POWER|GROUND)/) }
  pins && supply { next }
  !skip { print }
  /^END SPECIALNETS/ { skip = 0 }' "$def" > "$work/cells.def"
QT_QPA_PLATFORM=offscreen LAYOUT_DEF="$work/cells.def" PICTURE="$picture" \
  openroad -no_init -exit "$(dirname "$0")/layout_picture.tcl" > "$work/picture.log" 2>&1 \
  || { tail -20 "$work/picture.log"; exit 1; }
test -s "$picture"
