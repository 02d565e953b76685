# Deliberate fault for the model check: the clock-to-output arc of eq_tvalid is taken out
# of the built functional models of the fast corner, the model and the min model.
foreach file {build/orxeq/views/orxeq_fast.lib build/orxeq/views/orxeq_fast_min.lib} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pin [lsearch -regexp $lines {^\s*pin\("eq_tvalid"\) \{$}]
  if {$pin < 0} { error "$file has no pin eq_tvalid" }
  set start [lsearch -regexp -start $pin $lines {^\s*timing\(\) \{$}]
  if {$start < 0} { error "$file has no timing group on eq_tvalid" }
  set depth 0
  for {set end $start} {$end < [llength $lines]} {incr end} {
    set line [string trim [lindex $lines $end]]
    if {[string match *\{ $line]} { incr depth }
    if {$line eq "\}"} { incr depth -1 }
    if {!$depth} break
  }
  set channel [open $file w]
  puts -nonewline $channel [join [lreplace $lines $start $end] \n]
  close $channel
  puts "$file: lines [expr {$start + 1}] to [expr {$end + 1}] taken out, the arc of eq_tvalid"
}
