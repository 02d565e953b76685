set database [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/orxeq_spare/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# C20 U_INV_A DRIVES U_INV_B
set cluster c20
set driver [$block findInst spare.$cluster.u_inv_a]
set load [$block findInst spare.$cluster.u_inv_b]
if {$driver eq "NULL" || $load eq "NULL"} { error "no inverters in cluster $cluster" }
set output [$driver findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare.$cluster.inv_a_out]
  $output connect $net
}
set input [$load findITerm A]
set tie [$input getNet]
$input disconnect
$input connect $net
puts "spare.$cluster.u_inv_b/A moves from [expr {$tie eq "NULL" ? "no net" : [$tie getName]}] to [$net getName], driven by spare.$cluster.u_inv_a/Y"

write_db $database
