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

# DOMAIN BALANCE
# The divided trees and the clk_fast tree are brought level at the slow corner by buffers
# ahead of whichever is early. Each pass adds one and measures again.
proc domain_means {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set total 0.0
    dict for {pin corners} $pins { set total [expr {$total + [dict get $corners slow]}] }
    dict set sums $clock [expr {$total / [dict size $pins] * 1e12}]
  }
  return $sums
}

proc insert_ahead {loads name} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach pin $loads { $pin disconnect; $pin connect $net }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {$y + 2160}]
  $buffer setPlacementStatus PLACED
}

set divider_pins [lmap name {u_clkrst.u_gate_div2.u_icg u_clkrst.u_gate_div4.u_icg} {[$block findInst $name] findITerm CLK}]
for {set pass 0} {$pass < 8} {incr pass} {
  set means [domain_means]
  set divided [expr {([dict get $means clk_div2] + [dict get $means clk_div4]) / 2}]
  set gap [expr {$divided - [dict get $means clk_fast]}]
  puts [format "domain balance %d: clk_fast %.1f ps, clk_div2 %.1f ps, clk_div4 %.1f ps" $pass \
    [dict get $means clk_fast] [dict get $means clk_div2] [dict get $means clk_div4]]
  if {abs($gap) < 15} break
  if {$gap > 0} {
    insert_ahead [list [$root_buffer findITerm A]] clkbuf_balance_fast_$pass
  } else {
    insert_ahead $divider_pins clkbuf_balance_divided_$pass
  }
  estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement
# The balanced tree is kept, so that repair can be tried again from it
write_db $out/5_2_cts_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)] && $::env(STOP_AFTER_TREE)} exit

# TIMING REPAIR
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 15

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
sta::redirect_string_begin
check_placement -verbose
set placement [sta::redirect_string_end]
if {[regexp {violation|ERROR} $placement]} { puts $placement; error "illegal placement" }
estimate_parasitics -placement

# REPORTS
report_clock_skew > $reports/cts_skew.txt
slack_table $reports/cts_slack.txt
report_design_area
write_db $out/5_2_cts.odb
