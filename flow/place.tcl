source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/3_pdn.odb
set block [ord::get_db_block]

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_replace.tcl
global_connect

source $::env(FLOW_DIR)/timing.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  write_db $out/4_place_global.odb
  exit
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
require_legal_placement 4_place
estimate_parasitics -placement

# REPORTS
set summary [open $reports/place_summary.txt w]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "standard cells (taps aside)  %d" $cells]
puts $summary [format "standard cell area           %.1f um2" $area]
puts $summary ""
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  if {$worst eq ""} continue
  puts $summary [format "%-10s %10.1f %12.1f %10d" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  report_checks -path_delay max -to $clock -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/place_paths_$name.txt
}
close $summary
report_design_area
puts [exec cat $reports/place_summary.txt]

write_db $out/4_place.odb

save_image -resolution 0.1 $reports/place.png
