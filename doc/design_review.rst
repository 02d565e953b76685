Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan was
fixed. A second reading of the plan added R1 to R4. The last column names the
test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The first reference FFT stage reads ``u_cap_ref0`` while capture still
       writes it on every clk_div2 cycle, and the inputs have no TVALID
       backpressure, so samples are lost or the FFT stalls.
     - serious
     - Samples 0 to 511 go to macro /0 and 512 to 1,023 to /1. The estimator
       starts when macro /0 of each pair is full and waits for /1 before its
       first read there.
     - Bench runs workload and lowlevel (every tap and output bit-exact); the
       assertion in ``orxeq_capture`` that no macro is read and written in one
       cycle.
   * - DR2
     - The reference transform's last stage gives two bins a cycle but
       ``u_refspec`` takes one, and a separate copy costs 896 cycles.
     - serious
     - The low bin of each word is written in the last reference stage and the
       high bin is copied during stage 0 of the observation transform.
     - Cycle model; bench workload, bit-exact taps.
   * - DR3
     - The second inverse transform rewrites both banks, so lags converted
       after both transforms are all autocorrelation and the solver returns a
       near impulse.
     - serious
     - The solver reads the cross lags during stage 0 of the second transform,
       which writes only bank0.
     - Bench workload with a channel that is not an impulse, taps bit-exact.
   * - DR4
     - The Welch row assumed one cycle a bin, but the six products on four
       multipliers need two clk_div2 cycles.
     - moderate
     - Row corrected to 1,792 clk_div4 cycles, total 19,252.
     - ``FIGURE estimate_div4_cycles`` of the workload run, held to 20,000 by
       the sign-off goal.
   * - DR5
     - With the counter held in reset, ``u_gate_div4`` never opens, so the
       clk_div4 domain never samples the reset.
     - serious
     - Both divider gates are forced open while the synchronized fast reset
       is asserted, and the last forced edge is common to all three clocks.
     - Bench runs reset_fast and reset_both; the four-state reset simulation.
   * - DR6
     - A reset of the fast side between the clk_cfg synchronizer's samples of
       the acknowledge clears the read-data register, and the port returns 0
       or a torn value.
     - serious
     - The crossing's holding registers have no reset and load only from the
       handshake.
     - Bench runs reset_fast and reset_cfg, with a reset in each cycle of a
       transfer.
   * - DR7
     - A full-scale tone gives abs(r[1])² > r[0]² after rounding, so with a
       small weight the prediction error goes negative and the taps saturate
       with no status.
     - serious
     - The weight is relative to lag 0 with a floor, and the recursion stops
       at the last order whose error stays above the floor, with
       ``ORDER_LIMITED`` set.
     - Bench runs tone and zero against the model.
   * - DR8
     - A full-scale tone wraps the signed 32-bit cross sum on the third
       segment and the power sum on the fifth.
     - serious
     - The products are shifted by 3 (cross) and 2 (power) before the sum.
     - Bench run tone at seven segments.
   * - DR9
     - The capture-read-to-FIR budget assumed 40 ps of skew and no OCV.
     - moderate
     - Budget restated at about 475 ps, with only the macro-select mux ahead
       of the FIR read register.
     - Placed and signed-off timing of that path in the run records.
   * - R1
     - The taps for one transmitter are loaded and a pass starts. A ``START``
       for the next transmitter 2,000 cycles later lets capture overwrite the
       observation samples that the pass still filters, and the frame ends
       normally with the wrong samples.
     - serious
     - A ``START`` that arrives while a pass still reads the capture is held
       until the FIR has read its last capture word, and ``START_DEFERRED``
       is set.
     - Bench run commands, with a ``START`` in mid-frame and ``eq_tready``
       low.
   * - R2
     - In the scan capture cycle the clk_cfg and clk_fast registers share one
       clk_scan edge through trees that nothing balances, and the handshake
       flops can miss hold. With ``scan_en`` held at 1 in the shift mode and
       false paths on the crossings in func, no mode checks that hold.
     - serious
     - The shift constraints hold only the clk_cfg mux's select pins at their
       test values, leave ``test_mode``, the clock gates and ``scan_en`` free,
       and carry no crossing exception, so shift and capture paths are both
       timed on clk_scan at every register. The tree builder had levelled the cfg mux's clk_fast
       input like a register pin, which put the cfg registers about 300 ps
       behind the clk_fast registers in test mode (hold -347 ps at SS in shift,
       run route-1). The clock tree stage now feeds that input from the port
       through as many buffers as bring the cfg registers level with clk_fast.
     - Sign-off timing of mode shift, hold at every corner.
   * - R3
     - A single low TVALID cycle on one stream shifts all later samples of that
       stream by one against the other, and wrong taps load with no status.
     - serious
     - TVALID low inside a window aborts the estimate, sets ``CAPTURE_GAP``
       and keeps the old taps.
     - Bench run gap, on each stream, on every level: release 1.1 and the
       ECO at 888.889 ps and the 1,200 MHz grade at 833.333 ps.
   * - R4
     - A white signal at -15 dBFS leaves about 3.5 LSB per bin once the 32-bit
       sums are cut to the upper 16 bits for the inverse transform, so lag 0
       is near the floor and the taps are wrong while matching the model.
     - serious
     - The last Welch pass tracks the largest magnitude of each sum, the
       inverse transform reads each sum shifted by its own headroom, and the
       solver restores both shifts in the FP32 exponents.
     - Bench run lowlevel, and the model's comparison with a float64 solution.

Items checked and found not to be faults: the clock-gate dividers' generated
clocks, single-cycle paths between the related clocks, packing with an odd
delay, the FIR rate and read path, the workspace port load, area and outline
fit, pin counts per edge, and IR drop along the rails. Input hold on the
reference port with a zero minimum delay is tight but passes.

Speed grade at 1,200 MHz
------------------------

The plan's section on the 1,200 MHz grade was reviewed in the same way against
the requirements and release 1.2's records, for the budgets and for mode
changes. SG1 to SG5 were each shown with a failing case and fixed in the plan
and in the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - A work list of clk_fast endpoints alone misses the clk_div2 paths, which
       lose 107.8 ps at 1,200 MHz. The Welch read of ``u_xspec`` and
       ``u_pspec`` into the adder holds a 240 ps derated SRAM access that no
       sizing or Vt choice shortens, and fails by about 100 ps. Paths from
       clk_fast into the divided clocks take the capturing clock's
       uncertainty.
     - serious
     - The work list is taken by clock relation, each with its own loss. A
       register after the Welch read, with the cycle model run first.
     - The work list (``runs/grade_worklist.rst``, from runs release-3 and
       release-4); signed-off setup of ``orxeq_1200`` by clock group; the
       cycle model with the read register; ``FIGURE estimate_div4_cycles``
       at or under 20,000 and the bench's taps bit-exact on the grade's RTL.
   * - SG2
     - The block's IR drop rises with the clock (2.26% to about 2.4% on
       VDD), which shrinks the share of the 3% left to the chip grid, and the
       SRAM figures stayed at 3.5 and 2.0 mW although the macros run 6.7%
       faster.
     - serious
     - SRAM figures at 3.734 and 2.134 mW for the grade. The block keeps 3%
       per rail, and the integration notes give the chip grid's share for the
       grade.
     - Sign-off ``ir`` and ``power`` of ``orxeq_1200`` with the scaled
       figures; the integration notes, Speed grade at 1,200 MHz.
   * - SG3
     - The capture read to FIR window budget at 1,200 MHz left out the 30 ps
       of clock OCV that the 1,125 MHz budget counts.
     - minor
     - Budget restated as about 421 ps for mux and wire.
     - Signed-off slack of that path in the grade's run record.
   * - SG4
     - The port rows of the plan came from a run with a 40 ps tree-stage hold
       margin. From release 1.2's slow model the short observation pin is
       ``obs_tdata[15]`` and the reference port is not short.
     - minor
     - Rows restated as estimates; the work list takes them from the
       sign-off reports.
     - Port-path tables of the grade's first placed run and its last
       (``runs/grade.rst``).
   * - SG5
     - The crossing and reset bounds of one clk_fast period were not locked,
       so constraints keeping 888.889 ps at an 833.333 ps period would pass.
     - minor
     - The longest ``set_max_delay`` is locked at 0.833333 ns, and the
       constraints take it from the period.
     - Sign-off ``sdc`` of ``orxeq_1200``.

Spare-cell base
---------------

The plan's section on the spare-cell base was reviewed against the
requirements, release 1.2's ECO scripts, configuration and records, and the
sign-off checks ``frozen``, ``equiv`` and ``rtl``, for ordinary operation, mode
changes, a later metal-only ECO and the budgets. SP1 to SP6 were each shown
with a failing case and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - Release 1.2's cone transfer stops on the spare flip-flops as new
       registers, the spare gates feed no endpoint, and the tie-fed revision
       cones prove equal to the folded ones, so nothing is replaced while
       ``equiv`` and ``rtl`` still pass. The revision is four cones, and the
       ECO scripts name new cells ``eco1_*`` and lock only the others.
     - serious
     - Clusters placed by a script of their own from the cluster list. The
       four cones that read a revision cell are replaced by structure behind
       boundary buffers. Every added cell has the prefix ``spare``, and every
       start cell stays locked.
     - The patch report (the four ``hold_rdata[7:4]`` endpoints and the
       revision gates) and the function stage's log; the spare check's
       revision items (each gate with a tie of each polarity within 5 µm); the
       fault ``revision_bit_moved``, which fails sign-off's gate-level run of
       the bench's ``CONFIG`` check.
   * - SP2
     - ``frozen`` keeps ``clock_tree``, which lists every cell with a clock
       pin, so each spare flip-flop fails it as added.
     - serious
     - ``spare*`` under ``except``, with the reason.
     - Sign-off ``frozen`` of ``orxeq_spare``: 150 changes allowed on
       ``clock_tree`` (the spare flip-flops) and 134 on ``placement`` (the
       removed cones).
   * - SP3
     - The four-state run, the directed test and the register unit test
       compile with three kit-cell models and stop on the spare and tie cells.
     - serious
     - Models of every spare master and tie cell, written from their Liberty
       functions, added to those lists in the level's patch.
     - The three runs on the level's sources in CI (``spare_four_state``,
       ``spare_directed``, ``spare_unit_regs``).
   * - SP4
     - The 3 ps budget had no basis: the ECO sessions repair before detailed
       routing only, and the router moves untouched nets, clock nets among
       them.
     - serious
     - Setup at SS and hold at FF in both modes repaired again on the routed,
       extracted database. Each worst slack is recorded against release
       1.2's.
     - Sign-off ``slack`` of ``orxeq_spare``, and the before-and-after table
       of the level's run record.
   * - SP5
     - A spare flip-flop with its scan enable tied low loads data in shift, has
       only an inverted output, and its nearest clock leaf is often gated.
     - serious
     - A fix connects ``SE`` to ``scan_en``, ``SI`` into a chain with the
       list and parity updated, and ``CLK`` to an ungated leaf, which the spare
       map names per cluster and clock.
     - The spare flip-flop rehearsal of the run record: the scan shift run
       passes with the new chain list and fails with ``SE`` left tied.
   * - SP6
     - The plan's area used ``xp`` sizes, and a grid that ignores the macros
       leaves the capture channel 28 to 38 µm from any cluster. The kit has no
       multiplexer cell.
     - minor
     - x1 sizes, 22 cells and 2.55 µm² per cluster; a grid aligned to the
       west band and the channels, with nodes added; AO22 and an inverter as
       the multiplexer; a script that measures the site distances.
     - The spare check on the final database, and its fault
       ``spare_cluster_removed``.

Metal-only ECO, revision 2
--------------------------

The plan's section on revision 2 was reviewed against the requirements, release
1.4's database, configuration and records, the revision 1 to 2 rehearsal on the
spare-cell base, and the sign-off checks ``frozen``, ``equiv`` and ``goals``.
MO1 to MO7 were each shown with a failing case and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO1
     - Sign-off counts a tie cell only while it drives a load. Release 1.4
       has 1,991 ``spare*`` cells and counts 1,987 added, and the rehearsal
       counted 2 added and 2 removed with ``base_layers`` passing, so goals of
       0 and ``placement`` without exceptions fail on the plan's own tie moves.
     - serious
     - Goals on cells added and removed at the ECO list's counts and
       ``base_layers`` kept. The plan's ``except`` for the moved ties was
       dropped: ``placement`` reads every cell, connected or not, and finds
       none moved or removed, and ``frozen`` fails on an ``except`` name that
       matches no change.
     - The level's ``frozen`` (7 of 7, ``placement`` and ``base_layers`` 0
       changes) and ``goals`` (2 added, 2 removed, the four ties), read
       against the list in the run record.
   * - MO2
     - A resynthesis of revision 2 compared with the layout gives whole new
       cones under names the layout lacks, not two to eight spare gates.
     - serious
     - The change is derived on release 1.4's final netlist by function, and
       the resynthesis serves ``equiv`` only. The list gives its spare count
       and the reason.
     - ``equiv`` on the changed database before routing (``eco2_1_equiv``),
       and the list's count (no spare gate) in the run record.
   * - MO3
     - Only the new path was budgeted. Every tapped net gains a load with no
       repairer, and the worst FF hold path (+7.4 ps) lies in the same region
       while the router moves untouched wires.
     - serious
     - Taps and spares chosen by the real cell positions, SS setup and FF
       hold in both modes timed on the routed and extracted database, and a
       second metal-only pass where anything moved.
     - The table of every endpoint reached through a net that gained a load,
       and the level's worst slacks against release 1.4's, in the run record.
   * - MO4
     - The four-state bench expects revision 1, and the spare check expects
       revision 1 and fails the 20 µm rule beside every used spare.
     - serious
     - A four-state hunk in the patch. The spare check takes the expected
       revision and the ECO list, requires the used spares to be exactly the
       listed ones, and reports the sites that lost their spare of a type.
     - ``make eco2-checks``, and ``make eco2-spare-fault`` (revision 1
       expected, and a spare loaded that the list does not name).
   * - MO5
     - The base takes about 175 minutes to build before a list can be derived,
       and a clean five-level ``make signoff`` about 250 minutes, which does
       not fit beside the level's own work and CI in the time available.
     - serious
     - ``nets_rerouted`` bounded from the list's changed nets with a margin,
       the level built and committed first, and the clean release run started
       on its own afterwards.
     - The release run's start and end times and its memory peak in its run
       record.
   * - MO6
     - The interface specification says that a ``CTRL`` write of 0 does
       nothing in both revisions, and has no revision 2 row.
     - minor
     - Its Commands section and Revisions table changed before the RTL.
     - The specification's revision 2 row, cited by the directed test.
   * - MO7
     - The top-level bench writes ``CTRL`` with 0 in several checks and then
       expects no status bit. The directed and unit tests write 0 and
       0xFFFFFFF8.
     - minor
     - Those checks, in the revision 2 patch, clear ``CMD_REJECTED`` or expect
       it.
     - The top-level bench passing on revision 2 at RTL and at gate level
       (sign-off ``bench`` and ``gatesim`` of ``orxeq_eco2``).
