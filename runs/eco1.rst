Functional ECO orxeq_eco1
=========================

Run eco1-1 took the final database of release 1.1 (run release-3, a build
equal to the byte to a clean one) through the functional ECO flow of commit
7f2b0cb, after the failures listed at the end had been fixed, and signed it off
with ``signoff/orxeq_eco1.toml``. Run release-4 repeated it from a clean
checkout and gave the same final database to the byte. The
change is the register port's revision 1: writes that the port ignored without
a trace set ``CMD_REJECTED``, and ``CONFIG`` bits 7:4 read 1 (ORXEQ interface
specification, Revisions).

Patch size
----------

The patched RTL was synthesized with the unchanged script (40 s) and compared
with release 1.1's netlist at every register, clock gate and macro input and
output port (``flow/eco_patch.py``, report ``eco_patch.txt``)::

    endpoints compared: 8313
    endpoints that random simulation tells apart: 1
    endpoints proved equal by SAT sweeping: 8311
    endpoints changed or not proved equal: 2
      u_regs.sticky[5]$_SDFF_PP0_/D
      u_regs.u_crossing.hold_rdata[4]$_SDFF_PP0_/D
    cells in the new cones: 127

Synthesis of the patched RTL gives 247 cells fewer than release 1.1, and 4,730
of the 8,313 endpoints have a cone of another structure, since ABC maps the
whole flat netlist anew. A structural comparison would have taken more than
half of the endpoints for changed. Random values alone found only ``sticky[5]``, because the
``CONFIG`` read needs all 16 address bits to match. The SAT sweep of one miter
in ABC (``fraig``) proved the other 8,311 equal, and the whole comparison took
45 s. The two cones
are the set condition of ``CMD_REJECTED`` and bit 4 of the read multiplexer,
copied without synthesis buffers.

Placement and routing
---------------------

``flow/eco_function.tcl`` adds the 127 cells, reads 15 start nets that the new
cones load more than once through a buffer of their own, removes the 34 cells
that drive nothing once the two D pins move, and legalizes the new cells with
every start cell locked::

    eco function: 15 start nets read through buffers
    eco function: u_regs.sticky[5]$_SDFF_PP0_/D moves from _08554_ to eco1_net_0
    eco function: u_regs.u_crossing.hold_rdata[4]$_SDFF_PP0_/D moves from _08412_ to eco1_net_1
    eco function: 142 cells added, 34 cells removed
    eco function: largest legalization move 1.998 um
    eco function: 270 nets touched

The three repair sessions of ``flow/eco.tcl`` found nothing to repair on the
changed nets (setup at SS, hold at FF, hold in shift at SS and FF), so they
changed no net. The routing session routed the 270 nets in 556 s with 8
threads (743 s in release-4, with other work on the machine) and ended with no
marker::

    eco route: 270 nets without wires
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's ``frozen`` check against release 1.1's final database passed on
ports, pins, pin order, outline, clock tree and placement, with the 34 removed
cells listed under ``except``. Its figures: 142 cells added, 34 removed, none
resized or moved, 375 nets rerouted. The router rerouted 105 nets beyond the
270 whose pins changed, neighbours moved while it cleared its markers.

.. list-table:: Release 1.1 (run release-3) against the ECO (run eco1-1), sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Setup func SS / TT / FF (ps)
     - +12.3 / +151.1 / +227.2
     - +12.1 / +150.7 / +227.1
   * - Hold func SS / TT / FF (ps)
     - +21.0 / +18.5 / +8.3
     - +21.7 / +18.5 / +8.1
   * - Hold shift SS / TT / FF (ps)
     - +18.0 / +16.3 / +8.3
     - +18.2 / +17.1 / +8.1
   * - Worst slew (ps)
     - 285.7
     - 285.7
   * - Synthesized cells
     - 47,923
     - 47,676 (the patched RTL)
   * - Wire length (µm)
     - 473,680
     - 475,753
   * - Cell area (µm²)
     - 7,519.8
     - 7,528.8
   * - Power, workload at TT (mW)
     - 59.8
     - 59.8
   * - IR drop VDD / VSS
     - 2.26% / 1.30%
     - 2.26% / 1.30%

The worst setup path is still ``eq_tready`` into the pass control, 0.2 ps
worse than in release 1.1, and no path of the changed registers is among the
worst. The abstract written from the ECO is equal to release 1.1's to the byte.
The timing models differ from release 1.1's by less than 1 ps in every figure
of ``summary.txt`` (insertion, clock-to-output, worst setup and hold).

ECO targets
-----------

The goals of ``signoff/orxeq_eco1.toml`` bound the frozen figures. They were
set after run eco1-1 and before the release run, from the patch's size:

- ``cells_added`` at most 160: the 127 cells of the new cones and the 15
  boundary buffers, with 18 more for buffers that the repair sessions may add.
- ``cells_removed`` at most 34: the dead cells that the patch leaves.
- ``cells_resized`` and ``cells_moved`` at 0: the repair sessions may not touch
  a start cell.
- ``nets_rerouted`` at most 405: the 270 nets whose pins change, with half as
  many again for neighbours that the router moves.

What failed on the way
----------------------

- The first setup session stopped on RSZ-3003: the scan enable's port buffer
  step of the first ECO round tried to buffer the frozen ``scan_en`` net. That
  step now runs only without frozen cells.
- With the new cones on the start nets directly, ``access_addr[0]`` drove 20
  loads in place of 6, and its QN delay rose from 93 to 123 ps. A read path into
  ``hold_rdata[0]``, a register that the patch does not change, went from +29.0
  to -2.2 ps at SS in the flow's timing, and repair stopped on RSZ-3006, since
  every load but the new ones is marked dont_touch. The new cones now read a
  start net that they load more than once through one buffer placed at its
  driver, which took the path back and setup to +6.4 ps, the start's figure in
  the flow's own timing.
- Putting release 1.1's fill back by name before ``filler_placement`` left the
  placer's new fill on top of it (DPL-0033), since the placer does not see
  existing fill. The shift session now fills as release 1.1 did; filler names
  follow row and site, and sign-off's ``frozen`` counts no fill cell.
- The detailed router took 556 s for 270 nets, against 241 s for the first ECO
  round of release 1.1, because it reruns its passes over the whole die.
