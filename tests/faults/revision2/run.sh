#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
source_dir=${SOURCE_DIR:-build/orxeq_eco2/src}
work=${BUILD_DIR:-build/revision2_faults}
period=${PERIOD_NS:-0.888889}

fail() {
  echo "FAIL revision2 faults: $*"
  exit 1
}

# FAULTS
# patch, bench run that must fail, text of its failing line
faults=(
  "empty_command_not_rejected|commands|CTRL write of 0: CMD_REJECTED not set"
  "revision_on_old_tie|regs|expected lanes 1 to 3 and REVISION 2"
)

for tool in verilator timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$source_dir/rtl/orxeq_regs.sv" ] || fail "no revision 2 sources in $source_dir"

# One copy of the sources per fault, each built and run in the background
rm -rf "$work"
mkdir -p "$work"
run_fault() {
  local name=$1 test=$2 copy=$work/$1
  cp -r "$source_dir" "$copy"
  patch -s -p1 -d "$copy" < "tests/faults/revision2/$name.patch" > "$work/$name.patch.log" 2>&1 \
    || { echo "patch does not apply" > "$work/$name.log"; return; }
  mapfile -t rtl < <(grep -v '^\s*#' "$copy/flow/rtl_files.txt" | grep -v '^\s*$')
  mkdir -p "$copy/build"
  (cd "$copy" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module orxeq_tb --Mdir build/bench -o orxeq_tb tb/orxeq_tb.sv "${rtl[@]}" \
    tb/models/*.v tests/unit/models/*.v > build.log 2>&1 \
    && timeout 120 build/bench/orxeq_tb "+test=$test" "+period_ns=$period") \
    > "$work/$name.log" 2>&1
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
    echo "caught $name (bench run $test): ${line:0:160}"
  else
    echo "MISSED $name (bench run $test): no line with '$text' in $work/$name.log"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#faults[@]} faults not caught"
echo "PASS revision2 faults: ${#faults[@]} of ${#faults[@]} caught"
