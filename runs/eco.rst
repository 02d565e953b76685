Tap copy, incremental ECO and hold margin
=========================================

Run route-5 took the RTL with the tap copy from the registered frame end (commit
731235b onwards) through the flow of route-3 to detailed routing, and then
through the new three-session ECO (flow/eco.tcl as in commit b0c5865, without
the scan flop sizing, which was added after this run). All figures are the
flow's own extraction at SS or FF, one corner per session.

Setup from eq_tready
--------------------

In route-3 every setup miss was one path shape, ``eq_tready`` through the
frame end into the enable of the 896 active tap registers (-14.9 ps at SS on 234
endpoints in sign-off). The copy now takes its enable from the registered frame
end, so the port reaches no tap register. The worst setup path from each input
port to a register of route-5, at SS after the ECO (``scripts/port_paths.tcl``,
full list in the build's ``reports/input_ports_slow.txt``)::

    port              slack ps  loads  worst endpoint
    ref_tdata[30]          6.0      1  u_capture.ref_data_port[30]$_DFF_P_/D
    ref_tdata[0]          16.5      1  u_capture.ref_data_port[0]$_DFF_P_/D
    obs_tdata[13]         18.9      1  u_capture.obs_data_port[13]$_DFF_P_/D
    obs_tvalid            49.5      1  u_capture.obs_valid_port$_SDFF_PP0_/D
    eq_tready             75.5    129  eq_tdata[7]$_DFF_P_/D
    ref_tvalid           152.3      1  u_capture.ref_valid_port$_SDFF_PP0_/D
    rst_fast_n           600.5      4  u_clkrst.u_sync_rst_fast.stage[2]$_DFF_PN0_/RESETN
    rst_cfg_n            832.7      4  _84905_/A2
    cfg_req             4376.3      3  _84939_/ENA

``eq_tready`` now reaches 129 register pins (output FIFO, pass control) with
75.5 ps to spare. Every stream data input reaches exactly one register, its
port register. No input relies on the ECO: the routed database before the ECO
already met setup on every port path.

Incremental ECO
---------------

The ECO of route-3 cleared every signal wire and routed the block again, which
moved the tap enable tree by about 15 ps. An ECO that kept the routed wires had
failed before (run eco-1, 1.9 million markers). Two causes were found on a small
test block: ``extract_parasitics`` in the ECO session rewrites the wires that
the router then reads back (thousands of markers and "pin not visited" on
untouched nets even with no change at all), and the guides of untouched nets
must stay in place. The ECO now runs as follows:

- The routed stage is extracted in a session of its own (``6_2_route.spef``).
- Three sessions repair on those parasitics: slew, capacitance and setup at SS;
  hold at FF; hold in the shift mode at SS and FF. The functional sessions load
  one corner each, because with both loaded the divided clocks take the slow
  latency at FF too. Route-5's ECO session with both corners loaded had shown
  clk_div2 hold at -40.4 ps on 38 endpoints, which the FF session alone does
  not see.
- Each session brackets the repair with ``global_route -start_incremental``
  and ``-end_incremental``, locks every cell that kept its master around
  detailed placement, and destroys the wires of the nets whose pins, masters
  or places changed.
- The last session places fill and runs detailed routing on the whole block,
  which routes the nets without wires and keeps the others.

.. list-table:: Route-5 ECO
   :header-rows: 1

   * - Session
     - Found
     - Changed
     - Nets touched
     - Time
   * - setup, SS
     - 13 slew pins (worst 374.5 ps), 4 setup endpoints (-6.2 ps)
     - 7 resized, 10 slew buffers, 1 load split
     - 40
     - 66 s
   * - hold, FF
     - 3 endpoints
     - 3 hold buffers
     - 6
     - 48 s
   * - shift, SS and FF
     - 69 endpoints
     - 55 hold buffers
     - 110
     - 549 s, of it 5 min 42 s detailed routing, 0 markers

Of the 56,440 nets of the DEF, 85 carry other wires after the ECO than before
it, and one of those (``net2539``) was not touched by the repair. The routed
slack after the ECO equals the slack that the repair reported:

.. list-table:: Setup WNS at SS, clk_fast (ps)
   :header-rows: 1

   * - Stage
     - route-3
     - route-5
   * - global route, its estimate
     - +2.0
     - +0.4
   * - routed, extracted
     - -25.8
     - -6.2
   * - ECO repair, routed parasitics
     - +0.1
     - +6.0
   * - after the ECO, extracted
     - -14.9 (sign-off)
     - +6.0

Slew at SS
----------

Before the ECO, 13 driver pins missed the 320 ps limit at SS. The worst were
hold buffers of the tree stage (``hold6780``, 374.5 ps, and ``hold8085``,
331.1 ps, both HB delay cells driving a scan input over a long wire) and the QN
outputs of scan flops (``u_fir.active_taps[442]``, 344.7 ps), whose nets fan out
to the FIR lanes. The delay cells were sized or buffered by the repair. The
scan flop kept 325.4 ps after the repair because SDFHx1 is the only scan flop
that the flow lets synthesis use and the repair could only buffer its load.
The setup session may now size a scan flop up (SDFHx2 to SDFHx4, same pins).
After detailed routing the final extraction of route-5 had no slew miss at SS.

Global route against routed
---------------------------

Route-3 lost 26 to 34 ps of setup from global route to the routed database.
With the tap enable gone, route-5 lost 6.6 ps (+0.4 to -6.2 ps at SS) and only
one endpoint failed before the ECO. Of the 211 endpoints within 60 ps at both
stages, the slack moved by a median of +0.8 ps and at worst by -29.4 ps. The
capture clock arrived 5.3 ps earlier routed than estimated (median, 2.4 to
14.5 ps), so the clock wire model on M5 is slightly pessimistic. The worst
movers are the shadow tap write paths, which lose 22 to 25 ps. On
``u_fir.shadow_taps[505]`` the launch clock arrives 13.7 ps earlier routed, but
the OR3 that drives the tap write enable sees 15.3 fF against 12.3 fF estimated
and takes 156.1 ps instead of 133.6 ps. These are wide nets with many pins in
the densest part of the FIR, where coupling to neighbours adds capacitance that
the layer estimate leaves out. No correction of the estimate was made: with
one endpoint left for the ECO, the incremental ECO closes it on routed
parasitics.

Hold margin at the tree stage
-----------------------------

The tree stage repaired hold at FF with a flat 40 ps margin, which put 8,249
hold buffers into route-5 (55,623 cells after global route). We compared every
endpoint's FF hold slack within 100 ps at the tree stage (placement estimate,
after hold repair) with the routed database before the ECO (13,845 endpoints in
both)::

    percentile   0.0   0.1    1.0    5.0   50    95    99    99.9   100
    routed - tree -84.2 -63.4 -14.8  -6.0  +0.8  +7.3 +12.1 +21.1  +37.7 ps

The loss is under 15 ps for 99% of the endpoints. The largest losses are on
scan inputs and macro pins that had 85 to 100 ps at the tree stage and keep 12
to 31 ps routed. From the slack before hold repair and these differences, a
margin of 15 ps was predicted to repair 3,326 endpoints at the tree stage and to
leave about 68 for the routed ECO (40 ps: 9,905 and 45). The tree stage now
uses 15 ps. The rebuild with it (run route-6) inserted 3,009 hold buffers at the
tree stage, and global route held 50,410 cells and 13,294 µm² (55%), against
55,623 cells and 57% in route-5. This covers the FF corner; SS and TT hold were
not derived and are left to the routed ECO and sign-off.

Route-6 sign-off, and release-1
-------------------------------

Route-6 is route-5 with the 15 ps tree-stage margin and the scan flop sizing
(flow of commit b0c5865). Its ECO found 8 slew pins at SS (342.6 ps worst), 1
setup endpoint (-1.4 ps), 47 hold endpoints at FF and 63 in shift, and left no
slew miss after repair. The whole sign-off run on its final database passed
every check of the design (slack 45 of 45 items, electrical 13 of 13, drc, lvs,
ir, power, clocks, rtl, gatesim). It failed only ``record``, whose figures had
moved from route-3 (cell area 8,063.8 to 7,519.7 µm², setup -14.9 to +12.3 ps),
and ``faults``, whose planted copies look for the build in ``build/orxeq`` while
that run read another folder. Its slack in sign-off:

.. list-table:: Route-6 sign-off slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +12.3 / +151.1 / +227.2
     - +21.0 / +11.6 / +0.8
   * - shift
     - +4,552 / +5,088 / +5,388
     - +18.0 / +11.6 / +0.8

The FF hold of +0.8 ps is a scan input (``u_fir.u_fifo.entry[76]`` into
``ref_delay[4]/SI``) across 41 ps of skew between a gated and a free branch. The
ECO's FF session had left it at +10.0 ps, and it lost 9.2 ps by the routing that
followed. Release-1 (commit dcc6195) therefore repaired hold to 20 ps. That
found 1,876 endpoints at FF and put 1,835 hold buffers into the routed block,
because the tree stage leaves many endpoints between 15 and 20 ps, and its
detailed routing stopped in the second pass with::

    [ERROR DRT-1231] Pin u_spectral.pspec_b_addr\[6\]$_DFF_P_/SE does not have access point

The hold margin went back to 10 ps, and detailed routing now runs in a session of
its own: when it stops on a pin without access point, the net of that pin loses
its wires as well and the session runs again, up to three times.

The new routing session was run on release-1's ECO database (3,794 nets
without wires). The first attempt stopped after 632 s on the same pin, and the
second, with ``net7180`` (that pin's net) unrouted too, finished in 734 s with
no marker.

Trim round
----------

Run release-2 left one endpoint of FF hold at +0.8 ps in both modes, the scan
input above, on net ``_07109_`` from ``u_fir.u_fifo.entry[76]/QN`` to
``ref_delay[4]/SI``. No phase of its ECO had touched that net, and its wires
were not rerouted; the 9.2 ps came from the detailed routing of the other
changed nets around it and the clock nets that the router moved. A fourth
margin on the first round would not reach it: any margin is spent again by
the same routing. The trim round (``make trim``, flow of commit 1c2a137) is
therefore a second ECO round on the routed result of the first: the first
round's database is extracted (``6_3_eco.spef``), hold is repaired at FF with
the functional constraints and at SS and FF with the shift constraints to
``TRIM_HOLD_MARGIN`` (5 ps), and only the nets that it changed are routed. A
round that changes no net keeps the routed database.

Run trim-1 ran the trim round on the first round's database of release-2
(``6_3_eco.odb``) with 8 threads. Figures are the flow's own extraction, one
corner per session:

.. list-table:: Trim-1 on the release-2 database (ps)
   :header-rows: 1

   * - Figure
     - Release-2 final
     - Trim-1 final
   * - hold, func FF (clk_fast)
     - +0.8
     - +8.3
   * - hold, shift FF (clk_scan)
     - +0.8 (sign-off)
     - +8.3 (the trim round's shift session)
   * - hold, func SS (clk_fast)
     - +22.8
     - +25.9
   * - setup, func SS (clk_fast)
     - +6.4
     - +6.4

The FF session found 1 endpoint below 5 ps and inserted 1 hold buffer (2 nets
touched), the shift session found none, and the routing session routed the 2
nets in 279 s with no marker. The other endpoints of the table held their
figures to 0.1 ps. The new stage costs about 7 minutes of a whole run.
