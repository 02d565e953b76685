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

The speed grade `orxeq_1200` (revision 1 at 1,200 MHz, `signoff/orxeq_1200.toml`)
is built by `make grade` and signed off in run grade-1 (commit 6606630) on every
physical and timing check: setup +5.3 ps at SS, hold +5.3 ps at FF, IR drop
1.99% VDD, DRC and LVS clean, own checks passed (`runs/grade.rst`). Its
verdict is open on the locked testbench's `test=gap`, which does not finish at
833.333 ps, and on the coverage, mutants and gate-level runs that need it
(`signoff/pending`). It is not yet released; the figures below are release
1.2's.

Release 1.2 is commit 038a392 with the records that follow it. It holds two
levels, each with its own sign-off configuration:

| Level | What it is | Configuration | Database | Status |
|---|---|---|---|---|
| `orxeq` | release 1.1, revision 0, rebuilt unchanged by `make` | `signoff/orxeq.toml` | `build/orxeq/6_final.odb` | SIGNOFF PASS, run release-4 |
| `orxeq_eco1` | release 1.2, revision 1, the functional ECO on release 1.1's final database | `signoff/orxeq_eco1.toml` | `build/orxeq_eco1/6_final.odb` | SIGNOFF PASS with `frozen` passed, run release-4 |

One `make signoff THREADS=14` from a clean checkout of commit 30f4f4e, with an
empty build folder (run release-4, 119.6 minutes), rebuilt release 1.1 to GDS,
built the ECO on its final database, and ended:

    orxeq (release 1.1)
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 708 s
    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    orxeq_eco1 (release 1.2)
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  frozen       7 of 7 items passed, 227 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS orxeq_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    checks passed (make checks, release 1.1)
    checks passed (make eco1-checks, the ECO)

The two commits after 30f4f4e change no result: 3d4dd08 folds a repeated loop
of `flow/eco_function.tcl` into a procedure (the session then wrote a database
equal to the byte to the earlier one), and 038a392 gives make a default goal.
`lock` is not applicable in a checkout that has no locked limits beside it,
`record` only writes the figures in a run with `--record`, and the ECO lists no
fault of its own, since it adds no project check; its own checks are those of
release 1.1, whose faults are planted in release 1.1's configuration.

The project's own checks (`make checks` on release 1.1, `make eco1-checks` on
the ECO) passed on both databases: the four-state reset run (on each level's
RTL and bench), the scan shift through all 16 chains, clock insertion and skew
in both modes at SS and FF, the Vt share, the floorplan check and the model
check. `signoff/pending` is empty. Both levels are signed off.

The release runs, `signoff run signoff/orxeq.toml --release` and
`signoff run signoff/orxeq_eco1.toml --release` on release-4's build from the
project's folder at commit cc7cbb4 (the recorded figures in place), compared the
lock, the record and the committed views and ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 708 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 338 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS orxeq_eco1: 31 passed; not applicable: antenna, levels, faults

### What changed in release 1.2

Firmware bring-up asked that a mistyped register address be visible. Writes to
`ID`, `SCALE`, `CONFIG` and every unlisted address are still ignored, and now
set `CMD_REJECTED`; `CONFIG` bits 7:4 read 1. Nothing else changes: a `CTRL`
write with no command bit stays a silent no-op, `DROP_COUNT` keeps its
write-clear, reads have no side effects, and the handshake timing is unchanged
(`doc/interface.rst`, Revisions).

The change was made as an ECO, so that release 1.1's RTL, scripts and database
stay as they are. The RTL and test changes are the patch `eco/orxeq_eco1.patch`,
applied by make to a copy. The copy is synthesized with release 1.1's script,
and `flow/eco_patch.py` compares its netlist with release 1.1's at all 8,313
register, clock gate and macro inputs and output ports (random simulation, then
a SAT sweep in ABC): two registers change, `u_regs.sticky[5]` (`CMD_REJECTED`)
and bit 4 of the read data register. `flow/eco_function.tcl` brings their cones
(127 cells) into the routed database behind 15 boundary buffers, removes the 34
cells that then drive nothing, and places the new cells in free sites with
every other cell locked. The ECO sessions of release 1.1 repair setup, slew and
hold on the changed nets only (they found nothing to repair), and the router
routes the 270 changed nets. Sign-off's `frozen` check holds ports, pins, pin
order, outline, clock tree and placement to release 1.1's final database:
142 cells added, 34 removed (listed under `except`), none resized or moved, 375
nets rerouted, each within the ECO's own targets (`runs/eco1.rst`).

### Release 1.1

Release 1.1 is commit 475641d (run release-3, SIGNOFF PASS, 69.2 minutes from
a clean checkout). Release 1.0 (commit 5402ee3, run release-2) was signed off
with the model check's miss on output hold listed as open; release 1.1 added
the min models that close it, and a trim round, a second ECO round on the
routed and extracted result that takes FF hold from +0.8 to +8.3 ps in both
modes (`runs/eco.rst`). The RTL was frozen at commit eafb68d. One change
followed, with the sign-off timing report of run route-3 as its reason: the FIR
takes a tap copy that waits for a frame boundary from the registered frame end,
so `eq_tready` no longer enables the 896 active tap registers (ORXEQ
specification, Inverse FIR).

### Closed and open

Closed: the RTL, testbench, coverage and mutants; scan; clock trees; routing to
GDS; the incremental ECO and the trim round on the routed database; setup,
hold, slew and every other sign-off check in both modes at every corner; the
hand-off views with shift-mode and min models and their check against flat
timing; the integration notes (`doc/integration.rst`); a directed test written
from the interface specification (`tests/directed/`); and the functional ECO
of revision 1 with its own sign-off, views and checks.

Open: nothing on the pending list. Weaknesses that pass their limits:

- The worst setup path at SS still starts at `eq_tready` (+12.3 ps in release
  1.1, +12.1 ps in the ECO, into the pass control).
- Hold at FF has 8.3 ps to spare in release 1.1 and 8.1 ps in the ECO, in both
  modes.
- Three control mutants survive the top-level testbench (sign-off `mutants`,
  85% against 70%, on both levels), because none can change a port of the top.
  Unit testbenches catch each of them (`doc/verification.rst`, Coverage and
  mutants).
- The timing models leave out the paths of the divided clocks, which have no
  port to refer to, so 14 ports (the resets and the scan ports of the divided
  chains) have their worst flat path outside the models.
- Three outcomes of the new `CMD_REJECTED` cause are specified but not tested:
  a rejected write in the clk_fast cycle of another `STATUS` event, one
  abandoned by `rst_cfg_n`, and the `cfg_irq` pulse between a clear and a
  rejected write that follows at once (`doc/verification.rst`, Revision 1).
- The ECO's new cells reach release 1.1's start nets through 15 buffers, which
  the patched synthesis does not have; `equiv` proves the result equal to the
  patched netlist.

## Targets

The figures are those of the released database, the ECO `orxeq_eco1`, from run
release-4 (commit 30f4f4e): the sign-off run unless the source says otherwise.
Release 1.1's own figures are in `runs/eco1.rst` beside them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Estimate, trigger to loaded taps | at most 20,000 clk_div4 cycles | 18,847 | bench workload run, sign-off `goals` |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | bench workload run, sign-off `goals` |
| Setup WNS, func, 5% OCV | 0 ps | SS +12.1, TT +150.7, FF +227.1 ps | sign-off `slack` |
| Hold WNS, func | 0 ps | SS +21.7, TT +18.5, FF +8.1 ps | sign-off `slack` |
| Hold WNS, shift (scan capture included) | 0 ps | SS +18.2, TT +17.1, FF +8.1 ps | sign-off `slack` |
| Slew | 320 ps | worst 285.7 ps at SS, no pin over | sign-off `electrical` |
| Insertion delay at SS, routed | 350 ps clk_fast, 420 ps divided | 334.7 / 343.1 / 329.5 ps (late, with derates) | `make eco1-checks` |
| Skew at SS, routed | 80 ps within and across | 39.9 / 63.1 / 51.8 within, 63.1 clk_div2 to clk_fast, 56.9 clk_div4 to clk_fast | `make eco1-checks` |
| Clock-pin slew at TT | 60 ps | 52.1 ps | sign-off `clocks` |
| IR drop | at most 3% per rail | 2.26% VDD, 1.30% VSS | sign-off `ir` |
| Power, workload at TT | none | 59.8 mW (46.1 mW of it the SRAMs' stated figures, an estimate) | sign-off `power` |
| DRC, LVS | clean | 0 judged markers, LVS clean | sign-off `drc`, `lvs` |
| Router markers | none | 0 | sign-off `routing` |
| SLVT share | at most 28% of cells | 5.13% | `make eco1-checks` |
| Utilization | 52% at freeze | 52.2% placed (release 1.1), 54.9% final | `make eco1-checks` |
| Outline | 25,654 to 25,657 µm² | 201.312 × 127.44 µm die, 25,655 µm² | sign-off `goals` |
| Signal layers | M1 to M7 | none above M7 | sign-off `routing` |
| Cells | about 50,000 placed | 47,676 synthesized (patched RTL), 50,627 placed in the final layout (release 1.1: 50,519) | sign-off `size`, `placement` |
| Timing models against flat timing | within 5 ps at every port | setup +2.9 ps, hold -2.9 ps at most (3,376 comparisons) | `make eco1-checks` (model check) |
| Line and branch coverage | 90% | 99.1% lines, 98.1% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 85% | sign-off `mutants` |
| ECO: start cells moved, resized | none | 0, 0 | sign-off `frozen`, `goals` |
| ECO: cells added, removed | at most 160, 34 | 142, 34 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most 405 | 375 | sign-off `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged from release 1.1 | unchanged (34 removed cells listed) | sign-off `frozen` |

## Rebuild

`make signoff` rebuilds both levels from the committed files: release 1.1 into
`build/orxeq/` and the ECO into `build/orxeq_eco1/`, then runs the sign-off
command on each and the own checks on each database. `make` alone builds
release 1.1's database and views as before, and its committed views still
compare equal. `make eco1` builds the ECO from release 1.1's final database,
applying the patch to a copy in `build/orxeq_eco1/src/`. Run release-4 took
119.6 minutes with `THREADS=14` on 15 cores: 57.5 minutes for release 1.1 to
GDS and views, then 28.5 for the ECO to GDS and views while release 1.1 was
signed off (its detailed routing 12.4), 15.5 for the ECO's sign-off beside
release 1.1's own checks, and 18.1 for the ECO's own checks. Other work shared
the machine during the run. The ECO's own stages run with
`ECO_THREADS` (8), so that its routing repeats whatever release 1.1 is built
with. Release 1.1's detailed routing peaks at about 11 GB of memory, the
ECO's at 10 GB. The clean build of release-4 gave the same databases as the
builds from which the committed views were taken, to the byte in every view.

## Hand-off views

`make views` writes the views of release 1.1's final database into
`build/orxeq/views/`, and `make eco1-views` those of the ECO into
`build/orxeq_eco1/views/`: the abstract `orxeq.lef`, Liberty models of the
functional mode at SS, TT and FF (`orxeq_slow.lib`, `orxeq_typical.lib`,
`orxeq_fast.lib`) and of the shift mode at SS and FF (`orxeq_shift_slow.lib`,
`orxeq_shift_fast.lib`), each with a min model (`orxeq_slow_min.lib` and so on)
for the early paths, the constraints, the routed netlist, the SPEF and the GDS
with the SRAMs as black boxes. Each model is written in a session with its own
corner alone. The chip reads a model with `read_liberty -max` and its min model
with `read_liberty -min` (`doc/integration.rst`, Min models). The abstract and
the models are committed in `views/` for release 1.1 (`make commit-views`) and
in `views/orxeq_eco1/` for release 1.2 (`make eco1-commit-views`), and each
sign-off configuration's `rebuilt` check compares them with the rebuilt ones.
The ECO's abstract is equal to release 1.1's. `make check-models` times each
model pair at the ports against flat timing of the same database.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/orxeq.toml`
  (release 1.1) and `signoff/orxeq_eco1.toml` (the ECO), which share
  `signoff/orxeq.block.toml`. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang` and its ABC (`yosys-abc`), OpenROAD,
  Verilator 5, Icarus Verilog, KLayout, GNU patch, and Python 3 with NumPy
  (`/usr/bin/python3`).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
  (default `/opt/orfs/flow`), read where it lies.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model, unit and directed tests, the four-state reset run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on it and the floorplan check; for the ECO, its unit and directed tests and `signoff run --only design,bench` on the patched copy |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `trim`, `final` | the flow stages of release 1.1, each saving its database in `build/orxeq/` |
| `make eco1` | the functional ECO on release 1.1's final database, in `build/orxeq_eco1/` |
| `make eco1-source` | the patched copy of the RTL and tests in `build/orxeq_eco1/src/` |
| `make eco1-views`, `eco1-checks`, `eco1-commit-views` | the ECO's views, own checks and committed views |
| `make eco1-except` | prints the frozen table's `except` list from the ECO's build |
| `make signoff` | both levels to GDS, then the whole `signoff run` of each and the project's own checks on each |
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
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, integration |
| `views/` | the committed abstract and timing models, release 1.2's in `views/orxeq_eco1/` |
| `eco/` | the patch of the functional ECO: RTL and tests of revision 1 |
| `runs/` | the run table, the records of deciding runs and `signoff.csv` |
