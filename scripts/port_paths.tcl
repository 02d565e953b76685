source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "6_final"}]
read_db $out/$stage.odb
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }

# A placed stage is timed on the placement estimate with ideal clocks, a later one with the
# tree and the SPEF given, or the stage's own beside it
if {[string match 4_* $stage]} {
  read_constraints
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints
  read_spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "$out/$stage.spef"}]
}

# PORTS
# Worst setup path from each input to a register or macro pin and from a register to each
# output, and the number of register and macro pins on the input's paths
set clocks [list clk_fast clk_cfg]
set file [open $::env(PORT_FILE) w]
puts $file [format "%-16s %-6s %9s %6s  %s" port side "slack ps" loads "worst endpoint or startpoint"]
set names {}
foreach object [concat [all_inputs] [all_outputs]] { lappend names [get_full_name $object] }
foreach port [lsort -dictionary $names] {
  if {$port in $clocks} continue
  if {[get_property [get_ports $port] direction] eq "input"} {
    set side in
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
  } else {
    set side out
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
  }
  set loads [llength $paths]
  if {![llength $paths]} {
    puts $file [format "%-16s %-6s %9s %6d  %s" $port $side "untimed" $loads "-"]
    continue
  }
  set path [lindex $paths 0]
  if {$side eq "in"} {
    set other [get_full_name [$path pin]]
  } else {
    set other "-"
    foreach pin [[$path path] pins] {
      if {[string match */CLK [get_full_name $pin]]} { set other [get_full_name $pin] }
    }
  }
  puts $file [format "%-16s %-6s %9.1f %6d  %s" $port $side [sta::time_sta_ui [$path slack]] $loads $other]
}
close $file
