# PLAN
set utilization 0.52
set aspect 1.6
set margin 2.16          ;# die to core, a whole number of rows and of M4 tracks
set grid_x 0.216
set grid_y 2.16          ;# rows (0.27) and M4 tracks (0.048) meet every 2.16 um
set track_y 0.048
set edge_band 14.0
set channel 14.0         ;# between macro pins that face each other
set back_gap 6.0         ;# between macro backs
set fifo_gap 20.0
set stack_gap 0.96       ;# between stacked macros: 20 M4 tracks, so that the lowest pin of the
                         ;# upper macro (48 nm above its edge) is reached clear of the obstruction below

# Outline fixed at RTL freeze. The placed design of the frozen RTL holds 12,676 um2 of
# cells, taps and macros; 52% of the core gives 24,377 um2, and at 1.6:1 a height of
# 123.4 um. The height is taken as 57 rows (123.12 um) and the width as 1.6 times that on
# the site grid, so the utilization target comes out at 52.3%.
set frozen_core_height 123.12
set frozen_core_width 196.992

# Macro roles: pattern on the instance name, master and orientation
set macro_plan {
  ref0      {*ref*0*      fakeram_256x64  MY}
  ref1      {*ref*1*      fakeram_256x64  MY}
  obs0      {*obs*0*      fakeram_256x64  MY}
  obs1      {*obs*1*      fakeram_256x64  MY}
  fft_bank0 {*fft_bank0*  fakeram7_128x64 MY}
  fft_bank1 {*fft_bank1*  fakeram7_128x64 MY}
  xspec     {*xspec*      fakeram_256x64  R0}
  pspec     {*pspec*      fakeram7_256x32 MY}
  refspec   {*refspec*    fakeram7_256x32 R0}
  ws0       {*ws0*        fakeram7_128x64 R0}
  ws1       {*ws1*        fakeram7_128x64 R0}
}

# Pin sides: pattern, edge and the share of that edge, from its low end
set pin_plan {
  {ref_*}                                west   0.5  1.0
  {obs_*}                                west   0.0  0.5
  {eq_*}                                 east   0.0  keepout
  {cfg_*}                                south  0.5  1.0
  {clk_fast clk_cfg rst_fast_n rst_cfg_n} south  0.4  0.6
  {test_mode scan_en scan_in* scan_out*} south  0.0  0.5
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {db name} {
  set master [$db findMaster $name]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc macro_size {db name axis} {
  set master [$db findMaster $name]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr {($axis ? [$master getHeight] : [$master getWidth]) / double($dbu)}]
}

# Each role must match exactly one macro of its master, and every macro a role
proc find_macros {block} {
  global macro_plan
  set found {}
  set claimed {}
  foreach {role spec} $macro_plan {
    lassign $spec pattern master
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro role $role ($pattern, $master) matches [llength $matches] instances: [lmap i $matches {$i getName}]"
    }
    dict set found $role [lindex $matches 0]
    lappend claimed [[lindex $matches 0] getName]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $claimed} {
      error "macro [$inst getName] has no place in the floorplan"
    }
  }
  return $found
}

proc place_at {macros role x y orient} {
  place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $y] -orientation $orient -exact
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { error "no port matches $pattern" }
    foreach port $ports { lappend names [get_name $port] }
  }
  return $names
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc keepout_box {block} {
  set core [$block getCoreArea]
  set side [expr {([$core yMax] - [$core yMin]) / 4}]
  return [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
}

proc inside_keepout {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Returns a list of problems with the macros: outside the core, off grid, overlapping,
# in the keep-out or in the wrong orientation
proc macro_problems {block} {
  global macro_plan
  set problems {}
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set keepout [keepout_box $block]
  set macros [find_macros $block]
  set placed {}
  foreach {role spec} $macro_plan {
    set inst [dict get $macros $role]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
    if {[inside_keepout $box $keepout]} { lappend problems "$name enters the keep-out" }
    if {[$inst getOrient] ne [lindex $spec 2]} { lappend problems "$name is [$inst getOrient], planned [lindex $spec 2]" }
    foreach other $placed {
      set obox [$other getBBox]
      if {[boxes_overlap $box $obox]} { lappend problems "$name overlaps [$other getName]" }
      # Macros in one column must keep the stacking gap between them
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]} {
        set gap [expr {max([$box yMin] - [$obox yMax], [$obox yMin] - [$box yMax])}]
        if {$gap >= 0 && $gap < round($::stack_gap * [$block getDbUnitsPerMicron])} {
          lappend problems "$name and [$other getName] are stacked [expr {$gap / double([$block getDbUnitsPerMicron])}] um apart, under the stacking gap"
        }
      }
    }
    lappend placed $inst
  }
  return $problems
}

proc check_macros {block} {
  set problems [macro_problems $block]
  if {[llength $problems]} { error "illegal macro placement: [join $problems {; }]" }
}

# Returns a list of pins that are not on their planned edge and stretch
proc pin_problems {block} {
  global pin_plan
  set problems {}
  set die [$block getDieArea]
  set keepout [keepout_box $block]
  foreach {patterns edge low high} $pin_plan {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set hit 0
      foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
      if {!$hit} continue
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
        east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
        north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
      }
      if {$high eq "keepout"} {
        set top [expr {double([lindex $keepout 1] - [$die yMin]) / [$die dy]}]
      } else {
        set top $high
      }
      if {!$on || $along < $low || $along > $top} {
        lappend problems "$name is not on the $edge edge between [format %.2f $low] and [format %.2f $top]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend problems "[$bterm getName] is not placed" }
  }
  return $problems
}

proc check_pins {block} {
  set problems [pin_problems $block]
  if {[llength $problems]} { error "pins off plan: [join [lrange $problems 0 9] {; }]" }
}

# A hard placement blockage over the gap between two stacked macros, from x0 to x1 (um)
proc stack_blockage {block x0 y_low x1} {
  create_blockage -region [list $x0 $y_low $x1 [expr {$y_low + $::stack_gap}]]
}
