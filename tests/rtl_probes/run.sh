#!/usr/bin/env bash
# The release's top-level bench on the RTL with tb/rtl_probes.sv bound in, every run of design.json.
#   tests/rtl_probes/run.sh                 build and run all
#   tests/rtl_probes/run.sh +test=registers one run, with these plusargs
# PROBE_OUT sets the build folder (default build/rtl_probes). PROBE_RTL replaces the file of the
# same name in rtl/ (a copy of scheduler.sv replaces rtl/scheduler.sv) and PROBE_FILE
# tb/rtl_probes.sv, which is how the checks are shown to fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${PROBE_OUT:-build/rtl_probes}
mkdir -p "$out"

# Sources, in sign-off's order, with the probes ahead of the bench (the release's bench,
# tests/bench/prepare.sh)
design_json=build/bench/design.json
bash tests/bench/prepare.sh > /dev/null || { echo "PROBES FAIL: no bench copy"; exit 1; }
read_design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); print("\n".join(eval(sys.argv[1])))' "$1" "$design_json"
}
mapfile -t rtl < <(read_design 'd["files"]')
mapfile -t bench < <(read_design 'd["bench"]["files"]')
mapfile -t runs < <(read_design 'd["bench"]["plusargs"]')
period=$(read_design '[str(d["clocks"][0]["period_ns"])]')
top=$(read_design '[d["bench"]["top"]]')
if [ -n "${PROBE_RTL:-}" ]; then
  replaced="rtl/$(basename "$PROBE_RTL")"
  if [[ " ${rtl[*]} " != *" $replaced "* ]]; then
    echo "PROBES FAIL: $PROBE_RTL names no file of design.json"
    exit 1
  fi
  rtl=("${rtl[@]/$replaced/$PROBE_RTL}")
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "$top" -o bench --Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -DFAENZA_RTL_PROBES \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -Irtl \
  "${macros[@]}" tests/rtl_probes/kit_cells.sv "${rtl[@]}" "${PROBE_FILE:-tb/rtl_probes.sv}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || {
  echo "PROBES FAIL: the bench did not build, see $out/build.log"
  exit 1
}

# Runs
if [ $# -gt 0 ]; then
  runs=("$*")
fi
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || echo "exit $status, last line: $last")"
  fi
  grep -e '^note: window' -e '^result' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
