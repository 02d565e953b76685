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

# PORT REGISTERS
# Where a level sets PORT_REGISTERS (port patterns), each register that such an input reaches,
# or that drives such an output, starts at the nearest free point of the core to its pin and
# stays there through global placement; detailed placement then only legalizes it. Every
# stream input must reach exactly one register.
set port_registers {}
if {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
  set report [open $reports/port_registers.txt w]
  foreach pattern $::env(PORT_REGISTERS) {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      # Registers through at most three gates, forward from an input and back from an output
      set bterm [$block findBTerm $name]
      set nets [list [$bterm getNet]]
      set registers {}
      for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach term [$net getITerms] {
            if {[$term isInputSignal] != ([$bterm getIoType] eq "INPUT")} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
              if {[$inst getName] ni $registers} { lappend registers [$inst getName] }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
              if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
        set nets $next
      }
      if {[string match {[ro]*_t*} $name] && [llength $registers] != 1} {
        error "stream input $name reaches [llength $registers] registers: $registers"
      }
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach register $registers {
        set inst [$block findInst $register]
        set width [[$inst getMaster] getWidth]
        set x [expr {max([$core xMin] + $dbu, min([$core xMax] - $dbu - $width, $pin_x))}]
        # Nearest row, then rows further up and down, to the first point clear of macros
        set found 0
        for {set step 0} {$step < 400 && !$found} {incr step} {
          foreach sign {1 -1} {
            set y [expr {$pin_y + $sign * $step * $row_height}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            if {$y < [$core yMin] || $y + $row_height > [$core yMax]} continue
            set clear 1
            foreach obstacle $obstacles {
              if {$x + $width > [$obstacle xMin] && $x < [$obstacle xMax] \
                && $y + $row_height > [$obstacle yMin] && $y < [$obstacle yMax]} { set clear 0; break }
            }
            if {$clear} { set found 1; break }
          }
        }
        if {!$found} { error "no free point near the pin of $name for $register" }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$register ni $port_registers} { lappend port_registers $register }
        puts $report [format "%-16s %-48s start %8.3f %8.3f" $name $register [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  close $report
  puts "[llength $port_registers] port registers placed at their pins"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
foreach register $port_registers { [$block findInst $register] setPlacementStatus PLACED }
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
if {[llength $port_registers]} {
  set report [open $reports/port_registers.txt a]
  foreach register $port_registers {
    lassign [[$block findInst $register] getLocation] x y
    puts $report [format "%-65s placed %8.3f %8.3f" $register [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $report
}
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
