set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source $root/flow/platform.tcl

set route [expr {![info exists ::env(REHEARSAL_ROUTE)] || $::env(REHEARSAL_ROUTE) ne "0"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(REHEARSAL_ODB)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

proc tie_pin {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  error "[$inst getName] has no output"
}

proc pins_of {net} {
  lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

if {$route} {
  set_thread_count $threads
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
  set_macro_extension 2
  global_route -start_incremental
}

# REVISION 2
# Bit 4 goes from its TIEHI to its TIELO and bit 5 the other way. The tie that a bit leaves
# stays in place on no net, like the unread tie of every other bit.
set changed {}
foreach {bit from to} {4 hi lo 5 lo hi} {
  set gate [find_inst spare_rev_gate$bit]
  set old_tie [find_inst spare_rev_$from$bit]
  set new_tie [find_inst spare_rev_$to$bit]
  set net [[$gate findITerm A] getNet]
  if {$net eq "NULL" || [[tie_pin $old_tie] getNet] ne $net} {
    error "spare_rev_gate$bit/A is not on the output of [$old_tie getName]"
  }
  set spare_net [[tie_pin $new_tie] getNet]
  if {$spare_net ne "NULL"} {
    if {[llength [$spare_net getITerms]] > 1} { error "[$new_tie getName] drives [pins_of $spare_net]" }
    [tie_pin $new_tie] disconnect
    lappend changed $spare_net
  }
  [tie_pin $old_tie] disconnect
  [tie_pin $new_tie] connect $net
  lappend changed $net
  puts "rehearsal: bit $bit, [$net getName] now [pins_of $net]"
}

# ROUTING
if {$route} {
  set destroyed 0
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "rehearsal: [llength $changed] nets changed, $destroyed wires destroyed"
  global_route -end_incremental
  set start [clock seconds]
  detailed_route -output_drc [file rootname $::env(REHEARSAL_OUT)]_drc.rpt -verbose 1
  puts "rehearsal: detailed route [expr {[clock seconds] - $start}] s"
  foreach net $changed {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { error "[$net getName] has no wires after routing" }
  }
}

write_db $::env(REHEARSAL_OUT)
write_verilog -remove_cells {FILLER* DECAP*} [file rootname $::env(REHEARSAL_OUT)].v
