set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source $root/flow/platform.tcl

set enable_mode $::env(REHEARSAL_SE)
if {$enable_mode ni {scan tied}} { error "REHEARSAL_SE is $enable_mode, not scan or tied" }
set route [expr {![info exists ::env(REHEARSAL_ROUTE)] || $::env(REHEARSAL_ROUTE) ne "0"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(REHEARSAL_ODB)
set block [ord::get_db_block]

# CHAIN LIST
set header {}
set chains [dict create]
set file [open $::env(CHAIN_LIST)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) domain (\S+) length (\d+) parity (even|odd)$} $line -> index domain length parity]} {
    dict set chains $index [dict create domain $domain flops {}]
  } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
    dict with chains $index { lappend flops $name }
  } elseif {[string trim $line] ne ""} {
    error "unreadable line in the chain list: $line"
  }
}
close $file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# SPARE AND CHAIN FLOP
# The free spare flip-flop closest to a chain flop that has a successor in its chain
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare.c*.u_flop_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [string match *.tie_lo [$clock_net getName]]} { lappend spares $inst }
}
if {![llength $spares]} { error "no free spare flip-flop in the database" }
set candidates {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    lappend candidates [list $index $position [center [find_inst [lindex $flops $position]]]]
  }
}
set best ""
foreach spare $spares {
  set place [center $spare]
  foreach candidate $candidates {
    set gap [distance $place [lindex $candidate 2]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $spare {*}[lrange $candidate 0 1]] }
  }
}
lassign $best gap spare chain_index position
set spare_name [$spare getName]
set flops [dict get $chains $chain_index flops]
set domain [dict get $chains $chain_index domain]
set previous [find_inst [lindex $flops $position]]
set next [find_inst [lindex $flops [expr {$position + 1}]]]
puts "rehearsal: $spare_name joins chain $chain_index ($domain) after position $position,\
  [lindex $flops $position], [format %.2f [expr {$gap / 1000.0}]] um away"

# SCAN ENABLE
# The previous flop's SE net is a leaf of the scan_en tree, which is checked through its buffers
set enable_net [[$previous findITerm SE] getNet]
set net $enable_net
while {![llength [$net getBTerms]]} {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "[$enable_net getName] does not come from scan_en through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "scan_en"} { error "[$enable_net getName] is not on scan_en" }

# CLOCK LEAF
# A leaf qualifies if it drives flip-flop CLK pins and reaches the root of the chain's domain
# through buffers and an even number of inverters only. Any other cell on the way, a
# functional clock gate in particular, rules it out. The leaf with the flip-flop clock pin
# nearest to the spare is taken, since the new wire runs to the closest point of its tree.
set roots [dict create clk_fast clk_fast clk_div2 u_clkrst.u_gate_div2.u_icg/GCLK \
  clk_div4 u_clkrst.u_gate_div4.u_icg/GCLK clk_cfg u_clkrst.u_mux_cfg.u_mux/Y]
set domain_root [dict get $roots $domain]

proc ungated_origin {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inversions] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {$pin in [dict values $::roots]} { return [list $pin $inversions] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    if {[string match INV* $master]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set clock_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare.* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { dict lappend clock_sinks [$net getName] [center $inst] }
}
set spare_place [center $spare]
set leaf ""
set leaf_count 0
dict for {name places} $clock_sinks {
  set origin [ungated_origin [$block findNet $name]]
  if {[lindex $origin 0] ne $domain_root || [lindex $origin 1] % 2} continue
  incr leaf_count
  foreach place $places {
    set gap [distance $spare_place $place]
    if {$leaf eq "" || $gap < [lindex $leaf 1]} { set leaf [list $name $gap] }
  }
}
if {$leaf eq ""} { error "no ungated leaf of $domain" }
set clock_net [$block findNet [lindex $leaf 0]]
puts "rehearsal: clock leaf [$clock_net getName], driven by\
  [[[driver_of $clock_net] getInst] getName], nearest sink [format %.2f [expr {[lindex $leaf 1] / 1000.0}]] um,\
  of $leaf_count ungated leaves of $domain"

# ROUTING SETUP
# The clock nets are known from the constraints, so the leaf keeps the clock layers
if {$route} {
  set ::env(FLOW_CORNERS) slow
  source $root/flow/corners.tcl
  read_sdc $root/constraints/func.sdc
  set_thread_count $threads
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
  set_macro_extension 2
  global_route -start_incremental
}

# REWIRING
set tie_net [[$spare findITerm CLK] getNet]
set scan_input_net [[$next findITerm SI] getNet]
set changed [list $tie_net $scan_input_net $clock_net]

set pin [$spare findITerm CLK]
$pin disconnect
$pin connect $clock_net

if {$enable_mode eq "scan"} {
  set pin [$spare findITerm SE]
  $pin disconnect
  $pin connect $enable_net
  lappend changed $enable_net
}

set pin [$spare findITerm SI]
$pin disconnect
$pin connect $scan_input_net

if {[[$spare findITerm QN] getNet] ne "NULL"} { error "$spare_name/QN is already connected" }
set scan_output_net [odb::dbNet_create $block ${spare_name}_qn]
[$spare findITerm QN] connect $scan_output_net
set pin [$next findITerm SI]
$pin disconnect
$pin connect $scan_output_net
lappend changed $scan_output_net

foreach net $changed {
  set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  if {[llength $terms] > 6} { set terms [concat [lrange $terms 0 5] ...] }
  puts "rehearsal: [$net getName], [llength [$net getITerms]] pins: $terms"
}
puts "rehearsal: SE of $spare_name on [[[$spare findITerm SE] getNet] getName], D on [[[$spare findITerm D] getNet] getName]"

# NEW CHAIN LIST
set flops [linsert $flops [expr {$position + 1}] $spare_name]
dict set chains $chain_index flops $flops
set file [open $::env(CHAIN_OUT) w]
puts $file "# $spare_name joins chain $chain_index after [lindex $flops $position] in $::env(REHEARSAL_ODB)"
puts $file [join [lrange $header 1 end] \n]
dict for {index chain} $chains {
  set length [llength [dict get $chain flops]]
  puts $file "chain $index domain [dict get $chain domain] length $length parity [expr {$length % 2 ? "odd" : "even"}]"
  set number 0
  foreach name [dict get $chain flops] {
    puts $file "  $number $name"
    incr number
  }
}
close $file

# ROUTING
# Only the changed nets lose their wires, and the detailed router keeps every routed net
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
    if {[$net getWire] eq "NULL"} { error "[$net getName] has no wires after routing" }
  }
}

write_db $::env(REHEARSAL_OUT)
