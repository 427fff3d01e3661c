First placement at LANES = 8
============================

Run: ``make place`` on commit 42e1e3c (LANES = 8) with a provisional 143.7 x 285.7 um core, scan flops
swapped in after the floorplan, 4 threads. Timing read at ``3_place.odb`` with the functional SDC, ideal
clocks and placement parasitics, before any repair after placement.

::

    cells 76762, cell area 11379 um2, flops 12683 (12677 scan), clock gates 88, SRAMs 8, SLVT 13.5 %
    worst setup slack -19.16 ps, TNS -177.40 ps, worst hold -12.35 ps
    worst path: g_lane[2].u_lane.sum_rhh[20], 960 ps arrival against 941 ps required
    cfg_clk to clk crossing: 598 ps against its 1000 ps bound

The only failing paths are the accumulator loops of the lanes, the one-cycle seed-or-forward loop that
the plan budgets at about 600 ps. It came out at about 900 ps of logic because the flat synthesis turned
the 32-bit saturating adders into partly rippling carry chains. Global placement took 20 of the 23.5
minutes.

Two faults of the flow were found on the way and fixed before this run:

- ``dbInst swapMaster`` refuses to swap DFFHQN for SDFH because the pin sets differ
  (``[WARNING ODB-0045] Failed(termSize) to swap``). The scan script now rebuilds each flop under its own
  name with the scan master and reconnects its nets.
- Timing-driven placement buffers and the lockup latch had no supply connection
  (``FAULT supply pin place6401/VDD is not on a POWER net``, 7,370 faults). The stitching step now ends
  with ``global_connect``.

The chains of this run are not valid for shift: cfg_clk bus-bit flops were missed because their names
are escaped differently in OpenSTA and OpenDB, so they were sorted among the compute flops without a
lockup latch. The scan script now compares names through ``sta::sta_to_db_inst``. The placement and timing
figures stand.
