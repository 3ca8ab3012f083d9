#!/usr/bin/env bash
# Repair checks on one RTL tree, built once with tests/repair/repair_tb.sv.
#   tests/repair/run.sh [RTL_DIR] [OUT_DIR]                 every test must pass
#   tests/repair/run.sh --expect-fail RTL_DIR [OUT_DIR]     every test must fail on its own check
# The second form shows that each test catches release 2.1
# (build/release21_rtl/rtl, made by tests/release21_rtl/run.sh). TESTS narrows the list, JOBS sets how
# many runs go at once (at most 4).
set -uo pipefail
cd "$(dirname "$0")/../.."

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
  if [ $# -lt 1 ]; then
    echo "usage: $0 --expect-fail RTL_DIR [OUT_DIR]"
    exit 2
  fi
fi
rtl_dir=${1:-rtl}
out=${2:-build/repair}
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4
mkdir -p "$out"

tests=(${TESTS:-start_frame clear_config window_reset status_stale event_counts})

# Failure line that each test must print first on release 2.1
declare -A expected=(
  [start_frame]='began writing at marker'
  [clear_config]='track word lane [0-9]+ channel [0-9]+ slot [0-9]+ reads'
  [window_reset]='done after the clear'
  [status_stale]='core_alive 0 with bits'
  [event_counts]='CNT_TIMEOUT [0-9]+ after four lane timeouts'
)

# Sources, in design.json's order with the RTL folder swapped
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$rtl_dir")
for file in "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL build: $file is missing"
    exit 1
  fi
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Build
rm -f "$out/obj/repair"
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module repair_tb -o repair --Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -I"$rtl_dir" \
  "${macros[@]}" tests/rtl_probes/kit_cells.sv "${rtl[@]}" tb/lane_driver.sv tests/repair/repair_tb.sv \
  > "$out/build.log" 2>&1
if [ ! -x "$out/obj/repair" ]; then
  for name in "${tests[@]}"; do
    echo "FAIL $name: the bench did not build, see $out/build.log"
  done
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Runs
run_one() {
  local name=$1
  local start=$SECONDS
  timeout 110 "$out/obj/repair" +verilator+seed+1 "+test=$name" > "$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/$name.status"
}
export -f run_one
export out
printf '%s\n' "${tests[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

passed=0
failed=0
for name in "${tests[@]}"; do
  log="$out/$name.log"
  read -r status seconds < "$out/$name.status"
  verdict=$(grep -m 1 "^VERDICT " "$log")
  first=$(grep -m 1 '^error: ' "$log" | sed 's/^error: //')
  if [ "$status" -eq 124 ]; then
    result="FAIL $name: timed out after ${seconds} s"
  elif grep -q -e '%Error' -e '%Fatal' "$log"; then
    result="FAIL $name: $(grep -m 1 -e '%Error' -e '%Fatal' "$log")"
  elif [ -z "$verdict" ]; then
    result="FAIL $name: no verdict, exit $status"
  elif [ "$status" -eq 0 ] && [ "$verdict" = "VERDICT PASS $name" ]; then
    result="PASS $name"
  else
    result="FAIL $name: ${first:-$verdict}"
  fi

  if [ $expect_fail -eq 0 ]; then
    [ "${result%% *}" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    echo "$result"
    echo "    ${seconds} s, $log"
  elif [[ "$result" == "FAIL $name: "* ]] && [[ "$verdict" == "VERDICT FAIL $name: "* ]] \
       && [[ "$first" =~ ${expected[$name]} ]]; then
    passed=$((passed + 1))
    echo "CAUGHT $name: $first"
    echo "    ${seconds} s, $log"
  else
    failed=$((failed + 1))
    echo "MISSED $name: ${result}"
    echo "    ${seconds} s, $log"
  fi
done

if [ $expect_fail -eq 0 ]; then
  echo "$passed passed, $failed failed"
else
  echo "$passed caught, $failed missed"
fi
[ "$failed" -eq 0 ]
