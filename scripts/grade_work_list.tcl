source $::env(FLOW_DIR)/platform.tcl
read_db $::env(GRADE_ODB)
source $::env(FLOW_DIR)/corners.tcl
if {[llength $::flow_corners] != 1} { error "one corner in FLOW_CORNERS, not '$::flow_corners'" }

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC because at_mean_arrival picks its reference register from
# the propagated latencies. It is read again afterwards, as sign-off does, because nets whose
# arrival the SDC already asked for keep their reduced model and would miss the port loads.
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1

# The losses of the grade are taken off the released slacks, so the constraints are read at
# 1,125 MHz unless GRADE_PERIOD_PS asks for another period. CLOCK_PERIOD_PS of the caller's
# environment is never used.
set grade_period 888.889
if {[info exists ::env(GRADE_PERIOD_PS)] && $::env(GRADE_PERIOD_PS) ne ""} { set grade_period $::env(GRADE_PERIOD_PS) }
set ::env(CLOCK_PERIOD_PS) $grade_period
read_constraints
set period [get_property [get_clocks clk_fast] period]
if {abs($period - $grade_period) > 0.001} { error "clk_fast period is $period ps, not the $grade_period ps asked for" }
read_spef $::env(GRADE_SPEF)

# Sign-off times with these checks on, and its gating and recovery endpoints are counted here too
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  return [get_name $clock]
}

proc write_path {file path} {
  puts $file [format "%s\t%.3f\t%s\t%s\t%s" [get_full_name [$path pin]] \
    [sta::time_sta_ui [$path slack]] \
    [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]]]
}

# ENDPOINTS
# Worst setup path of every endpoint: pin, slack in ps, launch and capture clock, startpoint
set file [open $::env(GRADE_FILE) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  write_path $file $path
  incr count
}
close $file
puts "$count setup endpoints written to $::env(GRADE_FILE)"

# STREAM INPUTS
# An input's worst path is often hidden behind a worse one at the same register, so every
# path from each stream input is written separately, one line for each endpoint it reaches.
set file [open $::env(GRADE_INPUT_FILE) w]
set count 0
foreach port [get_ports -quiet {ref_* obs_* eq_*}] {
  if {[get_property $port direction] ne "input"} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    write_path $file $path
    incr count
  }
}
close $file
puts "$count stream input paths written to $::env(GRADE_INPUT_FILE)"
report_worst_slack -max
