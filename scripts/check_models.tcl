set root [file dirname [file dirname [file normalize [info script]]]]
set script [file normalize [info script]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set tolerance 5.0 ;# ps
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$root/build/checks/models"}]

# PORT TABLE
# A row per port that is not a clock: its name, then the worst slack in ps of setup and of
# hold for a rising and a falling port, first over the paths of the clocks defined on ports
# and then over every clock. A dash stands for no path.
set checks {{setup rise} {setup fall} {hold rise} {hold fall}}

proc worst_slack {port clocks check edge} {
  set side [dict get {setup max hold min} $check]
  if {[get_property $port direction] eq "input"} {
    set ends [list -${edge}_from $port]
    if {[llength $clocks]} { lappend ends -to $clocks }
  } else {
    set ends [list -${edge}_to $port]
    if {[llength $clocks]} { lappend ends -from $clocks }
  }
  set worst ""
  foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  return [format %.3f $worst]
}

proc write_port_table {file} {
  set port_clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_generated] && ![$clock is_virtual]} { lappend port_clocks $clock }
  }
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [list [get_full_name $port]]
    foreach clocks [list $port_clocks {}] {
      foreach check $::checks { lappend row [worst_slack $port $clocks {*}$check] }
    }
    lappend rows [join $row]
  }
  set table [open $file.new w]
  puts $table [join $rows \n]
  close $table
  file rename -force $file.new $file
}

# {port slacks}; a line of another form stops the check
proc read_port_table {file} {
  set ports [dict create]
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    set slacks [lassign [split $line " "] port]
    if {$port eq "" || [llength $slacks] != 2 * [llength $::checks]
        || [llength [lsearch -all -regexp -not $slacks {^(-?\d+\.\d+|-)$}]]} {
      error "$file: unparsed line '$line'"
    }
    dict set ports $port $slacks
  }
  if {![dict size $ports]} { error "$file has no ports" }
  return $ports
}

# CONSTRAINTS
# Both sides read the SDC of the mode with the driving cells held back, as the views do.
# The derates are dropped too, because write_timing_model times nominal delays and the chip
# applies its own. The model folds the clock latency into its arcs, so the port budgets
# count from the clock ports (the SDC is read as before the tree and the clocks are
# propagated afterwards), and set_max_delay loses -ignore_clock_latency.
proc read_boundary_constraints {sdc} {
  foreach command {set_driving_cell set_timing_derate set_max_delay} { rename ::$command ::check_$command }
  proc ::set_driving_cell {args} {}
  proc ::set_timing_derate {args} {}
  # OpenSTA reads the calling commands as lists to name the SDC line, which {*} breaks
  proc ::set_max_delay {args} { eval [linsert [lsearch -all -inline -not -exact $args -ignore_clock_latency] 0 ::check_set_max_delay] }
  read_sdc $sdc
  foreach command {set_driving_cell set_timing_derate set_max_delay} {
    rename ::$command {}
    rename ::check_$command ::$command
  }
  set_propagated_clock [all_clocks]
}

# SESSIONS
# The flat side and the model side of each model run in sessions of their own
if {![info exists ::env(CHECK_MODELS_SESSION)]} {
  set failures 0
  proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
  }

  foreach name {CHECK_ODB CHECK_SPEF CHECK_MODELS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL check-models: $name is not set"
      exit 1
    }
  }
  set tags [expr {[info exists ::env(CHECK_MODEL_TAGS)] ? $::env(CHECK_MODEL_TAGS) : "slow fast shift_slow shift_fast"}]
  foreach file [list $::env(CHECK_ODB) $::env(CHECK_SPEF)] {
    if {![file exists $file]} {
      puts "FAIL check-models: no file $file"
      exit 1
    }
  }
  file mkdir $work
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  puts "database $::env(CHECK_ODB), parasitics $::env(CHECK_SPEF)"
  puts "worst slack per port, model against flat, tolerance $tolerance ps"

  foreach tag $tags {
    set mode [expr {[string match shift_* $tag] ? "shift" : "func"}]
    set corner [regsub {^shift_} $tag {}]
    if {$corner ni {slow fast typical}} {
      fail "$tag: no corner $corner"
      continue
    }
    set model [file normalize $::env(CHECK_MODELS_DIR)/orxeq_$tag.lib]
    set min_model [file normalize $::env(CHECK_MODELS_DIR)/orxeq_${tag}_min.lib]
    if {![file exists $model] || ![file exists $min_model]} {
      fail "$tag: no model [expr {[file exists $model] ? $min_model : $model}]"
      continue
    }

    # The model side runs in sta, which links the wrapper without a LEF
    set tables {}
    foreach {side tool} [list flat "openroad -threads $threads" model "sta -threads 1"] {
      set table $work/${side}_$tag.txt
      set log $work/${side}_$tag.log
      file delete $table
      set ::env(CHECK_MODELS_SESSION) [list $side $mode $corner $tag $model]
      set status [catch {exec {*}$tool -no_splash -exit $script >& $log} message]
      if {$status || ![file exists $table]} {
        fail "$tag: the $side session ended without a port table, see $log"
        continue
      }
      if {[catch {read_port_table $table} ports]} {
        fail "$tag: $ports"
        continue
      }
      dict set tables $side $ports
    }
    if {[dict size $tables] != 2} continue

    # COMPARISON
    set flat [dict get $tables flat]
    set modelled [dict get $tables model]
    set none [lrepeat [expr {2 * [llength $checks]}] -]
    set worst {setup {0.0 -} hold {0.0 -}}
    set compared 0
    set outside {}
    foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]]] {
      set flat_row [expr {[dict exists $flat $port] ? [dict get $flat $port] : $none}]
      set model_row [expr {[dict exists $modelled $port] ? [dict get $modelled $port] : $none}]
      foreach check $checks {
        set index [lsearch -exact $checks $check]
        set flat_slack [lindex $flat_row $index]
        set model_slack [lindex $model_row $index]
        # Paths of the divided clocks have no port to refer to, so no model carries them
        if {[lindex $flat_row [expr {$index + [llength $checks]}]] ne $flat_slack && $port ni $outside} { lappend outside $port }
        if {$flat_slack eq "-" && $model_slack eq "-"} continue
        if {$flat_slack eq "-" || $model_slack eq "-"} {
          if {$flat_slack eq "-"} {
            fail "$tag: $port $check only in the model ($model_slack ps)"
          } else {
            fail "$tag: $port $check only in the flat timing ($flat_slack ps)"
          }
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        set kind [lindex $check 0]
        if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $difference "$port $check"]
        }
        if {abs($difference) > $tolerance} {
          fail "$tag: $port $check flat $flat_slack ps, model $model_slack ps, off by [format %+.1f $difference] ps"
        }
      }
    }
    if {!$compared} { fail "$tag: no port has a timed path on both sides" }
    set summary {}
    foreach kind {setup hold} {
      lassign [dict get $worst $kind] difference where
      lappend summary "$kind [format %+.1f $difference] ps ($where)"
    }
    puts "$tag [file tail $model]: $compared checks on [dict size $flat] ports, largest difference [join $summary {, }]"
    if {[llength $outside]} {
      puts "$tag: [llength $outside] ports worse on a divided clock, which the model leaves out: [join $outside {, }]"
    }
  }

  if {$failures} {
    puts "FAIL check-models"
    exit 1
  }
  puts "PASS check-models"
  exit 0
}

# ONE SESSION
lassign $::env(CHECK_MODELS_SESSION) side mode corner tag model
set sdc $root/constraints/$mode.sdc
set table $work/${side}_$tag.txt

if {$side eq "flat"} {
  source $root/flow/platform.tcl
  set ::flow_corners [list $corner]
  read_db $::env(CHECK_ODB)
  source $root/flow/corners.tcl
  read_boundary_constraints $sdc

  read_spef $::env(CHECK_SPEF)
  write_port_table $table
  exit
}

# MODEL SIDE
# A wrapper with the model as its only cell and every pin on a top port of the same name.
# The model serves the late paths and setup, the min model the early paths and hold, as the
# chip reads them.
read_liberty -max $model
read_liberty -min [regsub {\.lib$} $model _min.lib]
set channel [open $model]
set text [read $channel]
close $channel
set directions [dict create]
set bits [dict create]
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*cell\s*\("?(\w+)"?\)} $line -> cell] && $cell ne "orxeq"} { error "$model holds cell $cell, not orxeq" }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit
    dict set directions $base $direction
    if {$bit ne ""} { dict lappend bits $base $bit }
    set pin ""
  }
}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [dict get $bits $base]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $work/boundary_$tag.v
set channel [open $wrapper w]
puts $channel "module orxeq_boundary ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  orxeq block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design orxeq_boundary

# The divided clocks and the commands on the block's own cells have nothing to act on here
set skipped_clocks {}
proc create_generated_clock {args} { lappend ::skipped_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]] }
proc set_disable_timing {args} {}
rename get_clocks check_get_clocks
proc get_clocks {args} {
  set names [lindex $args end]
  set kept [lmap name $names { expr {$name in $::skipped_clocks ? [continue] : $name} }]
  if {![llength $kept]} { return {} }
  set found [eval [concat check_get_clocks [lrange $args 0 end-1] [list $kept]]]
  if {![llength $found]} { error "get_clocks $kept matches nothing" }
  return $found
}
read_boundary_constraints $sdc
write_port_table $table
