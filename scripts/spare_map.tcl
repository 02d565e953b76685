set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(MAP_ODB)] ? $::env(MAP_ODB) : "$root/build/orxeq_spare/6_final.odb"}]
set map_file [expr {[info exists ::env(MAP_FILE)] ? $::env(MAP_FILE) : "$root/views/orxeq_spare/spare_map.txt"}]
set cluster_list [expr {[info exists ::env(MAP_CLUSTERS)] ? $::env(MAP_CLUSTERS) : "$root/spare/clusters.txt"}]
set sdc_file [expr {[info exists ::env(MAP_SDC)] ? $::env(MAP_SDC) : "$root/constraints/func.sdc"}]
set clock_names {clk_fast clk_div2 clk_div4 clk_cfg}

foreach file [list $database $cluster_list $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL spare map: no file $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# CLUSTER LIST
set clusters {}
set file [open $cluster_list]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(grid|added)\s+(\d+)$} [string trim $line] -> name x y kind rows]} {
    puts "FAIL spare map: $cluster_list has no cluster in the line: $line"
    exit 1
  }
  lappend clusters [list $name $x $y]
}
close $file

# USED SPARES
# A spare named on a move line of a revision's ECO list, as the moved pin's instance or in a
# pin: reference, is marked with that revision. A cluster tie is marked only when a pin from
# outside its cluster moves onto it. Lists are given oldest first, and a spare keeps the
# first revision that used it.
set eco_lists [expr {[info exists ::env(MAP_ECO_LIST)] ? $::env(MAP_ECO_LIST) : ""}]
set revisions [expr {[info exists ::env(MAP_REVISION)] ? $::env(MAP_REVISION) : ""}]
if {[llength $eco_lists] != [llength $revisions]} {
  puts "FAIL spare map: MAP_ECO_LIST names [llength $eco_lists] lists, MAP_REVISION [llength $revisions] revisions"
  exit 1
}
set used [dict create]
foreach eco_list $eco_lists revision $revisions {
  if {![file exists $eco_list]} {
    puts "FAIL spare map: no file $eco_list"
    exit 1
  }
  set file [open $eco_list]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^move\s+(\S+)/[^/\s]+\s+(\S+)\s+(\S+)$} [string trim $line] -> moved from to]} {
      puts "FAIL spare map: $eco_list has no move in the line: $line"
      exit 1
    }
    set names [list $moved]
    foreach reference [list $from $to] {
      if {[regexp {^pin:(\S+)/[^/]+$} $reference -> name]} { lappend names $name }
    }
    set tie ""
    if {[regexp {^net:spare\.(c\d+)\.tie_(hi|lo)$} $to -> cluster kind]} { set tie spare.$cluster.u_tie_$kind }
    if {[regexp {^pin:(spare\.c\d+\.u_tie_(hi|lo))/} $to -> name]} { set tie $name }
    foreach name $names {
      if {[string match spare.* $name] && ![regexp {^spare\.c\d+\.u_tie_(hi|lo)$} $name] && ![dict exists $used $name]} {
        dict set used $name $revision
      }
    }
    if {$tie ne "" && ![string match [join [lrange [split $tie .] 0 1] .].* $moved] && ![dict exists $used $tie]} {
      dict set used $tie $revision
    }
  }
  close $file
}

# CLOCK SOURCES
# A clock's tree starts at the net of the port or pin where the functional constraints create
# it. For clk_div2 and clk_div4 that is the GCLK output of the divider's clock gate in u_clkrst.
set file [open $sdc_file]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
set sources [dict create]
set disabled [dict create]
foreach line [split $constraints \n] {
  if {[regexp {create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $line -> clock port]} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} { dict set sources $clock [$bterm getNet] }
  } elseif {[regexp {create_generated_clock\s.*-name\s+(\S+)\s.*\[get_pins\s+(\S+)/(\S+)\]\s*$} $line -> clock inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { dict set sources $clock [[$inst findITerm $pin] getNet] }
  } elseif {[regexp {set_disable_timing\s+-from\s+(\S+)\s+-to\s+(\S+)\s+\[get_cells\s+(\S+)\]} $line -> from to inst_name]} {
    dict lappend disabled $inst_name $from
  }
}
foreach clock $clock_names {
  if {![dict exists $sources $clock] || [dict get $sources $clock] eq "NULL"} {
    puts "FAIL spare map: no source net of $clock from $sdc_file"
    exit 1
  }
}

# UNGATED LEAF NETS
# From its source net a clock is followed through every combinational cell on its path, the
# buffers and inverters of the tree and the clk_cfg multiplexer, except over an arc that the
# functional constraints disable. That stops clk_fast at the multiplexer's B1 input, where test
# mode alone lets it through, and passes clk_cfg from A1. Any clock gate ends the walk, since a
# flip-flop behind it sees a gated clock, and the dividers' gates start clk_div2 and clk_div4
# as trees of their own. A leaf net is a net of the walk that drives flip-flop CLK pins.
proc is_gate {master} { return [string match ICG* [$master getName]] }
proc is_flop {master} { return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] }

set leaves [dict create]
foreach clock $clock_names {
  set work [list [dict get $sources $clock]]
  set seen [dict create]
  dict set leaves $clock {}
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [is_gate $master]} continue
      if {[is_flop $master]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks $iterm }
        continue
      }
      if {[dict exists $disabled [$inst getName]] && $pin in [dict get $disabled [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
    if {[llength $sinks]} {
      set places {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || $iterm in $sinks} { lappend places [pin_place $iterm] }
      }
      dict lappend leaves $clock [list [$net getName] $places]
    }
  }
  if {![llength [dict get $leaves $clock]]} {
    puts "FAIL spare map: $clock reaches no ungated flip-flop"
    exit 1
  }
  puts "spare map: $clock has [llength [dict get $leaves $clock]] ungated leaf nets"
}

# MAP
set cells {u_inv_a u_inv_b u_buf u_inv_strong u_hold u_nand_a u_nand_b u_nor_a u_nor_b u_and u_or
  u_aoi21 u_oai21 u_aoi22 u_xor u_xnor u_mux u_mux_inv u_flop_a u_flop_b u_tie_hi u_tie_lo}
file mkdir [file dirname $map_file]
set out [open $map_file w]
puts $out "# Generated by scripts/spare_map.tcl from the final database [file tail [file dirname $database]]/[file tail $database]"
puts $out "# Places are in um. A cell's x and y are its origin (lower left corner), and the box is the"
puts $out "# cluster's cells' bounding box as x0 y0 x1 y1. For each clock the nearest ungated leaf net is"
puts $out "# named with its distance, Manhattan, from the nearer of the two spare flip-flops' CLK pins to"
puts $out "# the nearest pin of that net (its driver or a flip-flop CLK pin). An ungated leaf net drives"
puts $out "# flip-flop CLK pins and reaches its clock's source through no clock gate other than the"
puts $out "# divider that makes clk_div2 or clk_div4. In shift mode clk_scan runs on clk_fast's tree, so"
puts $out "# the clk_fast leaf also serves clk_scan."
if {[llength $eco_lists]} {
  puts $out "# A cell that a metal-only revision uses is marked with that revision, as read from the ECO"
  puts $out "# list [join [lmap eco_list $eco_lists { file tail $eco_list }] {, }]."
}
set missing 0
set marked [dict create]
foreach cluster $clusters {
  lassign $cluster name node_x node_y
  set lines {}
  set flops {}
  set x0 {}
  set rows [dict create]
  foreach cell $cells {
    set inst [$block findInst spare.$name.$cell]
    if {$inst eq "NULL"} {
      puts "spare map: no cell spare.$name.$cell"
      incr missing
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    dict set rows [$box yMin] 1
    lassign [$inst getLocation] x y
    set line [format "  cell %-22s %-20s %8s %8s" spare.$name.$cell [[$inst getMaster] getName] [um $x] [um $y]]
    if {[dict exists $used spare.$name.$cell]} {
      append line "  revision [dict get $used spare.$name.$cell]"
      dict set marked spare.$name.$cell 1
    }
    lappend lines $line
    if {[string match u_flop_* $cell]} { lappend flops [pin_place [$inst findITerm CLK]] }
  }
  if {$x0 eq ""} continue
  puts $out ""
  puts $out "cluster $name node $node_x $node_y box [um $x0] [um $y0] [um $x1] [um $y1] rows [dict size $rows]"
  puts $out [join $lines \n]
  foreach clock $clock_names {
    set best ""
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net_name places
      foreach place $places {
        lassign $place px py
        foreach flop $flops {
          lassign $flop fx fy
          set distance [expr {abs($px - $fx) + abs($py - $fy)}]
          if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net_name $distance] }
        }
      }
    }
    if {$best eq ""} {
      puts $out "  clock $clock none"
    } else {
      puts $out [format "  clock %-8s %-40s %8s" $clock [lindex $best 0] [um [lindex $best 1]]]
    }
  }
}

# REVISION CELLS
puts $out ""
puts $out "# Revision bits of CONFIG 7:4, each gate's A on the tie that sets the bit"
foreach bit {4 5 6 7} {
  set line "revision bit $bit"
  foreach prefix {spare_rev_gate spare_rev_hi spare_rev_lo} {
    set inst [$block findInst $prefix$bit]
    if {$inst eq "NULL"} {
      puts "spare map: no cell $prefix$bit"
      incr missing
      continue
    }
    lassign [$inst getLocation] x y
    append line "  $prefix$bit [um $x] [um $y]"
  }
  set gate [$block findInst spare_rev_gate$bit]
  if {$gate ne "NULL" && [[$gate findITerm A] getNet] ne "NULL"} {
    foreach iterm [[[$gate findITerm A] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { append line "  A from [[$iterm getInst] getName]" }
    }
  }
  puts $out $line
}
close $out
puts "spare map: [llength $clusters] clusters written to $map_file"
if {[llength $eco_lists]} { puts "spare map: [dict size $marked] cells marked as used" }
set unknown 0
foreach name [dict keys $used] {
  if {![dict exists $marked $name]} {
    puts "FAIL spare map: the ECO lists name $name, which is in no cluster"
    incr unknown
  }
}
if {$missing} {
  puts "FAIL spare map: $missing cells missing"
  exit 1
}
if {$unknown} { exit 1 }
