include = "signoff/orxeq.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"
build = "build/orxeq"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement; the clock gates that synthesis infers take test_mode on their test enable, which the RTL's register enables lack, so the comparison holds test_mode at its functional value"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the interface has writable bits 31:30, so synthesis removes their holding flops"

[[crossing]]
scheme = "reset"
from = ["rst_fast_n"]
to = ["u_clkrst.u_sync_rst_fast.stage"]
modes = ["func"]
reason = "asserted asynchronously at the port and released through a three-stage synchronizer on clk_fast"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clkrst.u_sync_rst_cfg.stage"]
modes = ["func"]
reason = "asserted asynchronously at the port and released through a three-stage synchronizer on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_crossing.cfg_state[0]", "u_regs.u_crossing.fast_state[1]", "u_regs.irq_fast", "u_clkrst.u_sync_rst_cfg.stage[2]"]
reason = "request and acknowledge levels of the four-phase register handshake, the interrupt level, and the clk_cfg release that lets the fast side take requests; each a single level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.hold_we", "u_regs.u_crossing.hold_addr", "u_regs.u_crossing.hold_wdata"]
reason = "clk_cfg holding registers, stable from before the request rises until the acknowledge has returned; the fast side loads them only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.hold_rdata"]
reason = "fast-side read data, loaded before the acknowledge rises and stable until the request falls; the clk_cfg side loads it only when its synchronized acknowledge rises"

# The scan ports carry no function in func; the constraints give them a nominal budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[retimed]]
registers = ["spec_rd_addr*", "u_spectral.welch_i*", "u_spectral.welch_d_half", "u_spectral.write_addr*", "u_spectral.xspec_a*", "u_spectral.xspec_b_addr*", "u_spectral.ref_addr*", "u_spectral.p2_cross", "u_spectral.p3_cross", "u_spectral.p4_cross", "u_spectral.u_xspec.we", "u_fir.g_lane*.u_lane.product_carry*", "u_solver.u_fma.gap_signed*"]
reason = "synthesis merges these registers with others of the same next state (address and pipeline copies), and the surviving flops keep no name of the RTL"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

# FAULTS
# Each of the project's own checks is seen to fail once on a bad design or layout
[[fault]]
name = "unreset_stream_valid"
patch = "tests/faults/unreset_stream_valid.patch"
command = "make four-state"
says = "eq_tvalid is x"

[[fault]]
name = "open_scan_input"
build = "openroad -threads 4 -no_splash -exit tests/faults/open_scan_input.tcl"
command = "make scan-shift"
says = "1 of 16 chains do not shift as listed"
needs = ["build/orxeq/6_final.odb"]

[[fault]]
name = "weak_clock_buffer"
build = "openroad -threads 4 -no_splash -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clocks CLOCK_SPEF=build/orxeq/6_final.spef"
says = "clk_div2 skew"
needs = ["build/orxeq/6_final.odb", "build/orxeq/6_final.spef"]

[[fault]]
name = "slvt_swap"
build = "openroad -threads 4 -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt"
says = "FAIL check-vt: SLVT is"
needs = ["build/orxeq/6_final.odb"]

[[fault]]
name = "macro_in_keepout"
build = "openroad -threads 4 -no_splash -exit tests/faults/macro_in_keepout.tcl"
command = "make check-floorplan"
says = "lies in the keep-out"
needs = ["build/orxeq/4_place.odb"]

[[fault]]
name = "model_without_arc"
build = "tclsh tests/faults/model_without_arc.tcl"
command = "make check-models CHECK_MODELS_DIR=build/orxeq/views CHECK_MODEL_TAGS=fast THREADS=4"
says = "only in the flat timing"
needs = ["build/orxeq/6_final.odb", "build/orxeq/6_final.spef", "build/orxeq/views/orxeq_fast.lib", "build/orxeq/views/orxeq_fast_min.lib"]
