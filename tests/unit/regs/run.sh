#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

for lanes in 2 3; do
  work=${UNIT_BUILD:-$root/build/unit_top}/regs_$lanes
  mkdir -p "$work"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-LATCH --top-module tb_regs -GMAC_LANES=$lanes \
    --Mdir "$work/obj" -o tb_regs \
    tests/unit/regs/tb_regs.sv \
    rtl/orxeq_regs.sv rtl/orxeq_regs_crossing.sv \
    rtl/orxeq_clkrst.sv rtl/orxeq_sync.sv rtl/orxeq_clock_gate.sv rtl/orxeq_clock_mux.sv \
    tests/unit/models/ICGx2_ASAP7_75t_L.v tests/unit/models/INVx2_ASAP7_75t_L.v \
    tests/unit/models/AO22x2_ASAP7_75t_L.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FAIL: build"; exit 1; }

  timeout 600 "$work/obj/tb_regs" | tee "$work/run.log"
  status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || { echo "FAIL: simulation exit $status"; exit 1; }
  grep -q "^PASS tb_regs" "$work/run.log" || exit 1
  grep -q "FAIL" "$work/run.log" && exit 1
done
exit 0
