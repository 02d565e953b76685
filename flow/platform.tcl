set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# LIBERTY
set vt_tags {L R SL}
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

proc corner_libs {corner} {
  global lib_dir vt_tags
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach tag $vt_tags {
    dict for {group stamp} $stamps {
      set file $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${stamp}.lib
      if {$group ne "SEQ"} { append file .gz }
      lappend files $file
    }
  }
  return $files
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]
set seq_lib_lvt $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The fakeram macros have only one view, used at every corner
set macro_libs {}
foreach macro $macros { lappend macro_libs $lib_dir/$macro.lib }

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags { lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }
set macro_lefs {}
foreach macro $macros { lappend macro_lefs $lef_dir/$macro.lef }

# CELL CHOICE
# The x4 Q-output flops have no scan twin, so synthesis must map to DFFHQN instead
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT CHECK
# The checker stops on its first error, so its report is captured around it. A failing
# database is kept beside the stage's for inspection.
proc require_legal_placement {stage} {
  sta::redirect_string_begin
  set status [catch {check_placement -verbose} message]
  set report [sta::redirect_string_end]
  if {$status || [regexp {violation|ERROR} $report]} {
    puts $report
    puts $message
    write_db $::env(OUT_DIR)/${stage}_illegal.odb
    error "illegal placement in $stage"
  }
}
