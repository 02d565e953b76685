#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit_top}/clkrst
mkdir -p "$work"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH --top-module tb_clkrst \
  --Mdir "$work/obj" -o tb_clkrst \
  tests/unit/clkrst/tb_clkrst.sv \
  rtl/orxeq_clkrst.sv rtl/orxeq_sync.sv rtl/orxeq_clock_gate.sv rtl/orxeq_clock_mux.sv \
  tests/unit/models/ICGx2_ASAP7_75t_L.v tests/unit/models/INVx2_ASAP7_75t_L.v \
  tests/unit/models/AO22x2_ASAP7_75t_L.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FAIL: build"; exit 1; }

timeout 120 "$work/obj/tb_clkrst" | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || { echo "FAIL: simulation exit $status"; exit 1; }
grep -q "^PASS tb_clkrst" "$work/run.log" || exit 1
! grep -q "FAIL" "$work/run.log"
