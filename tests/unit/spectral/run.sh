#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/spectral
out=$root/build/unit_spectral
mkdir -p "$out"

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

python3 "$here/gen_vectors.py" --out "$out/cases"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module tb_spectral -Mdir "$out/obj" -o tb_spectral \
  "$here/tb_spectral.sv" \
  "$root"/rtl/orxeq_spectral.sv "$root"/rtl/orxeq_butterfly.sv \
  "$root"/rtl/orxeq_spectral_mult.sv "$root"/rtl/orxeq_twiddle.sv \
  "$root"/rtl/orxeq_sram_128x64.sv "$root"/rtl/orxeq_sram_256x64.sv "$root"/rtl/orxeq_sram_256x32.sv \
  "$root"/tb/models/fakeram7_128x64.v "$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeram7_256x32.v \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: build"; exit 1; }

failed=0
count=0
while read -r name segments ref_late obs_late delay abort; do
  count=$((count + 1))
  log=$out/$name.log
  if timeout 300 "$out/obj/tb_spectral" +dir="$out/cases/$name" +segments="$segments" \
      +ref_late="$ref_late" +obs_late="$obs_late" +ack_delay="$delay" +abort="$abort" > "$log" 2>&1 \
      && grep -q "^PASS" "$log"; then
    echo "PASS $name: $(grep '^cycles' "$log")"
  else
    echo "FAIL $name"
    grep -m 10 "ERROR\|FAIL\|%Error" "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done < "$out/cases/cases.txt"

if [ "$count" -eq 0 ]; then
  echo "FAIL: no cases"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $count cases"
  exit 1
fi
echo "PASS: $count cases"
