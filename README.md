# orxeq

`orxeq` is the observation-path inverse equalizer of a 16-transmitter radio
unit SoC. It captures 1,024 samples of the pre-PA reference and of the feedback
receiver's observation, estimates the cross and power spectra with a 256-point
FFT and Welch averaging, solves for 32 complex inverse taps by a Levinson
recursion in FP32, and filters the captured observation with those taps for the
EVM and ACLR metrics block. It is one flat ASAP7 level of about 46,000 cells and
11 SRAM macros, closed at 1.125 GHz at SS 0.63 V 100 C with 5% OCV.

![Routed layout](doc/images/orxeq_layout.png)

The picture shows the routed design of run route-1, with the M3 and M4 signal
wires over the cells (made by `make picture PICTURE_ODB=build/orxeq/6_final.odb`):
capture SRAMs in the west, spectral SRAMs along the north edge, the solver's
workspace SRAMs on the east edge, and the keep-out in the northeast corner.

## Status

The RTL is frozen at commit eafb68d. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline is fixed: core
196.992 × 123.12 µm, die 201.312 × 127.44 µm (25,655 µm²).

The design is not signed off. The RTL, the testbench, the reference model, the
constraints of both modes and the flow through the clock tree and global
routing are in place. `signoff run --only lock,design,bench,coverage,mutants`
passes. On the scan-stitched database `gatesim`, `equiv`, `crossings`,
`structure`, `size` and the early checks (`sdc`, `constrained`, `exceptions`,
taps) pass, and `rtl` fails on registers that synthesis merged and left
unnamed (see `signoff/pending`). Detailed routing completed with 4 M4 spacing
markers, all at the pins of stacked macro pairs (run route-1), which need a
floorplan change, and a final database and GDS were written. With the flow's
own extraction the routed design misses hold at FF by 24.8 ps on 46 endpoints,
so the hold ECO on the routed database is the next stage. Hand-off views, IR
drop and the whole sign-off run are open.

Figures come from the frozen RTL with the flow of commit 775284e (runs
place-4 and route-1 in `runs/`), the bench, coverage and mutant figures from
the same commit. Timing before sign-off is OpenROAD's, with parasitics
estimated from placement or global routing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Estimate, trigger to loaded taps | at most 20,000 clk_div4 cycles | 18,847 | bench workload run |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | bench workload run |
| Setup WNS at SS, 5% OCV | 0 ps | +2.0 ps clk_fast, +2.9 ps clk_div2, over +50 ps clk_div4 and clk_cfg | route-1, after global route |
| Hold WNS at FF | 0 ps | +12.0 ps after global route; -24.8 ps (clk_fast, 46 endpoints) routed, flow extraction | route-1 |
| Setup WNS at SS, routed | 0 ps | +8.3 ps clk_fast, +35.9 ps clk_div2, flow extraction | route-1 |
| Insertion delay at SS | 350 ps clk_fast, 420 ps divided | 286.5 / 283.3 / 294.7 ps | route-1, clock tree |
| Skew within and across domains at SS | 80 ps | 50.6 within, 58.8 across | route-1, clock tree |
| Clock-pin slew at TT | 60 ps | 45.6 ps | route-1, clock tree |
| SLVT share | at most 28% of cells | 5.5% after scan stitching | `make check-vt` |
| Utilization | 52% at freeze | 52.2% after scan stitching, 55% after the tree and repair | `make check-floorplan`, route-1 |
| Outline | 1.6:1 | 196.992 × 123.12 µm core (1.600:1) | `make floorplan` |
| Signal layers | M1 to M7 | no signal wire above M7 after detailed routing | route-1 |
| Router markers | none | 4, M4 spacing at stacked macro pins | route-1 |
| IR drop | at most 3% per rail | open, needs the routed database | |
| Cells | about 50,000 placed | 47,633 synthesized, 45,858 placed (taps aside) | `make synth`, place-4 |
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
| `make ci` | the test command: model and unit tests, the four-state reset run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on it and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `final` | the flow stages, each saving its database in `build/orxeq/` |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make checks` | four-state reset run, scan shift through all chains, clock insertion and skew, Vt share, floorplan |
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
