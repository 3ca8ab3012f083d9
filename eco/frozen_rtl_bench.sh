#!/usr/bin/env bash
# ECO 1's bench on release 1.2's RTL: the patched bench (build/eco/src/tb) against the frozen
# rtl/, which must fail on the realignment count and the ID revision. Passes when the sign-off
# bench fails with those lines and no run fails for another reason.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs="${JOBS:-8}"
out=build/eco/frozen_rtl
mkdir -p "$out"
make eco_src > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; exit 1; }

python3 - <<'PY'
import json
design = json.load(open("build/eco/design.json"))
design["files"] = [path.replace("build/eco/src/rtl/", "rtl/") for path in design["files"]]
json.dump(design, open("build/eco/frozen_rtl/design.json", "w"), indent=2)
PY
sed -e 's|^design = .*|design = "build/eco/frozen_rtl/design.json"|' signoff/faenza_ocr_eco1.toml \
  > "$out/faenza_ocr_eco1_frozen_rtl.toml"

signoff run "$out/faenza_ocr_eco1_frozen_rtl.toml" -j "$jobs" --only bench --out "$out/signoff" > "$out/signoff.log" 2>&1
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
  echo "FROZEN RTL FAILS AS EXPECTED"
else
  echo "FROZEN RTL CHECK FAIL"
  exit 1
fi
