#!/usr/bin/env bash
# Four-state simulation in Icarus of the RTL from design.json; extra arguments go to vvp.
# DESIGN_JSON names another design file (the ECO's patched copy), XCHECK_OUT another folder.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/xcheck}
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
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
