#!/usr/bin/env bash
# Antenna check of the final GDS with a stricter copy of the kit's deck.
#   scripts/antenna_check.sh build/flow/6_final.gds
# The kit's deck takes a gate as protected once any diode joins its net, even where only a higher
# metal makes the join. The copy, made at run time under build/, judges each layer's ratio without
# the diode unless the diode is already joined on that layer. Any marker fails.
set -uo pipefail
cd "$(dirname "$0")/.."

gds="${1:-build/flow/6_final.gds}"
out=build/antenna
deck_dir="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$out"
if [ ! -f "$gds" ] || [ ! -f "$deck_dir/antenna.drc" ]; then
  echo "ANTENNA FAIL: missing $gds or the kit's antenna deck"
  exit 1
fi

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
if cmp -s "$out/strict.drc" "$deck_dir/antenna.drc"; then
  echo "ANTENNA FAIL: the kit's deck no longer has the lines that the strict copy changes"
  exit 1
fi

report="$(realpath -m "$out/antenna.lyrdb")"
rm -f "$report"
if ! klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=faenza_ocr -rd report="$report" > "$out/klayout.log" 2>&1; then
  echo "ANTENNA FAIL: klayout stopped, see $out/klayout.log"
  exit 1
fi
if [ ! -f "$report" ]; then
  echo "ANTENNA FAIL: no report from klayout, see $out/klayout.log"
  exit 1
fi

python3 - "$report" <<'PY'
import collections
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
markers = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"{rule:<16} {count}")
total = sum(markers.values())
print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} markers")
sys.exit(0 if total == 0 else 1)
PY
