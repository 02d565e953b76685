# Each DFFHQN flop becomes its SDFH scan twin of the same drive. The scan enable goes to
# scan_en now, and SI takes the flop's own QN until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $name" }
  set old_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $old_name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} { [$scan findITerm $pin] connect [dict get $nets $pin] }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets QN] }
  incr swapped
}
puts "scan replace: $swapped flops swapped"
