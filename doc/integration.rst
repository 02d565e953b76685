Integration notes
=================

These notes are for the chip team that places ``orxeq`` in the radio unit SoC.
The port list, the register map and every outcome at the ports are in the ORXEQ
interface specification.

Clocks
------

- ``clk_fast`` comes from the converter clock tree at 1,125 MHz. The block
  divides it by two and four with clock gates at its own root, so no divided
  clock enters or leaves the block.
- ``clk_cfg`` is 100 MHz from the control subsystem and asynchronous to
  ``clk_fast``. Every crossing inside is synchronized.
- In scan shift the 100 MHz test clock comes in on ``clk_fast`` with
  ``test_mode`` high, which opens every clock gate and replaces ``clk_cfg`` by
  ``clk_fast``.

Resets
------

- ``rst_fast_n`` and ``rst_cfg_n`` are asserted asynchronously and released
  through synchronizers inside. The minimum lengths are 8 clk_fast cycles and 3
  clk_cfg cycles.
- At power-up both resets must be asserted, and ``rst_cfg_n`` must be low no
  later than ``rst_fast_n`` is released. The fast side takes no register
  request while the clk_cfg side is in reset.
- Each reset may be applied alone later, with the outcomes that the interface
  specification gives.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block (func)
   * - ``ref_*``
     - clk_fast
     - input delay 400 ps from the mean clock arrival
   * - ``obs_*``
     - clk_fast
     - input delay 480 ps
   * - ``eq_*``
     - clk_fast
     - output delay 360 ps, ``eq_tready`` input delay 360 ps
   * - ``cfg_*``
     - clk_cfg
     - 5 ns in and out
   * - ``scan_*``, ``test_mode``, ``scan_en``
     - clk_scan
     - 3 ns in and out in shift

Port delays are counted from the mean clock arrival at the registers behind the
ports. Inputs are driven by a BUFx4 and outputs load 10 fF in the block's
constraints.

Floorplan
---------

- Both input streams enter on the west edge, reference in the north half and
  observation in the south half.
- The equalized output leaves on the east edge below the keep-out.
- The register port and the clock, reset and test pins are on the south edge.
- The northeast corner is a square keep-out a quarter of the core height on a
  side (30.8 µm) for the process and temperature monitor. It holds no cells and
  no metal below M6.
- Signals route on M1 to M7 only. M8 and M9 carry the block's power grid, with
  its VDD and VSS pins on M9.

Power
-----

The static drop inside the block is budgeted at 3% per rail with each 256x64
SRAM at 3.5 mW and each other SRAM at 2.0 mW. The chip grid above the block's M9
pins is budgeted by integration, and its drop adds to the block's own.

Hand-off views
--------------

The views of the routed block are built by ``make views`` into
``build/orxeq/views/`` from the final database and GDS. They are never
committed. Their state is in the README.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``orxeq.lef``
     - Abstract with the 223 signal pins on M4 and M5 and VDD and VSS on M9.
       Every layer from M1 to M9 is blocked over the outline except a 0.45 µm
       strip along the north edge, where the block has no shapes.
   * - ``orxeq_slow.lib``, ``orxeq_fast.lib``, ``orxeq_typical.lib``
     - Timing models of the functional mode, one per corner
   * - ``orxeq.v``
     - Routed netlist without fill and decap cells
   * - ``orxeq.spef``
     - Parasitics of the routed block, used at every corner
   * - ``orxeq.sdc``
     - Functional constraints as the flow reads them at SS, in ps and fF
   * - ``orxeq.gds``
     - Layout, with the SRAM macros as black boxes
   * - ``summary.txt``
     - Insertion delay, clock-to-output, setup and hold of each model

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Model
   * - slow
     - SS, 0.63 V, 100 C
     - ``orxeq_slow.lib``
   * - fast
     - FF, 0.77 V, 0 C
     - ``orxeq_fast.lib``
   * - typical
     - TT, 0.70 V, 25 C
     - ``orxeq_typical.lib``

The SRAM macros have a single view, which is used at every corner.

Each model is written in an OpenROAD session that has only its own corner
loaded, with the routed parasitics and propagated clocks. With several corners
loaded the fast model would take the slow clock-to-output and hide hold misses
at the chip level. The arcs count from the ``clk_fast`` and ``clk_cfg`` ports
and include the insertion delay. The driving cells of the block's constraints
are left out of the models, so the chip's own drivers on the clock ports are
counted once. The models carry neither the block's derates nor its clock
uncertainty, which the chip applies with its own.

Note that the models have no arcs on ``scan_in[14:9]`` and ``scan_out[14:9]``,
the chains of ``clk_div2`` and ``clk_div4``, because a generated clock inside
the block has no port to refer to. Scan shift is timed with
``constraints/shift.sdc`` on the netlist and SPEF, and has no model.
VDD and VSS appear as inputs without arcs in the Liberty files.
