Placement of the full design
============================

The first runs took the whole design through synthesis, floorplan, power grid,
scan flop replacement and timing-driven placement with repair at the slow
corner. Timing is read with ideal clocks, so the figures leave out skew and
clock OCV.

place-1
-------

The solver then in the tree missed clk_div4 by 156.5 ps, in the first stage of
its FMA (``u_solver.u_fma.s1_product``), and clk_div2 by 10 ps at the SRAM read
into the Welch adder. The solver that landed splits the work of the FMA's stages
differently, and its stage alone showed +587 ps before layout.

place-2
-------

The first placement of the landed units aborted after 647 s with exit status
134, and its log was overwritten by the rerun, so the cause was not recorded.
The rerun of the same inputs completed in 560 s::

    clock        WNS (ps)     TNS (ps)    failing
    clk_fast         -0.6         -0.6          1
    clk_div2         -5.8         -7.5          2
    clk_div4        106.1          0.0          0
    clk_cfg         749.5          0.0          0

The clk_div2 misses are the SRAM reads of ``u_xspec`` and ``u_pspec`` into the
Welch adder, which carries the 218 ps typical access with the 10% derate.

place-3
-------

The register unit gained the capture-validity flag, which moved synthesis
slightly::

    standard cells (taps aside)  45925
    standard cell area           6898.6 um2

    clock        WNS (ps)     TNS (ps)    failing
    clk_fast         -4.3         -4.3          1
    clk_div2          5.3          0.0          0
    clk_div4        172.9          0.0          0
    clk_cfg         732.6          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
     - place-3
     - place-4
   * - clk_fast WNS (ps)
     - 3.0
     - -0.6
     - -4.3
     - 0.7
   * - clk_div2 WNS (ps)
     - -10.0
     - -5.8
     - 5.3
     - -5.6
   * - clk_div4 WNS (ps)
     - -156.5
     - 106.1
     - 172.9
     - 323.8
   * - Cells (taps aside)
     - 47,267
     - 46,023
     - 45,925
     - 45,858

place-4
-------

The frozen RTL (four-state fixes) on the outline fixed at freeze, 196.992 ×
123.12 µm of core::

    standard cells (taps aside)  45858
    standard cell area           6882.2 um2

    clock        WNS (ps)     TNS (ps)    failing
    clk_fast          0.7          0.0          0
    clk_div2         -5.6         -8.6          2
    clk_div4        323.8          0.0          0
    clk_cfg         739.7          0.0          0

The floorplan check reads 52.2% utilization after scan stitching, with 16
chains.

Every clock is within 5% of its period (44 ps for clk_fast) before the tree, so
the clock tree stage goes ahead on this database. Not checked yet: hold, the
fast corner, the shift mode (the flow times func only, since OpenSTA leaves
registers behind gates with a test enable held at 1 untimed), routing and
congestion.
