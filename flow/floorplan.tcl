source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/floorplan_plan.tcl
set out $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $out/1_synth.v
link_design orxeq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Standard cells as synthesized, plus what the scan flops add, plus about one tap a 25 um
# of row. The macros come on top, and the whole must be 52% of the core.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
  }
}
set db [ord::get_db]
set scan_growth [expr {$flops * ([master_area $db SDFHx1_ASAP7_75t_L] - [master_area $db DFFHQNx1_ASAP7_75t_L])}]
set tap_share 0.015
set needed [expr {($cell_area + $scan_growth) * (1 + $tap_share) + $macro_area}]
puts [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2, %.1f um2 needed at %.0f%%" \
  $cell_area $scan_growth $macro_area $needed [expr {100 * $utilization / 1.0}]]

# The outline is fixed at RTL freeze, so the estimate above is printed only
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "core %.3f x %.3f um, %.1f%% of it needed" $core_width $core_height \
  [expr {100.0 * $needed / ($core_width * $core_height)}]]

set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
# The monitor's square in the northeast corner holds no cells and no routing below M6
set keepout_side [expr {$core_height / 4.0}]
set keepout [list [expr {$x1 - $keepout_side}] [expr {$y1 - $keepout_side}] $x1 $y1]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}[lmap v $keepout {expr {round($v * $dbu)}}]
}

# Rows are cut short at the keep-out, so that neither taps nor rails enter it. The row just
# below it is cut too, since its upper rail lies on the keep-out edge.
set keepout_x [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_y [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y || [$box xMax] <= $keepout_x} continue
  set name [$row getName]
  set site_obj [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_obj {*}$origin $orient HORIZONTAL $sites $spacing
}

# MACROS
set macros [find_macros $block]
set w256 [macro_size $db fakeram_256x64 0]
set h256 [macro_size $db fakeram_256x64 1]
set w128 [macro_size $db fakeram7_128x64 0]
set h128 [macro_size $db fakeram7_128x64 1]
set w32 [macro_size $db fakeram7_256x32 0]
set h32 [macro_size $db fakeram7_256x32 1]

# Capture pairs in two columns in the west third, pins east, stacked about mid-height
set column_west [expr {$x0 + $edge_band}]
set column_east [expr {$column_west + $w256 + $channel}]
set pair_y [snap [expr {$y0 + ($core_height - 2 * $h256 - $stack_gap) / 2.0}] $track_y]
place_at $macros ref0 $column_west $pair_y MY
place_at $macros ref1 $column_west [expr {$pair_y + $h256 + $stack_gap}] MY
place_at $macros obs0 $column_east $pair_y MY
place_at $macros obs1 $column_east [expr {$pair_y + $h256 + $stack_gap}] MY
stack_blockage $block $column_west [expr {$pair_y + $h256}] [expr {$column_west + $w256}]
stack_blockage $block $column_east [expr {$pair_y + $h256}] [expr {$column_east + $w256}]
set west_third [expr {$x0 + $core_width / 3.0}]
if {$column_east + $w256 > $west_third} { error "capture columns end at [expr {$column_east + $w256}] um, beyond the west third" }

# Spectral SRAMs flush with the north edge: the FFT banks face u_xspec, u_pspec faces u_refspec
set group_width [expr {$w128 + $channel + $w256 + $back_gap + $w32 + $channel + $w32}]
set free_west $west_third
set free_east [expr {[lindex $keepout 0] - $back_gap}]
if {$free_east - $free_west < $group_width} { error "spectral SRAMs need $group_width um between the west third and the keep-out" }
set x [snap [expr {$free_west + ($free_east - $free_west - $group_width) / 2.0}] $grid_x]
place_at $macros fft_bank1 $x [expr {$y1 - $h128}] MY
place_at $macros fft_bank0 $x [expr {$y1 - 2 * $h128 - $stack_gap}] MY
stack_blockage $block $x [expr {$y1 - $h128 - $stack_gap}] [expr {$x + $w128}]
set x [expr {$x + $w128 + $channel}]
place_at $macros xspec $x [expr {$y1 - $h256}] R0
set x [expr {$x + $w256 + $back_gap}]
place_at $macros pspec $x [expr {$y1 - $h32}] MY
set x [expr {$x + $w32 + $channel}]
place_at $macros refspec $x [expr {$y1 - $h32}] R0

# Workspace flush with the east edge, pins west, below the output FIFO under the keep-out
set ws_top [snap [expr {[lindex $keepout 1] - $fifo_gap}] $track_y]
place_at $macros ws1 [expr {$x1 - $w128}] [expr {$ws_top - $h128}] R0
place_at $macros ws0 [expr {$x1 - $w128}] [expr {$ws_top - 2 * $h128 - $stack_gap}] R0
stack_blockage $block [expr {$x1 - $w128}] [expr {$ws_top - $h128 - $stack_gap}] $x1

check_macros $block

# PINS
set die_width [expr {$x1 + $margin}]
set die_height [expr {$y1 + $margin}]
set half_x [expr {$die_width / 2.0}]
set half_y [expr {$die_height / 2.0}]
set centre_west [expr {$die_width * 0.42}]
set centre_east [expr {$die_width * 0.58}]
set_io_pin_constraint -pin_names [port_names {ref_*}] -region "left:$half_y-[expr {$die_height - 2}]"
set_io_pin_constraint -pin_names [port_names {obs_*}] -region "left:2-$half_y"
set_io_pin_constraint -pin_names [port_names {eq_*}] -region "right:2-[expr {[lindex $keepout 1] - 2}]"
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region "bottom:[expr {$centre_east + 2}]-[expr {$die_width - 2}]"
set_io_pin_constraint -pin_names [port_names {clk_fast clk_cfg rst_fast_n rst_cfg_n}] -region "bottom:$centre_west-$centre_east"
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] -region "bottom:2-[expr {$centre_west - 2}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# A level that must fit an earlier release's place on the chip takes every signal pin
# from that release's abstract, so that the chip top can use either without change.
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
  set lef_pins [dict create]
  set pin ""
  set file [open $::env(PIN_LEF)]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT { if {$pin ni {"" VDD VSS}} { dict lappend lef_pins $pin [list $layer {*}[lrange $words 1 4]] } }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
      OBS { break }
    }
  }
  close $file
  set tech [$db getTech]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    if {![dict exists $lef_pins $name]} { error "pin $name is not in $::env(PIN_LEF)" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $lef_pins $name] {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
    }
    $bpin setPlacementStatus PLACED
    dict unset lef_pins $name
  }
  if {[dict size $lef_pins]} { error "pins of $::env(PIN_LEF) missing from the design: [dict keys $lef_pins]" }
  puts "placed [llength [$block getBTerms]] pins as in $::env(PIN_LEF)"
}
check_pins $block

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

write_db $out/2_floorplan.odb
