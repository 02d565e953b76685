Testbench for release 1.3.1
===========================

Run gap-1: test=gap at any clk_fast period
-------------------------------------------

Release 1.3 left the grade open on one run of the top-level testbench.
``test=gap`` races a ``CTRL`` write against a gap in the streams, and for the
races that must land in a given quarter of the clk_fast cycle it waited for a
clk_cfg falling edge in that quarter. With clk_cfg at a fixed 10 ns, that edge
came only through drift. At 833.333 ps, 10 ns is 12.000005 clk_fast periods,
so the edge stays in one quarter, and the 400 us watchdog stopped the run:

.. code-block:: text

   BENCH FAIL: watchdog expired at 400 us (test gap, 400.000 us)

Any fixed period near 10 ns is a whole number of clk_fast periods somewhere in
0.80 to 0.95 ns, so no other fixed value would serve. The gap run now sets its
own clk_cfg period to n + k/16 clk_fast periods, k odd, the value nearest
10 ns. Each falling edge then moves on by k/16 of the clk_fast cycle, and 16
edges in a row visit every sixteenth. The period is off 10 ns by at most 1/16
of a clk_fast period, 9.9405 to 10.0588 ns over 0.80 to 0.95 ns, within the
±1% of the interface specification. Its first edge is placed so that both
clk_cfg edges fall on odd 64ths of the clk_fast cycle, at least 12 ps from a
quarter boundary. At 888.889 ps the period is 11.1875 clk_fast periods
(9.944 ns), at 833.333 ps 12.0625 (10.052 ns). The other eleven runs keep their
clk_cfg settings.

The phase search now gives up after 16 clk_cfg falling edges with its own
message, long before the watchdog. The most that any search needed was 13.
``+gap_cfg_periods=N`` sets the gap run's clk_cfg to exactly N clk_fast
periods, which holds every edge at one phase. With ``+gap_cfg_periods=12
+period_ns=0.833333`` the run stops at 271.3 us on both revisions:

.. code-block:: text

   BENCH FAIL: gap race: no clk_cfg falling edge in quarter 0 of the clk_fast cycle within 16 edges (clk_cfg 9.999996 ns, clk_fast 0.833333 ns) (test gap, 271.298 us)

Results
~~~~~~~

Each run was built with Verilator 5.046 from the bench of commit 00f850e (old)
and of commit 218a008 (new), on revision 0's RTL and on revision 1's (the ECO
patch applied to a copy). Wall time is the best of three runs of the simulation
binary on a loaded machine. Both revisions gave the same result and the same
simulated time at each period.

.. list-table::
   :header-rows: 1

   * - clk_fast
     - Old bench
     - Old, simulated / wall
     - New bench
     - New, simulated / wall (revision 0, revision 1)
   * - 888.889 ps
     - pass
     - 303.8 us / 0.83 s
     - pass
     - 303.5 us / 0.83 s, 0.80 s
   * - 909.091 ps (10/11 ns)
     - watchdog
     - 400 us / 1.0 s
     - pass
     - 311.2 us / 0.82 s, 0.83 s
   * - 850 ps
     - pass
     - 293.0 us / 0.8 s
     - pass
     - 293.4 us / 0.84 s, 0.81 s
   * - 833.333 ps
     - watchdog
     - 400 us / 1.1 s
     - pass
     - 289.8 us / 0.84 s, 0.85 s
   * - 800 ps
     - watchdog
     - 400 us / 1.1 to 1.35 s
     - pass
     - 279.4 us / 0.82 s, 0.86 s

The old bench failed at 800 ps as well, where 10 ns is 12.5 clk_fast periods
and its edges alternate between two phases. A copy of the new bench that logs
every race was also run at 41 periods (0.800 to 0.950 ns in steps of 5 ps, and
10/10.5, 10/10.625, 10/11, 10/11.5, 10/11.75, 10/12 and 10/12.25 ns). All
passed, and every phased race landed in the quarter it asked for.

The START sweep still finds the end of the estimate at every period. The new
bench prints its figures (``START race: R rejected and T taken, first taken at
offset B``). The old figures come from a copy of the old bench with only that
print added.

.. list-table::
   :header-rows: 1

   * - clk_fast
     - New: refused / taken, first taken
     - Old: refused / taken, first taken
   * - 888.889 ps
     - 18 / 23, offset 38
     - 17 / 24, offset 39
   * - 909.091 ps
     - 18 / 23, offset 38
     - 18 / 23, offset 38, then the watchdog
   * - 850 ps
     - 15 / 26, offset 41
     - 16 / 25, offset 40
   * - 833.333 ps
     - 14 / 27, offset 42
     - 14 / 27, offset 42, then the watchdog
   * - 800 ps
     - 13 / 28, offset 43
     - 12 / 29, offset 44, then the watchdog

Changed lines of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3's bench (commit 00f850e), in ``tb/orxeq_tb.sv`` of commit
218a008:

- New check: the bound of the phase search in ``gap_race`` (a ``fail`` with the
  message above, then ``$finish``).
- Unchanged: every ``fail`` condition and expectation of ``check_gap_abort``,
  ``test_gap``, ``gap_race`` and ``sweep_gap_end``, among them ``refused == 0 ||
  accepted < 8`` and the rejected-write race over four phases. The search's
  loop condition is the old expression, now held in a variable.
- Timing, not checks: the gap run's clk_cfg period and first edge, and
  ``+gap_cfg_periods``.
- Report only: the print of the START sweep's figures.
- Comments: the offsets in the comment of ``gap_race`` are rederived. TVALID
  drops offset + 1 - f clk_fast cycles after the reference edge, where f is how
  far that edge lies into the clk_fast cycle, and ``cfg_req`` rises 33.5625
  clk_fast cycles after it at 888.889 ps and 36.1875 at 833.333 ps (33.75 with
  the old 10 ns).

The ECO patch applies to the new bench with its bench hunks 19 lines further
down and its RTL hunk unchanged. Every other run of the bench kept its
simulated time on revision 1 at both periods.

Run reject-1: revision 1's untested rejected-write outcomes
-----------------------------------------------------------

Release 1.2 specified three outcomes of a rejected write that no test reached.
The tests below are in the ECO patch (commit 9f8055c), whose RTL hunk is
unchanged. Each was run on revision 1's RTL and on the grade's, and each is
seen to fail on a deliberate fault in a copy of the ECO's sources
(``make eco1-faults``, ``make grade-faults``):

.. code-block:: text

   caught rejected_write_lost_at_gap (bench:regs): BENCH FAIL: write to 0x0009 raced with a gap at offset 1: STATUS 0x00001000, expected 0x00003000 (test regs, 174.757 us)
   caught rejected_write_lost_at_frame_done (bench:tone): BENCH FAIL: write to 0x0009 raced with the last handshake at offset 2: STATUS 0x00150200, expected 0x00152200 (test tone, 172.658 us)
   caught rejected_write_lost_at_done (bench:zero): BENCH FAIL: write to 0x0009 raced with the end of an estimate at offset 58: STATUS 0x00000504, expected 0x00002504 (test zero, 188.528 us)
   caught abandoned_request_served_again (directed): FAIL 19718218 ps: while idle, write to 0x0000, rst_cfg_n in cycle 0 + 1 ps after cfg_req: cfg_irq 1 4 clk_cfg cycles after leaving rst_cfg_n, CMD_REJECTED 0
   caught irq_misses_abandoned_reject (directed): FAIL 21108218 ps: while idle, write to 0x0120, rst_cfg_n in cycle 1 + 2503 ps after cfg_req: cfg_irq 0 4 clk_cfg cycles after leaving rst_cfg_n, CMD_REJECTED 1
   caught status_read_acknowledges_irq (directed): FAIL 5858218 ps: write to 0x0000 in cycle 1 after the clear's acknowledge: cfg_irq low 6 clk_cfg cycles after the rejected write's acknowledge
   caught reject_after_clear_kept_from_irq (directed): FAIL 6068218 ps: write to 0x0000 in cycle 1 after the clear's acknowledge: cfg_irq low 9 clk_cfg cycles after the rejected write's acknowledge
   PASS revision1 faults: 7 of 7 caught

The same seven were caught on the grade's sources at 833.333 ps.

Rejected write in the cycle of a STATUS event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see the cycle in which a write takes effect, so each race is
timed from the first clk_fast rising edge after the clk_cfg edge that takes
``cfg_req``, and the event is placed a whole number of clk_fast cycles from it.
STATUS reads raced against the event find, by bisection, the first offset at
which the read misses the event's bit, which is the cycle in which the event
sets it. The rejected writes are then raced at that offset and around it.

.. list-table::
   :header-rows: 1

   * - Event
     - Run
     - Trial
     - Search, reads
     - Writes
     - Cycle found (revision 1, grade)
   * - ``CAPTURE_GAP``
     - regs
     - ``DELAY`` 0, START, both TVALID high for 4 cycles, then the gap
     - -12 to 20, 5
     - 5
     - 1, 1
   * - ``FRAME_DONE``
     - tone
     - a pass held on its last sample, ``eq_tready`` raised for its handshake
     - -12 to 20, 5 frames
     - 3
     - 2, 2
   * - ``DONE``
     - zero
     - the zero case (one segment, about 11,000 clk_fast cycles), with
       ``rst_fast_n`` a fixed 1,700 cycles ahead of the trigger
     - 16 to 80, 6 estimates after one to measure its length
     - 3
     - 58, 59

Without the reset before each DONE trial, the estimate's length moved by 1 to 4
cycles with the trigger's place against the divided clocks. The cycle found was
the same at clk_fast 0.80, 0.833333, 0.888889 and 0.95 ns and at clk_cfg
periods of 9.9, 9.93, 10.0, 10.07 and 10.1 ns. Each fault fails only the write
at the cycle found, at every one of those settings. The races add about 120 us
of simulated time to tone, 130 us to zero and 5 us to regs; the longest run is
now zero at 0.95 ns, 229 us, within the 400 us watchdog.

Abandoned write and the interrupt after a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed test cuts a write to ``ID``, ``SCALE``, ``CONFIG``, 0x000B, 0x00FF,
0x0120 or 0xFFFF with ``rst_cfg_n`` in clk_cfg cycles 0 to 9 after ``cfg_req``,
1, 2,503, 5,011 and 7,507 ps into the cycle. The master keeps ``cfg_req`` high
until the reset, past ``cfg_ack``, so that only the reset ends the transfer.
Idle and with an estimate running alike, ``CMD_REJECTED`` was set in 35 of the
40 points: none in cycle 0, three of four in cycle 1, all from cycle 2 on. 24
points were cut after ``cfg_ack`` had risen.

A clear of ``CMD_REJECTED`` is followed by a rejected write started 1 to 7
clk_cfg cycles after the clear's ``cfg_ack``, five times each. ``cfg_irq``
showed its low pulse in every trial, the back-to-back case included.

The directed test now takes 12 to 14 s with its build (11 s before), 1.6 to
2.1 s of it the simulation (55 us simulated).

Changed lines of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3's ECO patch:

- ``tb/orxeq_tb.sv`` (revision 1): a new section of tasks (``plan_race``,
  ``find_race_cycle``, ``race_rejected_writes`` and the three trials) and one
  call in each of ``run_tone``, ``run_zero`` and ``run_regs``. No existing
  check changed.
- ``tests/directed/tb_interface.sv`` (revision 1): new checks for both
  outcomes, a trace of ``cfg_irq`` and a read-back of the register map after
  each ``rst_cfg_n`` sweep. The single back-to-back case of release 1.2 (a
  clear, then a write to ``CONFIG``, ``cfg_irq`` high within 4 cycles and
  ``CMD_REJECTED`` set) is replaced by the sweep of 1 to 7 cycles, whose first
  step is that case, with five addresses, ``CONFIG`` among them, and STATUS
  expected exactly.
