set_units -time ps -capacitance fF

# CLOCKS
# The clk_fast period is 888.889 ps at 1,125 MHz and 833.333 ps in the 1,200 MHz grade. Every
# setup uncertainty is 3% of its clock's period, rounded to 1 fs.
set fast_period 888.889
if {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne ""} {
  set fast_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk_fast -period $fast_period [get_ports clk_fast]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $fast_period}]] [get_clocks clk_fast]
set_clock_uncertainty -hold 10 [get_clocks clk_fast]

# The dividers are clock gates opened on every second and every fourth clk_fast edge, so
# their outputs are generated clocks that share the clk_fast edges.
create_generated_clock -name clk_div2 -source [get_ports clk_fast] -master_clock clk_fast \
  -edges {1 2 5} [get_pins u_clkrst.u_gate_div2.u_icg/GCLK]
set_clock_uncertainty -setup [format %.3f [expr {0.06 * $fast_period}]] [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# Same for the divide-by-four gate
create_generated_clock -name clk_div4 -source [get_ports clk_fast] -master_clock clk_fast \
  -edges {1 2 9} [get_pins u_clkrst.u_gate_div4.u_icg/GCLK]
set_clock_uncertainty -setup [format %.3f [expr {0.12 * $fast_period}]] [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock gates follow their enables and the clk_cfg mux passes clk_cfg
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off
set_case_analysis 0 [get_ports scan_en]
# The case analysis above already blocks clk_fast at the clk_cfg mux, but check_setup
# traces the clock network without constants and reports the clk_cfg registers as
# clocked twice. Disabling the unused arc keeps that check meaningful.
set_disable_timing -from B1 -to Y [get_cells u_clkrst.u_mux_cfg.u_mux]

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

# STREAM INTERFACES
set fast [at_mean_arrival clk_fast]
set_input_delay {*}$fast -max 400 [get_ports {ref_tdata[*] ref_tvalid}]
set_input_delay {*}$fast -min 0 [get_ports {ref_tdata[*] ref_tvalid}]
set_input_delay {*}$fast -max 480 [get_ports {obs_tdata[*] obs_tvalid}]
set_input_delay {*}$fast -min 0 [get_ports {obs_tdata[*] obs_tvalid}]
set_input_delay {*}$fast -max 360 [get_ports eq_tready]
set_input_delay {*}$fast -min 0 [get_ports eq_tready]
set_output_delay {*}$fast -max 360 [get_ports {eq_tdata[*] eq_tvalid eq_tlast}]
set_output_delay {*}$fast -min 0 [get_ports {eq_tdata[*] eq_tvalid eq_tlast}]

# SCAN PORTS
# In func the scan_en case value disables every SI pin, so scan_in drives no timed path and
# scan_out only follows the last flop of its chain. Both get a nominal 100 ps budget
# against the chain's clock to keep the ports constrained; their real budgets are in the
# shift constraints. The stitching orders the chains by domain, so the clk_cfg chain is the last.
set_input_delay {*}$fast -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$fast -min 0 [get_ports {scan_in[*]}]
set fast_chain_names {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend fast_chain_names "scan_out\[$chain\]"
}
set fast_chain_outputs [get_ports $fast_chain_names]
set cfg_chain_output [get_ports {scan_out[15]}]
set_output_delay {*}$fast -max 100 $fast_chain_outputs
set_output_delay {*}$fast -min 0 $fast_chain_outputs

# REGISTER PORT
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 5000 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_output_delay {*}$cfg -max 100 $cfg_chain_output
set_output_delay {*}$cfg -min 0 $cfg_chain_output

# clk_cfg is asynchronous to the fast clocks. Requests and acknowledges pass two-stage
# synchronizers, and the holding registers are sampled only after the handshake has passed
# them, so each crossing is bounded to one clk_fast period and its hold check is dropped.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks {clk_fast clk_div2 clk_div4}]
# Hold is meaningless across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_fast clk_div2 clk_div4}]
# The way back to clk_cfg has the same handshake, with the same bound
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks {clk_fast clk_div2 clk_div4}] -to [get_clocks clk_cfg]
# Hold is meaningless across the asynchronous boundary
set_false_path -hold -from [get_clocks {clk_fast clk_div2 clk_div4}] -to [get_clocks clk_cfg]

# RESETS
# rst_fast_n is asserted asynchronously and released through a synchronizer on clk_fast.
# Its wire to the synchronizer is bounded to one clk_fast period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_fast_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_fast_n]
# rst_cfg_n is released through a synchronizer on clk_cfg, and gets the same bound
set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_cfg_n]
