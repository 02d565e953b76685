Runs
====

One row per run of the flow that decided something. WNS and TNS are setup at
SS 0.63 V 100 C with 5% OCV, worst over the clocks, before clock trees with
ideal clocks. Hold, overflow and DRC markers come only after the clock tree and
routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Cell area (µm²)
     - Record
   * - place-1
     - solver before its FMA fix
     - placement
     - -156.5 (clk_div4)
     - -1,023.4
     - not run
     - not run
     - not run
     - 6,974.8
     - :doc:`place`
   * - place-2
     - all units, 05:45
     - placement, crashed once before
     - -5.8 (clk_div2)
     - -8.1
     - not run
     - not run
     - not run
     - 6,892.1
     - :doc:`place`
   * - place-3
     - commit 6d5d3ef
     - placement
     - -4.3 (clk_fast)
     - -4.3
     - not run
     - not run
     - not run
     - 6,898.6
     - :doc:`place`
   * - place-4
     - commit eafb68d (frozen), fixed outline
     - scan stitching
     - -5.6 (clk_div2)
     - -8.6
     - not run
     - not run
     - not run
     - 6,882.2
     - :doc:`place`
   * - route-1
     - commit eafb68d (frozen)
     - detailed route
     - +2.0 (clk_fast, SS, global route)
     - 0
     - -24.8 (clk_fast, FF, routed)
     - 0
     - 4 (M4 spacing at stacked macro pins)
     - 13,276 (design area)
     - :doc:`route`
