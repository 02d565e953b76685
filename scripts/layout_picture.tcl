read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# UNITS
# Registers keep their unit's name. Gates and buffers of the flat netlist do not, so each
# takes the unit of the nearest named cell over signal nets of up to 40 pins.
set units {u_fir u_spectral u_solver u_capture u_regs u_clkrst}
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $units && ![[$inst getMaster] isBlock]} {
    dict set unit_of [$inst getName] $unit
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[[$neighbour getMaster] isBlock] || [dict exists $unit_of [$neighbour getName]]} continue
        dict set unit_of [$neighbour getName] $unit
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}
# With PICTURE_MARK, the cells whose names start with it are drawn red in place of the units
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set marked 0
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK)* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 4
      incr marked
    }
  }
  puts "$marked cells marked"
} else {
  dict for {name unit} $unit_of {
    gui::highlight_inst $name [lsearch $units $unit]
  }
}

# MACROS AND KEEP-OUT
set roles {
  u_cap_ref "cap ref"
  u_cap_obs "cap obs"
  u_fft_bank "FFT"
  u_xspec "xspec"
  u_pspec "pspec"
  u_refspec "refspec"
  u_ws "ws"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  foreach {pattern text} $roles {
    if {[string match "*.$pattern*" [$inst getName]]} { set role $text }
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    $role center white 13
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] < 10 * $micron || [$box getDY] < 10 * $micron} continue
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    "keep-out" center white 13
}

# IMAGE
# Routing and power are hidden, so the cells show their unit's colour
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 \
  Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] \
  -width 1000 {*}$options $::env(PICTURE_PNG)

# LEGEND
# Highlight groups 0 to 5 are drawn green, yellow, cyan, magenta, red and blue
if {![info exists ::env(PICTURE_MARK)] || $::env(PICTURE_MARK) eq ""} {
  foreach unit $units {
    puts "$unit: highlight group [lsearch $units $unit]"
  }
}
