Run 18: release 1.2 ECO with the reset pins' buffers kept
=========================================================

Run 18 builds the release 1.2 ECO again after run 17's sign-off failed the port buffers of ``rst_n`` and
``cfg_rst_n``. It ran in a fresh clone beside the locked limits at 3a42995, with run 17's release 1.1 build
copied into its build folder, where make kept every stage by equal content stamps. The patch stage now
connects a cone input from a port to the port's input buffer (fae561f), and the route stage works in passes
of 8 rounds (3a42995).

The patch stage swept 18 gates and kept both input buffers. The route took three passes, 8, 8 and 3 rounds,
in 103 minutes, and ended with no mark against a held wire::

    eco route: round 8, 45 marks around the new wires, 22 between a new wire and a held one
    eco route: pass 2 from .../route_eco_2_route/unfinished.odb
    eco route: round 8, 8 marks around the new wires, 1 between a new wire and a held one
    eco route: pass 3 from .../route_eco_2_route_pass2/unfinished.odb
    eco route: 11 nets routed in 3 rounds, 2 of them released from the held wires

The repair inserted 3 slew buffers and 2 hold buffers, and the second route took 15 nets in 2 rounds. A first
start of the route with 16 rounds a pass was stopped after 6 minutes for the change to 8.

``make eco-handoff`` then wrote the views, which are committed in eco/views/, and ``signoff run
signoff/pinega_bsu_eco.toml`` (without --record, in its own folder) gave::

    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        8 of 8 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL pinega_bsu_eco (not signed off): 30 passed; failed: record

Record fails because runs/signoff.csv has no release 1.2 rows, which only a run with --record writes. The
``make signoff`` of run 18 was started after the ECO and was still running its release 1.1 part when the
record was written, so its release 1.2 sign-off, the ECO's own checks on this block and the release runs
are not part of this record.

.. list-table:: Release 1.2 figures (sign-off, run 18)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Run 17
     - Run 18
   * - cells_added, cells_moved, cells_removed
     - at most 500, 0
     - 337, 0, 26
     - 337, 0, 24
   * - nets_rerouted
     - at most 2,000
     - 1,026
     - 916
   * - power_mw
     - at most 62.2
     - 61.757
     - 61.757
   * - cell_area_um2
     - at most 10,800
     - 10,626
     - 10,626
   * - Setup at SS, hold at FF
     - met
     - +15.2 ps, +7.9 ps
     - +14.9 ps, +8.0 ps
   * - Clock-pin slew at TT, port skew
     - at most 60 ps, 50 ps
     - 54.1 ps, 23.8 ps
     - 54.1 ps, 23.6 ps
   * - IR drop
     - at most 2 %
     - 0.88 %
     - 0.88 %

The ECO's own checks were then run one by one on this block (``make eco-frozen-check eco-reset-x
eco-reset-sync eco-check-slices eco-scan-shift eco-check-targets``), and all passed: 18 swept gates and 6
replaced registers as listed, check-targets 14 of 14 (71,281 cells, 1,862 hold buffers, 811 tree cells,
16 chains of 707 or 708 flops, port links at most 21.1 um, clk skew 73 and 58 ps, mean insertion 343 ps).
eco-negatives was not run on this block.

Run 18's ``make signoff`` then ran its release 1.1 part (SIGNOFF PASS, 29 passed, and every own check
passing) and its release 1.2 part on this ECO block::

    SIGNOFF PASS pinega_bsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pinega_bsu_eco: 30 passed; not applicable: antenna, levels, faults, record

It recorded release 1.2's figures in runs/signoff.csv (committed), every own check on the ECO block passed
in it (eco-power-groups, eco-frozen-check, eco-scan-shift, eco-check-slices, eco-check-targets, eco-reset-x,
eco-reset-sync, eco-negatives), and it ended with status 0. The release runs on this build were still
running when this record was written.

From the patch stage's start to the views took 2 h 6 min: patch 1 min 36 s, route 103 min (and the 6
minutes of the stopped start), repair 2 min 48 s, second route 7 min 35 s, final and GDS 42 s, views 4 min
57 s.
