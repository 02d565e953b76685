source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set result $::env(ECO_OUT)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ECO LIST
proc find_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} { error "$name is not INSTANCE/PIN" }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the start database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin ($name)" }
  return $iterm
}

# A pin reference without a net gets a new one, named by the list's order
proc net_of {reference} {
  global new_nets
  if {$reference eq "open"} { return "" }
  if {[regexp {^net:(.+)$} $reference -> name]} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name in the start database" }
    return $net
  }
  if {[regexp {^pin:(.+)$} $reference -> name]} {
    set iterm [find_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] eco2_net_$new_nets]
      incr new_nets
      $iterm connect $net
    }
    return $net
  }
  error "$reference is not net:NAME, pin:INSTANCE/PIN or open"
}

proc net_name {net} { expr {$net eq "" ? "open" : [$net getName]} }

set new_nets 0
set moves {}
set list [open $::env(ECO_LIST)]
set number 0
foreach line [split [read $list] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4 || [lindex $line 0] ne "move"} { error "line $number of the list is not 'move PIN FROM TO': $line" }
  lappend moves [lrange $line 1 3]
}
close $list
if {![llength $moves]} { error "the list $::env(ECO_LIST) has no move" }

# The incremental global route sees every connection that the list changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -start_incremental

# MOVES
set changed {}
foreach move $moves {
  lassign $move pin from to
  set iterm [find_iterm $pin]
  set from_net [net_of $from]
  set to_net [net_of $to]
  set now [$iterm getNet]
  if {$now eq "NULL"} { set now "" }
  if {[net_name $now] ne [net_name $from_net]} {
    error "$pin is on [net_name $now], not on [net_name $from_net] as the list says"
  }
  if {$now ne ""} { $iterm disconnect }
  if {$to_net ne ""} { $iterm connect $to_net }
  foreach net [list $from_net $to_net] {
    if {$net ne ""} { lappend changed [$net getName] }
  }
  puts "metal eco: $pin from [net_name $from_net] to [net_name $to_net]"
}
set changed [lsort -unique $changed]

# A net that the moves leave without any pin is removed
set removed 0
foreach name $changed {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    incr removed
  }
}
set changed [lmap name $changed { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]

if {[llength [$block getInsts]] != $cells_before} { error "the list changed the number of cells" }

# WIRES OF THE CHANGED NETS
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal eco: [llength $moves] moves, [llength $changed] nets changed, $destroyed wires destroyed, $new_nets nets made, $removed removed"
global_route -end_incremental -congestion_report_file $out/reports/${result}_congestion.rpt

set file [open $out/$result.nets w]
puts $file [join $changed \n]
close $file
write_db $out/$result.odb
write_verilog -remove_cells {FILLER* DECAP*} $out/$result.v
