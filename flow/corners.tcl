# LIBRARIES AND PARASITICS
# The macros have only a typical view, and it serves at every corner. A session that judges
# hold or balances the divided clocks loads one corner (FLOW_CORNERS), because with several
# loaded the generated clocks take the slow latency up to their dividers at the fast corner too.
if {![info exists ::flow_corners]} {
  set ::flow_corners {slow fast}
  if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} { set ::flow_corners $::env(FLOW_CORNERS) }
}
set corner_libs_of [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
define_corners {*}$::flow_corners
foreach corner $::flow_corners {
  foreach lib [concat [dict get $corner_libs_of $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
source $platform/setRC.tcl
# The platform's clock wire is an average over the stack; the tree is routed on M4 and up
set_wire_rc -clock -layer M5

# CONSTRAINTS
# Every object query of the SDC must match something, so a stale name stops the flow
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_$command] eq ""} {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
}

# The functional constraints leave the scan ports open once the chains are stitched, so
# those endpoints alone are let through here. The shift constraints time them.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  # Spare flip-flops have their clock pin tied low until a fix connects them
  set spare_clocks [regexp -all -line {^\s+spare\.\S+/CLK\s*$} $text]
  set left {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(scan_out\[\d+\]|\S+/SI)\s*$} $line]} continue
    if {[regexp {unconstrained endpoints\.?$} $line]} continue
    if {[regexp {^\s+spare\.\S+/CLK\s*$} $line]} continue
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} continue
    if {[string trim $line] ne ""} { lappend left $line }
  }
  if {[llength $left]} {
    puts $text
    error "check_setup is not clean"
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  check_constraints
}

# SLACK TABLE
# Worst and total negative slack of setup and hold for each clock at each corner
proc slack_table {file} {
  set table [open $file w]
  puts $table [format "%-8s %-10s %10s %12s %8s %10s %12s %8s" corner clock \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner $::flow_corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $corner $name]
      foreach side {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -corner $corner -path_delay $side -to $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
          set slack [$path slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
        }
        if {$worst eq ""} {
          lappend row ">50" 0.0 0
        } else {
          lappend row [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $total]] $failing
        }
      }
      puts $table [format "%-8s %-10s %10s %12s %8s %10s %12s %8s" {*}$row]
    }
  }
  close $table
  puts [exec cat $file]
}
