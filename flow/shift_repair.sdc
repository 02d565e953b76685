set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_fast]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Only the flow's shift repair sessions read this file, so that make rebuilds every level's
# database as it was repaired. The case on test_mode holds while the port budgets below are
# taken, from the registers outside the clock gates. Each session then lifts it and holds
# the clk_cfg mux's select pins instead, before it times anything, because OpenSTA passes no
# clock edge through a clock gate whose test enable is held at 1. Sign-off and the chip read
# constraints/shift.sdc, which holds the select pins alone.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port, the resets and the idle clk_cfg input included, is timed on clk_scan
set scan [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
