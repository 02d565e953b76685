ORXEQ integration notes
=======================

``orxeq`` is the observation-path inverse equalizer of the radio unit SoC. It is
one flat ASAP7 block of about 50,000 cells and 11 SRAM macros, timed for
1.125 GHz at SS 0.63 V 100 C with 5% OCV, with a functional mode and a scan
shift mode. These notes are for the chip team that places it. The port list,
the register map and every outcome at the ports are in the ORXEQ interface
specification.

The tables of pins, clock latency and scan chains are generated from a build,
and each names the run it comes from. The tables in this version come from run
release-3, the build of release 1.1 (see Hand-off views).

Outline and pins
----------------

The die is 201.312 × 127.44 µm (25,655 µm²) and the core 196.992 × 123.12 µm,
inset by 2.16 µm on every side. Coordinates below are in µm from the lower left
corner of the die.

- Both input streams enter on the west edge, the reference in the north half and
  the observation in the south half.
- The equalized output leaves on the east edge, below the keep-out.
- The south edge holds the test pins at its west end, the clocks and resets in
  the middle and the register port east of them.
- The north edge has no pins.

Signal pins are on M4 on the east and west edges and on M5 on the south edge.
Signals route on M1 to M7 only. M8 and M9 carry the power grid, with the VDD and
VSS pins on M9.

.. include:: generated/pins.rst

The abstract obstructs every metal layer up to M9 over the outline, so the chip
can route over the block only above M9.

Keep-out for the monitor
------------------------

The northeast corner of the core is a square keep-out for the radio unit's
process and temperature monitor. Its side is a quarter of the core height,
30.78 µm, and it spans x = 168.372 to 199.152 and y = 94.500 to 125.280, flush
with the north and east edges of the core (flow/floorplan.tcl).

The square holds no cells and no metal below M6. The floorplan places a
placement blockage and routing obstructions on M1 to M5 over it, and cuts the
rows short of it, the row just below included, so that neither tap cells nor
row rails enter. The M5 power straps stop at its edge. The M6 and M7 straps and
the M8 and M9 grid cross it. In the final layout of run release-3 the floorplan
check (``make checks``) finds no cell and no supply shape below M6 in the
square, and the routed DEF has no signal wire on any layer there, so only VDD
and VSS straps cross it on M6 to M9.

Note that the abstract obstructs the square on every layer, like the rest of the
outline. The chip must open it on the layers the monitor uses, in its own copy
of the abstract, before the monitor is placed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - clk_fast
     - port ``clk_fast``
     - 1,125 MHz (888.889 ps)
     - from the converter clock tree
   * - clk_div2, clk_div4
     - clock gates ``u_clkrst/u_gate_div2`` and ``u_gate_div4``
     - 562.5 MHz, 281.25 MHz
     - generated inside, not at a port
   * - clk_cfg
     - port ``clk_cfg``
     - 100 MHz
     - from the control subsystem, asynchronous to clk_fast
   * - clk_scan
     - port ``clk_fast``, shift mode only
     - 100 MHz
     - see Scan test

The block divides clk_fast by two and four with clock gates at its own root, so
no divided clock enters or leaves the block. Every crossing between clk_cfg and
the fast clocks is synchronized inside.

The timing models fold the insertion delay into their arcs, and the chip must
balance its clock tree against the insertion delays below. A chip register that
exchanges data with ``ref_*``, ``obs_*``, ``eq_*`` or ``cfg_*`` should see its
clock about as late as the chip's latency to the clock port plus the insertion
given for that port. The summary of the views gives one range for each clock
port and no separate figure for the SRAM clock pins, which sit on clk_div2 and
clk_div4 behind the divider gates.

.. include:: generated/latency.rst

Inside the block the insertion delay at SS is held to 350 ps for clk_fast and
420 ps for the divided clocks, with at most 80 ps of skew within each clock and
across registers that exchange data (ORXEQ specification, Timing budgets).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum length
     - Release
   * - ``rst_fast_n``
     - clk_fast, clk_div2, clk_div4
     - 8 clk_fast cycles
     - fourth clk_fast edge after the port rises
   * - ``rst_cfg_n``
     - clk_cfg
     - 3 clk_cfg cycles
     - fourth clk_cfg edge after the port rises

Both resets are active low, asserted asynchronously and released through
three-stage synchronizers inside. The unit flops take the reset synchronously,
because the ASAP7 scan flops have no reset pin. The minimum lengths are
therefore counted with the clock running. The chip may release either reset at
any time relative to the clocks.

At power-up both resets must be asserted, and ``rst_cfg_n`` must be low no later
than ``rst_fast_n`` is released. The fast side then never takes the undefined
request of a clk_cfg side that is not yet reset.

Each reset may later be applied alone. ``rst_fast_n`` alone aborts an estimate
or pass, drops ``eq_tvalid`` and returns every register of the map to its reset
value.
``rst_cfg_n`` alone abandons a register transfer in progress and leaves the
estimate and the pass running. The ORXEQ interface specification (Resets) gives
every outcome. In test mode the synchronizers are bypassed.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block, or state (func)
   * - ``ref_*``
     - clk_fast
     - input delay 400 ps
   * - ``obs_*``
     - clk_fast
     - input delay 480 ps
   * - ``eq_*``
     - clk_fast
     - output delay 360 ps, ``eq_tready`` input delay 360 ps
   * - ``cfg_*``
     - clk_cfg
     - 5 ns in and out
   * - ``rst_fast_n``, ``rst_cfg_n``
     - asynchronous
     - at most 888.889 ps from the port to the synchronizer, no hold relation
   * - ``scan_*``
     - clk_fast (``scan_out[15]`` on clk_cfg)
     - nominal 100 ps in and out, since the ports carry no function in func
   * - ``test_mode``, ``scan_en``
     - static
     - held low in functional operation

Port delays are counted from the mean clock arrival at the registers behind the
ports. Inputs are driven by a BUFx4 and outputs load 10 fF in the block's
constraints (``constraints/func.sdc``). The budgets of the shift mode are under
Scan test.

Power grid
----------

The block's grid is set in flow/pdn.tcl.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset from the core edge
   * - M1, M2
     - horizontal, on the rows
     - 0.018 µm
     - 0.54 µm
     - 0
   * - M5
     - vertical
     - 0.12 µm
     - 10.8 µm (2.16 µm over the SRAMs)
     - 0.300 µm
   * - M6
     - horizontal
     - 0.288 µm
     - 10.8 µm
     - 0.513 µm
   * - M7
     - vertical
     - 0.544 µm
     - 10.8 µm
     - 1.0 µm
   * - M8
     - horizontal
     - 1.6 µm
     - 21.6 µm
     - 2.0 µm
   * - M9
     - vertical
     - 1.6 µm
     - 21.6 µm
     - 2.0 µm

On M8 and M9 each VDD strap runs 1.6 µm from a VSS strap. The M9 straps are the
block's VDD and VSS pins, and they are the only connection points for the chip.
Their positions are in the supply pin table under Outline and pins. M8 is
internal and joins M9 through via arrays at every crossing. The abstract
obstructs M9 around the straps up to the outline, so the chip connects to them
from above, on the Pad layer through V9. The dense M5 straps over each SRAM
reach the macro rails on M4.

IR drop and power
-----------------

Sign-off computes the static drop inside the block with each net fed at its M9
pins as an ideal supply, at the power of the testbench's workload at the typical
corner in func. The limit is 3% per rail, 21 mV of the 0.70 V supply. The
block's figure is in the README's targets table (sign-off ``ir``).

The drop of the chip grid down to the M9 pins adds to the drop inside the
block. To hold the cells of the block within 3%, the chip grid may drop on each
rail no more than 3% less the block's figure.

The power on the workload is in the same table. Sign-off ``power`` runs the
workload on the final netlist at TT and adds each SRAM at its stated figure,
3.5 mW for a 256x64 macro and 2.0 mW for each other macro. The SRAM macros have
a single Liberty view, used at every corner, and their power is a stated figure,
so the power and the IR drop computed from it are estimates. The block's own
timing at SS and FF rests on the same typical SRAM view.

SRAM macros
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Contents
   * - ``u_capture.u_cap_ref0.u_macro``
     - fakeram_256x64
     - reference capture, samples 0 to 511
   * - ``u_capture.u_cap_ref1.u_macro``
     - fakeram_256x64
     - reference capture, samples 512 to 1,023
   * - ``u_capture.u_cap_obs0.u_macro``
     - fakeram_256x64
     - observation capture, samples 0 to 511
   * - ``u_capture.u_cap_obs1.u_macro``
     - fakeram_256x64
     - observation capture, samples 512 to 1,023
   * - ``u_spectral.u_xspec.u_macro``
     - fakeram_256x64
     - cross-spectrum sums
   * - ``u_spectral.u_fft_bank0.u_macro``
     - fakeram7_128x64
     - FFT bank 0
   * - ``u_spectral.u_fft_bank1.u_macro``
     - fakeram7_128x64
     - FFT bank 1
   * - ``u_solver.u_ws0.u_macro``
     - fakeram7_128x64
     - solver workspace, lags
   * - ``u_solver.u_ws1.u_macro``
     - fakeram7_128x64
     - solver workspace, predictor and taps
   * - ``u_spectral.u_pspec.u_macro``
     - fakeram7_256x32
     - power-spectrum sums
   * - ``u_spectral.u_refspec.u_macro``
     - fakeram7_256x32
     - reference spectrum

The SRAMs are black boxes in the block's GDS. It references the cells
``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeram7_256x32`` by name and holds
no layout for them, as the GDS of run release-3 shows when read with KLayout
(11 references, each to an empty cell). The chip must merge the SRAM layouts of these three cells into its
stream before DRC and LVS.

Scan test
---------

In scan shift ``test_mode`` is high. It opens every clock gate, switches the
clk_cfg mux to clk_fast and bypasses the reset synchronizers. The shift
constraints hold its value on the mux's two select pins
(``u_clkrst.u_mux_cfg.u_mux/A2`` at 0, ``B2`` at 1) and leave the port free,
because OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1. A chip that times the block flat in shift must do the same, or the
registers behind every clock gate, the clk_div2 and clk_div4 domains among
them, go untimed. The 100 MHz test
clock (clk_scan, 10 ns) comes in on ``clk_fast``, and clk_cfg is replaced inside,
so the ``clk_cfg`` port is not used and is held. ``scan_en`` high shifts the
chains, and ``scan_en`` low takes a capture cycle, in which the clk_cfg and
clk_fast registers share one clk_scan edge.

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each inside one
functional clock domain and stitched by location after placement. The order of
the flops in every chain, from the scan input, is in
``reports/scan_chains.txt`` of the build. That list comes with the build, not
with the hand-off views.

.. include:: generated/scan.rst

In shift every port, the resets and the idle ``clk_cfg`` included, has a budget
of 3 ns in and out against clk_scan, with the same drivers and loads as in func
(``constraints/shift.sdc``). ``scan_en`` is left free, so that both the shift
and the capture paths are timed. The clk_cfg tree is balanced against the mean
clk_fast register arrival at SS in test mode, and the clk_fast insertion in
shift is given in the latency table above. With these constraints every register data
pin and SRAM input has a setup and a hold check in shift. In run release-8 the
worst shift hold was +18.0, +16.3 and +8.3 ps at SS, TT and FF on release 1.1,
and +19.7, +18.2 and +7.4 ps on release 1.5.1, and the worst shift setup over
4.4 ns at SS on every level.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/orxeq/views/`` from the final database and GDS. ``make commit-views``
copies the abstract and the ten timing models into ``views/`` at the root of
the repository, and sign-off's ``rebuilt`` check compares the committed copies
with the views rebuilt from the final database. Integration reads the committed
abstract and models, and takes the other views from the release build.

.. list-table::
   :header-rows: 1

   * - File
     - Committed in ``views/``
     - Contents
   * - ``orxeq.lef``
     - yes
     - abstract with the signal pins on M4 and M5 and VDD and VSS on M9
   * - ``orxeq_slow.lib``, ``orxeq_fast.lib``, ``orxeq_typical.lib``
     - yes
     - timing models of the functional mode, one per corner, for the late
       paths and setup (``read_liberty -max``)
   * - ``orxeq_slow_min.lib``, ``orxeq_fast_min.lib``, ``orxeq_typical_min.lib``
     - yes
     - min models of the functional mode, for the early paths and hold
       (``read_liberty -min``)
   * - ``orxeq_shift_slow.lib``, ``orxeq_shift_fast.lib``, and their ``_min``
       twins
     - yes
     - timing models of scan shift at SS and FF, from ``constraints/shift.sdc``
   * - ``orxeq.v``
     - no
     - routed netlist without fill and decap cells
   * - ``orxeq.spef``
     - no
     - parasitics of the routed block, used at every corner
   * - ``orxeq.sdc``
     - no
     - functional constraints as the flow reads them at SS, in ps and fF
   * - ``orxeq.gds``
     - no
     - layout, with the SRAM macros as black boxes
   * - ``summary.txt``
     - no
     - insertion delay, clock-to-output, setup and hold of each model

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Models
   * - slow
     - SS, 0.63 V, 100 C
     - ``orxeq_slow.lib``, ``orxeq_shift_slow.lib``, each with its ``_min`` twin
   * - fast
     - FF, 0.77 V, 0 C
     - ``orxeq_fast.lib``, ``orxeq_shift_fast.lib``, each with its ``_min`` twin
   * - typical
     - TT, 0.70 V, 25 C
     - ``orxeq_typical.lib``, ``orxeq_typical_min.lib``

The generated tables in these notes are rewritten from a build by::

    python3 scripts/integration_tables.py --build build/orxeq --run NAME

The script reads ``views/orxeq.lef``, ``views/summary.txt`` and
``reports/scan_chains.txt`` of the build (``--scan-chains`` names another chain
list) and writes ``doc/generated/``. It stops with an error, and writes nothing,
on a missing file or a line it cannot read.

Timing models
-------------

Each model is written in an OpenROAD session that has only its own corner
loaded, with the routed parasitics and propagated clocks. With several corners
loaded the fast model would take the slow clock-to-output and hide hold misses
at the chip level. The arcs count from the ``clk_fast`` and ``clk_cfg`` ports
and include the insertion delay. The driving cells of the block's constraints
are left out of the models, so the chip's own drivers on the clock ports are
counted once. The models carry neither the block's derates nor its clock
uncertainty, which the chip applies with its own. VDD and VSS appear as inputs
without arcs.

The functional models have no arcs on ``scan_in[14:9]`` and ``scan_out[14:9]``,
the chains of clk_div2 and clk_div4, nor on the paths from the reset ports into
the divided domains, because a clock generated inside the block has no port to
refer to. Those scan ports carry no function in func. The shift models have arcs
on every chain, since the shift constraints leave the clock gates free and
clk_scan reaches every register.

Min models
~~~~~~~~~~

``write_timing_model`` writes one clock-to-output table for each output arc,
taken from the late arrival. At one corner the late and the early arrival
differ because OpenSTA takes each cell pin's capacitance from the upper end of
its range in the ASAP7 libraries for late paths and from the lower end for
early ones. The block's earliest output change therefore comes before the one
that a single model gives: on run release-2 the models read hold at the outputs
up to 25.4 ps better than flat timing at SS (``eq_tvalid``) and 12.9 ps at FF
(``scan_out[11]`` in shift).

Each model therefore has a min model, ``orxeq_<corner>_min.lib`` and
``orxeq_shift_<corner>_min.lib``. It holds the model's timing checks, clock
insertion and pin capacitances, and the delay arcs of the outputs from a
session of its own whose cell libraries are run-time copies with the upper end
of each capacitance range set to the lower one (``flow/min_model.py`` merges
the two). The chip reads both for each corner, for example::

    read_liberty -corner slow -max views/orxeq_slow.lib
    read_liberty -corner slow -min views/orxeq_slow_min.lib

A chip that reads the model alone sees hold at the block's outputs too good by
the figures above.

Model check
~~~~~~~~~~~

``make check-models`` (part of ``make checks``) times each model pair of the
functional and shift modes at SS and FF at the ports and compares the worst
setup and hold slack of every port, rising and falling, with flat timing of
the final database under the same constraints, and fails where they differ by
more than 5 ps or where a path exists on one side only. Both sides read the
constraints without driving cells and derates. Ports whose worst path is on a
divided clock are listed, since the models leave those paths out (above).
The fault ``model_without_arc`` of the sign-off configuration takes the arc of
``eq_tvalid`` out of the fast models, and the check fails on it.

Revision 1 (release 1.2)
------------------------

Release 1.2 is revision 1 of the block, built as the functional ECO
``orxeq_eco1`` on release 1.1's routed database. It changes only which register
writes set ``CMD_REJECTED`` and the ``REVISION`` field of ``CONFIG`` (ORXEQ
interface specification, Revisions). Ports, pins, outline, keep-out, power grid,
clock tree, scan chains and the placement of every release 1.1 cell are
unchanged; sign-off's ``frozen`` check compares them with release 1.1's final
database. The ECO adds 142 cells (the two changed cones and 15 buffers that
isolate the start nets they read), removes the 34 cells of the old cones, and
reroutes 375 nets.

``make eco1`` builds it in ``build/orxeq_eco1/``, ``make eco1-views`` writes
its views there as for release 1.1, and the abstract and the ten timing models
are committed in ``views/orxeq_eco1/``. The abstract is equal to release 1.1's
to the byte, so a chip floorplan made with release 1.1 takes release 1.2 as it
is. The timing models differ from release 1.1's by less than 1 ps in every
figure of ``summary.txt`` (run eco1-1); the chip reads those of
``views/orxeq_eco1/`` with the netlist, SPEF and GDS of the ECO's build. The
clock latencies, scan chains and keep-out given above hold for both revisions.

Speed grade at 1,200 MHz (release 1.3)
--------------------------------------

The level ``orxeq_1200`` is revision 1 closed at clk_fast 1,200 MHz (833.333
ps), with clk_div2 at 600 MHz and clk_div4 at 300 MHz. Its register map,
commands and handshake are those of release 1.2. The stream output leaves one
more register, which moves each sample by a clk_fast cycle and drains a backlog
at one sample every two cycles (ORXEQ interface specification, Revisions). The
port budgets are those of the 1,125 MHz block, counted from the clock's mean
arrival, and the register port crossings and reset inputs are bounded by one
clk_fast period, 833.333 ps.

The die (201.312 x 127.44 µm), the keep-out and the power pins on M9 are those of
release 1.2, and the floorplan places every signal pin at the place, layer and
size of release 1.2's abstract. The grade's abstract ``views/orxeq_1200/orxeq.lef``
differs from release 1.2's in two points only:

- The obstruction on every layer reaches y = 127.187 µm, where release 1.2's
  reaches 127.037 µm. A routed M3 wire of the grade above the north SRAM row
  ends 0.15 µm further into the top margin. The obstruction stays 0.25 µm
  inside the die, so a chip floorplan that keeps its routing off the block's
  die area fits both.
- The pins are listed in another order in the file, with the same names,
  layers and rectangles.

The static drop inside the grade is 1.99% on VDD and 1.39% on VSS (run
grade-1, sign-off ``ir``, with 3.734 mW for each 256x64 SRAM and 2.134 mW for
each other macro), so the chip grid down to the M9 pins may drop at most 1.01%
on VDD and 1.61% on VSS. Release 1.2 leaves 0.74% and 1.70%. The power on the
workload at 833.333 ps is 63.6 mW at TT, 49.1 mW of it the SRAMs' stated figures,
and the same caveat on typical-only SRAM views applies.

The clock insertion delay that the grade's models give at ``clk_fast`` is
227.5 to 310.2 ps at SS and 142.5 to 198.4 ps at FF (release 1.1's, above:
233.9 to 302.6 and 148.8 to 198.1), and at ``clk_cfg`` 101.5 to 174.7 ps and 60.0
to 99.8 ps. ``make grade`` builds the grade in ``build/orxeq_1200/`` from a
copy of the sources with revision 1's patch and the grade's two patches applied,
``make grade-views`` writes its views there as for release 1.1, and the
abstract and the ten timing models are committed in ``views/orxeq_1200/``. The
chip reads those with the netlist, SPEF and GDS of the grade's build.

Spare cells and metal-only ECOs (release 1.4)
---------------------------------------------

The level ``orxeq_spare`` is revision 1 at 1,125 MHz, as in release 1.2, with
75 clusters of unused cells spread over the standard-cell area and the revision
number read from tie cells of its own. It is built on release 1.2's final
database, and every release 1.2 cell keeps its place, size and connections
apart from the four cones that read the revision. Ports, pins, pin order,
outline, keep-out, power grid, clock tree and scan chains are release 1.2's,
and the abstract ``views/orxeq_spare/orxeq.lef`` is equal to release 1.2's to
the byte. A later fix of a few gates and a register or two can then be made in
metal and via layers only.

Each cluster holds 22 cells, 2.55 µm² in all:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied to
   * - ``INVx1_ASAP7_75t_R`` (``u_inv_a``, ``u_inv_b``)
     - 2
     - ``tie_lo``
   * - ``BUFx2_ASAP7_75t_R`` (``u_buf``)
     - 1
     - ``tie_lo``
   * - ``INVx3_ASAP7_75t_R`` (``u_inv_strong``), for a longer wire
     - 1
     - ``tie_lo``
   * - ``HB4xp67_ASAP7_75t_R`` (``u_hold``), the hold buffer of the repair
     - 1
     - ``tie_lo``
   * - ``NAND2x1`` and ``NOR2x1`` (``u_nand_a``, ``u_nand_b``, ``u_nor_a``, ``u_nor_b``)
     - 4
     - NAND2 ``tie_hi``, NOR2 ``tie_lo``
   * - ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``XOR2x2``, ``XNOR2x2`` (all ``_R``)
     - 7
     - AND2, AOI21 and AOI22 ``tie_hi``, the others ``tie_lo``
   * - ``AO22x1_ASAP7_75t_R`` with ``INVx1_ASAP7_75t_R`` (``u_mux``,
       ``u_mux_inv``), a 2:1 multiplexer with the inverter on the select
     - 2
     - AO22 ``tie_hi``, inverter ``tie_lo``
   * - ``SDFHx1_ASAP7_75t_L`` (``u_flop_a``, ``u_flop_b``), the scan flip-flop of
       the design's registers
     - 2
     - ``CLK``, ``D``, ``SE`` and ``SI`` on ``tie_lo``
   * - ``TIEHIx1_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L`` (``u_tie_hi``,
       ``u_tie_lo``)
     - 2
     - nets ``tie_hi`` and ``tie_lo`` of the cluster

Cells are named ``spare.<cluster>.<cell>`` (``spare.c17.u_nand_a``), and the
revision cells and the cones that read them ``spare_*``. No spare output is
connected, and the spare flip-flops are in no scan chain and on no clock tree.
The clusters are placed and fixed at the nodes of a 20 µm grid over the
standard-cell area, with columns in the west input band and in the channels
between the capture macros and between the spectral macros, and with nodes
added until every row site has each kind of spare cell within 20 µm Manhattan
distance. 69 clusters fill two rows each. Six sit in the capture channel and
beside the spectral macros, where the rows are about 85% full, and take three
to eight rows. ``views/orxeq_spare/spare_map.txt`` gives each cluster's node,
box, cells and places, and for each clock the nearest ungated leaf net of its
tree: a net that drives register clock pins and reaches the clock's source
through no clock gate other than the dividers of clk_div2 and clk_div4. In
shift mode clk_scan runs on the clk_fast tree.

A fix that needs a gate disconnects the gate's inputs from the cluster's tie
nets and wires them, and its output, into the logic. A fix that needs a
register uses a spare flip-flop. Its ``CLK`` goes to the ungated leaf net of its
domain that the map names, its ``SE`` to the ``scan_en`` tree, its ``SI`` into a
chain between two chain flops and its ``QN`` to the next flop's ``SI``, and its
``D`` to the logic. The cell has only an inverted output, so the chain grows by
one and its parity flips, and the chain list of the build must be updated with
it. The flip-flop must not be left with ``SE`` tied low: it then loads ``D`` in
shift and breaks the chain.

The revision in ``CONFIG`` bits 7:4 comes from one ``BUFx2_ASAP7_75t_R`` per
bit, ``spare_rev_gate4`` to ``spare_rev_gate7``, beside the register port's
read logic. Each has a ``TIEHIx1`` (``spare_rev_hi<b>``) and a ``TIELOx1``
(``spare_rev_lo<b>``) within 5 µm, and its input is on the tie that gives
revision 1 (bit 4 high). The next revision number is a change of the input
wire of each bit that differs, in metal.

Revision 2 (release 1.5)
------------------------

Release 1.5 is revision 2 of the block, ``orxeq_eco2``, made in metal and via
layers only on release 1.4's final database. A ``CTRL`` write without a command
bit now sets ``CMD_REJECTED`` and raises ``cfg_irq`` where that bit's enable is
set, and ``CONFIG`` bits 7:4 read 2 (ORXEQ interface specification, Commands and
Revisions). Software that polls ``CMD_REJECTED`` after a command sees the
mistyped one, and software that tells the revisions apart reads ``CONFIG``.
Nothing else changes at the ports or registers.

Every cell of release 1.4, fill included, keeps its master and place, so a
revision 2 wafer takes release 1.4's base-layer masks. The masks that differ
are the metal and via layers that ``views/orxeq_eco2/mask_list.txt`` names,
written by ``scripts/mask_list.py`` from both releases' GDS, flattened and
compared layer by layer. The change is the list ``eco/orxeq_eco2.list``: one
input of the first rejected term moves to a net that already carries
``write & select_ctrl & command_single``, and the revision ties of bits 4 and 5
swap. No spare gate is used, so every cluster of the spare map stays free for
the next fix. ``views/orxeq_eco2/spare_map.txt`` is the map to use from now on.

Release 1.5.1 also moves the test enable of the clock gate ``_84916_`` off the
``test_mode`` port net to the output of the nearest of the port's three
buffers (``eco/orxeq_eco2_port.list``), since the port is free in the shift
constraints and must meet a buffer before any logic. The rerouted ``test_mode``
net runs up to M6, so the masks that differ from release 1.4's are M1 to M6
and V1 to V5.

The abstract is equal to release 1.4's to the byte. The timing models are
rebuilt from the level's database and committed in ``views/orxeq_eco2/``. They
have release 1.4's arcs, and 7,646 of their values differ from release 1.4's.
The arcs of ``test_mode`` moved by up to 8.0 ps in the shift models and 1.3 ps
in the functional ones, and those of ``scan_out[0]``, a neighbour of the
rerouted net, by up to 1.3 ps. Every other value moved by at most 0.07 ps, from
the extraction of the rerouted nets. The clock
latencies, scan chains, keep-out and power grid given above hold for
revision 2.
