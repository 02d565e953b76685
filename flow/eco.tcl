# ECO on the routed database: slew and capacitance repair, then hold repair with
# ECO_HOLD_MARGIN ps, with the slow and fast corners loaded (FLOW_CORNERS="slow fast").
# The repaired block is routed again from its placement, so a round costs about as much as
# the global and detailed route stages. A database with nothing to repair is passed on unchanged.
source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set in $::env(ECO_IN)
set result $::env(ECO_OUT)

read_db $out/$in.odb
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
proc load_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}
load_parasitics $out/${result}_before.spef
set tag [join $::flow_corners _]
slack_table $reports/${result}_before_$tag.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${result}_electrical_before.txt

proc hold_misses {} {
  set worst [sta::worst_slack_cmd min]
  return [expr {$worst < 0}]
}
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp {VIOLATED} $text]
}

if {![electrical_misses] && ![hold_misses]} {
  puts "eco: nothing to repair at $tag, database written unchanged"
  write_db $out/$result.odb
  exit
}

# REPAIR
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $dont_use
detailed_placement
set changed 0
dict for {name was} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $was} { incr changed }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $changed moved, resized or removed"

# GLOBAL ROUTE
# The router takes the wires it finds as obstacles and still routes every net that has a
# guide, so rerouting only the touched nets left 1.9 million markers after its first pass
# (run eco-1). Every signal wire is cleared and the block is routed again from a fresh
# global route with the settings of the global route stage.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $reports/${result}_congestion.rpt

# FILL
# Each threshold flavor has its own implant layer, so each needs fill of its own flavor
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect
require_legal_placement ${result}

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
write_db $out/$result.odb

# TIMING AFTER THE ROUND
load_parasitics $out/${result}_after.spef
slack_table $reports/${result}_after_$tag.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${result}_electrical_after.txt
