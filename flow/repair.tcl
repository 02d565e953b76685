source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set kind $::env(REPAIR_KIND)

read_db $out/$::env(REPAIR_IN).odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# REPAIR
# The platform's *xp* pattern bars the HB delay cells, which give hold the most delay for
# their area. Hold repair alone may use them. The margin is the hold that an endpoint
# loses at FF from this stage to the routed database, derived in the record of run route-5.
if {$kind eq "hold"} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
} else {
  # Hold buffers stay, so no buffer is removed here
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
require_legal_placement $::env(REPAIR_OUT)
estimate_parasitics -placement

slack_table $reports/$::env(REPAIR_OUT)_slack_[join $::flow_corners _].txt
report_design_area
write_db $out/$::env(REPAIR_OUT).odb
