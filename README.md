# orxeq

`orxeq` is the observation-path inverse equalizer of a 16-transmitter radio
unit SoC. It captures 1,024 samples of the pre-PA reference and of the feedback
receiver's observation, estimates the cross and power spectra with a 256-point
FFT and Welch averaging, solves for 32 complex inverse taps by a Levinson
recursion in FP32, and filters the captured observation with those taps for the
EVM and ACLR metrics block. It is one flat ASAP7 level of about 50,000 placed
cells and 11 SRAM macros, closed at 1.125 GHz at SS 0.63 V 100 C with 5% OCV.

Release 1.5.1 is release 1.5 with shift constraints that time every register.
`constraints/shift.sdc` holds the test value on the two select pins of the
clk_cfg mux and leaves `test_mode` and the clock gates free, so that clk_scan
reaches every register and SRAM in sign-off's shift timing and in the shift
budgets that the chip reads. With `test_mode` free in shift, its port must
meet a buffer before any logic. In release 1.5 the test enable of one clock
gate sat on the port net, and it moves behind the nearest of the port's three
buffers, in metal and via layers only (`eco/orxeq_eco2_port.list`). The grade
needs no change (`runs/shift.rst`).

Release 1.5 is revision 2, `orxeq_eco2`, made in metal and via layers only on
release 1.4's final database: a `CTRL` write without a command bit now sets
`CMD_REJECTED` (and raises `cfg_irq` where its enable is set), and `CONFIG`
bits 7:4 read 2. Every cell of release 1.4, fill included, keeps its master and
place, so release 1.4's base-layer masks serve. The change is five pin moves of
a committed list, and no spare gate is needed (`runs/eco2.rst`). With release
1.5.1's port move, eleven metal and via masks differ from release 1.4's (M1 to
M6 and V1 to V5).

Release 1.4 adds the spare-cell base `orxeq_spare`: revision 1 at 1,125 MHz,
as in release 1.2, with 75 clusters of unused cells over the standard-cell area
and the revision number read from tie cells of its own, built on release 1.2's
final database with every release 1.2 cell in place. The next function fix can
then be made in metal and via layers only. Release 1.3.1 signed off the speed
grade `orxeq_1200`: revision 1 closed at 1,200 MHz (clk_fast 833.333 ps) in the
same outline, keep-out, pins and power pins. Release 1.2 is revision 1 of the
block at 1,125 MHz: a functional ECO, `orxeq_eco1`, on the routed database of
release 1.1. Writes that the register port ignored without a trace now set
`CMD_REJECTED` (and raise `cfg_irq` where its enable is set), so that a
mistyped address is visible to firmware, and `CONFIG` bits 7:4 read the
revision, 1 (ORXEQ interface specification, Revisions).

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

![Spare-cell base](doc/images/orxeq_spare_layout.png)

The spare-cell base, run spare-3 (`make spare-picture`), whose final database
run release-7 gave again to the byte: every cell that release 1.4 adds is red,
on the grey of release 1.2's cells and fill. The 75 clusters lie in rows about
20 µm apart. Those in the capture channel and beside the spectral macros
spread over more rows, and the revision cones, their buffers and the revision
cells are the scattered red along the south edge.

![Revision 2's changes](doc/images/orxeq_eco2_changes.png)

Revision 2's changes on the level's final database, run eco2-1
(`make eco2-picture`): the nets that gained a pin are red, the cells whose
pins moved yellow. `eco1_cell_30`, the OR3 of the first rejected term, takes
its third input from `eco1_net_9`, and the revision gates of bits 4 and 5 move
to their other ties, 0.4 to 1.6 µm away.

## Status

Release 1.5.1 is commit 85c330e, whose committed views are those of run
release-8, with the records that follow it. It holds five levels, each with its
own sign-off configuration, and every level was rebuilt and signed off with
the shift constraints that reach every register in run release-8, one `make signoff THREADS=14` in one build folder (`runs/signoff.rst`,
Release-8). Release 1.5.1 and the grade are signed off. Releases 1.1, 1.2 and
1.4 fail one item under these constraints, `port_buffers` on `test_mode`, which
stands in `signoff/pending`: their databases start the later levels and stay as
built, and release 1.5.1 mends it.

| Level | What it is | Configuration | Database | Status |
|---|---|---|---|---|
| `orxeq` | release 1.1, revision 0 at 1,125 MHz, rebuilt unchanged by `make` | `signoff/orxeq.toml` | `build/orxeq/6_final.odb` | pending `port_buffers` (SIGNOFF FAIL on that item alone), run release-8 |
| `orxeq_eco1` | release 1.2, revision 1 at 1,125 MHz, the functional ECO on release 1.1's final database | `signoff/orxeq_eco1.toml` | `build/orxeq_eco1/6_final.odb` | pending `port_buffers` (SIGNOFF FAIL on that item alone, `frozen` passed), run release-8 |
| `orxeq_1200` | release 1.3.1, revision 1 at 1,200 MHz, built from its own copy of the sources | `signoff/orxeq_1200.toml` | `build/orxeq_1200/6_final.odb` | SIGNOFF PASS, run release-8 |
| `orxeq_spare` | release 1.4, revision 1 at 1,125 MHz with 75 spare clusters and the revision on tie cells, on release 1.2's final database | `signoff/orxeq_spare.toml` | `build/orxeq_spare/6_final.odb` | pending `port_buffers` (SIGNOFF OPEN, `frozen` passed), run release-8 |
| `orxeq_eco2` | release 1.5.1, revision 2 at 1,125 MHz, metal-only on release 1.4's final database, with the `test_mode` port buffer | `signoff/orxeq_eco2.toml` | `build/orxeq_eco2/6_final.odb` | SIGNOFF PASS with `frozen` passed (`base_layers` kept), run release-8 |

The sign-off runs of run release-8 ended:

    SIGNOFF FAIL orxeq (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF FAIL orxeq_eco1 (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS orxeq_1200: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN orxeq_spare (not signed off): 29 passed; open: electrical; not applicable: lock, antenna, levels, record
    SIGNOFF PASS orxeq_eco2: 30 passed; not applicable: lock, antenna, levels, record

The runs of release 1.1 and 1.2 started before `signoff/pending` held their
row. Their one failed item is the one that the row lists, `port_buffers: 1
ports meet logic with no buffer or pad between: test_mode`.

Every level's setup and hold slack is met in both modes at SS, TT and FF. The
shift hold figures of every level are those of run release-7 (of run eco2-1
for revision 2) to 0.1 ps, so the registers that the earlier shift constraints
left untimed are not the worst in any corner (`runs/shift.rst`). For releases
1.1, 1.2, 1.3.1 and 1.4, every figure that sign-off records came out as in run
release-7 but the counts of exceptions and timed endpoints, which the
constraints change (one case analysis more, 45 and 47 more timed endpoints),
and their committed views were rebuilt equal (`rebuilt`). The project's own checks passed on all five
databases in the same run: the four-state reset run, the scan shift through all
16 chains, clocks in both modes, the Vt share, the shift timing check (no
register data pin or SRAM input without a setup and a hold check in shift), the
model check and, on the spare levels, the spare check with its faults and the
mask list.

The release runs, `signoff run signoff/NAME.toml --release` on run
release-8's build from the project's folder with the locked limits beside it
and the recorded figures of commit ad16bb2, compared the lock, the record and
the committed views, and ended:

    SIGNOFF PASS orxeq_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS orxeq_eco2: 32 passed; not applicable: antenna, levels

CI (`.ci/run`, which calls `make ci`) on a clean clone of commit ad16bb2 with
an empty `HOME`, beside those two release runs, gave 42 passed, 0 failed in
35.0 minutes.

### What changed in release 1.5.1

The shift constraints held `test_mode` at 1 on its port, which holds the test
enable of every clock gate at 1, and OpenSTA passes no clock edge through such
a gate. Sign-off's shift timing and the chip's shift budgets therefore covered
only the registers outside the gates (ORXEQ specification, Modes).

- `constraints/shift.sdc` holds `u_clkrst.u_mux_cfg.u_mux/A2` at 0 and `B2` at
  1, each with its reason, and leaves `test_mode` free.
- `make check-shift-timed` reads a database with the shift constraints as
  sign-off does and fails if any register data pin or SRAM input lacks a setup
  or a hold check. It runs in CI on the placements of release 1.1 and the grade
  and in `make checks` on every final database, and `make
  check-shift-timed-fault` (in CI) sees it fail on a copy of the constraints
  with the case on the port: 12,956 pins untimed at release 1.1's placement and
  13,351 on its final database, against 0 with the committed file.
- The flow's shift repair sessions read `flow/shift_repair.sdc`, the commands
  of the earlier constraints, and lift the case before they time anything, as
  they did. With the mended file their port budgets move by about 2 ps, and
  release 1.1's first ECO round put in 57 hold buffers where the released
  database has 56, so make would no longer rebuild the databases that the ECO
  levels start from. Views, own checks and sign-off read the committed
  constraints.
- With `test_mode` free, the port switches in shift, and sign-off's
  `electrical` asks for a buffer between it and any logic. The port net drove
  three BUFx16f and the `SE` pin of the clock gate `_84916_`. Release 1.5.1
  moves that pin to `net7134`, the output of the nearest buffer, by
  `eco/orxeq_eco2_port.list` with `flow/metal_eco.tcl` on the level's routed
  database (stages `eco2_3_port` and `eco2_4_route`). No cell changes, so the
  level stays in metal and via layers. The rerouted `test_mode` net runs up
  to M6, so the mask list now names M1 to M6 and V1 to V5, and no base layer.
  The grade's port net holds only buffers.

### What changed in release 1.5

Revision 2 makes the last silent write visible: a `CTRL` write without a
command bit is rejected like the other ignored writes (ORXEQ interface
specification, Commands and Revisions). It is a fix of the kind release 1.4
was built for, made in metal on a base already in production
(`doc/integration.rst`, Revision 2; `runs/eco2.rst`).

- The interface specification gained revision 2 first. `eco/orxeq_eco2.patch`,
  applied after revision 1's and the spare-base patch, drops the first rejected
  term's `command != 3'b000` factor, sets `REVISION` to 2, and changes the four
  benches that write `CTRL` with 0 or read `CONFIG`. New checks cover the
  write of 0 and of bits 31:3 alone (idle, during an estimate, with a `START`
  pending, raced with a gap and a frame end), `cfg_irq` with and without the
  enable, the cycle against a write with two command bits, single commands
  with bits 31:3 set, and `CONFIG`. `make eco2-faults` (in CI) shows each
  failing on its fault.
- The change was derived on release 1.4's final netlist by function
  (`make eco2-find`): `eco1_cell_30`, release 1.2's OR3 of the term, takes
  `eco1_net_9` (`write & select_ctrl & command_single`) on its third input in
  place of the MAJ net, which makes it revision 2's term without a gate. The
  revision ties of bits 4 and 5 swap, and the ties they leave go on no net.
  The five moves are the committed list `eco/orxeq_eco2.list`.
- `flow/metal_eco.tcl` applies the list to release 1.4's final database with
  the incremental global route, `equiv` passes on that database before any
  detailed routing, and the router then routes the four nets without wires
  and keeps every other wire. No cell is added, removed, moved or resized, and
  no repair runs.
- The spare check takes the expected revision and the ECO list, and the spare
  map marks used spares with their revision. `scripts/mask_list.py` compares
  both releases' GDS, flattened, layer by layer, and fails if a base layer
  differs (M1, M2, M3, M4, V1, V2 and V3 differ).
- `make signoff` builds and signs off all five levels, with at most two
  sign-off runs side by side (`SIGNOFF_SLOTS`) and the peak memory in use
  written to `build/memory_peak.txt`.

### What changed in release 1.4

No earlier release holds spare cells, so every function fix needed a new
base-layer mask set. Release 1.4 is the base for metal-only fixes, and itself
the last base-layer change that they need (`doc/integration.rst`, Spare cells
and metal-only ECOs; `runs/spare.rst`).

- The level's sources are revision 1's with `spare/orxeq_spare.patch`: a
  cluster module of 22 kept kit cells (inverters, a buffer, a stronger
  inverter, a hold buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, XOR2,
  XNOR2, an AO22 and inverter as a multiplexer, two scan flip-flops, a tie of
  each polarity), one instance per cluster of `spare/clusters.txt`, and in the
  register port a buffer and two ties per `CONFIG` bit 7:4 for the revision.
  Models of the new cells, written from their Liberty functions, let the
  four-state run, the directed test and the register unit test compile them.
  Releases 1.1, 1.2 and 1.3.1 build unchanged.
- `flow/spare_grid.py` wrote the cluster list from release 1.2's final
  database: a 20 µm grid with columns in the west input band and the macro
  channels, and nodes added until every row site is within 20 µm of each spare
  cell type. That takes 75 clusters, 1,650 cells and 191.4 µm², 0.79 points of
  utilization, more than the plan's 45 to 60 clusters, because a cluster's
  cells spread up to 10.5 µm from its node in the full rows. 69 clusters
  fill two rows, and six in the capture channel and beside the spectral macros
  take three to eight.
- The layout stage places the clusters as packed and fixes them, and replaces
  the four cones that read the revision by structure, behind a buffer at the
  driver of each of the 163 start nets they read. The SAT sweep of release
  1.2's cone transfer proves those cones constant, so `flow/spare_patch.py`
  replaces every cone that reads a revision cell. It removes 134 cells of the
  old cones, 72 of them release 1.2's `eco1_*` cells of bit 4. Every added cell
  has the prefix `spare`, and every other cell stays locked.
- A trim round on the routed and extracted database repairs setup at SS on the
  nets that new cells drive (3 resizes) and hold at FF in both modes on the
  nets into endpoints below 5 ps (none), and routes what changed. Setup,
  hold, slew and IR drop came out as release 1.2's or better, apart from FF
  hold, which lost 0.7 ps (`runs/spare.rst`).
- The spare check (`make spare-check`) holds the final database to the grid,
  the ties, the unloaded outputs, the spare flip-flops' pins and the revision
  ties within 5 µm. The spare map (`views/orxeq_spare/spare_map.txt`) gives
  each cluster's place and cells and the nearest ungated leaf net of each
  clock, for the next fix's mapping.

### What changed in release 1.3.1

Release 1.3 left the grade open on one run of the top-level testbench.
`test=gap` races a `CTRL` write against a gap in the streams, and the races
that must land in a given quarter of the clk_fast cycle waited for clk_cfg,
at a fixed 10 ns, to drift into it. At 833.333 ps, 10 ns is 12.000005 clk_fast
periods, so the 400 us watchdog stopped the run, and coverage, mutants and the
gate-level runs of the grade, which need every run to pass, stayed open. The
gap run now sets its own clk_cfg period to n + k/16 clk_fast periods (k odd,
the value nearest 10 ns, within 0.6% of it), so that successive clk_cfg edges
visit every sixteenth of the clk_fast cycle at any clk_fast period. Its phase
search gives up after 16 edges with its own message. Every check of the run
stayed as it was (`runs/testbench.rst`, run gap-1).

The three outcomes of revision 1's rejected writes that release 1.2 left
untested now have tests in the ECO patch, whose RTL hunk is unchanged: a
rejected write in the clk_fast cycle of `CAPTURE_GAP`, `FRAME_DONE` and
`DONE`, one abandoned by `rst_cfg_n`, and `cfg_irq` between a clear and a
rejected write that follows. Each is seen to fail on a deliberate fault of the
RTL in a copy (`make eco1-faults`, `make grade-faults`, both in CI), and
`doc/verification.rst` (Revision 1) lists them (run reject-1).

### What changed in release 1.3

Radio units whose converter clock runs at 1,200 MHz need the block faster in
the same place on the chip. The grade keeps revision 1's function and the
block's outline, keep-out, pin places and power pins, and closes every target
of the specification at clk_fast 833.333 ps, clk_div2 1,666.667 ps and clk_div4
3,333.333 ps (ORXEQ specification, Speed grade at 1,200 MHz). The port budgets
stay absolute, and the register port crossings and reset inputs are bounded by
one clk_fast period.

Before any run, the sign-off timing of release 1.1 and 1.2 at SS gave the work
list: 28 path shapes whose slack was below the loss of their clock relation
(`runs/grade_worklist.rst`). Two of them, which the plan foresaw, got a patch
each on a copy of revision 1's RTL, applied after revision 1's patch, since a
fixed part of the path left too little to close:

- `grade/orxeq_1200_tready.patch`: `eq_tready` reached 157 flops (+12.3 ps at
  1,125 MHz, -41.6 ps estimated at 1,200 MHz). An output register at the east
  pins now drives the stream, and `eq_tready` loads only `eq_tvalid` and a
  registered transfer flag (+161.2 ps in the grade). The stream moves by a
  cycle and drains a backlog at one sample every two cycles (ORXEQ interface
  specification, Revisions).
- `grade/orxeq_1200_welch.patch`: the Welch read of `u_xspec` and `u_pspec`
  held a 240 ps derated SRAM access and a 32-bit add in one clk_div2 cycle
  (-72.8 ps estimated). The read data is registered and added in the next
  cycle. The cycle model with the change (`--welch-read-register`) showed no
  added cycle, and the estimate stays at 18,847 clk_div4 cycles.

The grade runs release 1.1's stages with its own settings (`make grade`): the
period, from which the constraints derive the uncertainties and bounds; every
signal pin placed from release 1.2's abstract; and each stream input's single
register, and each output's register, placed at its pin before global
placement. Every other work list shape closed in placement, the tree stage's
repair and the routed ECO sessions, with 5.16% SLVT cells against 5.13% in
release 1.2 (`runs/grade.rst`).

### What changed in release 1.2

Release 1.2 is commit 038a392 with the records that follow it (run release-4,
SIGNOFF PASS on both of its levels). Firmware bring-up asked that a mistyped register address be visible. Writes to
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

Closed: the RTL, testbench, coverage and mutants of revisions 0 and 1 and of
the grade; scan; clock trees; routing to GDS; the incremental ECO and the trim
round on the routed database; setup, hold, slew and every other sign-off check
in both modes at every corner, on all three levels; the hand-off views with
shift-mode and min models and their check against flat timing; the
integration notes (`doc/integration.rst`); a directed test written from the
interface specification (`tests/directed/`); the functional ECO of revision 1
and tests of all its specified outcomes; the 1,200 MHz grade; the spare-cell
base with its spare check, spare map and the two metal-only rehearsals
(`runs/spare.rst`); revision 2 as a metal-only ECO, with its tests and
faults, ECO list, spare check with the list, mask list and timing of the new
loads (`runs/eco2.rst`); and shift constraints that time every register, with
their check and its fault, and the `test_mode` port buffer of release 1.5.1
(`runs/shift.rst`).

Open:

- `port_buffers` on `test_mode` at releases 1.1, 1.2 and 1.4 (`signoff/pending`).
  Their port net reaches the test enable of `_84916_` beside its buffers. Each
  of these databases starts a later level, and mending it would change the
  base of release 1.5.1, so they stay as built.
- One uninterrupted `make signoff` from a clean clone of the release commit
  with an empty build folder. Run release-8 built every level in one build of
  a clean clone, but its first stages ran before the last commits and it was
  restarted once (`runs/signoff.rst`, Release-8). Release runs (`--release`)
  were made on its build for release 1.5.1 and the grade only.
- The flow's shift repair sessions take their port budgets while
  `flow/shift_repair.sdc` holds `test_mode` at 1, that is from the registers
  outside the clock gates, about 2 ps from the budgets of the committed
  constraints, and lift the case before they time and repair. This keeps make
  rebuilding the released databases; sign-off, with the committed constraints,
  times the result.

Weaknesses that pass their limits:

- The shift timing check holds register data pins and SRAM inputs only. The
  enables of the clock gates and the asynchronous pins of the reset
  synchronizers are left to sign-off's gating and recovery slack, and the
  check does not look at mode func.
- Run release-8 peaked at 45.7 GB of memory in use on a 47 GB machine, with
  two sign-off runs, the spare level's stages and release 1.1's own checks side
  by side.
- The spare-cell base has 75 clusters, 1,650 cells and 191.4 µm² (0.79 points
  of utilization), where the plan estimated 45 to 60 clusters and 0.5 to 0.6
  points, because every row site must have each spare type, not only a
  cluster's node, within 20 µm. Six clusters, in the capture channel and
  beside the spectral macros, span three to eight rows where the plan asked for
  at most two, since those rows are 80 to 85% full.
- The spare check runs in CI on release 1.1's scan-stitched placement with a
  grid made for it, without revision cells (`CHECK_REVISION=0`). Its revision
  items and the gate-level fault run only in the level's sign-off.
- The rehearsals' copies were routed but not timed, extracted or run through
  DRC and LVS. Their `frozen` figures of 2 cells added and 2 removed are the
  revision ties: sign-off counts a cell only while it is connected, and the
  unread ties are on no net (`runs/eco2.rst`, Cells counted by sign-off).
- Revision 2's new term is checked to the clk_fast cycle only by the register
  unit test. The top-level bench sees `STATUS` through a later transfer and
  `cfg_irq` through the clk_cfg synchronizer, so it checks the cycle to
  clk_cfg resolution.
- Revision 2's path into `CMD_REJECTED` runs through the address decode, and
  that register's setup slack at SS went from +198.2 to +125.4 ps. The
  level's worst slacks are those of other paths and did not move.
- With Verilator's random initial state and seed 3 the top-level bench stops at
  444 ps on the capture unit's macro assertion, before reset acts, on release
  1.4's bench as well. It was not looked into.
- The revision cones of the spare-cell base read each start net through a
  buffer of their own (163 buffers), which the level's synthesis does not
  have; `equiv` proves the result equal to that netlist.

- The grade has little room: setup +5.3 ps at SS (`access_addr` into the
  register port's read data), hold +5.3 ps at FF in shift and +5.5 ps in func,
  clk_fast insertion 345.8 ps against 350, clock-pin slew 58.8 ps against 60,
  and `obs_tdata` +10.1 ps, where the hold repair put two hold buffers (231 ps
  at SS) between the pin and its register.
- The grade's abstract equals release 1.2's in size, pins and layers, but its
  obstruction reaches 0.15 µm higher (127.187 µm against 127.037 µm) and the
  pins come in another order in the file (`doc/integration.rst`, Speed grade
  at 1,200 MHz).
- The worst setup path of release 1.1 and 1.2 at SS still starts at `eq_tready`
  (+12.3 ps and +12.1 ps). Hold at FF has 8.3 ps and 8.1 ps to spare.
- Three control mutants survive the top-level testbench on every level
  (sign-off `mutants`, 85% against 70%; on the grade the same three), because
  none can change a port of the top. Unit testbenches catch each of them, on
  the grade's copy too (`doc/verification.rst`, Coverage and mutants, Speed
  grade at 1,200 MHz).
- The timing models leave out the paths of the divided clocks, which have no
  port to refer to, so 14 ports (the resets and the scan ports of the divided
  chains) have their worst flat path outside the models, on every level.
- The races of a rejected write against `CAPTURE_GAP`, `FRAME_DONE` and `DONE`
  rely on a STATUS read sampling in the cycle in which a write at the same time
  takes effect, which the specification does not state. Their faults, each
  caught only at the calibrated cycle, show that it holds for this RTL. The
  `rst_cfg_n` sweep runs with an estimate, not with a pass (`doc/verification.rst`,
  Revision 1).
- The gap run's clk_cfg is a rational multiple of clk_fast (n + k/16 periods),
  so its crossings see only 16 phases; the other eleven runs keep their fixed
  clk_cfg periods near 10 ns.
- The ECO's new cells reach release 1.1's start nets through 15 buffers, which
  the patched synthesis does not have; `equiv` proves the result equal to the
  patched netlist.
- SRAM timing and power rest on the macros' typical-only views, so paths
  through them, the power and the IR drop are estimates.

## Targets

Release 1.2's figures are those of the ECO `orxeq_eco1`, the grade's those of
`orxeq_1200`, both from run release-8 (commit fc1072d, with the shift
constraints that time every register), which gave every figure of runs
release-5 to release-7 again from the same databases but the shift timing
rows and the counts of timed endpoints: the sign-off run unless the source
says otherwise. The grade's limits are the same but for the periods,
the crossing bound and the SRAM power figures.

| Target | Limit | Release 1.2 (1,125 MHz) | Grade `orxeq_1200` (1,200 MHz) | Source |
|---|---|---|---|---|
| clk_fast period | 888.889 / 833.333 ps | 888.889 ps | 833.333 ps | sign-off `sdc` |
| Estimate, trigger to `DONE` (measured to the frame's first output) | at most 20,000 clk_div4 cycles | 18,847 | 18,847 | bench workload run, sign-off `goals` |
| Output rate (interval × lanes) | at most 33 | 16 × 2 = 32 | 16 × 2 = 32 | bench workload run, sign-off `goals` |
| Setup WNS, func, 5% OCV | 0 ps | SS +12.1, TT +150.7, FF +227.1 ps | SS +5.3, TT +121.8, FF +182.8 ps | sign-off `slack` |
| Hold WNS, func | 0 ps | SS +21.7, TT +18.5, FF +8.1 ps | SS +16.5, TT +15.0, FF +5.5 ps | sign-off `slack` |
| Setup WNS, shift, every register | 0 ps | SS +4,551.7, TT +5,087.9, FF +5,387.5 ps | SS +4,405.3, TT +4,969.1, FF +5,284.0 ps | sign-off `slack`, run release-8 |
| Hold WNS, shift, every register (scan capture included) | 0 ps | SS +18.2, TT +17.1, FF +8.1 ps | SS +12.0, TT +12.9, FF +5.3 ps | sign-off `slack`, run release-8 |
| Register data pins and SRAM inputs without a check in shift | none | 0 of 22,882 | 0 of 23,545 | own checks (`check-shift-timed`), run release-8 |
| Crossing and reset bound | one clk_fast period | 888.889 ps | 833.333 ps | sign-off `sdc` |
| Slew | 320 ps | worst 285.7 ps at SS, no pin over | worst 287.7 ps at SS, 290.9 ps at FF, no pin over | sign-off `electrical` |
| Insertion delay at SS, routed | 350 ps clk_fast, 420 ps divided | 334.7 / 343.1 / 329.5 ps | 345.8 / 343.9 / 335.7 ps | own checks |
| Skew at SS, routed | 80 ps within and across | at most 63.1 ps | 53.7 / 67.6 / 36.5 within, at most 67.1 across | own checks |
| Clock-pin slew at TT | 60 ps | 52.1 ps | 58.8 ps | sign-off `clocks` |
| IR drop | at most 3% per rail | 2.26% VDD, 1.30% VSS | 1.99% VDD, 1.39% VSS | sign-off `ir` |
| Power, workload at TT | none | 59.8 mW (46.1 mW the SRAMs' stated figures) | 63.6 mW (49.1 mW the SRAMs' stated figures) | sign-off `power` |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off `drc`, `lvs` |
| Router markers | none | 0 | 0 | sign-off `routing` |
| SLVT share | at most 28% of cells | 5.13% | 5.16% | own checks |
| Utilization | 52% at freeze | 54.9% final | 52.6% placed, 55.6% final | own checks |
| Outline | 25,654 to 25,657 µm² | 201.312 × 127.44 µm | the same | sign-off `goals` |
| Signal layers | M1 to M7 | none above M7 | none above M7 | sign-off `routing` |
| Cells | about 50,000 placed | 50,627 placed | 51,643 placed (48,010 synthesized) | sign-off `placement`, `size` |
| Timing models against flat timing | within 5 ps at every port | +2.9 / -2.9 ps at most | +2.8 / -2.8 ps at most | own checks (model check) |
| Line and branch coverage | 90% | 99.1% lines, 98.1% branches | 99.2% lines, 98.0% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 85% | 100%, 85% | sign-off `mutants` |
| ECO: cells added, removed, moved | at most 160, 34, 0 | 142, 34, 0 | not applicable | sign-off `frozen`, `goals` |

Release 1.4 keeps release 1.2's targets, and its figures (run release-7, and
again in run release-8 with the mended shift constraints) are release 1.2's
within the table of `runs/spare.rst`: setup SS +13.1 ps, hold FF +7.4 ps in
both modes, hold SS +19.7 ps and TT +18.3 ps in shift, slew within 320 ps, clk_fast insertion 335.8 ps and
skew at most 63.1 ps at SS, IR drop 2.26% on VDD, 59.8 mW. Its own targets:

| Target | Limit | Release 1.4 | Source |
|---|---|---|---|
| Row site to each spare type | at most 20 µm | 19.74 µm (OAI21x1), 15.25 µm to any spare cell | spare check |
| Revision ties to their gate | at most 5 µm | 0.22 to 1.40 µm | spare check |
| Spare outputs loaded, inputs off their tie, flip-flops on a chain or clock | none | none | spare check |
| Clusters, cells, area | plan: 45 to 60, 950 to 1,300, 115 to 155 µm² | 75, 1,650, 191.4 µm² | spare check |
| Utilization | plan: about 55.5% | 55.7% | own checks (floorplan) |
| SLVT share | at most 28% | 4.93% (release 1.2: 5.13%) | own checks |
| Cells moved, resized, removed | 0, 0, the replaced cones | 0, 0, 134 | sign-off `frozen`, `goals` |
| Cells added, nets rerouted | goals 2,030 and 1,600 | 1,987 and 1,452 | sign-off `frozen`, `goals` |
| Loss of a worst slack against release 1.2 | explained beyond 3 ps | at most 0.7 ps (FF hold) | sign-off `slack` |
| Abstract | release 1.2's | equal to the byte | `rebuilt` |

Release 1.5.1 keeps release 1.4's targets, and its sign-off figures (run
release-8) are release 1.4's but for 0.4 ps of func hold at SS: setup SS
+13.1 ps, hold SS +23.0 and FF +7.4 ps in func, SS +19.7, TT +18.2 and FF
+7.4 ps in shift, clock skew 97.5 ps, clock-pin slew 52.1 ps, IR drop 2.26%,
59.765 mW. Its own targets:

| Target | Limit | Release 1.5.1 | Source |
|---|---|---|---|
| Cells moved, resized | 0 | 0, 0 | sign-off `frozen`, `goals` |
| Cells added, removed | the list's ties: 2, 2 | 2, 2 | sign-off `frozen`, `goals` |
| Nets rerouted | the lists' 8, with 4 for neighbours: at most 12 | 8 | sign-off `frozen`, `goals` |
| Ports on logic without a buffer | none | 0 (`test_mode` behind `wire7167`) | sign-off `electrical` |
| Base layers | unchanged | 0 changes; no base layer in the mask list | sign-off `frozen`, mask list |
| Spare gates used | the list's count | 0 | spare check |
| Revision from the ties | 2 | 2 | spare check, sign-off `gatesim` |
| Loss of a worst slack against release 1.4 | explained beyond 3 ps | 0.4 ps (func hold at SS) | sign-off `slack` |
| Endpoints behind a net that gained a load from the revision list | non-negative | `CMD_REJECTED` setup SS +198.2 to +125.4 ps, hold unchanged (run eco2-1) | `make eco2-load-slack` |
| Abstract | release 1.4's | equal to the byte | `rebuilt` |

## Rebuild

`make signoff` rebuilds all five levels from the committed files: release 1.1
into `build/orxeq/`, the ECO on its final database into `build/orxeq_eco1/`,
the spare-cell base on the ECO's into `build/orxeq_spare/`, revision 2 on the
base's into `build/orxeq_eco2/`, and the grade beside them from its own copy
of the sources into `build/orxeq_1200/`. It then runs the sign-off command on
each, with the figures recorded, and the own checks on each database. At most
`SIGNOFF_SLOTS` sign-off runs (default 2) go side by side, each waiting for a
free slot (`scripts/signoff_slot.sh`), and the peak memory in use on the
machine during the run is written to `build/memory_peak.txt`. `make` alone
builds release 1.1's database and views as before. `make eco1` builds the ECO,
`make spare` the spare-cell base, `make eco2` revision 2 and `make grade` the
grade, each applying its patches to a copy in its own `src/`. The ECO, trim
and spare sessions' shift repair phases read `flow/shift_repair.sdc`, the
commands with which every level's database was repaired, so that make
rebuilds those databases. Everything else reads `constraints/shift.sdc`.
Revision 2's own stages take about 25 minutes once release 1.4 is built (run
release-8: the list 7 s, `equiv` 30 s, routing 473 s, the port move
6 s and its routing 584 s, the final stage and GDS 1.5 minutes, the views 4
minutes with 6 sessions side by side), and its sign-off run 24 minutes, 14 of
them in its faults. Note that `make -n signoff` is not a dry run: its recipe
is one shell line that calls make, so make runs it, and the sign-off runs in
it start for real (with the sub-makes dry, so the own checks and the sign-off
faults that call make fail).

Run release-8 took 198 minutes with `THREADS=14` on 15 cores from the clone to
the last own check, 152 of them in `make signoff` from the routed stages
(`runs/signoff.rst`, Release-8), with CI beside it twice. Release 1.1 reached
its views after about 70 minutes, and the spare level's flow took about 35.
The ECO's, the spare level's, revision 2's and the grade's stages run with
their own thread counts (`ECO_THREADS`, `SPARE_THREADS`, `ECO2_THREADS`,
`GRADE_THREADS`, 8 each), so that their routing repeats whatever release 1.1
is built with. Detailed routing peaks at about 11 GB of memory for release 1.1
and 10 GB for the other levels, and a sign-off run at about 10 GB. Three
sign-off runs beside a routing run and a fourth ran out of memory in run
release-7, which is why `make signoff` holds them to two slots; run release-8
still peaked at 45.7 GB of 47.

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
in `views/orxeq_eco1/` for release 1.2 (`make eco1-commit-views`), in
`views/orxeq_1200/` for the grade (`make grade-views`, `make
grade-commit-views`), in `views/orxeq_spare/` for release 1.4 (`make
spare-views`, `make spare-commit-views`), with its spare map, and in
`views/orxeq_eco2/` for release 1.5 (`make eco2-views`, `make
eco2-commit-views`), with its spare map and mask list. Each sign-off
configuration's `rebuilt` check compares them with the rebuilt ones.
The ECO's abstract is equal to release 1.1's, release 1.4's to release
1.2's, and release 1.5's to release 1.4's. `make check-models` times each
model pair at the ports against flat timing of the same database.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/orxeq.toml`
  (release 1.1), `signoff/orxeq_eco1.toml` (the ECO), `signoff/orxeq_1200.toml`
  (the grade), `signoff/orxeq_spare.toml` (the spare-cell base) and
  `signoff/orxeq_eco2.toml` (revision 2), which share
  `signoff/orxeq.block.toml`. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang` and its ABC (`yosys-abc`), OpenROAD (with its
  Python, `openroad -python`, and NumPy there), Verilator 5, Icarus Verilog,
  KLayout, GNU patch, and Python 3 with NumPy (`/usr/bin/python3`).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
  (default `/opt/orfs/flow`), read where it lies.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model, unit and directed tests, the four-state reset run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on it, the floorplan check and the shift timing check with its fault; for the ECO, its unit and directed tests, the faults of revision 1 and `signoff run --only design,bench` on the patched copy; for the grade, its FIR, spectral and directed tests, the faults of revision 1, `signoff run --only design,bench`, and its flow through placement with `signoff run --early`, the floorplan check and the shift timing check, beside release 1.1's; for the spare-cell base, its register unit test, directed test and four-state run, `signoff run --only lock,design,bench` on its copy, and the spare check with its two faults on release 1.1's scan-stitched placement; for revision 2, its register unit test, directed test and four-state run, its two faults, `signoff run --only lock,design,bench` on its copy, and the mask list's fault |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `trim`, `final` | the flow stages of release 1.1, each saving its database in `build/orxeq/` |
| `make eco1` | the functional ECO on release 1.1's final database, in `build/orxeq_eco1/` |
| `make eco1-source` | the patched copy of the RTL and tests in `build/orxeq_eco1/src/` |
| `make eco1-views`, `eco1-checks`, `eco1-commit-views` | the ECO's views, own checks and committed views |
| `make eco1-faults`, `grade-faults` | the seven deliberate faults of revision 1 (`tests/faults/revision1/`), each applied to a copy of the ECO's or the grade's sources, must fail the test of its outcome |
| `make eco1-except` | prints the frozen table's `except` list from the ECO's build |
| `make grade` | the 1,200 MHz grade to GDS in `build/orxeq_1200/` (`grade-place` through placement) |
| `make grade-source` | the copy of the sources with revision 1's and the grade's patches in `build/orxeq_1200/src/` |
| `make grade-views`, `grade-checks`, `grade-commit-views` | the grade's views, own checks and committed views |
| `make spare` | the spare-cell base on release 1.2's final database, in `build/orxeq_spare/` (`spare-layout` once release 1.2 is built) |
| `make spare-source` | the copy of the sources with revision 1's patch and `spare/orxeq_spare.patch`, and the cluster instances, in `build/orxeq_spare/src/` |
| `make spare-views`, `spare-checks`, `spare-commit-views` | the level's views and spare map, own checks (with the spare check) and committed views |
| `make spare-check`, `spare-map` | the spare check on the level's final database; the spare map |
| `make spare-check-faults` | the grid, the packing, the spare check and its two faults on release 1.1's scan-stitched placement (in CI) |
| `make spare-grid` | writes `spare/clusters.txt` anew from release 1.2's final database |
| `make spare-except` | prints the level's frozen table's `except` list from its build |
| `make spare-picture` | the level's layout picture, with the added cells in red |
| `make eco2` | revision 2 on release 1.4's final database, then the `test_mode` port move on its routed database, in `build/orxeq_eco2/` (`eco2-layout` once release 1.4 is built) |
| `make eco2-source` | the copy of the spare level's sources with `eco/orxeq_eco2.patch` in `build/orxeq_eco2/src/` |
| `make eco2-views`, `eco2-checks`, `eco2-commit-views` | the level's views, spare map and mask list, own checks (with the spare check, its faults and the mask list) and committed views |
| `make eco2-faults` | the two deliberate faults of revision 2 (`tests/faults/revision2/`) on copies of its sources |
| `make eco2-find` | the nets of release 1.4's final netlist that carry the set term's parts, and the list's moved input checked against revision 2's term |
| `make eco2-spare-check`, `eco2-spare-fault`, `eco2-map` | the spare check with the list and revision 2; the check failing with revision 1 expected and with an unlisted spare load; the spare map |
| `make eco2-mask-list`, `eco2-mask-fault` | the mask list of releases 1.4 and 1.5; the list failing on a GDS with one cell moved (in CI) |
| `make eco2-load-slack`, `eco2-picture`, `eco2-port-picture` | the slack before and after of every endpoint behind a net that gained a load; the picture of the changed nets; the picture of the `test_mode` port move |
| `make signoff` | all five levels to GDS, then the whole `signoff run` of each, at most `SIGNOFF_SLOTS` side by side, and the project's own checks on each |
| `make checks` | four-state reset run, scan shift through all chains, clock insertion and skew in both modes, Vt share, shift timing check, model check, floorplan |
| `make check-shift-timed`, `check-shift-timed-fault` | with the shift constraints, a setup and a hold check at every register data pin and SRAM input of `SHIFT_TIMED_ODB`; the same check failing on a copy of the constraints with `test_mode` held at 1 |
| `make views` | hand-off views in `build/orxeq/views/` (LEF, Liberty per corner and mode, SDC, netlist, SPEF, GDS) |
| `make check-models` | the timing models and min models against flat timing at the ports |
| `make commit-views` | copies the abstract and the models into `views/` |
| `make check-floorplan` | holds a database to the floorplan targets |
| `make bench` | the testbench through `signoff run --only bench` |
| `make picture` | release 1.1's layout picture in `doc/images/` |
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
| `tests/faults/` | the planted faults that each own check must catch, in `revision1/` and `revision2/` the faults that each revision's tests must catch, and in `shift/` the fault of the shift constraints |
| `tests/spare/` | the CI database of the spare check |
| `tests/rehearsal/` | the two metal-only rehearsals on scratch copies of the spare-cell base |
| `constraints/` | `func.sdc` and `shift.sdc`, which sign-off, the views and the chip read |
| `flow/` | synthesis and OpenROAD stage scripts |
| `scripts/` | own checks, CI script, layout picture, twiddle table generator |
| `signoff/` | the sign-off configurations of the five levels, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, integration |
| `views/` | the committed abstract and timing models, release 1.2's in `views/orxeq_eco1/`, the grade's in `views/orxeq_1200/`, release 1.4's with its spare map in `views/orxeq_spare/`, release 1.5's with its spare map and mask list in `views/orxeq_eco2/` |
| `spare/` | the spare-cell level's patch and its generated cluster list |
| `eco/` | the patches of revisions 1 and 2 (RTL and tests), revision 2's ECO list and release 1.5.1's port list |
| `grade/` | the timing patches of the 1,200 MHz grade, applied after revision 1's |
| `runs/` | the run table, the records of deciding runs and `signoff.csv` |
