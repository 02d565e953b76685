#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${REHEARSAL_WORK:?REHEARSAL_WORK must name a scratch folder}
work=$(mkdir -p "$work" && cd "$work" && pwd)
spare_build=${SPARE_BUILD:-build/orxeq_spare}
threads=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FAIL revision-metal: $*"
  exit 1
}

elapsed() {
  echo "$1: $(( $(date +%s) - $2 )) s"
}

for file in "$spare_build/6_final.odb" "$spare_build/1_synth.v" "$spare_build/src/design.json" \
    "$spare_build/rtl_files.txt"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work/rev2"

# METAL CHANGE
start=$(date +%s)
cp "$spare_build/6_final.odb" "$work/rev2/start.odb"
REHEARSAL_ODB=$work/rev2/start.odb REHEARSAL_OUT=$work/rev2/6_final.odb THREADS=$threads \
  openroad -threads "$threads" -no_splash -exit tests/rehearsal/revision_metal.tcl > "$work/rev2/metal.log" 2>&1 \
  || { tail -n 20 "$work/rev2/metal.log"; fail "the metal change did not complete"; }
grep '^rehearsal:' "$work/rev2/metal.log"
elapsed "metal change" "$start"

# REVISION 2 SOURCES
# The revision's bits select each buffer's tie, so the constant is the only edit
rm -rf "$work/rev2/src"
cp -r "$spare_build/src" "$work/rev2/src"
regs=$work/rev2/src/rtl/orxeq_regs.sv
sed -i "s/^\(\s*localparam logic \[3:0\]\s*REVISION = \)4'd1;/\14'd2;/" "$regs"
grep -q "REVISION = 4'd2;" "$regs" || fail "no REVISION = 4'd1 in $regs"
sed "s#^$spare_build/src/#$work/rev2/src/#" "$spare_build/rtl_files.txt" > "$work/rev2/rtl_files.txt"
sed -i "s#\"$spare_build/src/#\"$work/rev2/src/#" "$work/rev2/src/design.json"
if grep -q "$spare_build/src/" "$work/rev2/rtl_files.txt" "$work/rev2/src/design.json"; then
  fail "a path of the copy still points at $spare_build/src"
fi

# SYNTHESIS
start=$(date +%s)
mkdir -p "$work/rev2/synth"
TMPDIR=/tmp FLOW_DIR=flow OUT_DIR=$work/rev2/synth RTL_FILES=$work/rev2/rtl_files.txt SDC_FILE=constraints/func.sdc \
  CLOCK_PERIOD_PS=888.889 yosys -c flow/synth.tcl > "$work/rev2/synth.log" 2>&1 \
  || { tail -n 20 "$work/rev2/synth.log"; fail "synthesis of revision 2 failed"; }
elapsed "synthesis" "$start"
cp "$spare_build/1_synth.v" "$work/rev2/revision1_synth.v"

# CONFIGURATIONS
# The same database is compared once with revision 2's netlist and once with revision 1's
configure() {
  cat > "$1" << EOF
include = ["signoff/orxeq.limits.toml", "signoff/orxeq.block.toml"]
design = "$work/rev2/src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$2"
odb = "$work/rev2/6_final.odb"

[frozen]
start = "$spare_build/6_final.odb"
keep = ["base_layers"]
EOF
}
configure "$work/rehearsal_rev2.toml" "$work/rev2/synth/1_synth.v"
configure "$work/rehearsal_rev1.toml" "$work/rev2/revision1_synth.v"

# SIGN-OFF
# Revision 2's netlist must match the changed metal, and revision 1's must not
for revision in 2 1; do
  start=$(date +%s)
  signoff run "$work/rehearsal_rev$revision.toml" --only frozen,equiv --out "$work/signoff_rev$revision" \
    > "$work/signoff_rev$revision.log" 2>&1
  echo "revision $revision's netlist:"
  grep -E '^(PASS|FAIL)|^\s+fail|^SIGNOFF' "$work/signoff_rev$revision.log" | cut -c 1-200
  elapsed "sign-off with revision $revision's netlist" "$start"
done

grep -q '^PASS  frozen' "$work/signoff_rev2.log" || fail "frozen does not pass with revision 2's netlist"
grep -q '^PASS  equiv' "$work/signoff_rev2.log" || fail "equiv does not pass with revision 2's netlist"
grep -q '^FAIL  equiv' "$work/signoff_rev1.log" || fail "equiv does not fail with revision 1's netlist"
echo "PASS revision-metal: frozen and equiv pass on revision 2, equiv fails on revision 1"
