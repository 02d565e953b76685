source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/6_2_route.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARASITICS
# M8 and M9 have no resistance in the platform, which the extraction would stop on
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
slack_table $reports/6_3_eco_before_[join $::flow_corners _].txt

# HOLD BUFFERS
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Every net of a new, moved or resized cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets touched"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# FILL
# Each threshold flavor has its own implant layer, so each needs fill of its own flavor
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect
sta::redirect_string_begin
check_placement -verbose
set placement [sta::redirect_string_end]
if {[regexp {violation|ERROR} $placement]} { puts $placement; error "illegal placement after the ECO" }

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_db $out/6_3_eco.odb
