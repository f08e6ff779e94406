#!/usr/bin/env bash
# Self-test of the check scripts on bad inputs: scripts/selftest.sh [--quick] [CHECK...]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

# Named checks limit the run to their cases. slvt-check and the netlist reset cases take their netlist from the
# scan-check control.
all_checks="scan-check scan-shift slvt-check reset-check utilization clock-check ir-check handoff pin-check period-check timing-classes"
quick=0
checks=()
for argument in "$@"; do
  if [ "$argument" = "--quick" ]; then
    quick=1
  elif [[ " $all_checks " == *" $argument "* ]]; then
    checks+=("$argument")
  else
    echo "usage: scripts/selftest.sh [--quick] [CHECK...], CHECK one of: $all_checks" >&2
    exit 2
  fi
done

# Inputs
placed_db=$(realpath -m "${PLACED_DB:-build/tpf_830/results/asap7/tpf/base/3_place.odb}")
cts_db=$(realpath -m "${CTS_DB:-build/tpf_830/results/asap7/tpf/base/4_cts.odb}")
sources=$(realpath -m "${IR_SOURCES:-signoff/tpf_common.toml}")
activity=$(realpath -m "${IR_ACTIVITY:-build/tpf_830/signoff/activity/activity.tcl}")
handoff=$(realpath -m "${HANDOFF_DIR:-build/tpf_830/handoff}")
handoff_work=$(realpath -m "${HANDOFF_WORK_DIR:-build/tpf_830/handoff_work}")
out=$(realpath -m "${SELFTEST_DIR:-build/selftest/run}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON=${PYTHON:-python3}
# Only the self-test's own folders are emptied, since SELFTEST_DIR may name any folder.
(cd "$out" 2>/dev/null && rm -rf logs inputs shift reset clock ir orfs no_simulator handoff results.txt)
mkdir -p "$out/logs" "$out/inputs"
: > "$out/results.txt"

# A folder that holds Python but no simulator, for the missing-tool cases
mkdir -p "$out/no_simulator"
ln -sf "$("$PYTHON" -c 'import sys; print(sys.executable)')" "$out/no_simulator/python3"

# The checks, with the settings of their Makefile targets
scan_check() {
  SCAN_DB=$1 SCAN_DIR=$2 openroad -no_init -exit -threads 1 -no_splash scripts/scan_chains.tcl &&
    "$PYTHON" scripts/scan_chains.py "$2/scan_chains.tsv" "$2/tpf.v"
}

clock_check() {
  local database=$1 corner=$2 label=$3 constraints=${4:-}
  CLOCK_CHECK_DB=$database CLOCK_CHECK_SPEF= CLOCK_CHECK_CORNER=$corner CLOCK_CHECK_OUT=$out/clock/$label \
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$out/orfs" NUM_CORES=1 \
    ${constraints:+TPF_CONSTRAINTS=$constraints} \
    run RUN_SCRIPT="$root/scripts/clock_tree_check.tcl" RUN_LOG_NAME_STEM="clock_tree_$label"
}

# ir_check DATABASE SOURCES LABEL [NAME=VALUE...]: the settings go to the script, and IR_SCRIPT runs an edited copy
ir_check() {
  local database=$1 sources=$2 label=$3
  shift 3
  env -u IR_ACTIVITY -u IR_SPEF -u IR_SDC -u IR_SCRIPT IR_DATABASE="$database" IR_SOURCES="$sources" \
    IR_FOLDER="$out/ir/$label" "$@" \
    sh -c 'exec openroad -exit -threads 1 -no_splash "${IR_SCRIPT:-scripts/ir_drop.tcl}"'
}

floorplan_check() {
  openroad -python -exit -threads 1 -no_splash scripts/check_floorplan.py "$@"
}

export -f scan_check clock_check ir_check floorplan_check
export out root

# Case runner
# run_case CHECK INPUT EXPECTED SECONDS COMMAND...
# EXPECTED is an extended regular expression that the output must contain, or "pass" for a control run on the
# good input. A bad input counts only when its check exits non-zero and prints the expected failure.
selected() {
  [ ${#checks[@]} -eq 0 ] || [[ " ${checks[*]} " == *" $1 "* ]]
}

record() {
  selected "$1" || return 0
  printf '%-15s %-46s %s\n' "$1" "$2" "$3" | tee -a "$out/results.txt"
}

run_case() {
  local check=$1 input=$2 expected=$3 seconds=$4
  selected "$check" || return 0
  shift 4
  local log
  log=$out/logs/$(printf '%s-%s' "$check" "$input" | tr -c 'A-Za-z0-9.-' '_').log
  local start=$SECONDS
  timeout "$seconds" bash -c '"$@"' bash "$@" > "$log" 2>&1
  local status=$?
  local took="$((SECONDS - start)) s"
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ]; then
      record "$check" "$input" "passed, control ($took)"
    else
      record "$check" "$input" "PROBLEM: control failed with exit $status, see $log"
    fi
  elif [ $status -eq 124 ]; then
    record "$check" "$input" "PROBLEM: no verdict within $seconds s, see $log"
  elif [ $status -eq 0 ]; then
    record "$check" "$input" "PROBLEM: bad input passed, see $log"
  elif ! grep -Eq -- "$expected" "$log"; then
    record "$check" "$input" "PROBLEM: exit $status without /$expected/, see $log"
  else
    record "$check" "$input" "failed as expected, exit $status ($took)"
  fi
}

# prepare CHECK INPUT COMMAND... builds a bad input, and a failure here is a problem of the self-test. For a check
# left out of the run it makes nothing and returns 1.
prepare() {
  local check=$1 input=$2
  selected "$check" || return 1
  shift 2
  local log
  log=$out/logs/$(printf 'make-%s-%s' "$check" "$input" | tr -c 'A-Za-z0-9.-' '_').log
  if ! timeout 600 bash -c '"$@"' bash "$@" > "$log" 2>&1; then
    record "$check" "$input" "PROBLEM: bad input not made, see $log"
    return 1
  fi
}

full() {
  [ "$quick" -eq 0 ]
}

# Scan chains and shift
scan_lane() {
  local inputs=$out/inputs/scan good=$out/inputs/scan/good
  mkdir -p "$inputs"
  run_case scan-check "placed database (control)" pass 300 scan_check "$placed_db" "$good"
  if [ ! -s "$good/scan_chains.tsv" ] || [ ! -s "$good/tpf.v" ]; then
    record scan-check "chain mutants" "PROBLEM: no chain description of the placed database"
    return
  fi

  local mutation input expected
  while read -r mutation expected input; do
    prepare scan-check "$input" env MUTANT_DB="$placed_db" MUTANT_CHAINS="$good/scan_chains.tsv" \
      MUTATION="$mutation" MUTANT_OUT="$inputs/$mutation.odb" \
      openroad -no_init -exit -threads 1 -no_splash tests/cases/bad_inputs/scan_mutant.tcl &&
      run_case scan-check "$input" "$expected" 300 scan_check "$inputs/$mutation.odb" "$inputs/$mutation"
    rm -f "$inputs/$mutation.odb"
  done <<'EOF'
cut FAIL.ports core_clk chain cut at flop 400
skip FAIL.stitching flop 400 of a core_clk chain bypassed
unbalance FAIL.lengths two chains just past 2% from the mean
lockup_removed FAIL.lockups lockup latch removed
lockup_extra FAIL.lockups extra lockup latch inside core_clk
lockup_size FAIL.lockups lockup latch resized to DLLx2
lockup_clock FAIL.lockups lockup latch clocked by the capturing flop
first_stage FAIL.stitching synchronizer first stage inside a chain
first_stage_end FAIL.stitching synchronizer first stage ending a chain
EOF

  run_case scan-check "missing database" "does not exist" 120 scan_check "$inputs/missing.odb" "$inputs/missing"
  prepare scan-check "description with a wrong header" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py chains header "$good/scan_chains.tsv" "$inputs/header.tsv" &&
    run_case scan-check "description with a wrong header" "FAIL scan chains: cannot read" 60 \
      "$PYTHON" scripts/scan_chains.py "$inputs/header.tsv" "$good/tpf.v"
  prepare scan-check "description with a short line" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py chains short_line "$good/scan_chains.tsv" "$inputs/short.tsv" &&
    run_case scan-check "description with a short line" "FAIL scan chains: cannot read" 60 \
      "$PYTHON" scripts/scan_chains.py "$inputs/short.tsv" "$good/tpf.v"
  : > "$inputs/empty.v"
  run_case scan-check "empty netlist" "FAIL scan chains: cannot read" 60 \
    "$PYTHON" scripts/scan_chains.py "$good/scan_chains.tsv" "$inputs/empty.v"

  # Shift simulation, about a minute and a half for each run that reaches the simulator
  if [ -s "$inputs/skip/tpf.v" ]; then
    run_case scan-shift "bypassed flop against the good description" "FAIL chain [0-9]+ pattern" 900 \
      "$PYTHON" scripts/scan_shift.py "$inputs/skip/tpf.v" "$good/scan_chains.tsv" --out "$out/shift/skip"
  else
    record scan-shift "bypassed flop against the good description" "PROBLEM: no netlist of the bypass mutant"
  fi
  if full; then
    prepare scan-shift "chain 5 inversion flipped" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py chains parity "$good/scan_chains.tsv" "$inputs/parity.tsv" &&
      run_case scan-shift "chain 5 inversion flipped" "FAIL chain 5" 900 \
        "$PYTHON" scripts/scan_shift.py "$good/tpf.v" "$inputs/parity.tsv" --out "$out/shift/parity"
    run_case scan-shift "chain cut, with its description" "FAIL chain [0-9]+ pattern" 900 \
      "$PYTHON" scripts/scan_shift.py "$inputs/cut/tpf.v" "$inputs/cut/scan_chains.tsv" --out "$out/shift/cut"
  fi
  run_case scan-shift "missing netlist" "FAIL scan shift: cannot read" 60 \
    "$PYTHON" scripts/scan_shift.py "$inputs/missing.v" "$good/scan_chains.tsv" --out "$out/shift/missing"
  run_case scan-shift "description with a wrong header" "FAIL scan shift: cannot read" 60 \
    "$PYTHON" scripts/scan_shift.py "$good/tpf.v" "$inputs/header.tsv" --out "$out/shift/header"
  prepare scan-shift "cell without a model" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py unknown_cell "$good/tpf.v" "$inputs/unknown_cell.v" &&
    run_case scan-shift "cell without a model" "FAIL scan shift: cannot read.*no simulation model" 120 \
      "$PYTHON" scripts/scan_shift.py "$inputs/unknown_cell.v" "$good/scan_chains.tsv" --out "$out/shift/unknown"
  run_case scan-shift "iverilog not on PATH" "FileNotFoundError.*iverilog" 60 \
    env PATH="$out/no_simulator" python3 scripts/scan_shift.py "$good/tpf.v" "$good/scan_chains.tsv" \
    --out "$out/shift/no_simulator"
}

# SLVT share, reset simulation and floorplan targets
netlist_lane() {
  local inputs=$out/inputs/netlist
  mkdir -p "$inputs"

  local netlist=$out/inputs/scan/good/tpf.v
  for attempt in $(seq 60); do
    [ -s "$out/inputs/scan/good/tpf.v" ] || ! { selected slvt-check || selected reset-check; } && break
    sleep 5
  done
  if [ -s "$netlist" ]; then
    run_case slvt-check "placed netlist (control)" pass 60 "$PYTHON" scripts/slvt_share.py "$netlist"
    prepare slvt-check "26% of the cells renamed to SLVT" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py slvt "$netlist" "$inputs/slvt.v" --share 26 &&
      run_case slvt-check "26% of the cells renamed to SLVT" "FAIL slvt_share: 26" 60 \
        "$PYTHON" scripts/slvt_share.py "$inputs/slvt.v"
  else
    record slvt-check "placed netlist" "PROBLEM: no netlist written from the placed database"
  fi
  run_case slvt-check "missing netlist" "FAIL slvt_share: cannot read" 60 \
    "$PYTHON" scripts/slvt_share.py "$inputs/missing.v"
  : > "$inputs/empty.v"
  run_case slvt-check "empty netlist" "FAIL slvt_share: no ASAP7" 60 "$PYTHON" scripts/slvt_share.py "$inputs/empty.v"

  local edit file
  for edit in request_ready response_valid syntax; do
    prepare reset-check "RTL edit $edit" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py rtl "$edit" "$inputs/rtl_$edit" || continue
    file=$(ls "$inputs/rtl_$edit"/*.sv)
    case $edit in
      request_ready) expected="FAIL together: core control outputs known.*req_ready" ;;
      response_valid) expected="FAIL together: core control outputs known.*rsp_valid" ;;
      syntax) expected="FAIL build: iverilog" ;;
    esac
    run_case reset-check "RTL edit $edit" "$expected" 900 \
      "$PYTHON" scripts/reset_xcheck.py --replace "$file" --out "$out/reset/$edit"
  done
  mkdir -p "$inputs/rtl_unknown"
  printf 'module tpf_unknown;\nendmodule\n' > "$inputs/rtl_unknown/tpf_unknown.sv"
  run_case reset-check "replacement that matches no design file" "FAIL build: .*no design file" 60 \
    "$PYTHON" scripts/reset_xcheck.py --replace "$inputs/rtl_unknown/tpf_unknown.sv" --out "$out/reset/unknown"
  run_case reset-check "iverilog not on PATH" "FAIL build: iverilog on PATH" 60 \
    env PATH="$out/no_simulator" python3 scripts/reset_xcheck.py --out "$out/reset/no_simulator"
  run_case reset-check "simulation time-out" "FAIL together: simulation finished: timed out" 300 \
    "$PYTHON" scripts/reset_xcheck.py --case together --timeout 0 --out "$out/reset/timeout"

  # Netlist run, whose power-up stand-in must report an unknown that reaches a waiter count after reset
  if full && [ -s "$netlist" ]; then
    run_case reset-check "placed netlist (control)" pass 600 \
      "$PYTHON" scripts/reset_xcheck.py --netlist "$netlist" --case together --out "$out/reset/netlist"
    prepare reset-check "unknown into a waiter count in the netlist" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py unknown_waiter "$netlist" "$inputs/unknown_waiter.v" &&
      run_case reset-check "unknown into a waiter count in the netlist" \
        "FAIL together: simulation free of run-time errors: ERROR .*entry_waiters.* stored an unknown" 600 \
        "$PYTHON" scripts/reset_xcheck.py --netlist "$inputs/unknown_waiter.v" --case together \
        --out "$out/reset/unknown_waiter"
  fi

  run_case utilization "placed database (control)" pass 300 floorplan_check "$placed_db"
  run_case utilization "placed database, bounds 55 to 60%" "FAIL utilization" 300 floorplan_check "$placed_db" --utilization 55 60
  prepare utilization "every tenth cell removed" \
    openroad -python -exit -threads 1 -no_splash tests/cases/bad_inputs/floorplan_mutant.py "$placed_db" cells_removed "$inputs/cells_removed.odb" &&
    run_case utilization "every tenth cell removed" "FAIL utilization" 300 floorplan_check "$inputs/cells_removed.odb"
  rm -f "$inputs/cells_removed.odb"
  if full; then
    local mutation expected input
    while read -r mutation expected input; do
      prepare utilization "$input" \
        openroad -python -exit -threads 1 -no_splash tests/cases/bad_inputs/floorplan_mutant.py "$placed_db" "$mutation" "$inputs/$mutation.odb" &&
        run_case utilization "$input" "$expected" 300 floorplan_check "$inputs/$mutation.odb"
      rm -f "$inputs/$mutation.odb"
    done <<'EOF'
notch_cell FAIL.notch/cells a cell moved into the notch
macro_shift FAIL.macros/way1 tag macro of way 1 moved 1 um east
EOF
  fi
  run_case utilization "missing database" "does not exist|iostream error" 120 floorplan_check "$inputs/missing.odb"
  : > "$inputs/empty.odb"
  run_case utilization "empty database file" "iostream error|Error|Aborted" 120 floorplan_check "$inputs/empty.odb"
}

# Clock tree and IR drop
layout_lane() {
  local inputs=$out/inputs/layout
  mkdir -p "$inputs"

  run_case clock-check "missing database" "cannot read" 300 clock_check "$inputs/missing.odb" slow missing
  run_case clock-check "unknown corner" "unknown corner" 300 clock_check "$placed_db" worst corner
  mkdir -p "$inputs/no_constraints"
  run_case clock-check "empty constraints folder" "tpf_func.sdc" 300 clock_check "$placed_db" slow no_constraints "$inputs/no_constraints"
  run_case clock-check "placed database without a tree" "^FAIL slow" 600 clock_check "$placed_db" slow placed

  run_case ir-check "missing database" "does not exist" 600 ir_check "$inputs/missing.odb" "$sources" missing
  run_case ir-check "missing constraints" "cannot read .*missing.sdc" 600 \
    ir_check "$placed_db" "$sources" no_sdc IR_SDC="$inputs/missing.sdc"
  run_case ir-check "missing activity file" "cannot read .*missing_activity.tcl" 600 \
    ir_check "$placed_db" "$sources" no_activity IR_ACTIVITY="$inputs/missing_activity.tcl"
  prepare ir-check "activity of another netlist" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py activity "$inputs/foreign_activity.tcl" &&
    run_case ir-check "activity of another netlist" "annotates no pin" 1200 \
      ir_check "$placed_db" "$sources" foreign IR_ACTIVITY="$inputs/foreign_activity.tcl"
  local edit expected
  for edit in no_vss unparsed off_strap; do
    case $edit in
      no_vss) expected="has no sources.VSS" ;;
      unparsed) expected="cannot read the VDD feed" ;;
      off_strap) expected="feed point .* of VDD lies on none of its M9 straps" ;;
    esac
    prepare ir-check "sources edit $edit" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py sources "$edit" "$sources" "$inputs/$edit.toml" &&
      run_case ir-check "sources edit $edit" "$expected" 1200 ir_check "$placed_db" "$inputs/$edit.toml" "$edit"
  done

  full || return
  if [ ! -f "$cts_db" ]; then
    record clock-check "$cts_db" "PROBLEM: no database with a clock tree"
  else
    run_case clock-check "database with its tree (control)" pass 600 clock_check "$cts_db" slow control
    prepare clock-check "40 ps clock-path slew in the SDC" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py sdc "$inputs/slew_constraints" --clock-slew 40 &&
      run_case clock-check "40 ps clock-path slew in the SDC" "clock slew .* over the SDC" 600 \
        clock_check "$cts_db" slow slew "$inputs/slew_constraints"
    local mutation input
    while read -r mutation expected input; do
      prepare clock-check "$input" env MUTANT_DB="$cts_db" MUTATION="$mutation" MUTANT_OUT="$inputs/clock_$mutation.odb" \
        openroad -no_init -exit -threads 1 -no_splash tests/cases/bad_inputs/clock_mutant.tcl &&
        run_case clock-check "$input" "$expected" 600 clock_check "$inputs/clock_$mutation.odb" slow "$mutation"
      rm -f "$inputs/clock_$mutation.odb"
    done <<'EOF'
cut is.not.on.a.clock.tree input of a leaf buffer cut
weak skew.*over leaf buffer swapped to HB1xp67
EOF
  fi
  run_case ir-check "placed database (control)" pass 3600 ir_check "$placed_db" "$sources" control
  if [ -f "$activity" ]; then
    run_case ir-check "placed database, bench activity (control)" pass 3600 \
      ir_check "$placed_db" "$sources" activity IR_ACTIVITY="$activity"
  else
    record ir-check "$activity" "PROBLEM: no activity file"
  fi
  prepare ir-check "cell power counted twice" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py ir_script double_count "$inputs/ir_drop_double.tcl" &&
    run_case ir-check "cell power counted twice" "solver current sinks .* against" 3600 \
      ir_check "$placed_db" "$sources" double IR_SCRIPT="$inputs/ir_drop_double.tcl"
  prepare ir-check "one bump for each supply" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py sources single_far "$sources" "$inputs/single_far.toml" &&
    run_case ir-check "one bump for each supply" "FAIL ir_bist" 3600 ir_check "$placed_db" "$inputs/single_far.toml" single_far
}

# Hand-off views
# Each case gets a folder of links to the good views and work files, and its bad file replaces one link. The
# manifest is left out because check.py writes it into the folder it passes, which through a link would be the good
# hand-off.
link_handoff() {
  local folder=$1 file
  mkdir -p "$folder/views" "$folder/work"
  for file in "$handoff"/*; do
    [ "$(basename "$file")" = tpf_manifest.txt ] || ln -s "$file" "$folder/views/"
  done
  for file in "$handoff_work"/read_back_*.log "$handoff_work"/tpf_mbist_*.lib; do
    ln -s "$file" "$folder/work/"
  done
}

handoff_lane() {
  if ! full; then
    [ ${#checks[@]} -eq 0 ] || record handoff "$handoff" "PROBLEM: the hand-off cases run only in the full run"
    return
  fi
  if [ ! -d "$handoff" ] || [ ! -d "$handoff_work" ]; then
    record handoff "$handoff" "PROBLEM: no hand-off views and work folder"
    return
  fi
  local cases=$out/handoff python=${PYTHON_EXE:-python3} feeds=$handoff_work/feeds.toml
  local lefs=("$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef "$FLOW_HOME"/platforms/asap7/lef/fake*.lef)

  link_handoff "$cases/control"
  run_case handoff "good views (control)" pass 300 \
    "$python" scripts/handoff/check.py "$cases/control/views" "$cases/control/work" --feeds "$feeds"

  link_handoff "$cases/empty_liberty"
  rm "$cases/empty_liberty/views/tpf_func_ss.lib"
  : > "$cases/empty_liberty/views/tpf_func_ss.lib"
  run_case handoff "tpf_func_ss.lib emptied" "FAIL files: tpf_func_ss.lib is 0 bytes" 300 \
    "$python" scripts/handoff/check.py "$cases/empty_liberty/views" "$cases/empty_liberty/work" --feeds "$feeds"

  link_handoff "$cases/lef_pin"
  prepare handoff "req_valid pin moved 1 um into the block" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py handoff lef_pin "$handoff/tpf.lef" "$cases/lef_pin/views/tpf.lef" &&
    run_case handoff "req_valid pin moved 1 um into the block" "pin req_valid is not on the west edge" 300 \
      "$python" scripts/handoff/check.py "$cases/lef_pin/views" "$cases/lef_pin/work" --feeds "$feeds"

  link_handoff "$cases/mbist_value"
  prepare handoff "one value of the ss mbist model changed" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py handoff liberty_value "$handoff_work/tpf_mbist_ss.lib" \
    "$cases/mbist_value/work/tpf_mbist_ss.lib" &&
    run_case handoff "one value of the ss mbist model changed" "the mbist model at ss differs from the func model" 300 \
      "$python" scripts/handoff/check.py "$cases/mbist_value/views" "$cases/mbist_value/work" --feeds "$feeds"

  # Scan description of the netlist, as the hand-off writes it
  run_case handoff "good netlist, scan description (control)" pass 300 \
    "$PYTHON" scripts/handoff/scan_description.py "$handoff/tpf.v" --lef "${lefs[@]}" \
    --summary "$cases/control/scan_chains.tsv" --cells "$cases/control/scan_cells.tsv" \
    --against "$handoff_work/scan/scan_chains.tsv"
  mkdir -p "$cases/scan_si"
  prepare handoff "SI of the first flop of chain 3 renamed" \
    "$PYTHON" tests/cases/bad_inputs/make_inputs.py handoff scan_si "$handoff/tpf.v" "$cases/scan_si/tpf.v" \
    --chains "$handoff/tpf_scan_chains.tsv" --chain 3 &&
    run_case handoff "SI of the first flop of chain 3 renamed" "chain 3: dead end" 300 \
      "$PYTHON" scripts/handoff/scan_description.py "$cases/scan_si/tpf.v" --lef "${lefs[@]}" \
      --summary "$cases/scan_si/scan_chains.tsv" --cells "$cases/scan_si/scan_cells.tsv" \
      --against "$handoff_work/scan/scan_chains.tsv"
}

# Pins and period of the products
# The placed database of the 830 MHz product has release 1.2's pins, so it is the control of the pin comparison. The
# period check at the grade's period is held to fail on the 830 MHz product's constraints as the flow wrote them,
# which hold 1205 ps.
pin_check() {
  PIN_TABLE_DB=$1 PIN_CHECK_REFERENCE=$2 openroad -no_init -exit -threads 1 -no_splash flow/pin_check.tcl
}
export -f pin_check

grade_lane() {
  local inputs=$out/inputs/grade edit
  mkdir -p "$inputs"
  run_case pin-check "the 830 MHz product's placed pins (control)" pass 300 pin_check "$placed_db" flow/tpf_pins.tsv
  for edit in moved short_line; do
    prepare pin-check "pin table, $edit" \
      "$PYTHON" tests/cases/bad_inputs/make_inputs.py pins "$edit" flow/tpf_pins.tsv "$inputs/pins_$edit.tsv" || continue
    case $edit in
      moved) expected="1 reference pins differ" ;;
      short_line) expected="unreadable line" ;;
    esac
    run_case pin-check "pin table, $edit" "$expected" 300 pin_check "$placed_db" "$inputs/pins_$edit.tsv"
  done
  run_case pin-check "missing pin table" "couldn't open" 300 pin_check "$placed_db" "$inputs/missing.tsv"

  local written
  written=$(dirname "$placed_db")/2_floorplan.sdc
  run_case period-check "grade's settings (control)" pass 60 \
    "$PYTHON" scripts/period_check.py --period-ps 1111 --forbid-ps 1205 signoff/tpf_900.toml signoff/tpf_900.limits.toml
  run_case period-check "the 830 MHz product's written constraints" "FAIL period_check: .*2_floorplan.sdc.*creates no core_clk of 1111" 60 \
    "$PYTHON" scripts/period_check.py --period-ps 1111 --forbid-ps 1205 "$written"
  run_case period-check "the 830 MHz product's configuration" "FAIL period_check: signoff/tpf_830.toml:[0-9]+: vars" 60 \
    "$PYTHON" scripts/period_check.py --period-ps 1111 --forbid-ps 1205 signoff/tpf_830.toml
  run_case period-check "missing file" "FAIL period_check: .*No such file" 60 \
    "$PYTHON" scripts/period_check.py --period-ps 1111 --forbid-ps 1205 "$inputs/missing.sdc"

  # Grouping of failing endpoints, on a one-path report in the form that scripts/timing_classes.tcl writes
  cat > "$inputs/one_path.rpt" <<'REPORT'
Startpoint: u_walk_port.response_index[0]$_DFFE_PP_
Endpoint: u_walk_port.event_walk_fault$_SDFF_PN0_
Fanout  Delay   Time   Description
          0.0  418.4 ^ u_walk_port.response_index[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     7  171.9  590.4 ^ u_walk_port.response_index[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
          0.8  591.1 ^ _53828_/A (INVx1_ASAP7_75t_R)
     2   46.4  637.5 v _53828_/Y (INVx1_ASAP7_75t_R)
         41.3  678.8 v u_walk_port.event_walk_fault$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
               678.8   data arrival time
               -80.4   slack (VIOLATED)
REPORT
  grep -v "slack (VIOLATED)" "$inputs/one_path.rpt" > "$inputs/no_slack.rpt"
  : > "$inputs/empty.rpt"
  run_case timing-classes "one path (control)" pass 60 "$PYTHON" scripts/timing_classes.py "$inputs/one_path.rpt"
  run_case timing-classes "path without its slack line" "no endpoint or slack line" 60 \
    "$PYTHON" scripts/timing_classes.py "$inputs/no_slack.rpt"
  run_case timing-classes "empty report" "holds no path" 60 "$PYTHON" scripts/timing_classes.py "$inputs/empty.rpt"
}

# Run
start=$SECONDS
echo "self-test of the check scripts in $out ($([ "$quick" -eq 1 ] && echo quick || echo full))"
lane() {
  local check
  for check in "${@:2}"; do
    selected "$check" && { "$1" & return; }
  done
}
lane scan_lane scan-check scan-shift
lane netlist_lane slvt-check reset-check utilization
lane layout_lane clock-check ir-check
lane handoff_lane handoff
lane grade_lane pin-check period-check timing-classes
wait

problems=$(grep -c PROBLEM "$out/results.txt")
cases=$(wc -l < "$out/results.txt")
echo "$cases cases, $problems problems, $((SECONDS - start)) s"
[ "$problems" -eq 0 ]
