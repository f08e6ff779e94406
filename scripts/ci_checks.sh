#!/usr/bin/env bash
# Landing checks: benches, flow to placement, early sign-off and floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
placed=build/tpf_830/results/asap7/tpf/base/3_place.odb
flow_logs=build/tpf_830/logs/asap7/tpf/base
mkdir -p "$out"

passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "FAIL $1"
  fi
}

# The 830 MHz product's copy of the RTL and bench, made once before the bench and the flow read it
echo "== sources"
make --no-print-directory copy >"$out/copy.log" 2>&1
record "the 830 MHz product's copy of the RTL and bench (log $out/copy.log)" $?

# Bench on that copy, beside the flow
signoff run signoff/tpf_830.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-bench" >"$out/bench.log" 2>&1 &
bench=$!

# Synthesis of the 900 MHz grade, beside the flow
make --no-print-directory PRODUCT=900 synth >"$out/grade-synth.log" 2>&1 &
grade_synth=$!

# Flow through placement
echo "== flow"
make --no-print-directory place >"$out/flow.log" 2>&1
record "flow to placement (log $out/flow.log)" $?

echo "== flow checks"
scripts/ci_flow_check.py "$placed" --logs "$flow_logs" --config flow/tpf_830.mk --out "$out/flow-check"
record "unconstrained endpoints, unmatched constraints, macros and supplies" $?

echo "== early sign-off"
signoff run signoff/tpf_830.toml --early "$placed" --out "$out/signoff-early" 2>&1 | tee "$out/early.log"
record "early sign-off on the placed design" "${PIPESTATUS[0]}"

echo "== scan chains"
make --no-print-directory scan-shift 2>&1 | tee "$out/scan.log"
record "scan chain balance, lockups and shift simulation" "${PIPESTATUS[0]}"

echo "== floorplan and scan targets"
if [ -f scripts/check_floorplan.py ]; then
  openroad -python -exit -no_splash scripts/check_floorplan.py "$placed"
  record "floorplan and scan targets" $?
else
  echo "scripts/check_floorplan.py is missing"
  record "floorplan and scan targets" 1
fi

echo "== check scripts on bad inputs"
SELFTEST_DIR="$out/selftest" PLACED_DB="$placed" scripts/selftest.sh --quick 2>&1 | tee "$out/selftest.log"
record "check scripts fail on bad inputs" "${PIPESTATUS[0]}"

echo "== 900 MHz grade: constraints on its synthesized netlist and its period"
wait "$grade_synth"
record "synthesis of the 900 MHz grade (log $out/grade-synth.log)" $?
scripts/ci_flow_check.py build/tpf_900/results/asap7/tpf/base/1_synth.odb --constraints-only --config flow/tpf_900.mk \
  --out "$out/grade-flow-check" 2>&1 | tee "$out/grade-flow-check.log"
record "the grade's constraints on its synthesized netlist" "${PIPESTATUS[0]}"
make --no-print-directory PRODUCT=900 period-check 2>&1 | tee "$out/grade-period.log"
record "no 1205 ps period in the grade's settings and written constraints" "${PIPESTATUS[0]}"

echo "== bench"
wait "$bench"
code=$?
tail -n 30 "$out/bench.log"
record "bench, coverage and mutants on the 830 MHz product's RTL (log $out/bench.log)" $code

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
