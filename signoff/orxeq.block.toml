[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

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
