Runs
====

One row per run of the flow that decided something. WNS and TNS are setup at
SS 0.63 V 100 C with 5% OCV, worst over the clocks, before clock trees with
ideal clocks. Hold, overflow and DRC markers come only after the clock tree and
routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Cell area (µm²)
     - Record
   * - place-1
     - solver before its FMA fix
     - placement
     - -156.5 (clk_div4)
     - -1,023.4
     - not run
     - not run
     - not run
     - 6,974.8
     - :doc:`place`
   * - place-2
     - all units, 05:45
     - placement, crashed once before
     - -5.8 (clk_div2)
     - -8.1
     - not run
     - not run
     - not run
     - 6,892.1
     - :doc:`place`
   * - place-3
     - commit 6d5d3ef
     - placement
     - -4.3 (clk_fast)
     - -4.3
     - not run
     - not run
     - not run
     - 6,898.6
     - :doc:`place`
   * - place-4
     - commit eafb68d (frozen), fixed outline
     - scan stitching
     - -5.6 (clk_div2)
     - -8.6
     - not run
     - not run
     - not run
     - 6,882.2
     - :doc:`place`
   * - route-1
     - commit eafb68d (frozen)
     - detailed route
     - +2.0 (clk_fast, SS, global route)
     - 0
     - -24.8 (clk_fast, FF, routed)
     - 0
     - 4 (M4 spacing at stacked macro pins)
     - 13,276 (design area)
     - :doc:`route`
   * - eco-1
     - commit eafb68d (frozen), route-1 database
     - ECO detailed route, stopped
     - not measured
     - not measured
     - not measured
     - not run
     - 1,942,923 after the router's first pass
     - 26 buffers added
     - :doc:`signoff`
   * - route-2
     - commit eafb68d (frozen), netlist of route-1, flow of 698b068
     - final, no ECO, sign-off timing and routing
     - -1.5 (clk_fast, SS, sign-off)
     - -1.5
     - +1.3 func FF, -54.4 shift SS (sign-off)
     - 0
     - 0
     - 13,805 (design area)
     - :doc:`signoff`
   * - route-3
     - commit eafb68d (frozen), synthesis ``-nordff -nofsm``, flow of bfad86b
     - final after the two-phase ECO, whole sign-off run
     - -14.9 (clk_fast, SS, sign-off)
     - -1,554
     - +12.4 func FF, +12.4 shift FF (sign-off)
     - 0
     - 0
     - 13,849 (design area)
     - :doc:`signoff`
   * - route-4
     - as route-3, ECO with 20 ps setup and slew margins
     - final
     - -120.9 (clk_fast, SS, flow extraction)
     - -7,257
     - +9.7 (FF, flow extraction)
     - 0
     - 0
     - 13,854 (design area)
     - :doc:`signoff`
   * - route-5
     - tap copy from the registered frame end, flow of b0c5865 without the scan flop sizing
     - final after the three-session ECO, flow extraction
     - +6.0 (clk_fast, SS, flow extraction)
     - 0
     - +6.0 (clk_div2, FF, flow extraction)
     - 0
     - 0
     - 13,835 (design area)
     - :doc:`eco`
   * - route-6
     - as route-5, tree-stage hold margin 15 ps, scan flop sizing (flow of b0c5865)
     - final after the ECO, flow extraction, sign-off run
     - +6.4 (clk_fast, SS, flow extraction)
     - 0
     - +0.8 (clk_fast, FF, flow extraction)
     - 0
     - 0
     - 13,305 (design area)
     - :doc:`eco`
   * - release-1
     - commit dcc6195, ECO hold repair to 20 ps
     - ECO detailed route, stopped (DRT-1231)
     - +7.4 (clk_fast, SS, ECO repair)
     - 0
     - 1,835 hold buffers added at FF
     - 0
     - not run
     - not run
     - :doc:`eco`
   * - release-2
     - commit 5402ee3, one ``make signoff`` from a clean checkout
     - whole sign-off run, SIGNOFF PASS, own checks passed
     - +12.3 (clk_fast, SS, sign-off)
     - 0
     - +0.8 func FF, +0.8 shift FF (sign-off)
     - 0
     - 0
     - 7,519.7 (cell area, sign-off)
     - :doc:`signoff`
   * - trim-1
     - release-2's first-round ECO database, trim round of commit 1c2a137
     - final after the trim round, flow extraction
     - +6.4 (clk_fast, SS, flow extraction)
     - 0
     - +8.3 (clk_fast, FF, flow extraction)
     - 0
     - 0
     - not measured
     - :doc:`eco`
   * - release-3
     - commit 475641d, one ``make signoff`` from a clean checkout
     - whole sign-off run, SIGNOFF PASS, own checks passed
     - +12.3 (clk_fast, SS, sign-off)
     - 0
     - +8.3 func FF, +8.3 shift FF (sign-off)
     - 0
     - 0
     - 7,519.8 (cell area, sign-off)
     - :doc:`signoff`
   * - eco1-1
     - patched copy (revision 1) on release-3's final database, ECO flow of
       commit 7f2b0cb
     - ECO routed and signed off, all passed but rebuilt and record
     - +12.1 (clk_fast, SS, sign-off)
     - 0
     - +8.1 func FF, +8.1 shift FF (sign-off)
     - 0
     - 0
     - 7,528.8 (cell area, sign-off)
     - :doc:`eco1`
   * - release-4
     - commit 30f4f4e, one ``make signoff`` from a clean checkout, both levels
     - whole sign-off run of both levels, SIGNOFF PASS each, own checks passed
       on both
     - +12.3 release 1.1, +12.1 ECO (clk_fast, SS, sign-off)
     - 0
     - +8.3 release 1.1, +8.1 ECO, func and shift FF (sign-off)
     - 0
     - 0
     - 7,519.8 and 7,528.8 (cell area, sign-off)
     - :doc:`signoff`
   * - grade-0
     - revision 1 without timing patches, grade flow of the working tree before
       commit 9f8e1b8, 833.333 ps
     - placement (two earlier tries stopped on script errors)
     - -2.1 (clk_div2, Welch read of ``u_xspec``)
     - -2.1
     - not run
     - not run
     - not run
     - 6,876.8
     - :doc:`grade`
   * - grade-1
     - revision 1 with ``grade/orxeq_1200_tready.patch`` and
       ``grade/orxeq_1200_welch.patch``, grade flow of commit 9f8e1b8, 833.333 ps
     - routed and signed off: every physical and timing check passed, the
       locked ``test=gap`` and the checks that need it open
     - -3.5 placed (clk_div2); +5.3 (clk_fast, SS, sign-off)
     - -4.1 placed; 0 sign-off
     - +5.5 func FF, +5.3 shift FF (sign-off)
     - 0
     - 0
     - 6,966.0 placed; 7,702.9 (cell area, sign-off)
     - :doc:`grade`
   * - release-5
     - commit cd4a707, one ``make signoff`` from a clean checkout, three levels
     - whole sign-off run of all three: SIGNOFF PASS release 1.1 and the ECO,
       SIGNOFF OPEN the grade (the locked ``test=gap`` and the checks that need
       it); own checks passed on all three
     - +12.3 release 1.1, +12.1 ECO, +5.3 grade (clk_fast, SS, sign-off)
     - 0
     - +8.3, +8.1, +5.3 (FF, sign-off)
     - 0
     - 0
     - 7,519.8, 7,528.8 and 7,702.9 (cell area, sign-off)
     - :doc:`signoff`
   * - gap-1
     - revisions 0 and 1, bench of commit 218a008 against that of 00f850e
     - testbench only: ``test=gap`` at 800, 833.333, 850, 888.889 and
       909.091 ps, passing at all five (the old bench at two)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`testbench`
   * - reject-1
     - revision 1 and the grade, tests of commit 9f8055c
     - testbench only: three rejected-write outcomes tested, seven faults
       caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`testbench`
   * - release-6
     - commit 2c391c4, one ``make signoff`` from a clean checkout, three levels
     - whole sign-off run of all three: SIGNOFF PASS release 1.1, the ECO and
       the grade; own checks passed on all three; databases equal to the byte
       to release-5's
     - +12.3 release 1.1, +12.1 ECO, +5.3 grade (clk_fast, SS, sign-off)
     - 0
     - +8.3, +8.1, +5.3 (FF, sign-off)
     - 0
     - 0
     - 7,519.8, 7,528.8 and 7,702.9 (cell area, sign-off)
     - :doc:`signoff`
   * - spare-1
     - revision 1 with ``spare/orxeq_spare.patch``, spare flow of commit d56d0fa,
       on release-6's ECO database
     - routed; first ECO round only
     - -207.6 (clk_fast, SS, flow's own timing, ``hold_rdata[7:4]``)
     - -560.3
     - +7.7 func FF (flow's own timing)
     - not run
     - 0
     - not run
     - :doc:`spare`
   * - spare-2
     - the same with the setup repair of the trim round, commit 6c85570
     - routed and signed off but for ``grid``, ``ir`` (cluster supply pins)
       and ``electrical`` (one start net at 0.332 ns)
     - +8.7 (flow's own timing)
     - 0
     - +7.7 func FF
     - not run
     - 0
     - 7,723.6 (cell area, sign-off)
     - :doc:`spare`
   * - spare-3
     - commit f7b0856, supply pins connected and every start net read through a
       buffer
     - routed; sign-off of the physical and timing checks passed
     - +13.1 (clk_fast, SS, sign-off)
     - 0
     - +7.4 func and shift FF (sign-off)
     - not run
     - 0
     - 7,735.0 (cell area, sign-off)
     - :doc:`spare`
   * - release-7
     - commit f7b0856, one ``make signoff THREADS=14`` from a clean checkout,
       four levels
     - whole sign-off run of all four: SIGNOFF PASS release 1.1, the ECO, the
       grade and the spare-cell base (two runs repeated after the
       out-of-memory killer); own checks passed on all four; the first three
       databases equal to the byte to release-6's, the spare level's to run
       spare-3's
     - +12.3, +12.1, +5.3 and +13.1 (clk_fast, SS, sign-off)
     - 0
     - +8.3, +8.1, +5.3 and +7.4 (FF, sign-off)
     - 0
     - 0
     - 7,519.8, 7,528.8, 7,702.9 and 7,735.0 (cell area, sign-off)
     - :doc:`signoff`
   * - eco2-0
     - revision 2's list of three moves, on release-7's spare level
     - routed and final stage; not signed off, since the two ties that the
       moves left stayed on nets without loads
     - +11.4 (clk_fast, SS, flow's own timing)
     - 0
     - +7.4 func FF (flow's own timing)
     - not run
     - 0
     - not run
     - :doc:`eco2`
   * - eco2-1
     - commit c6c89b9's list of five moves and flow, on release-7's spare level
     - routed; whole sign-off run of the level
     - +13.1 (clk_fast, SS, sign-off)
     - 0
     - +7.4 func and shift FF (sign-off)
     - not run
     - 0
     - 7,735.0 (cell area, sign-off)
     - :doc:`eco2`
   * - shift-1
     - the shift phase of release 1.1's first ECO round, with the flow and
       constraints of commit ad3a758 on release-8's ``6_3_eco_hold.odb``
     - ECO shift phase only; 56 hold buffers, against 57 with the mended
       constraints in the flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`shift`
   * - release-8
     - commit fc1072d, then ba40bc7 for the spare level and revision 2, one
       ``make signoff THREADS=14`` in one build of a clean clone, five levels,
       with the shift constraints that time every register
     - whole sign-off run of all five: SIGNOFF PASS the grade and release
       1.5.1, OPEN the spare-cell base, and FAIL release 1.1 and 1.2 on the
       pending ``port_buffers`` alone; own checks passed on all five; the
       first four levels' views, and their recorded figures but the counts of
       exceptions and timed endpoints, as in release-7
     - +12.3, +12.1, +5.3, +13.1 and +13.1 (clk_fast, SS, sign-off)
     - 0
     - +8.3, +8.1, +5.3, +7.4 and +7.4 (FF, sign-off, both modes)
     - 0
     - 0
     - 7,519.8, 7,528.8, 7,702.9, 7,735.0 and 7,735.0 (cell area, sign-off)
     - :doc:`signoff`, :doc:`shift`
