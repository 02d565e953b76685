source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set stage $::env(SLACK_STAGE)
set side $::env(SLACK_SIDE)

read_db $out/$stage.odb
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARASITICS
# A routed stage is read with its extracted SPEF, an earlier one on the placement estimate
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
# One line for each endpoint within 100 ps: slack, then capture clock arrival, then pin
set file [open $::env(SLACK_FILE) w]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_full_name [$path pin]]
  puts $file [format "%.2f %s" [sta::time_sta_ui [$path slack]] $pin]
  incr count
}
close $file
puts "$count endpoints within 100 ps written to $::env(SLACK_FILE)"
