#!/usr/bin/env bash
# Scan flush of a faenza_ocr netlist, or of a database's netlist.
#   tests/scan/run.sh build/flow/6_final.odb
#   tests/scan/run.sh NETLIST.v [CHAIN_LIST]   (a given list replaces the one traced from the netlist)
#   SCAN_RETURN=1 tests/scan/run.sh ...        (then back to functional mode, reset, and ID and counters over APB)
#   SCAN_ID=4F430103                            (the ID that the return expects, default the release's)
#   SCAN_REFERENCE_ORDER=FILE                   (every chain's flops must be in that file's order)
#   SCAN_UNSCANNED=N                            (flops on a clock but on no chain, default 0)
set -uo pipefail
cd "$(dirname "$0")/../.."
design=${1:?give a netlist or a database}
reference=${2:-}
out=${SCAN_OUT:-build/scan}
return_args=()
case ${SCAN_RETURN:-0} in
  0) ;;
  1) return_args=(+return) ;;
  *) echo "SCAN FAIL: SCAN_RETURN must be 0 or 1, not $SCAN_RETURN"; exit 1 ;;
esac
if [ -n "${SCAN_ID:-}" ]; then
  if [[ ! $SCAN_ID =~ ^[0-9A-Fa-f]{8}$ ]]; then
    echo "SCAN FAIL: SCAN_ID must be eight hex digits, not $SCAN_ID"
    exit 1
  fi
  return_args+=("+id=$SCAN_ID")
fi
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_%s_c2_bm_bist_slow_1p08V_125C.lib
sram_libs="$(printf "$sram_lib " 2P_256x32 1P_256x64)"

# Netlist
if [[ $design == *.odb ]]; then
  netlist=$out/netlist.v
  echo "read_db $design; write_verilog $netlist" > "$out/write_netlist.tcl"
  openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
    echo "SCAN FAIL: can't write the netlist of $design, see $out/write_netlist.log"
    exit 1
  }
else
  netlist=$design
fi

# Chains
traced=0
python3 tests/scan/trace_chains.py "$netlist" --liberty "$cell_lib" --chains "$out/chains.txt" \
  --order "$out/order.txt" --unscanned "$out/unscanned.txt" || traced=1
chains=${reference:-$out/chains.txt}

# Flops that a clock reaches but no chain, such as an ECO's spare flops
unscanned=$(wc -l < "$out/unscanned.txt" 2>/dev/null || echo missing)
if [ "$unscanned" != "${SCAN_UNSCANNED:-0}" ]; then
  echo "SCAN FAIL: $unscanned clocked flops on no chain, expected ${SCAN_UNSCANNED:-0}"
  exit 1
fi

# Chain order against a reference, such as the release that an ECO starts from
if [ -n "${SCAN_REFERENCE_ORDER:-}" ]; then
  if [ ! -s "$SCAN_REFERENCE_ORDER" ]; then
    echo "SCAN FAIL: no reference order $SCAN_REFERENCE_ORDER"
    exit 1
  fi
  if diff -q "$SCAN_REFERENCE_ORDER" "$out/order.txt" > /dev/null; then
    echo "chain order equal to $SCAN_REFERENCE_ORDER ($(wc -l < "$out/order.txt") flops and latches)"
  else
    echo "SCAN FAIL: chain order differs from $SCAN_REFERENCE_ORDER"
    diff "$SCAN_REFERENCE_ORDER" "$out/order.txt" | head -n 5
    exit 1
  fi
fi

# Cell models from Liberty, and empty SRAMs, which the SRAMs are while test_mode is high
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" &&
  yosys -q -l "$out/macros.log" -p "read_liberty -lib $sram_libs; write_verilog -blackboxes -noattr $out/macros.v" || {
  echo "SCAN FAIL: can't write the cell models, see $out/models.log"
  exit 1
}

# Bench
verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o scan_sim -MAKEFLAGS "OPT_FAST=-O1" \
  tests/scan/scan_tb.sv tests/scan/clock_gates.sv "$out/cells.v" "$out/macros.v" "$netlist" \
  > "$out/build.log" 2>&1 || {
  echo "SCAN FAIL: the bench did not build, see $out/build.log"
  exit 1
}
timeout 300 "$out/obj/scan_sim" "+chains=$chains" "${return_args[@]}" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log" && [ "$traced" -eq 0 ] || exit 1
if [ "${SCAN_RETURN:-0}" = 1 ]; then
  grep -q "^SCAN RETURN PASS" "$out/scan.log"
fi
