Sign-off of route-1, and the second pass
========================================

route-1 sign-off
----------------

We ran the sign-off command on the final database of route-1 (flow of commit
775284e), group by group. Lock, design, bench, coverage and mutants had passed
on the frozen RTL before. The other checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-1
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - fail: 264 registers and 45 SRAM inputs differ in the random runs
   * - gatesim
     - pass, 24 of 24 items (synthesized and final netlists)
   * - placement, macros, grid, power
     - pass, 59.75 mW on the workload run at TT
   * - drc, lvs
     - pass (the deck ran on 55 of 273 windows; 20,725 markers in 17 rules
       that stock blocks break too are not judged)
   * - corners, parasitics, clocks, sdc
     - pass
   * - slack
     - fail: hold in func (FF -24.8 ps, 48 endpoints; SS -14.3 ps, 1; TT
       -6.1 ps, 9) and in shift (SS -347 ps, 117 endpoints), removal in shift
       (-336 ps on the rst_cfg_n synchronizer)
   * - electrical
     - fail: 28 slew misses at SS (358.6 ps against 320), 10 at FF, and 7 ports
       that meet logic without a buffer
   * - constrained, exceptions
     - pass
   * - ir
     - pass, 2.33% on VDD and 1.31% on VSS (limit 3%)
   * - routing
     - fail: the 4 M4 spacing markers at the stacked macro pins; no open, no
       short, no net above M7

The shift-mode report shows the cause of the large misses::

    u_clkrst.u_mux_cfg.u_mux/Y (AO22x2_ASAP7_75t_L)          0.4945
    u_clkrst.u_sync_rst_cfg.stage[0]$_DFF_PN0_/CLK            0.5669
    fir_rd_addr[2]$_SDFFE_PP0P_/CLK (port reference)          0.2512
    slack (VIOLATED)                                         -0.3355

In test mode the cfg registers take clk_fast through the clock mux. The tree
builder had levelled the mux's clk_fast input like a register pin, behind 11
delay buffers, so the cfg tree below it arrived about 300 ps after the clk_fast
registers. The rtl comparison failed because 44 registers of the netlist had no
RTL name: synthesis had folded the twiddle and reciprocal-seed lookups into ROM
read ports with registered outputs (``rom_c``, ``u_twiddle.sine``,
``u_seed.fraction``) and recoded a solver state machine. Listing the netlist
names under ``[[retimed]]`` is refused, since that table takes RTL registers.

Fixes
-----

- The clock tree stage feeds the mux's clk_fast input from the port behind
  buffers until the cfg registers are level with the clk_fast mean in test
  mode (about 4 buffers, from 107 ps early to within 11 ps).
- Port buffers go in after scan stitching, and setup repair keeps them.
- Global-route repair keeps 15 ps of slew margin.
- Stacked macros keep a 0.96 µm gap, for the 4 M4 markers of route-1.
- Hold repair at the tree stage takes a 40 ps margin at FF. Hold repair with
  global-route parasitics and both corners loaded was tried first and had not
  ended after 25 minutes (4,902 endpoints), and with both corners at the tree
  stage after 20 minutes (10,096 endpoints).
- Synthesis runs with ``-nordff -nofsm``. The rtl comparison of that netlist
  against the RTL then proves all 7,573 register next states, 757 macro inputs
  and 68 outputs in 176 s.
- The ECO could not reroute only the touched nets. With 26 new buffers, the
  router's first pass over the routed block ended with 1,942,923 markers
  (run eco-1, stopped), because it routes every net with a guide and takes the
  existing wires as obstacles. The ECO now clears every signal wire and routes
  again from a fresh global route.

route-2 and route-3
-------------------

route-2 carries every fix but the synthesis change, on the netlist of route-1.
route-3 adds the synthesis change and is the candidate for sign-off. After
global routing:

.. list-table:: Slack after global route (ps)
   :header-rows: 1

   * - Run
     - Setup WNS at SS (clk_fast / clk_div2)
     - Hold WNS at FF (clk_fast / clk_div2)
     - Overflow
     - Utilization
   * - route-2
     - +0.9 / +4.5
     - +19.4 / +11.5
     - 0
     - 57%
   * - route-3
     - +0.3 / -1.2 (1 endpoint)
     - -3.9 / -3.6 (11 endpoints)
     - 0
     - 57%

The hold margin of the tree stage put 7,804 hold buffers into route-2 (+6.2% of
cell area), against 3,310 with a 15 ps margin in route-1.

route-2 after detailed routing (38 minutes, no marker) went to the final stage
without an ECO, and sign-off timed it (timing and routing groups):

.. list-table:: Sign-off of route-2 against route-1
   :header-rows: 1

   * - Item
     - route-1
     - route-2
   * - routing markers
     - 4
     - 0
   * - setup, func SS
     - +8.3 ps
     - -1.5 ps (1 endpoint, ``eq_tready`` to ``eq_tdata[11]``)
   * - hold, func FF / SS / TT
     - -24.8 / -14.3 / -6.1 ps
     - +1.3 / +35.8 / +19.8 ps
   * - hold, shift SS
     - -346.9 ps (117 endpoints)
     - -54.4 ps (62 endpoints)
   * - removal, shift SS
     - -335.5 ps
     - -59.0 ps (``rst_fast_n`` synchronizer)
   * - slew misses at SS
     - 28
     - 8 (338 ps against 320)
   * - ports without a buffer
     - 7
     - 1 (``scan_en``)

The balanced test clock took the shift misses from -347 to -54 ps. What is left
is local skew between single cfg and clk_fast registers in the capture cycle,
such as ``cfg_state[0]`` into the first stage of ``u_sync_req``, which the
functional constraints leave untimed as a crossing. The ECO therefore has a
second session that repairs hold with the shift constraints.

route-3 ECO and sign-off
------------------------

The routed route-3 had setup -25.8 ps (clk_fast) and -32.7 ps (clk_div2) at SS
and hold -24.8 ps at FF with the flow's extraction. The ECO's functional phase
inserted the scan enable's port buffer, repaired slew, brought setup to
+0.1 ps and inserted 31 hold buffers. Its shift phase found hold -48.4 ps at SS
and -40.9 ps at FF on clk_scan (placement estimate), inserted 74 hold buffers,
and routed the block again in 41 minutes with no marker. The whole sign-off run
of the final database gave:

.. list-table::
   :header-rows: 1

   * - Item
     - route-2 (no ECO)
     - route-3
   * - setup, func SS
     - -1.5 ps (1 endpoint)
     - -14.9 ps (234 endpoints)
   * - hold, func FF / SS / TT
     - +1.3 / +35.8 / +19.8 ps
     - +12.4 / +26.0 / +24.6 ps
   * - hold, shift SS / FF
     - -54.4 / -44.7 ps
     - +21.9 / +12.4 ps
   * - removal, shift SS
     - -59.0 ps
     - +93.6 ps
   * - slew misses at SS
     - 8
     - 5 (337.7 ps)
   * - ports without a buffer
     - 1
     - 0
   * - rtl
     - not run
     - pass, 7,573 registers proved

Every setup miss is one path shape::

    eq_tready (in)                                   660.3
    _73405_/Y (AO21x1_ASAP7_75t_SL)                  830.2
    place2501/Y (BUFx6f_ASAP7_75t_L)   fanout 31     998.3
    _74190_/Y (AOI21x1_ASAP7_75t_R)                 1094.7
    u_fir.active_taps[351]$_SDFFE_PP0P_/D  slack    -14.8

The port's budget leaves 529 ps, and the enable fans out to the 896 tap
registers, whose clock arrives 49 ps before the port registers' mean. The
reroute after repair moves this tree by about 15 ps. route-4 repaired with
20 ps of setup and slew margin instead; its reroute gave -120.9 ps (a BUFx16f
clone driving 66 loads over a long wire, 160 ps in the next AO21) and 365 ps of
slew, so the ECO keeps the margins of route-3. The own clock check on route-3
with the sign-off parasitics gives clk_fast 272.1 to 321.1 ps, clk_div2 257.9
to 332.3 ps and clk_div4 277.2 to 315.3 ps at SS with derates, within 350 and
420 ps, and the cfg registers at 227.0 to 284.4 ps in shift.

The whole run on route-3 with the pending list above ends::

    PASS  faults       5 of 5 items passed, 1016 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN orxeq (not signed off): 27 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, record

Its figures are recorded in ``runs/signoff.csv``.

Release-2: the clean run
------------------------

Release-2 is one ``make signoff THREADS=14`` from a clean checkout of commit
5402ee3 with an empty build folder: the RTL with the tap copy from the
registered frame end, the tree-stage hold margin of 15 ps and the incremental
ECO (``runs/eco.rst``). It took 63.5 minutes and ended::

    PASS  slack        45 of 45 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 113 s
    PASS  faults       5 of 5 items passed, 536 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orxeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    checks passed

.. list-table::
   :header-rows: 1

   * - Item
     - route-3
     - release-2
   * - setup, func SS
     - -14.9 ps (234 endpoints)
     - +12.3 ps (``eq_tready`` to ``fir_rd_addr[7]``)
   * - hold, func FF / SS / TT
     - +12.4 / +26.0 / +24.6 ps
     - +0.8 / +21.0 / +11.6 ps
   * - hold, shift SS / FF
     - +21.9 / +12.4 ps
     - +18.0 / +0.8 ps
   * - slew at SS
     - 5 pins over (337.7 ps)
     - none over, worst 285.7 ps
   * - cells placed
     - 55,797
     - 50,518
   * - cell area
     - 8,063.8 µm²
     - 7,519.7 µm²
   * - utilization, final
     - 57.1%
     - 54.9%
   * - IR drop VDD / VSS
     - 2.20 / 1.31%
     - 2.26 / 1.30%
   * - power, workload at TT
     - 59.9 mW
     - 59.8 mW

``lock`` was not applicable because the checkout had no locked limits beside
it; the later release run from the project's own folder compares them. The
figures are recorded in ``runs/signoff.csv``. Not run in release-2: the model
check (``make check-models``), which is not part of ``make signoff``. Run on
the same build, it failed on output hold only (25.4 ps at SS, 12.9 ps at FF),
which stands in ``signoff/pending``.

The release run, ``signoff run signoff/orxeq.toml --release`` on the build of
release-2 at commit 231f82e, with the figures above recorded, the abstract and
the models committed in ``views/`` and the model check's miss in the pending
list, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 499 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels

Release-3: trim round and min models
------------------------------------

Release-3 is one ``make signoff THREADS=14`` from a clean checkout of commit
475641d with an empty build folder: the flow of release-2 with the trim round
(``runs/eco.rst``), the min timing models and the model check in
``make checks``, and the views committed from a build of the same flow. It took
69.2 minutes, 39.7 to GDS and views (detailed routing 9.2 minutes, the first
ECO round 6.5, the trim round 4.7) and 29.5 of sign-off and own checks. It
ended::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        45 of 45 items passed, 104 s
    PASS  faults       6 of 6 items passed, 484 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    PASS check-models
    checks passed

``rebuilt`` compared the committed abstract and ten models with those of the
clean build, which were equal to the byte. The trim round found one endpoint at
FF below 5 ps, inserted one hold buffer and routed its two nets in 153 s with
no marker; the shift session found none. Against release-2:

.. list-table::
   :header-rows: 1

   * - Item
     - release-2
     - release-3
   * - setup, func SS / TT / FF
     - +12.3 / +151.1 / +227.2 ps
     - +12.3 / +151.1 / +227.2 ps
   * - hold, func SS / TT / FF
     - +21.0 / +11.6 / +0.8 ps
     - +21.0 / +18.5 / +8.3 ps
   * - hold, shift SS / TT / FF
     - +18.0 / +11.6 / +0.8 ps
     - +18.0 / +16.3 / +8.3 ps
   * - slew at SS
     - worst 285.7 ps
     - worst 285.7 ps
   * - cells placed
     - 50,518
     - 50,519
   * - cell area
     - 7,519.7 µm²
     - 7,519.8 µm²
   * - utilization, final
     - 54.9%
     - 54.9%
   * - IR drop VDD / VSS
     - 2.26 / 1.30%
     - 2.26 / 1.30%
   * - power, workload at TT
     - 59.8 mW
     - 59.8 mW
   * - model check, largest difference
     - output hold +25.4 ps (SS), failed
     - setup +2.9 ps, hold -2.9 ps (SS), passed

The model check compared 3,376 port slacks over the four model pairs. The
14 ports whose worst path in flat timing is on a divided clock, which the
models leave out, are listed by the check and not compared on that path. The
fault ``model_without_arc`` (the arc of ``eq_tvalid`` taken out of the fast
models) failed the check, as ``faults`` shows. The lock was not compared in
this run, since the clean checkout had no locked limits beside it.

The release run, ``signoff run signoff/orxeq.toml --release`` on the build of
release-3 from the project's folder at commit 3703809, with the figures above
recorded and the pending list empty, took 19.8 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 598 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels

Release-4: release 1.2 with the functional ECO
-----------------------------------------------

Release-4 is one ``make signoff THREADS=14`` from a clean checkout of commit
30f4f4e with an empty build folder. It rebuilt release 1.1 to GDS and views,
signed it off while the functional ECO ``orxeq_eco1`` was built on its final
database (``runs/eco1.rst``), then signed off the ECO beside release 1.1's own
checks, and ran the own checks on the ECO's database. It took 119.6 minutes,
with other work on the machine, and ended::

    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    checks passed
    PASS  frozen       7 of 7 items passed, 227 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS orxeq_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    checks passed

Release 1.1's final database was equal to the byte to release-3's, so the
changes to ``flow/eco.tcl`` for the ECO, which act only with ``ECO_FROZEN`` set,
leave it as it was. The ECO's final database was equal to the byte to the one
of run eco1-1, and every committed view of both levels to the rebuilt one. The
ECO's own checks: the four-state run on the patched RTL and bench, the scan
shift through all 16 chains with release 1.1's chain list, clock insertion
334.7 / 343.1 / 329.5 ps and skew at most 63.1 ps at SS, SLVT 5.13%, the model
check (3,376 comparisons, setup +2.9 ps and hold -2.9 ps at most) and the
floorplan check (54.9% of the core).

.. list-table::
   :header-rows: 1

   * - Item
     - orxeq (release 1.1)
     - orxeq_eco1 (release 1.2)
   * - setup, func SS / TT / FF
     - +12.3 / +151.1 / +227.2 ps
     - +12.1 / +150.7 / +227.1 ps
   * - hold, func SS / TT / FF
     - +21.0 / +18.5 / +8.3 ps
     - +21.7 / +18.5 / +8.1 ps
   * - hold, shift SS / TT / FF
     - +18.0 / +16.3 / +8.3 ps
     - +18.2 / +17.1 / +8.1 ps
   * - cells placed
     - 50,519
     - 50,627
   * - cell area
     - 7,519.8 µm²
     - 7,528.8 µm²
   * - power, workload at TT
     - 59.8 mW
     - 59.8 mW
   * - frozen figures
     - not applicable
     - 142 added, 34 removed, 0 resized, 0 moved, 375 nets rerouted

The release runs, ``signoff run signoff/orxeq.toml --release`` and
``signoff run signoff/orxeq_eco1.toml --release`` side by side on the build of
release-4 from the project's folder at commit cc7cbb4, with the figures above
recorded and the pending list empty, took 33.7 and 22.6 minutes and ended::

    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS orxeq_eco1: 31 passed; not applicable: antenna, levels, faults

Both compared the lock (2 items for release 1.1, 1 for the ECO), the record
(19 of 19 figures each) and the committed views (11 of 11 each). The ECO's ``frozen`` passed again, 7 of 7.

Release-5: release 1.3 with the 1,200 MHz grade
-----------------------------------------------

Release-5 is one ``make signoff THREADS=14`` from a clean checkout of commit
cd4a707 with an empty build folder. It built release 1.1 and the grade
``orxeq_1200`` side by side (the grade with 8 threads), signed off release 1.1
while the ECO was built on its final database, then signed off the ECO and the
grade, and ran the own checks on all three databases. It took 121
minutes: release 1.1 reached its views after 51 minutes and the grade after 69,
the ECO after 77, the three sign-off runs ended after 75, 97 and 96 minutes,
and the own checks of the three levels took the rest. It ended::

    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS orxeq_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    OPEN  coverage     1 of 2 items passed, 91 s
    OPEN  bench        15 of 16 items passed, 115 s
    OPEN  mutants      0 of 1 items passed, 172 s
    OPEN  gatesim      22 of 24 items passed, 1149 s
    SIGNOFF OPEN orxeq_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, faults, record
    checks passed (make checks, release 1.1)
    checks passed (make eco1-checks, the ECO)
    checks passed (make grade-checks, the grade)

Every database and view was equal to the byte to the one it was compared
with: release 1.1's final database and views to release-4's and to the
committed views, the ECO's to release-4's, and the grade's final database to
run grade-1's, whose views are the committed ones in ``views/orxeq_1200/``.
So the constraints that now take the period from ``CLOCK_PERIOD_PS`` give
release 1.1 the same database as before. The grade's open items are the locked
testbench's ``test=gap``, which does not finish at 833.333 ps, and the three
checks that need every run to pass (``runs/grade.rst``); every physical and
timing check of the grade passed. The figures recorded in ``runs/signoff.csv``
are equal to those of runs release-4 and grade-1.

.. list-table::
   :header-rows: 1

   * - Item
     - orxeq_eco1 (release 1.2)
     - orxeq_1200 (release 1.3)
   * - clk_fast period
     - 888.889 ps
     - 833.333 ps
   * - setup, func SS / TT / FF
     - +12.1 / +150.7 / +227.1 ps
     - +5.3 / +121.8 / +182.8 ps
   * - hold, func SS / TT / FF
     - +21.7 / +18.5 / +8.1 ps
     - +16.5 / +15.0 / +5.5 ps
   * - hold, shift SS / TT / FF
     - +18.2 / +17.1 / +8.1 ps
     - +12.0 / +12.9 / +5.3 ps
   * - cells placed
     - 50,627
     - 51,643
   * - cell area
     - 7,528.8 µm²
     - 7,702.9 µm²
   * - power, workload at TT
     - 59.8 mW
     - 63.6 mW
   * - IR drop VDD / VSS
     - 2.26% / 1.30%
     - 1.99% / 1.39%

The release runs, ``signoff run signoff/NAME.toml --release`` on the build of
release-5 from the project's folder at commit a9da467, with the figures above
recorded, compared the lock, the record and the committed views. A first try
with all three side by side was stopped by the kernel's out-of-memory killer
after about five minutes, while their mutant and gate-level builds overlapped.
Run two at a time, release 1.1's took 25.2 minutes, the grade's 16.1 and the
ECO's 9.2 minutes, and they ended::

    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS orxeq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL orxeq_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Each passed its lock (3 items for release 1.1 and the grade, 2 for the ECO),
its record (19 of 19 figures each) and its committed views (11 of 11 each).
A release run takes no pending row, so the grade's four open items fail there,
as its pending list says; every other check of the grade passed again.

Release-6: release 1.3.1, the grade signed off
----------------------------------------------

Release-6 is one ``make signoff THREADS=14`` from a clean checkout of commit
2c391c4 with an empty build folder, after the testbench change of runs gap-1
and reject-1 (``runs/testbench.rst``). It ran as release-5 did. CI ran beside
it for its first 20 minutes, and two release runs beside its last 15. It took
133 minutes: release 1.1 reached its views after 56 minutes, the grade after 73
and the ECO after 82, and the three sign-off runs ended after 80, 101 and 100
minutes. It ended::

    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS orxeq_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS orxeq_1200: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    checks passed (make checks, release 1.1)
    checks passed (make eco1-checks, the ECO)
    checks passed (make grade-checks, the grade)

The three final databases are equal to the byte to those of release-5, and
each level's views (abstract and ten models) to release-5's and to the
committed ones. The GDS files have the same 8.1 to 8.2 million records as
release-5's and differ only in the date fields of their library and structure
headers. The figures that ``--record`` wrote to ``runs/signoff.csv`` are
unchanged. The functional checks, which the new testbench changed, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - orxeq (release 1.1)
     - orxeq_eco1 (release 1.2)
     - orxeq_1200 (the grade)
   * - bench
     - 16 of 16 items, 111 s
     - 16 of 16 items, 150 s
     - 16 of 16 items, 147 s
   * - gatesim
     - 24 of 24 runs, 728 s
     - 24 of 24 runs, 1,043 s
     - 24 of 24 runs, 1,031 s
   * - coverage, lines / branches
     - 99.14% / 98.08%
     - 99.14% / 98.08%
     - 99.15% / 98.00%
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

The control survivors are the same three on every level (``orxeq_spectral.sv``
line 119, ``orxeq_solver.sv`` line 150, ``orxeq_solver_pred.sv`` line 180),
each caught by a unit testbench (``doc/verification.rst``).

The release runs, ``signoff run signoff/NAME.toml --release`` on release-6's
build from the project's folder at commit 2c391c4, the locked limits beside it,
ended:

::

    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS orxeq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS orxeq_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1's took 25.7 minutes, the ECO's 15.2 and the grade's 10.6; the
first two ran beside the end of release-6 and the grade's beside them, with
at least 27 GB of memory free throughout. Each passed its lock (3 items for
release 1.1 and the grade, 2 for the ECO), its record (19 of 19 figures) and
its committed views (11 of 11), and the ECO its ``frozen`` table (7 of 7).

CI (``.ci/run``) on a clean clone of commit 03dc3eb with an empty ``HOME``,
alone on the machine, gave 26 passed and 0 failed in 20.4 minutes; the two new
steps, the faults of revision 1 on the ECO's and the grade's sources, took 70
and 68 s. A run on commit 2c391c4 beside release-6 gave the same in 19.4
minutes.

Release-7: release 1.4, the spare-cell base
-------------------------------------------

Release-7 is one ``make signoff THREADS=14`` from a clean checkout of commit
f7b0856 with an empty build folder. About 25 minutes in, long before the spare
level was built, the checkout took commits 325304d and 142cb2d, which change
only the spare level's committed views and its sign-off goals. It built
release 1.1 to GDS, the ECO on its final database, the spare-cell base on the
ECO's and the grade beside them. CI ran beside it for its first 36 minutes.
The spare level's first detailed routing took 40 minutes there, against 17 in
run spare-3.

The sign-off runs of the ECO and the grade inside ``make signoff`` did not
finish: the kernel's out-of-memory killer ended both about two hours in, after
``crossings``, while a release run of release 1.1 had been started beside
three sign-off runs and the spare level's routing. That release run was
stopped, and both were run again in the same build with the same command
(``signoff run signoff/NAME.toml --record --out build/signoff_NAME``), one
after the other beside the spare level's sign-off. The runs that count are
these:

::

    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS orxeq_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS orxeq_1200: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS orxeq_spare: 30 passed; not applicable: lock, antenna, levels, record
    checks passed (make checks, release 1.1)
    checks passed (make eco1-checks, the ECO)
    checks passed (make grade-checks, the grade)
    spare checks passed (make spare-checks, the spare-cell base, run again as below)

The final databases of release 1.1, the ECO and the grade are equal to the
byte to release-6's, and so are their views. The spare level's final database
is equal to the byte to run spare-3's, and its views to the committed ones
(``rebuilt`` 12 of 12, the spare map included). The figures that ``--record``
wrote to ``runs/signoff.csv`` for the three earlier levels are unchanged.

The own checks of the spare level failed inside ``make signoff`` on two faults
of the project's scripts, not of the design. The four-state run got its list
of models with line breaks, which broke the recipe's quoting, and the clock
check stopped at the first spare flip-flop, whose clock pin is on its
cluster's tie cell. Both were fixed (commits b8b7148 and 0a34c3a: the clock
check counts such pins and leaves them out as sinks), the checkout took the two
commits, and ``make spare-checks`` ran again on release-7's build. The clock
check on the spare level gives clk_fast insertion 294.9 to 335.8 ps at SS and
skew at most 63.1 ps, within 1.6 ps of release 1.2's. The rerun ended with
``checks passed`` and ``spare checks passed``: four-state, scan shift through
all 16 chains, clocks, SLVT 4.93% (release 1.2: 5.13%), the models within 2.9
ps of flat timing, utilization 55.7% and the spare check. The spare level's
release run passed its lock (2 items), record (19 of 19), committed views (12
of 12, the spare map included), ``frozen`` (7 of 7) and faults (3 of 3).

Functional checks per level (release-7):

.. list-table::
   :header-rows: 1

   * - Check
     - orxeq
     - orxeq_eco1
     - orxeq_1200
     - orxeq_spare
   * - bench
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - gatesim
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - faults
     - 6 of 6 (own checks)
     - not applicable
     - not applicable
     - 3 of 3 (spare check, gate-level bench)

The control survivors are the same three on every level, each caught by a
unit testbench (``doc/verification.rst``).

The release runs, ``signoff run signoff/NAME.toml --release`` on release-7's
build from the project's folder, the locked limits beside it, ended:

::

    SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS orxeq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS orxeq_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS orxeq_spare: 32 passed; not applicable: antenna, levels

The run of release 1.1 ran beside release-7's sign-off of three levels and was
stopped once when memory ran out (above), then run again after them. CI
(``.ci/run``) on a clean clone of commit 142cb2d with an empty ``HOME``, beside
release-7, gave 32 passed and 0 failed in 36 minutes. The six new steps of the
spare level took 4.3 minutes of it.

Release-8: every level with the shift constraints that time every register
--------------------------------------------------------------------------

Release-8 rebuilt all five levels in one empty build folder of a clean clone
and signed each off with ``constraints/shift.sdc`` holding the clk_cfg mux's
select pins in place of ``test_mode`` (``runs/shift.rst``). The clone was made
at commit ad3a758 at 12:19, and ``make build/orxeq/6_2_route.odb THREADS=14``
and the grade's source and routed stage (``GRADE_THREADS`` 8) ran first, while
the constraints were mended. None of those stages reads the shift constraints
or any file that the later commits change. At 12:57 the clone took the commits
up to 49495c9 and ``make signoff THREADS=14`` started. It was stopped at 13:04,
once the shift phase of release 1.1's first ECO round had put in 57 hold
buffers against the released 56 (run shift-1). The clone took commit fc1072d,
the ECO stages' outputs were removed, and ``make signoff THREADS=14`` started
again at 13:05, from the routed stages. At 13:58, before revision 2's stages
and the spare level's sign-off run, the clone took commits ba40bc7 (the ``test_mode`` port
move of release 1.5.1) and 832cbf4 (``signoff/pending``). Revision 2's rebuilt
views were copied into the clone's ``views/orxeq_eco2/`` before its sign-off
run, while a sign-off slot was held for it, and are committed as they were
built.

The sign-off runs ended:

::

    SIGNOFF FAIL orxeq (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF FAIL orxeq_eco1 (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS orxeq_1200: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN orxeq_spare (not signed off): 29 passed; open: electrical; not applicable: lock, antenna, levels, record
    SIGNOFF PASS orxeq_eco2: 30 passed; not applicable: lock, antenna, levels, record

The runs of release 1.1 and 1.2 finished before ``signoff/pending`` held
their row. Their one failed item is the one that the row lists.

Against release-7 (run eco2-1 for revision 2):

.. list-table::
   :header-rows: 1

   * - Item
     - orxeq
     - orxeq_eco1
     - orxeq_1200
     - orxeq_spare
     - orxeq_eco2
   * - ``electrical``
     - ``port_buffers`` on ``test_mode`` (pending)
     - ``port_buffers`` on ``test_mode`` (pending)
     - 13 of 13
     - ``port_buffers`` on ``test_mode`` (pending)
     - 13 of 13
   * - setup, func SS
     - +12.3 ps
     - +12.1 ps
     - +5.3 ps
     - +13.1 ps
     - +13.1 ps
   * - hold, func SS / FF
     - +21.0 / +8.3 ps
     - +21.7 / +8.1 ps
     - +16.5 / +5.5 ps
     - +23.4 / +7.4 ps
     - +23.0 / +7.4 ps (+23.4 / +7.4)
   * - hold, shift SS / TT / FF
     - +18.0 / +16.3 / +8.3 ps
     - +18.2 / +17.1 / +8.1 ps
     - +12.0 / +12.9 / +5.3 ps
     - +19.7 / +18.3 / +7.4 ps
     - +19.7 / +18.2 / +7.4 ps (+19.7 / +18.3 / +7.4)
   * - setup, shift SS
     - +4,552.1 ps
     - +4,551.7 ps
     - +4,405.3 ps
     - +4,553.6 ps
     - +4,553.7 ps
   * - timed endpoints (release-7)
     - 38,679 (38,634)
     - 38,679 (38,634)
     - 39,790 (39,743)
     - 38,679 (38,634)
     - 38,679 (38,634)
   * - clk_scan port registers within 500 ps of the mean, SS
     - 7,387
     - 7,387
     - 7,608
     - 7,387
     - 7,387
   * - ``frozen``, nets rerouted
     - not applicable
     - 7 of 7, 375
     - not applicable
     - 7 of 7, 1,452
     - 7 of 7, 8 (6)

Each figure but those marked equals release-7's, and revision 2's eco2-1's in
brackets.

The final databases of releases 1.1, 1.2, 1.3.1 and 1.4 were rebuilt as
before: their committed views compared equal, and every figure that
``--record`` wrote to ``runs/signoff.csv`` for them is unchanged but
``exceptions`` (12 to 13, the second case analysis) and ``timed_endpoints``
(38,634 to 38,679, and 39,743 to 39,790 on the grade). In shift, the worst
hold paths at every corner are those of release-7, from ``scan_in`` into the
first flop of a chain at SS and TT, and between chain neighbours at FF.

After the sign-off runs, ``make signoff`` ran the own checks of every level,
and all passed: ``checks passed`` for release 1.1, the ECO and the grade,
``spare checks passed`` and ``revision 2 checks passed``. The shift timing
check found no register data pin or SRAM input without a setup and a hold check
on any of the five (150 tie-clocked spare flip-flops on the spare levels), and
the model check held every model within 2.9 ps of flat timing, 222 ports in
shift (``test_mode`` among them) and 221 in func. ``make signoff`` then
ended with exit 1, from the two failed runs. It took 152 minutes from its
restart at 13:05 and 198 from the clone. The peak memory in use was 45.7 GB of
47 (``build/memory_peak.txt``), at 13:53, with the ECO's and the grade's
sign-off runs in their first checks, the spare level's first stages and
release 1.1's own checks side by side.

CI (``.ci/run``) on a clean clone of commit 832cbf4 with an empty ``HOME``,
beside release-8, gave 42 passed and 0 failed in 31.9 minutes.

The release runs of the two signed-off levels, ``signoff run
signoff/NAME.toml --release`` on release-8's build from the project's folder,
the locked limits beside it and the figures of commit ad16bb2 in
``runs/signoff.csv``, ended as below, each with lock, record (19 of 19) and
the committed views compared. CI on a clean clone of commit ad16bb2 ran beside
them and gave 42 passed and 0 failed in 35.0 minutes.

::

    SIGNOFF PASS orxeq_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS orxeq_eco2: 32 passed; not applicable: antenna, levels
