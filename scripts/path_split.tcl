source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set stage $::env(SPLIT_STAGE)

read_db $out/$stage.odb
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARASITICS
# A routed stage is read with its extracted SPEF. The global route stage is routed again
# with its own settings, since its guides give no parasitics in a fresh session.
if {[info exists ::env(SPLIT_SPEF)]} {
  read_spef $::env(SPLIT_SPEF)
} else {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
  set_macro_extension 2
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

# SETUP PATHS
# Slack, data arrival, launch clock latency and capture clock delay of every endpoint
# within 60 ps
set file [open $::env(SPLIT_FILE) w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
  puts $file [format "%s %.2f %.2f %.2f %.2f %d" [get_full_name [$path pin]] \
    [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_arrival_time]] \
    [sta::time_sta_ui [$path source_clk_latency]] [sta::time_sta_ui [$path target_clk_delay]] \
    [llength [[$path path] pins]]]
}
close $file
