# ECO on the routed database, in sessions of one phase each:
#   ECO_PHASE=setup  slew, capacitance and setup repair at SS with the functional constraints
#   ECO_PHASE=hold   hold repair at FF with the functional constraints
#   ECO_PHASE=shift  hold repair at SS and FF with the shift constraints, and fill
#   ECO_PHASE=route  detailed routing of the nets that any phase changed
# The first round runs all four on the routed stage. The trim round runs hold, shift and
# route again on the first round's routed and extracted result, with a smaller margin.
# The functional phases load one corner each, because with both loaded the divided clocks
# take the slow latency up to their dividers at the fast corner too. Every phase times the
# routed wires by the SPEF of the routed stage, extracted in a session of its own, because
# extraction in this session rewrites the wires that the router keeps.
source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set phase $::env(ECO_PHASE)
set in $::env(ECO_IN)
set result $::env(ECO_OUT)
set spef $::env(ECO_SPEF)
if {$phase ni {setup hold shift route}} { error "ECO_PHASE is $phase, not setup, hold, shift or route" }

read_db $out/$in.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# The router keeps the wires of every net it finds routed and routes the others. It can
# stop with DRT-1231 on a pin of an untouched net whose access the new cells took. That
# net then loses its wires too, and the make rule runs this session again on the result.
if {$phase eq "route"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco route: $unrouted nets without wires"
  # A round that changed no net keeps its wires as they are
  if {!$unrouted} {
    write_db $out/$result.odb
    exit
  }
  set_thread_count $::env(THREADS)
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    write_db $out/$result.odb
    exit
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} { error $message }
  set list [open $out/$in.nets]
  set touched [split [string trim [read $list]] \n]
  close $list
  foreach {-> pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name terminal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "no instance for the pin $pin" }
    set net [[$inst findITerm $terminal] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched [$net getName]
    puts "eco route: no access point at $pin, the wires of [$net getName] are destroyed"
  }
  set list [open $out/$::env(ECO_RETRY).nets w]
  puts $list [join [lsort -unique $touched] \n]
  close $list
  write_db $out/$::env(ECO_RETRY).odb
  exit 3
}

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set tag [join $::flow_corners _]

proc hold_misses {} { expr {[sta::worst_slack_cmd min] < 0} }
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp {VIOLATED} $text]
}

# Pins, masters and places of each signal net, to find the nets that the repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

# Only new and resized cells are legalized, so the other cells keep their wires
proc legalize_changed {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Nets whose pins changed lose their wires and keep the guides of the incremental route
proc touched_nets {before} {
  set touched {}
  dict for {name signature} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend touched $name }
  }
  return $touched
}

proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
  }
  return $destroyed
}

# PARASITICS
# The incremental global route starts from the stored guides ahead of any repair, and the
# routed nets take their extracted parasitics. Nets that the repair creates have pin loads
# only, because the resizer stops on a global-route estimate mixed with a SPEF (EST-0104),
# so setup is repaired with 5 ps to spare for their wires.
proc load_parasitics {spef} {
  global_route -start_incremental
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2

# FUNCTIONAL ECO
# After a functional patch, the cells of the start database are not touched, and only the
# nets that the patch changed can be buffered. The marks are taken off before the database
# is written.
set frozen_marks {}
if {[info exists ::env(ECO_FROZEN)] && $::env(ECO_FROZEN) ne ""} {
  set list [open $::env(ECO_FROZEN)]
  set start_cells [dict create]
  foreach name [split [string trim [read $list]] \n] { dict set start_cells $name 1 }
  close $list
  # ECO_OPEN_NETS names another list of open nets, or none, for a round whose start left no list
  set open_nets [dict create]
  set open_list $out/$in.nets
  if {[info exists ::env(ECO_OPEN_NETS)]} { set open_list $::env(ECO_OPEN_NETS) }
  if {$open_list ne "none"} {
    set list [open $open_list]
    foreach name [split [string trim [read $list]] \n] { dict set open_nets $name 1 }
    close $list
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend frozen_marks $inst
    }
  }
  # ECO_OPEN_NEW opens every net that a new cell drives
  if {[info exists ::env(ECO_OPEN_NEW)]} {
    foreach net [$block getNets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
          dict set open_nets [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend frozen_marks $net
    }
  }
  puts "eco: [llength $frozen_marks] cells and nets of the start database are not touched"
}
proc release_marks {} {
  foreach object $::frozen_marks { $object setDoNotTouch 0 }
}

# With ECO_OPEN_HOLD, the nets into endpoints whose hold slack is below that margin (ps) are
# opened for the repair, since detailed routing of a round can take hold margin from nets
# that the round never changed
proc open_hold_nets {} {
  if {![info exists ::env(ECO_OPEN_HOLD)] || ![llength $::frozen_marks]} return
  set opened 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::env(ECO_OPEN_HOLD) * 1e-12}]] {
    set pin [sta::sta_to_db_pin [$path pin]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr opened
    }
  }
  puts "eco: $opened nets into endpoints within $::env(ECO_OPEN_HOLD) ps of a hold miss are opened"
}

# With ECO_NEW_PREFIX, cells that the repair adds take that prefix, like every other added cell
proc prefix_new_cells {} {
  if {![info exists ::env(ECO_NEW_PREFIX)] || ![info exists ::start_cells]} return
  set prefix $::env(ECO_NEW_PREFIX)
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] || [string match ${prefix}* $name]} continue
    if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
    $inst rename ${prefix}$name
    incr renamed
  }
  puts "eco: $renamed new cells take the prefix $prefix"
}

# Nets touched by the earlier phases
proc touched_before {} {
  set file $::out/$::env(ECO_IN).nets
  if {![file exists $file]} { return {} }
  set list [open $file]
  set names [split [string trim [read $list]] \n]
  close $list
  return $names
}

proc write_touched {names} {
  set list [open $::out/$::result.nets w]
  puts $list [join [lsort -unique [concat [touched_before] $names]] \n]
  close $list
}

if {$phase in {setup hold}} {
  read_constraints
  load_parasitics $spef
  if {$phase eq "hold"} { open_hold_nets }
  slack_table $reports/${result}_before_$tag.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${result}_electrical_before.txt
  set signatures [net_signatures]
  set masters [cell_masters]

  if {$phase eq "setup"} {
    # SETUP AND ELECTRICAL REPAIR
    # The scan enable is held by case analysis at the scan stage, where buffer_ports
    # passes it by, so it gets its port buffer here
    remove_fillers
    set scan_enable [[$block findBTerm scan_en] getNet]
    set port_only 1
    foreach iterm [$scan_enable getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set port_only 0 }
    }
    if {![llength $frozen_marks] && (!$port_only || [llength [$scan_enable getITerms]] != 1)} {
      set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer \
        -location [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0 + 1.0}]]
    }
    # The only scan flop that synthesis may use is SDFHx1, whose QN missed the slew limit on
    # a few long nets in run route-5. The repair may size a scan flop up here.
    unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
    set_dont_use $dont_use
  } else {
    # HOLD REPAIR
    # The trim round starts from a filled database
    remove_fillers
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_dont_use $dont_use
  }
  legalize_changed $masters
  require_legal_placement ${result}
  slack_table $reports/${result}_repair_$tag.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${result}_electrical_repair.txt

  set touched [touched_nets $signatures]
  puts "eco $phase: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
  global_route -end_incremental -congestion_report_file $reports/${result}_congestion.rpt
  write_touched $touched
  release_marks
  prefix_new_cells
  write_db $out/$result.odb
  exit
}

# SHIFT CONSTRAINTS
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so
# test_mode is left free and the cfg mux's select pins take its test value instead. Hold
# in the scan capture cycle, between the cfg and clk_fast registers and from the ports,
# is then repaired on clk_scan.
read_sdc $::env(SDC_FILE)
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inverted] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
unset_case_analysis [get_ports test_mode]
set mux [$block findInst u_clkrst.u_mux_cfg.u_mux]
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set origin [source_port [$iterm getNet]]
  if {[lindex $origin 0] ne "test_mode"} continue
  set_case_analysis [expr {[lindex $origin 1] ? 0 : 1}] [get_pins "u_clkrst.u_mux_cfg.u_mux/[[$iterm getMTerm] getName]"]
}

load_parasitics $spef
open_hold_nets
slack_table $reports/${result}_shift_before_$tag.txt

# SHIFT REPAIR
set signatures [net_signatures]
set masters [cell_masters]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $dont_use
legalize_changed $masters
require_legal_placement ${result}
slack_table $reports/${result}_shift_repair_$tag.txt

set touched [touched_nets $signatures]
puts "eco shift: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
global_route -end_incremental -congestion_report_file $reports/${result}_congestion.rpt

write_touched $touched

# FILL
# Each threshold flavor has its own implant layer, so each needs fill of its own flavor
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect
require_legal_placement ${result}

release_marks
prefix_new_cells
write_db $out/$result.odb
