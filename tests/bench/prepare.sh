#!/usr/bin/env bash
# The release's bench: tb/ (locked, unchanged) copied under build/bench, tests/bench/bench.patch
# applied to the copy, and build/bench/design.json written from design.json with its bench files
# in the copy. The RTL files stay those of rtl/.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/bench
rm -rf "$out/tb"
mkdir -p "$out"
cp -r tb "$out"/
patch -p1 -d "$out" --no-backup-if-mismatch --quiet < tests/bench/bench.patch
python3 - "$out" > "$out/design.json.tmp" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
def moved(path):
    if not path.startswith("tb/"):
        raise SystemExit(f"design.json lists bench file {path} outside tb/")
    return f"{out}/{path}"
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
print(json.dumps(design, indent=2))
PY
mv "$out/design.json.tmp" "$out/design.json"
echo "patched bench in $out/tb"
