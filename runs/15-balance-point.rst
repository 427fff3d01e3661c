Run 15: the tree balanced to the 60th percentile; release 1.1
==============================================================

Run 14 met every target of release 1.1 but one: the mean ``clk`` insertion at SS read 361 ps against 350.
Its balancing padded every branch more than 12 ps early up to the 90th percentile of the branch means,
with 677 BUFx4 in front of half of the 675 leaf drivers. Run 15 changes that one setting to the 60th
percentile (57f50b7, flow/config.mk), which a tree-stage trial on run 14's placement had read at 112
balancing buffers and a balance point 23 ps lower (run 14's record). Everything else is run 14's flow.

The run is a clone of the project beside the locked limits, with its build folder copied from run 14's:
synthesis, floorplan and placement kept run 14's databases (48760fc), since their content stamps were
equal, and the tree stage, global and detailed routing, the ECO, the swap stage and finishing ran at
57f50b7. The views were built there and committed at b658144, and ``make signoff`` ran at b658144. Thread
counts are the Makefile's.

Flow
----

::

    clock tree: clk balancing round 1: 646 register branches, means 358.2 / 394.1 / 445.5 ps, target 396.5 ps
    clock tree: clk balancing round 4: 646 register branches, means 376.9 / 396.4 / 445.5 ps, target 396.5 ps
    clock tree: clk: 112 balancing buffers
    worst slack max 29.29    worst slack min 0.54          (tree stage)
    global route: worst setup slack 25.0, worst hold slack 10.0
    [INFO DRT-0199]   Number of violations = 0.
    eco before:  worst slack max 20.59    worst slack min 1.99
    eco: 85 new or resized cells
    eco: 0 router violations
    eco after:   worst slack max 22.98    worst slack min 8.21
    swap: 0 cells to a faster threshold voltage; setup worst slack before 22.98 ps

The tree stage took 14 minutes and global routing 11 (no overflow, 27.1 % of the routing resources
used), detailed routing 17 on 8 threads (0 violations), the ECO 18 with its whole-block route, the swap
stage and finishing 10. The tree stage's hold repair stopped 0.5 ps above zero at FF on one scan link
(``g_lane[0].u_lane.sum_rhv_im[19]``), short of its 10 ps margin, as in the trial; global routing and the
ECO brought hold to +8.2 ps.

Cells added after placement
---------------------------

From scripts/clock_breakdown.tcl on the stage databases (``make clock-breakdown`` at b658144).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 13 (release 1.0)
     - Run 14
     - Run 15
   * - Tree cells
     - 3,144 (1,310 tree buffers, 710 balancing, 48 delay, 538 dummy loads, 538 leaf copies)
     - 1,376 (533 gate copies, 677 balancing, 86 tree level, 71 leaf, 6 SRAM, 3 trunk)
     - 811 (533 gate copies, 112 balancing, 86 tree level, 71 leaf, 6 SRAM, 3 trunk)
   * - Area at the tree stage, tree cells and hold buffers
     - 492 and 443 um2
     - not taken
     - 202 and 167 um2
   * - Hold buffers, tree stage
     - 6,078 BUFx2
     - 1,430 HB4xp67
     - 1,631 HB4xp67
   * - Hold buffers, global route
     - 349
     - 157
     - 144
   * - Hold buffers, ECO
     - 326
     - 135
     - 85
   * - Hold buffers in the final block
     - 6,753
     - 1,722
     - 1,860 (183 um2)
   * - Swap stage
     - 17 cells swapped
     - 9 cells swapped
     - 0 cells swapped

.. list-table::
   :header-rows: 1

   * - Hold buffers by endpoint
     - Run 13
     - Run 14
     - Run 15
   * - Input ports
     - 2,774 at detailed route, 2,819 final
     - 565
     - 633 (576 on ``in_data``)
   * - Data paths between branches
     - 2,667 at detailed route, 2,895 final
     - 714
     - 721
   * - Scan links between branches
     - 598 at detailed route, 616 final
     - 355
     - 330
   * - Scan links inside a branch
     - 328 at detailed route, 348 final
     - 0
     - 0
   * - Scan port links
     - 59 at detailed route, 72 final
     - 30
     - 32
   * - SRAM inputs
     - 1 at detailed route, 3 final
     - 58
     - 144

The lower balance point leaves more branches apart, and hold takes 138 more buffers than in run 14: 86 more
on the SRAM inputs and 68 more on the input ports. Every SRAM input hold buffer sits on a ``writeback_word``
bit, and their count follows, lane by lane, how much later than its SRAM the lane's 128 write-back
registers are clocked at FF (scripts/sram_lead.py, ``make sram-lead``, on the fast sessions of ``make clock-breakdown`` in runs 14
and 15):

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 14: write-back registers after the SRAM, mean (min), ps
     - Hold buffers
     - Run 15: write-back registers after the SRAM, mean (min), ps
     - Hold buffers
   * - 0
     - 25.1 (16.4)
     - 3
     - 33.0 (21.1)
     - 0
   * - 1
     - 26.5 (17.3)
     - 5
     - 16.8 (6.9)
     - 41
   * - 2
     - 26.3 (20.3)
     - 48
     - 22.9 (14.1)
     - 100
   * - 3
     - 19.0 (7.9)
     - 0
     - 37.0 (24.9)
     - 0
   * - 4
     - 53.0 (31.0)
     - 0
     - 53.9 (34.3)
     - 0
   * - 5
     - 43.8 (31.3)
     - 2
     - 43.9 (26.3)
     - 3

Lane 1's write-back registers, no longer padded up to a late balance point, lost 10 ps on their SRAM and
took 36 more buffers; lane 2 lost 3 ps and took 52 more. In run 14 lane 3 took none at 19.0 ps
while lane 2 took 48 at 26.3 ps, so the clock lead is not the whole cause: the data delay from each lane's
write-back registers to its SRAM pins differs too, and was not measured. The SRAM
branches lead the flop mean by 52 ps at SS, as in run 14 (54 ps), so balancing the write-back branches as
a group against their SRAM, not against the block's percentile, is the fix that these figures point to.
Where they sit: 1,099 of the 1,860 in the DFT and lane front (x below 49.3 um), 470 in the south strip,
291 in the SRAM channels. The branch pairs with the most buffers between them are the DFT's stage 6 to
stage 7 copies (17 each in both polarizations) and the lanes' sum to write-back copies (9 to 11).

clk insertion
-------------

Extracted routed blocks, without the derate, one corner per session (ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 13, SS min / mean / max
     - Run 14, SS min / mean / max
     - Run 15, SS min / mean / max
     - Run 15, FF min / mean / max
   * - Every clk flop (11,263)
     - 456 / 500 / 538
     - 325 / 361 / 391
     - 317 / 344 / 388
     - 202 / 219 / 259
   * - Gate branch means (607)
     -
     -
     - 318 / 345 / 387
     - 203 / 219 / 258
   * - Leaf branch means (68)
     -
     -
     - 317 / 331 / 370
     - 204 / 212 / 244
   * - SRAMs (6)
     - 400 / 414 / 423
     - 285 / 307 / 326
     - 273 / 292 / 310
     - 183 / 191 / 198

The per-branch table at SS and FF is in the report of ``make clock-breakdown``. The mean fell by 17 ps,
close to the 23 ps that the trial read on global routes. The latest branches (445 ps on global routes) are
not padded at either balance point, so the spread above the mean stays: own skew 71 ps at SS against 66 in
run 14.

Power by cause
--------------

From scripts/power_groups.py on sign-off's per-instance power of the workload (``make power-groups``, part
of ``make signoff``), mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (rebuilt, run 13's build)
     - Run 14
     - Run 15
   * - SRAMs (6, with the limits' 4.0 mW each)
     - 40.979
     - 40.977
     - 40.977
   * - Registers (11,321)
     - 8.433
     - 8.476
     - 8.480
   * - Clock gates of the netlist (74)
     - 0.062
     - 0.221
     - 0.224
   * - Tree cells
     - 7.043 (3,144 cells; balancing 1.567)
     - 5.482 (1,376 cells; balancing 2.069)
     - 4.163 (811 cells; balancing 0.386)
   * - Hold buffers
     - 1.348 (6,753)
     - 0.193 (1,722)
     - 0.213 (1,860)
   * - Other logic and repair buffers
     - 7.961
     - 7.649
     - 7.656
   * - Total, sign-off ``power_mw``
     - 65.826
     - 62.997
     - 61.714

Sign-off's ``clock_power_mw`` fell from 7.15 (release 1.0) and 5.70 (run 14) to 4.39 mW. Release 1.0's
column comes from its rebuild taken to the end during this run (run 13's record, last section): its
power on the workload came out at 65.826 mW, release 1.0's figure. Of the 4.1 mW that release 1.1 saves,
2.9 mW are tree cells and 1.1 mW hold buffers.

Sign-off
--------

::

    SIGNOFF PASS pinega_bsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    figures: ... cell_area_um2=10598 ... power_mw=61.714 ... setup_slack_ns=0.022982 hold_slack_ns=0.008209

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 12 (release 1.0)
     - Run 14
     - Run 15
   * - Setup, SS (ps)
     - +16.3
     - +25.8
     - +23.0
   * - Hold, worst corner (ps)
     - +5.3 (FF)
     - +8.0 (FF)
     - +8.2 (FF)
   * - Clock-pin slew at TT (ps, limit 60)
     - 35.2
     - 57.0
     - 54.1
   * - Port skew, SS (ps, limit 50)
     - 43.2
     - 35.0
     - 23.3
   * - Clock skew (sign-off's figure)
     -
     - 73.9 ps
     - 67.5 ps
   * - Own clock skew, SS and FF (ps, limit 100)
     - 83 and 60
     - 66 and 56
     - 71 and 57
   * - clk insertion at SS, min / mean / max (ps), own check
     - 456 / 500 / 539
     - 325 / 361 / 391
     - 317 / 344 / 388
   * - Power on the workload (mW)
     - 65.8 (clock 7.1, SRAMs 41.0)
     - 63.0 (clock 5.7, SRAMs 41.0)
     - 61.7 (clock 4.4, SRAMs 41.0)
   * - IR drop, worst rail
     - 0.67 %
     - 0.86 % (6.0 mV)
     - 0.88 % (6.2 mV)
   * - Placed cells (sign-off), own count, cell area (um2)
     - 78,363, 78,321, 11,218
     - 71,434, 71,392, 10,639
     - 71,010, 70,968, 10,598
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

Own checks in the same ``make signoff``: the hand-off views and their check, the power by cause, scan
shift through the 16 chains, slices (6,632 registers in 66 band columns), check-targets (all 14 targets)
and reset-x passed, and the bad-input run passed with every check refusing its bad input, the new power
table case among them::

    PASS cells                  70968, limit 73500
    PASS hold buffers           1860, limit 3000
    PASS tree cells             811, limit 1800
    PASS scan port links        longest 21.1 um (scan_in[8]), limit 60 um, 32 links
    PASS clock clk slow         skew 71 ps, limit 100 ps, insertion 317 / 344 / 388 ps (min, mean, max of 11263 flops), SRAMs 273 to 310 ps
    PASS clock clk insertion    mean 344 ps over 11263 flops at SS, limit 350 ps
    PASS clock clk fast         skew 57 ps, limit 100 ps, insertion 202 / 219 / 259 ps (min, mean, max of 11263 flops), SRAMs 183 to 198 ps
    TARGETS PASS: 14 targets
    NEGATIVES PASS: every check refused its bad input

Every target of release 1.1 is met at the second attempt, and run 15 is release 1.1's build.

Release run
-----------

The figures of ``make signoff`` were recorded in runs/signoff.csv and committed with the notes as
574ee49. In the same clone and build, at 574ee49, ``signoff run signoff/pinega_bsu.toml --release --out
build/signoff/release`` ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pinega_bsu: 30 passed; not applicable: frozen, antenna, levels, faults

CI (.ci/run with CI=true and an empty HOME) passed on a fresh clone of 574ee49 in 18.5 minutes.

After the release, scripts/sram_lead.py (``make sram-lead``) was added with a bad-input case, and ``make
negatives`` at ecba17d on run 15's final database passed with every check, the new case among them,
refusing its bad input. CI passed again on a fresh clone of 4badaba in 17.5 minutes. The
clock-pin slew at TT, 54.1 ps against 60, has less room than release 1.0's 35.2 ps.

Open
----

* One hold cell on every ``in_data`` bit (576), from the sample registers' late arrival at FF.
* 144 hold buffers on the SRAM inputs, 86 more than in run 14, on lanes 1 and 2, whose write-back
  registers are clocked closer to their SRAM (table above).
