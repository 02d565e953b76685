Revision 2 as a metal-only ECO, orxeq_eco2
==========================================

The level ``orxeq_eco2`` (release 1.5) is revision 2 of the block, made in metal
and via layers only on release 1.4's final database. Run eco2-1 built it on the
final database of run release-7 from commit c6c89b9's list and flow, and its
sign-off run used the configuration of the commit that follows it. This record
gives the derivation of the list, the routing, the timing before and after,
the masks, and what failed on the way.

Derivation
----------

The change is revision 2's first rejected term, ``write & select_ctrl &
~command_single``, in place of revision 1's, which also needed a command bit.
We looked for its parts on release 1.4's final netlist by function
(``make eco2-find``, ``scripts/find_nets.py``). Every net was simulated over
4,096 patterns in which the port's address, command and access registers are
biased towards a ``CTRL`` write, and a net is listed where its values equal a
term's or its complement's on every pattern::

    (write): 2 nets: _31282_ (_68686_ INVx1_ASAP7_75t_R), eco1_net_10 (eco1_cell_19 NOR2x1_ASAP7_75t_R)
    ~(write): 2 nets: _31212_ (_68570_ NAND2x1_ASAP7_75t_R), eco1_net_36 (eco1_cell_31 OR3x1_ASAP7_75t_R)
    ~(select_ctrl): 1 nets: eco1_net_15 (eco1_cell_9 OR3x1_ASAP7_75t_R)
    (command_single): 0 nets
    (command_single | command == 0): 1 nets: eco1_net_12 (eco1_cell_7 MAJx2_ASAP7_75t_R)
    (write & select_ctrl & command_single): 1 nets: eco1_net_9 (eco1_cell_4 AND4x1_ASAP7_75t_SL)
    ~(revision 1 first rejected term): 1 nets: eco1_net_35 (eco1_cell_30 OR3x1_ASAP7_75t_R)
    (revision 2 first rejected term): 0 nets

Release 1.2's ECO built the term as ``eco1_cell_30``, an OR3 of ``~write``,
``~select_ctrl`` and the MAJ net that is high when at most one command bit is
set. No net carries ``command_single`` alone, but ``eco1_net_9`` carries it
ANDed with ``write`` and ``select_ctrl``, and the OR3 absorbs the difference:
``~write | ~select_ctrl | (write & select_ctrl & command_single)`` equals
``~write | ~select_ctrl | command_single``. So one input move makes the term,
and no spare gate is used. The spare alternative, an AND2 of ``eco1_net_12``
and ``~(command == 0)``, would change four nets where the move changes two;
its nearest free cell, ``spare.c08.u_and``, is 2.5 µm from ``eco1_cell_30`` and
``eco1_cell_4`` is 1.9 µm. The script then simulates ``eco1_cell_30`` with the
list's input and compares it with revision 2's term::

    PASS eco1_cell_30/C on eco1_net_9: eco1_cell_30/Y is ~(revision 2 first rejected term) on every pattern

With ``eco1_net_13`` in place of ``eco1_net_9`` in a scratch copy of the list,
it printed ``FAIL eco1_cell_30/C on eco1_net_13: eco1_cell_30/Y differs from
~(revision 2 first rejected term)`` and stopped with exit 1.

ECO list
--------

``eco/orxeq_eco2.list`` gives each move with its reason:

.. list-table::
   :header-rows: 1

   * - Pin
     - From
     - To
     - Why
   * - ``eco1_cell_30/C``
     - ``eco1_net_12``
     - ``eco1_net_9``
     - revision 2's rejected term
   * - ``spare_rev_gate4/A``
     - ``spare_rev_hi4``'s net
     - ``spare_rev_lo4/L``
     - ``CONFIG`` bit 4 from 1 to 0
   * - ``spare_rev_hi4/H``
     - ``spare_net_34``
     - no net
     - the tie left stands on no net, as the unread ties do
   * - ``spare_rev_gate5/A``
     - ``spare_rev_lo5``'s net
     - ``spare_rev_hi5/H``
     - ``CONFIG`` bit 5 from 0 to 1
   * - ``spare_rev_lo5/L``
     - ``spare_net_110``
     - no net
     - as for bit 4

Spare gates used: 0. Ties that gain a load: 2, and that lose theirs: 2.

Applying and routing
--------------------

``flow/metal_eco.tcl`` reads release 1.4's final database, starts the
incremental global route, makes the moves, destroys the wires of the changed
nets and removes the two nets left without pins, and ends the incremental
route. ``equiv`` then compared that database with the synthesized revision 2
sources before any detailed routing (stage ``eco2_1_equiv``)::

    metal eco: 5 moves, 4 nets changed, 2 wires destroyed, 2 nets made, 2 removed
    PASS  equiv        6 of 6 items passed, 38 s

The detailed router kept every wire it found and routed the four nets without
wires in 552 s with 8 threads. It ended with no violation. The final stage's
own timing is release 1.4's to 0.1 ps at both corners (clk_fast setup at SS
+11.4 ps, hold at FF +7.4 ps).

.. image:: ../doc/images/orxeq_eco2_changes.png

The changed nets are red and the cells whose pins moved yellow
(``make eco2-picture``). ``eco1_net_9`` runs from ``eco1_cell_4`` east of
``eco1_cell_30`` to its loads, and each revision gate's new tie net is about a
micron long.

Timing of the new loads
-----------------------

Every endpoint in the fan-out of a net that gained a load, timed on release
1.4's and on the level's final database with each database's extracted SPEF,
one corner a session (``make eco2-load-slack``). The ties carry constants, so
the rows of ``hold_rdata[4]`` and ``[5]`` show their read paths, unchanged.
In shift every register takes its scan input, so the functional constraints
time these paths.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Net
     - Setup SS, before / after (ps)
     - Hold SS, before / after (ps)
     - Setup FF, before / after (ps)
     - Hold FF, before / after (ps)
   * - ``u_regs.sticky[5]$_SDFF_PP0_/D``
     - ``eco1_net_9``
     - 198.2 / 125.4
     - 132.0 / 132.6
     - 550.8 / 514.0
     - 45.9 / 46.3
   * - ``u_regs.u_crossing.hold_rdata[4]$_SDFF_PP0_/D``
     - ``eco2_net_0``
     - 37.8 / 37.8
     - 165.9 / 165.9
     - 450.9 / 450.9
     - 75.7 / 75.7
   * - ``u_regs.u_crossing.hold_rdata[5]$_SDFF_PP0_/D``
     - ``eco2_net_1``
     - 59.6 / 59.6
     - 160.5 / 160.5
     - 468.0 / 468.0
     - 72.8 / 72.8

``CMD_REJECTED``'s register loses 72.8 ps of setup at SS, since its new path
runs through the address decode, the AND4 and the OR3 where revision 1's
started at the command bits' MAJ. It keeps 125.4 ps. ``eco1_net_9`` reaches
no other endpoint, since release 1.2's ECO built its cone for this register
alone. No second metal-only pass was needed.

Sign-off
--------

``signoff run signoff/orxeq_eco2.toml --record`` on run eco2-1's database, from
commit 9b87e84's configuration, ended::

    PASS  frozen       7 of 7 items passed, 211 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1587 s
    SIGNOFF PASS orxeq_eco2: 31 passed; not applicable: antenna, levels, record

``signoff run signoff/orxeq_eco2.toml --release`` on the same build, with the
lock beside the project, then ended ``SIGNOFF PASS orxeq_eco2: 32 passed; not
applicable: antenna, levels`` (lock, record 19 of 19, rebuilt 13 of 13).

Its worst slacks are release 1.4's (run release-7) as reported, to 0.001 ps, since
the paths that set them are untouched; the changed path has over 100 ps to
spare at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (release-7)
     - Release 1.5 (eco2-1)
   * - Setup, func, SS / TT / FF
     - +13.1 / +155.3 / +226.3 ps
     - +13.1 / +155.3 / +226.3 ps
   * - Hold, func, SS / TT / FF
     - +23.4 / +18.4 / +7.4 ps
     - +23.4 / +18.4 / +7.4 ps
   * - Hold, shift, SS / TT / FF
     - +19.7 / +18.3 / +7.4 ps
     - +19.7 / +18.3 / +7.4 ps
   * - Clock latency, skew, clock-pin slew
     - 292.7 ps, 97.5 ps, 52.1 ps
     - 292.7 ps, 97.5 ps, 52.1 ps
   * - IR drop, VDD
     - 2.26% (15.8 mV)
     - 2.26% (15.8 mV)
   * - Power, workload at TT
     - 59.765 mW
     - 59.765 mW
   * - Wire length
     - 481,394.9 µm
     - 481,395.6 µm
   * - Cells placed, cell area
     - 52,484, 7,735.0 µm²
     - 52,484, 7,735.0 µm²
   * - Cells added, removed, moved, resized (``frozen``)
     - 1,987, 134, 0, 0 (against release 1.2)
     - 2, 2, 0, 0 (the revision ties)
   * - Nets rerouted (``frozen``)
     - 1,452
     - 6, against a goal of at most 12
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The faults, each planted in a copy of the project:

- ``eco_move_left_out``: the list without the move of ``eco1_cell_30/C``,
  applied by ``flow/metal_eco.tcl`` to release 1.4's database, fails ``equiv``.
- ``revision_ties_left_at_1``: the list without the revision moves fails
  ``gatesim``, the bench's ``CONFIG`` check on the final netlist.
- ``spare_unlisted_load``: ``spare.c20.u_buf`` driving ``_84559_/A1`` without a
  list entry fails the spare check.

Cells counted by sign-off
-------------------------

Sign-off's ``frozen`` reads every cell for ``placement`` and ``base_layers``,
and counts cells added and removed on the connected netlist, in which a cell
on no net does not appear. In release 1.4's netlist the four unread revision
ties stand on no net (``TIEHIx1_ASAP7_75t_L spare_rev_hi5 ();``), so its 1,991
prefixed cells count as 1,987 added. The revision 1 to 2 rehearsal of release
1.4 connected ``spare_rev_lo4`` and ``spare_rev_hi5``, which were on no net,
and took ``spare_rev_hi4`` and ``spare_rev_lo5`` off theirs, hence its 2 added
and 2 removed with ``base_layers`` unchanged. The level's list does the same,
and gives the same counts::

    start.v: TIEHIx1_ASAP7_75t_L spare_rev_hi4 (.H(spare_net_34));
    start.v: TIELOx1_ASAP7_75t_L spare_rev_lo4 ();
    final.v: TIEHIx1_ASAP7_75t_L spare_rev_hi4 ();
    final.v: TIELOx1_ASAP7_75t_L spare_rev_lo4 (.L(eco2_net_0));

The plan put the four ties under ``except``. With them there, the level's
first sign-off run failed ``frozen`` on ``4 frozen.except names that match no
change``, since ``placement`` finds every cell in its place. The
configuration has no exception, and its goals hold cells added and removed at
2, the list's ties.

Masks
-----

``scripts/mask_list.py`` read both GDS files, flattened the top cell and
compared every layer by XOR in 20 µm tiles (``make eco2-mask-list``, 62 s).
Seven layers differ, all metal or via, and every base layer is the same::

    19/0    M1 drawing        metal  both  2           0.0001        0      differs
    20/0    M2 drawing        metal  both  14          0.0935        0      differs
    21/0    V1 drawing        via    both  8           0.0026        0      differs
    25/0    V2 drawing        via    both  17          0.0055        0      differs
    30/0    M3 drawing        metal  both  14          0.1303        0      differs
    35/0    V3 drawing        via    both  11          0.0048        0      differs
    40/0    M4 drawing        metal  both  6           0.1499        0      differs
    PASS mask list: 7 layers differ, all metal or via

The two M1 shapes are the router's pin access at the moved pins. On release
1.1's placement streamed to GDS, with one inverter moved by a site, the list
failed on 13 base layers, among them ``11/0 Active drawing`` (``make
eco2-mask-fault``, 92 s).

Spare check
-----------

With the list and revision 2 expected, the spare check passed on the level's
final database: no spare used, no spare output loaded, no site that lost its
only spare of a type, and the same largest distances as release 1.4 (19.74 µm
to an OAI21, at most 19.66 µm to the others)::

    revision bit 4: A on spare_rev_lo4, value 0, ties 0.97 and 0.92 um from the gate (centre to centre, Manhattan), Y loads 1
    revision bit 5: A on spare_rev_hi5, value 1, ties 0.38 and 1.57 um from the gate (centre to centre, Manhattan), Y loads 1
    revision from the ties 2
    spare check passed

``make eco2-spare-fault`` ran it twice more. With revision 1 expected it
failed on ``the ties give revision 2, not 1``, and on a copy where
``spare.c20.u_buf`` drives ``_84559_/A1`` it failed on ``spare output
spare.c20.u_buf/Y drives net spare.c20.buf_out with _84559_/A1, and the ECO
list does not name spare.c20.u_buf``.

Own checks
----------

The level's own checks passed on run eco2-1's database with the sign-off
parasitics: the four-state run expecting ``CONFIG`` 0x22, the scan shift
through all 16 chains, clocks (clk_fast insertion 294.9 to 335.8 ps at SS, skew
at most 63.1 ps across domains), SLVT 4.93%, the models within 2.9 ps of flat
timing, utilization 55.7% and the floorplan. These are release 1.4's figures.

What failed on the way
----------------------

- Run eco2-0 had three moves: it moved each revision gate's input and left
  the tie it came from on its net, a net with a driver and no load. It was
  routed and passed ``equiv``, but the tie then differed from the unread ties of
  release 1.4, which stand on no net. The list gained a move per bit that takes
  the tie off its net, and
  ``flow/metal_eco.tcl`` removes a net that the moves leave without pins.
- The first sign-off configuration named the four ties under ``except`` and
  failed ``frozen`` (above).
- The fault ``spare_unlisted_load`` first failed to build: its script refuses to
  edit a database that ``FAULT_ODB`` does not name, so that it never touches the
  release's own, and sign-off ran it without. The fault's build now names the
  level's final database in its copy of the project.
- The timing of the new loads first ran in both modes, and the shift sessions
  stopped on the flow's strict constraint check, since shift leaves the
  functional endpoints unconstrained. In shift every register takes its scan
  input, so the table is functional only.
