read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHANGED NETS AND CELLS
# The nets that the list moves pins onto are drawn in red, the cells whose pins it moves in
# yellow, and the view is the box around them with a margin
set list [open $::env(PICTURE_LIST)]
set nets {}
set cells {}
foreach line [split [read $list] \n] {
  if {[lindex $line 0] ne "move"} continue
  regexp {^(.+)/[^/]+$} [lindex $line 1] -> name
  lappend cells $name
  set to [lindex $line 3]
  if {[regexp {^net:(.+)$} $to -> net_name]} {
    lappend nets $net_name
  } elseif {[regexp {^pin:(.+)/([^/]+)$} $to -> inst_name pin]} {
    lappend cells $inst_name
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
}
close $list

set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
set side 0
foreach name [lsort -unique $cells] {
  set inst [$block findInst $name]
  gui::highlight_inst $name 1
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  # Labels go above and below their cells in turn, since the revision cells sit in pairs
  if {$side} {
    gui::add_label [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron) - 0.3}] $name "top left" white 10
  } else {
    gui::add_label [expr {[$box xMin] / double($micron)}] [expr {[$box yMax] / double($micron) + 0.3}] $name "bottom left" white 10
  }
  set side [expr {!$side}]
}
foreach name [lsort -unique $nets] {
  gui::highlight_net $name 4
  set wire [[$block findNet $name] getTermBBox]
  if {$wire ne "NULL"} {
    set x0 [expr {min($x0, [$wire xMin])}]; set y0 [expr {min($y0, [$wire yMin])}]
    set x1 [expr {max($x1, [$wire xMax])}]; set y1 [expr {max($y1, [$wire yMax])}]
  }
}

# IMAGE
set margin [expr {3 * $micron}]
set area [list [expr {($x0 - $margin) / double($micron)}] [expr {($y0 - $margin) / double($micron)}] \
  [expr {($x1 + $margin) / double($micron)}] [expr {($y1 + $margin) / double($micron)}]]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Clock Nets/Signal Layers/M1 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 1400 {*}$options $::env(PICTURE_PNG)
puts "picture of [llength [lsort -unique $nets]] nets and [llength [lsort -unique $cells]] cells, area $area um"
