yosys -import
source $::env(FLOW_DIR)/platform.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set sources {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![file exists $line]} { error "RTL file $line in $::env(RTL_FILES) does not exist" }
  lappend sources $line
}
close $list
read_slang --top orxeq {*}$sources
setattr -unset init

hierarchy -check -top orxeq
# Registers stay out of the ROM read ports and the state machines keep their encoding, so
# that every register of the netlist has its RTL name. Folded into the twiddle and seed
# ROMs, and recoded, 44 registers lost their names and the RTL comparison failed.
synth -top orxeq -flatten -nordff -nofsm -run :fine
chformal -remove
opt -purge

# FINE MAPPING
# The stock adder map is left out, since yosys's own carry logic mapped by abc is faster
synth -top orxeq -run fine:check -noabc

# CLOCK GATES
# Registers that share a wide enable get one gate. The new gates take test_mode on their
# test enable, like the divider gates, so that every gate passes clk_scan in shift mode.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 8
set new_gates 0
foreach gate [tee -q -s result.string select -list orxeq/t:$clock_gate_cell] {
  set name [lindex [split $gate /] 1]
  if {[string match {$*} $name]} {
    connect -port $name SE test_mode
    incr new_gates
  }
}
puts "connected SE to test_mode on $new_gates inferred clock gates"

splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Flops come from the LVT library only
dfflibmap -liberty $seq_lib_lvt {*}$dont_use_args
opt

setundef -zero

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
abc -D $::env(CLOCK_PERIOD_PS) {*}$lib_args {*}$dont_use_args -constr $constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# CHECKS
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
