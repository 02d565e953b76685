#!/usr/bin/env bash
# Unit test of the inverse FIR at MAC_LANES 1, 2 and 3.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_fir}
here=$root/tests/unit/fir

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rtl=(
  "$root/rtl/orxeq_fir.sv"
  "$root/rtl/orxeq_fir_lane.sv"
  "$root/rtl/orxeq_fir_fifo.sv"
)
bench=(
  "$root/tb/models/fakeram_256x64.v"
  "$root/rtl/orxeq_sram_256x64.sv"
  "$here/tb_orxeq_fir.sv"
)

mkdir -p "$build"
python3 "$here/vectors.py" --out "$build/vectors" --seed "${SEED:-1}"

status=0
for lanes in ${LANES:-1 2 3}; do
  echo "=== MAC_LANES $lanes"

  verilator --lint-only -Wall -GMAC_LANES="$lanes" --top-module orxeq_fir "${rtl[@]}"

  objects=$build/obj_lanes$lanes
  rm -rf "$objects"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -GMAC_LANES="$lanes" --top-module tb_orxeq_fir -Mdir "$objects" \
    "${rtl[@]}" "${bench[@]}" > "$build/build_lanes$lanes.log" 2>&1 \
    || { cat "$build/build_lanes$lanes.log"; echo "FAIL: build for MAC_LANES $lanes"; exit 1; }

  log=$build/sim_lanes$lanes.log
  if timeout 600 "$objects/Vtb_orxeq_fir" +vectors="$build/vectors" \
       +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    grep -E "^(pass|PASS|output_interval)" "$log"
  else
    tail -25 "$log"
    echo "FAIL: MAC_LANES $lanes"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS: inverse FIR unit test"
