Run 13: what release 1.0 added after placement
===============================================

Release 1.0 (commit 429d63f, run 12) was rebuilt from a clean clone with ``make finish``, since the build
cache of run 12 was gone. Synthesis, floorplan, placement, the tree, global routing and detailed routing
ran at the Makefile's thread counts and came out as in run 12 (placed cells 68,343 by our own count,
run 12's record gives the same stages). The ECO was stopped as it started, to free the memory for run 14's
detailed routing, so the routed block of this record is the detailed route before the ECO
(5_3_fillcell.odb). The figures come from scripts/clock_breakdown.tcl, which compares each stage's
database with the one before it by instance name, follows every hold buffer to the endpoint of its worst
hold path at FF, and times the clock pins one corner per session on the block's own extraction.

Cells added after placement
---------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Tree
     - Global route
     - Detailed route
   * - Tree buffers (``clkbuf_*``)
     - 1,310
     - 0
     - 0
   * - Balancing buffers (``clkbal_*``)
     - 710
     - 0
     - 0
   * - Delay buffers of the tree builder (``delaybuf_*``)
     - 48
     - 0
     - 0
   * - Dummy loads (``clkload*``)
     - 538
     - 0
     - 0
   * - Leaf copies (``clkleaf_*``)
     - 538
     - 0
     - 0
   * - Hold buffers (``hold*``, all BUFx2)
     - 6,078
     - 349
     - 0
   * - Long-wire, slew and setup buffers
     - 47
     - 34
     - 0

Tree cells and hold buffers take 927 um2 at the tree stage (492 and 443 um2), against 10,206 um2 placed.
Run 12's record gives the two stages that this rebuild did not reach: the routed-block ECO added or
resized 326 cells, among them a 109 ps HB4xp67 on the ``in_valid`` trunk, and the swap stage changed 17
masters and added none.

Hold buffers by endpoint
------------------------

A branch is the registers of one clock gate, or the ungated registers of one leaf buffer. A chain of hold
buffers on one path counts once.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Chains
     - Buffers
   * - Input ports (``in_data`` 2,680 of them, five on most bits)
     - 553
     - 2,774
   * - Data paths between gated branches
     - 2,339
     - 2,667
   * - Scan links between branches
     - 400
     - 598
   * - Scan links inside a branch
     - 324
     - 328
   * - Scan port links
     - 13
     - 59
   * - SRAM inputs
     - 1
     - 1

Most buffers sit in the DFT zone west of x = 49 um (4,113 of 6,427), on the sample inputs and between the
DFT stages: stage 3 to stage 4 of the two DFTs alone took 991. The branch pairs are the same gates that the
tree builder hung at different depths.

clk insertion
-------------

On the extracted detailed route, without the derate:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - Every clk flop (11,263)
     - 456 / 500 / 538
     - 268 / 297 / 328
   * - Clock gate branches (74 means)
     - 469 / 501 / 524
     - 276 / 296 / 311
   * - Ungated leaves (54 means)
     - 475 / 495 / 523
     - 287 / 303 / 328
   * - SRAMs (6)
     - 400 / 414 / 423
     - 244 / 248 / 253

The same tree reads 560 ps mean at SS on global routes, so the global-route estimate sits 12 % above the
extracted wires for the clock. The table per branch is in the script's report. The worst setup path of
run 12 shows where the insertion goes: its launch clock passes six ``delaybuf`` and four ``clkbal``
buffers, about 270 ps, before lane 2's ``u_gate_l1``. The tree builder hangs each gate's subtree under one
cell, so a gate of 524 flops gets a deep subtree and a gate of 12 a shallow one, and the shallow ones are
padded up to the deep ones.

The ECO's hold cell on in_valid
-------------------------------

Run 12 left open why the ECO's hold repair put a 109 ps HB4xp67 on the ``in_valid`` trunk, which sign-off
then read as 25.1 ps short of setup. On this rebuild's routed block and its own extraction, the ECO's
repair steps were run again in a session of their own, and the same paths were timed as sign-off times
them (one corner per session, parasitics read before the constraints).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ECO's session
     - Timed as sign-off does
   * - Port budgets' reference register
     - ``u_selector.square_mag_diff[3]``
     - ``sum_rhv_im[23]`` at FF, ``stage4_im[64]`` at SS
   * - Reference clock arrival at FF
     - 264.6
     - 274.6
   * - Hold, ``in_valid`` to ``u_ingress.r1_valid``, FF
     - +8.6
     - +18.7
   * - Setup, ``in_valid`` to ``g_input_gate[7]`` enable, SS
     - +107.4
     - +89.6

Only the reference arrival differs; data delays, capture clock, derates and library hold agree to 0.01 ps.
The ECO read the constraints before the SPEF, so ``at_mean_arrival`` chose its register on wires without
parasitics, where it sat on the mean; on the extracted wires it is 10.4 ps ahead of the mean at FF and
17.3 ps at SS. ``in_valid``'s hold fell under the 10 ps margin in that view only. The repair, with no
dont-use list, takes one cell for every fix, here HB4xp67 (41 ps at FF, 105 ps at SS) for 1.4 ps, and had
no setup margin, so the enables went to 0.0 ps of setup in its own view. With the constraints read after
the SPEF and the platform's dont-use list, the same repair adds 288 BUFx2, none on ``in_valid``, and
leaves setup at +19.2 ps (commits 62e94fe and 0574320).

ECO, swap stage and power, measured later
-----------------------------------------

The same build folder was taken on to the end later, while run 15 was in sign-off and in its release run: ``make finish`` at
429d63f ran release 1.0's routed-block ECO (60 minutes, 31.7 GB at its peak, 53 of them in its whole-block route), the swap stage
and finishing. ``make clock-breakdown`` (at 574ee49, on this build's stage databases) and ``signoff run
--only power`` at 429d63f with ``make power-groups``' script on its per-instance table gave the columns
that were missing. The rebuild came out as release 1.0: the swap stage ends at setup +16.28 ps (SS) and
hold +5.27 ps (FF), and sign-off's power on the workload is 65.826 mW, release 1.0's figure to the last
digit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added or changed
   * - ECO
     - 326 hold buffers (221 between gated branches, 45 on input ports, 23 on scan links between
       branches, 22 inside a branch, 13 on port links, 2 on SRAM inputs)
   * - Swap
     - 17 cells to a faster threshold voltage (setup -25.06 ps after the ECO's reroute, +16.28 after
       the swap)
   * - Final block
     - 6,753 hold buffers (6,078 tree, 349 global route, 326 ECO), 3,144 tree cells

Power on the workload by cause (mW, sign-off's per-instance table, the SRAMs with the limits' 4.0 mW each):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - SRAMs
     - 6
     - 40.979
   * - Registers
     - 11,321
     - 8.433
   * - Clock gates of the netlist
     - 74
     - 0.062
   * - Tree cells (tree buffers 3.564, balancing 1.567, leaf copies 1.336, delay buffers 0.323, dummy
       loads 0.255)
     - 3,144
     - 7.043
   * - Hold buffers
     - 6,753
     - 1.348
   * - Other logic and repair buffers
     - 57,071
     - 7.961
   * - Total, sign-off ``power_mw``
     -
     - 65.826

Sign-off's ``clock_power_mw`` for this block is 7.1 mW, as in run 12.
