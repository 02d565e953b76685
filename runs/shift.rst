Shift constraints that time every register
==========================================

The shift constraints held ``test_mode`` at 1 on its port. ``test_mode`` drives
the test enable of every clock gate: the two divider gates in ``orxeq_clkrst``
and the gates that synthesis infers, whose ``SE`` pins ``flow/synth.tcl`` ties to
the port. OpenSTA passes no clock edge through an ICG whose test enable is held
at 1, so in mode shift no register behind a gate had a setup or a hold check,
and ``check_setup`` reported nothing. That left out the clk_div2 and clk_div4
domains and every gated clk_fast and clk_cfg register, the register port's
holding registers among them, whose capture-cycle hold (design review R2) no
other mode times. Sign-off's shift figures, and the shift budgets handed to the
chip, covered the ungated registers only. The flow's own shift sessions lifted
the case and held the clk_cfg mux's select pins instead, so the layouts were
repaired with every register timed.

This record covers the mended constraints, the check that now guards them,
the flow's repair sessions, and the sign-off of every level with the mended
constraints in run release-8.

Constraints
-----------

``constraints/shift.sdc`` now holds the test value on the two select pins of the
clk_cfg mux, ``u_clkrst.u_mux_cfg.u_mux/A2`` at 0 and ``B2`` at 1, each with its
reason, and leaves ``test_mode`` free. clk_scan then reaches every register and
SRAM clock pin through the gates, and the mux output carries the clock and not
a data arrival of ``test_mode``.

``make check-shift-timed`` (``scripts/check_shift_timed.tcl``) reads a database
with the committed shift constraints as sign-off does, flat at SS, and fails
unless every register data pin and SRAM input has a finite setup and hold
slack. Pins on a tie cell are counted apart, and so are the spare levels'
flip-flops, whose clock pin is on a tie. ``make check-shift-timed-fault`` applies
``tests/faults/shift/test_mode_case.patch``, the case on the port, to a copy and
must see the check fail. Both run in CI on release 1.1's placement:

.. list-table::
   :header-rows: 1

   * - Database
     - Constraints
     - Data pins and SRAM inputs without a setup or hold check
   * - release 1.1, placed (CI)
     - case on ``test_mode``
     - 12,956 of 22,882
   * - release 1.1, placed (CI)
     - select pins held
     - 0
   * - release 1.1, final (run release-8)
     - case on ``test_mode``
     - 13,351 of 22,882
   * - release 1.1, final (run release-8)
     - select pins held
     - 0
   * - grade, final (run release-8)
     - case on ``test_mode``
     - 14,124 of 23,545
   * - grade, final (run release-8)
     - select pins held
     - 0
   * - releases 1.4 and 1.5.1, final (run release-8)
     - case on ``test_mode``
     - 13,351 of 22,882
   * - releases 1.4 and 1.5.1, final (run release-8)
     - select pins held
     - 0

Release 1.1 has 7,387 registers with a clock, and 22,153 of their data pins
and 729 SRAM inputs are checked; 25 pins sit on tie cells. The grade has 7,608
registers and 22,816 data pins, and the spare levels have 150 flip-flops more,
whose clock pin is on a tie.

Repair sessions
---------------

The port budgets count from the register nearest the mean clock arrival
(``/opt/signoff/sdc.tcl``), and with the gates free the mean includes the gated
registers. On release 1.1's ``6_3_eco_hold.odb`` the shift phase of the first
ECO round, with the mended constraints and the lifting removed from
``flow/eco.tcl``, inserted 57 hold buffers and touched 114 nets. The flow and
constraints of commit ad3a758 on the same database inserted 56 and touched 112
(run shift-1)::

    new:  [INFO RSZ-0032] Inserted 57 hold buffers.
          eco shift: 114 nets touched, 56 wires destroyed
    old:  [INFO RSZ-0032] Inserted 56 hold buffers.
          eco shift: 112 nets touched, 55 wires destroyed

The reference register moved from ``u_fir.active_taps[275]`` to
``u_fir.g_lane[1].u_lane.product_save[0][44]``, about 2 ps later at the tree
stage. With that, make would no longer rebuild release 1.1, whose final
database starts releases 1.2, 1.4 and 1.5. The repair sessions' shift phases
therefore read ``flow/shift_repair.sdc``, the commands of the earlier shift
constraints, and ``flow/eco.tcl`` lifts the case before it times anything, as
it did. In run release-8 that shift phase gave 56 buffers and a database equal
to the byte to run shift-1's old one. The views, the clock and model checks and
sign-off read ``constraints/shift.sdc``.

Sign-off with the mended constraints (run release-8)
----------------------------------------------------

Every level was rebuilt and signed off with the mended constraints in run
release-8 (``runs/signoff.rst``, Release-8). Setup and hold are met in both
modes at SS, TT and FF on every level. In shift, the worst hold of every level
and corner is that of release-7 to 0.1 ps, on the same paths (``scan_in[7]``
into the first flop of its chain at SS and TT, and at FF a pair of chain
neighbours, ``scan_en`` or a capture path), so no newly timed register is the
worst anywhere:

.. list-table:: Shift timing, earlier constraints against mended ones (ps)
   :header-rows: 1

   * - Level
     - Hold SS / TT / FF, earlier (run)
     - Hold SS / TT / FF, release-8
     - Setup SS / TT / FF, release-8
   * - ``orxeq``
     - +18.0 / +16.3 / +8.3 (release-7)
     - +18.0 / +16.3 / +8.3
     - +4,552.1 / +5,087.8 / +5,387.6
   * - ``orxeq_eco1``
     - +18.2 / +17.1 / +8.1 (release-7)
     - +18.2 / +17.1 / +8.1
     - +4,551.7 / +5,087.9 / +5,387.5
   * - ``orxeq_1200``
     - +12.0 / +12.9 / +5.3 (release-7)
     - +12.0 / +12.9 / +5.3
     - +4,405.3 / +4,969.1 / +5,284.0
   * - ``orxeq_spare``
     - +19.7 / +18.3 / +7.4 (release-7)
     - +19.7 / +18.3 / +7.4
     - +4,553.6 / +5,089.6 / +5,388.7
   * - ``orxeq_eco2``
     - +19.7 / +18.3 / +7.4 (eco2-1)
     - +19.7 / +18.2 / +7.4
     - +4,553.7 / +5,089.5 / +5,388.7

The setup slack in shift is bounded by ``scan_en`` into the scan enable of the
flops farthest down its tree, against the 3 ns input budget at 10 ns.

With ``test_mode`` free, the port switches in shift, and ``electrical`` found
it on logic without a buffer on releases 1.1, 1.2 and 1.4::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

The port net drives three BUFx16f (``load_slew7168``, ``wire7167``,
``wire7166``) and the ``SE`` pin of the clock gate ``_84916_``. Those three
releases start the later levels and stay as built, with the item in
``signoff/pending``. Release 1.5.1 moves the pin to ``net7134``, the output of
``wire7167``, 1.9 µm across and 17.6 µm up from the gate, which already drives
nine other clock gates' test enables. ``eco/orxeq_eco2_port.list`` is applied
by ``flow/metal_eco.tcl`` to the level's routed database (stage
``eco2_3_port``: 1 move, 2 nets changed, 2 wires destroyed), and
``eco2_4_route`` routes the two nets (584 s, 0 violations). The grade's port net drives
two buffers and nothing else, and its ``electrical`` passed.

.. figure:: ../doc/images/orxeq_eco2_port.png

   Release 1.5.1's final database, run release-8 (``make eco2-port-picture``):
   ``net7134`` in red, which now also reaches ``_84916_`` (yellow) at the
   south end of the channel between the reference and observation capture
   SRAMs.

.. list-table:: Release 1.5.1 against release 1.5 (run eco2-1)
   :header-rows: 1

   * - Figure
     - eco2-1, earlier constraints
     - release-8, mended constraints and the port move
   * - ``electrical``
     - 13 of 13
     - 13 of 13 (``port_buffers``: 0 ports)
   * - cells added, removed, moved, resized
     - 2, 2, 0, 0
     - 2, 2, 0, 0
   * - nets rerouted (goal at most 12)
     - 6
     - 8
   * - setup SS, func
     - +13.1
     - +13.1
   * - hold SS / FF, func
     - +23.4 / +7.4
     - +23.0 / +7.4
   * - masks that differ from release 1.4's
     - M1 to M4, V1 to V3
     - M1 to M6, V1 to V5
   * - timing model values that differ from release 1.4's
     - 144, at most 0.004 ps
     - 7,646, up to 8.0 ps on ``test_mode``'s shift arcs, 1.3 ps on
       ``scan_out[0]``, at most 0.07 ps elsewhere

The func hold at SS lost 0.4 ps on the level's worst path, and every other
worst slack is release 1.5's to 0.1 ps. The run's own checks of the level
passed (four-state run, scan shift, clocks, Vt, shift timing check, models,
spare check with its faults, mask list).

Not checked: no sign-off run of release 1.5.1's layout was made before the
port move with the mended constraints; the spare level's run stands for it,
since the two differ only in revision 2's five moves. The stage's routing was
not judged at global route, since it changes two nets.
