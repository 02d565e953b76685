#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/directed}

fail() {
  echo "FAIL directed: $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f flow/rtl_files.txt ] || fail "no flow/rtl_files.txt"
mapfile -t rtl < <(grep -v '^\s*#' flow/rtl_files.txt | grep -v '^\s*$')
models=(
  tb/models/fakeram_256x64.v
  tb/models/fakeram7_128x64.v
  tb/models/fakeram7_256x32.v
  tests/unit/models/ICGx2_ASAP7_75t_L.v
  tests/unit/models/INVx2_ASAP7_75t_L.v
  tests/unit/models/AO22x2_ASAP7_75t_L.v
)
bench=tests/directed/tb_interface.sv
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# The model is compiled without optimization, which halves the build time and costs
# nothing on a run of a few hundred transfers.
mkdir -p "$build"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_interface -GMAC_LANES="${MAC_LANES:-2}" \
  --Mdir "$build/obj" -o tb_interface \
  "$bench" "${rtl[@]}" "${models[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; fail "build"; }

# RUN
log=$build/run.log
status=0
timeout 60 "$build/obj/tb_interface" +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 \
  > "$log" 2>&1 || status=$?
grep -E "^(FAIL|first|acknowledge)" "$log" || true
[ "$status" -eq 0 ] || fail "simulation exit $status"
grep -q "^FAIL" "$log" && fail "see $log"
grep "^PASS tb_interface" "$log" || fail "no PASS line in $log"
