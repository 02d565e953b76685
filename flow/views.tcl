source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set views $out/views
file mkdir $views $out/reports

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} { error "VIEW_MODE is $mode, not func or shift" }

set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]

# EARLY ARRIVALS
# write_timing_model writes one clock-to-output table per arc, from the late arrival. The
# late arrival takes each pin's capacitance from the upper end of its range in the cell
# library, the early one from the lower end, so at the same corner the early clock and
# data paths are faster (in run release-2 by up to 25.4 ps at the outputs, SS). For the
# early session, the cell libraries are read from run-time copies whose ranges end at the
# lower value, so that the late arrivals that the model takes are the early ones.
proc early_copy {file} {
  set name [regsub {\.gz$} [file tail $file] {}]
  set copy $::out/views/early_libs/$name
  set channel [open $file rb]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  set ranges 0
  set edited {}
  set start 0
  foreach {match value} [regexp -all -inline -indices {_capacitance_range \(\s*([-0-9.eE+]+)\s*,\s*[-0-9.eE+]+\s*\)} $text] {
    append edited [string range $text $start [expr {[lindex $match 0] - 1}]]
    set lower [string range $text {*}$value]
    append edited "_capacitance_range ($lower, $lower)"
    set start [expr {[lindex $match 1] + 1}]
    incr ranges
  }
  append edited [string range $text $start end]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $edited
  close $channel
  file rename -force $copy.[pid] $copy
  return [list $copy $ranges]
}
if {$early} {
  set counted 0
  foreach corner $::env(FLOW_CORNERS) {
    set list ${corner}_libs
    set copies {}
    foreach file [set $list] {
      lassign [early_copy $file] copy ranges
      lappend copies $copy
      incr counted $ranges
    }
    set $list $copies
  }
  if {!$counted} { error "no capacitance range in the cell libraries" }
  puts "early session: $counted capacitance ranges set to their lower end"
}

read_db $out/6_final.odb
source $::env(FLOW_DIR)/corners.tcl
# With several corners loaded the fast model takes the slow clock-to-output
if {[llength $::flow_corners] != 1} {
  error "a timing model needs exactly one corner in FLOW_CORNERS, not '$::flow_corners'"
}
set corner [lindex $::flow_corners 0]
set tag [expr {$mode eq "func" ? $corner : "shift_$corner"}]

# CONSTRAINTS
# The constraints drive every input with a BUFx4, the clock ports as well, and
# write_timing_model would count that buffer into every arc of the model. The driving
# cells are held back until the model is written, because the chip drives the ports itself.
set held_drives {}
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} { lappend ::held_drives $args }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

check_constraints

# The extraction has a single process corner, so its SPEF serves every library corner
read_spef $out/6_final.spef

# TIMING MODEL
# The early session's model is only the source of the output arcs of the min model
if {$early} {
  file mkdir $views/early
  write_timing_model -library_name orxeq_${tag}_min -cell_name orxeq $views/early/orxeq_${tag}.lib
  exit
}
set model $views/orxeq_$tag.lib
write_timing_model -library_name orxeq_$tag -cell_name orxeq $model

# SUMMARY
# Delay at the output load of the constraints, by linear interpolation in the load index
proc at_load {index values load} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  set last [expr {[llength $index] - 1}]
  for {set upper 1} {$upper < $last && [lindex $index $upper] < $load} {incr upper} {}
  set lower [expr {$upper - 1}]
  lassign [lrange $index $lower $upper] x0 x1
  lassign [lrange $values $lower $upper] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {kind clock} -> list of {value port}, read from the written model. In func the scan ports
# are left out because their budgets there are nominal.
proc model_figures {file load skipped} {
  set kinds {rising_edge out falling_edge out setup_rising setup setup_falling setup
    hold_rising hold hold_falling hold min_clock_tree_path insertion max_clock_tree_path insertion}
  set figures {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  set port ""
  set type ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      set related $port
      set type ""
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} { set index {} }
    if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} { set index [split [string map {" " ""} $numbers] ,] }
    if {![regexp {values\("([^"]+)"\)} $line -> numbers]} continue
    if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
    if {![dict exists $kinds $type]} continue
    if {[string match $skipped $port]} continue
    set value [at_load $index [split [string map {" " ""} $numbers] ,] $load]
    dict lappend figures [list [dict get $kinds $type] $related] [list $value $port]
  }
  return $figures
}

proc extreme {figures kind clock side} {
  if {![dict exists $figures [list $kind $clock]]} { return "-" }
  set sorted [lsort -real -index 0 [dict get $figures [list $kind $clock]]]
  lassign [lindex $sorted [expr {$side eq "max" ? "end" : 0}]] value port
  if {$kind eq "insertion"} { return [format %.1f $value] }
  return [format "%.1f %s" $value $port]
}

set load 10 ;# fF, as in the constraints
if {$mode eq "func"} {
  set figures [model_figures $model $load scan_*]
  set title "$corner corner, times in ps, clock to output at $load fF, scan ports left out"
} else {
  set figures [model_figures $model $load ""]
  set title "$corner corner in shift, times in ps, clock to output at $load fF"
}
set clocks [lsort -unique [lmap key [dict keys $figures] { lindex $key 1 }]]
set summary [open $out/reports/views_$tag.txt w]
puts $summary "$title\n"
puts $summary [format "%-26s" ""][join [lmap clock $clocks { format %-24s $clock }] ""]
foreach {label kind side} {
  "insertion, min" insertion min
  "insertion, max" insertion max
  "clock to output, min" out min
  "clock to output, max" out max
  "setup, worst input" setup max
  "hold, worst input" hold max
} {
  puts $summary [format %-26s $label][join [lmap clock $clocks { format %-24s [extreme $figures $kind $clock $side] }] ""]
}
puts $summary ""
close $summary
puts [exec cat $out/reports/views_$tag.txt]

# ABSTRACT AND CONSTRAINTS
# Every layer that holds a shape is blocked over the whole block, so the chip does not
# route through the gaps between the block's own wires
if {$mode eq "func" && [info exists ::env(WRITE_ABSTRACT)] && $::env(WRITE_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views/orxeq.lef

  # The SDC keeps the driving cells. write_sdc gives ps and fF without naming them, so
  # the units are put in front.
  foreach call $held_drives { set_driving_cell {*}$call }
  write_sdc -no_timestamp $views/orxeq.sdc
  set channel [open $views/orxeq.sdc]
  set text [read $channel]
  close $channel
  set channel [open $views/orxeq.sdc w]
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $text
  close $channel
}
