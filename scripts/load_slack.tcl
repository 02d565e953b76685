source $::env(FLOW_DIR)/platform.tcl

read_db $::env(SLACK_ODB)
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }
set ::clock_tree_built 1
read_constraints
read_spef $::env(SLACK_SPEF)

# ENDPOINTS
# Every timing endpoint in the fan-out of each net that the list moves a pin onto. The nets of
# the list are those of the changed database, so the start database is timed at the endpoints
# that a session on the changed one wrote (SLACK_ENDPOINTS).
proc endpoint_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|ASYNC|DHL|DLL)} [$master getName]]}
}

set endpoints {}
if {[info exists ::env(SLACK_ENDPOINTS)]} {
  set list [open $::env(SLACK_ENDPOINTS)]
  foreach line [split [string trim [read $list]] \n] {
    lassign [split $line " "] name net
    dict set endpoints $name $net
  }
  close $list
} else {
  set block [ord::get_db_block]
  set list [open $::env(SLACK_LIST)]
  set nets {}
  foreach line [split [read $list] \n] {
    if {[lindex $line 0] ne "move"} continue
    set to [lindex $line 3]
    if {[regexp {^net:(.+)$} $to -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      lappend nets $net
    } elseif {[regexp {^pin:(.+)/([^/]+)$} $to -> inst_name pin]} {
      set net [[[$block findInst $inst_name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "no net on $inst_name/$pin" }
      lappend nets $net
    }
  }
  close $list

  # The walk goes from each load to its cell's outputs, and stops at register, clock gate and
  # macro inputs and at output ports
  foreach start $nets {
    set name [$start getName]
    set queue [list $start]
    set seen [dict create $name 1]
    while {[llength $queue]} {
      set queue [lassign $queue db_net]
      foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set endpoints [$bterm getName] $name }
      }
      foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[endpoint_cell $inst]} {
          dict set endpoints [$inst getName]/[[$iterm getMTerm] getName] $name
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
}

# SLACK
# One line per endpoint, by its database name: its net, then the worst setup and hold slack in
# ps, a dash for none
proc worst {name side} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports $name] }
  set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return - }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set file [open $::env(SLACK_FILE) w]
foreach pin [lsort [dict keys $endpoints]] {
  puts $file "$pin [dict get $endpoints $pin] [worst $pin max] [worst $pin min]"
}
close $file
puts "[dict size $endpoints] endpoints written to $::env(SLACK_FILE)"
