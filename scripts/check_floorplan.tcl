set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/floorplan_plan.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/orxeq/4_place.odb"}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set share [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set tolerance 5.0
puts [format "utilization %.1f%% of the core, planned %.0f%%" $share [expr {100 * $utilization}]]
# The 52% sizes the outline from the placed design. Later stages add the clock tree and
# hold buffers, so their databases are checked with CHECK_UTILIZATION=report.
set judged [expr {![info exists ::env(CHECK_UTILIZATION)] || $::env(CHECK_UTILIZATION) ne "report"}]
if {$judged && abs($share - 100 * $utilization) > $tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" $share $tolerance [expr {100 * $utilization}]]
}

# KEEP-OUT
set keepout [keepout_box $block]
set m6 [layer_number M6]
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox] $keepout]} { fail "instance [$inst getName] lies in the keep-out" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside_keepout $box $keepout]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < $m6} { fail "supply shape of [$net getName] below M6 in the keep-out" ; break }
    }
  }
}

# SIGNAL WIRES AND PINS
set m7 [layer_number M7]

# Walks a routed net and returns its lowest and highest layer, and whether a segment
# below M6 enters the keep-out
proc wire_extent {wire keepout m6} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set low 99
  set high 0
  set intrudes 0
  set previous {}
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} break
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION || $code == $odb::dbWireDecoder_SHORT} {
      set previous {}
      continue
    }
    if {$code != $odb::dbWireDecoder_POINT && $code != $odb::dbWireDecoder_POINT_EXT} {
      if {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} { set previous {} }
      continue
    }
    set level [[$decoder getLayer] getRoutingLevel]
    set low [expr {min($low, $level)}]
    set high [expr {max($high, $level)}]
    lassign [$decoder getPoint] x y
    if {$previous eq ""} { set previous [list $x $y] }
    lassign $previous px py
    lassign $keepout kx0 ky0 kx1 ky1
    if {$level < $m6 && min($x, $px) < $kx1 && $kx0 < max($x, $px) && min($y, $py) < $ky1 && $ky0 < max($y, $py)} {
      set intrudes 1
    }
    set previous [list $x $y]
  }
  return [list $low $high $intrudes]
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_extent $wire $keepout $m6] low high intrudes
  if {$intrudes} { fail "signal net [$net getName] is routed below M6 in the keep-out" }
  if {$high > $m7} { fail "signal net [$net getName] is routed above M7" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7} { fail "pin [$bterm getName] is above M7" }
    }
  }
}
set top [$block getMaxRoutingLayer]
if {$top == 0} {
  fail "the database records no routing layers"
} elseif {$top > $m7} {
  fail "the routing layers reach [[$tech findRoutingLayer $top] getName], above M7"
}

# PINS AND MACROS
foreach problem [pin_problems $block] { fail $problem }
foreach problem [macro_problems $block] { fail $problem }

# SCAN CHAINS
# A chain head is a scan_in port whose net reaches an SI pin, through the port buffer and
# the buffers and hold buffers that repair may have put behind it
proc reaches_scan_input {net depth} {
  if {$net eq "NULL" || $depth > 12} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches_scan_input [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set heads 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  if {[reaches_scan_input [$bterm getNet] 0]} { incr heads }
}
if {$heads == 0} {
  puts "scan chains are not stitched yet"
} elseif {$heads != 16} {
  fail "$heads scan chains, planned 16"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database holds to the floorplan"
