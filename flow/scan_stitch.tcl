source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The constraints are checked before stitching, since they leave the scan ports open
source $::env(FLOW_DIR)/timing.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CLOCK DOMAINS
# Each scan flop is traced from its clock pin back through buffers and the inferred clock
# gates until it meets one of the clock roots below.
set roots [dict create \
  u_clkrst.u_gate_div2.u_icg/GCLK clk_div2 \
  u_clkrst.u_gate_div4.u_icg/GCLK clk_div4 \
  u_clkrst.u_mux_cfg.u_mux/Y clk_cfg]
dict for {pin clock} $roots {
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "no clock root $pin" }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_domain {net} {
  global roots
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_fast"} { return clk_fast }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $roots $pin]} { return [dict get $roots $pin] }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* { set net [[$inst findITerm A] getNet] }
      default { error "clock of [$net getName] passes $pin ($master)" }
    }
  }
  error "clock trace from [$net getName] does not end"
}

set flops {}
set non_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[string match DFF* $master]} { incr non_scan }
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "[$inst getName] has no clock root" }
  dict lappend flops $domain $inst
}
puts "scan stitch: $non_scan flops without scan stay out of the chains"

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain whose chains are
# longest, which keeps the split in proportion to the flop counts.
set chains_of {}
dict for {domain members} $flops { dict set chains_of $domain 1 }
for {set given [dict size $chains_of]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$longest eq "" || $length > $best} { set longest $domain; set best $length }
  }
  dict incr chains_of $longest
}

# SYNCHRONIZERS
# A synchronizer's stages follow each other in their chain, so that no chain ends on a
# stage that must feed only the next one.
proc sync_stage {inst} {
  if {[regexp {^(.*\.u_sync\w*)\.stage\\\[(\d+)\\\]} [$inst getName] -> sync stage]} {
    return [list $sync $stage]
  }
  return ""
}

# SERPENTINE ORDER
# Bands about as high as the mean flop spacing, left to right and back again
proc serpentine {members} {
  global dbu
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
  set band [expr {max(0.27 * $dbu, sqrt(2.0 * $width * $height / [llength $members]))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $members x $xs y $ys {
    set row [expr {int(($y - $y0) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

proc group_synchronizers {order} {
  set later {}
  foreach inst $order {
    set stage [sync_stage $inst]
    if {$stage ne "" && [lindex $stage 1] > 0} { dict set later [lindex $stage 0] [lindex $stage 1] $inst }
  }
  set grouped {}
  foreach inst $order {
    set stage [sync_stage $inst]
    if {$stage ne "" && [lindex $stage 1] > 0} continue
    lappend grouped $inst
    if {$stage ne "" && [dict exists $later [lindex $stage 0]]} {
      set stages [dict get $later [lindex $stage 0]]
      foreach index [lsort -integer [dict keys $stages]] { lappend grouped [dict get $stages $index] }
    }
  }
  if {[llength $grouped] != [llength $order]} { error "synchronizer stages out of their domain" }
  return $grouped
}

# A chain may not end on any stage but a synchronizer's last
set last_stage {}
dict for {domain members} $flops {
  foreach inst $members {
    set stage [sync_stage $inst]
    if {$stage eq ""} continue
    lassign $stage sync index
    if {![dict exists $last_stage $sync] || $index > [dict get $last_stage $sync]} { dict set last_stage $sync $index }
  }
}

proc inner_stage {inst} {
  global last_stage
  set stage [sync_stage $inst]
  if {$stage eq ""} { return 0 }
  return [expr {[lindex $stage 1] < [dict get $last_stage [lindex $stage 0]]}]
}

set chains {}
foreach domain {clk_fast clk_div2 clk_div4 clk_cfg} {
  if {![dict exists $flops $domain]} { error "no scan flop in $domain" }
  set order [group_synchronizers [serpentine [dict get $flops $domain]]]
  set parts [dict get $chains_of $domain]
  set start 0
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {round(double($part) * [llength $order] / $parts) - 1}]
    while {$end < [llength $order] - 1 && [inner_stage [lindex $order $end]]} { incr end }
    lappend chains [list $domain [lrange $order $start $end]]
    set start [expr {$end + 1}]
  }
}

# STITCHING
# The RTL ties every scan_out to the constant net of a tie cell, which keeps its other loads
set tie_net [$block findNet {scan_out[0]}]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} { error "no port scan_out\[$index\]" }
  if {[$port getNet] ne "NULL"} { $port disconnect }
}
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 0} { $tie_net rename scan_out_tie_low } else { odb::dbNet_destroy $tie_net }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set members [lindex $chain 1]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} { error "scan_in\[$index\] has no net" }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $port connect $port_net
  # The port gets a buffer of its own, so the functional net sees no long wire
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# CHAIN LIST
set list [open $reports/scan_chains.txt w]
puts $list "# Generated by flow/scan_stitch.tcl from $out/4_place.odb"
puts $list "# Every SDFH flop shifts SI into its state and drives QN, so the value at position p"
puts $list "# (from 0) is scan_in inverted p times, and scan_out is inverted length times."
puts $list "# Names are the netlist's, without the escapes of the database."
set index 0
foreach chain $chains {
  lassign $chain domain members
  set length [llength $members]
  puts $list "chain $index domain $domain length $length parity [expr {$length % 2 ? "odd" : "even"}]"
  set position 0
  foreach inst $members {
    puts $list "  $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  incr index
}
close $list

set summary [open $reports/scan_summary.txt w]
puts $summary [format "%-6s %-9s %7s" chain domain length]
set index 0
foreach chain $chains {
  puts $summary [format "%-6d %-9s %7d" $index [lindex $chain 0] [llength [lindex $chain 1]]]
  incr index
}
close $summary
puts [exec cat $reports/scan_summary.txt]

# PORT BUFFERS
# Every port meets the logic through a buffer of its own, once the scan ports are wired. Later
# setup repair runs with -skip_buffer_removal, which keeps them.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
require_legal_placement 5_1_scan

write_db $out/5_1_scan.odb
