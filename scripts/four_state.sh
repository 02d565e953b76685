#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FOUR_STATE_WORK:-build/checks/four_state}
rtl_files=${RTL_FILES:-flow/rtl_files.txt}
bench=${FOUR_STATE_BENCH:-tests/four_state/four_state_tb.sv}
mkdir -p "$work"

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$rtl_files" ] || fail "no RTL file list $rtl_files"
mapfile -t rtl < <(grep -v '^\s*#' "$rtl_files" | grep -v '^\s*$')
[ "${#rtl[@]}" -gt 0 ] || fail "$rtl_files lists no file"
models=(tb/models/*.v tests/unit/models/AO22x2_ASAP7_75t_L.v tests/unit/models/ICGx2_ASAP7_75t_L.v
  tests/unit/models/INVx2_ASAP7_75t_L.v)
# EXTRA MODELS
# A level can add cell models of its own (its spare cells, for example). A file whose name
# is already in the list is skipped, because Icarus rejects a module defined twice.
for file in ${FOUR_STATE_MODELS:-}; do
  [[ " ${models[*]##*/} " == *" ${file##*/} "* ]] || models+=("$file")
done
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

# ELABORATION
# Icarus 13 rejects some constructs of the RTL (enum-valued conditionals, whole unpacked
# array assignments, loop-indexed packed part-selects), so the default simulates the RTL as
# yosys read_slang and proc elaborate it. FOUR_STATE_SOURCE=rtl gives the RTL to Icarus.
source_kind=${FOUR_STATE_SOURCE:-elaborated}
case $source_kind in
  rtl)
    design=("${rtl[@]}")
    ;;
  elaborated)
    command -v yosys > /dev/null || fail "yosys is not on PATH"
    # The cell and macro models are read as blackboxes, so that Icarus runs their own
    # Verilog and no X of theirs is folded away by the frontend.
    TMPDIR=/tmp timeout 300 yosys -q -l "$work/elaborate.log" -p "
      read_verilog -lib ${models[*]}
      read_slang --top orxeq ${rtl[*]}
      proc
      write_verilog -noattr $work/orxeq_elaborated.v" > /dev/null 2>&1 \
      || { tail -n 20 "$work/elaborate.log"; fail "yosys could not elaborate the RTL"; }
    design=("$work/orxeq_elaborated.v")
    ;;
  *)
    fail "FOUR_STATE_SOURCE must be rtl or elaborated, not $source_kind"
    ;;
esac

# COMPILE
# Icarus stops at the first module it cannot elaborate, so the list below can be
# shorter than the full set of unsupported constructs.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$bench" "${design[@]}" "${models[@]}" > "$work/compile.log" 2>&1
compile_status=$?
if [ "$compile_status" -ne 0 ] || grep -q -E ': error:|assert:' "$work/compile.log"; then
  echo "Icarus Verilog ($(iverilog -V 2>&1 | head -n 1)) rejects these constructs:"
  grep -E '^[^:]+:[0-9]+: (error|assert):' "$work/compile.log" | sort -u | sort -s -t: -k1,1 -k2,2n | while IFS=: read -r file line rest; do
        if [ -f "$file" ]; then
          printf '  %s:%s:%s\n      %s\n' "$file" "$line" "$rest" "$(sed -n "${line}p" "$file" | sed 's/^ *//')"
        else
          printf '  %s:%s:%s\n' "$file" "$line" "$rest"
        fi
      done
  grep -q 'assert' "$work/compile.log" && echo "  (the compiler aborted on an internal assertion, later modules were not elaborated)"
  fail "iverilog cannot compile the design from $source_kind sources (log $work/compile.log)"
fi

# SIMULATION
echo "source: $source_kind, reset lengths 8 clk_fast and 3 clk_cfg cycles"
start=$(date +%s)
timeout 600 vvp -n "$work/four_state.vvp" ${FOUR_STATE_ARGS:-} > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "run time $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exit $status"
grep -q '^FAIL' "$work/run.log" && fail "X or Z, or a wrong value, at the outputs"
grep -q '^ERROR' "$work/run.log" && fail "an assertion of the RTL failed"
grep -q '^PASS four_state_tb' "$work/run.log" || fail "the testbench did not report a result"
echo "PASS four-state"
