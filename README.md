# orxeq

`orxeq` is the observation-path inverse equalizer of a 16-transmitter radio
unit SoC. It captures 1,024 samples of the pre-PA reference and of the feedback
receiver's observation, estimates the cross and power spectra with a 256-point
FFT and Welch averaging, solves for 32 complex inverse taps by a Levinson
recursion in FP32, and filters the captured observation with those taps for the
EVM and ACLR metrics block. It is one flat ASAP7 level of about 50,000 placed
cells and 11 SRAM macros, closed at 1.125 GHz at SS 0.63 V 100 C with 5% OCV.

![Routed layout](doc/images/orxeq_layout.png)

The picture shows the final database of run route-3 with the M3 and M4 signal
wires over the cells (made by `make picture PICTURE_ODB=build/orxeq/6_final.odb`):
capture SRAMs in the west, spectral SRAMs along the north edge, the solver's
workspace SRAMs on the east edge, and the keep-out in the northeast corner.

## Status

The RTL is frozen at commit eafb68d. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline is fixed: core
196.992 × 123.12 µm, die 201.312 × 127.44 µm (25,655 µm²).

The design is not signed off. The whole `signoff run signoff/orxeq.toml` on the
final database of run route-3 (flow of commit bfad86b) passes every check but
two: setup at SS misses by 14.9 ps on 234 endpoints of the FIR's tap load
enable, and 5 pins miss the slew limit at SS (337.7 ps against 320). Both stand
in `signoff/pending` with their figures, so the verdict is `SIGNOFF OPEN` (27
checks pass, `slack` and `electrical` open). Hold and removal pass in both
modes at every corner, including the scan capture cycle between the clk_cfg and
clk_fast registers. `rtl` proves the final netlist equal to the RTL register by
register, and `drc`, `lvs`, `ir`, `gatesim`, `power`, `routing` and the clock
checks pass. The project's own checks (`make checks`) pass: the four-state
reset run, the scan shift through all 16 chains, the clock check in both modes
at SS and FF, the Vt share and the floorplan check.

Closed: the RTL and its freeze, the testbench and coverage, scan stitching, the
clock trees, routing to GDS, the ECO stage, hand-off views (`make views`), the
sign-off record (`runs/signoff.csv`) and the own checks with their planted
faults. Open: the two timing misses above. The ECO's reroute moves the tap load
enable's wiring by about 15 ps, and a run that repaired with 20 ps of margin
came out worse (route-4, -120.9 ps), so the next step is to register the enable
nearer its 896 loads, which needs an RTL change with this report as its reason.
The figures below come from run route-3 and its sign-off run
(`runs/signoff.rst`), with the flow of commit bfad86b.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Estimate, trigger to loaded taps | at most 20,000 clk_div4 cycles | 18,847 | bench workload run, sign-off `goals` |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | bench workload run, sign-off `goals` |
| Setup WNS, func, 5% OCV | 0 ps | SS -14.9 ps (234 endpoints), TT +88.3 ps, FF +138.1 ps | sign-off of route-3 |
| Hold WNS, func | 0 ps | SS +26.0 ps, TT +24.6 ps, FF +12.4 ps | sign-off of route-3 |
| Hold WNS, shift (scan capture included) | 0 ps | SS +21.9 ps, TT +20.9 ps, FF +12.4 ps | sign-off of route-3 |
| Slew at SS | 320 ps | 5 pins at up to 337.7 ps | sign-off of route-3 |
| Insertion delay at SS, routed | 350 ps clk_fast, 420 ps divided | 321.1 / 332.3 / 315.3 ps (late, with derates) | `make checks` on route-3 |
| Skew at SS, routed | 80 ps within and across | 49.0 / 74.4 / 38.1 within, 64.2 clk_div2 to clk_fast, 26.8 clk_div4 to clk_fast | `make checks` on route-3 |
| Clock-pin slew at TT | 60 ps | 49.5 ps | sign-off `clocks` |
| IR drop | at most 3% per rail | 2.20% VDD, 1.31% VSS | sign-off `ir` |
| Power, workload at TT | none | 59.9 mW (46.1 mW of it the SRAMs' stated figures, an estimate) | sign-off `power` |
| DRC, LVS | clean | 0 judged markers, LVS clean | sign-off `drc`, `lvs` |
| Router markers | none | 0 | route-3 |
| SLVT share | at most 28% of cells | 5.40% | `make checks` on route-3 |
| Utilization | 52% at freeze | 52.2% placed, 57.1% final | `make check-floorplan` |
| Outline | 1.6:1 | 196.992 × 123.12 µm core (1.600:1) | `make floorplan` |
| Signal layers | M1 to M7 | none above M7 | sign-off `routing` |
| Cells | about 50,000 placed | 47,937 synthesized, 55,797 in the final layout | sign-off `size`, `placement` |
| Line and branch coverage | 90% | 99.1% lines, 98.1% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 85% | sign-off `mutants` |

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
| `make ci` | the test command: model and unit tests, the four-state reset run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on it and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `final` | the flow stages, each saving its database in `build/orxeq/` |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make checks` | four-state reset run, scan shift through all chains, clock insertion and skew in both modes, Vt share, floorplan |
| `make views` | hand-off views in `build/orxeq/views/` (LEF, Liberty per corner, SDC, netlist, SPEF, GDS) |
| `make check-floorplan` | holds a database to the floorplan targets |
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
| `tests/faults/` | the planted faults that each own check must catch |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stage scripts |
| `scripts/` | own checks, CI script, layout picture, twiddle table generator |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | the run table, the records of deciding runs and `signoff.csv` |
