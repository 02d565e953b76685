# Functional ECO on the routed database: the patched cones come in, the dead cones go out,
# and only the new cells are placed. Repair and routing follow in the ECO sessions of eco.tcl.
source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set result $::env(ECO_OUT)

read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_PATCH)
if {![info exists eco_prefix]} { set eco_prefix eco1_ }

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "no instance $name in the start database" }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Pins, masters and places of a net, to find the nets whose wires must go
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
  return [lsort $items]
}

# START STATE
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
}

# Fill gives way to the new cells. The shift session fills again, and the filler names
# follow row and site, so that unchanged gaps get back the same cells.
global_route -start_incremental
remove_fillers
set decaps {}
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} { lappend decaps $inst }
}
foreach inst $decaps { odb::dbInst_destroy $inst }

# BOUNDARY NETS
# A cone reads a register output, a macro output or an input port. An input port is read
# behind its port buffer.
proc boundary_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    pin {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net at $reference" }
      return [$iterm getNet]
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $reference 1]] }
      return $net
    }
    const {
      set cell [expr {[lindex $reference 1] ? $::tie_high : $::tie_low}]
      set name ${::eco_prefix}tie_[lindex $reference 1]
      set net [$block findNet $name]
      if {$net ne "NULL"} { return $net }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] $name]
      set net [odb::dbNet_create $block $name]
      [$inst findITerm [lindex $cell 1]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# NEW CELLS
# Where the new cones read a start net more than once, they read it through a buffer of
# their own beside its driver, so that the start net gains one pin and a short stub, and
# its own paths keep their timing. With ECO_BUFFER_ALL every start net that they read gets
# such a buffer, so that the repair after routing can reach each of their long wires.
set db [ord::get_db]
set new_cells {}
set boundary_buffers [dict create]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set new_loads [dict create]
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[lindex $reference 0] in {pin port}} { dict incr new_loads $reference }
  }
}
proc buffered_net {reference} {
  global block boundary_buffers buffer_master new_cells new_loads eco_prefix
  set net [boundary_net $reference]
  if {[lindex $reference 0] in {new const}} { return $net }
  if {[dict get $new_loads $reference] < 2 && ![info exists ::env(ECO_BUFFER_ALL)]} { return $net }
  set name [$net getName]
  if {![dict exists $boundary_buffers $name]} {
    set index [dict size $boundary_buffers]
    set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}buffer_$index]
    set output [odb::dbNet_create $block ${eco_prefix}buffer_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
      set place [$driver getLocation]
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set place [list [$box xMin] [$box yMin]]
    }
    lappend new_cells $buffer
    dict set boundary_buffers $name [list $output $place]
  }
  return [lindex [dict get $boundary_buffers $name] 0]
}

# SPARE CLUSTERS
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  source $::env(FLOW_DIR)/spare_place.tcl
  puts "eco function: [place_spare_cells $::env(ECO_SPARES)] spare cells placed"
}

set near_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name connections near
  if {$near ne ""} { dict set near_cells $name $near }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [buffered_net $reference]
  }
  lappend new_cells $inst
}
puts "eco function: [dict size $boundary_buffers] start nets read through buffers"

# ENDPOINTS
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin reference
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [boundary_net $reference]
  lappend old_nets $old
  puts "eco function: $inst_name/$pin moves from [$old getName] to [[$iterm getNet] getName]"
}

# DEAD CELLS
# A logic cell whose outputs drive nothing is removed, and then the cells behind it
set removed_list [open $out/${result}_removed.txt w]
set removed 0
# Nets go by name, since cones that share logic list a net more than once and a destroyed
# net's handle is stale
set work {}
foreach net $old_nets { lappend work [$net getName] }
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [load_count $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  puts $removed_list "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend work {*}$inputs
}
close $removed_list
puts "eco function: [llength $new_cells] cells added, $removed cells removed"

# PLACEMENT
# A boundary buffer stands at its driver. Each other new cell is moved, pass by pass, to the
# mean place of the placed cells on its nets, and is then legalized with every other cell
# locked.
set places [dict create]
set fixed [dict create]
foreach inst $new_cells {
  if {[string match ${eco_prefix}buffer_* [$inst getName]]} {
    set net_name [[[$inst findITerm A] getNet] getName]
    dict set places [$inst getName] [lindex [dict get $boundary_buffers $net_name] 1]
    dict set fixed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $fixed [$inst getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [[$other getInst] getName]
        if {$peer eq [$inst getName]} continue
        if {[dict exists $places $peer]} {
          lassign [dict get $places $peer] px py
        } elseif {![string match ${eco_prefix}* $peer]} {
          lassign [[$other getInst] getLocation] px py
        } else continue
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
# A cell on no net, a revision bit's unread tie, goes beside the cell that it serves
dict for {name near} $near_cells {
  if {![dict exists $places $near]} { error "no place for $near" }
  dict set places $name [dict get $places $near]
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} { error "no place for [$inst getName]" }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
require_legal_placement $result

set displacement 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set displacement [expr {max($displacement, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts "eco function: largest legalization move [expr {$displacement / 1000.0}] um"

# WIRES
# Every net whose pins changed loses its wires, and the incremental global route gives it
# new guides
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -end_incremental -congestion_report_file $reports/${result}_congestion.rpt
puts "eco function: [llength $touched] nets touched"

set list [open $out/$result.nets w]
puts $list [join [lsort $touched] \n]
close $list

# The ECO sessions repair only what this one added or rewired
set list [open $out/${result}_start_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]]} { puts $list [$inst getName] }
}
close $list

write_db $out/$result.odb
