source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/5_2_cts.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# TEST CONTROL NETS
# Scan stitching leaves scan_en and test_mode on their ports with every SE pin, and their
# case values in func hide them from repair. The values are lifted while they are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect

# GLOBAL ROUTE
# Signals stay on M2 to M7, since M8 and M9 carry the power grid
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/antenna.txt

# TIMING REPAIR
# Wires at global route cost slew and SS setup that the placement estimate did not show.
# The few SS hold misses are mended in the same pass. The FF hold margin for the routed
# clock wires is given at the clock tree stage, because hold repair of about 4,900
# endpoints with these parasitics had not ended after 25 minutes.
estimate_parasitics -global_routing
slack_table $reports/6_1_groute_before_[join $::flow_corners _].txt
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

require_legal_placement 6_1_groute

estimate_parasitics -global_routing
slack_table $reports/6_1_groute_slack_[join $::flow_corners _].txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
write_db $out/6_1_groute.odb
