#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit_top}/capture
mkdir -p "$work"
cd "$root"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-LATCH --top-module tb_capture \
  --Mdir "$work/obj" -o tb_capture \
  tests/unit/capture/tb_capture.sv \
  rtl/orxeq_capture.sv rtl/orxeq_capture_window.sv rtl/orxeq_capture_pack.sv \
  rtl/orxeq_sram_256x64.sv tb/models/fakeram_256x64.v \
  rtl/orxeq_clkrst.sv rtl/orxeq_sync.sv rtl/orxeq_clock_gate.sv rtl/orxeq_clock_mux.sv \
  tests/unit/models/ICGx2_ASAP7_75t_L.v tests/unit/models/INVx2_ASAP7_75t_L.v \
  tests/unit/models/AO22x2_ASAP7_75t_L.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FAIL: build"; exit 1; }

timeout 300 "$work/obj/tb_capture" | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || { echo "FAIL: simulation exit $status"; exit 1; }
grep -q "^PASS tb_capture" "$work/run.log" || exit 1
grep -q "FAIL" "$work/run.log" && exit 1

# The collision assertion must stop a run that reads a macro under write
timeout 300 "$work/obj/tb_capture" +collide > "$work/collide.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "Assertion failed" "$work/collide.log"; then
  cat "$work/collide.log"
  echo "FAIL: collision assertion did not fire"
  exit 1
fi
echo "PASS collision assertion"
