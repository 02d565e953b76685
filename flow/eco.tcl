# ECO on the routed database, in two sessions with the slow and fast corners loaded:
#   ECO_PHASE=func   slew, capacitance, setup and hold repair with the functional constraints
#   ECO_PHASE=shift  hold repair with the shift constraints, then the block is routed again
# A database with nothing to repair in either phase is passed on unchanged with its wires.
source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set phase $::env(ECO_PHASE)
set in $::env(ECO_IN)
set result $::env(ECO_OUT)
if {$phase ni {func shift}} { error "ECO_PHASE is $phase, not func or shift" }

read_db $out/$in.odb
set block [ord::get_db_block]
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

# PARASITICS
# M8 and M9 have no resistance in the platform, which the extraction would stop on
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
proc load_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

if {$phase eq "func"} {
  read_constraints
  load_parasitics $out/${result}_before.spef
  slack_table $reports/${result}_before_$tag.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${result}_electrical_before.txt

  # The scan enable is held by case analysis at the scan stage, where buffer_ports passes
  # it by, so it gets its port buffer here
  set scan_enable [[$block findBTerm scan_en] getNet]
  set port_only 1
  foreach iterm [$scan_enable getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set port_only 0 }
  }
  set changes [expr {!$port_only || [llength [$scan_enable getITerms]] != 1}]
  set changes [expr {$changes || [electrical_misses] || [hold_misses] || [sta::worst_slack_cmd max] < 0}]
  if {!$changes} {
    puts "eco func: nothing to repair at $tag"
    write_db $out/$result.odb
    exit
  }

  # FUNCTIONAL REPAIR
  remove_fillers
  set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer \
    -location [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0 + 1.0}]]
  # Repair with 20 ps of setup and slew to spare made the reroute worse in run route-4
  # (-120.9 ps on the tap load enable), so the margins stay at those of route-3
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use $dont_use
  detailed_placement
  require_legal_placement ${result}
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

# A functional phase with nothing to repair left the fill and every wire in place
set routed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { set routed 1; break }
}
if {$routed} {
  load_parasitics $out/${result}_shift_before.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
slack_table $reports/${result}_shift_before_$tag.txt
if {$routed && ![hold_misses]} {
  puts "eco shift: nothing to repair at $tag"
  write_db $out/$result.odb
  exit
}

# SHIFT REPAIR
remove_fillers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $dont_use
detailed_placement

# GLOBAL ROUTE
# The router takes the wires it finds as obstacles and still routes every net that has a
# guide, so rerouting only the touched nets left 1.9 million markers after its first pass
# (run eco-1). Every signal wire is cleared and the block is routed again from a fresh
# global route with the settings of the global route stage.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $reports/${result}_congestion.rpt

# FILL
# Each threshold flavor has its own implant layer, so each needs fill of its own flavor
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fill_cells
global_connect
require_legal_placement ${result}

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
write_db $out/$result.odb

# TIMING AFTER THE ROUND
load_parasitics $out/${result}_after.spef
slack_table $reports/${result}_shift_after_$tag.txt
