set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_fast]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In test mode every clock gate passes clk_scan and the clk_cfg mux selects clk_fast, so
# clk_scan reaches every register and SRAM clock pin. The test_mode port itself is left
# free: OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# which would leave every register behind a gate untimed. Its test value is held on the two
# select pins of the clk_cfg mux instead, so that the mux output carries clk_scan and not a
# data arrival of test_mode. scan_en is left free too, so that shift and capture paths are
# both timed, including the hold of the register port's clk_cfg to clk_fast paths in capture.
# A2 takes the inverted test_mode: 0 in test mode turns off the clk_cfg branch.
set_case_analysis 0 [get_pins u_clkrst.u_mux_cfg.u_mux/A2]
# B2 takes test_mode: 1 in test mode passes clk_fast, and so clk_scan.
set_case_analysis 1 [get_pins u_clkrst.u_mux_cfg.u_mux/B2]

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
