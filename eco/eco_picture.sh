#!/usr/bin/env bash
# ============================================================================
# eco_picture.sh : close view of the cells that an ECO added
# ============================================================================
set -euo pipefail
def=$1
prefix=$2
area=$3
picture=$4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Only the added cells and the memories stay, without wires, so that the
# new cells stand out against the rows they were legalized into
awk -v prefix="$prefix" '
  /^COMPONENTS/ { components = 1; print; next }
  /^END COMPONENTS/ { components = 0; print; next }
  components {
    if ($1 == "-") { keep = (index($2, prefix) == 1 || $3 ~ /^RM_/) }
    if (keep) { print }
    next
  }
  /^NETS/ { nets = 1; print "NETS 0 ;"; next }
  /^END NETS/ { nets = 0; print; next }
  nets { next }
  /^GROUPS/ { groups = 1; next }
  /^END GROUPS/ { groups = 0; next }
  groups { next }
  { print }' "$def" > "$work/eco.def"
PICTURE_RESOLUTION=0.5 PICTURE_AREA="$area" "$(dirname "$0")/../scripts/layout_picture.sh" "$work/eco.def" "$picture"
