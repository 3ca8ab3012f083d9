#!/usr/bin/env bash
# Full sign-off of one routed design: the sign-off command, then the project's own scripts for
# the targets it does not measure. Every step runs; the exit code says whether all passed.
#   CONFIG  sign-off configuration (signoff/faenza_ocr.toml)
#   FLOW    the build folder of its layout (build/flow)
#   OUT     the folder of the sign-off run (build/signoff/full)
#   OWN     the folder of the own steps' logs and outputs (build/signoff/own)
#   DESIGN_JSON  the design file whose RTL the four-state check simulates (design.json)
#   TABLES  where the generated tables and Gray-bus CSVs go (doc/generated and runs/, the release's)
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${JOBS:-8}"
config="${CONFIG:-signoff/faenza_ocr.toml}"
flow="${FLOW:-build/flow}"
odb=$flow/6_final.odb
out="${OUT:-build/signoff/full}"
log="${OWN:-build/signoff/own}"
design_json="${DESIGN_JSON:-design.json}"
tables="${TABLES:-}"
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

# RUN names the run in the generated tables.
run_name="${RUN:-unnamed}"

# RECORD=1 renews this configuration's rows of runs/signoff.csv, the figures that the record
# check compares against.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
run signoff signoff run "$config" -j "$jobs" -D flow="$flow" --out "$out" "${record[@]}"
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log/signoff.log"

# Generated tables: the release's go to doc/generated and runs/, others beside the logs.
if [ -n "$tables" ]; then
  generated=$tables
  gray_csv=$tables
else
  generated=doc/generated
  gray_csv=runs
fi
mkdir -p "$generated" "$gray_csv"

spef_slow=$(ls "$out"/parasitics/*slow*.spef 2>/dev/null | head -n 1)
spef_fast=$(ls "$out"/parasitics/*fast*.spef 2>/dev/null | head -n 1)
run clock_report python3 scripts/clock_report.py "$odb" --spef-slow "$spef_slow" --spef-fast "$spef_fast" \
  --out "$log/clock"
run gray_report python3 scripts/gray_report.py "$odb" --spef-slow "$spef_slow" --spef-fast "$spef_fast" \
  --report "$gray_csv/gray_buses.csv" --bits "$gray_csv/gray_bits.csv" --rst "$generated/gray_buses_tables.rst" \
  --run "$run_name" --out "$log/gray"
run pin_table openroad -python -exit scripts/pin_table.py "$odb" --out "$generated" --run "$run_name"
run utilization openroad -python -exit scripts/utilization.py "$odb" --min 51 --max 53
run ties openroad -python -exit scripts/tie_report.py "$odb" --max-ties 2000 --max-fanout 8 --max-distance 70 \
  --rst "$generated/tie_table.rst" --run "$run_name"
run spares openroad -python -exit scripts/spare_report.py "$odb" --max-distance 150 --min-area-pct 2.5 \
  --max-area-pct 3.5 --rst "$generated/spare_table.rst" --run "$run_name"
run scan_flush env SCAN_OUT="$log/scan" SCAN_RETURN=1 tests/scan/run.sh "$odb"
run xcheck env DESIGN_JSON="$design_json" XCHECK_OUT="$log/xcheck" tests/xcheck/run.sh
echo "$failed of 9 steps failed"
[ "$failed" -eq 0 ]
