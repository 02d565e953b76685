Verification
============

The block is verified against the bit-exact reference model at three levels:
the model's own self-test, a testbench for each unit, and the self-checking
top-level testbench. The top-level testbench is written from the ORXEQ
specification and the ORXEQ interface specification, not from the RTL, and it
sees the design only at its ports. A directed test (``tests/directed/``),
written from the interface specification alone, checks the register port
handshake, every reset value, rejected commands during an estimate, a capture
aborted by a gap and a fast-side reset during a transfer.

Reference model
---------------

``model/orxeq_model.py`` implements every rule of the specification in integer
arithmetic. ``model/test_model.py`` checks it against exact rational arithmetic
and NumPy:

- the FMA against ``fractions`` on 8,018 random, cancellation, tie, zero,
  subnormal and overflow cases
- the reciprocal over all 128 seed indices (worst relative error 5.96e-8)
- the FFT against NumPy, forward and inverse (worst 3.3 LSB, bound 13.1)
- the Levinson recursion against ``numpy.linalg.solve`` on the same lags
- the estimate end to end: the workload taps improve the error against the
  reference by 28.8 dB

``model/gen_cases.py`` writes the cases in ``tests/cases/``. All stimulus is
synthetic and made by the generator.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Order
     - Flags
   * - workload
     - white reference through a 4-tap channel, gain 0.7, delays 3 and 11,
       seven segments
     - 32
     -
   * - short
     - as workload, one segment, delays 0
     - 32
     -
   * - tone
     - full-scale tone on both streams, seven segments
     - 21
     - ORDER_LIMITED
   * - zero
     - both streams zero
     - 0
     - ORDER_LIMITED
   * - ref255, obs255
     - delay 255 on one stream, one segment
     - 32
     -
   * - lowlevel
     - white reference at -15 dBFS, seven segments
     - 32
     -
   * - sat
     - short channel at gain 0.3, one segment
     - 32
     - TAP_SAT

For lowlevel the normalization keeps the taps within 2.4 LSB of a float64
solution of the same estimator.

Top-level testbench
-------------------

``tb/orxeq_tb.sv`` has twelve runs. Each compares every tap, flag and output
sample with the model, has a watchdog, and ends with ``BENCH PASS`` only when
all its checks passed. The sign-off tool runs them on the RTL, and later on the
netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - seven-segment estimate and full frame, ``FIGURE estimate_div4_cycles``,
       ``output_interval_cycles`` and ``mac_lanes``
   * - tone, zero, lowlevel, delay
     - DR7, DR8, R4, delays of 255 on each stream; zero also runs the sat case
   * - backpressure
     - random ``eq_tready``, AXI stability, tap reads across a copy
   * - gap
     - a one-cycle TVALID gap on each stream (R3), a START swept across the end
       of an estimate, two STATUS events in one cycle. The run sets clk_cfg to
       n + k/16 clk_fast periods (k odd, nearest 10 ns), so that its races
       reach every quarter of the clk_fast cycle at any clk_fast period from
       0.80 to 0.95 ns, and its phase search fails after 16 clk_cfg edges
   * - commands
     - every command accepted and rejected, tap window, LOAD_TAPS at a frame
       boundary, a START in mid-frame with ``eq_tready`` low (R1)
   * - reset_fast, reset_cfg, reset_both
     - each reset alone at its minimum length in mid-estimate, in mid-frame and
       at every cycle of a register transfer, an access in the first cycle
       after, both together from a random state and while the solver runs
       (DR5, DR6)
   * - regs
     - reset values, masks, W1C, the interrupt, DROP_COUNT and its saturation

The workload run gives 18,847 clk_div4 cycles from the trigger to the first
output of the frame, which includes the tap copy and is therefore a little more
than the time to ``DONE``.

Coverage and mutants
--------------------

``signoff run --only coverage`` gives 99.0% of lines and 97.9% of branches.
``signoff run --only mutants`` catches all 30 mutants drawn over all modules and
17 of 20 in control logic. It runs only the top-level testbench, and the three
survivors cannot change any port of the top. Each is caught by a unit
testbench instead, as seen with the mutation applied by hand to a copy of the
RTL:

- ``orxeq_spectral.sv`` line 119, the wait for the reference macro /1 before a
  stage that reads it. Capture fills macro /1 256 clk_div2 cycles after macro
  /0, and segment 3, the first to read it, starts more than 6,900 clk_div2
  cycles later, so the wait state is never entered at the top. The spectral
  unit testbench holds macro /1 back in ``random_7`` (both streams) and
  ``ref_late_4`` (reference only, 12,000 cycles). On the mutant its capture
  model reports ``read of ref word 256 before its macro is full`` in both.
- ``orxeq_solver.sv`` line 150, the clear of ``drain_count`` on leaving the
  solve state. The counter is already zero there, since it is cleared whenever
  ``est_run`` is low and the drain runs once an estimate, so the mutant is
  equivalent at the solver's ports too. The solver unit testbench checks that
  every drain starts at zero and lasts 8 clk_div4 cycles, and one full-order
  run loads a stale count of 7 during the solve. On the mutant that drain
  lasts one cycle and tap 30 is wrong (seed 1).
- ``orxeq_solver_pred.sv`` line 180, the state term of the stop test. Outside
  the two states named, the tail count reaches 3 only in the stop state, where
  the mutant reloads the same state, so it is equivalent at the solver's ports
  as well. The solver unit testbench counts the predictor's stop decisions and
  expects one in each case the model limits and none in the others. The
  mutant raises the stop again while the predictor is stopped, four times in
  all in the zero case.

Netlist checks
--------------

The sign-off command's ``gatesim`` runs every bench run on the synthesized and
the final netlist from three random starts and from all ones, ``equiv`` proves
the final netlist equal to the synthesized one, and ``rtl`` proves it equal to
the RTL, register by register. The comparisons hold ``test_mode`` at 0, since
the clock gates that synthesis infers take it on their test enable and the
RTL's register enables do not.

The comparison with the RTL needs every register of the netlist to keep its RTL
name. Synthesis therefore runs with ``-nordff -nofsm``: with the defaults it
folded the address registers of the twiddle and reciprocal-seed tables into ROM
read ports and recoded a solver state machine, which left 44 registers without
a name and 264 registers different in the random runs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it holds
   * - four-state reset
     - ``make four-state``
     - Icarus, four-state: no control output X after both resets at their
       minimum lengths, and the first register reads defined
   * - scan shift
     - ``make scan-shift``
     - a pattern through all 16 chains in shift mode, with each chain's length
       and inversion
   * - clocks
     - ``make check-clocks``
     - insertion delay and skew per domain and across exchanging domains, both
       corners and modes
   * - Vt mix
     - ``make check-vt``
     - SLVT at most 28% of standard cells
   * - shift timing
     - ``make check-shift-timed``
     - with the shift constraints, a setup and a hold check at every register
       data pin and SRAM input
   * - floorplan
     - ``make check-floorplan``
     - utilization of the placed design, keep-out, pin sides, macro
       orientation and stacking gap, chain count, routing layers

Each check is seen to fail on a bad design or layout planted in a copy of the
project by the ``[[fault]]`` entries of ``signoff/orxeq.toml``, which the
sign-off command's ``faults`` check runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``unreset_stream_valid``
     - the output FIFO's valid bits lose their reset
     - four-state reset (``eq_tvalid is x``)
   * - ``open_scan_input``
     - the SI pin of the middle flop of chain 0 is disconnected
     - scan shift
   * - ``weak_clock_buffer``
     - the clk_div2 tree buffer with the most leaf buffers becomes a BUFx2
     - clocks (clk_div2 skew)
   * - ``slvt_swap``
     - every LVT and RVT cell takes its SLVT twin
     - Vt mix
   * - ``macro_in_keepout``
     - ``u_xspec`` moves into the keep-out
     - floorplan

The clock check reads the shift constraints as they are. On the final database
it reads the sign-off run's parasitics, or the final stage's own extraction.
The shift timing check reads the shift constraints as sign-off reads them and
fails if any register data pin or SRAM input lacks a setup or a hold check.
Pins on a tie cell are constant and counted apart, as are the spare levels'
flip-flops, whose clock pins are on a tie cell (150 on each spare level). In
CI it runs on the placed databases of release 1.1 and the grade, and
``make check-shift-timed-fault`` must see it fail on a copy of the constraints
with ``test_mode`` held at 1 on its port (12,956 untimed pins on release 1.1's
placement).
Utilization is judged on the placed design, where the 52% sizes the outline,
and only reported for later stages.

Icarus 13 rejects some constructs of the RTL (enum-valued conditionals, whole
unpacked array assignments, loop-indexed packed part-selects), so the
four-state check simulates the RTL as Yosys elaborates it. That route found two
faults, both fixed: ``eq_tlast`` came from FIFO entries without reset, and at
the minimum reset lengths the fast side could take the clk_cfg side's request
level before that side had been reset. The fast side now takes no request while
the clk_cfg side is in reset, through a synchronizer of the asynchronously
asserted clk_cfg release.

Revision 1
----------

The functional ECO ``orxeq_eco1`` (revision 1) changes the RTL and four
testbenches by the patch ``eco/orxeq_eco1.patch``, which ``make eco1-source``
applies to a copy in ``build/orxeq_eco1/src/``. The test changes were written
from the interface specification's Revisions section, without reading the
patched RTL:

- The top-level testbench checks in its ``regs`` run that writes to ``ID``,
  ``SCALE``, ``CONFIG`` and five unlisted addresses each set ``CMD_REJECTED``
  alone and raise ``cfg_irq`` within 4 clk_cfg cycles of ``cfg_ack``, that the
  registers read back unchanged, that reads and a ``CTRL`` write of 0 set
  nothing, that a clear followed at once by a rejected write leaves the bit
  set, and that ignored writes during an estimate are recorded while the
  estimate goes on. Its ``reset_fast`` run starts two such writes during
  ``rst_fast_n``, and ``CONFIG`` reads ``REVISION`` 1 in every run that checks
  reset values.
- The directed test, the register unit test and the four-state testbench check
  the same points at their own level.

On release 1.1's RTL the changed checks fail, and only they, each on
``CMD_REJECTED``, ``cfg_irq`` or ``REVISION``. With the tests of release 1.3.1
(commit 9f8055c, every run continued past its first error) that is 45 in the
top-level testbench (``regs``, ``tone``, ``zero``, ``reset_fast``,
``reset_both``), 80 in the directed test and 30 in the unit test. Release 1.2's
tests gave 34, 33 and 30. Every other check passes on both revisions. CI runs the ECO's
``design`` and ``bench`` checks, its unit and directed tests. ``make signoff``
runs the whole sign-off of ``signoff/orxeq_eco1.toml`` (mutants and coverage of
the patched RTL included) and the project checks on the ECO's database, the
four-state run on the patched RTL with the patched bench.

Three outcomes of a rejected write, which release 1.2 left untested, have
tests of their own in the ECO patch since release 1.3.1. Each was written from
the interface specification (Meeting requests, Resets), and each is seen to
fail on a deliberate fault of revision 1's RTL, applied to a copy of the ECO's
sources by ``make eco1-faults`` (``tests/faults/revision1/``), which CI runs on
the ECO's and the grade's sources:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Test
     - Fault caught
   * - rejected write in the clk_fast cycle of ``CAPTURE_GAP``, ``FRAME_DONE``
       or ``DONE``: both bits set
     - top-level bench, runs ``regs``, ``tone`` and ``zero``. STATUS reads
       raced against the event find its cycle by bisection, and writes to
       ``ID``, ``CONFIG``, ``SCALE``, 0x000B and 0xFFFF are then raced at
       that cycle and one or two cycles on each side. Each must leave exactly
       the event's bit, ``CMD_REJECTED`` and the expected levels, and the
       written register unchanged (``SCALE`` takes the estimate's value)
     - ``rejected_write_lost_at_gap``, ``_at_frame_done``, ``_at_done``
       (``CMD_REJECTED`` not set when the event fires in the same cycle).
       Each fails only the write at the calibrated cycle, for example
       ``write to 0x0009 raced with the end of an estimate at offset 58:
       STATUS 0x00000504, expected 0x00002504``
   * - rejected write abandoned by ``rst_cfg_n``: ``cfg_ack`` low within 2
       clk_cfg cycles, ``CMD_REJECTED`` free, nothing else changed
     - directed test. A write to one of seven ignored addresses, cut by
       ``rst_cfg_n`` in clk_cfg cycles 0 to 9 after ``cfg_req`` at four points
       in the cycle (40 points), once idle and once with an estimate running.
       It checks the abandon, STATUS (levels as before, ``CMD_REJECTED``
       either value), ``cfg_irq`` equal to ``CMD_REJECTED`` 4 cycles after the
       side leaves reset, the register map, and the next transfer
     - ``abandoned_request_served_again`` (the fast side serves the abandoned
       request again) and ``irq_misses_abandoned_reject`` (a bit set during
       ``rst_cfg_n`` never reaches ``cfg_irq``)
   * - ``cfg_irq`` between a clear of ``CMD_REJECTED`` and a rejected write
       that follows: the order is free
     - directed test. The rejected write starts 1 to 7 clk_cfg cycles after
       the clear's ``cfg_ack``, five times each. ``cfg_irq`` must be high from
       4 cycles after the second ``cfg_ack`` on, fall at most once and not
       before the clear, and show its low pulse when the write starts more
       than 4 cycles after the clear's ``cfg_ack``; STATUS reads exactly
       ``CMD_REJECTED``
     - ``status_read_acknowledges_irq`` and
       ``reject_after_clear_kept_from_irq`` (``cfg_irq`` low 6 and 9 cycles
       after the rejected write's ``cfg_ack``)

The event races need the cycle in which a STATUS read samples to be the cycle
in which a write at the same time takes effect. The specification does not say
so, and the three faults, each caught only at the calibrated cycle, show that
it holds for this RTL. The DONE race resets the fast side before each trial,
because the length of an estimate moves by 1 to 4 cycles with the trigger's
place against the divided clocks. It found the same cycle at clk_fast 0.80,
0.833333, 0.888889 and 0.95 ns and at six clk_cfg periods from 9.9 to 10.1 ns.
On revision 1, 35 of 40 abandoned writes set ``CMD_REJECTED`` (none cut in
cycle 0, three of four in cycle 1), and a back-to-back clear and rejected write
showed the low pulse in all five trials. Revision 0 fails the new checks that
need ``CMD_REJECTED`` or ``REVISION``, and passes the abandon, STATUS and
interrupt checks of the ``rst_cfg_n`` sweep.

Not tested: a pass running during the ``rst_cfg_n`` sweep (the directed test
starts none), and a fault that hides only the low pulse, since every such fault
found also delays the fall after a lone clear, which older checks catch.

Speed grade at 1,200 MHz
------------------------

The grade ``orxeq_1200`` runs revision 1's RTL with two timing patches
(``grade/``), and its tests are revision 1's. The top-level testbench runs at
the grade's period (``period_ns=0.833333``, which sign-off takes from the
grade's design file), so its workload gives the grade's power. The estimate
stays at 18,847 clk_div4 cycles and the output interval at 16 clk_fast cycles,
as in release 1.2. The directed interface test, the four-state run, every unit
test and the seven faults of revision 1 (``make grade-faults``) pass on the
grade's copy. The spectral unit test gained one case for the Welch patch
(``last_bin_2``, both peaks in bin 255, the last bin written), which fails when
the shifts are taken in their old cycle. The FIR unit test passes unchanged
for one, two and three lanes.

Until release 1.3.1 the run ``test=gap`` did not finish at 833.333 ps, because
its races waited for clk_cfg to drift into a given quarter of the clk_fast
cycle and 10 ns is 12.000005 clk_fast periods there (``runs/testbench.rst``,
run gap-1). With the gap run's own clk_cfg period every run passes on the
grade's RTL and netlists, and the capture gap (R3 in the design review) is
checked at the grade's period again.

In run release-6 the grade's coverage is 99.2% of lines and 98.0% of
branches, and its mutant draw catches all 30 mutants and 17 of 20 in control
logic. The three survivors
are the three of release 1.1 and 1.2 (``orxeq_spectral.sv`` line 119,
``orxeq_solver.sv`` line 150 and ``orxeq_solver_pred.sv`` line 180). The
grade's Welch patch changes ``orxeq_spectral.sv``, so the first was applied by
hand to the grade's copy again: the spectral unit testbench reports ``read of
ref word 256 before its macro is full`` in ``random_7`` and ``ref_late_4``. The
solver files are those of release 1.1, and on the grade's copy the solver unit
testbench fails both others as described above (``drain starts at count 7``,
``predictor stopped 8 times, expected 1``).

Spare-cell base
---------------

The level ``orxeq_spare`` runs revision 1's function with spare clusters and
revision cells in its RTL, so its tests are revision 1's, unchanged, on a copy
of the sources with the level's patch. The spare and tie cells are kit cells,
and the project's own simulations read models of them written from their
Liberty functions (``tests/unit/models``, added by the patch). Without those
models the register unit test, the directed test and the four-state run stop
on an unknown module. With them all three pass, and the top-level testbench
passes all 16 runs. ``REVISION`` reads 1. A scratch copy of the sources with
bit 5's gate on its tie-high cell failed the bench's ``CONFIG`` check in run
regs (read ``0x00000032``).

The spare check (``make spare-check``, ``scripts/check_spare.py``) holds the
final database to the plan: every cluster complete, fixed and on its rows,
every row site within 20 µm of each spare master, every spare input on its
cluster's tie, no spare output loaded, no spare flip-flop on a chain or a
clock net, and each revision gate with a tie of each polarity within 5 µm and
the ties giving revision 1. Its faults run in the level's sign-off, with a
third for the gate-level bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``spare_cluster_removed``
     - the 22 cells of cluster c05 are removed
     - spare check (``cluster c05 has 0 of its 22 cells``, and sites 20.3 to
       26.2 µm from the nearest master)
   * - ``spare_output_loaded``
     - ``u_inv_a/Y`` of cluster c20 drives ``u_inv_b/A`` in place of its tie
     - spare check (the loaded output and the input off its tie)
   * - ``revision_bit_moved``
     - ``spare_rev_gate5/A`` moves to ``spare_rev_hi5`` (revision 3)
     - sign-off ``gatesim``: the locked bench's ``CONFIG`` check on the final
       netlist

CI runs the grid, the packing, the spare check and its first two faults on
release 1.1's scan-stitched placement (``make spare-check-faults``), with a
grid generated for that database. It has no revision cells, so the check runs
there with ``CHECK_REVISION=0``, which it prints, and the revision items are
judged on the level's own database only.

Revision 2
----------

Revision 2 (``orxeq_eco2``) changes one term of the register port, so its tests
are the spare level's with ``eco/orxeq_eco2.patch``, which changes the four
benches that write ``CTRL`` without a command bit or read ``CONFIG``. The
top-level bench's checks that wrote 0 to ``CTRL`` and then expected no status
bit now expect ``CMD_REJECTED`` and clear it. New checks, each in an existing
run:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - ``CTRL`` writes of 0 and of bits 31:3 alone set ``CMD_REJECTED`` alone,
       idle, while an estimate runs and with a ``START`` pending, and ``CTRL``
       still reads 0
     - bench runs commands and regs, directed test, register unit test
   * - ``cfg_irq`` rises after such a write with the bit's enable set, and not
       without it
     - bench run regs, directed test, register unit test
   * - The bit is set in the same cycle as for a write with two command bits:
       at the same clk_cfg edge in the bench, launched at each quarter of the
       clk_fast period, and in the same clk_fast cycle in the unit test
     - bench run regs, register unit test
   * - Such writes raced with a gap abort (offsets -1 to +1) and with the
       frame's last handshake set both status bits
     - bench runs regs and tone
   * - One command bit with bits 31:3 set keeps its outcome (``LOAD_TAPS``,
       ``FIR_START``, ``START``), and two command bits with bits 31:3 are
       rejected
     - bench run commands
   * - ``CONFIG`` reads 2 in bits 7:4
     - bench runs (lanes 1 to 3), directed test, unit test and four-state run
       (exact value)

The top-level bench sees ``STATUS`` only through a later transfer and
``cfg_irq`` through a two-stage clk_cfg synchronizer, so it cannot tell a set
one to five clk_fast cycles late from an on-time one. Only the register unit
test, which reads the port's internal status, checks the exact clk_fast cycle.

``make eco2-faults`` (``tests/faults/revision2/run.sh``, in CI) applies each
deliberate fault to a copy of revision 2's sources:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``empty_command_not_rejected``: the ``command != 3'b000`` factor back in
       the first rejected term (revision 1's term)
     - bench run commands: ``CTRL write of 0: CMD_REJECTED not set``
   * - ``revision_on_old_tie``: ``REVISION`` back to 1, the revision bits on
       their old ties
     - bench run regs: ``CONFIG: read 0x00000012, expected lanes 1 to 3 and
       REVISION 2``

On the level's layout, sign-off has three faults of its own. The ECO list
without its move of ``eco1_cell_30/C``, applied by the flow's own script to
release 1.4's database, fails ``equiv``. The list without its revision tie
moves fails ``gatesim``, the bench's ``CONFIG`` check on the final netlist. A
spare output given a load that the list does not name fails the spare check.
``make eco2-spare-fault`` also runs the spare check with revision 1 expected,
which must fail. The mask list (``scripts/mask_list.py``) fails on a GDS with
one inverter moved by a site (``make eco2-mask-fault``, in CI, on release 1.1's
placement streamed to GDS).

Known weaknesses
----------------

- Unit testbenches drive behavioural models of the neighbouring units, so the
  unit interfaces are exercised together only by the top-level bench.
- The FFT's saturation is not reached by any case.
- Verilator is two-state, so the bench's X checks act only in the four-state
  run.
- The DROP_COUNT write rule is checked as a bound, since a write over the
  asynchronous port lands at a cycle the bench cannot fix.
- The top-level bench checks revision 2's new ``CMD_REJECTED`` term to clk_cfg
  resolution only; the exact clk_fast cycle rests on the register unit test.
- With Verilator's random initial state and seed 3
  (``+verilator+seed+3 +verilator+rand+reset+2``), the bench stops at 444 ps
  on the assertion of ``rtl/orxeq_capture.sv`` line 254, before reset has
  acted. Release 1.4's bench does the same, and it was not looked into.
