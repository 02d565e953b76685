# orxeq

`orxeq` is the observation-path inverse equalizer of a 16-transmitter radio
unit SoC. It captures 1,024 samples of the pre-PA reference and of the feedback
receiver's observation, estimates the cross and power spectra with a 256-point
FFT and Welch averaging, solves for 32 complex inverse taps by a Levinson
recursion in FP32, and filters the captured observation with those taps for the
EVM and ACLR metrics block. It is one flat ASAP7 level of about 50,000 placed
cells and 11 SRAM macros, closed at 1.125 GHz at SS 0.63 V 100 C with 5% OCV.

Release 1.2 is revision 1 of the block: a functional ECO, `orxeq_eco1`, on the
routed database of release 1.1. Writes that the register port ignored without
a trace now set `CMD_REJECTED` (and raise `cfg_irq` where its enable is set),
so that a mistyped address is visible to firmware, and `CONFIG` bits 7:4 read
the revision, 1 (ORXEQ interface specification, Revisions).

![Routed layout](doc/images/orxeq_layout.png)

The picture is release 1.1's final database, run release-3 (`make picture`).
The ECO adds 142 cells in a strip along the south edge, most of them among the
register port's cells, and removes 34, which a picture of this size does not
show. The standard cells are coloured by unit: FIR green, spectral estimator yellow, solver
cyan, capture magenta, register port red and clock and reset block blue. Grey
cells are fill, taps and clock buffers. The macros are labelled by role:
capture SRAMs of the reference and observation streams in the west (cap ref,
cap obs), FFT banks, cross, power and reference spectra along the north edge,
the solver's workspace (ws) on the east edge, and the monitor keep-out in the
northeast corner.

## Status

Release 1.1 is commit 475641d with the records that follow it. One
`make signoff THREADS=14` from a clean checkout of that commit, with an empty
build folder (run release-3, 69.2 minutes), rebuilt every stage to GDS, both
ECO rounds included, and ended:

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 484 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    PASS check-models
    checks passed

`lock` is not applicable in a checkout that has no locked limits beside it,
and `record` only writes the figures in a run with `--record`. The release run,
`signoff run signoff/orxeq.toml --release` on the same build from the
project's folder at commit 3703809 (the recorded figures in place), compared the
lock, the record and the committed views and ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 598 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels

The project's own checks (`make checks`) passed in the clean run: the
four-state reset run, the scan shift through all 16 chains, clock insertion and
skew in both modes at SS and FF, the Vt share, the floorplan check and the
model check. `signoff/pending` is empty. The design is signed off.

Release 1.0 (commit 5402ee3, run release-2) was signed off with the model
check's miss on output hold listed as open. Release 1.1 adds the min models
that close it, and a trim round, a second ECO round on the routed and
extracted result that takes FF hold from +0.8 to +8.3 ps in both modes
(`runs/eco.rst`).

The RTL was frozen at commit eafb68d. One change followed, with the sign-off
timing report of run route-3 as its reason: the FIR takes a tap copy that waits
for a frame boundary from the registered frame end, so `eq_tready` no longer
enables the 896 active tap registers (ORXEQ specification, Inverse FIR).

Closed: the RTL, testbench, coverage and mutants; scan; clock trees; routing to
GDS; the incremental ECO and the trim round on the routed database; setup,
hold, slew and every other sign-off check in both modes at every corner; the
hand-off views with shift-mode and min models and their check against flat
timing; the integration notes (`doc/integration.rst`); a directed test written
from the interface specification (`tests/directed/`).

Open: nothing on the pending list. Weaknesses that pass their limits:

- The worst setup path at SS still starts at `eq_tready` (+12.3 ps, into the
  pass control).
- Hold at FF has 8.3 ps to spare in both modes, the trim round's 5 ps target
  plus what routing gave back.
- Three control mutants survive the top-level testbench (sign-off `mutants`,
  85% against 70%), because none can change a port of the top. Unit
  testbenches catch each of them (`doc/verification.rst`, Coverage and
  mutants).
- The timing models leave out the paths of the divided clocks, which have no
  port to refer to, so 14 ports (the resets and the scan ports of the divided
  chains) have their worst flat path outside the models.

## Targets

Every figure comes from run release-3 (commit 475641d): the sign-off run unless
the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Estimate, trigger to loaded taps | at most 20,000 clk_div4 cycles | 18,847 | bench workload run, sign-off `goals` |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | bench workload run, sign-off `goals` |
| Setup WNS, func, 5% OCV | 0 ps | SS +12.3, TT +151.1, FF +227.2 ps | sign-off `slack` |
| Hold WNS, func | 0 ps | SS +21.0, TT +18.5, FF +8.3 ps | sign-off `slack` |
| Hold WNS, shift (scan capture included) | 0 ps | SS +18.0, TT +16.3, FF +8.3 ps | sign-off `slack` |
| Slew | 320 ps | worst 285.7 ps at SS, no pin over | sign-off `electrical` |
| Insertion delay at SS, routed | 350 ps clk_fast, 420 ps divided | 334.5 / 343.0 / 329.5 ps (late, with derates) | `make checks` |
| Skew at SS, routed | 80 ps within and across | 39.6 / 63.1 / 51.8 within, 63.1 clk_div2 to clk_fast, 56.7 clk_div4 to clk_fast | `make checks` |
| Clock-pin slew at TT | 60 ps | 52.1 ps | sign-off `clocks` |
| IR drop | at most 3% per rail | 2.26% VDD, 1.30% VSS | sign-off `ir` |
| Power, workload at TT | none | 59.8 mW (46.1 mW of it the SRAMs' stated figures, an estimate) | sign-off `power` |
| DRC, LVS | clean | 0 judged markers, LVS clean | sign-off `drc`, `lvs` |
| Router markers | none | 0 | sign-off `routing` |
| SLVT share | at most 28% of cells | 5.06% | `make checks` |
| Utilization | 52% at freeze | 52.2% placed, 54.9% final | `make checks` |
| Outline | 25,654 to 25,657 µm² | 201.312 × 127.44 µm die, 25,655 µm² | sign-off `goals` |
| Signal layers | M1 to M7 | none above M7 | sign-off `routing` |
| Cells | about 50,000 placed | 47,923 synthesized, 50,519 placed in the final layout | sign-off `size`, `placement` |
| Timing models against flat timing | within 5 ps at every port | setup +2.9 ps, hold -2.9 ps at most | `make checks` (model check) |
| Line and branch coverage | 90% | 99.1% lines, 98.1% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 85% | sign-off `mutants` |

## Rebuild

`make signoff` rebuilds everything from the committed files into `build/orxeq/`
and runs the sign-off command and the own checks. Run release-3 took 69.2
minutes with `THREADS=14` on 15 cores: 39.7 minutes to GDS and views (detailed
routing 9.2 minutes, the first ECO round 6.5, the trim round 4.7) and 29.5
minutes of sign-off and own checks. Detailed routing peaks at about 11 GB of
memory. The clean build of release-3 gave the same database as the build from
which the committed views were taken, to the byte in every view.

## Hand-off views

`make views` writes the views of the final database into `build/orxeq/views/`:
the abstract `orxeq.lef`, Liberty models of the functional mode at SS, TT and
FF (`orxeq_slow.lib`, `orxeq_typical.lib`, `orxeq_fast.lib`) and of the shift
mode at SS and FF (`orxeq_shift_slow.lib`, `orxeq_shift_fast.lib`), each with a
min model (`orxeq_slow_min.lib` and so on) for the early paths, the
constraints, the routed netlist, the SPEF and the GDS with the SRAMs as black
boxes. Each model is written in a session with its own corner alone. The chip
reads a model with `read_liberty -max` and its min model with
`read_liberty -min` (`doc/integration.rst`, Min models). The abstract and the
models are also committed in `views/` (`make commit-views`), and sign-off's
`rebuilt` check compares them with the rebuilt ones. `make check-models` times
each model pair at the ports against flat timing of the same database.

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
| `make ci` | the test command: model, unit and directed tests, the four-state reset run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on it and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `trim`, `final` | the flow stages, each saving its database in `build/orxeq/` |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make checks` | four-state reset run, scan shift through all chains, clock insertion and skew in both modes, Vt share, model check, floorplan |
| `make views` | hand-off views in `build/orxeq/views/` (LEF, Liberty per corner and mode, SDC, netlist, SPEF, GDS) |
| `make check-models` | the timing models and min models against flat timing at the ports |
| `make commit-views` | copies the abstract and the models into `views/` |
| `make check-floorplan` | holds a database to the floorplan targets |
| `make bench` | the testbench through `signoff run --only bench` |
| `make picture` | the layout picture in `doc/images/` |
| `python3 scripts/integration_tables.py --build build/orxeq --run NAME` | the generated tables of the integration notes |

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
| `tests/directed/` | a directed test of the register port and streams, written from the interface specification |
| `tests/faults/` | the planted faults that each own check must catch |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stage scripts |
| `scripts/` | own checks, CI script, layout picture, twiddle table generator |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, integration |
| `views/` | the committed abstract and timing models |
| `runs/` | the run table, the records of deciding runs and `signoff.csv` |
