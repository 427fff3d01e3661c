Run 12: register leaf buffers at their flops, threshold-voltage swap after the ECO
==================================================================================

A clean-checkout ``make signoff`` in a clone beside the project, so that ``signoff`` found the locked
limits. Synthesis, floorplan and placement are run 11's saved stages: their content stamps in the clone
equalled those of run 11's inputs, so make did not redo them. The tree was built at 2e32f8b (the same
flow/cts.tcl had been tried at the tree in a scratch clone, whose saved tree the clone took up, with an
equal stamp), global routing, detailed routing and the ECO ran at 2e32f8b, the swap stage and finishing
at 8254b09, and ``make signoff`` at cfb5b35 (views of this database committed, pending list empty). The
release run, ``signoff run signoff/pinega_bsu.toml --release``, ran on the same build at 5c8e268, whose
runs/signoff.csv holds the figures of that ``make signoff``. Thread counts are the Makefile's: 4 for the
stages, 8 for detailed routing, the ECO and the swap stage.

Diagnosis
---------

Run 11's sign-off failed only the clock-pin slew at TT (67.9 ps against 60 ps on 12 flops of
clknet_4_5__leaf_g_lane[3].u_lane.sum_clk). The tree builder places each leaf buffer at its H-tree point,
which there fell between lane 3's SRAMs, and legalization left it 63 um from its 15 flops. The tree step
moved the buffers of split leaves only, and this leaf spanned 27 um, under the 30 um at which a leaf is
split. A scan of run 11's routed block found 27 register leaves with the buffer more than 10 um from the
centroid of its flops.

Fix
---

* The tree step moves the buffer of every leaf that clocks registers alone to the centroid of its flops
  when it stands more than 10 um away (flow/cts.tcl, ``place_leaf_buffers``).

Flow
----

::

    cts: 29 long leaves split, 21 groups joined to sibling leaves, 12 buffers beside their leaf buffers
    cts: 27 register leaf buffers moved to their flops, the farthest by 66.5 um
    cts: clk: 193 leaf balancing buffers
    cts: clk: 517 balancing buffers
    global route: worst setup slack 25.1, worst hold slack 9.8
    eco before:  worst slack max 19.22   worst slack min -17.65
    eco: 326 new or resized cells
    eco: every signal wire taken up, 79182 nets to route on their guides
    eco: 0 router violations
    eco after:   worst slack max -7.02   tns max -13.06   worst slack min 6.94

The tree took 33 minutes, global routing 11 (no overflow; its repair added 349 hold buffers), detailed
routing 48 on 8 threads (30.4 GB at its peak, 0 violations), the ECO 57 (31.4 GB at its peak; its
whole-block route 51).

The second miss
---------------

The ECO's whole-block route left setup short. A ``signoff run --only slack`` on the finished block (in a
folder of its own) read -25.1 ps at SS on in_valid to three clock-gate enables of the ingress
(``u_ingress.g_input_gate[5..7].u_gate.u_icg/ENA``, -17.5 to -25.1 ps). The path runs through three hold
buffers on the in_valid trunk, one of them a 109 ps HB4xp67 that the ECO's hold repair inserted, then two
placement buffers whose last net (7 loads, 29 fF) reaches the enables at 199 ps of slew. In sessions of
one corner each, on sign-off's own parasitics, the hold slack of every in_valid endpoint is at least
+63.5 ps at FF (u_ingress.r1_valid) and +122 ps at the clock-gate enables, so the hold cell is not needed
on the final wires. A session with both corners loaded read the same +63.0 ps; why the ECO's repair, on
the wires before its route, wanted the cell was not found.

Fix: a last stage after the ECO (flow/eco_swap.tcl, ``make`` target 5_route.odb). It swaps the cells on
each failing setup path for their faster threshold-voltage twins (RVT to LVT, LVT to SLVT). In the kit's
LEF the three twins of each of the 212 cells differ only in their threshold-voltage layers, and the stage
checks that in the database before each swap, so no wire moves and nothing is routed again. It extracts
the block once and times it in OpenROAD sessions of one corner and one mode each, as sign-off does; a swap
that takes a cell's hold slack below 3 ps at SS, TT or FF, in mode func or shift, is refused. Clock tree
cells are never swapped.

::

    swap round 1: setup worst slack -25.06 ps, 5 endpoints below the 5 ps margin
    swap round 1: 17 cells swapped, 0 refused so far for hold
    swap round 2: setup worst slack 16.28 ps, 0 endpoints below the 5 ps margin
    swap after, fast-func-hold     wns_min 5.27
    swap after, fast-shift-hold    wns_min 9.52

The 17 cells: the three hold buffers and the two placement buffers on in_valid, the input buffer, and 11
cells of the path into u_dft_h.stage6_re[104] (+1.1 ps before), among them a second 105 ps HB4xp67 hold
cell of the ECO. The stage took about 4 minutes.

Sign-off
--------

::

    make signoff:  SIGNOFF PASS pinega_bsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 35.246 ps (at most 60), u_selector.report_shift[2]$_DFFE_PP_/CLK; 0 of 11321 pins over
            port_skew/func/SS/clk: 0.04315 ns (at most 0.05); 0 of 1127 port registers over
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst place8230/A 0.2753 ns (at most 0.32)
    PASS  ir           drop/VSS 0.669 % (at most 2), 4.68 mV
    PASS  goals        die_area_um2 36742 (at most 36750)

Every own check passed: the hand-off views with their check, scan shift through the 16 chains, slices,
targets, reset-x and the bad-input run (every check refused its bad input). The release run's verdict is
given below the table.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 11
     - Run 12
   * - Setup, SS (ps)
     - +8.8
     - +16.3
   * - Hold, worst corner (ps)
     - +8.7
     - +5.3 (FF)
   * - Slew misses at SS, worst (ps, limit 320)
     - 0
     - 0, 275
   * - Clock-pin slew at TT (ps, limit 60)
     - 67.9 on 12 pins
     - 35.2, no pin over
   * - Port skew, SS (ps, limit 50)
     - 28.3
     - 43.2
   * - Clock skew, own check, SS and FF (ps, limit 100)
     - 60 and 49
     - 83 and 60
   * - clk insertion at SS, min / mean / max (ps), own check
     - 469 / 499 / 530
     - 456 / 500 / 539
   * - Register leaves with the buffer over 10 um from their flops
     - 27
     - 0
   * - Longest scan link, links over 20 um, hold buffers on links
     - 21.4 um, 3, 1,082
     - 21.4 um, 3, 1,082
   * - IR drop (worst rail)
     - 0.67 %
     - 0.67 % (4.68 mV)
   * - Power (mW)
     - 65.7
     - 65.8
   * - Cells (own count), cell area (um2), utilization
     - 77,989, 11,192, 55.5 %
     - 78,321, 11,218, 55.6 %
   * - SLVT share, own check
     - 17.5 %
     - 17.4 %

Moving the leaf buffers to their flops lengthened the branches above them: port skew rose from 28.3 to
43.2 ps and the own skew at SS from 60 to 83 ps, both within their limits.

Release run
-----------

::

    --release:     SIGNOFF PASS pinega_bsu: 30 passed; not applicable: frozen, antenna, levels, faults

It ran on the build of ``make signoff`` at 5c8e268 with 8 jobs, in its own folder; its record item passed
against runs/signoff.csv, which holds that run's figures.

Open
----

* The scan port links are up to 351 um long (mean 172 um), since the chains are cut from one loop wherever
  the balance puts the cuts; their hold passes with the 40 ps flow margin.
* The cause of the in_valid hold cell in the ECO's repair was not found; the swap stage mends its setup
  cost after the fact.
* The swap stage's extraction repeats the ECO's, in a script of its own.
