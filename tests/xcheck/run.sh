#!/usr/bin/env bash
# Four-state simulation in Icarus of the RTL from design.json; extra arguments go to vvp.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
  $files tests/xcheck/xcheck_tb.sv \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  2> >(grep -v "sorry: ifnone" >&2)
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
