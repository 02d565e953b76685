set database [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/orxeq_spare/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# CLUSTER C05
# A grid node on the south edge, whose neighbours leave sites more than 20 um from its masters
set cluster c05
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare.$cluster.* [$inst getName]]} { lappend cells $inst }
}
if {![llength $cells]} { error "no cells of cluster $cluster in the database" }
foreach inst $cells { odb::dbInst_destroy $inst }
foreach tie {tie_hi tie_lo} {
  set net [$block findNet spare.$cluster.$tie]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "cluster $cluster removed, [llength $cells] cells"

write_db $database
