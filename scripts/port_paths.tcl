source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
read_db $out/6_final.odb
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }
set ::clock_tree_built 1
read_constraints
read_spef $out/6_final.spef

# INPUT PORTS
# Worst setup path from each input to a register or macro pin, and the number of
# register and macro pins that the input reaches
set clocks [list clk_fast clk_cfg]
set file [open $::env(PORT_FILE) w]
puts $file [format "%-16s %9s %6s  %s" port "slack ps" loads "worst endpoint"]
set names {}
foreach object [all_inputs] { lappend names [get_full_name $object] }
foreach port [lsort -dictionary $names] {
  if {$port in $clocks} continue
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set loads [llength $paths]
  if {![llength $paths]} {
    puts $file [format "%-16s %9s %6d  %s" $port "untimed" $loads "-"]
    continue
  }
  set path [lindex $paths 0]
  puts $file [format "%-16s %9.1f %6d  %s" $port [sta::time_sta_ui [$path slack]] $loads [get_full_name [$path pin]]]
}
close $file
