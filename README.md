# orxeq

`orxeq` is the observation-path inverse equalizer of a 16-transmitter radio
unit SoC. It captures 1,024 samples of the pre-PA reference and of the feedback
receiver's observation, estimates the cross and power spectra with a 256-point
FFT and Welch averaging, solves for 32 complex inverse taps by a Levinson
recursion in FP32, and filters the captured observation with those taps for the
EVM and ACLR metrics block. It is one flat ASAP7 level of about 46,000 cells and
11 SRAM macros, closed at 1.125 GHz at SS 0.63 V 100 C with 5% OCV.

![Placed layout](doc/images/orxeq_layout.png)

The picture shows the placed design (made by `make picture` from
`build/orxeq/4_place.odb`): capture SRAMs in the west, spectral SRAMs along the
north edge, the solver's workspace SRAMs on the east edge, and the keep-out in
the northeast corner.

## Status

The RTL is frozen at commit eafb68d. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline is fixed: core
196.992 × 123.12 µm, die 201.312 × 127.44 µm (25,655 µm²).

The design is not signed off. The RTL, the testbench, the reference model, the
constraints of both modes and the flow through scan stitching are in place.
`signoff run --only lock,design,bench,coverage,mutants` passes, and on the
stitched database `crossings`, `structure`, `size` and the early checks
(`sdc`, `constrained`, `exceptions`, taps) pass. Clock trees (hold), routing,
GDS and the whole sign-off run are open. Placement figures come from run place-4 of the frozen RTL (commit
eafb68d, flow of commit 0d88a45), the bench and coverage figures from commit
8eda4e9.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Estimate, trigger to loaded taps | at most 20,000 clk_div4 cycles | 18,847 | bench workload run |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | bench workload run |
| clk_fast setup WNS at SS | 0 ps | +0.7 ps, placed, ideal clocks | `make place` |
| clk_div2 setup WNS at SS | 0 ps | -5.6 ps, placed, ideal clocks | `make place` |
| clk_div4 setup WNS at SS | 0 ps | +323.8 ps, placed, ideal clocks | `make place` |
| clk_cfg setup WNS at SS | 0 ps | +739.7 ps, placed, ideal clocks | `make place` |
| Hold at FF | 0 ps | open, needs clock trees | |
| Insertion delay | 350 ps clk_fast, 420 ps divided | open, needs clock trees | |
| Skew within and across domains | 80 ps | open, needs clock trees | |
| SLVT share | at most 28% of cells | 5.5% after scan stitching | `make check-vt` |
| Utilization | 52% | 52.2% after scan stitching | `make check-floorplan` |
| Outline | 1.6:1 | 196.992 × 123.12 µm core (1.600:1) | `make floorplan` |
| Signal layers | M1 to M7 | open, not routed | |
| IR drop | at most 3% per rail | open, not routed | |
| Cells | about 50,000 placed | 47,633 synthesized, 45,858 placed (taps aside) | `make synth`, `make place` |
| Line and branch coverage | 90% | 99.0% lines, 97.9% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 85% | `signoff run --only mutants` |

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/orxeq.toml`.
  Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
  KLayout, and Python 3 with NumPy (`/usr/bin/python3`).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
  (default `/opt/orfs/flow`), read where it lies.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on it and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each saving its database in `build/orxeq/` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make bench` | the testbench through `signoff run --only bench` |
| `make picture` | the layout picture in `doc/images/` |

`build/` may be a link to a folder elsewhere. `THREADS` sets the thread count
of every tool (default 4).

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `orxeq.sv` |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, its self-test, the cycle model and the case generator |
| `tests/cases/` | generated test inputs and expected results |
| `tests/unit/` | unit testbenches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stage scripts |
| `scripts/` | floorplan check, CI script, layout picture, twiddle table generator |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of deciding runs |
