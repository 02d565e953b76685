#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
source_dir=${SOURCE_DIR:-build/orxeq_eco1/src}
work=${BUILD_DIR:-build/revision1_faults}
period=${PERIOD_NS:-0.888889}

fail() {
  echo "FAIL revision1 faults: $*"
  exit 1
}

# FAULTS
# patch, test that must fail, text of its failing line
faults=(
  "rejected_write_lost_at_gap|bench:regs|raced with a gap at offset"
  "rejected_write_lost_at_frame_done|bench:tone|raced with the last handshake at offset"
  "rejected_write_lost_at_done|bench:zero|raced with the end of an estimate at offset"
  "abandoned_request_served_again|directed|clk_cfg cycles after leaving rst_cfg_n"
  "irq_misses_abandoned_reject|directed|clk_cfg cycles after leaving rst_cfg_n"
  "status_read_acknowledges_irq|directed|after the rejected write's acknowledge"
  "reject_after_clear_kept_from_irq|directed|after the rejected write's acknowledge"
)

for tool in verilator timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$source_dir/rtl/orxeq_regs.sv" ] || fail "no revision 1 sources in $source_dir (make eco1-source)"

# One copy of the sources per fault, each built and run in the background
rm -rf "$work"
mkdir -p "$work"
run_fault() {
  local name=$1 test=$2 copy=$work/$1
  cp -r "$source_dir" "$copy"
  patch -s -p1 -d "$copy" < "tests/faults/revision1/$name.patch" > "$work/$name.patch.log" 2>&1 \
    || { echo "patch does not apply" > "$work/$name.log"; return; }
  if [ "$test" = directed ]; then
    BUILD_DIR=$copy/build/directed bash "$copy/tests/directed/run.sh" > "$work/$name.log" 2>&1
  else
    mapfile -t rtl < <(grep -v '^\s*#' "$copy/flow/rtl_files.txt" | grep -v '^\s*$')
    mkdir -p "$copy/build"
    (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module orxeq_tb --Mdir build/bench -o orxeq_tb tb/orxeq_tb.sv "${rtl[@]}" \
      tb/models/*.v tests/unit/models/*.v > build.log 2>&1 \
      && timeout 120 build/bench/orxeq_tb "+test=${test#bench:}" "+period_ns=$period") \
      > "$work/$name.log" 2>&1
  fi
}

for entry in "${faults[@]}"; do
  IFS='|' read -r name test text <<< "$entry"
  run_fault "$name" "$test" &
done
wait

# VERDICT
failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name test text <<< "$entry"
  line=$(grep -m1 -F -- "$text" "$work/$name.log")
  if [ -n "$line" ]; then
    echo "caught $name ($test): ${line:0:160}"
  else
    echo "MISSED $name ($test): no line with '$text' in $work/$name.log"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#faults[@]} faults not caught"
echo "PASS revision1 faults: ${#faults[@]} of ${#faults[@]} caught"
