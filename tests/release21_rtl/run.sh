#!/usr/bin/env bash
# The release's bench (build/bench) on release 2.1's RTL: rtl/ copied under build/release21_rtl
# with release21.patch applied there. The bench must fail on the ID revision and on nothing else,
# since the locked bench passes on release 2.1 and the repairs of release 2.2 are checked by the
# repair bench (tests/repair).
set -uo pipefail
cd "$(dirname "$0")/../.."
jobs="${JOBS:-8}"
out=build/release21_rtl
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out"/
patch -p1 -d "$out" --no-backup-if-mismatch --quiet < tests/release21_rtl/release21.patch || exit 1
make bench_src > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; exit 1; }

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("build/bench/design.json"))
design["files"] = [f"{out}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
sed -e "s|^design = .*|design = \"$out/design.json\"|" signoff/faenza_ocr.toml > "$out/faenza_ocr_release21_rtl.toml"

signoff run "$out/faenza_ocr_release21_rtl.toml" -j "$jobs" --only bench --out "$out/signoff" > "$out/signoff.log" 2>&1
grep -h "BENCH FAIL" "$out"/signoff/bench/run.*.log | grep -v " errors$" > "$out/failures.txt"
cat "$out/failures.txt"

expected=(
  "ID of release 2.2: 000 reads 4f430102"
)
missing=0
for line in "${expected[@]}"; do
  if ! grep -qF "$line" "$out/failures.txt"; then
    echo "missing failure: $line"
    missing=1
  fi
done
# every failing line is about the ID
others=$(grep -vE "(reads 4f430102|gives 4f430102)" "$out/failures.txt" || true)
if [ -n "$others" ]; then
  echo "failures of another kind:"
  echo "$others"
  missing=1
fi
if [ "$missing" -eq 0 ] && tail -n 1 "$out/signoff.log" | grep -q "^SIGNOFF FAIL"; then
  echo "RELEASE 2.1 RTL FAILS AS EXPECTED"
else
  echo "RELEASE 2.1 RTL CHECK FAIL"
  exit 1
fi
