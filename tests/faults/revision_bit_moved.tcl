read_db build/orxeq_spare/6_final.odb
set block [ord::get_db_block]

# BIT 5 FROM ITS TIELO TO ITS TIEHI
set gate [$block findInst spare_rev_gate5]
set high [$block findInst spare_rev_hi5]
if {$gate eq "NULL" || $high eq "NULL"} { error "no revision bit 5 cells in the database" }
set tie [$high findITerm H]
set net [$tie getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_rev_hi5_net]
  $tie connect $net
}
set input [$gate findITerm A]
set old [$input getNet]
$input disconnect
$input connect $net
puts "spare_rev_gate5/A moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"

write_db build/orxeq_spare/6_final.odb
write_verilog -remove_cells {FILLER* DECAP*} build/orxeq_spare/6_final.v
