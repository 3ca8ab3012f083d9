#!/usr/bin/env bash
# The patched copy for ECO 2: rtl/ and tb/ copied under build/eco/src, eco/eco2.patch applied
# there, and build/eco/design.json written from design.json with its RTL and bench files in the
# copy. The frozen rtl/ and tb/ are not touched.
set -euo pipefail
cd "$(dirname "$0")/.."
src=build/eco/src
rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb "$src"/
patch -p1 -d "$src" --no-backup-if-mismatch --quiet < eco/eco2.patch
python3 - "$src" > build/eco/design.json.tmp <<'PY'
import json, sys
src = sys.argv[1]
design = json.load(open("design.json"))
def moved(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        raise SystemExit(f"design.json lists {path} outside rtl/ and tb/")
    return f"{src}/{path}"
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
print(json.dumps(design, indent=2))
PY
mv build/eco/design.json.tmp build/eco/design.json
echo "patched copy in $src: $(grep -c '^+++ ' eco/eco2.patch) files"
