#!/usr/bin/env bash
# make signoff: release 1.2 signed off while ECO 1 is built on its database, then release 1.3
# signed off. Each configuration's summary goes to build/signoff/<name>.log; the exit code says
# whether both passed every step.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff

# release 1.2, in the background
CONFIG=signoff/faenza_ocr.toml FLOW=build/flow OUT=build/signoff/full OWN=build/signoff/own \
  DESIGN_JSON=design.json bash scripts/signoff.sh > build/signoff/release.log 2>&1 &
base=$!

# ECO 1: the patched copy, its synthesis, the ECO stages, GDS and views
eco=0
if make eco_synth eco_handoff > build/signoff/eco_build.log 2>&1; then
  CONFIG=signoff/faenza_ocr_eco1.toml FLOW=build/eco/flow OUT=build/signoff/eco1 OWN=build/signoff/own_eco1 \
    DESIGN_JSON=build/eco/design.json TABLES=build/eco/tables bash scripts/signoff.sh > build/signoff/eco1.log 2>&1 || eco=1
else
  echo "ECO build failed, see build/signoff/eco_build.log" > build/signoff/eco1.log
  tail -n 20 build/signoff/eco_build.log >> build/signoff/eco1.log
  eco=1
fi
wait $base
release=$?

echo "== release 1.2 (signoff/faenza_ocr.toml)"
cat build/signoff/release.log
echo "== release 1.3, ECO 1 (signoff/faenza_ocr_eco1.toml)"
cat build/signoff/eco1.log
[ "$release" -eq 0 ] && [ "$eco" -eq 0 ]
