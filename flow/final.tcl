source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/$::env(ROUTED).odb
set block [ord::get_db_block]

# VIEWS
# The DEF is written ahead of extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* DECAP*} $out/6_final.v

# PICTURE
# Supply nets and the upper metals are hidden, so cells and macros stay visible
set options {}
foreach control {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $reports/route.png

# TIMING
# Each corner is judged in a session of its own; this one reads the extracted SPEF at SS
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# M8 and M9 have no resistance in the platform, which the extraction would stop on
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $::flow_corners { read_spef -corner $corner $out/6_final.spef }
slack_table $reports/6_final_slack_[join $::flow_corners _].txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
