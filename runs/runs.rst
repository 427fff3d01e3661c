Runs
====

Slack is at SS in mode ``func``, hold at FF, both from the flow's own reports unless a sign-off run is
named. Area is standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
   * - 01 trial synthesis, LANES = 8
     - 42e1e3c
     - synthesis
     -
     -
     -
     -
     -
     - 76,529, 10,398
   * - 02 placement, LANES = 8
     - 42e1e3c
     - detailed placement
     - -19.2
     - -177
     - -12.4
     -
     -
     - 76,762, 11,379
   * - 03 placement, LANES = 6
     - 994aef2
     - detailed placement
     - +6.6
     - 0
     - -12.2
     - 0 (trial global route)
     -
     - 66,943, 9,917
   * - 04 tree and global route, LANES = 6
     - 994aef2 netlist, e84bffe settings
     - global route
     - -29.9
     - -146
     - +8.5
     - 0
     -
     - 79,287, 11,074
   * - 05 placement, stock ABC script
     - 4a8dadd
     - detailed placement
     - -83.6
     - -756
     - -12.0
     -
     -
     - 64,565 synthesized
   * - 05 placement, one ABC mapping with choices
     - 79ab530
     - detailed placement
     - +58.9
     - 0
     - -12.2
     -
     -
     - 64,860 synthesized, 9,047
   * - 06 first routed run
     - 79ab530
     - GDS
     - -18.7
     - -62.8
     - -14.7
     - 0
     - 3 (router)
     - 66,923 placed, 10,049 placed area
   * - 06 sign-off run on run 06
     - 79ab530
     - sign-off (FAIL)
     - -18.7
     -
     - -14.7 (SS)
     -
     - 3 routing
     - 64,862 synthesized, 11,003 final area
   * - 07a clean checkout, hold margin 20 ps
     - b2d7add
     - global route (stopped)
     - +28.0 (tree)
     - 0
     - -16.7 (tree)
     - overflow after 20 extra iterations
     -
     - 67,142 placed, 10,070; 11,483 hold buffers
   * - 07 clean checkout, routed, signed off without the ECO
     - 724da53
     - sign-off (FAIL)
     - -0.77
     - -0.77
     - -13.5
     - 0
     - 0 (router), 0 (DRC)
     - 75,038 final, 10,824 final area
   * - 08a clean checkout with the ECO
     - d781573, b666907
     - ECO (stopped in its detailed route)
     - -11.2 (before the ECO)
     -
     - -19.7 (before the ECO)
     - 0
     - 0 (router); 954,047 in the ECO's route at 30 %
     - 67,142 placed
   * - 08 clean-checkout make signoff
     - 875a602
     - sign-off (FAIL)
     - -2.4
     - -2.4
     - -17.6
     - 0
     - 0 (router), 0 (DRC)
     - 75,521 final, 10,874 final area
   * - 09 clean-checkout make signoff, tree on global routes, fitted parasitics
     - 0184748
     - sign-off (FAIL)
     - +24.4
     - 0
     - -1.8
     - 0
     - 0 (router), 0 (DRC)
     - 75,249 final, 10,865 final area
   * - 10 clean-checkout make signoff, leaves balanced, scan loop
     - e7bf28d, a9c975b, 003f8fa, aa55d05
     - sign-off (FAIL)
     - +15.4
     - 0
     - -11.0 (SS)
     - 0
     - 0 (router), 0 (DRC)
     - 76,462 final, 11,026 final area
   * - 11 clean-checkout make signoff, placement density 0.50, ECO routing the whole block; release 1.0
     - a79b1fd, c6dafc2, 33f90f1 (flow); a3717cd, 027cc2c (sign-off)
     - sign-off (FAIL, clock-pin slew at TT)
     - +8.8
     - 0
     - +8.7
     - 0
     - 0 (router), 0 (DRC)
     - 78,031 final, 11,192 final area
   * - 12 clean-checkout make signoff, register leaf buffers at their flops, threshold-voltage swap; release 1.0
     - 2e32f8b (flow), 8254b09 (swap stage); cfb5b35 (sign-off), 5c8e268 (release run)
     - sign-off (PASS), release run (PASS)
     - +16.3
     - 0
     - +5.3
     - 0
     - 0 (router), 0 (DRC)
     - 78,363 final, 11,218 final area
   * - 13 release 1.0 rebuilt (429d63f) and measured by stage; ECO, swap and power taken on during run 15
     - 429d63f
     - finish (power by signoff --only power: 65.826 mW)
     -
     -
     -
     - 0
     - 0 (router)
     - 6,753 hold buffers and 3,144 tree cells after placement
   * - 14 clock tree of our own, scan pairs on the south edge, make signoff
     - 48760fc, cbcba09, 62e94fe, 0574320 (flow); 559ca99 (sign-off)
     - sign-off (PASS); own check of clk insertion failed (361 ps, target 350)
     - +25.8
     - 0
     - +8.0
     - 0
     - 0 (router), 0 (DRC)
     - 71,434 final, 10,639 final area
   * - 15 tree balanced to the 60th percentile, make signoff; release 1.1
     - 48760fc (synthesis to placement, from run 14); 57f50b7 (tree to finish); b658144 (sign-off); 574ee49 (release run)
     - sign-off (PASS), release run (PASS); every own check passed (clk insertion 344 ps, target 350)
     - +23.0
     - 0
     - +8.2
     - 0
     - 0 (router), 0 (DRC)
     - 71,010 final, 10,598 final area
   * - 16 release 1.2 functional ECO, first pass (stage by stage on run 15's build)
     - e4419da (sources and patch stage), the commit of run 16's record (route, repair, views)
     - ECO, views and sign-off (FAIL: 1 corner spacing, record)
     - +18.0 (sign-off)
     - 0
     - +7.9 (sign-off)
     -
     - 1
     - 71,277, 10,627
   * - 17 release 1.1 and the release 1.2 ECO with the reset mend, make signoff from a clean checkout
     - 00dded3 (make signoff; ECO route pass 2 by hand with the recipe's commands, 8140f70)
     - release 1.1 sign-off (PASS); ECO sign-off (FAIL: electrical port_buffers, rebuilt); every own check passed
     - +23.0 / +15.2 (sign-off)
     - 0
     - +8.2 / +7.9 (sign-off)
     -
     - 0 (router), 0 (DRC)
     - 71,010 / 71,321 placed, 10,598 / 10,626
   * - 18 release 1.2 ECO with the reset pins' buffers kept, on run 17's release 1.1 build
     - 3a42995 (ECO, views); sign-off run of the ECO alone, without --record
     - ECO sign-off alone (FAIL: record only, 30 passed); make signoff: both configurations SIGNOFF PASS
     - +14.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0 (router), 0 (DRC)
     - 71,323 placed, 10,626
   * - 19 release 1.3: the reset synchronizer mend laid out by the flow, from an empty build folder
     - 1d5ce45 (flow and views); sign-off run without --record on the old bench
     - views; sign-off (FAIL: bench and gatesim on a directed test that needs release 1.2's flags, rebuilt, record; every physical item passed); check-targets FAIL (port links 84 to 95 um)
     - +6.3 (sign-off)
     - 0
     - +8.9 (sign-off)
     -
     - 0 (router), 0 (DRC)
     - 10,731 area
   * - 20 release 1.3 with near flops for every chain, make signoff
     - 79edeaa (flow, from run 19's synthesis); 622eff3 (views, make signoff); ff1aaef (release run)
     - sign-off (PASS, 29 passed), release run (PASS, 30 passed); every own check passed
     - +5.8 (sign-off)
     - 0
     - +8.7 (sign-off)
     -
     - 0 (router), 0 (DRC)
     - 72,394 final, 10,737 final area
