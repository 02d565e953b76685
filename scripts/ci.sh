#!/bin/bash
set -uo pipefail

THREADS=${THREADS:-4}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

# Runs one named step with its log, and counts it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log"
  fi
}

# A PARTIAL verdict is the best a run with --only or --early can give
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# MODEL, UNIT TESTS AND THE FOUR-STATE RESET RUN
step model /usr/bin/python3 model/test_model.py
for unit in tests/unit/*/run.sh; do
  step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done
step directed bash tests/directed/run.sh
step four_state bash scripts/four_state.sh

# SIGN-OFF OF THE SOURCES, BESIDE THE FLOW
signoff_step signoff/orxeq.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci \
  > "$logs/signoff_sources.log" 2>&1 &
sources_pid=$!

# FLOW OF THE 1,200 MHZ GRADE THROUGH PLACEMENT, BESIDE RELEASE 1.1'S
step grade_source make grade-source
make grade-place GRADE_THREADS="$THREADS" > "$logs/grade_flow.log" 2>&1 &&
  signoff_step signoff/orxeq_1200.toml --early build/orxeq_1200/4_place.odb > "$logs/grade_early.log" 2>&1 &
grade_pid=$!

# FLOW THROUGH PLACEMENT
step flow make ci-flow THREADS="$THREADS"
step early signoff_step signoff/orxeq.toml --early build/orxeq/4_place.odb
step floorplan env CHECK_ODB=build/orxeq/4_place.odb \
  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
# Every register data pin and SRAM input has a setup and a hold check in mode shift, and the
# check fails on the constraints' fault with test_mode held at 1
step shift_timed make check-shift-timed SHIFT_TIMED_ODB=build/orxeq/4_place.odb
step shift_timed_fault make check-shift-timed-fault SHIFT_TIMED_ODB=build/orxeq/4_place.odb

# SIGN-OFF OF THE ECO'S SOURCES
# The patched RTL and testbench of the functional ECO, in a copy made by make
step eco_source make eco1-source
step eco_unit_regs bash build/orxeq_eco1/src/tests/unit/regs/run.sh
step eco_directed bash build/orxeq_eco1/src/tests/directed/run.sh
step eco_faults make eco1-faults
step eco_sources signoff_step signoff/orxeq_eco1.toml --only design,bench --out build/signoff_ci_eco1

# SIGN-OFF OF THE GRADE'S SOURCES
# The grade's patched RTL under the locked testbench, at the grade's period
step grade_unit_fir bash build/orxeq_1200/src/tests/unit/fir/run.sh
step grade_unit_spectral bash build/orxeq_1200/src/tests/unit/spectral/run.sh
step grade_directed bash build/orxeq_1200/src/tests/directed/run.sh
step grade_faults make grade-faults
step grade_sources signoff_step signoff/orxeq_1200.toml --only design,bench --out build/signoff_ci_1200

# SIGN-OFF OF THE SPARE LEVEL'S SOURCES
# Revision 1 with the spare clusters and revision cells in its RTL; the spare check and its
# two faults run on release 1.1's placed database with the clusters added
step spare_source make spare-source
step spare_unit_regs bash build/orxeq_spare/src/tests/unit/regs/run.sh
step spare_directed bash build/orxeq_spare/src/tests/directed/run.sh
step spare_four_state make four-state BUILD=build/orxeq_spare RTL_FILES=build/orxeq_spare/rtl_files.txt \
  FOUR_STATE_BENCH=build/orxeq_spare/src/tests/four_state/four_state_tb.sv \
  FOUR_STATE_MODELS="$(echo build/orxeq_spare/src/tests/unit/models/*.v)"
step spare_sources signoff_step signoff/orxeq_spare.toml --only lock,design,bench --out build/signoff_ci_spare
step spare_check_faults make spare-check-faults

# SIGN-OFF OF REVISION 2'S SOURCES
# The spare level's sources with revision 2's patch, its deliberate faults, and the mask list's
# fault on a layout of its own
step eco2_source make eco2-source
step eco2_unit_regs bash build/orxeq_eco2/src/tests/unit/regs/run.sh
step eco2_directed bash build/orxeq_eco2/src/tests/directed/run.sh
step eco2_four_state make four-state BUILD=build/orxeq_eco2 RTL_FILES=build/orxeq_eco2/rtl_files.txt \
  FOUR_STATE_BENCH=build/orxeq_eco2/src/tests/four_state/four_state_tb.sv \
  FOUR_STATE_MODELS="$(echo build/orxeq_eco2/src/tests/unit/models/*.v)"
step eco2_faults make eco2-faults
step eco2_sources signoff_step signoff/orxeq_eco2.toml --only lock,design,bench --out build/signoff_ci_eco2
step eco2_mask_fault make eco2-mask-fault

if wait $grade_pid; then
  passed=$((passed + 1))
  echo "PASS  grade flow through placement, signoff --early"
else
  failed=$((failed + 1))
  echo "FAIL  grade flow through placement, signoff --early, last lines of its logs:"
  tail -n 20 "$logs/grade_flow.log" "$logs/grade_early.log"
fi
step grade_floorplan env CHECK_ODB=build/orxeq_1200/4_place.odb \
  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl
step grade_shift_timed make check-shift-timed SHIFT_TIMED_ODB=build/orxeq_1200/4_place.odb

if wait $sources_pid; then
  passed=$((passed + 1))
  echo "PASS  signoff lock, design, bench, coverage, mutants"
else
  failed=$((failed + 1))
  echo "FAIL  signoff lock, design, bench, coverage, mutants, last lines of $logs/signoff_sources.log:"
  tail -n 30 "$logs/signoff_sources.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
