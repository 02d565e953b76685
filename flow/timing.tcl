# LIBRARIES AND PARASITICS
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl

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
read_sdc $::env(SDC_FILE)

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean"
  }
}
check_constraints
