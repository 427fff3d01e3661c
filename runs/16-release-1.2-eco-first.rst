Run 16: release 1.2 as a functional ECO, first pass
===================================================

Run 16 is the first build of release 1.2: the STATUS full-scale flags and ID revision 2, made as a functional
ECO on release 1.1's final database (doc/plan.rst, Release 1.2 functional ECO). It ran in the working
checkout on release 1.1's build of run 15, whose stages make kept by equal content stamps, and not from a
clean checkout. Its stages were started one at a time while the scripts were written, so the run is not
the single ``make signoff`` that release 1.2 needs.

Held-net trial on release 1.1's database
----------------------------------------

Before the ECO, the route stage was tried on release 1.1's final block with eight test cells: four BUFx2 (an
SRAM data input of lane 2, an SRAM address of lane 4, two nets in the channel between lanes 1 and 2), a
hold buffer before a lane 3 flop, an AND2 before a NAND2 input, a DFFHQNx1 on a ``clk`` leaf net and an
SDFHx1 put into a scan link of lane 0. The routed nets come back through ``read_def -floorplan_initialize``
of a DEF with only those nets and the new vias: ``read_def -incremental`` drops a NETS section without a
word. An independent DEF parser found the held shapes equal to the regular wiring of all 72,355 nets.

The first version routed the 20 changed nets in 5 min 37 s (4.6 GB) with 0 router violations, but sign-off
failed it::

    fail rules/Short/M2: 3 ... _004285_ and inst:eco_trial_flop_leaf at 23.682 16.893 um, ...
    fail rules/Corner_Spacing/M3: 1 ... _029714_ and _029718_ at 43.407 201.450 um

The router takes held wires and cells both as fixed and never checks one against the other, nor its own
patches against held wires. The script now routes again every net whose wires come closer than the layer
spacing to a cell on a listed net, checks the spliced block around the new wires, and routes the held nets
in marks again in further rounds. Keeping the neighbours as routed nets instead (2,328 of them) ended with
175 router violations after 27 minutes and 10 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Patch (edits, placement, fill)
     - 21 s
     - 0.75 GB
   * - Route, 6 rounds, 29 nets (20 listed, 9 released)
     - 15 min 35 s
     - 4.9 GB
   * - Sign-off frozen: cells_added, removed, moved, nets_rerouted
     - 8, 0, 0, 29
     -
   * - Sign-off routing
     - pass: 0 opens, 0 shorts, 0 rule violations
     -

Fill and decap cells are not counted by the frozen check. A larger trial, 102 cells and 206 nets, took all
8 rounds that the script then allowed (41 min 41 s, 9.5 GB): 262 nets routed, 56 of them released, 0 router
violations, and sign-off's frozen check read 102 cells added, none moved and 261 nets rerouted, with its
routing check passing. No DRT-1231 was met in either trial, so that path of the script is untested.

Patch stage
-----------

The patched RTL synthesized with release 1.1's settings to 65,266 cells against 64,860, but ABC maps the
changed RTL into a different structure: 5,502 of the 11,330 registers have a fan-in cone that differs in
structure. The changed registers are therefore listed by hand (the four ``read_hold`` bits), and sign-off's
equivalence check is the proof. A first cone copy took 930 gates, 610 of them the buffer trees that
synthesis puts on the L1 outputs; passing buffers through brought it to 309 gates and 10 flops::

    cones: 14 registers (10 new), 309 gates
    eco: 319 new cells, 10 of them registers, 4 registers reconnected
    eco: 15 dead gates swept
    eco place: 319 cells legalized, 110597 fill and decap cells kept, 402 taken out, 652 fillers added
    eco: 319 cells added, 15 gates and 402 fill cells removed, 589 nets to route

The first clocking rule took a leaf driver only if its group had room below 24 flops, and every lane flag
flop went to the one small group of its gate (up to 84 um from its cone). A group may now take one more flop
(25 sinks). Lane 0's flop then joins a full group 2.8 um away, lanes 1 to 5 still take their small group,
which lies beside their L1 flops. The ten flops went into chains 4 to 13, each link 0 to 62 um longer, and
12 chains now hold 708 flops and 4 hold 707.

Sign-off's frozen check on the patched database, before routing, counted 319 cells added, 15 removed and
none moved or resized, so fill and decap cells do not count. With the ten flops and the fifteen swept
gates under ``except`` it passed.

Route
-----

The first route of the 589 nets let the router run its full 64 iterations in the scratch session, where
17 to 42 violations against held wires stayed for 40 minutes and more. It was stopped. With the router
limited to 8 iterations a round, a round that ends on a held wire releases that wire's net for the next
one:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Marks between a new and a held wire
   * - 1 to 2
     - 613, 614
     - router violations 0, then 1
   * - 3
     - 211 next
     - 135
   * - 5
     - 100 next
     - 64
   * - 6
     - 63 next
     - 37
   * - 7
     - 37 next
     - 25
   * - 8
     - 13 left
     - 10

The script then stopped at its limit of 8 rounds. The 13 nets were routed again from the unfinished block
by hand, in 6 more rounds (23 nets, 10 of them released), and the limit is now 16 rounds
(``ECO_ROUTE_ROUNDS``). The scratch sessions peaked at 8.8 GB.

Repair and second route
-----------------------

On the extracted wires, before repair, the ECO block read setup +18.31 ps and hold +7.02 ps in the flow's
own session, and six slew misses on the ECO's nets, the worst 413.7 ps on the OR input from lane 4's flag
against 320 ps. Two tries failed: the repair first had every changed net open, and stopped on a scan
enable net whose loads are dont_touch start cells (RSZ-3006); it then had only the nets that new cells drive,
and stopped on a hold buffer before a dont_touch scan flop (RSZ-3009). Start cells on the ECO's own nets are
now let go, and the stage stops if the repair resizes one. The third try inserted 3 buffers for slew,
resized the lane 4 flag flop to SDFHx2 and added 2 hold buffers. Those nets routed in 5 rounds (19 nets,
6 released).

Results
-------

``signoff run signoff/pinega_bsu_eco.toml --out build/signoff/pinega_bsu_eco -j 8`` on the finished block,
without --record, took 14 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 ...: g_lane[2].u_lane.l2_clk_leaf_2 and
            inst:g_lane[2].u_lane.stage_l2_clip$_DFF_P_ at 36.063 140.229 um
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL pinega_bsu_eco (not signed off): 29 passed; failed: routing, record

The corner spacing lies between a held clock leaf wire and the new lane 2 flag flop. The route stage's
check looks at boxes around the new wires, and the flop's box had none of them near this corner. The fix is
to check around the new cells too. Record fails because runs/signoff.csv has no release 1.2 rows yet. Both
stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Run 16
     - Target
   * - cells_added, cells_removed, cells_moved
     -
     - 324, 15, 0
     - at most 500, moved 0
   * - nets_rerouted
     -
     - 842
     - at most 2,000
   * - power_mw
     - 61.714
     - 61.76
     - at most 62.2
   * - cell_area_um2
     - 10,598
     - 10,627
     - at most 10,800
   * - Setup, hold (sign-off)
     - +23.0, +8.2 ps
     - +18.0, +7.9 ps
     - 0
   * - Clock-pin slew at TT
     - 54.1 ps
     - 54.1 ps
     - 60 ps
   * - Port skew at SS
     - 23.3 ps
     - 23.8 ps
     - 50 ps
   * - Own ``clk`` skew, mean insertion at SS (check-targets)
     - 71 ps, 344 ps
     - 74 ps, 343 ps
     - 100 ps, 350 ps
   * - Cells, hold buffers, tree cells (check-targets)
     - 70,968, 1,860, 811
     - 71,277, 1,862, 811
     - 73,500, 3,000, 1,800
   * - Scan chains
     - 14 of 707, 2 of 708
     - 4 of 707, 12 of 708
     - within one flop

Own checks on the ECO block: check-targets passed 14 of 14, and check-slices, scan-shift (16 chains,
181,252 scan_out bits), reset-x on the patched RTL and the frozen list check passed. ``make eco-negatives``
passed: each own check refused its bad input made from the ECO block, and the frozen list check refused a
list without the first swept gate. CI's part on the
patched sources (lock, design, bench) passed in 20 s of bench time.

CI (``.ci/run`` with CI=true and an empty HOME) passed on a fresh clone of 30e29a7 in 14 minutes, the
patched sources' lock, design and bench included.

Not run or open
---------------

* The full ``make signoff`` from a clean checkout beside the lock, and the release runs of both
  configurations.
* ``make eco-power-groups`` was not run.
* The time from release 1.1's final database to the views was not measured in one piece here, since the
  stages were rerun by hand: patch 1 minute, route 66 minutes in the first pass and 12 in its resumption,
  repair 2 minutes, second route 8 minutes, final and GDS 1 minute, views 12 minutes.
