read_db build/orxeq/6_final.odb
set block [ord::get_db_block]

# FLOP IN THE MIDDLE OF CHAIN 0
set chain {}
set file [open build/orxeq/reports/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} { set current $index; continue }
  if {[info exists current] && $current == 0 && [regexp {^\s+\d+ (\S+)$} $line -> name]} { lappend chain $name }
}
close $file
set name [lindex $chain [expr {[llength $chain] / 2}]]
set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
if {$inst eq "NULL"} { error "no flop $name in the database" }

# OPEN SI
[$inst findITerm SI] disconnect
puts "$name/SI disconnected"

write_db build/orxeq/6_final.odb
