Speed grade orxeq_1200
======================

The grade is revision 1 (release 1.2) closed at clk_fast 833.333 ps in release
1.2's outline and pins. Two runs decided it. Run grade-0 took revision 1's RTL
without timing patches through placement at 833.333 ps, to try the grade's flow
settings (pins from release 1.2's abstract, stream and output registers at their
pins). Run grade-1 built the grade from commit 9f8e1b8 (both timing patches,
``make grade``, 8 threads) to GDS, and its sign-off, views and own checks
followed at commit 6606630. The work list that came before both is
``runs/grade_worklist.rst``.

Flow settings
-------------

The grade runs the stages of release 1.1 with the level's own settings, set by
``make grade``: ``CLOCK_PERIOD_PS=833.333`` (synthesis delay target and the
functional constraints, which derive the uncertainties and the crossing and
reset bounds from it), ``PIN_LEF`` (every signal pin placed as in release 1.2's
abstract) and ``PORT_REGISTERS`` (``ref_*``, ``obs_*``, ``eq_*``). The first two
tries of grade-0 stopped in the placement script on two Tcl errors of the new
port register step (a bracket, and ``all_fanout``, which OpenROAD lacks); the
step now walks the netlist from the pin. In grade-1 it placed 101 registers
(33 + 33 stream inputs, 34 outputs and the transfer flag) at their pins before
global placement, and every stream input reached exactly one register.

Port paths
----------

Worst setup slack in ps at 833.333 ps of each port group, in the first placed
run (ideal clocks, placement estimate) and in the last, grade-1's final
database at SS with its sign-off SPEF (``scripts/port_paths.tcl``). The work
list's estimate from release 1.1 is beside them.

============  =====  ===========  ===========  ===========  ==========
ports         count  grade-0      grade-1      grade-1      work list
                     placed       placed       final, SS    estimate
============  =====  ===========  ===========  ===========  ==========
ref_tdata     32     377.3        377.1        80.3         79.7
ref_tvalid    1      347.9        348.1        189.3        210.9
obs_tdata     32     296.7        296.8        11.5         -11.2
obs_tvalid    1      267.2        267.1        54.1         143.7
eq_tready     1      37.8 (129)   318.5 (2)    161.2 (2)    -41.6 (129)
eq_tdata      32     218.6        273.1        287.3        98.8
eq_tvalid     1      285.0        244.2        194.8        139.9
eq_tlast      1      240.9        173.6        132.7        82.3
============  =====  ===========  ===========  ===========  ==========

Register loads of ``eq_tready`` are in parentheses. The worst stream input is
``obs_tdata[21]`` at +10.1 ps in sign-off's own report. Its register sits at the
pin, and the path is the input buffer and two hold buffers (231 ps at SS) that
the hold repair at FF put in, because the port register's clock arrives 28.5 ps
before the mean arrival that the budget counts from::

    0.4800    0.7958 v input external delay
    0.1188    0.9183 v hold4638/Y (HB4xp67_ASAP7_75t_R)
    0.0359    0.9541 v input4271/Y (BUFx2_ASAP7_75t_L)
    0.1122    1.0663 v hold4639/Y (HB4xp67_ASAP7_75t_R)
              0.0101   slack (MET)

The capture read into the FIR window (SG3) has +357.1 ps at SS, from
``u_cap_obs0`` into ``u_fir.read_word[29]``.

Timing patches
--------------

``grade/orxeq_1200_tready.patch`` answers the sign-off line of release 1.1 and
1.2 where ``eq_tready`` reached 157 flops (Yosys count of the FIR) and had
+12.3 ps at 888.889 ps, -41.6 ps estimated at 833.333 ps::

    Startpoint: eq_tready (input port clocked by clk_fast)
    Endpoint: fir_rd_addr[7]$_SDFFE_PP0P_
                                            0.0123   slack (MET)

It now reaches ``eq_tvalid`` and ``u_fir.output_taken`` only, and has +161.2 ps
in grade-1. ``grade/orxeq_1200_welch.patch`` answers the Welch read of
``u_xspec`` (+35.0 ps at 888.889 ps, -72.8 ps estimated) and ``u_pspec`` (-48.4
ps estimated). The cycle model with ``--welch-read-register`` gave no added
cycle (18,738 clk_div4 cycles for the model, 18,847 for the bench, as in
release 1.2). In grade-1 the read into ``xspec_old`` has +1,229.9 ps and the add
behind it +38.0 ps (``pspec_old`` into ``pspec_new`` +36.3 ps).

Burn-down
---------

Each work list shape, its estimate at 833.333 ps from release 1.1, and its worst
slack measured in grade-1 (``scripts/grade_work_list.py --burndown``, with a
second session that searched each shape's start to its end, so that a shape
that is no longer the worst path into its registers is still measured).

===================================  ===================================  ========  ========
start                                end                                  estimate  grade-1
===================================  ===================================  ========  ========
u_spectral.u_xspec (SRAM)            u_xspec.wdata (Welch sum)            -72.8     patched
u_spectral.u_butterfly.butterfly_3   u_spectral.sum_im                    -68.5     57.6
u_spectral.u_butterfly.butterfly_3   u_spectral.sum_re                    -60.8     39.6
u_spectral.u_pspec (SRAM)            u_spectral.pspec_new                 -48.4     patched
port eq_tready                       five register groups                 -41.6     patched
u_fir.high_save                      u_fir.rounded                        -40.7     19.0
FIR lane sample and digit registers  u_fir.g_lane[*].u_lane.partial       -37.3     12.1
u_spectral.u_butterfly.b1            u_mult1.lower                        -35.9     106.4
tap_wr                               u_fir.shadow_taps                    -30.3     85.7
u_regs.access_addr                   u_regs.u_crossing.hold_rdata         -28.7     5.3
u_fir.g_lane[*].u_lane.sum_save      u_fir.low_kept                       -25.9     25.1
u_capture.armed                      obs_index, clock gate enables        -21.6     123.3
u_spectral.u_butterfly.b0            u_mult0.upper                        -18.5     63.7
port obs_tdata                       u_capture.obs_data_port              -11.2     10.1
u_regs.segments_value                sh_x, sh_p                           -8.5      patched
u_fir.g_lane[*].u_lane.sum_carry     u_fir.low_kept                       -5.0      24.3
ref_delay                            u_capture.ref_index, obs_index       -1.0      117.8
u_regs.segments_value                u_spectral.inverse                   -0.7      64.7
===================================  ===================================  ========  ========

Every one of the 28 shapes was estimated below zero, and none is below zero in
grade-1. Three endpoints are below 10 ps, all of ``access_addr`` into
``hold_rdata``. Placement, the tree stage's repair and the routed ECO sessions
closed the shapes that the patches did not remove, with no further cut in the
RTL. The worst shapes that the work list did not hold are ``rst_fast`` into the
``u_gate_div2`` enable (+26.8 ps), the new Welch adds (+36.3, +38.0 ps) and
``u_fir.output_taken`` into the 896 active taps (+43.4 ps).

SLVT share
----------

``scripts/check_vt.tcl`` counts 2,665 SLVT cells in grade-1, 5.16% of 51,643
(release 1.2: 2,598, 5.13% of 50,627). The planned budget of 28% was not
needed. A session that gave every SLVT cell the unit of the endpoint of its
worst path (not a project script) put 61.3% of them in the solver, 16.2% in
the spectral estimator, 13.5% in the FIR, 5.2% in the register port and 1.8% in
capture. The grade took 45 more in the solver, 31 in the spectral estimator
(its butterfly sums now carry 14 to 15 SLVT cells on their worst paths, 7 to 9
in release 1.2) and 19 in capture, most on clock gate enables, and 31 fewer in
the register port.

Clock trees
-----------

``make grade-checks`` on the final database with the sign-off parasitics, at SS
in func (release 1.2, run release-4, in parentheses):

===========  ===============  ===============  ==============
domain       insertion (ps)   skew (ps)        limits (ps)
===========  ===============  ===============  ==============
clk_fast     345.8 (334.7)    53.7 (39.9)      350 / 80
clk_div2     343.9 (343.1)    67.6 (63.1)      420 / 80
clk_div4     335.7 (329.5)    36.5 (51.8)      420 / 80
===========  ===============  ===============  ==============

Across the domains the skew is 67.1 ps (clk_div2 to clk_fast), 41.6 and 29.4
ps. clk_fast's insertion has 4.2 ps left to its limit. Clock-pin slew at TT is
58.8 ps against 60 (sign-off ``clocks``).

Sign-off of grade-1
-------------------

``signoff run signoff/orxeq_1200.toml --record`` on grade-1 passed every
physical and timing check: setup +5.33 ps (SS), hold +5.30 ps (FF, shift),
slew, IR drop 1.99% VDD and 1.39% VSS, DRC, LVS, routing, clocks and the
constraints with the locked 833.333 ps bound. ``rebuilt`` failed there, since
no views were committed yet, and passed after ``make grade-commit-views``. The
locked testbench passed 15 of its 16 runs. Its ``test=gap`` stops at its 400 us
watchdog at 833.333 ps, on revision 1's RTL as on the grade's: its search for a
clk_cfg edge in a given quarter of the clk_fast cycle never finds one, since 10
ns is 12.000005 clk_fast periods. It passes at 0.888889, 0.85 and 0.82 ns.
Coverage, mutants and the two gate-level runs of that test need it, so all four
stand in the pending list. ``make grade-checks`` passed: four-state reset, scan
shift through all 16 chains, clocks, SLVT, the model check (largest difference
2.8 ps) and the floorplan (55.6% utilization).

The testbench of release 1.3.1 closes those four items on the same database
(``runs/testbench.rst``, run gap-1, and ``runs/signoff.rst``, Release-6).

============================  =================  =================
figure                        release 1.2        grade-1
============================  =================  =================
clk_fast period               888.889 ps         833.333 ps
setup WNS SS / TT / FF        +12.1/+150.7/+227.1  +5.3/+121.8/+182.8
hold WNS func SS / TT / FF    +21.7/+18.5/+8.1   +16.5/+15.0/+5.5
hold WNS shift SS / TT / FF   +18.2/+17.1/+8.1   +12.0/+12.9/+5.3
cells placed                  50,627             51,643
cell area (µm²)               7,528.8            7,702.9
power, workload at TT         59.8 mW            63.6 mW
IR drop VDD / VSS             2.26% / 1.30%      1.99% / 1.39%
SLVT                          5.13%              5.16%
============================  =================  =================

The VDD drop peaks at a clock buffer near the same point in both, (44.2, 53.2)
µm in grade-1 and (44.2, 48.9) µm in release 1.2. The grade's peak is lower
although its power is 6.5% higher; we did not look further into why.

Not checked here: hold by path shape, and the paths of the divided clocks in the
timing models, which leave them out as release 1.2's do.
