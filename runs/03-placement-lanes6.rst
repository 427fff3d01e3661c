Placement at six lanes
======================

Run: ``make place`` at LANES = 6 (commit 291b8f0 RTL, floorplan of commit 994aef2), 4 threads, in a
folder of its own, then the full run's placement (8 threads) on the same netlist and settings.

Synthesis gave 64,329 cells and 8,855 um2 with 11,273 flops, so one lane is 6,204 cells and 786 um2.
The scan swap adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), 821 um2 in all, and placement adds
repair and timing-driven buffers, about 4 % more. The outline was set from 10,530 um2 of cells: the
first placement plus an estimate of the hold buffers.

::

    cells         66943 (no taps or fill)
    cell area     9916.5 um2
    flops         11273 (11267 scan)
    clock gates   74
    SRAMs         6
    SLVT share    13.7 %
    tns max 0.00   wns max 0.00   worst slack max 6.64   worst slack min -12.22

The first try stopped in detailed placement::

    [ERROR DPL-0033] detailed placement checks failed.
     u_dft_v.stage5_im\[186\]$_DFF_P_ ...

Timing repair in global placement had upsized 233 slice registers in place (SDFHx1 to SDFHx2), and eight
pairs of neighbours then overlapped. The slice script now leaves room on the east side of every held
register for the widest flop of its family.

The worst path after placement ran from ``g_lane[5].u_lane.stage_l3_start`` to
``g_lane[4].u_lane.sum_rhv_re[24]`` (940.9 ps of 947.5). Synthesis had merged the six lanes' equal
control registers into one, which drove all 768 seed-or-sum selects across the SRAM zone. Commit 4a8dadd
keeps one control pipeline per lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 8 (run 02)
     - LANES = 6
   * - placed cells
     - 76,762
     - 66,943
   * - cell area
     - 11,379 um2
     - 9,917 um2
   * - setup WNS, ideal clocks
     - -19.2 ps
     - +6.6 ps
   * - worst hold, ideal clocks
     - -12.4 ps
     - -12.2 ps
   * - utilization
     - provisional core
     - 52.3 %

The floorplan check passed 5,095 items on the placed database and the slice check placed and found all
6,632 scripted registers in their bands. Global routing of this placement without repair had no overflow
(M3 busiest at 42 %). The DFT zone and the west pins beside the bands are the most crowded (mean 76 to
80 %), the south strip under the SRAMs the least (44 %).

Not checked in this run: scan shift, IR drop and anything after placement.
