set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/orxeq/6_final.odb"}]
set slvt_limit 28.0
if {![file exists $database]} {
  puts "FAIL check-vt: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL check-vt: $database holds no block"
  exit 1
}

# COUNT
# Taps, fill and decap have no transistors in a signal path, and macros are no standard cells
set counts [dict create L 0 R 0 SL 0]
set excluded [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr excluded [string tolower $kind]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
if {[llength $unknown]} {
  puts "FAIL check-vt: no threshold flavor in the names of [llength $unknown] cells, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL check-vt: $database has no standard cell"
  exit 1
}

# REPORT
puts "database $database"
puts [format "%-6s %8s %8s" flavor cells share]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  puts [format "%-6s %8d %7.2f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts [format "%-6s %8d" total $total]
set left_out {}
dict for {kind count} $excluded { lappend left_out "$count $kind" }
puts "not counted: [expr {[llength $left_out] ? [join $left_out {, }] : {nothing}}]"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
  puts [format "FAIL check-vt: SLVT is %.2f%% of the standard cells, above the specification's %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS check-vt: SLVT %.2f%%, limit %.0f%%" $share $slvt_limit]
