Spare-cell base orxeq_spare
===========================

The level ``orxeq_spare`` (release 1.4) is revision 1 at 1,125 MHz with spare
clusters and the revision read from tie cells of its own, built on release
1.2's final database. Runs spare-1 to spare-3 were development runs on the
final database of run release-6, and run release-7 built the level from a clean
checkout. This record gives the insertion, the timing before and after, and
what failed on the way.

Grid and clusters
-----------------

``flow/spare_grid.py`` measured the standard-cell area of release 1.2's final
database by its rows, which the floorplan already cuts at the macros, their
halos and the keep-out. The lattice has a pitch of 20 µm. Its columns are
anchored in the west input band (x = 9.16 µm), in the capture channel (39.88
µm), between the observation macros and the FFT banks (68.30 µm), and in the
three channels of the spectral macros (96.73, 123.45 and 141.81 µm), with
columns between them at most 20 µm apart, and 7 rows at 17.6 µm. Of its 91
nodes, 26 fell on a macro or the keep-out and were dropped. 10 nodes were then
added, each where a row site was still more than 20 µm from some spare
master, until none was::

    spare grid: 65 lattice nodes placed, 26 dropped
    spare grid: node added at 165.37 120.14 for a site 39.10 um away
    ...
    spare grid: 75 clusters, 1650 cells, 191.4 um2

Each cluster is packed into the free sites of two neighbouring rows within 4 µm
of its node, the cells placed nearest the node first, with fill and decaps
counted as room. The capture channel and the gaps beside the spectral macros
are 80 to 85% full, and there the packing takes more rows: 69 clusters span two
rows, 2 three, 2 four, 1 six and 1 eight. The plan counted 45 to 60 clusters
from a 20 µm pitch to a cluster's node. Measured to each spare master, a
cluster's cells spread up to 10.5 µm from the node in the full rows, and 75
clusters are needed. The spare area is 191.4 µm², 0.79 points of utilization,
against the plan's 115 to 155 µm² and 0.5 to 0.6 points.

The spare check (``make spare-check``) measured every site of every row,
1,078,468 sites, centre to cell centre::

    largest distance to any spare cell 15.25 um, at site 181.359 94.095
    largest distance to OAI21x1_ASAP7_75t_R 19.74 um, at site 89.451 2.295
    largest distance to INVx3_ASAP7_75t_R 19.66 um, at site 101.655 125.145
    largest distance to SDFHx1_ASAP7_75t_L 17.98 um, at site 179.631 94.095
    spare inputs off their tie net 0
    spare outputs loaded 0
    spare flip-flops 150, with CLK, SE or SI off their tie_lo 0
    revision from the ties 1
    spare check passed

Revision cones
--------------

``flow/spare_patch.py`` compared release 1.2's netlist with the level's at
every register, clock gate and macro input, with the clusters left out and
checked cell for cell against the packed list. The SAT sweep proved all 8,313
endpoints equal, since each revision gate reads a tie, and the four endpoints
whose new cone reads a revision gate were replaced anyway::

    endpoints proved equal by SAT sweeping: 8313
    endpoints whose new cone reads a revision cell: 4
    endpoints replaced: 4
      u_regs.u_crossing.hold_rdata[4]$_SDFF_PP0_/D ... hold_rdata[7]
    cells in the new cones and revision cells: 178

The function stage (``flow/eco_function.tcl``) placed the clusters, added the
178 cells and a buffer at the driver of each of the 163 start nets that the
new cones read, and removed the 134 cells of the old cones, 72 of them release
1.2's ``eco1_*`` cells of bit 4::

    eco function: 1650 spare cells placed
    eco function: 163 start nets read through buffers
    eco function: 341 cells added, 134 cells removed
    eco function: largest legalization move 3.78 um
    eco function: 748 nets touched

The revision gates sit beside the read logic at x = 128 to 138 µm, y = 18 to
25 µm, and each tie lies 0.22 to 1.40 µm from its gate.

Timing and physical figures
---------------------------

Sign-off of release 1.2 (run release-6) against the spare-cell base (run
release-7, whose final database is run spare-3's to the byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4
   * - Setup func SS / TT / FF (ps)
     - +12.1 / +150.7 / +227.1
     - +13.1 / +155.3 / +226.3
   * - Hold func SS / TT / FF (ps)
     - +21.7 / +18.5 / +8.1
     - +23.4 / +18.4 / +7.4
   * - Hold shift SS / TT / FF (ps)
     - +18.2 / +17.1 / +8.1
     - +19.7 / +18.3 / +7.4
   * - Clock latency, worst (ps)
     - 292.3
     - 292.7
   * - Clock skew / port skew (ps)
     - 96.6 / 68.6
     - 97.5 / 69.8
   * - Clock-pin slew at TT (ps)
     - 52.1
     - 52.1
   * - IR drop VDD
     - 2.260%
     - 2.260%
   * - Power, workload at TT (mW)
     - 59.760 (leakage 1.4842)
     - 59.765 (leakage 1.4846)
   * - Cell area (µm²), utilization
     - 7,528.8, 54.9%
     - 7,735.0, 55.7%
   * - Placed cells
     - 50,627
     - 52,484

No worst slack lost more than 3 ps. The worst hold path at FF, in both modes,
is now ``sw_tap_wdata[7]`` into ``u_regs.weight[7]`` at +7.4 ps, a path that had
+10.0 ps in release 1.2. Neither register nor the net between them is read or
changed by the patch, so its 2.6 ps went with wires that the router moved
around the new nets, the case that SP4 of the design review foresaw. The worst
setup path at SS is now ``u_fir.high_save[20]`` into ``u_fir.rounded[47]``
(+13.1 ps); release 1.2's, ``eq_tready`` into ``fir_rd_addr[7]`` (+12.1 ps), is
no longer among the worst. Power rose by 5 µW, and the clock figures by at most
1.2 ps.

Sign-off's ``frozen`` check against release 1.2's final database passed on
ports, pins, pin order, outline, clock tree and placement, with 150 changes
allowed on ``clock_tree`` (the spare flip-flops) and 134 on ``placement`` (the
removed cones). Its figures: 1,987 cells added, 134 removed, none resized or
moved, 1,452 nets rerouted. 1,991 cells carry the prefix; the difference of
four was not looked into. The goals bound them at 2,030 cells added, 134
removed, 0 resized and moved and 1,600 nets rerouted. The abstract is equal to
release 1.2's to the byte.

Metal-only rehearsals
---------------------

``make spare-rehearsals`` runs two changes on scratch copies of the level's
final database, which are never released. They ran on run spare-3's final
database (sha256 ``fa409e7c…``).

A spare flip-flop joins a chain. The script takes the free spare flip-flop
nearest a chain flop that has a successor, ``spare.c41.u_flop_b``, 0.27 µm from
``u_solver.u_pred.hold[25]``, position 295 of chain 12 (clk_div4). In
connections only, its ``SE`` goes to that flop's ``SE`` net (traced back to
``scan_en`` through buffers), its ``SI`` to the net that fed the next flop's
``SI``, the next flop's ``SI`` to its ``QN``, and its ``CLK`` to the nearest
ungated leaf of clk_div4, ``clknet_leaf_13_clk_div4_regs`` at 1.73 µm. ``D``
stays tied. The chain list gets the flop at position 296, length 376 and
parity even. The five changed nets were routed again on the whole die (894 s,
no violation). The shift check then passed, and with ``SE`` left on its tie
it failed chain 12, since the flop loads ``D`` in shift::

    PASS scan-shift: all 16 chains
    12    clk_div4      376  even   FAIL, pattern never appears
    FAIL scan-shift: 1 of 16 chains do not shift as listed

The revision goes from 1 to 2. ``spare_rev_gate4/A`` moves from
``spare_rev_hi4`` to ``spare_rev_lo4`` and ``spare_rev_gate5/A`` from
``spare_rev_lo5`` to ``spare_rev_hi5``; bits 6 and 7 stay. Only those two nets
lost their wires, and routing took 842 s with no violation. A copy of the
level's sources with ``REVISION`` at 2 was synthesized (60 s), and its netlist
differs from the level's only in those two gate inputs. A scratch sign-off
configuration with ``[frozen]`` keeping ``base_layers`` against the level's
final database then gave::

    revision 2's netlist:  PASS frozen 1 of 1 (base_layers), PASS equiv 6 of 6
    revision 1's netlist:  PASS frozen, FAIL equiv 5 of 6: 2 of 7539 registers'
                           next states differ: u_regs.u_crossing.hold_rdata[4], [5]

So the base holds the next revision as a change of metal and vias alone. Its
``frozen`` figures still count 2 cells added and 2 removed, although
``base_layers`` finds no change; this was not looked into. Timing, extraction,
DRC and LVS of the rehearsal copies were not run.

What failed on the way
----------------------

- Run spare-1 routed with setup at -207.6 ps at SS on ``hold_rdata[7:4]``.
  The first ECO round times new nets by their pins alone, and the new cones
  span 80 µm of the register port, as the old ones did, so a boundary buffer
  with 19 loads and an inverter with 16 reached 160 to 217 ps of slew once
  routed. The trim round now repairs setup at SS on the routed and extracted
  database, with the nets that new cells drive open, before hold. It resized 11
  cells and gave +8.7 ps (run spare-2).
- Sign-off of run spare-2 failed ``grid`` and ``ir`` on the clusters' 3,300
  supply pins. The repair sessions mark start cells dont_touch, and
  ``global_connect`` passes such cells by. The placement script now connects
  them as it places them.
- It also failed ``electrical`` on one start net that a new cone cell loaded
  alone, without a boundary buffer: 0.332 ns at ``u_fir.rounded[20]/SI`` and
  ``spare_cell_166/C1`` against 0.32 ns. The trim round could not reach it,
  since a buffer there needs the dont_touch flop's pin (RSZ-3006). Every start
  net that the new cones read now goes through its own buffer (163 buffers in
  place of 7). Setup before the trim round then came to -66.7 ps, and +11.4 ps
  after it in the flow's own timing (run spare-3).
- The dead-cone removal crashed (double free) when two removed cones shared a
  net. It now goes by net name.
- The flow's constraint check stopped on the 150 spare flip-flops' tied clock
  pins. It now lets those pins through, and only those.
