#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${SCAN_WORK:-build/checks/scan}
database=${1:-${SCAN_ODB:-build/orxeq/5_1_scan.odb}}
chains=${SCAN_CHAINS:-build/orxeq/reports/scan_chains.txt}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "FAIL scan-shift: $*"
  exit 1
}

# INPUTS
for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain list $chains"

# NETLIST
cat > "$work/write_netlist.tcl" << EOF
read_db $database
write_verilog $work/netlist.v
EOF
timeout 300 openroad -threads 1 -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { tail -n 20 "$work/write_netlist.log"; fail "openroad could not write the netlist of $database"; }

# CELL MODELS
# read_liberty without -lib gives behavioural modules. It leaves the clock gates out,
# since their latch has no function, so scan_bench.py writes a model for them.
libraries=()
for tag in L R SL; do
  for file in AO_${tag}VT_SS_nldm_211120.lib.gz INVBUF_${tag}VT_SS_nldm_220122.lib.gz \
      OA_${tag}VT_SS_nldm_211120.lib.gz SIMPLE_${tag}VT_SS_nldm_211120.lib.gz SEQ_${tag}VT_SS_nldm_220123.lib; do
    [ -f "$lib_dir/asap7sc7p5t_$file" ] || fail "missing Liberty $lib_dir/asap7sc7p5t_$file"
    libraries+=("read_liberty -overwrite -ignore_miss_func -ignore_miss_data_latch $lib_dir/asap7sc7p5t_$file;")
  done
done
TMPDIR=/tmp timeout 300 yosys -q -l "$work/cells.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || { tail -n 20 "$work/cells.log"; fail "yosys could not read the Liberty files"; }

# TESTBENCH
python3 tests/scan/scan_bench.py prepare "$work" "$work/netlist.v" "$chains" "$work/cells.v" || exit 1

# SIMULATION
iverilog -o "$work/scan.vvp" -s scan_tb "$work/scan_tb.v" "$work/netlist.v" "$work/cells.v" \
  "$work/extra_cells.v" tb/models/*.v > "$work/compile.log" 2>&1 \
  || { grep -m 20 -i error "$work/compile.log"; fail "iverilog could not compile the netlist"; }
rm -f "$work/scan_out.txt"
simulation_start=$(date +%s)
timeout 900 vvp -n "$work/scan.vvp" > "$work/run.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || { tail -n 20 "$work/run.log"; fail "simulation exit $status"; }
echo "simulation $(( $(date +%s) - simulation_start )) s, whole run $(( $(date +%s) - start )) s"

# CHAINS
echo "database $database, chain list $chains"
python3 tests/scan/scan_bench.py compare "$work" "$chains"
