Run 14: a clock tree of our own, scan chains out and back from the south edge
==============================================================================

Release 1.0 spent about 10,000 cells after placement (run 13): a tree builder that hung each clock gate's
subtree under one cell and padded the shallow subtrees up to the deep ones, 2,774 hold buffers on the
input ports, 2,667 between gated branches and scan port links of up to 351 um. Run 14 is the first full
run of the changed flow, in a clone of the project beside the locked limits. Synthesis, floorplan and
placement ran at 48760fc, the tree and global routing at cbcba09, detailed routing at 62e94fe, the ECO,
the swap stage and finishing at 0574320, the views at 559ca99 and ``make signoff`` at 559ca99. Thread
counts are the Makefile's. Every stage after placement was judged before the next was started.

Changes
-------

* Tree (flow/clock_tree.tcl, in place of the platform's tree builder). Each clock gate's registers are cut
  along the scan chains into groups of at most 24 flops within 24 um, and every group gets its own copy of
  the gate at its centroid; ungated registers get a buffer per group. An H-tree of four-way cuts drives the
  675 leaf drivers from a trunk off the ``clk`` pin, now in the middle of the south edge. Clock nets route
  on M4 to M7. The SRAMs hang on the third tree level and are padded down to a 60 ps lead, branches with
  input port registers keep 25 ps, and every other branch is padded up to the 90th percentile of the
  branch means, one BUFx4 per 30 ps.
* Hold. The tree stage repairs hold with HB4xp67, which the platform's dont-use list takes out with
  every fractional-drive cell. The ECO takes the platform's list and reads its constraints after the
  extracted parasitics, the cause of release 1.0's ``in_valid`` hold cell (run 13).
* Scan. ``scan_in[k]`` and ``scan_out[k]`` sit side by side along the south edge, and each chain runs out
  from its pair and back. The 40 ps ``scan_in`` hold margin is gone.
* Constraints. shift.sdc puts the ``scan_en`` case on the scan flops' SE pins, so that clocks pass the
  clock gates in shift (design review).

Flow
----

::

    clock tree: clk: 10323 registers behind 74 clock gates, which now drive 607 leaves (533 copies);
      941 ungated registers on 68 leaf buffers; 6 SRAMs
    clock tree: clk: 675 leaf drivers below 4 tree levels
    clock tree: clk: trunk of 2 buffers over 158.5 um from the port to the root
    clock tree: clk balancing round 1: 646 register branches, means 358.2 / 394.1 / 445.5 ps, target 419.4 ps
    clock tree: clk balancing round 4: 646 register branches, means 401.5 / 414.9 / 445.5 ps, target 419.4 ps
    clock tree: clk: 677 balancing buffers
    global route: worst setup slack 26.4, worst hold slack 0.0
    [INFO DRT-0199]   Number of violations = 0.
    eco before:  worst slack max 6.16    worst slack min 1.63
    eco: 135 new or resized cells
    eco: 0 router violations
    eco after:   worst slack max 2.04    worst slack min 8.04
    swap round 1: 9 cells swapped, 0 refused so far for hold
    swap after, slow-func-setup    wns_max 25.83

The tree stage took 21 minutes, global routing 11 with no overflow, detailed routing 17 on 8 threads (0
violations), the ECO 27 with its whole-block route and the swap stage 4. The ECO was run twice, at
62e94fe and at 0574320 (constraints read after the parasitics), and both gave the figures above; which of
the ECO's endpoints the reference register moved was not looked into.

Cells added after placement
---------------------------

From scripts/clock_breakdown.tcl on the stage databases (``make clock-breakdown``).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 13 (release 1.0)
     - Run 14
   * - Tree cells
     - 3,144 (1,310 tree buffers, 710 balancing, 48 delay, 538 dummy loads, 538 leaf copies)
     - 1,376 (533 gate copies, 677 balancing, 86 tree level, 71 leaf, 6 SRAM, 3 trunk)
   * - Hold buffers, tree stage
     - 6,078 BUFx2
     - 1,430 HB4xp67
   * - Hold buffers, global route
     - 349
     - 157
   * - Hold buffers, ECO
     - not measured (run 12's record: 326 cells new or resized)
     - 135
   * - Hold buffers in the final block
     - about 6,750
     - 1,722

.. list-table::
   :header-rows: 1

   * - Hold buffers by endpoint
     - Run 13
     - Run 14
   * - Input ports
     - 2,774
     - 565
   * - Data paths between branches
     - 2,667
     - 714
   * - Scan links between branches
     - 598
     - 355
   * - Scan links inside a branch
     - 328
     - 0
   * - Scan port links
     - 59
     - 30
   * - SRAM inputs
     - 1
     - 58

The input ports still take one hold cell on every ``in_data`` bit. The branches of the sample registers
keep a 25 ps lead at SS, but their wires are longer than most, and at FF they are clocked later than the
mean. Of the remaining buffers, 459 of the 565 on the inputs and 459 of the 714 between branches sit in
the DFT zone.

clk insertion
-------------

Extracted routed blocks, without the derate, one corner per session (ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 13, SS min / mean / max
     - Run 14, SS min / mean / max
     - Run 14, FF min / mean / max
   * - Every clk flop (11,263)
     - 456 / 500 / 538
     - 325 / 361 / 391
     - 206 / 229 / 262
   * - SRAMs
     - 400 / 414 / 423
     - 285 / 307 / 326
     - 193 / 200 / 210

The mean at SS is 361 ps against the target of 350 ps. On global routes the tree read 400 ps, and the
balancing lifted the median branch from 394 to 415 ps there: 677 buffers pad the earlier half of the
branches up to the 90th percentile. Where the latest branches sit in the tree was not analysed in this
run.

Sign-off
--------

::

    SIGNOFF PASS pinega_bsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    figures: ... cell_area_um2=10639 ... power_mw=62.997 ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 12 (release 1.0)
     - Run 14
   * - Setup, SS (ps)
     - +16.3
     - +25.8
   * - Hold, worst corner (ps)
     - +5.3 (FF)
     - +8.0 (FF)
   * - Clock-pin slew at TT (ps, limit 60)
     - 35.2
     - 57.0
   * - Port skew, SS (ps, limit 50)
     - 43.2
     - 35.0
   * - Clock skew (sign-off's figure)
     -
     - 73.9 ps
   * - Own clock skew, SS and FF (ps, limit 100)
     - 83 and 60
     - 66 and 56
   * - clk insertion at SS, min / mean / max (ps), own check
     - 456 / 500 / 539
     - 325 / 361 / 391
   * - Power on the workload (mW)
     - 65.8 (clock 7.1, SRAMs 41.0)
     - 63.0 (clock 5.7, SRAMs 41.0)
   * - IR drop, worst rail
     - 0.67 %
     - 0.86 % (6.0 mV)
   * - Placed cells (sign-off), own count, cell area (um2)
     - 78,363, 78,321, 11,218
     - 71,434, 71,392, 10,639
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Own checks in the same ``make signoff``: the hand-off views and their check, scan shift through the 16
chains, slices, reset-x and the bad-input run passed. check-targets passed 13 of its 14 targets and failed
one::

    PASS cells                  71392, limit 73500
    PASS hold buffers           1722, limit 3000
    PASS tree cells             1376, limit 1800
    PASS scan port links        longest 21.1 um (scan_in[8]), limit 60 um, 32 links
    PASS clock clk slow         skew 66 ps, limit 100 ps, insertion 325 / 361 / 391 ps (min, mean, max of 11263 flops)
    FAIL clock clk insertion    mean 361 ps over 11263 flops at SS, limit 350 ps

So run 14 is signed off but is not release 1.1, and no release run was made on it. The clock-pin slew at
TT, 57.0 ps against 60, has less room than release 1.0's: the leaf drivers are clock gate copies of up to
24 flops, where the tree builder's leaf buffers had less load.

A trial for the next attempt
----------------------------

The tree stage alone was run again on run 14's placement with CLOCK_BALANCE_PERCENTILE = 60, in a scratch
folder (not routed, not committed as a setting)::

    clock tree: clk balancing round 1: 646 register branches, means 358.2 / 394.1 / 445.5 ps, target 396.5 ps
    clock tree: clk balancing round 4: 646 register branches, means 376.9 / 396.4 / 445.5 ps, target 396.5 ps
    clock tree: clk: 112 balancing buffers

Against run 14's tree stage the target falls by 23 ps on global routes and the balancing buffers from 677
to 112, while the tree stage's hold cells rise from 1,430 to 1,631 (setup +29.3 ps, hold +0.5 ps). If the
extracted mean falls as far, it comes to about 340 ps. Skew, port skew and hold after routing were not
measured.

Open
----

* The mean clk insertion (361 ps at SS against 350). The next attempt balances to a lower point of the
  branch means (the trial above).
* One hold cell on every ``in_data`` bit, from the sample registers' late arrival at FF.
* Release 1.0's ECO and swap stages were not measured again (run 13).
