Clock tree and global route of the frozen RTL
=============================================

The frozen RTL went through scan stitching, the clock tree and global routing
on the fixed outline. The tree stage is split into three saved steps (tree,
setup repair, hold repair), so that each can be restarted alone.

Clock tree
----------

The divider gates are driven from the clk_fast root, every SRAM clock pin hangs
on the nearest leaf of its own domain, and the domains are balanced by buffers
at the slow corner. With parasitics estimated from placement:

.. list-table:: Clock arrivals at register and macro clock pins (ps)
   :header-rows: 1

   * - Corner
     - Insertion fast / div2 / div4
     - Spread fast / div2 / div4
     - Spread fast+div2 / fast+div4
     - Worst clock-pin slew
   * - SS
     - 286.5 / 283.3 / 294.7
     - 50.6 / 38.9 / 39.5
     - 50.6 / 58.8
     - 54.5
   * - FF
     - 184.2 / 165.6 / 174.3
     - 43.0 / 26.1 / 27.3
     - 44.7 / 43.0
     -
   * - TT
     -
     -
     -
     - 45.6

Insertion is within 350 ps (clk_fast) and 420 ps (divided), the spread within
and across the related domains within 80 ps, and the clock-pin slew at TT within
60 ps. The earlier tree missed the cross-domain skew (85 and 92 ps) and the slew
(69.5 ps); both were cured in the tree stage.

Repair
------

The first hold repair, with both corners in one session, stalled. Repair now
runs setup at SS and hold at FF in sessions of their own, with a 15 ps hold
margin, and the result is timed at both corners.

Global route
------------

Signals on M2 to M7, clocks on M4 to M7. No overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              449779        169927           37.78%             0 /  0 /  0
    M3              583332        283734           48.64%             0 /  0 /  0
    M4              440401         86066           19.54%             0 /  0 /  0
    M5              491177        152953           31.14%             0 /  0 /  0
    M6              432970         77683           17.94%             0 /  0 /  0
    M7              410006         21468            5.24%             0 /  0 /  0
    Total          2807665        791831           28.20%             0 /  0 /  0

.. list-table:: Slack after global route with its parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - clk_fast
     - 2.0
     - 14.1
     - 13.8
   * - clk_div2
     - 2.9
     - 12.1
     - 12.0
   * - clk_div4
     - over 50
     - 31.8
     - 14.3
   * - clk_cfg
     - over 50
     - 40.8
     - 14.9

Detailed route
--------------

Detailed routing (8 threads, fill placed first) took 3,485 s. Its first
iteration left 1,562 markers and the ninth 4, and the remaining iterations up
to the router's limit did not clear those 4::

    violation type: Metal Spacing
        srcs: inst:u_capture.u_cap_ref0.u_macro net:u_capture.u_cap_ref1.rdata\[0\]
        bbox = (32.8560, 63.7440) - (32.8800, 63.7920) on Layer M4

All four are the same case: the ``rd_out[0]`` pin wire of the upper macro of a
stacked pair (ref, obs, FFT banks, workspace) runs 24 nm from the M4
obstruction of the macro below it. The cause is the stacking gap of the
floorplan, not congestion. The fix is a larger gap between stacked macros, or a
pin-access blockage along that edge, in the next floorplan run. The routed
database has 467,018 µm of signal wire and 556,814 vias, with no signal wire
above M7. The final stage wrote the database, netlist, SPEF and GDS (the macros
as black boxes).

Routed timing
-------------

With the flow's own extraction, setup holds at SS (clk_fast +8.3 ps, clk_div2
+35.9 ps) but hold misses: at FF clk_fast by 24.8 ps on 46 endpoints and
clk_div2 by 2.2 ps on 2 (TNS -418 ps), at SS clk_div2 by 15.4 ps on 1. The
routed clock wires put some clk_fast leaves about 28 ps later than the
estimate, and the clock-pin spread at TT grew from 43 to 71 ps in clk_fast. The
final database also has 28 slew violators (about 358 ps against 320). The hold
ECO on the routed database (``flow/eco.tcl``, FF hold repair with about 10 ps of
margin, then the final stage again) is written but has not run. Routed skew at
SS and FF and the shift mode were not measured.
