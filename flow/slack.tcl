source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set stage $::env(SLACK_STAGE)

read_db $out/$stage.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARASITICS
# Routed stages read the extracted SPEF. The guides of global route give no parasitics in a
# fresh session, so earlier stages are judged on the placement estimate.
set spef $out/$stage.spef
if {[file exists $spef]} {
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}

slack_table $reports/${stage}_slack_[join $::flow_corners _].txt
report_worst_slack -max
report_worst_slack -min
