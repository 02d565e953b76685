# Creates the spare clusters that flow/spare_grid.py packed, at their places, fixed
proc place_spare_cells {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  source $file
  foreach cell $spare_cells {
    lassign $cell name master_name x y orient connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set cluster [join [lrange [split $name .] 0 end-1] .]
    foreach {pin tie} $connections {
      set net [$block findNet $cluster.$tie]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $cluster.$tie] }
      [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  # The later sessions keep start cells untouched, and global_connect passes such cells by
  global_connect
  return [llength $spare_cells]
}
