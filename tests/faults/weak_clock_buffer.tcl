read_db build/orxeq/6_final.odb
set block [ord::get_db_block]

# CLK_DIV2 BUFFER WITH THE MOST LEAF BUFFERS
set chosen NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match *clk_div2* [$inst getName]]} continue
  set buffers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} { incr buffers }
  }
  if {$buffers > $most} {
    set chosen $inst
    set most $buffers
  }
}
if {$chosen eq "NULL"} { error "no clk_div2 tree buffer drives a leaf buffer" }

# WEAKEST SIZE
$chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "[$chosen getName], driving $most leaf buffers, resized to BUFx2_ASAP7_75t_R"

write_db build/orxeq/6_final.odb
