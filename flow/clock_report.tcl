source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)

read_db $out/$stage.odb
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Each register clock pin (macros too) at its active edge, midway between early and late
set arrivals [::clock_arrival::latencies]
set report [open $reports/clock_${stage}_$corner.txt w]
puts $report "Clock arrivals at the register pins of $stage, $corner corner, in ps"
puts $report ""
puts $report [format "%-20s %7s %8s %8s %8s %8s" domain pins min mean max spread]
proc spread_row {report label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  puts $report [format "%-20s %7d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] \
    [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}
set domain_times {}
dict for {clock pins} $arrivals {
  set times {}
  dict for {pin corners} $pins { lappend times [lindex [dict values $corners] 0] }
  dict set domain_times $clock $times
  spread_row $report $clock $times
}
# The related clocks exchange data in every direction, so each pair is judged over all its registers
foreach pair {{clk_fast clk_div2} {clk_fast clk_div4} {clk_div2 clk_div4}} {
  lassign $pair first second
  if {![dict exists $domain_times $first] || ![dict exists $domain_times $second]} continue
  spread_row $report "$first+$second" [concat [dict get $domain_times $first] [dict get $domain_times $second]]
}

# SLEW
# Worst transition at any register clock pin of each domain
puts $report ""
puts $report [format "%-20s %12s %s" domain "slew (ps)" pin]
dict for {clock pins} $arrivals {
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  puts $report [format "%-20s %12.1f %s" $clock $worst $worst_pin]
}
close $report
puts [exec cat $reports/clock_${stage}_$corner.txt]
