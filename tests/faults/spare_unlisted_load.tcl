if {![info exists ::env(FAULT_ODB)]} { error "FAULT_ODB must name a copy of the database" }
set database $::env(FAULT_ODB)
read_db $database
set block [ord::get_db_block]

# C20 U_BUF DRIVES THE NEAREST LOGIC INPUT
# The load's pin leaves its own net for the buffer's output, as a fix would do, and no ECO
# list names the buffer
set cluster c20
set driver [$block findInst spare.$cluster.u_buf]
if {$driver eq "NULL"} { error "no buffer in cluster $cluster" }
lassign [[$driver findITerm Y] getAvgXY] found spare_x spare_y
if {!$found} {
  set box [$driver getBBox]
  set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

set input ""
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) + abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
    if {$input eq "" || $distance < $nearest} {
      set input $iterm
      set nearest $distance
    }
  }
}
if {$input eq ""} { error "no logic input to load spare.$cluster.u_buf with" }

set output [$driver findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare.$cluster.buf_out]
  $output connect $net
}
set old [$input getNet]
$input disconnect
$input connect $net
puts "[[$input getInst] getName]/[[$input getMTerm] getName] moves from [$old getName] to [$net getName],\
  driven by spare.$cluster.u_buf/Y"

write_db $database
