source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/5_2_cts.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# GLOBAL ROUTE
# Signals stay on M2 to M7, since M8 and M9 carry the power grid
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/antenna.txt

# TIMING
estimate_parasitics -global_routing
slack_table $reports/groute_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt

write_db $out/6_1_groute.odb
