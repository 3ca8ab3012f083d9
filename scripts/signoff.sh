#!/usr/bin/env bash
# Full sign-off of the routed design: the sign-off command, then the project's own scripts for
# the targets it does not measure. Every step runs; the exit code says whether all passed.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${JOBS:-8}"
# FLOW names another build folder of the flow, OUT another folder for the run.
flow="${FLOW:-build/flow}"
odb=$flow/6_final.odb
out="${OUT:-build/signoff/full}"
log=build/signoff/own
mkdir -p "$log"
failed=0

run() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    failed=$((failed + 1))
    tail -n 3 "$log/$name.log"
    return 1
  fi
  tail -n 3 "$log/$name.log"
}

# RUN names the run in the generated tables of doc/generated.
run_name="${RUN:-unnamed}"

# RECORD=1 renews runs/signoff.csv, the figures that the record check compares against.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
run signoff signoff run signoff/faenza_ocr.toml -j "$jobs" -D flow="$flow" --out "$out" "${record[@]}"
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log/signoff.log"

spef_slow=$(ls "$out"/parasitics/*slow*.spef 2>/dev/null | head -n 1)
spef_fast=$(ls "$out"/parasitics/*fast*.spef 2>/dev/null | head -n 1)
run clock_report python3 scripts/clock_report.py "$odb" --spef-slow "$spef_slow" --spef-fast "$spef_fast"
run gray_report python3 scripts/gray_report.py "$odb" --spef-slow "$spef_slow" --spef-fast "$spef_fast" \
  --report runs/gray_buses.csv --bits runs/gray_bits.csv --rst doc/generated/gray_buses_tables.rst --run "$run_name"
run pin_table openroad -python -exit scripts/pin_table.py "$odb" --out doc/generated --run "$run_name"
run utilization openroad -python -exit scripts/utilization.py "$odb" --min 51 --max 53
run scan_flush tests/scan/run.sh "$odb"
run xcheck tests/xcheck/run.sh
echo "$failed of 7 steps failed"
[ "$failed" -eq 0 ]
