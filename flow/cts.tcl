source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/5_1_scan.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/corners.tcl
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of their
# registers. Their clock pins are taken off now and hung on the register trees after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# DIVIDERS AT THE ROOT
# The divider gates take clk_fast straight from the port and sit beside the root buffer, so
# the divided trees start level with the clk_fast tree instead of below one of its leaves.
set root_net [[$block findBTerm clk_fast] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  if {[string match clkbuf_0_* [[$iterm getInst] getName]]} { set root_buffer [$iterm getInst] }
}
if {$root_buffer eq ""} { error "no root buffer on clk_fast" }
lassign [$root_buffer getLocation] root_x root_y
set offset 0
foreach name {u_clkrst.u_gate_div2.u_icg u_clkrst.u_gate_div4.u_icg} {
  set gate [$block findInst $name]
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $root_net
  incr offset 2000
  $gate setLocation [expr {$root_x + $offset}] $root_y
  $gate setPlacementStatus PLACED
}

# Delay buffers that fed only the divider gates are left without loads
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || ![regexp {^(delay|clk)buf_} [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      if {$output ne "NULL" && [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set again 1
    }
  }
  return $removed
}
puts "clock tree: [remove_idle_buffers] idle buffers removed"

# SRAMS ON THE REGISTER TREES
# Each macro takes the leaf net of its own domain whose buffer is nearest to its clock pin
proc leaf_nets {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      set registers 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[string match SDFH* $master]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves $current }
    }
    set front $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  error "[$net getName] has no driver"
}

dict for {name net_name} $macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set nearest ""
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
  }
  if {$nearest eq ""} { error "no leaf net of $net_name for $name" }
  $pin connect $nearest
  puts [format "macro clock: %s on %s, %.1f um from its buffer" $name [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# PROPAGATED CLOCKS
# The port budgets move with the mean clock arrival, so the SDC is read again on the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register sinks below an instance's clock output, through the tree's buffers
proc sinks_below {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[string match ICG* $master]} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } else {
          # The database escapes the brackets that the timer's names leave bare
          lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# {pin name {clock ps}} at the slow corner
proc pin_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [list $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
    }
  }
  return $found
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

set balance_count 0
proc insert_ahead {loads} {
  global balance_count
  set block [ord::get_db_block]
  set name clkbuf_balance_[incr balance_count]
  set source [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach pin $loads { $pin disconnect; $pin connect $net }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {$y + 2160}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# GATED BRANCHES
# The tree builder levels the gated branches only coarsely against the free ones. A branch
# whose registers arrive early against its domain is delayed by buffers ahead of its gate.
set dividers {u_clkrst.u_gate_div2.u_icg u_clkrst.u_gate_div4.u_icg}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $dividers} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  dict set gates [$inst getName] [sinks_below $output]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals [pin_arrivals]
  set domain_times {}
  dict for {pin entry} $arrivals { dict lappend domain_times {*}$entry }
  set inserted 0
  dict for {gate sinks} $gates {
    set times {}
    set clock ""
    foreach pin $sinks {
      if {![dict exists $arrivals $pin]} continue
      lassign [dict get $arrivals $pin] clock time
      lappend times $time
    }
    if {![llength $times]} continue
    set gap [expr {[mean [dict get $domain_times $clock]] - [mean $times]}]
    if {$gap < 10} continue
    insert_ahead [list [[$block findInst $gate] findITerm CLK]]
    incr inserted
  }
  puts "gated branches $pass: $inserted buffers"
  if {!$inserted} break
  estimate_parasitics -placement
}

# DOMAIN BALANCE
# The three trees are brought level by buffers ahead of whichever starts late: the root
# buffer for clk_fast, the divider gate for a divided clock. Only delay can be added, so
# every tree is moved towards the latest centre, and only by more than half a buffer.
proc domain_ranges {} {
  set times {}
  dict for {pin entry} [pin_arrivals] { dict lappend times {*}$entry }
  set ranges {}
  dict for {clock values} $times {
    dict set ranges $clock [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  return $ranges
}

# clk_fast feeds the macro tree of its gates and the register tree side by side, so every
# load of the port but the dividers is moved together.
set divider_pins {}
foreach name $dividers { lappend divider_pins [[$block findInst $name] findITerm CLK] }
set fast_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && $iterm ni $divider_pins} { lappend fast_loads $iterm }
}
set tree_inputs [dict create clk_fast $fast_loads clk_div2 [lindex $divider_pins 0] clk_div4 [lindex $divider_pins 1]]
for {set pass 0} {$pass < 10} {incr pass} {
  set ranges [domain_ranges]
  set line "domain balance $pass:"
  dict for {clock range} $ranges { append line [format " %s %.1f/%.1f/%.1f" $clock {*}$range] }
  puts $line
  set centres {}
  dict for {clock input} $tree_inputs {
    lassign [dict get $ranges $clock] low average high
    dict set centres $clock [expr {($low + $high) / 2}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $centres]]
  set inserted 0
  dict for {clock input} $tree_inputs {
    if {$latest - [dict get $centres $clock] < 12} continue
    set buffer [insert_ahead $input]
    dict set tree_inputs $clock [list [$buffer findITerm A]]
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
}

# TEST CLOCK OF THE CFG TREE
# In test mode the cfg registers take clk_fast through the clock mux. The tree builder levels
# the mux's clk_fast input like a register pin, which puts the cfg registers about 300 ps
# behind the clk_fast registers in shift and capture, and breaks hold on every path between
# the two. The input is moved to the clk_fast port and delayed by buffers until the cfg
# registers, reached through it, arrive level with the clk_fast registers' mean.
set mux [$block findInst u_clkrst.u_mux_cfg.u_mux]
proc source_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set test_pin ""
set func_pin ""
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  switch [source_port [$iterm getNet]] {
    clk_fast { set test_pin $iterm }
    clk_cfg { set func_pin $iterm }
  }
}
if {$test_pin eq "" || $func_pin eq ""} { error "clock mux inputs from clk_fast and clk_cfg not found" }
$test_pin disconnect
$test_pin connect $root_net
puts "test clock: [remove_idle_buffers] buffers of the mux's clk_fast input removed"
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}
proc test_gap {func_pin test_pin} {
  set arrivals [pin_arrivals]
  set fast {}
  set cfg {}
  dict for {pin entry} $arrivals {
    lassign $entry clock time
    if {$clock eq "clk_fast"} { lappend fast $time }
    if {$clock eq "clk_cfg"} { lappend cfg $time }
  }
  set below_mux [expr {[mean $cfg] - [pin_arrival $func_pin]}]
  return [expr {[mean $fast] - [pin_arrival $test_pin] - $below_mux}]
}
set test_buffers 0
lassign [$root_buffer getLocation] root_x root_y
for {set pass 0} {$pass < 30} {incr pass} {
  set gap [test_gap $func_pin $test_pin]
  puts [format "test clock %d: cfg registers %.1f ps ahead of clk_fast in test mode" $pass $gap]
  if {$gap < 12} break
  set buffer [insert_ahead [list $test_pin]]
  if {!$test_buffers} {
    $buffer setLocation $root_x [expr {$root_y + 2160}]
  }
  incr test_buffers
  estimate_parasitics -placement
}

# CLOCK PIN SLEW
# A leaf with a far sink breaks the slew limit. Its far half moves to a sibling buffer, fed
# by the leaf's own input, so that its arrival stays level with the rest.
set slew_limit 56
set split_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  puts "clock pin slew $pass: [dict size $nets] nets above $slew_limit ps: [lrange [dict keys $nets] 0 9]"
  if {![dict size $nets]} break
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      puts "clock pin slew: $name is driven by $master and is left"
      continue
    }
    lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set ranked [lsort -real -index 1 -decreasing $ranked]
    set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach entry $far { incr sum_x [lindex $entry 2]; incr sum_y [lindex $entry 3] }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_[incr split_count]]
    set output [odb::dbNet_create $block clknet_split_$split_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach entry $far { set pin [lindex $entry 0]; $pin disconnect; $pin connect $output }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

global_connect
estimate_parasitics -placement
set ranges [domain_ranges]
dict for {clock range} $ranges { puts [format "tree: %s %.1f/%.1f/%.1f ps" $clock {*}$range] }
# The balanced tree is kept, so that repair can be tried again from it
write_db $out/5_2_cts_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)] && $::env(STOP_AFTER_TREE)} exit

# SETUP REPAIR
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
require_legal_placement 5_2_cts_setup
estimate_parasitics -placement

slack_table $reports/cts_setup_slack_slow.txt
report_design_area
write_db $out/5_2_cts_setup.odb
