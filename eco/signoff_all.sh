#!/usr/bin/env bash
# ECO 2 (release 2.1): run by make signoff at commit 7dd882b, where this file was scripts/signoff_all.sh.
# make signoff: release 2.0 signed off while ECO 2 is built on its database, then release 2.1
# signed off. Each configuration's summary goes to build/signoff/<name>.log; the exit code says
# whether both passed every step.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff

# Release 2.0, in the background
CONFIG=signoff/faenza_ocr.toml FLOW=build/flow OUT=build/signoff/full OWN=build/signoff/own \
  DESIGN_JSON=design.json bash scripts/signoff.sh > build/signoff/release.log 2>&1 &
base=$!

# Release 2.0's pin tables and chain order, which the ECO must keep
reference=build/eco/reference
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$reference"
openroad -python -exit scripts/pin_table.py build/flow/6_final.odb --out "$reference" --run "${RUN:-unnamed}" \
  > "$reference/pin_table.log" 2>&1 &&
  python3 tests/scan/trace_chains.py build/flow/6_final.v --liberty "$cell_lib" --chains "$reference/chains.txt" \
    --order "$reference/order.txt" > "$reference/trace.log" 2>&1
references=$?

# ECO 2: the patched copy, its synthesis, the metal-only stages, GDS and views
eco=0
if [ "$references" -ne 0 ]; then
  echo "release 2.0's pin tables or chain order could not be written, see $reference" > build/signoff/eco2.log
  eco=1
elif make eco_synth eco_handoff > build/signoff/eco_build.log 2>&1; then
  CONFIG=signoff/faenza_ocr_eco2.toml FLOW=build/eco/flow OUT=build/signoff/eco2 OWN=build/signoff/own_eco2 \
    DESIGN_JSON=build/eco/design.json TABLES=build/eco/tables REFERENCE_TABLES="$reference" \
    REFERENCE_ORDER="$reference/order.txt" REFERENCE_GDS=build/flow/6_final.gds SCAN_ID=4F430102 SCAN_UNSCANNED=2 SPARES_USED=1 \
    bash scripts/signoff.sh > build/signoff/eco2.log 2>&1 || eco=1
else
  echo "ECO build failed, see build/signoff/eco_build.log" > build/signoff/eco2.log
  tail -n 20 build/signoff/eco_build.log >> build/signoff/eco2.log
  eco=1
fi
wait $base
release=$?

echo "== release 2.0 (signoff/faenza_ocr.toml)"
cat build/signoff/release.log
echo "== release 2.1, ECO 2 (signoff/faenza_ocr_eco2.toml)"
cat build/signoff/eco2.log
[ "$release" -eq 0 ] && [ "$eco" -eq 0 ]
