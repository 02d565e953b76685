#!/usr/bin/env bash
# Generic cell counts of the inverse FIR alone at MAC_LANES 1, 2 and 3.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_fir}
mkdir -p "$build"
export TMPDIR=/tmp

if ! command -v yosys > /dev/null; then
  echo "FAIL: yosys not found"
  exit 1
fi

for lanes in ${LANES:-1 2 3}; do
  report=$build/cells_lanes$lanes.txt
  yosys -q -p "read_slang -G MAC_LANES=$lanes --top orxeq_fir \
      $root/rtl/orxeq_fir.sv $root/rtl/orxeq_fir_lane.sv $root/rtl/orxeq_fir_fifo.sv; \
    synth -flatten -top orxeq_fir; \
    tee -q -o $report stat" > "$build/cells_lanes$lanes.log" 2>&1
  cells=$(awk '$2 == "cells" { print $1; exit }' "$report")
  flops=$(awk '$2 ~ /DFF/ { sum += $1 } END { print sum }' "$report")
  echo "MAC_LANES $lanes: $cells cells, $flops flip-flops"
done
