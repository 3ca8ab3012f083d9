#!/usr/bin/env bash
# The sign-off bench on release 1.2's RTL: rtl/ copied under build/release12_rtl with
# release12.patch (ECO 1's RTL change, reversed) applied there. The bench must fail on the
# realignment count and the ID revision, and on nothing else. Passes when the sign-off bench
# fails with those lines and no run fails for another reason.
set -uo pipefail
cd "$(dirname "$0")/../.."
jobs="${JOBS:-8}"
out=build/release12_rtl
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out"/
patch -p1 -d "$out" --no-backup-if-mismatch --quiet < tests/release12_rtl/release12.patch || exit 1

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
sed -e "s|^design = .*|design = \"$out/design.json\"|" signoff/faenza_ocr.toml > "$out/faenza_ocr_release12_rtl.toml"

signoff run "$out/faenza_ocr_release12_rtl.toml" -j "$jobs" --only bench --out "$out/signoff" > "$out/signoff.log" 2>&1
grep -h "BENCH FAIL" "$out"/signoff/bench/run.*.log | grep -v " errors$" > "$out/failures.txt"
cat "$out/failures.txt"

expected=(
  "counter after the test-mode reset: 08c reads 00000001"
  "core released ahead of the bank, counter 3: 08c reads 00000001"
  "ID after a write: 000 reads 4f430100"
)
missing=0
for line in "${expected[@]}"; do
  if ! grep -qF "$line" "$out/failures.txt"; then
    echo "missing failure: $line"
    missing=1
  fi
done
# every failing line is about the count or the ID
others=$(grep -vE "(08c reads 0000000[12]|reads 4f430100|gives 4f430100|CNT_REALIGN [0-9]+)" "$out/failures.txt" || true)
if [ -n "$others" ]; then
  echo "failures of another kind:"
  echo "$others"
  missing=1
fi
if [ "$missing" -eq 0 ] && tail -n 1 "$out/signoff.log" | grep -q "^SIGNOFF FAIL"; then
  echo "RELEASE 1.2 RTL FAILS AS EXPECTED"
else
  echo "RELEASE 1.2 RTL CHECK FAIL"
  exit 1
fi
