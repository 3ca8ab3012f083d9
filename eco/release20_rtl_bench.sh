#!/usr/bin/env bash
# Release 2.1's bench on release 2.0's RTL: the patched bench (build/eco/src/tb) against rtl/,
# which must fail on the ID revision and on the core reset flag, and on nothing else.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs="${JOBS:-8}"
out=build/eco/release20_rtl
mkdir -p "$out"
make eco_src > "$out/prepare.log" 2>&1 || { cat "$out/prepare.log"; exit 1; }

python3 - <<'PY'
import json
design = json.load(open("build/eco/design.json"))
design["files"] = [path.replace("build/eco/src/rtl/", "rtl/") for path in design["files"]]
json.dump(design, open("build/eco/release20_rtl/design.json", "w"), indent=2)
PY
sed -e 's|^design = .*|design = "build/eco/release20_rtl/design.json"|' signoff/faenza_ocr_eco2.toml \
  > "$out/faenza_ocr_eco2_release20_rtl.toml"

signoff run "$out/faenza_ocr_eco2_release20_rtl.toml" -j "$jobs" --only bench --out "$out/signoff" > "$out/signoff.log" 2>&1
grep -h "BENCH FAIL" "$out"/signoff/bench/run.*.log | grep -v " errors$" > "$out/failures.txt"
cat "$out/failures.txt"

expected=(
  "ID of release 2.1: 000 reads 4f430101"
  "IRQ_ENABLE after writing ones: 010 reads 0000000f"
  "IRQ_STATUS after a core reset: 00c reads 00000000"
  "core reset within one pclk cycle: irq is 0, expected 1"
  "long core reset: 00c reads 00000000"
)
missing=0
for line in "${expected[@]}"; do
  if ! grep -qF "$line" "$out/failures.txt"; then
    echo "missing failure: $line"
    missing=1
  fi
done
# every failing line is about the ID, bit 4 of IRQ_STATUS or IRQ_ENABLE, or irq
others=$(grep -vE "(reads 4f430101|gives 4f430101|00c reads 00000000 .* under mask (00000010|ffffffff)|010 reads 0000000f|irq is 0, expected 1|irq rose at)" \
  "$out/failures.txt" || true)
if [ -n "$others" ]; then
  echo "failures of another kind:"
  echo "$others"
  missing=1
fi
if [ "$missing" -eq 0 ] && tail -n 1 "$out/signoff.log" | grep -q "^SIGNOFF FAIL"; then
  echo "RELEASE 2.0 RTL FAILS AS EXPECTED"
else
  echo "RELEASE 2.0 RTL CHECK FAIL"
  exit 1
fi
