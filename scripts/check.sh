#!/usr/bin/env bash
# The project's test command: bench and mutants by sign-off, the benches on earlier releases' RTL,
# unit benches, the repair bench, the bench with its internal RTL checks, the four-state reset check, the flow through placement with its constraint and floorplan checks, and the early
# sign-off run on the placed database.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${JOBS:-8}"
config=signoff/faenza_ocr.toml
log=build/check
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 5 "$log/$name.log"
}

# A sign-off run passes only on its own verdict line.
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step bench_src make bench_src
step bench signoff_step $config -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/check_bench
# The release's bench must fail on release 2.1's RTL on the ID alone, and the locked bench on
# release 1.2's RTL on ECO 1's count and ID alone.
step bench_release21_rtl tests/release21_rtl/run.sh
step bench_release12_rtl tests/release12_rtl/run.sh
step unit make -C tests/unit
# The repair bench: each of its tests passes on rtl/ and fails on release 2.1's RTL.
step repair tests/repair/run.sh rtl build/repair
step repair_release21_rtl tests/repair/run.sh --expect-fail build/release21_rtl/rtl build/repair_release21
# The late configuration copy: CNT_REALIGN moves on release 1.2's RTL
step unit_late_copy_release12 bash -c "make -C tests/unit/counters late_copy RTL=$PWD/build/release12_rtl/rtl \
  BUILD=$PWD/build/counters_release12; grep -q 'CNT_REALIGN after a core reset alone in mid-traffic reads 1' \
  build/counters_release12/late_copy.log && ! grep -q '^PASS' build/counters_release12/late_copy.log"
# The bench on the RTL with the internal checks bound in: the window read-back multicycle path
# and the elastic buffers' fill, overflows and underflows.
step rtl_probes tests/rtl_probes/run.sh
step xcheck tests/xcheck/run.sh
# The same check must fail when the core is never reset.
step xcheck_bad_input bash -c '! vvp -n build/xcheck/xcheck.vvp +skip_reset=core | grep -q "^XCHECK PASS"'
step place make place NUM_CORES="$jobs"
step flow_checks make check_flow NUM_CORES="$jobs"
step early signoff_step $config -j "$jobs" --early build/flow/3_3_detail_place.odb --out build/signoff/check_early

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
