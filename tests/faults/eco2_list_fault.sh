#!/bin/bash
# Deliberate fault: revision 2's ECO list without the moves of the pins that match $1, applied
# by the flow's own script to release 1.4's database in place of the level's final one
set -eu
pattern=${1:?the pins whose moves are left out}
out=build/orxeq_eco2
mkdir -p "$out/reports"
grep -v -- "^move $pattern" eco/orxeq_eco2.list > "$out/fault.list"
left=$(( $(grep -c '^move' eco/orxeq_eco2.list) - $(grep -c '^move' "$out/fault.list") ))
[ "$left" -gt 0 ] || { echo "no move of $pattern in the list"; exit 1; }
echo "fault: $left moves of $pattern left out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow OUT_DIR=$out ECO_START=build/orxeq_spare/6_final.odb \
  ECO_LIST=$out/fault.list ECO_OUT=6_final openroad -threads 4 -no_splash -exit flow/metal_eco.tcl
