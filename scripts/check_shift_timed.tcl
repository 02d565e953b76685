# Reads a database with the committed shift constraints, as sign-off reads them (the flat
# layout, one corner, the SDC sourced from the project's root), and fails unless every data
# pin of every register and every input of every SRAM has both a setup and a hold check,
# that is a finite slack at SS for the late and for the early paths. A pin whose net a tie
# cell drives is constant and has no check; such pins are counted apart. A register whose
# clock pin is on a tie cell (a spare flip-flop) has no clock in any mode; such registers are
# counted apart too, and fail the check beyond CHECK_TIED_CLOCKS.
#   CHECK_ODB   the database
#   CHECK_SDC   the constraints (default constraints/shift.sdc)
#   CHECK_TREE  1 when the database has its clock tree (propagated clocks), else ideal
#   CHECK_TIED_CLOCKS  the number of tie-clocked registers allowed (default 0)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/platform.tcl
set ::flow_corners slow
read_db $::env(CHECK_ODB)
source $root/flow/corners.tcl

set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$root/constraints/shift.sdc"}]
if {![file exists $sdc]} { error "no constraints file $sdc" }
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} { set ::clock_tree_built 1 }
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) SS
read_sdc $sdc
puts "constraints: $sdc"

set block [ord::get_db_block]
set allowed_tied [expr {[info exists ::env(CHECK_TIED_CLOCKS)] ? $::env(CHECK_TIED_CLOCKS) : 0}]

# A finite slack of each kind means a check of that kind with a clock at its pin
proc checked {pin} {
  set result {}
  foreach kind {slack_max slack_min} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e20} { lappend result $kind }
  }
  return $result
}

proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# REGISTERS
set registers 0
set data_pins 0
set missing {}
set tied {}
set tied_pins 0
foreach inst [all_registers -cells] {
  set cell [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[string match ICG* $cell] || [[$db_inst getMaster] isBlock]} continue
  set clock_iterm [$db_inst findITerm CLK]
  if {$clock_iterm eq "NULL"} { error "register [get_full_name $inst] ($cell) has no CLK pin" }
  if {[tie_driven $clock_iterm]} { lappend tied [get_full_name $inst]; continue }
  incr registers
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "CLK"} continue
    if {[tie_driven [$db_inst findITerm $name]]} { incr tied_pins; continue }
    incr data_pins
    set lacking [checked $pin]
    if {[llength $lacking]} { lappend missing "[get_full_name $pin] ($cell): no [join $lacking { and no }]" }
  }
}

# SRAMS
set srams 0
set sram_pins 0
foreach db_inst [$block getInsts] {
  if {![[$db_inst getMaster] isBlock]} continue
  incr srams
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "clk"} continue
    if {[tie_driven $iterm]} { incr tied_pins; continue }
    set pin [get_pins "[$db_inst getName]/$mterm"]
    incr sram_pins
    set lacking [checked $pin]
    if {[llength $lacking]} { lappend missing "[$db_inst getName]/$mterm ([[$db_inst getMaster] getName]): no [join $lacking { and no }]" }
  }
}

puts "registers with a clock: $registers, their data pins: $data_pins"
puts "SRAMs: $srams, their inputs: $sram_pins"
puts "registers clocked by a tie cell: [llength $tied] (allowed $allowed_tied)"
puts "register data pins and SRAM inputs on a tie cell, constant and so without checks: $tied_pins"
puts "pins without a setup or a hold check in shift: [llength $missing]"
foreach line [lrange $missing 0 29] { puts "  $line" }
if {[llength $missing] > 30} { puts "  ... and [expr {[llength $missing] - 30}] more" }

set failed {}
if {$registers == 0 || $data_pins == 0} { lappend failed "no register found" }
if {$srams == 0 || $sram_pins == 0} { lappend failed "no SRAM input found" }
if {[llength $missing]} { lappend failed "[llength $missing] pins untimed" }
if {[llength $tied] > $allowed_tied} { lappend failed "[llength $tied] registers clocked by a tie cell" }
if {[llength $failed]} {
  puts "shift timing coverage FAILED: [join $failed {; }]"
  exit 1
}
puts "shift timing coverage passed"
