#!/usr/bin/env bash
# Unit tests of the solver: the FMA alone, then the whole unit against the reference model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_solver}
here=$root/tests/unit/solver

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rtl=(
  "$root/rtl/orxeq_solver.sv"
  "$root/rtl/orxeq_solver_pred.sv"
  "$root/rtl/orxeq_solver_sol.sv"
  "$root/rtl/orxeq_solver_lagconv.sv"
  "$root/rtl/orxeq_solver_seed.sv"
  "$root/rtl/orxeq_solver_round.sv"
  "$root/rtl/orxeq_fma.sv"
  "$root/rtl/orxeq_sram_128x64.sv"
)
models=("$root/tb/models/fakeram7_128x64.v")

mkdir -p "$build"
python3 "$here/fma_vectors.py" --out "$build/fma_vectors.txt" --seed "${SEED:-1}" --count "${FMA_COUNT:-40000}"
python3 "$here/solver_cases.py" --out "$build/solver_cases.txt" --seed "${SEED:-1}" --count "${CASES:-6}"

verilator --lint-only -Wall --top-module orxeq_solver "${rtl[@]}" "${models[@]}"

# Builds a testbench into $build/obj_NAME
build_bench() {
  local name=$1
  shift
  rm -rf "$build/obj_$name"
  verilator --binary --timing -j 2 -Wno-fatal --assert --x-assign unique --x-initial unique \
    --top-module "tb_orxeq_$name" -Mdir "$build/obj_$name" "$@" > "$build/build_$name.log" 2>&1 \
    || { cat "$build/build_$name.log"; echo "FAIL: build of tb_orxeq_$name"; exit 1; }
}

status=0

echo "=== FMA"
build_bench fma "$root/rtl/orxeq_fma.sv" "$here/tb_orxeq_fma.sv"
log=$build/sim_fma.log
if timeout 300 "$build/obj_fma/Vtb_orxeq_fma" +vectors="$build/fma_vectors.txt" > "$log" 2>&1 \
   && grep -q "^PASS" "$log"; then
  grep "^PASS" "$log"
else
  tail -25 "$log"
  echo "FAIL: FMA"
  status=1
fi

echo "=== solver"
build_bench solver "${rtl[@]}" "${models[@]}" "$here/tb_orxeq_solver.sv"
log=$build/sim_solver.log
if timeout 600 "$build/obj_solver/Vtb_orxeq_solver" +cases="$build/solver_cases.txt" \
     +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 > "$log" 2>&1 \
   && grep -q "^PASS" "$log"; then
  grep -E "^(case|PASS)" "$log"
else
  tail -25 "$log"
  echo "FAIL: solver"
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS: solver unit tests"
