Scan stitching and the first clock tree
=======================================

These runs took the placed database of place-3 through scan stitching and
the clock tree. The RTL then changed for the four-state fixes and was frozen,
so the databases were rebuilt afterwards; the figures here are those of the
earlier RTL.

Scan stitching
--------------

Each scan flop's domain is traced from its clock pin back to the divider
gates, the clk_cfg mux or the clk_fast port. Chains are split in proportion to
the flop counts, ordered by a serpentine over the rows, and no chain ends on a
synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - clk_fast
     - 4,844
     - 9
     - 537 to 538
   * - clk_div2
     - 1,362
     - 3
     - 454
   * - clk_div4
     - 1,151
     - 3
     - 383 to 384
   * - clk_cfg
     - 86
     - 1
     - 86

The six asynchronous-reset flops of the reset synchronizers stay out of the
chains. The chain check found all 7,438 scan flops on 16 chains, and failed with
539 problems on a copy of the chain list with two flops swapped. The scan shift
simulation passed all 16 chains.

Clock tree
----------

The stock tree left the divider gates as sinks of the clk_fast tree and put
the divided domains 270 ps behind clk_fast. The flow now drives the gates from
the clk_fast root, hangs each SRAM's clock pin on the nearest leaf of its own
domain, and balances the domains by buffers at the slow corner.

.. list-table:: Tree checkpoint, placement parasitics (ps)
   :header-rows: 1

   * - Corner
     - Insertion fast / div2 / div4
     - Skew fast / div2 / div4
     - Skew fast+div2 / fast+div4
     - Worst clock-pin slew
   * - TT
     - 277 / 269 / 269
     - 72 / 49 / 35
     - 72 / 72
     - 69.5
   * - SS
     - 347 / 356 / 364
     - 76 / 56 / 43
     - 85 / 92
     - 74
   * - FF
     - 239 / 221 / 217
     - 71 / 46 / 31
     - 71 / 71
     - 67

Insertion meets 350 and 420 ps at every corner. The skew across domains misses
80 ps at SS, and one gated clk_fast net (worst pin ``u_fir.active_taps[292]``)
misses the 60 ps clock-pin slew at TT.

Setup repair after the tree went from -80.8 ps (95 endpoints) to +0.26 ps at
SS. Hold repair with both corners loaded started at -103.7 ps with a 15 ps
margin on 3,864 endpoints, printed no iteration in 16 minutes and was stopped.
A single-corner check at FF showed the misses are real (worst -60.5 ps, 3,790
endpoints under 15 ps). Most are the SRAM data inputs, which need about 50 ps of
hold, and the 87 clk_cfg registers fed by ports with a minimum input delay of 0.
