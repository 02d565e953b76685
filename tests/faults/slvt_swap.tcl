read_db build/orxeq/6_final.odb
set db [ord::get_db]

# SWAP TO SLVT
# Each L or R cell takes its SL twin, which has the same footprint and pins
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db build/orxeq/6_final.odb
