#!/usr/bin/env bash
# Landing checks: benches, flow to placement, early sign-off and floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
placed=build/tpf/results/asap7/tpf/base/3_place.odb
flow_logs=build/tpf/logs/asap7/tpf/base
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

# Bench, beside the flow
signoff run signoff/tpf.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-bench" >"$out/bench.log" 2>&1 &
bench=$!

# Bench of the walk response ECO, on its patched copy of the RTL and bench
{ make --no-print-directory walk-error-copy &&
  signoff run signoff/tpf_walk_error.toml --only lock,design,bench --out "$out/signoff-walk-error-bench"; } \
  >"$out/walk-error-bench.log" 2>&1 &
walk_error_bench=$!

# Synthesis of the 900 MHz grade, beside the flow
make --no-print-directory grade-synth >"$out/grade-synth.log" 2>&1 &
grade_synth=$!

# Flow through placement
echo "== flow"
make --no-print-directory place >"$out/flow.log" 2>&1
record "flow to placement (log $out/flow.log)" $?

echo "== flow checks"
scripts/ci_flow_check.py "$placed" --logs "$flow_logs" --out "$out/flow-check"
record "unconstrained endpoints, unmatched constraints, macros and supplies" $?

echo "== early sign-off"
signoff run signoff/tpf.toml --early "$placed" --out "$out/signoff-early" 2>&1 | tee "$out/early.log"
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
make --no-print-directory period-check 2>&1 | tee "$out/grade-period.log"
record "no 1205 ps period in the grade's settings and written constraints" "${PIPESTATUS[0]}"
# The grade's bench runs here only when the grade's RTL differs from release 1.2's, that is when grade_900 holds
# a patch; the walk response ECO's bench above covers release 1.2's RTL.
if compgen -G "grade_900/*.patch" > /dev/null; then
  signoff run signoff/tpf_900.toml --only lock,design,bench --out "$out/signoff-grade-bench" >"$out/grade-bench.log" 2>&1
  code=$?
  tail -n 10 "$out/grade-bench.log"
  record "bench on the grade's RTL (log $out/grade-bench.log)" $code
fi

echo "== bench"
wait "$bench"
code=$?
tail -n 30 "$out/bench.log"
record "bench on the RTL (log $out/bench.log)" $code

echo "== walk response ECO bench"
wait "$walk_error_bench"
code=$?
tail -n 10 "$out/walk-error-bench.log"
record "bench on the walk response ECO's RTL (log $out/walk-error-bench.log)" $code

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
