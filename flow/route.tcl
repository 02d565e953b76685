source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/6_1_groute.odb
set block [ord::get_db_block]

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
sta::redirect_string_begin
check_placement -verbose
set placement [sta::redirect_string_end]
if {[regexp {violation|ERROR} $placement]} { puts $placement; error "illegal placement after fill" }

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
