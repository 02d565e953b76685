source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/6_1_groute.odb
set block [ord::get_db_block]

# FILL
# Fill goes in ahead of the router, so that its wires keep their spacing to the decap cells
# Each threshold flavor has its own implant layer, so each needs fill of its own flavor
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect
require_legal_placement 6_2_route

# DETAILED ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_db $out/6_2_route.odb

# ROUTING LAYERS
# No signal wire of the DEF lies above M7. Pin access may touch M1.
write_def $out/6_2_route.def
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set forbidden {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top} { lappend forbidden [$layer getName] }
}
set def [open $out/6_2_route.def]
set section ""
set stray {}
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS) } $line -> section]} continue
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} { set section ""; continue }
  if {$section ne "NETS"} continue
  if {[regexp {^\s*- (\S+)} $line -> net]} continue
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
    if {$layer in $forbidden} { dict lappend stray $layer $net }
  }
}
close $def
if {[dict size $stray]} {
  dict for {layer nets} $stray { puts "$layer: [llength $nets] nets, [lrange [lsort -unique $nets] 0 9]" }
  error "signal wires above $max_routing_layer"
}
puts "routing layers: no signal wire above $max_routing_layer"
